#!/usr/bin/env bash
# Runs the integration steps in order and prints one line of totals; every
# step runs even when an earlier one failed, and any failure fails the whole.
set -uo pipefail

passed=0
failed=0

for target in "$@"; do
    echo "== make $target"
    if make --no-print-directory "$target"; then
        echo "ok: $target"
        passed=$((passed + 1))
    else
        echo "FAILED: $target"
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
