# PORT REGISTER CLOCKS
# Sign-off holds each register on a port path to within 5% of the period of
# the mean clock arrival at the level's registers, at every corner. At the top
# the tree builder balances on placement estimates, and on the routed wires
# the loader's input registers came 100 ps after the mean (run 07). On the
# routed database, with its extracted parasitics, each clock leaf net that
# drives port registers is moved against its registers' mean offset at SS:
# a late leaf's buffer takes its input from a net higher up its branch, an
# early leaf gets a buffer of its own ahead of its loads. Leaves behind a
# clock gate are left alone.
# Moving a late leaf's buffer itself up its branch (move_late 1) is off in the
# flow: in run 09 it moved 12 of the loader's leaf buffers onto a net higher
# up, which the estimate passed, but routed and extracted that net gave the
# leaf inputs 415 to 432 ps of slew and the loader's host inputs -132.2 ps of
# hold at FF. With move_late "tap", a late leaf's buffer is fed instead by a
# tap buffer of its own two nets up (pc_tap_buffer), which drives that long
# wire alone.

proc pc_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pc_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The nets from a net up to the clock port through buffers, or nothing when
# another cell lies on the way.
proc pc_path_to_root {net root} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    if {$net eq $root} {
      return $nets
    }
    set driver [pc_driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc pc_output_arrival {net side} {
  return [get_property [get_pins [pc_iterm_name [pc_driver_of $net]]] arrival_${side}_rise]
}

# Registers reached from the level's data ports through logic alone.
proc pc_port_registers {block skip} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped [expr {[$bterm getNet] eq "NULL"}]
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend registers $inst
          continue
        }
        if {[regexp {^(ICG|TAP|FILL|DECAP)} [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# The timer's clock pin of each register, by the database's instance name:
# names with brackets do not pass get_pins as the database writes them.
proc pc_clock_pins {} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set pins [[$iterm getInst] getName] $pin
    }
  }
  return $pins
}

# Mean clock arrival at the clock's registers, SRAMs, partitions and gates aside.
proc pc_mean_arrival {clock side} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|fake|vse_)} $cell]} {
      lappend values [get_property $pin arrival_${side}_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pc_offsets {registers mean_max mean_min} {
  set late [lmap inst $registers {expr {[get_property [dict get $::pc_pins [$inst getName]] arrival_max_rise] - $mean_max}}]
  set early [lmap inst $registers {expr {[get_property [dict get $::pc_pins [$inst getName]] arrival_min_rise] - $mean_min}}]
  return [list $late $early]
}

proc pc_histogram {registers mean_max} {
  lassign [pc_offsets $registers $mean_max 0] late
  set bins [dict create]
  foreach value $late {
    dict incr bins [expr {int(floor($value / 25.0)) * 25}]
  }
  return [join [lmap bin [lsort -integer [dict keys $bins]] {string cat $bin : [dict get $bins $bin]}] " "]
}

proc pc_report {tag registers mean_max mean_min limit} {
  lassign [pc_offsets $registers $mean_max $mean_min] late early
  set over_ss [llength [lsearch -all -regexp [lmap value $late {expr {abs($value) > $limit}}] {^1$}]]
  set over_ff [llength [lsearch -all -regexp [lmap value $early {expr {abs($value) > $limit}}] {^1$}]]
  set worst_ss [tcl::mathfunc::max {*}[lmap value $late {expr {abs($value)}}]]
  set worst_ff [tcl::mathfunc::max {*}[lmap value $early {expr {abs($value)}}]]
  return [format "%s: %d port registers on clk, mean %.1f ps at SS and %.1f ps at FF; %d over %.1f ps at SS (worst %.1f), %d at FF (worst %.1f)" \
    $tag [llength $registers] $mean_max $mean_min $over_ss $limit $worst_ss $over_ff $worst_ff]
}

proc pc_leaf_offset {members mean_max} {
  lassign [pc_offsets $members $mean_max 0] late
  return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

proc pc_leaf_loads {leaf} {
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set name [[$iterm getInst] getName]
      if {[dict exists $::pc_pins $name]} {
        lappend loads [dict get $::pc_pins $name]
      } else {
        lappend loads [get_pins [pc_iterm_name $iterm]]
      }
    }
  }
  return $loads
}

# TAP BUFFERS
# A new clock buffer beside the driver of the net `up` nets above `net` on its
# branch (the tap), with its input on the tap and the given load pins (odb
# terminals, now on `net`) behind it. The tap's net gains one short stub, and
# the new buffer drives the long wire to the loads alone: in run 09, leaf
# buffers moved onto a net higher up loaded that net with their long wires,
# and routed it gave 415 to 432 ps of slew. Returns the new buffer, or NULL
# when the branch is too short or leaves the clock's buffers.
proc pc_tap_buffer {block loads net root up buffer_cell name} {
  set path [pc_path_to_root $net $root]
  if {[llength $path] <= $up} {
    return NULL
  }
  set tap [lindex $path $up]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[pc_driver_of $tap] getInst] getLocation] x y
  set pins {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $::pc_pins $inst_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [dict get $::pc_pins $inst_name]
    } else {
      lappend pins [get_pins [pc_iterm_name $iterm]]
    }
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may append a number to the names that it is given
  return [[[lindex $loads 0] getNet] getName]
}

# Takes a tap buffer out again: its loads go back to `net`.
proc pc_undo_tap_buffer {block loads net} {
  set buffer_net [[lindex $loads 0] getNet]
  set buffer [[pc_driver_of $buffer_net] getInst]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

# EARLY LAUNCH (useful skew)
# The registers that match the patterns get a tap buffer of their own, `up`
# nets above their clock net, so that they launch earlier. Each use names its
# reason where the patterns are set (flow/eco.mk).
proc early_launch {block root patterns up buffer_cell} {
  set ::pc_pins [pc_clock_pins]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          dict lappend groups [$clock getNet] $clock
        }
        break
      }
    }
  }
  set lines {}
  set index 0
  dict for {net loads} $groups {
    set before [lmap iterm $loads {get_property [dict get $::pc_pins [[$iterm getInst] getName]] arrival_max_rise}]
    incr index
    set buffer_net [pc_tap_buffer $block $loads $net $root $up $buffer_cell early_launch_$index]
    if {$buffer_net eq "NULL"} {
      lappend lines [format "%s: %d registers, branch too short, left" [$net getName] [llength $loads]]
      continue
    }
    set after [lmap iterm $loads {get_property [dict get $::pc_pins [[$iterm getInst] getName]] arrival_max_rise}]
    lappend lines [format "%s: %d registers from %.1f to %.1f ps at SS (latest, estimated), tap buffer on %s" \
      [$net getName] [llength $loads] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after] $buffer_net]
  }
  return $lines
}

# Leaves one at a time, each change kept only if it brings the leaf's port
# registers nearer the mean: a late leaf's buffer takes its input one net up
# its branch at a time, an early leaf gets up to max_buffers buffers of its own
# in a chain. The changed nets are estimated from placement, the rest keep
# their extracted parasitics. Returns the report lines.
proc balance_port_clocks {block root tolerance buffer_cell limit max_buffers move_late {tap_cell BUFx12_ASAP7_75t_R} {tap_slew 90}} {
  set dbu [$block getDbUnitsPerMicron]
  set skip {clk reg_clk rst_n reg_rst_n scan_*}
  set ::pc_pins [pc_clock_pins]
  set registers {}
  foreach inst [pc_port_registers $block $skip] {
    set clock [$inst findITerm CLK]
    if {[dict exists $::pc_pins [$inst getName]] && [$clock getNet] ne "NULL"
        && [llength [pc_path_to_root [$clock getNet] $root]] > 0} {
      lappend registers $inst
    }
  }
  set mean_max [pc_mean_arrival clk max]
  set mean_min [pc_mean_arrival clk min]
  set lines [list [pc_report "before" $registers $mean_max $mean_min $limit]]
  lappend lines "offsets at SS by 25 ps: [pc_histogram $registers $mean_max]"

  set leaves [dict create]
  foreach inst $registers {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set moved 0
  set undone 0
  set buffered 0
  set index 0
  dict for {leaf members} $leaves {
    set offset [pc_leaf_offset $members $mean_max]
    if {$move_late eq "tap" && $offset > $tolerance} {
      # A late leaf's buffer is fed by a tap buffer two nets up its branch,
      # kept only if that brings the leaf's registers nearer the mean. The tap
      # buffer drives the long wire to the leaf: as a BUFx4 it gave the leaf
      # inputs up to 199 ps of slew (estimated), so it is the tree's BUFx12.
      set input [[[pc_driver_of $leaf] getInst] findITerm A]
      set net [$input getNet]
      incr index
      set buffer_net [pc_tap_buffer $block [list $input] $net $root 2 $tap_cell port_clock_tap_$index]
      if {$buffer_net ne "NULL"} {
        set after [pc_leaf_offset $members $mean_max]
        # A tap far up the tree can lie 100 um and more from the leaf: with
        # no bound, two leaf inputs kept 157 and 195 ps of slew (estimated).
        set slew [get_property [get_pins [pc_iterm_name $input]] slew_max]
        if {abs($after) >= abs($offset) || $slew > $tap_slew} {
          pc_undo_tap_buffer $block [list $input] $net
          incr undone
        } else {
          incr moved
        }
      }
    } elseif {$move_late eq "1" && $offset > $tolerance} {
      set input [[[pc_driver_of $leaf] getInst] findITerm A]
      while {$offset > $tolerance} {
        set net [$input getNet]
        set path [pc_path_to_root $net $root]
        if {[llength $path] < 3} {
          break
        }
        set tap [lindex $path 1]
        disconnect_pin [$net getName] [pc_iterm_name $input]
        connect_pin [$tap getName] [pc_iterm_name $input]
        set after [pc_leaf_offset $members $mean_max]
        if {abs($after) >= abs($offset)} {
          disconnect_pin [$tap getName] [pc_iterm_name $input]
          connect_pin [$net getName] [pc_iterm_name $input]
          incr undone
          break
        }
        incr moved
        set offset $after
      }
    } elseif {$offset < -$tolerance} {
      set buffers 0
      while {$offset < -$tolerance && $buffers < $max_buffers} {
        set driver [pc_driver_of $leaf]
        lassign [[$driver getInst] getLocation] x y
        incr index
        insert_buffer -buffer_cell $buffer_cell -load_pins [pc_leaf_loads $leaf] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name port_clock_delay_$index -net_name port_clock_$index
        # insert_buffer may append a number to the names that it is given
        set leaf [[[lindex $members 0] findITerm CLK] getNet]
        incr buffers
        incr buffered
        set offset [pc_leaf_offset $members $mean_max]
      }
    }
  }
  lappend lines [format "late leaves: %d moves up a branch or tap buffers kept, %d undone; early leaves: %d buffers added" \
    $moved $undone $buffered]
  set mean_max [pc_mean_arrival clk max]
  lappend lines [pc_report "after, estimated" $registers $mean_max [pc_mean_arrival clk min] $limit]
  lappend lines "offsets at SS by 25 ps: [pc_histogram $registers $mean_max]"
  return $lines
}
