#!/bin/sh
# Fail on constraints that the synthesis could not apply

# A constraint that fails or matches nothing is only a warning (SDC-002) in
# the tool, so a run that shows one is failed here.
log=$1
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty" >&2
    exit 1
fi
if grep -F '[SDC-002]' "$log" >&2; then
    echo "check_log: $log shows constraints that were not applied" >&2
    exit 1
fi
echo "check_log: no failed constraint in $log"
