# PORT REGISTER CLOCKS
# Sign-off holds each register on a port path to within 5% of the period of
# the mean clock arrival at the level's registers, at every corner. At the top
# the tree builder balances on placement estimates, and on the routed wires
# the loader's input registers came 100 ps after the mean (run 07). On the
# routed database, with its extracted parasitics, each clock leaf net that
# drives port registers is moved against its registers' mean offset at SS:
# a late leaf's buffer takes its input from a net higher up its branch, an
# early leaf gets a buffer of its own ahead of its loads, behind a clock gate
# too. A late leaf behind a gate is left alone: its branch above ends at the
# gate.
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

# Mean clock arrival at the clock's registers, SRAMs and gates aside. Sign-off
# reads the layout flat, so its mean counts the partitions' registers too: with
# PARTITION_LATENCIES_SLOW and _FAST set (views/<partition>_<corner>.latency,
# the register count and mean arrival behind the partition's clock pin), each
# partition instance adds its registers at its pin's arrival plus that mean.
# Run 13b's sign-off read a flat mean of 588.2 ps at SS, about 10 ps before
# the top's own registers' mean.
proc pc_mean_arrival {clock side} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|fake|vse_)} $cell]} {
      lappend values [get_property $pin arrival_${side}_rise]
    }
  }
  set sum [tcl::mathop::+ {*}$values]
  set count [llength $values]
  set variable [expr {$side eq "max" ? "PARTITION_LATENCIES_SLOW" : "PARTITION_LATENCIES_FAST"}]
  if {$clock eq "clk" && [info exists ::env($variable)]} {
    foreach file $::env($variable) {
      if {![regexp {^(.*)_[A-Z]+$} [file rootname [file tail $file]] -> master]} {
        error "no partition name in $file"
      }
      set registers ""
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        regexp "^$side registers (\\d+) mean (\\S+)" $line -> registers latency
      }
      close $channel
      if {$registers eq ""} {
        error "no $side register latency in $file"
      }
      foreach inst [[ord::get_db_block] getInsts] {
        # The ECO routes on the partitions' copies, named <partition>_routing.
        if {[regsub {_routing$} [[$inst getMaster] getName] ""] eq $master} {
          set arrival [get_property [get_pins [$inst getName]/clk] arrival_${side}_rise]
          set sum [expr {$sum + $registers * ($arrival + $latency)}]
          incr count $registers
        }
      }
    }
  }
  return [expr {$sum / $count}]
}

# Whether a clock net reaches the clock port through buffers and clock gates.
# Registers behind a gate count as port registers at sign-off: in run 13b the
# worst of the 254 port registers over the bound was a channel slice's gated
# FIFO output register (69.7 ps early at SS), which the balance below had
# left out.
proc pc_reaches_root {net root} {
  while {$net ne "NULL"} {
    if {$net eq $root} {
      return 1
    }
    set driver [pc_driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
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
        && [pc_reaches_root [$clock getNet] $root]} {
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

# TRUNK BALANCE ON THE EXTRACTED WIRES (the top's closure ECO)
# The clock tree stage balances the trunk's taps and branches on placement
# estimates (flow/scripts/cts_trunk.tcl). Routed and extracted, run 13b's
# strip taps had their inputs 19 to 42 ps earlier than estimated (long
# channel wires on M5) and the north band's 20 to 37 ps later (chains of
# delay buffers), so the strip's registers came about 60 ps before the north
# band's. Here the same balance runs again on the extracted wires: taps
# within each band, then the four branches, each early one gets buffers ahead
# of it until it is within the tolerance of the latest, or within half the
# last buffer's step. Then each partition pin whose flat arrival (pin arrival
# plus the mean arrival behind it, views/<partition>_<corner>.latency) is
# early against the top's registers gets buffers the same way. A late
# partition is reported and left: its pin's branch is not buffered back.
proc pc_registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      if {[dict exists $::pc_pins [$inst getName]]} {
        lappend pins [dict get $::pc_pins [$inst getName]]
      }
    } elseif {[regexp {^(BUF|INV|ICG)} $name]} {
      set next [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend pins {*}[pc_registers_below $next]
      }
    }
  }
  return $pins
}

proc pc_pins_mean {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Buffers ahead of the pin `input` (a timer pin) at (x, y) until the mean of
# `pins` has come within max(tolerance, half the last step) of `target`, at
# most four. Returns the count.
proc pc_delay_to {input pins target x y buffer_cell tolerance prefix} {
  set count 0
  set step 0.0
  set mean [pc_pins_mean $pins]
  while {$target - $mean > max($tolerance, $step / 2) && $count < 4} {
    incr ::pc_trunk_delays
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins $input -location [list $x $y] \
      -buffer_name ${prefix}_$::pc_trunk_delays -net_name ${prefix}_net_$::pc_trunk_delays
    set after [pc_pins_mean $pins]
    set step [expr {$after - $mean}]
    set mean $after
  }
  return $count
}

# A late group's input moves up past the clock tree stage's delay buffers
# ahead of it (tap_, branch_ and partition_clock_delay_*, a chain at one
# place), one at a time while that brings its mean nearer the target; each
# buffer left without a load is removed.
proc pc_bypass_delays {input pins target tolerance} {
  set count 0
  set mean [pc_pins_mean $pins]
  while {$mean - $target > $tolerance} {
    set net [$input getNet]
    set driver [pc_driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(tap|branch|partition)_clock_delay_} [[$driver getInst] getName]]} {
      break
    }
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    set after [pc_pins_mean $pins]
    if {abs($after - $target) >= abs($mean - $target)} {
      $input disconnect
      $input connect $net
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
    }
    incr count
    set mean $after
  }
  return $count
}

# Each group (the registers below a net) is brought to the target: the
# latest group's mean when target is "latest", else the given time.
proc pc_balance_groups {block nets buffer_cell tolerance prefix target} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach net $nets {
    set pins [pc_registers_below $net]
    if {[llength $pins] > 0} {
      dict set groups $net $pins
    }
  }
  if {$target eq "latest"} {
    set target [tcl::mathfunc::max {*}[lmap pins [dict values $groups] {pc_pins_mean $pins}]]
  }
  set lines {}
  dict for {net pins} $groups {
    set driver [[pc_driver_of $net] getInst]
    lassign [$driver getLocation] x y
    set before [pc_pins_mean $pins]
    set bypassed [pc_bypass_delays [$driver findITerm A] $pins $target $tolerance]
    set count [pc_delay_to [get_pins [$driver getName]/A] $pins $target [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $buffer_cell $tolerance $prefix]
    lappend lines [format "%s: %d registers from %.1f to %.1f ps at SS, %d delay buffers bypassed, %d added, target %.1f ps" \
      [$net getName] [llength $pins] $before [pc_pins_mean $pins] $bypassed $count $target]
  }
  return $lines
}

# The mean flat arrival of the partitions' registers: pin arrival plus the
# mean behind the pin, weighted by register count.
proc pc_partition_mean {block latencies side} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [regsub {_routing$} [[$inst getMaster] getName] ""]
    if {[dict exists $latencies $master]} {
      lassign [dict get $latencies $master] registers latency
      set sum [expr {$sum + $registers * ([get_property [get_pins [$inst getName]/clk] arrival_${side}_rise] + $latency)}]
      incr count $registers
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc pc_partition_latencies {side} {
  set variable [expr {$side eq "max" ? "PARTITION_LATENCIES_SLOW" : "PARTITION_LATENCIES_FAST"}]
  set latencies [dict create]
  if {![info exists ::env($variable)]} {
    return $latencies
  }
  foreach file $::env($variable) {
    if {![regexp {^(.*)_[A-Z]+$} [file rootname [file tail $file]] -> master]} {
      error "no partition name in $file"
    }
    set registers ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      regexp "^$side registers (\\d+) mean (\\S+)" $line -> registers latency
    }
    close $channel
    if {$registers eq ""} {
      error "no $side register latency in $file"
    }
    dict set latencies $master [list $registers $latency]
  }
  return $latencies
}

proc pc_top_mean {side} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|fake|vse_)} $cell]} {
      lappend values [get_property $pin arrival_${side}_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pc_balance_trunk {block buffer_cell tolerance} {
  set ::pc_pins [pc_clock_pins]
  set ::pc_trunk_delays 0
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach band {north strip} {
    set nets {}
    foreach net [$block getNets] {
      if {[regexp "^clock_tap_${band}_\\d+\$" [$net getName]]} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      return [list "no clock trunk taps: left as built"]
    }
    lappend lines {*}[pc_balance_groups $block $nets $buffer_cell $tolerance trunk_tap_delay latest]
  }
  # The branches go to the partitions' mean flat arrival, which holds three
  # quarters of the registers that sign-off's flat mean counts.
  set branches [lmap name {clock_north_west clock_north_east clock_strip_west clock_strip_east} {$block findNet $name}]
  if {"NULL" in $branches} {
    error "a clock trunk branch net is missing"
  }
  set latencies [pc_partition_latencies max]
  set partitions [pc_partition_mean $block $latencies max]
  if {$partitions eq ""} {
    error "no partition latencies (PARTITION_LATENCIES_SLOW) for the trunk balance"
  }
  lappend lines [format "partitions' registers: mean flat arrival %.1f ps at SS" $partitions]
  lappend lines {*}[pc_balance_groups $block $branches $buffer_cell $tolerance trunk_branch_delay $partitions]

  set top [pc_top_mean max]
  foreach inst [$block getInsts] {
    # The ECO routes on the partitions' copies, named <partition>_routing.
    set master [regsub {_routing$} [[$inst getMaster] getName] ""]
    if {![dict exists $latencies $master]} {
      continue
    }
    lassign [dict get $latencies $master] registers latency
    set pin [get_pins [$inst getName]/clk]
    set before [expr {[get_property $pin arrival_max_rise] + $latency}]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set bypassed [pc_bypass_delays [$inst findITerm clk] [list $pin] [expr {$top - $latency}] $tolerance]
    set count [pc_delay_to $pin [list $pin] [expr {$top - $latency}] $x $y $buffer_cell $tolerance trunk_partition_delay]
    lappend lines [format "%s/clk: flat arrival from %.1f to %.1f ps at SS, %d delay buffers bypassed, %d added, top registers %.1f ps" \
      [$inst getName] $before [expr {[get_property $pin arrival_max_rise] + $latency}] $bypassed $count $top]
  }
  lappend lines "trunk balance: $::pc_trunk_delays buffers"
  return $lines
}
