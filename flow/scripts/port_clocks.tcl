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
# Moving late leaves is off in the flow (move_late 0): in run 09 it moved 12
# of the loader's leaf buffers onto a net higher up, which the estimate
# passed, but routed and extracted that net gave the leaf inputs 415 to 432 ps
# of slew and the loader's host inputs -132.2 ps of hold at FF.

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
    if {[lsearch -glob $skip $name] >= 0 || [$bterm getNet] eq "NULL"} {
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

# Leaves one at a time, each change kept only if it brings the leaf's port
# registers nearer the mean: a late leaf's buffer takes its input one net up
# its branch at a time, an early leaf gets up to max_buffers buffers of its own
# in a chain. The changed nets are estimated from placement, the rest keep
# their extracted parasitics. Returns the report lines.
proc balance_port_clocks {block root tolerance buffer_cell limit max_buffers move_late} {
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
    if {$move_late && $offset > $tolerance} {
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
  lappend lines [format "late leaves: %d moves up a branch kept, %d undone; early leaves: %d buffers added" \
    $moved $undone $buffered]
  set mean_max [pc_mean_arrival clk max]
  lappend lines [pc_report "after, estimated" $registers $mean_max [pc_mean_arrival clk min] $limit]
  lappend lines "offsets at SS by 25 ps: [pc_histogram $registers $mean_max]"
  return $lines
}
