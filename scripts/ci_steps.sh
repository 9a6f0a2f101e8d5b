#!/bin/bash
# Runs each CI step in turn, keeps going after a failure and ends with the count line.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
    log="build/ci/${step}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $(( $(date +%s) - start )) s  $step"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "FAIL $(( $(date +%s) - start )) s  $step  ($log)"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
