#!/bin/sh
# ----------------------------------------------------------------------------
# overflow_check.sh    Fails a global route log that ends with overflow
# ----------------------------------------------------------------------------

log=$1
if [ ! -s "$log" ]; then
    echo "overflow_check: no log at $log"
    exit 1
fi

# The router prints no overflow line for a round that clears the last
# overflow, so the state it ended in is read from the Total row of its last
# final congestion report.
total=$(awk '/\[INFO GRT-0096\] Final congestion report/ { table = 1; next }
             table && /^Total / { row = $0; table = 0 }
             END { print row }' "$log")
if [ -z "$total" ]; then
    echo "overflow_check: no final congestion report in $log"
    exit 1
fi
tracks=$(echo "$total" | sed -n 's|^Total .* \([0-9][0-9]*\) */ *\([0-9][0-9]*\) */ *\([0-9][0-9]*\) *$|\3|p')
if [ -z "$tracks" ]; then
    echo "overflow_check: cannot read $total"
    exit 1
fi
if [ "$tracks" -ne 0 ]; then
    echo "overflow_check: $tracks tracks of overflow in $log"
    grep -E '\[INFO GRT-9010\]' "$log" | tail -1
    exit 1
fi
echo "overflow_check: $log has no overflow"
