# Finishing stage: fill, supplies, final database and DEF, reports on extracted parasitics

set corners {ss ff}
source flow/common.tcl
source flow/rvt.tcl
read_rvt_libraries
source flow/route_reports.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
open_summary $reports/finish_summary.txt

read_db $build/5_eco.odb
set_parasitics

# Net names
# The clock tree gives each of its buffers and that buffer's output net the same name. A Verilog
# netlist then declares a wire and a cell by one name, which Yosys refuses, so those nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared an instance's name"
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill
# Decaps and filler cells went in before detailed routing, so this places nothing unless a change
# since then has opened a gap. Every row must then be filled from end to end, taps kept.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
figure unfilled_row_area_um2 [format %.3f [expr {$row_area - $placed_area}]]

# Supplies
global_connect
set unsupplied 0
foreach inst [$block getInsts] {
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

# Final database
# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# Reports
wiring_figures
cell_figures
figure parasitics [extracted_parasitics $build/6_final.spef]
timing_figures final
file delete -force $reports/finish_worst_paths.txt
worst_paths $reports/finish_worst_paths.txt
stage_done finish
