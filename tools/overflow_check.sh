#!/bin/sh
# ----------------------------------------------------------------------------
# overflow_check.sh    Fails a global route log that ends with overflow
# ----------------------------------------------------------------------------

log=$1
if [ ! -s "$log" ]; then
    echo "overflow_check: no log at $log"
    exit 1
fi

# The last overflow line of the router is the state it ended in
last=$(grep -E '\[INFO GRT-9038\] Overflow' "$log" | tail -1)
if [ -z "$last" ]; then
    echo "overflow_check: no overflow line in $log"
    exit 1
fi
tracks=$(echo "$last" | sed -n 's/.*Overflow: \([0-9]*\) tracks.*/\1/p')
if [ -z "$tracks" ]; then
    echo "overflow_check: cannot read $last"
    exit 1
fi
if [ "$tracks" -ne 0 ]; then
    echo "overflow_check: $tracks tracks of overflow in $log"
    exit 1
fi
echo "overflow_check: $log has no overflow"
