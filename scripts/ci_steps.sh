#!/usr/bin/env bash
# Runs the integration steps and prints one line of totals; every step runs
# even when an earlier one failed, and any failure fails the whole. Steps
# joined by '+' run side by side, each into a log of its own that is printed
# once all of them have ended, with its time. CI_VARIABLES holds make
# variables for every step, such as thread counts.
set -uo pipefail

passed=0
failed=0
logs=$(mktemp -d)
ci_start=$(date +%s)

for group in "$@"; do
    IFS=+ read -r -a steps <<< "$group"
    group_start=$(date +%s)
    pids=()
    for target in "${steps[@]}"; do
        ( start=$(date +%s)
          make --no-print-directory ${CI_VARIABLES:-} "$target"
          status=$?
          echo "time: $(( $(date +%s) - start )) s"
          exit $status ) > "$logs/$target.log" 2>&1 &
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
    echo "== group $group: $(( $(date +%s) - group_start )) s"
done

rm -rf "$logs"
echo "ci: $passed passed, $failed failed in $(( ($(date +%s) - ci_start + 30) / 60 )) min"
test "$failed" -eq 0
