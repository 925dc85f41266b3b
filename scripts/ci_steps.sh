#!/usr/bin/env bash
# Runs the integration steps and prints one line of totals; every step runs
# even when an earlier one failed, and any failure fails the whole. Steps
# joined by '+' run side by side, each into a log of its own that is printed
# once all of them have ended.
set -uo pipefail

passed=0
failed=0
logs=$(mktemp -d)

for group in "$@"; do
    IFS=+ read -r -a steps <<< "$group"
    pids=()
    for target in "${steps[@]}"; do
        make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
        pids+=($!)
    done
    for index in "${!steps[@]}"; do
        target=${steps[$index]}
        wait "${pids[$index]}"
        status=$?
        echo "== make $target"
        cat "$logs/$target.log"
        if [ "$status" -eq 0 ]; then
            echo "ok: $target"
            passed=$((passed + 1))
        else
            echo "FAILED: $target"
            failed=$((failed + 1))
        fi
    done
done

rm -rf "$logs"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
