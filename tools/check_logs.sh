#!/bin/bash
status=0
for log in "$@"; do
    if grep -E '^Warning: |\[WARNING STA-' "$log"; then
        echo "$log: warnings above"
        status=1
    fi
done
exit $status
