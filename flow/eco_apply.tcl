# ECO stage: the swaps that the sessions of flow/eco.tcl chose, applied to the routed database
#
# flow/eco.tcl chooses its swaps on the extracted design, and extraction drops the detailed router's
# patches (the small pieces of metal that mend enclosure, corner spacing and minimum area), so the
# database of that session must not be written. This session reads the routed database as the
# router wrote it, swaps each listed instance to its new cell (the kit's flavours of a cell share
# size and pin shapes, so no wire changes), list after list in the order of LISTS, and writes the
# swapped database for flow/eco_buffers.tcl. DB and OUT_DB choose other databases, as the second
# round does. A line that cannot be read,
# an instance that is not found or whose cell is not the listed former one, or a cell that is not
# in the database, stops the stage.

set corners {ss}
source flow/common.tcl
source flow/rvt.tcl
# The timer follows every swap in the database, and a cell without Liberty crashes it.
read_rvt_libraries

set build $::env(BUILD)
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/5_route.odb"}]
read_rvt_views
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
foreach swaps_file $::env(LISTS) {
  set file [open $swaps_file]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name former cell]} {
      die_with "cannot read the line '$line' of $swaps_file"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      die_with "no instance $name in the routed database"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $former} {
      die_with "$name is $now in the routed database, not $former"
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      die_with "no cell $cell for $name"
    }
    $inst swapMaster $master
    incr count
  }
  puts "eco: swaps applied from $swaps_file, $count in all"
}

# Written as the router left it, without extraction
write_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build/5_eco_swapped.odb"}]
stage_done eco_apply
