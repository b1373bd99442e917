#!/bin/sh
# Build and run every unit bench with Verilator; usage: tests/unit/run.sh [bench ...]
# RTL_DIR takes the RTL from a copy of rtl/ (a mutant), UNIT_OUT moves the build folder.
set -eu
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
threads=${THREADS:-4}
benches=${*:-$(cd tests/unit && ls *_tb.sv | sed 's/\.sv$//')}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -n "${RTL_DIR:-}" ]; then
  rtl=$(for file in $rtl; do echo "$RTL_DIR/${file#rtl/}"; done)
fi

failed=0
for bench in $benches; do
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$bench" --Mdir "$out/$bench" sim/*.sv $rtl "tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed (see $out/$bench.build.log)"; failed=1; continue; }
  "$out/$bench/V$bench" > "$out/$bench.log" 2>&1 || true
  result=$(grep -E '^UNIT (PASS|FAIL)' "$out/$bench.log" | tail -n 1)
  echo "$bench: ${result:-no result line}"
  [ "$result" = "UNIT PASS" ] || failed=1
done
exit $failed
