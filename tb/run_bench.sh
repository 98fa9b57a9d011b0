#!/bin/sh
# ----------------------------------------------------------------------
# run_bench.sh
# Build the testbench in Verilator and run its runs
# ----------------------------------------------------------------------

# Usage: tb/run_bench.sh [--files | NAME ...]
# NAME selects runs by their plusargs. --files writes the file list only.
# DESIGN_JSON names another design description, BENCH_OUT another output
# folder and BENCH_JOBS the build's thread count.

set -eu
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Sources in design.json order, the macro and cell models, then the bench
python3 - "${DESIGN_JSON:-design.json}" "$out/files.f" "$out/runs.txt" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
files = list(design["files"])
files.append("tb/models/fakeram_256x128.sv")
files.append("tb/models/ICGx1_ASAP7_75t_R.sv")
files.append("tb/models/INVx1_ASAP7_75t_R.sv")
files.append("tb/models/AO22x1_ASAP7_75t_R.sv")
files += design["bench"]["files"]
with open(sys.argv[2], "w") as listing:
    listing.write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
with open(sys.argv[3], "w") as runs:
    for entry in design["bench"]["plusargs"]:
        runs.write("%s +period_ns=%s\n" % (entry, period))
EOF

if [ "${1:-}" = "--files" ]; then
    exit 0
fi

# Build
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -j "${BENCH_JOBS:-8}" --Mdir "$out/obj" -o zcr_tb \
        --top-module zcr_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -m 20 "%Error" "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# Runs
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
    if [ $# -gt 0 ]; then
        wanted=0
        for name in "$@"; do
            case "$plusargs" in *"$name"*) wanted=1 ;; esac
        done
        [ $wanted -eq 1 ] || continue
    fi
    name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g')
    log="$out/run_$(echo "$name" | tr '=,/' '___').log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/zcr_tb" $plusargs > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    verdict=$(grep -v "^- " "$log" | tail -n 1)
    printf "%-45s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
    if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        failed=$((failed + 1))
        grep -m 3 "^ERROR" "$log" | sed 's/^/    /'
    fi
done < "$out/runs.txt"
echo "runs: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ $failed -eq 0 ]
