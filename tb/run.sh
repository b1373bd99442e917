#!/bin/sh
# Build the testbench with Verilator and run each of its runs; usage: [BENCH_OUT=build/DIR] tb/run.sh [plusargs entry ...]
set -eu
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# file lists and runs from design.json, or the RTL folder while design.json is missing
python3 - "$out" "$@" <<'EOF'
import glob, json, os, sys
out, chosen = sys.argv[1], sys.argv[2:]
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
    bench = design["bench"]
    # signoff brings its own macro and cell models; a local build takes those in sim/
    files = sorted(glob.glob("sim/*.sv")) + design["files"] + bench["files"]
    inc = design.get("inc", []) + bench.get("inc", [])
    top = bench["top"]
    runs = bench["plusargs"]
else:
    files = sorted(glob.glob("sim/*.sv")) + sorted(glob.glob("rtl/*.sv")) + ["tb/lce_tb.sv"]
    inc = []
    top = "lce_tb"
    runs = ["+test=workload", "+test=random +seed=1", "+test=extreme", "+test=short", "+test=lambda",
            "+test=tables", "+test=reset_core", "+test=reset_cfg", "+test=reset_min +seed=1"]
if chosen:
    runs = chosen
open(os.path.join(out, "files.f"), "w").write("".join(f + "\n" for f in files) + "".join("-I" + d + "\n" for d in inc))
open(os.path.join(out, "top"), "w").write(top + "\n")
open(os.path.join(out, "runs"), "w").write("".join(r + "\n" for r in runs))
EOF

top=$(cat "$out/top")
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module "$top" \
  --Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# each run passes when its last line before the simulator's own report is BENCH PASS
failed=0
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/V$top" $args +period_ns=1 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | grep -v steady | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-28s %-11s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep '^ERROR' "$log" | head -3
    failed=1
  fi
done < "$out/runs"
exit $failed
