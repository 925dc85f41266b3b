#!/usr/bin/env bash
# Self-test of the docs check: a copy of a document must pass it, and the same
# copy with the second cell of its first list-table's second row indented too
# far (the fault once found in three tables of doc/) must fail it with
# docutils' list-table message.
# Usage: tests/docs_check_selftest.sh PYTHON DOC
set -uo pipefail
python=$1
doc=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp "$doc" "$work/good.rst"
awk '
    /^\.\. list-table::/ && !table { table = 1 }
    table == 1 && /^   \* - / { rows++ }
    table == 1 && rows == 2 && /^     - / { sub(/^     - /, "          - "); table = 2 }
    { print }
' "$doc" > "$work/bad.rst"

"$python" scripts/docs_check.py "$work/good.rst" || { echo "docs-check-selftest: FAILED, the unbroken copy of $doc does not pass"; exit 1; }
if cmp -s "$work/good.rst" "$work/bad.rst"; then
    echo "docs-check-selftest: FAILED, $doc has no list-table to break"; exit 1
fi
output=$("$python" scripts/docs_check.py "$work/bad.rst")
status=$?
echo "$output"
if [ "$status" -eq 0 ] || ! grep -q 'FAILED .*"list-table" directive' <<< "$output"; then
    echo "docs-check-selftest: FAILED, the broken list-table passed the check"; exit 1
fi
echo "docs-check-selftest: the broken list-table of $doc fails the check"
