#!/bin/sh
# ----------------------------------------------------------------------
# run_chroma_read_lane.sh
# Bench runs under the chroma read check on the lane clocks
# ----------------------------------------------------------------------

# Usage: tb/run_chroma_read_lane.sh OUTPUT [RTL_FOLDER]
# RTL_FOLDER holds copies of the design's rtl/ files, for a mutant.
# Exits 1 when a run fails or reads a held chroma word again.

set -eu
cd "$(dirname "$0")/.."

out=$1
rtl=${2:-rtl}
mkdir -p "$out"

# Sources in design.json order, the models, the bench and the check
python3 - "$rtl" "$out/files.f" "$out/runs.txt" <<'EOF'
import json
import sys

rtl, listing, runs = sys.argv[1:4]
design = json.load(open("design.json"))
files = [rtl + "/" + name[len("rtl/"):] for name in design["files"]]
files += ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
          "tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/AO22x1_ASAP7_75t_R.sv"]
files += design["bench"]["files"]
files += ["tb/chroma_read_check.sv", "tb/chroma_read_lane_tb.sv"]
open(listing, "w").write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
open(runs, "w").write("".join("%s +period_ns=%s\n" % (entry, period)
                              for entry in design["bench"]["plusargs"]))
EOF

# Build
if ! verilator --binary --timing -Wno-fatal -j 4 --Mdir "$out/obj" -o chroma_read_lane_tb \
        --top-module chroma_read_lane_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -m 20 "%Error" "$out/build.log"
    echo "chroma read check: build failed, see $out/build.log"
    exit 1
fi

# Runs
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g')
    log="$out/run_$(echo "$name" | tr '=,/' '___').log"
    # shellcheck disable=SC2086
    "$out/obj/chroma_read_lane_tb" $plusargs > "$log" 2>&1 || true
    verdict="BENCH PASS"
    grep -q "^BENCH PASS" "$log" || verdict="bench failed"
    repeats=$(grep -c "read again" "$log" || true)
    counts=$(grep "^CHROMA READS" "$log" | sed 's/CHROMA READS //' | paste -s -d ';' -)
    printf "%-32s %-12s %s\n" "$name" "$verdict" "${counts:-no read counts, stopped at the first repeated read}"
    if [ "$verdict" != "BENCH PASS" ] || [ "$repeats" -ne 0 ] || [ -z "$counts" ]; then
        failed=$((failed + 1))
        grep -m 1 "read again" "$log" | sed 's/^/    /' || true
    fi
done < "$out/runs.txt"
echo "chroma read check: $failed of $(wc -l < "$out/runs.txt") runs failed"
[ $failed -eq 0 ]
