# PARTITION CLOCKS AT THE TOP
# A partition's registers sit its own tree's latency behind its clock pin. The
# top is balanced on flat arrivals: the arrival at each partition pin plus the
# mean arrival at that partition's registers behind the pin, taken from its
# routed database and SPEF (views/<partition>_<corner>.latency), against the
# mean arrival at the top's own registers. The view's clock arcs play no part.

proc partition_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Mean register clock arrival behind each partition's clock pin, by master:
# late at the slow corner (max) and early at the fast one (min).
proc read_partition_latencies {slow_files fast_files} {
  set latencies [dict create]
  foreach side {max min} files [list $slow_files $fast_files] {
    foreach file $files {
      if {![regexp {^(.*)_[A-Z]+$} [file rootname [file tail $file]] -> master]} {
        error "no partition name in $file"
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        if {[regexp {^(max|min) registers \d+ mean (\S+)} $line -> line_side mean] && $line_side eq $side} {
          dict set latencies $master $side $mean
        }
      }
      close $channel
      if {![dict exists $latencies $master $side]} {
        error "no $side register latency in $file"
      }
    }
  }
  return $latencies
}

proc take_partition_clocks {net} {
  set pins [partition_clock_pins $net]
  if {[llength $pins] == 0} {
    error "no partition clock pin on [$net getName]"
  }
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "partition clock pins taken off the clock: $names"
  return $names
}

# One buffer at the clock port drives a net of the partition pins alone: the
# merge's pin, and one buffer for each pair of neighbouring lanes, placed in
# the channel between their pins. The tree builder, given this net alone,
# stopped on the distances between the pins (CTS-0065). The root is of a
# size that the tree builder does not use, so the register tree on the
# port's net is left as it is.
proc build_partition_clocks {net pins root_cell pair_cell} {
  set port [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$port getBBox]
  set master [[ord::get_db] findMaster $root_cell]
  set root [odb::dbInst_create $::block $master partition_clock_root]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {[$box yMin] - 2 * [$master getHeight]}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set branch [odb::dbNet_create $::block clk_partitions]
  $branch setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $branch
  set lanes {}
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    set iterm [[$::block findInst $inst_name] findITerm $term_name]
    $iterm connect $branch
    if {[[[$iterm getInst] getMaster] getName] eq "vse_lane"} {
      lassign [centre_of_box [$iterm getBBox]] px py
      lappend lanes [list $pin $px $py]
    }
  }
  set lanes [lsort -real -index 1 $lanes]
  set index 0
  foreach {first second} $lanes {
    incr index
    set px [expr {([lindex $first 1] + [lindex $second 1]) / 2.0 / $::dbu}]
    set py [expr {max([lindex $first 2], [lindex $second 2]) / double($::dbu) + 2.0}]
    insert_buffer -buffer_cell $pair_cell -load_pins [get_pins [list [lindex $first 0] [lindex $second 0]]] \
      -location [list $px $py] -buffer_name partition_clock_pair_$index -net_name clk_partitions_pair_$index
  }
  set ::partition_clock_root $root
  # The branch's legs as the trunk's (split_clock_legs, flow/scripts/cts_trunk.tcl):
  # on run 16 the root's net ran from the clock port to both lane pair
  # buffers, 86 and 162 um away, and the closure ECO's slew buffer at their
  # centre left 126.9 ps at SS on the far pair buffer's input in stepping
  # B's sign-off.
  set nets [list $branch]
  foreach inst [$::block getInsts] {
    if {[string match partition_clock_pair_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach line [split_clock_legs $nets $pair_cell 60.0 clk_partitions] {
    puts "partition clock leg: $line"
  }
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The top's registers on clk, the partitions' clock.
proc top_register_arrival {side} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    if {![string match ICG* $cell]} {
      lappend values [get_property $pin arrival_${side}_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc partition_arrival {pin side latencies} {
  set inst [$::block findInst [lindex [split $pin /] 0]]
  set master [[$inst getMaster] getName]
  return [expr {[get_property [get_pins $pin] arrival_${side}_rise] + [dict get $latencies $master $side]}]
}

# Buffers go in one at a time: first ahead of the top's register branch
# until no partition is late, then ahead of each early partition pin until it
# is no longer early, each by more than the tolerance at the slow corner. A
# BUFx4 stage is about 33 ps there, so a tolerance above half of it settles.
proc balance_partition_clocks {pins latencies buffer_cell tolerance} {
  set root $::partition_clock_root
  set split_net [[$root findITerm A] getNet]
  set register_loads {}
  foreach iterm [$split_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      lappend register_loads $iterm
    }
  }
  if {[llength $register_loads] == 0} {
    error "the partition clock root shares its net with no register branch"
  }
  lassign [centre_of [lindex $register_loads 0]] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set register_loads [lmap iterm $register_loads {iterm_name $iterm}]
  puts "register branch at [$split_net getName]: $register_loads"
  set buffers 0
  while {1} {
    set top [top_register_arrival max]
    set late [tcl::mathfunc::max {*}[lmap pin $pins {partition_arrival $pin max $latencies}]]
    puts [format "registers %.1f ps, latest partition %.1f ps" $top $late]
    if {$late - $top <= $tolerance} {
      break
    }
    incr buffers
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $register_loads] -location $location \
      -buffer_name register_clock_delay_$buffers -net_name register_clock_delay_$buffers
  }
  set top [top_register_arrival max]
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    lassign [centre_of [[$::block findInst $inst_name] findITerm $term_name]] px py
    set location [list [expr {double($px) / $::dbu}] [expr {double($py) / $::dbu}]]
    while {$top - [partition_arrival $pin max $latencies] > $tolerance} {
      incr buffers
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -location $location \
        -buffer_name partition_clock_delay_$buffers -net_name partition_clock_delay_$buffers
    }
    puts [format "%s: %.1f ps against registers at %.1f ps" $pin [partition_arrival $pin max $latencies] $top]
  }
  return $buffers
}

proc partition_clock_report {channel pins latencies} {
  foreach side {max min} corner {SS FF} {
    set top [top_register_arrival $side]
    puts $channel [format "top registers at %s (%s): mean clock arrival %.1f ps" $corner $side $top]
    foreach pin $pins {
      set inst [$::block findInst [lindex [split $pin /] 0]]
      set master [[$inst getMaster] getName]
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      set flat [partition_arrival $pin $side $latencies]
      puts $channel [format "  %s: pin %.1f ps, registers behind it %.1f ps, flat %.1f ps, %+.1f ps against the top" \
        $pin $arrival [dict get $latencies $master $side] $flat [expr {$flat - $top}]]
    }
  }
}
