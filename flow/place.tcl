# Placement stage: scan, global placement, chains, repair, detailed placement and reports

# Setup timing binds at SS alone here; hold is repaired after the clock tree.
set corners ss
source flow/common.tcl
source flow/scan.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/2_floorplan.odb
set_dont_use $dont_use_cells
set_parasitics

# Scan flops
insert_scan_flops
global_connect

# Constraints
# Read after the swap: the swap makes new instances, and an exception that names a register would
# otherwise keep pointing at the instance that was removed.
read_constraints $::env(SDC)

# Global placement
# Routability- and timing-driven. With routability alone (until commit 433d493), the netlist of
# commit 7f4db1a was placed with much of lane 3's logic south of lane 2's SRAMs and lane 3's
# quantizer loop spread over 60 um, and setup at SS missed by 29.2 ps after placement and by 50.8 ps
# after the clock tree. The timing-driven mode weights the critical nets at each reweighting pass
# and rebuffers the netlist there, but the repair after it is then short: the stage took 1,157 s
# against 1,181 s, with setup +2.6 ps after placement (ideal clocks), every quantizer loop and coder
# path at least 44 ps inside the period, and 81,933 cells against 86,358. The lanes' bottom halves
# still sit as before (lane 3's partly south of lane 2's SRAMs).
global_placement -routability_driven -timing_driven -density 0.65

# Reset synchronizers
# Each synchronized reset reaches its whole unit, or the whole die, in one cycle from one flop, and
# global placement leaves that flop by its reset pin in the southwest corner. The buffers that
# synthesis put in the reset tree are taken out, and both stages, with the cells that pass the reset
# on to its wide net, move to the centre of that net's loads. Repair then builds the tree from there,
# so it spans half the die at most. The pin-to-first-stage wire only has to meet its own bound, and
# the two stages stay side by side.
proc net_loads {net} {
  lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
  }] ""
}

proc single_output {inst} {
  set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""}
  }] ""]
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

set block [ord::get_db_block]
foreach first [$block getInsts] {
  if {![string match {*u_sync.stage1_q*} [$first getName]]} {
    continue
  }
  set movers [list $first]
  set net [[$first findITerm QN] getNet]
  while {[llength [net_loads $net]] == 1 && [single_output [lindex [net_loads $net] 0]] ne "NULL"} {
    set next [lindex [net_loads $net] 0]
    lappend movers $next
    set net [single_output $next]
  }

  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach load [net_loads $current] {
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend queue [single_output $load]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap name $buffers {get_cells $name}]
  }

  set x 0.0
  set y 0.0
  set loads [net_loads $net]
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach inst $movers {
    $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  }
  puts [format "reset: %d cells from %s to the centre of %d loads, %d synthesis buffers removed" \
    [llength $movers] [$first getName] [llength $loads] [llength $buffers]]
}

# Chains by location
stitch_scan_chains $build/scan_chains.txt
global_connect

# Constraint coverage
# Any finding of check_setup stops the flow: an unconstrained endpoint, an unclocked register, a
# port without a delay, a combinational loop or a generated clock without its master.
tee -file $reports/place_check_setup.txt -variable setup_log {check_setup -verbose}
if {[regexp -line {^Warning: .*$} $setup_log finding]} {
  die_with "check_setup: $finding (see $reports/place_check_setup.txt)"
}

# Electrical and setup repair
# The scan enable reaches every register, and the functional mode holds it (and scan_mode) by
# case analysis, which makes repair_design pass it over. The case is lifted while the nets are
# buffered and restored as the functional SDC sets it. Wires over 100 um get repeaters, since
# nothing else limits the scan nets to the south-edge ports. A second round mends what timing
# repair and legalization left.
estimate_parasitics -placement
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -max_wire_length 100
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -repair_tns 100
detailed_placement
# No optimize_mirroring: from identical inputs it oriented one cell differently between two runs, and
# routing and the ECO followed that cell, so the layout did not repeat.
check_placement -verbose

# Supplies of the new cells
# The grid was checked whole at the floorplan. The cells placed since reach it through the rails of
# their rows, so each one only needs its own supply pins on the right nets.
global_connect
set unsupplied 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr unsupplied
      }
    }
  }
}
if {$unsupplied > 0} {
  die_with "$unsupplied supply pins are not on VDD or VSS"
}
estimate_parasitics -placement

write_db $build/3_place.odb
write_def $build/3_place.def

source flow/place_reports.tcl
stage_done place
