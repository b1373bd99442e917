# SRAM placement by lane, keep-outs around each macro

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# Find the macros
set buffers {}
set tables {}
set fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    if {$master eq "fakeram_256x64"} {
      dict set buffers $lane $inst
    } elseif {$master eq "fakeram_256x128"} {
      dict set tables $lane $inst
    } else {
      die_with "unexpected macro $name ($master)"
    }
  } elseif {[string match u_packer.* $name] && $master eq "fakeram_256x64"} {
    lappend fifo $inst
  } else {
    die_with "unexpected macro $name ($master)"
  }
}
set lanes [lsort -integer [dict keys $buffers]]
if {[llength $lanes] != 4 || [lsort -integer [dict keys $tables]] ne $lanes || [llength $fifo] != 1} {
  die_with "expected four lanes of two SRAMs and one output FIFO"
}

# Lane columns
# Each lane is a column of the latent buffer (mirrored, pins east), a channel for the read-side
# registers and the SRAM hold buffers, and the CDF SRAM (pins west). The backs of neighbouring lanes
# face each other across a gap that the keep-outs close. The input unit takes the band west of
# lane 0, and the packer the band between lane 3 and the FIFO in the northeast corner.
set macro_halo 1.08
set channel 17.28
set buffer_width [expr {[[[dict get $buffers 0] getMaster] getWidth] / double($dbu)}]
set table_width [expr {[[[dict get $tables 0] getMaster] getWidth] / double($dbu)}]
set fifo_width [expr {[[[lindex $fifo 0] getMaster] getWidth] / double($dbu)}]
set lane_pitch [expr {ceil(($buffer_width + $channel + $table_width + 2 * $macro_halo) / $site_width) * $site_width}]

proc on_site {x} {
  global core_llx site_width
  return [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
}

set fifo_x [expr {$core_llx + floor(($core_urx - $fifo_width - $core_llx) / $site_width) * $site_width}]
set spare [expr {$fifo_x - $core_llx - 4 * $lane_pitch + 2 * $macro_halo}]
set west_band [on_site [expr {$core_llx + $spare / 2}]]
if {$spare / 2 < 14.0} {
  die_with [format "core too narrow for the lane columns (%.2f um left beside them)" $spare]
}

proc place_at {inst x y orientation} {
  set master_height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $master_height}]] \
    -orientation $orientation
  puts [format "%-36s %-16s %-3s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    $orientation $x [expr {$y - $master_height}]]
}

foreach lane $lanes {
  set buffer_x [on_site [expr {$west_band + $lane * $lane_pitch}]]
  set table_x [on_site [expr {$buffer_x + $buffer_width + $channel}]]
  place_at [dict get $buffers $lane] $buffer_x $core_ury MY
  place_at [dict get $tables $lane] $table_x $core_ury R0
}
place_at [lindex $fifo 0] $fifo_x $core_ury R0

# Keep-outs
# A hard placement blockage rings each macro. Its back and its south side also get a routing
# obstruction on M1 to M3, so no wire is pressed between the macro's own obstruction and the
# cells beside it. The pin side stays open for pin access.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
  odb::dbBlockage_create $block [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] $y0 $x0 $y1
  odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $halo}] $y1

  if {[$inst getOrient] eq "MY"} {
    set back [list [expr {$x0 - $halo}] $y0 $x0 $y1]
  } else {
    set back [list $x1 $y0 [expr {$x1 + $halo}] $y1]
  }
  set bottom [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0]
  foreach layer {M1 M2 M3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer {*}$back
    odb::dbObstruction_create $block $tech_layer {*}$bottom
  }
}
