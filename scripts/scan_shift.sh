#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist through all 16 chains
#
# Run from the project's root. NETLIST names the netlist; without it the netlist is written from DB
# (default build/lce/6_final.odb). SCAN_CHAINS (default build/lce/4_scan_chains.txt, the chains as stitched after the clock tree), WORK (default
# build/checks/scan) and TIMEOUT in seconds may be set.
set -uo pipefail

db=${DB:-build/lce/6_final.odb}
netlist=${NETLIST:-}
chains=${SCAN_CHAINS:-build/lce/4_scan_chains.txt}
work=${WORK:-build/checks/scan}
limit=${TIMEOUT:-1800}

fail() {
  echo "FAIL: $*"
  exit 1
}

started=$(date +%s)
mkdir -p "$work" || fail "cannot make $work"
[ -r "$chains" ] || fail "cannot read $chains"

# Netlist
if [ -z "$netlist" ]; then
  [ -r "$db" ] || fail "cannot read $db"
  netlist=$work/netlist.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$db" "$netlist" > "$work/write_netlist.tcl"
  timeout "$limit" openroad -threads 1 -no_init -no_splash -exit "$work/write_netlist.tcl" \
    > "$work/write_netlist.log" 2>&1 || fail "writing the netlist from $db failed (see $work/write_netlist.log)"
fi
[ -r "$netlist" ] || fail "cannot read $netlist"

# Cell models
# Physical-only cells get empty modules.
scripts/cell_models.sh "$work" || fail "no cell models"
grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u | sed 's/^ *\(.*\)/module \1; endmodule/' \
  > "$work/physical_cells.v"

# Chain lengths
# Each line is chain, position, clock and register; positions run from 0 in every chain.
rm -f "$work/chain_lengths.hex"
awk '
  /^#/ || NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; exit }
  $1 > 15 || $2 != count[$1] { print "line " NR " is out of order: " $0; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (i = 0; i < 16; i++) {
      if (count[i] == 0) { print "chain " i " is empty"; exit 1 }
      printf "%x\n", count[i] > "'"$work/chain_lengths.hex"'"
    }
  }' "$chains" || fail "bad chain list $chains"

# Simulation
timeout "$limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" \
  "$work/cells.v" "$work/physical_cells.v" sim/ICGx1_ASAP7_75t_L.sv sim/ICGx2_4_ASAP7_75t_L.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compilation failed"; }
timeout "$limit" vvp -n "$work/scan_shift.vvp" +chains="$work/chain_lengths.hex" > "$work/scan_shift.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$work/scan_shift.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with $status"
echo "netlist $netlist, chains $chains, $(( $(date +%s) - started )) s"
grep -q '^SCAN PASS' "$work/scan_shift.log" || fail "scan shift"
grep -q 'SCAN FAIL' "$work/scan_shift.log" && fail "scan shift"
echo "PASS: scan shift through all 16 chains"
