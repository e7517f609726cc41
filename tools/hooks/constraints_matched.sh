#!/usr/bin/env bash
# ============================================================================
# constraints_matched.sh : fail on constraints that match nothing
# ============================================================================

# The timer warns that a query found no clock, port, pin, cell, net or
# instance ("not found"), and that a command left with an empty list was
# dropped ("does nothing").

log=$1
found=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' "$log")
if [[ -n $found ]]; then
    echo "constraints that match nothing, in $log:"
    echo "$found"
    exit 1
fi
