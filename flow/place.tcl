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
# Routability-driven only. The timing-driven mode rebuffers the whole netlist at each of its
# reweighting passes, which took global placement from 2 to 18 minutes on this block, and the
# repair below brings setup to within a few picoseconds of zero from the plain placement.
global_placement -routability_driven -density 0.65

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
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

write_db $build/3_place.odb
write_def $build/3_place.def

source flow/place_reports.tcl
stage_done place
