# Pins by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports matching a pattern, buses in bit order
proc ports_like {pattern} {
  set ports [get_ports -quiet $pattern]
  return [lsort -dictionary [lmap port $ports {get_full_name $port}]]
}

# Even spread over part of an edge
# Each pin sits on a routing track of its layer (M4 on the west and east edges, M5 on the south),
# the bits of a bus in order from the interval's start.
proc spread_pins {names edge from to} {
  global die_width die_height
  if {[llength $names] == 0} {
    die_with "no ports for the $edge edge at $from-$to"
  }
  set pitch [expr {($to - $from) / double([llength $names])}]
  if {$pitch < 0.096} {
    die_with "[llength $names] pins do not fit $from-$to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary
      }
    }
    incr index
  }
}

# Edges
# The clock and both resets enter at the southwest corner, with the AXI4-Lite port and cfg_phase
# just east of them and the scan ports over the east half. The latent stream takes the whole west
# edge. The FIFO stands flush in the northeast corner, so the byte stream takes the east edge below it.
set fifo_bottom [expr {$die_height - 2.16 - 42.0 - 2.0}]
set south_half [expr {$die_width / 2}]

spread_pins [list clk_core rst_core_n rst_cfg_n] south 3.0 6.0
spread_pins [concat [ports_like s_axil_aw*] [ports_like s_axil_w*] [ports_like s_axil_b*] \
  [ports_like s_axil_ar*] [ports_like s_axil_r*] cfg_phase] south 8.0 [expr {$south_half - 10.0}]
spread_pins [concat scan_en scan_mode [ports_like scan_in*] [ports_like scan_out*]] south \
  [expr {$south_half + 10.0}] [expr {$die_width - 4.0}]
spread_pins [concat s_axis_tvalid s_axis_tlast s_axis_tready [ports_like s_axis_tdata*]] west 4.0 \
  [expr {$die_height - 4.0}]
spread_pins [concat m_axis_tvalid m_axis_tlast m_axis_tready [ports_like m_axis_tdest*] \
  [ports_like m_axis_tdata*]] east 4.0 $fifo_bottom

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    die_with "port [$bterm getName] was not placed"
  }
}
