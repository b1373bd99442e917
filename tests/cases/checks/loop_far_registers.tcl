# Copy of a placed lce database with lane 0's quantizer loop register moved to the far corner of the
# core, for scripts/loop_slack.tcl
#
# Run in openroad from the project's root. DB names the placed database (default build/lce/3_place.odb);
# the copy is build/checks/cases/loop_far.odb.

set source [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lce/3_place.odb"}]
read_db $source
set block [ord::get_db_block]
set core [$block getCoreArea]

set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\?\[0\\?\]\.u_quant\.q_q\\?\[[0-9]+\\?\]_reg$} [$inst getName]]} {
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000 - 270 * $moved}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {$moved == 0} {
  puts "Error: no loop register found in $source"
  exit 1
}
file mkdir build/checks/cases
write_db build/checks/cases/loop_far.odb
puts "$moved registers moved"
