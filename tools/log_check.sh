#!/bin/sh
# ----------------------------------------------------------------------------
# log_check.sh    Fails a layout log that shows unmatched constraints
# ----------------------------------------------------------------------------

log=$1
if [ ! -s "$log" ]; then
    echo "log_check: no log at $log"
    exit 1
fi

# Port, pin, cell, net or clock not found, and exceptions left empty
found=$(grep -E '\[WARNING STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0368|0369|0370|0471)\]|not found\.' "$log")
if [ -n "$found" ]; then
    echo "log_check: constraints that match nothing in $log"
    echo "$found"
    exit 1
fi
echo "log_check: $log clean"
