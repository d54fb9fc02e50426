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

# The partition pins leave the clock net for a net of their own behind one
# buffer, so that the tree builder gives them a branch of their own, which
# can then be moved against the top's registers as a whole. The buffer is of
# a size that the tree builder does not use: on a net that already holds one
# of its own buffers it builds nothing (CTS-0105).
proc split_partition_clocks {net buffer_cell} {
  set pins [partition_clock_pins $net]
  if {[llength $pins] == 0} {
    error "no partition clock pin on [$net getName]"
  }
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set port [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$port getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $names] -location [list $x $y] \
    -buffer_name partition_clock_root -net_name clk_partitions
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set ::partition_clock_root [$iterm getInst]
    }
  }
  return $names
}

proc top_register_arrival {side} {
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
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

# Buffers go in one at a time, ahead of the top's register branch while the
# latest partition is late, and ahead of a single partition pin while that
# partition is early, until every partition lies within half a buffer stage
# of the top's registers at the slow corner.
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
  set register_loads [lmap iterm $register_loads {iterm_name $iterm}]
  puts "register branch at [$split_net getName]: $register_loads"
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set index 0
  for {set round 0} {$round < 60} {incr round} {
    set top [top_register_arrival max]
    set late NULL
    set early NULL
    foreach pin $pins {
      set flat [partition_arrival $pin max $latencies]
      if {$late eq "NULL" || $flat > [lindex $late 1]} {
        set late [list $pin $flat]
      }
      if {$early eq "NULL" || $flat < [lindex $early 1]} {
        set early [list $pin $flat]
      }
    }
    incr index
    puts [format "balance round %d: top registers %.1f ps, latest %s %.1f ps, earliest %s %.1f ps" $round $top \
      {*}$late {*}$early]
    if {[lindex $late 1] - $top > $tolerance} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $register_loads] -location $location \
        -buffer_name register_clock_delay_$index -net_name register_clock_delay_$index
    } elseif {$top - [lindex $early 1] > $tolerance} {
      set pin [lindex $early 0]
      lassign [centre_of [[$::block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]] px py
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
        -location [list [expr {double($px) / $::dbu}] [expr {double($py) / $::dbu}]] \
        -buffer_name partition_clock_delay_$index -net_name partition_clock_delay_$index
    } else {
      return $round
    }
  }
  error "partition clocks not balanced within $tolerance ps after 60 buffers"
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
