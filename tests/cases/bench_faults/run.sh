#!/bin/sh
# Top-level testbench on copies of the RTL with one output-path fault each; every copy must fail with its own error.
# Usage: [OUT=build/bench_faults] tests/cases/bench_faults/run.sh [fault ...]
set -eu
cd "$(dirname "$0")/../../.."
here=tests/cases/bench_faults
out=${OUT:-build/bench_faults}
if [ $# -gt 0 ]; then
  faults="$*"
else
  faults=$(ls "$here" | sed -n 's/\.patch$//p')
fi

missed=0
for fault in $faults; do
  dir="$out/$fault"
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s)

  # patched copy of the RTL
  cp -r rtl "$dir/rtl"
  if ! patch -p1 -d "$dir" < "$here/$fault.patch" > "$dir/patch.log" 2>&1; then
    echo "$fault: MISSED (patch did not apply)"
    missed=1
    continue
  fi
  run=$(sed -n 's/^# run: //p' "$here/$fault.patch")
  expect=$(sed -n 's/^# expect: //p' "$here/$fault.patch")

  # file list of design.json with the copy's RTL, as tb/run.sh builds it
  python3 - "$dir" > "$dir/files.f" <<'EOF'
import glob, json, sys
design = json.load(open("design.json"))
files = sorted(glob.glob("sim/*.sv")) + [sys.argv[1] + "/" + f for f in design["files"]] + design["bench"]["files"]
print("\n".join(files))
EOF
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module lce_tb \
       --Mdir "$dir/obj" -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    echo "$fault: MISSED (build failed, see $dir/build.log)"
    missed=1
    continue
  fi

  # shellcheck disable=SC2086
  "$dir/obj/Vlce_tb" $run +period_ns=1 > "$dir/run.log" 2>&1 || true
  seconds=$(($(date +%s) - start))
  if grep -q '^BENCH FAIL' "$dir/run.log" && grep -q "^ERROR.*$expect" "$dir/run.log"; then
    echo "$fault: caught by $run in $seconds s"
    grep -m 1 "^ERROR.*$expect" "$dir/run.log"
  else
    echo "$fault: MISSED by $run in $seconds s (expected an error containing \"$expect\")"
    grep '^ERROR' "$dir/run.log" | head -3
    tail -1 "$dir/run.log"
    missed=1
  fi
done
exit $missed
