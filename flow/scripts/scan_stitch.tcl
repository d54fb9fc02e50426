# SCAN CHAINS
# Sourced after global placement, on a flat block whose flops scan_swap.tcl
# has made SDFH, with BUILD_DIR set. Each chain holds the flops of one clock,
# in nearest-neighbour order from its scan_in pin, so that no chain crosses a
# clock domain and none needs a lockup latch. The top splits its core flops
# at the median x into chains 5 (west) and 6 (east); chain 7 is reg_clk's.
# Synchronizer flops stay plain, so no chain ends on a synchronizer.

# Each scan_out port is driven by a buffer of its own.
set ::scan_port_buffer BUFx2_ASAP7_75t_R

# Clock port of a flop, traced from its CLK pin back through clock gates,
# buffers and inverters.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: the clock of [$inst getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        set net [[$driver findITerm CLK] getNet]
      }
      BUF* - INV* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        error "scan_stitch: the clock of [$inst getName] comes from [[$driver getMaster] getName]"
      }
    }
  }
}

# Centre of an instance or a port pin, in database units.
proc scan_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest neighbour in Manhattan distance, from the point x, y.
proc scan_order {flops x y} {
  set left [lmap inst $flops {list $inst {*}[scan_location $inst]}]
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Clock gate nearest a flop on its clock path, or "" for an ungated flop.
proc scan_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nearest neighbour by gate group: each group is chained whole, and the next
# group is the one whose nearest flop lies closest to the last flop.
proc scan_order_grouped {flops x y} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [scan_gate_of $inst] $inst
  }
  set ordered {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance inf
    dict for {gate members} $groups {
      foreach inst $members {
        lassign [scan_location $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $gate
          set best_distance $distance
        }
      }
    }
    set part [scan_order [dict get $groups $best] $x $y]
    lappend ordered {*}$part
    lassign [scan_location [lindex $part end]] x y
    dict unset groups $best
  }
  return $ordered
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block getName] eq "vse"} {
    set chains {
      {5 scan_in[5] scan_out[5] clk west}
      {6 scan_in[6] scan_out[6] clk east}
      {7 scan_in[7] scan_out[7] reg_clk all}
    }
  } else {
    set chains {
      {0 scan_in scan_out clk all}
    }
  }

  # SCAN FLOPS BY CLOCK
  set flops_of [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops_of [scan_clock_of $inst] $inst
    }
  }
  set chained [lsort -unique [lmap chain $chains {lindex $chain 3}]]
  dict for {clock flops} $flops_of {
    if {$clock ni $chained} {
      error "scan_stitch: [llength $flops] scan flops on $clock, which no chain takes"
    }
  }

  # STITCH
  set report [open $::env(BUILD_DIR)/scan_chains.txt w]
  foreach chain $chains {
    lassign $chain number input output clock part
    if {![dict exists $flops_of $clock]} {
      error "scan_stitch: chain $number has no scan flops on $clock"
    }
    set flops [dict get $flops_of $clock]
    if {$part ne "all"} {
      set flops [lsort -command {apply {{a b} {
        expr {[lindex [scan_location $a] 0] - [lindex [scan_location $b] 0]}
      }}} $flops]
      set half [expr {[llength $flops] / 2}]
      set flops [expr {$part eq "west" ? [lrange $flops 0 $half-1] : [lrange $flops $half end]}]
    }

    set input_bterm [$block findBTerm $input]
    set previous [$input_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $input]
      $input_bterm connect $previous
    }
    # The flop nearest scan_out ends the chain, so that the path to the pin
    # stays short; the others follow in nearest-neighbour order from scan_in.
    set output_bterm [$block findBTerm $output]
    lassign [scan_location $output_bterm] output_x output_y
    set last ""
    set last_distance inf
    foreach inst $flops {
      lassign [scan_location $inst] x y
      set distance [expr {abs($x - $output_x) + abs($y - $output_y)}]
      if {$distance < $last_distance} {
        set last $inst
        set last_distance $distance
      }
    }
    set point [scan_location $input_bterm]
    set length 0
    # At the top a hop between flops behind different clock gates took a
    # hold buffer wherever the gates' arrivals differed (900 in the register
    # file, runs/07), so the top chains each gate's flops together.
    if {[$block getName] eq "vse"} {
      set order_proc scan_order_grouped
    } else {
      set order_proc scan_order
    }
    set ordered [concat [$order_proc [lsearch -all -inline -not -exact $flops $last] {*}$point] [list $last]]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      set next [scan_location $inst]
      set length [expr {$length + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      set point $next
    }

    # scan_out is tied low in the RTL: the port leaves its tie for the last
    # flop, and the tie and its buffers go once nothing else reads them.
    # A buffer of its own drives the port, placed at the last flop and
    # legalized with the rest.
    set net [$output_bterm getNet]
    $output_bterm disconnect
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_out_buffer_$number"]
    lassign [$last getLocation] last_x last_y
    $port_buffer setLocation $last_x $last_y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_$number"]
    [$port_buffer findITerm Y] connect $port_net
    $output_bterm connect $port_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set driver_input [$driver findITerm A]
      set dead $net
      set net [expr {$driver_input eq "NULL" ? "NULL" : [$driver_input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $dead
    }

    puts [format "scan_stitch: chain %d, %s to %s on %s, %d flops, %.0f um" \
      $number $input $output $clock [llength $flops] [expr {double($length) / $dbu}]]
    puts $report "chain $number $input $output $clock [llength $flops]"
    foreach inst $ordered {
      puts $report "  [string map {\\ ""} [$inst getName]]"
    }
  }
  close $report
}

scan_stitch
