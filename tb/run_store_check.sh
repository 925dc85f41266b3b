#!/bin/sh
# Bench runs with the replay store's read data check bound into the design, in Verilator
# RTL=folder takes the RTL from a copy of rtl/ (for a self-test), OUT=folder holds the build and the logs
set -e
cd "$(dirname "$0")/.."
rtl_root=${RTL:-rtl}
out=${OUT:-build/store_check}
rm -rf "$out/logs"
mkdir -p "$out/logs"

rtl_files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_root/', 1) for f in json.load(open('design.json'))['files']))")
# The bench's generated model is large: split into groups and built at -O0 it
# compiles in minutes rather than the twenty that one -Os unit took. The runs
# are short, so -O0 costs little
verilator --binary --timing -Wno-fatal --build-jobs 4 --output-split-cfuncs 1000 --output-groups 4 \
    -MAKEFLAGS OPT_FAST=-O0 --top-module link_tracker_tb -Mdir "$out/obj" \
    "$rtl_root/models/fakeram_256x128.sv" "$rtl_root/models/fakeregfile_128x64.sv" tb/cells/ICGx1_ASAP7_75t_L.sv \
    tb/ref_model.sv tb/link_partner.sv $rtl_files tb/link_tracker_tb.sv tb/replay_store_check.sv \
    > "$out/build.log" 2>&1

# the twelve runs of design.json, four at a time
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" |
    xargs -P 4 -I RUN sh -c '"$1/obj/Vlink_tracker_tb" $2 +period_ns=1.25 > "$1/logs/$(echo "$2" | tr -d "+" | tr " " ",").log" 2>&1 || true' \
    run "$out" RUN

failed=0
for log in "$out"/logs/*.log; do
    last=$(grep -v '^- ' "$log" | tail -n 1)
    summary=$(grep '^replay store:' "$log" || true)
    if [ "$last" != "BENCH PASS" ] || grep -q '^BENCH \(FAIL\|ERROR\)' "$log"; then
        echo "FAIL $(basename "$log" .log): $summary"
        grep -m 3 '^BENCH ERROR' "$log" || true
        failed=1
    else
        echo "pass $(basename "$log" .log): $summary"
    fi
done
exit $failed
