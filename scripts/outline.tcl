# Die outline of the floorplan against the 2.5:1 target
#
# Run in openroad from the project's root. DB names the database (default build/lce/2_floorplan.odb).
# The core's aspect and the starting utilization are held by scripts/check_floorplan.tcl.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set target 2.5
set tolerance 0.01

set db_path [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lce/2_floorplan.odb"}]
if {![file readable $db_path]} {
  fail "cannot read $db_path"
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $db_path"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "$db_path has no die area"
}

set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
puts "Die outline of $db_path"
puts [format "%-24s %.3f x %.3f um" "die" $width $height]
puts [format "%-24s %.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "%-24s %.4f (target %.1f +/- %.0f%%)" "die aspect" $aspect $target [expr {100 * $tolerance}]]
if {abs($aspect / $target - 1.0) > $tolerance} {
  puts [format "FAIL: die aspect %.4f is %.2f%% from %.1f" $aspect [expr {100 * ($aspect / $target - 1.0)}] $target]
  exit 1
}
puts [format "PASS: die aspect %.4f is within %.0f%% of %.1f" $aspect [expr {100 * $tolerance}] $target]
exit 0
