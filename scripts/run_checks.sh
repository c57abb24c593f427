#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : runs named checks and counts the results
# ============================================================================
set -u
passed=0
failed=0
failures=()

for step in "$@"; do
    name=${step%%:*}
    command=${step#*:}
    echo "=== $name: $command"
    start=$SECONDS
    if bash -o pipefail -c "$command"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
