# CLOCK TRUNK AT THE TOP
# The top's own registers sit in two bands, the channel strip under the lanes
# and the north band around the merge, with the lanes between them, where no
# clock buffer can stand. The tree builder's H-tree put its branch points over
# the lanes; legalized into the channels, they drove wires of 100 to 250 um
# (run 12: single-load clock wires of 250 to 320 ps at SS). So the upper levels
# are built here from the floorplan, and the tree builder only builds each
# cluster's tree below its tap:
#
# - a root buffer below the clock port drives the north band's branch
#   buffers and a chain of repeaters down the channel between the middle
#   lanes;
# - the chain ends in the strip at a splitter that drives a branch buffer
#   under each half of the lanes;
# - each branch drives the taps of its clusters: one under each lane in the
#   strip, and one for each sixth of the die's width in the north band.

proc clock_tap_cluster {x y lanes width} {
  lassign [lindex $lanes 0] lane_low lane_bottom
  if {$y < $lane_bottom} {
    set cluster strip_0
    set index 0
    foreach lane $lanes {
      lassign $lane low bottom high
      if {$x >= $low - 4.0} {
        set cluster strip_$index
      }
      incr index
    }
    return $cluster
  }
  set bins 6
  set bin [expr {min($bins - 1, max(0, int($x / ($width / $bins))))}]
  return north_$bin
}

# BLOCKS
# No clock buffer can stand on a partition. A point on one moves to the
# nearest point 2 um outside it: on run 16's top the tap of the north band's
# fourth sixth had its centre over the merge, was legalized 48 um west, and
# its input wire from the north-east branch buffer ran 109 um (120.8 ps of
# slew at SS in stepping B's sign-off, over the 100 ps clock limit).
proc clock_blocks {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return $boxes
}

proc inside_block {x y} {
  foreach box [clock_blocks] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc outside_blocks {x y} {
  set box [inside_block $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  set best ""
  set best_distance 1e9
  foreach candidate [list [list [expr {$x0 - 2.0}] $y] [list [expr {$x1 + 2.0}] $y] \
                          [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]] {
    lassign $candidate cx cy
    if {$cx < [$die xMin] / double($::dbu) + 1.0 || $cx > [$die xMax] / double($::dbu) - 1.0
        || $cy < [$die yMin] / double($::dbu) + 1.0 || $cy > [$die yMax] / double($::dbu) - 1.0
        || [inside_block $cx $cy] ne ""} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return $best
}

# LEG LENGTH
# A clock net of the upper tree above the lanes gets a repeater on every leg
# from its driver longer than max_leg um, placed along the leg (first along
# x, then along y, unless a repeater would then stand on a partition), and
# the repeater takes every load that lies beyond it. In run 16's sign-off of
# stepping A, the nets above the lanes whose loads stood 84 to 162 um from
# their driver read 83 to 133 ps at SS (clock_north_east, the root's net and
# the partition branch, after the closure ECO's slew buffers), where the
# strip's splitter, whose two loads stand 84 um away in the open strip below
# the lanes, read 43.7 ps: the channel under the merge, which the query bus
# crosses, is the crowded part. The balance that follows gives the shorter
# branches their delay buffers, so the repeaters take the place of some of
# them and add little latency.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc leg_point {x0 y0 x1 y1 distance x_first} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$x_first} {
    if {$distance <= $dx} {
      return [list [expr {$x0 + $sx * $distance}] $y0]
    }
    return [list $x1 [expr {$y0 + $sy * ($distance - $dx)}]]
  }
  if {$distance <= $dy} {
    return [list $x0 [expr {$y0 + $sy * $distance}]]
  }
  return [list [expr {$x0 + $sx * ($distance - $dy)}] $y1]
}

proc split_clock_legs {nets cell max_leg prefix} {
  set lines {}
  set work $nets
  set count 0
  while {[llength $work] > 0} {
    set work [lassign $work net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [iterm_centre $driver] x0 y0
    set far ""
    set far_distance $max_leg
    foreach iterm $loads {
      lassign [iterm_centre $iterm] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $far_distance} {
        set far $iterm
        set far_distance $distance
      }
    }
    if {$far eq ""} {
      continue
    }
    lassign [iterm_centre $far] x1 y1
    set step [expr {$far_distance / ceil($far_distance / $max_leg)}]
    set point [leg_point $x0 $y0 $x1 $y1 $step 1]
    if {[inside_block {*}$point] ne ""} {
      set other [leg_point $x0 $y0 $x1 $y1 $step 0]
      if {[inside_block {*}$other] eq ""} {
        set point $other
      }
    }
    lassign [outside_blocks {*}$point] px py
    incr count
    set name ${prefix}_leg_$count
    # The loads beyond the repeater: those that the way through it lengthens
    # by 10 um at most.
    set moved {}
    foreach iterm $loads {
      lassign [iterm_centre $iterm] x y
      set direct [expr {abs($x - $x0) + abs($y - $y0)}]
      set through [expr {abs($px - $x0) + abs($py - $y0) + abs($x - $px) + abs($y - $py)}]
      if {$iterm eq $far || $through <= $direct + 10.0} {
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    # insert_buffer keeps the timer's parasitics up to date: with the
    # repeaters made and connected in the database alone, the partition
    # balance below read the new nets without wires, and the placement
    # estimate after it put lane 2 46.4 ps after the top's registers at SS
    # (trial of run 17).
    insert_buffer -buffer_cell $cell -load_pins [get_pins $moved] -location [list $px $py] \
      -buffer_name ${name}_buffer -net_name $name
    # insert_buffer appends a number to both names: the net is the far load's.
    set leg [$far getNet]
    $leg setSigType CLOCK
    set moved [llength $moved]
    lappend lines [format "%s: a repeater at %.1f %.1f for %d of %d loads, the farthest %.1f um from the driver" \
      [$net getName] $px $py $moved [llength $loads] $far_distance]
    lappend work $leg $net
    if {[info exists ::trunk_nets] && $net in $::trunk_nets} {
      lappend ::trunk_nets $leg
    }
  }
  return $lines
}

# The buffer is named after its output net with a suffix: a net and an
# instance of one name collide in the netlist and the SPEF (run 13: eight trunk
# nets read without parasitics at sign-off, and the gate-level build stopped).
proc trunk_buffer {cell x y input output_name} {
  lassign [outside_blocks $x $y] x y
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master ${output_name}_buffer]
  set px [expr {round($x * $::dbu) - [$master getWidth] / 2}]
  set py [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $output_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $net
  return $net
}

proc build_clock_trunk {clock_net cell step} {
  set ::trunk_nets {}
  set die [$::block getDieArea]
  set width [expr {[$die dx] / double($::dbu)}]

  # FLOORPLAN
  set lanes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "vse_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  set lanes [lsort -real -index 0 $lanes]
  set lane_bottom [lindex $lanes 0 1]
  set lane_top [lindex $lanes 0 3]
  set middle [expr {[llength $lanes] / 2}]
  set channel_x [expr {([lindex $lanes [expr {$middle - 1}] 2] + [lindex $lanes $middle 0]) / 2}]

  # CLUSTERS
  set clusters [dict create]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    dict lappend clusters [clock_tap_cluster $x $y $lanes $width] [list $iterm $x $y]
  }

  # TAPS
  set taps [dict create]
  foreach name [lsort [dict keys $clusters]] {
    set sinks [dict get $clusters $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set tap_net [odb::dbNet_create $::block clock_tap_$name]
    $tap_net setSigType CLOCK
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set taps $name [list $tap_net $x $y [llength $sinks]]
  }

  # ROOT
  set port [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
  set box [$port getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set root_y [expr {[$box yMin] / double($::dbu) - 2.0}]
  set root_net [trunk_buffer $cell $root_x $root_y $clock_net clock_trunk]

  # NORTH BAND
  # Each half's branch buffer stands in the channel under the merge. Placed
  # at the centre of its taps instead (trial of run 17, t18), the branch
  # buffers and their repeaters crowded the two rows above the merge, the
  # legalizer moved the delay buffer of tap north_3 50 um away, and the
  # clock tree stage read the east branch at 177.7 um of its pins' half
  # perimeter and setup at -87.7 ps (-34.2 ps with the buffers here).
  set north_y [expr {$lane_top + 3.0}]
  set north_west [trunk_buffer $cell [expr {$width / 4}] $north_y $root_net clock_north_west]
  set north_east [trunk_buffer $cell [expr {3 * $width / 4}] $north_y $root_net clock_north_east]

  # CHANNEL REPEATERS
  set south_y [expr {$lane_bottom / 2}]
  set span [expr {$root_y - $south_y}]
  set count [expr {int(ceil($span / $step))}]
  set net $root_net
  for {set index 1} {$index < $count} {incr index} {
    set y [expr {$root_y - $index * $span / $count}]
    set net [trunk_buffer $cell $channel_x $y $net clock_channel_$index]
  }

  # STRIP
  set splitter [trunk_buffer $cell $channel_x $south_y $net clock_strip_split]
  set south_west [trunk_buffer $cell [expr {$width / 4}] $south_y $splitter clock_strip_west]
  set south_east [trunk_buffer $cell [expr {3 * $width / 4}] $south_y $splitter clock_strip_east]

  # TAP BUFFERS
  set tap_nets {}
  dict for {name tap} $taps {
    lassign $tap tap_net x y sinks
    if {[string match strip_* $name]} {
      set branch [expr {$x < $width / 2 ? $south_west : $south_east}]
    } else {
      set branch [expr {$x < $width / 2 ? $north_west : $north_east}]
    }
    lassign [outside_blocks $x $y] x y
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master clock_tap_buffer_$name]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $branch
    [$inst findITerm Y] connect $tap_net
    lappend tap_nets $tap_net
    puts [format "clock tap %s: %d sinks, buffer at %.1f %.1f" $name $sinks $x $y]
  }
  puts [format "clock trunk: root at %.1f %.1f, %d channel repeaters at x %.1f, %d taps" \
    $root_x $root_y [expr {$count - 1}] $channel_x [llength $tap_nets]]
  # The legs above the lanes: the root's net and the north band's branches.
  foreach line [split_clock_legs [list $root_net $north_west $north_east] $cell 60.0 clock_trunk] {
    puts "clock trunk leg: $line"
  }
  return $tap_nets
}

# Nets below clock gates, which the tree builder buffers only when listed.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The strip's taps sit five buffers deeper than the north band's, behind
# 180 um of channel wire. Delay buffers go first ahead of the taps, until no
# tap has the mean of its registers, gated ones included, earlier than its
# band's latest by more than the tolerance at the slow corner, then ahead of
# the branch buffers in the same way across both bands.
proc clocked_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      lappend pins $iterm
    } elseif {[regexp {^(BUF|INV|ICG)} $name]} {
      set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pins {*}[clocked_registers $next]
      }
    }
  }
  return $pins
}

proc delay_to_latest {nets buffer_cell tolerance prefix} {
  set groups [dict create]
  foreach net $nets {
    set registers [clocked_registers $net]
    if {[llength $registers] > 0} {
      dict set groups $net $registers
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap registers [dict values $groups] {mean_arrival $registers}]]
  set added 0
  dict for {net registers} $groups {
    set driver [driver_of $net]
    set pin "[[$driver getInst] getName]/A"
    lassign [centre_of $driver] x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    while {$latest - [mean_arrival $registers] > $tolerance} {
      incr ::trunk_delays
      incr added
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -location $location \
        -buffer_name ${prefix}_clock_delay_$::trunk_delays -net_name ${prefix}_clock_delay_$::trunk_delays
    }
    puts [format "%s: registers' mean %.1f ps, latest %.1f ps" [$net getName] [mean_arrival $registers] $latest]
  }
  return $added
}

# Under each tap the tree builder puts the clock gates' clock pins on the tap
# net and the registers without a gate on a branch of their own, so the gated
# registers come a gate and its own tree later: in run 13b the ungated
# registers under each strip tap were 75 to 100 ps before the gated ones at
# SS (estimated), and with the taps balanced on all their registers the
# ungated ones came early at sign-off, the gated ones late. Each ungated
# branch of a tap gets delay buffers ahead of it until its registers' mean is
# within the tolerance of the gated registers' mean under the same tap.
proc has_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {[regexp {^(BUF|INV)} $name]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL" && [has_clock_gate $next]} {
        return 1
      }
    }
  }
  return 0
}

proc balance_tap_branches {tap_nets buffer_cell tolerance} {
  set added 0
  foreach net $tap_nets {
    set gated {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend gated {*}[clocked_registers [[$inst findITerm GCLK] getNet]]
      } elseif {[regexp {^(BUF|INV)} $name]} {
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} {
          continue
        }
        set registers [clocked_registers $next]
        if {[has_clock_gate $next]} {
          lappend gated {*}$registers
        } elseif {[llength $registers] > 0} {
          lappend branches [list $inst $registers]
        }
      }
    }
    if {[llength $gated] == 0 || [llength $branches] == 0} {
      continue
    }
    set target [mean_arrival $gated]
    foreach branch $branches {
      lassign $branch inst registers
      set before [mean_arrival $registers]
      lassign [centre_of [$inst findITerm A]] x y
      set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      # After the first buffer, one more goes in only while the gap exceeds
      # half the last buffer's step: in a trial with the tolerance alone, a
      # third BUFx4 took the loader's ungated branch from 11.8 ps early to
      # 21.7 ps late.
      set count 0
      set step 0.0
      set mean $before
      while {$target - $mean > max($tolerance, $step / 2) && $count < 8} {
        incr ::trunk_delays
        incr added
        incr count
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/A] -location $location \
          -buffer_name ungated_clock_delay_$::trunk_delays -net_name ungated_clock_delay_$::trunk_delays
        set after [mean_arrival $registers]
        set step [expr {$after - $mean}]
        set mean $after
      }
      puts [format "%s: %d ungated registers from %.1f to %.1f ps with %d buffers, %d gated at %.1f ps" \
        [$net getName] [llength $registers] $before [mean_arrival $registers] $count [llength $gated] $target]
    }
  }
  return $added
}

# UPPER TREE SLEW
# A net of the upper tree, whose loads are clock buffers and partition clock
# pins alone, that reads over the bound on the placement estimate has its legs
# split again at 40 um, ahead of the balance. The bound is 70 ps against the
# 100 ps clock limit, because routed nets of the upper tree ran up to 1.75
# times their half perimeter (run 19: clock_north_west, 195 um routed for
# 111 um, 105.6 ps at SS).
proc upper_clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && [$master getName] ni {vse_lane vse_merge}} {
        set loads -1
        break
      }
      incr loads
    }
    if {$loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [iterm_name $iterm]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc repair_upper_clock_slew {bound cell max_leg} {
  estimate_parasitics -placement
  set over {}
  foreach net [upper_clock_nets] {
    set slew [worst_load_slew $net]
    if {$slew > $bound} {
      lappend over $net
      puts [format "upper clock net %s: %.1f ps on the estimate" [$net getName] $slew]
    }
  }
  set lines [split_clock_legs $over $cell $max_leg clock_slew]
  estimate_parasitics -placement
  foreach net [upper_clock_nets] {
    set slew [worst_load_slew $net]
    if {$slew > $bound} {
      lappend lines [format "%s: still %.1f ps on the estimate" [$net getName] $slew]
    }
  }
  return $lines
}

proc balance_clock_trunk {tap_nets buffer_cell tolerance} {
  foreach line [repair_upper_clock_slew 70.0 BUFx12_ASAP7_75t_R 40.0] {
    puts "upper clock slew: $line"
  }
  set ::trunk_delays 0
  set added [balance_tap_branches $tap_nets $buffer_cell $tolerance]
  # A buffer ahead of one branch moves the others by its load on the net that
  # they share: in run 14's first trial the north band's east branch ended
  # 22.4 ps after the latest mean that the round had started from. A second
  # round starts from the means after the first.
  foreach round {1 2} {
    set round_added 0
    foreach band {north strip} {
      set nets [lsearch -all -inline -glob [lmap net $tap_nets {$net getName}] clock_tap_${band}_*]
      incr round_added [delay_to_latest [lmap name $nets {$::block findNet $name}] $buffer_cell $tolerance tap]
    }
    set branches [lmap name {clock_north_west clock_north_east clock_strip_west clock_strip_east} {$::block findNet $name}]
    incr round_added [delay_to_latest $branches $buffer_cell $tolerance branch]
    incr added $round_added
    if {$round_added == 0} {
      break
    }
  }
  return $added
}
