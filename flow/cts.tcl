# Clock tree stage, in three sessions
# STEP=tree builds the tree and repairs setup with the SS views alone, which keeps each timing update
# short. STEP=shift repairs hold in the scan shift mode and STEP=hold in the functional mode, each
# with SS and FF loaded together. The modes need sessions of their own, since constraints read into
# a session cannot be taken out again.

set step $::env(STEP)
set corners [expr {$step eq "tree" ? "ss" : "ss ff"}]
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set test_ports scan_en

# Clock wires
# The tree's upper levels are routed on M6 and M7, and its trunk with three times the width there.
# Estimated on M5, as in the earlier stages, long clock wires read up to three times too slow, and the
# balancing then padded the branches with short wires, which came out latest once routed.
proc set_clock_parasitics {} {
  set_parasitics
  set_wire_rc -clock -layer M6
}

# Port buffers
# Every input port drives one buffer and every output port is driven by one, so that the block's
# edge timing does not depend on the logic behind it. buffer_ports leaves out the clock and the
# inputs held by case analysis, which get theirs from insert_buffer. The stage stops on any port
# left on logic.
proc port_buffers {} {
  global test_ports
  set cell BUFx4_ASAP7_75t_L
  buffer_ports -inputs -outputs -buffer_cell $cell
  set block [ord::get_db_block]
  foreach name {scan_en scan_mode} {
    set net [[$block findBTerm $name] getNet]
    if {![port_buffered [$block findBTerm $name]]} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered
    }
  }
  set open {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk_core"} {
      continue
    }
    if {![port_buffered $bterm]} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open] > 0} {
    die_with "[llength $open] ports still meet logic without a buffer: [lrange $open 0 9]"
  }
  puts "port buffers: every port but clk_core meets a buffer"
}

# Whether every instance pin on a port's net is a buffer's
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  # An unread input, such as the AXI4-Lite address's bits 1:0, meets no logic at all.
  set pins [$net getITerms]
  foreach iterm $pins {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
  }
  return 1
}

if {$step eq "tree"} {
  source flow/clock_tree.tcl
  read_db $build/3_place.odb
  set_dont_use $dont_use_cells
  set_clock_parasitics
  read_constraints $::env(SDC)
  port_buffers

  # Tree, and the scan chains stitched again along its leaves
  build_clock_tree
  source flow/scan.tcl
  source flow/restitch.tcl
  restitch_scan_chains $build/4_scan_chains.txt
  detailed_placement

  # Constraints on the built tree
  # Port budgets count from the mean clock arrival, which only exists now, so the SDC is read again.
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  tee -file $reports/cts_clock_skew.txt {report_clock_skew -digits 1}
  tee -append -file $reports/cts_clock_skew.txt {report_clock_latency -digits 1}

  # Setup repair
  # The passes are bounded, because repair returns again and again to the gate enables that it
  # cannot mend, such as one fed from m_axis_tready.
  repair_design -max_wire_length 100
  repair_timing -setup -repair_tns 100 -max_passes 10
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 10
  detailed_placement
  write_db $build/4_1_tree.odb
  stage_done cts_tree
} elseif {$step eq "shift"} {
  # Hold in scan shift
  # Shift mode times the reset pins as plain inputs, since they act directly in test mode, and every
  # flop takes its scan input. Setup has ten times the functional period here and is not repaired.
  read_db $build/4_1_tree.odb
  set_dont_use $dont_use_cells
  set_clock_parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
  write_db $build/4_2_shift.odb
  stage_done cts_shift
} else {
  read_db $build/4_2_shift.odb
  set_dont_use $dont_use_cells
  set_clock_parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement

  # Hold repair
  # The scan enable is left free, so that paths into scan inputs clocked as in the functional mode
  # are mended too. The margin covers the change from placement estimates to extraction; the routing
  # stage repairs hold again on its global-route estimates.
  unset_case_analysis [get_ports $test_ports]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  set_case_analysis 0 [get_ports $test_ports]
  # No mirroring pass here: on one database it flipped 24,710 cells in one run and 24,709 in the next,
  # and every later stage follows such a difference, so the routed block did not repeat.
  detailed_placement
  check_placement -verbose

  global_connect
  estimate_parasitics -placement
  write_db $build/4_cts.odb

  source flow/cts_reports.tcl
  stage_done cts
}
