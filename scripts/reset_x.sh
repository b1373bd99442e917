#!/usr/bin/env bash
# Four-state reset simulation of lce in Icarus, on the RTL or on a netlist
#
# Usage: scripts/reset_x.sh rtl|netlist. RTL_PATCH names a patch that is applied to a copy of the RTL
# first. NETLIST (default build/lce/1_synth.v), WORK (default build/checks/reset_x/MODE) and TIMEOUT in
# seconds may be set.
set -uo pipefail

mode=${1:-}
limit=${TIMEOUT:-900}
work=${WORK:-build/checks/reset_x/$mode}
models="sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.sv sim/ICGx2_4_ASAP7_75t_L.sv"

fail() {
  echo "FAIL: $*"
  exit 1
}

[ "$mode" = rtl ] || [ "$mode" = netlist ] || fail "usage: reset_x.sh rtl|netlist"
started=$(date +%s)
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

if [ "$mode" = rtl ]; then
  # RTL copy, patched if asked
  mkdir -p "$work/source"
  cp -r rtl sim "$work/source/" || fail "cannot copy the RTL"
  if [ -n "${RTL_PATCH:-}" ]; then
    [ -r "$RTL_PATCH" ] || fail "cannot read $RTL_PATCH"
    patch -p1 -d "$work/source" < "$RTL_PATCH" > "$work/patch.log" 2>&1 || { cat "$work/patch.log"; fail "patch did not apply"; }
  fi
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "cannot read design.json"
  sources=""
  for file in $files $models; do
    sources="$sources $work/source/$file"
  done

  # Icarus cannot read every construct of the RTL (concurrent assertions, part selects of array words
  # under loop indices), so the RTL is first elaborated by Yosys without optimization and written as
  # plain Verilog. Its if and case statements become multiplexers, which pass an unknown select on
  # as unknown where the RTL would take one branch, so the result can only err towards a failure.
  TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "read_slang --top lce --ignore-assertions $sources; \
    hierarchy -top lce; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $work/lce_rtl.v" \
    > /dev/null || fail "elaboration failed (see $work/elaborate.log)"
  design="$work/lce_rtl.v"
else
  netlist=${NETLIST:-build/lce/1_synth.v}
  [ -r "$netlist" ] || fail "cannot read $netlist"
  scripts/cell_models.sh "$work" || fail "no cell models"
  grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u | sed 's/^ *\(.*\)/module \1; endmodule/' \
    > "$work/physical_cells.v"
  design="$netlist $work/cells.v $work/physical_cells.v $models"
fi

# Simulation
timeout "$limit" iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/xprop/reset_x_tb.sv $design \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compilation failed"; }
timeout "$limit" vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1
status=$?
grep -v '\$finish called' "$work/reset_x.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with $status"
echo "$mode: $design, $(( $(date +%s) - started )) s"
grep -q '^RESET-X PASS' "$work/reset_x.log" || fail "unknown control outputs after reset ($mode)"
echo "PASS: every control output known after reset ($mode)"
