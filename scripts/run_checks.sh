#!/bin/bash
# runs each named make target, keeps going after a failure, and ends with a pass and fail count
passed=0
failed=0
missed=()
for target in "$@"; do
    echo "=== $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$target")
    fi
done
for target in "${missed[@]}"; do
    echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
