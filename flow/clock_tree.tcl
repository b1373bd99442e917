# Clock tree of lce

set trunk_buffer BUFx24_ASAP7_75t_SL
set spine_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12_ASAP7_75t_SL
set tap_size 5
set spread_limit 40.0
set gate_distance 20.0
set column_rise 40.0
set delay_buffer BUFx4_ASAP7_75t_SL
set branch_buffer BUFx12_ASAP7_75t_SL
set leaf_buffer BUFx12_ASAP7_75t_SL
set leaf_size 24
set branch_size 6
set leaf_span 30.0
set pad_buffer BUFx2_ASAP7_75t_L
set sram_buffer BUFx12_ASAP7_75t_SL
set pad_delay 20.0
set pad_overshoot 0.3
set branch_span 40.0
set copy_distance 40.0

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked them well before the registers.
# Their pins are taken off clk_core before the tree is built and hung on the register tree after it.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

# Each SRAM takes its clock from a buffer of its own beside its clock pin, so that no register
# branch carries the SRAM's pin and wire: hung on a branch net, as before, the SRAM made its branch
# the latest of the tree, and every other branch was padded up to it.
# An SRAM whose inputs all come straight from registers (through buffers at most) takes that buffer
# from the column of its lane. It is then clocked about three stages ahead of the registers around
# it, which helps its read path, whose clock-to-output is long, and clears the hold of its inputs
# (about 50 ps in the SRAM's view), at the cost of that much of a register-to-SRAM path's period.
# An SRAM with logic ahead of an input (the output FIFO's, whose enable follows m_axis_tready)
# takes its buffer from the tap that feeds the nearest ungated branch instead, two stages ahead.
proc attach_sram_clocks {detached branch_nets columns} {
  global sram_buffer clock_count
  foreach entry $detached {
    lassign $entry pin root
    lassign [pin_point $pin] x y
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    if {[sram_inputs_registered [$pin getInst]]} {
      set best 0
      foreach column_x $columns column {0 1 2 3 4 5} {
        if {abs($column_x - $x) < abs([lindex $columns $best] - $x)} {
          set best $column
        }
      }
      set source [column_for $best $y]
    } else {
      set best ""
      set best_distance 1e12
      foreach net $branch_nets {
        lassign [pin_point [$net getFirstOutput]] branch_x branch_y
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      # The branch buffer's input comes from its delay buffer, whose input is the tap's net.
      set delay [[[input_pin [[$best getFirstOutput] getInst]] getNet] getFirstOutput]
      set source [[input_pin [$delay getInst]] getNet]
    }
    set sram_clock [clock_buffer clk_sram_[incr clock_count] $sram_buffer $x $y $source]
    $pin connect $sram_clock
    puts [format "sram clock: %s on its own buffer from %s" [[$pin getInst] getName] [$source getName]]
  }
}

# Whether every input of an SRAM but its clock is driven by a register or a tie cell, through buffers and
# inverters at most (the registers have only QN)
proc sram_inputs_registered {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return 0
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential] || [string match TIE* [[$source getMaster] getName]]} {
        break
      }
      if {![regexp {^(BUF|HB|INV)[^_]*_ASAP7} [[$source getMaster] getName]]} {
        return 0
      }
      set net [[input_pin $source] getNet]
      if {$net eq "NULL"} {
        return 0
      }
    }
    if {![[$source getMaster] isSequential] && ![string match TIE* [[$source getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Gate sizes
# ICGx1 is a weak driver: beside a group of registers it drives several branch buffers, and it was
# the slowest stage of the latest branches. Each gate of clk_core gets a size by the buffers that it
# drives; the divider's gate keeps its cell.
proc size_gates {} {
  set db [ord::get_db]
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICGx1_* $master] || [string match u_clk_div.* [$inst getName]]} {
      continue
    }
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads <= 1} {
      continue
    }
    set size [expr {$loads == 2 ? 2 : ($loads <= 4 ? 3 : 4)}]
    $inst swapMaster [$db findMaster [string map [list ICGx1_ ICGx${size}_] $master]]
    incr sized
  }
  puts "clock tree: $sized gates sized up by their loads"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffer at a point in um, driven from the given net, with a new net on its output
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {$input ne ""} {
        $iterm connect $input
      }
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Clusters of at most size points and at most span um across, by halving along the longer side
# Each point is {x y item}.
proc clusters {points size {span 1e9}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  set sorted [lsort -real -index $axis $points]
  concat [clusters [lrange $sorted 0 $first-1] $size $span] [clusters [lrange $sorted $first end] $size $span]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Register clock pins of one driver, two buffer levels below it
# The pins are grouped into leaves, each driven by a leaf buffer at its centre, and the leaves into
# branches. Returns the branch buffers' output nets and a list of {x y} for each branch input.
proc leaf_levels {pins {at ""}} {
  global leaf_buffer branch_buffer leaf_size branch_size leaf_span branch_span clock_count
  set points [lmap pin $pins {concat [pin_point $pin] [list $pin]}]
  set leaves {}
  foreach cluster [clusters $points $leaf_size $leaf_span] {
    lassign [centre $cluster] x y
    set net [clock_buffer clk_leaf_[incr clock_count] $leaf_buffer $x $y ""]
    foreach point $cluster {
      set pin [lindex $point 2]
      $pin disconnect
      $pin connect $net
    }
    lappend leaves [list $x $y [input_pin [[$net getFirstOutput] getInst]]]
  }
  set branches {}
  foreach cluster [clusters $leaves $branch_size $branch_span] {
    lassign [centre $cluster] x y
    if {$at ne ""} {
      lassign $at x y
    }
    set net [clock_buffer clk_branch_[incr clock_count] $branch_buffer $x $y ""]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    lappend branches [list $x $y [input_pin [[$net getFirstOutput] getInst]] $net]
  }
  return $branches
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

proc gate_drives_gates {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_gate $iterm]} {
      return 1
    }
  }
  return 0
}

# Registers behind a gate
# The gate is a weak driver. Where its registers lie close together, its branch buffers stand right
# beside it. Where they spread, a buffer beside the gate drives branches at their own centres, and
# the gate takes its clock straight from the column to make up for that stage.
proc gated_registers {inst} {
  global spine_buffer spread_limit clock_count
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![is_gate $iterm]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    return {}
  }
  if {[gate_spread $inst] > $spread_limit} {
    lassign [pin_point [$inst findITerm GCLK]] x y
    set branches [leaf_levels $registers]
    set output [clock_buffer clk_gate_[incr clock_count] $spine_buffer $x $y $output]
  } else {
    set branches [leaf_levels $registers [pin_point [$inst findITerm GCLK]]]
  }
  foreach branch $branches {
    [lindex $branch 2] connect $output
  }
  return $branches
}

# Largest distance in um from a gate to the registers it clocks
proc gate_spread {inst} {
  lassign [pin_point [$inst findITerm GCLK]] x y
  set spread 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] load_x load_y
      set spread [expr {max($spread, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $spread
}

# Latest rising arrival of a clock at a pin at the slow corner, in ps
proc slow_arrival {pin} {
  set latency ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \^max \S+ \^ \(clock prop\)} [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latency eq "" || $arrival > $latency} {
          set latency $arrival
        }
      }
    }
    $paths finish
  }
  return $latency
}

# Latest register arrival below each branch buffer
proc branch_arrivals {branch_nets} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set arrivals {}
  foreach net $branch_nets {
    set latest ""
    foreach leaf [$net getITerms] {
      if {![$leaf isInputSignal] || ![string match clk_leaf_* [[$leaf getInst] getName]]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets [[output_net [$leaf getInst]] getName]]] {
        set arrival [slow_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
        }
      }
    }
    if {$latest ne ""} {
      lappend arrivals [list $net $latest]
    }
  }
  return $arrivals
}

proc lane_macro {lane unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ "" [ "" ] ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match "u_lane$lane.$unit.*" $name]} {
      return $inst
    }
  }
  die_with "no SRAM $unit in lane $lane"
}

# Copies of a shared clock gate
# Synthesis gives one gate to each enable, and some enables serve registers spread over the die: a
# few registers far from the large group of their gate then set the tree's latest branch, and every
# other branch is padded up to it. Registers more than copy_distance um from the median of their
# gate's registers are grouped (each group at most copy_distance um across), and each group gets a
# copy of the gate at its centre, with the same enable and clock. A copy takes its test enable from
# the net that drives the scan enable of its nearest register, so that it hangs on the scan enable's
# own buffering nearby; the original gate's test enable net would otherwise be drawn across the die.
proc copy_shared_gates {port} {
  global copy_distance
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [gate_drives_gates $inst]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] ne $port} {
      continue
    }
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [concat [pin_point $iterm] [list $iterm]]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    set median_x [lindex $xs $middle]
    set median_y [lindex $ys $middle]
    set far {}
    foreach point $points {
      lassign $point x y
      if {abs($x - $median_x) + abs($y - $median_y) > $copy_distance} {
        lappend far $point
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr gates
    set enable [[$inst findITerm ENA] getNet]
    set test_enable [[$inst findITerm SE] getNet]
    foreach group [clusters $far 1000000 $copy_distance] {
      lassign [centre $group] x y
      set name "[$inst getName]_copy[incr copies]"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $copy setPlacementStatus PLACED
      set gated [odb::dbNet_create $block $name]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      [$copy findITerm CLK] connect $port
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect [nearest_test_enable $group $x $y $test_enable]
      foreach point $group {
        set pin [lindex $point 2]
        $pin disconnect
        $pin connect $gated
      }
    }
  }
  puts "clock tree: $copies copies of $gates shared clock gates"
}

# The scan enable net of the register nearest a point among a group, else the given net
proc nearest_test_enable {group x y fallback} {
  set best $fallback
  set best_distance 1e12
  foreach point $group {
    set se [[[lindex $point 2] getInst] findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL"} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$se getNet]
    }
  }
  return $best
}

# The cells from a clock net up to the port, with the leaf count of each net, for the stage's log
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [pin_point $driver] x y
    set sta_pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
    set arrival [expr {$sta_pin eq "" ? "" : [slow_arrival $sta_pin]}]
    if {$arrival eq ""} {
      set arrival 0.0
    }
    lappend path [format "%s(%s,%d loads,%.0f,%.0f,%.1f ps)" [$inst getName] \
      [string map {_ASAP7_75t ""} [[$inst getMaster] getName]] [expr {[llength [$net getITerms]] - 1}] $x $y $arrival]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      set input [[input_pin $inst] getNet]
    }
    set net $input
  }
  join $path " < "
}

# The column net of a column (one net for the column's whole height)
proc column_for {column y} {
  lindex $::column_nets $column
}

proc build_clock_tree {} {
  global trunk_buffer spine_buffer tap_buffer delay_buffer tap_size spread_limit clock_count
  global pad_buffer pad_delay pad_overshoot gate_distance column_rise sram_buffer
  set block [ord::get_db_block]
  set clock_count 0
  set detached [detach_sram_clocks]
  repair_clock_inverters

  # Columns
  # One column per lane, centred on its channel, and one for each end band.
  set core [$block getCoreArea]
  set core_west [expr {[$core xMin] / 1000.0}]
  set core_east [expr {[$core xMax] / 1000.0}]
  set core_south [expr {[$core yMin] / 1000.0}]
  set core_north [expr {[$core yMax] / 1000.0}]
  set channels {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set latent [[lane_macro $lane u_buf] getBBox]
    set cdf [[lane_macro $lane u_cdf] getBBox]
    lappend channels [expr {([$latent xMax] + [$cdf xMin]) / 2000.0}]
  }
  set pitch [expr {([lindex $channels end] - [lindex $channels 0]) / 3.0}]
  set west_edge [expr {[lindex $channels 0] - $pitch / 2}]
  set east_edge [expr {[lindex $channels end] + $pitch / 2}]
  set columns [list [expr {($core_west + $west_edge) / 2}] {*}$channels [expr {($east_edge + $core_east) / 2}]]
  set bounds [lrange [list $west_edge {*}[lmap channel $channels {expr {$channel + $pitch / 2}}]] 0 end-1]
  lappend bounds $east_edge
  set trunk_y [expr {$core_south + 1.0}]

  copy_shared_gates [[$block findBTerm clk_core] getNet]

  # Gates to their registers
  # Global placement leaves some gates far from the registers they clock, up to a column away, which
  # the gate's weak output cannot reach. Such a gate is moved to the centre of its registers, and
  # detailed placement settles it there.
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_point $iterm]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    lassign [centre $points] x y
    lassign [pin_point [$inst findITerm GCLK]] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_distance} {
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      incr moved
    }
  }
  puts "clock tree: $moved gates moved to their registers"

  # Trunk
  # The root drives both half trunks over one wide wire: a split buffer at the centre, as before,
  # added a stage of about 60 ps at SS to every register (estimated on placement), more than the
  # wire that it shortened.
  set port [[$block findBTerm clk_core] getNet]
  set root [clock_buffer clk_root $trunk_buffer [expr {$core_west + 2.0}] $trunk_y $port]
  set west_x [expr {([lindex $columns 0] + [lindex $columns 2]) / 2}]
  set east_x [expr {([lindex $columns 3] + [lindex $columns 5]) / 2}]
  set west [clock_buffer clk_half_west $trunk_buffer $west_x $trunk_y $root]
  set east [clock_buffer clk_half_east $trunk_buffer $east_x $trunk_y $root]
  set trunk_nets [list $root $west $east]
  # One column buffer in each column, column_rise above the trunk. Two column buffers, one in each
  # half of the core's height, were tried: the northern one's wire from the trunk cost more than the
  # shorter tap wires gained (latest branch 347.5 ps against 340.2 ps, placement estimates at SS).
  set ::column_nets {}
  foreach x $columns column {0 1 2 3 4 5} {
    set half [expr {$column < 3 ? $west : $east}]
    set column_net [clock_buffer clk_column_$column $trunk_buffer $x [expr {$trunk_y + $column_rise}] $half]
    lappend trunk_nets $column_net
    lappend ::column_nets $column_net
  }

  # Registers without a gate
  # Each branch gets a delay buffer ahead of it, standing in for the gate that its neighbours pass
  # through, so that every register sees the same number of stages below the column.
  set taps_loads {}
  set branch_nets {}
  set divider_gates {}
  foreach iterm [$port getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_* [$inst getName]]} {
      continue
    }
    lassign [pin_point $iterm] x y
    set column 0
    while {$column < 5 && $x > [lindex $bounds $column]} {
      incr column
    }
    $iterm disconnect
    if {[is_gate $iterm]} {
      if {[gate_drives_gates $inst]} {
        lappend divider_gates [list $iterm $column]
      } elseif {[gate_spread $inst] > $spread_limit} {
        $iterm connect [column_for $column $y]
      } else {
        dict lappend tap_loads $column [list $x $y $iterm]
      }
    } else {
      dict lappend column_registers $column $iterm
    }
  }
  set free_branch_nets {}
  dict for {column registers} $column_registers {
    foreach branch [leaf_levels $registers] {
      lassign $branch x y input net
      lappend branch_nets $net
      lappend free_branch_nets $net
      set delay [clock_buffer clk_delay_[incr clock_count] $delay_buffer $x $y ""]
      $input connect $delay
      dict lappend tap_loads $column [list $x $y [input_pin [[$delay getFirstOutput] getInst]]]
    }
  }

  # Gates that drive gates
  # The divider's gate takes its clock from the half trunk, one stage ahead of the columns, and a
  # buffer beside it drives what it clocks, so that the gates below it line up with the others.
  set divider_names {}
  foreach entry $divider_gates {
    lassign $entry iterm column
    lappend divider_names [[$iterm getInst] getName]
    [lindex $entry 0] connect [expr {$column < 3 ? $west : $east}]
    set inst [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    lassign [pin_point $iterm] x y
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set output [clock_buffer clk_gate_[incr clock_count] $spine_buffer $x $y $gated]
    set registers {}
    foreach load $loads {
      $load disconnect
      if {[is_gate $load]} {
        $load connect $output
      } else {
        lappend registers $load
      }
    }
    foreach branch [leaf_levels $registers] {
      lassign $branch x y input net
      lappend branch_nets $net
      set delay [clock_buffer clk_delay_[incr clock_count] $delay_buffer $x $y $output]
      $input connect $delay
    }
  }

  # Gated registers
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $divider_names} {
      foreach branch [gated_registers $inst] {
        lappend branch_nets [lindex $branch 3]
      }
    }
  }

  # Taps
  # Gates and delay buffers are clustered along each column, and a tap buffer at each cluster's
  # centre takes its clock from the column.
  dict for {column loads} $tap_loads {
    foreach cluster [clusters $loads $tap_size] {
      lassign [centre $cluster] x y
      set tap [clock_buffer clk_tap_[incr clock_count] $tap_buffer $x $y [column_for $column $y]]
      foreach load $cluster {
        [lindex $load 2] connect $tap
      }
    }
  }
  # Only branches of ungated registers may clock an SRAM: a branch behind a clock gate would stop
  # the SRAM's clock whenever that gate is closed.
  attach_sram_clocks $detached $free_branch_nets $columns
  size_gates

  # Balance
  # Branches that the structure leaves early get a chain of small buffers ahead of them, sized from
  # the slow corner's arrivals, towards the latest branch of the first round, which stays the
  # target in the later rounds. A branch gets a pad wherever that brings it nearer the target,
  # overshooting by at most pad_overshoot of a pad: the branches then end within about 14 ps below
  # and 6 ps above the target. (Until run closure-1 a branch got only as many pads as kept it
  # below the target less half of a 30 ps window, so branches spread over 35 ps, and at the clock
  # stage a quantizer loop path of lane 3 lost 48 ps of its setup to that spread.)
  set target ""
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [branch_arrivals $branch_nets]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    if {$target eq ""} {
      set target $latest
    }
    set padded 0
    foreach entry $arrivals {
      lassign $entry net arrival
      set stages [expr {int(floor(($target - $arrival) / $pad_delay + $pad_overshoot))}]
      if {$stages < 1} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      set input [input_pin $inst]
      set source [$input getNet]
      lassign [pin_point $input] x y
      $input disconnect
      for {set stage 0} {$stage < $stages} {incr stage} {
        set source [clock_buffer clk_pad_[incr clock_count] $pad_buffer $x $y $source]
      }
      $input connect $source
      incr padded
    }
    puts [format "clock balance: round %d, target %.1f ps, latest branch %.1f ps, %d branches padded" $round \
      $target $latest $padded]
    if {$round == 0} {
      foreach entry [lrange [lsort -real -decreasing -index 1 $arrivals] 0 7] {
        lassign $entry net arrival
        puts [format "clock balance: %.1f ps at %s, above it %s" $arrival [$net getName] [clock_path $net]]
      }
    }
  }

  # Trunk wiring
  # Three times the minimum width: the kit's rules M6.W.3 and M7.W.3 forbid an even multiple of it.
  create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
  foreach net $trunk_nets {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }
  puts "clock tree: $clock_count buffers below the trunk"
}
