#!/bin/bash
# runs each named make target, keeps going after a failure, and ends with a pass, open and fail count
# A target listed as a key in signoff/pending is open when it fails, and fails when it passes, because its row
# must then be removed.
passed=0
failed=0
opened=0
missed=()
listed() { awk -v key="$1" '$1 == key {found = 1} END {exit !found}' signoff/pending; }
for target in "$@"; do
    echo "=== $target"
    if make --no-print-directory "$target"; then
        if listed "$target"; then
            echo "$target: passes, but signoff/pending still lists it"
            failed=$((failed + 1))
            missed+=("$target")
        else
            passed=$((passed + 1))
        fi
    elif listed "$target"; then
        echo "$target: fails, open in signoff/pending"
        opened=$((opened + 1))
    else
        failed=$((failed + 1))
        missed+=("$target")
    fi
done
for target in "${missed[@]}"; do
    echo "failed: $target"
done
echo "$passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
