set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $reports

# LIBRARIES AND CONSTRAINTS
# Setup is repaired at SS and hold at FF, both loaded in this one session.
suppress_message STA 1212
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $build_dir/5_place.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND LAYERS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$level eq "vse"} {
  set top_layer M7
} else {
  set top_layer M6
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

# Clock buffers come from the first Vt flavour.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set root_buffer BUFx12_ASAP7_75t_R
# Each SRAM clock pin has a buffer of its own. With BUFx4 the beat FIFO's
# clock pins read 103.0 to 104.5 ps of slew at SS on the routed lane, over the
# 100 ps clock limit (runs/08), so the SRAMs get BUFx8. The top's partition
# clock balance keeps BUFx4, whose step it is tuned to.
set sram_clock_buffer BUFx8_ASAP7_75t_R
set balance_buffer BUFx4_ASAP7_75t_R

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. They are taken off the clock before the tree and
# hung on the register tree afterwards, each on a buffer of its own.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock: [llength $sram_clock_pins]"

# SLICE REGIONS
# The slices' regions have done their work at placement. Cells added later
# belong to no region, and the legalizer put them outside every region: in a
# trial, buffers added beside the slices' clock gates stood up to 51 um away,
# in the gaps between the lanes.
if {$level eq "vse"} {
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# PARTITION CLOCK PINS
# Taken off the clock like the SRAMs. On the clock, the tree builder put them
# on a macro tree and delayed the registers by the views' clock arcs: the
# top's registers came to 870 ps at SS.
if {$level eq "vse"} {
  source [file join [file dirname [info script]] cts_partitions.tcl]
  set partition_pins [take_partition_clocks $clock_net]
  set partition_latencies [read_partition_latencies $::env(PARTITION_LATENCIES_SLOW) $::env(PARTITION_LATENCIES_FAST)]
}

# CLOCK TREE
# At the top the upper levels are built by script (flow/scripts/cts_trunk.tcl)
# and the tree builder builds each tap's cluster, the clock gates' nets and
# the register port's clock.
if {$level eq "vse"} {
  source [file join [file dirname [info script]] cts_trunk.tcl]
  set trunk_step 60.0
  set tap_nets [build_clock_trunk $clock_net $root_buffer $trunk_step]
  set tree_nets [concat $tap_nets [gated_clock_nets] [list [[$block findBTerm reg_clk] getNet]]]
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -buf_list $clock_buffers -root_buf $root_buffer \
    -sink_clustering_enable -repair_clock_nets
  # The trunk's wires run 40 to 90 um on M4 to M7: at twice the width and
  # spacing they have half the resistance and less coupling.
  create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -sink_clustering_enable -repair_clock_nets
}

# PARTITION CLOCK TREE
# The partition pins get a branch of their own from one buffer at the clock port.
if {$level eq "vse"} {
  build_partition_clocks $clock_net $partition_pins BUFx16f_ASAP7_75t_R $root_buffer
}
set_propagated_clock [all_clocks]

# REGISTER TREE
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets from a tree net up to the clock port, or nothing when a clock
# gate lies on the way.
proc path_to_root {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    if {$net eq $::clock_net} {
      return $nets
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc registers_behind {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend pins $iterm
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pins {*}[registers_behind $next]
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms {side max}} {
  set values [lmap iterm $iterms {get_property [get_pins [iterm_name $iterm]] arrival_${side}_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc nearest_register_leaf {iterm} {
  lassign [centre_of $iterm] x y
  set best NULL
  set best_distance 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set drives_register 0
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register || [llength [path_to_root $net]] == 0} {
      continue
    }
    lassign [centre_of $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc output_arrival {net side} {
  set pin [get_pins [iterm_name [driver_of $net]]]
  return [get_property $pin arrival_${side}_rise]
}

proc sram_input_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch $::sram_clock_pins $iterm] < 0} {
      set slack [get_property [get_pins [iterm_name $iterm]] slack_min]
      if {$slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc sram_input_setup {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch $::sram_clock_pins $iterm] < 0} {
      set slack [get_property [get_pins [iterm_name $iterm]] slack_max]
      if {$slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc hang_sram_clock {iterm net index} {
  connect_pin [$net getName] [iterm_name $iterm]
  lassign [centre_of $iterm] x y
  insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins [iterm_name $iterm]] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  return [[driver_of [$iterm getNet]] getInst]
}

proc move_buffer_input {buffer net} {
  set input "[$buffer getName]/A"
  disconnect_pin [[[$buffer findITerm A] getNet] getName] $input
  connect_pin [$net getName] $input
}

# EARLY SRAM CLOCK
# The SRAM inputs need 50 ps of hold. Each SRAM is first hung on the
# register leaf nearest its clock pin, then moved up its branch until its
# inputs keep sram_hold_margin of hold at FF under the next stepping's 10 ps
# hold uncertainty, which the frozen tree of that stepping must already meet.
# The SDC is read again below and restores this stepping's uncertainty.
#
# Parasitics are left to the estimator's own updates until the SRAMs hang on
# the tree: an estimate_parasitics between the tree and these edits made the
# next timing query fail (EST-0104).
set sram_hold_margin 10
set_clock_uncertainty -hold 10 [get_clocks clk]
set sram_report {}
set index 0
foreach iterm $sram_clock_pins {
  incr index
  set inst [$iterm getInst]
  set leaf [nearest_register_leaf $iterm]
  set buffer [hang_sram_clock $iterm $leaf $index]
  set leaf_hold [sram_input_hold $inst]
  set needed [expr {$sram_hold_margin - $leaf_hold}]
  set tap $leaf
  if {$needed > 0} {
    set leaf_arrival [output_arrival $leaf min]
    foreach net [lrange [path_to_root $leaf] 1 end] {
      set tap $net
      if {$net eq $clock_net || $leaf_arrival - [output_arrival $net min] >= $needed} {
        break
      }
    }
    move_buffer_input $buffer $tap
  }
  lappend sram_report [list [iterm_name $iterm] [$leaf getName] $leaf_hold [$tap getName] [sram_input_hold $inst] \
    [sram_input_setup $inst] [get_property [get_pins [iterm_name $iterm]] arrival_max_rise] \
    [get_property [get_pins [iterm_name $iterm]] arrival_min_rise]]
}

# TAP BALANCE
if {$level eq "vse"} {
  set trunk_buffers [balance_clock_trunk $tap_nets $balance_buffer 10]
  puts "clock trunk balanced with $trunk_buffers buffers"
}

# PARTITION BALANCE
if {$level eq "vse"} {
  set balance_buffers [balance_partition_clocks $partition_pins $partition_latencies $balance_buffer 20]
  puts "partition clocks balanced with $balance_buffers buffers"
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival, taken on the
# estimated wires of the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK GATES AT THE TOP
# The tree builder puts the top's clock gates on a tree of their own, beside
# the register tree, and balances the gates' clock pins against the
# registers: the gate and the tree below it then come on top, and the channel
# slices' gated registers stood 60 to 150 ps after the slices' other
# registers (hold -63 ps at SS inside the slices). The tree is legalized
# first, so that its buffers stand where they stay. Then each gate whose
# registers' mean arrival at SS is more than gate_tolerance away from the
# mean of all the clock's registers moves up its branch, to the highest net
# whose driver's arrival is not earlier than that of its own driver less the
# gate's lateness, in rounds on a fresh placement estimate. A gate moved past
# that point made its registers early, and hold repair then put delay cells
# on the shared read path of a slice FIFO (setup -269 ps).
# Clock gates below the port's tree.
proc clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne "NULL" && [llength [path_to_root [$clock getNet]]] > 1} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc gated_registers {} {
  set all {}
  foreach net [path_to_root $::clock_net] {
    lappend all {*}[registers_behind $net]
  }
  foreach gate [clock_gates] {
    lappend all {*}[registers_behind [[$gate findITerm GCLK] getNet]]
  }
  return [lsort -unique $all]
}

proc balance_clock_gates {tolerance} {
  set gates [clock_gates]
  # registers on the register tree: every register net reached from the root
  set mean [mean_arrival [lsort -unique [concat [registers_of_tree] [gated_registers]]]]
  set moved 0
  set worst 0.0
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set registers [registers_behind [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set late [expr {[mean_arrival $registers] - $mean}]
    set worst [expr {max($worst, $late)}]
    if {$late <= $tolerance} {
      continue
    }
    set target [expr {[output_arrival $net max] - $late}]
    set tap $net
    foreach candidate [lrange [path_to_root $net] 1 end] {
      if {$candidate eq $::clock_net || [output_arrival $candidate max] < $target} {
        break
      }
      set tap $candidate
    }
    if {$tap ne $net} {
      set pin [iterm_name $clock]
      disconnect_pin [$net getName] $pin
      connect_pin [$tap getName] $pin
      incr moved
    }
  }
  puts [format "clock gates: registers' mean %.1f ps at SS, latest gate's registers %.1f ps after it, %d of %d gates moved up" \
    $mean $worst $moved [llength $gates]]
  return $moved
}

# Registers whose clock comes through buffers alone from the clock port.
proc registers_of_tree {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [llength [path_to_root [$clock getNet]]] > 0} {
        lappend pins $clock
      }
    }
  }
  return $pins
}

# A gate still late after the rounds above sits where the next net up its
# branch comes too early. Such a gate is hung through a buffer of its own,
# beside it, on the net up its branch whose arrival plus the buffer's delay
# comes nearest its target; in later rounds that buffer's input moves instead
# (run 07: the channel slices' data registers stood 50 to 84 ps after the
# mean, and their input ports took three hold delay cells a bit).
proc hang_late_clock_gates {tolerance buffer_cell buffer_delay} {
  set mean [mean_arrival [lsort -unique [concat [registers_of_tree] [gated_registers]]]]
  set moves {}
  foreach gate [clock_gates] {
    set clock [$gate findITerm CLK]
    set registers [registers_behind [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set late [expr {[mean_arrival $registers] - $mean}]
    if {$late <= $tolerance} {
      continue
    }
    set driver [driver_of [$clock getNet]]
    if {[string match *gate_clock_delay_* [[$driver getInst] getName]]} {
      set pin [[$driver getInst] findITerm A]
      set added 0
    } else {
      set pin $clock
      set added $buffer_delay
    }
    set net [$pin getNet]
    set target [expr {[output_arrival $net max] - $late - $added}]
    set tap NULL
    set best 1e9
    foreach candidate [lrange [path_to_root $net] 1 end] {
      if {$candidate eq $::clock_net} {
        break
      }
      set error [expr {abs([output_arrival $candidate max] - $target)}]
      if {$error < $best} {
        set tap $candidate
        set best $error
      }
    }
    if {$tap ne "NULL" && $best < $late} {
      lappend moves [list $gate $pin $net $tap $added]
    }
  }
  # A query after insert_buffer on a net that connect_pin had changed stopped
  # on EST-0104, so the pins move first and the buffers come after a new
  # estimate.
  foreach move $moves {
    lassign $move gate pin net tap
    disconnect_pin [$net getName] [iterm_name $pin]
    connect_pin [$tap getName] [iterm_name $pin]
  }
  estimate_parasitics -placement
  set added 0
  foreach move $moves {
    lassign $move gate pin net tap buffered
    if {$buffered == 0} {
      continue
    }
    lassign [$gate getLocation] x y
    incr ::gate_buffers
    incr added
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [iterm_name $pin]] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name gate_clock_delay_$::gate_buffers -net_name gate_clock_$::gate_buffers
  }
  puts [format "clock gates: %d late gates moved up, %d of them through a new buffer of their own" [llength $moves] $added]
  return [llength $moves]
}

if {$level eq "vse"} {
  detailed_placement -max_displacement {80 80}
  estimate_parasitics -placement
  set gate_tolerance 20
  foreach round {1 2 3} {
    if {[balance_clock_gates $gate_tolerance] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  # A second and third round moved other gates by the load that the first
  # round's wires added to the upper nets (reg_file gates from 57 to 105 ps
  # late in a trial), so there is one.
  set gate_buffers 0
  if {[hang_late_clock_gates $gate_tolerance BUFx2_ASAP7_75t_R 25] > 0} {
    detailed_placement -max_displacement {80 80}
    estimate_parasitics -placement
  }
  balance_clock_gates 1000
}

# REPAIR
# Data slew is repaired to 40% under the SDC's 150 ps (90 ps), so that the
# next stepping's 100 ps limit holds without a large ECO: at 35% (97.5 ps) the
# trial stepping B ECO of run 06 found 215 data pins of the lane over 100 ps.
# Hold is repaired with 10 ps of margin: 5 ps for the next stepping's
# uncertainty and 5 ps that flat timing of the hierarchy reads worse than the
# block alone.
set slew_margin 40
set hold_margin 10
set setup_margin 5
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
# At the top every memory and host port register needs hold delay behind a
# 600 ps tree: the 8% cap stopped repair there after 2,192 buffers (RSZ-0060).
set hold_buffer_percent [expr {$level eq "vse" ? 25 : 8}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
# At the top, repair puts some buffers on the long nets over the partitions,
# up to half a lane's height from a row, as at placement.
if {$level eq "vse"} {
  detailed_placement -max_displacement {80 80}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/6_cts.odb

# REPORTS
estimate_parasitics -placement
set channel [open $reports/cts_summary.rpt w]
puts $channel "Clock tree of $level: placement parasitics, propagated clocks, SS and FF loaded together"
foreach corner {SS FF SS} side {max min min} check {setup hold hold} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%s at %s: worst slack %s ps, total negative slack %s ps" $check $corner \
    [sta::format_time [sta::worst_slack_scene $scene $side] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
}
puts $channel "slew margin ${slew_margin}%, hold margin $hold_margin ps, setup margin $setup_margin ps"

set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell] && ![string match fake* $cell]} {
    lappend latencies [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach side {max min} column {0 1} corner {SS FF} {
  set values [lsort -real [lmap entry $latencies {lindex $entry $column}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [format "register clock arrival at %s (%s): %d registers, min %.1f mean %.1f max %.1f ps" \
    $corner $side [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

puts $channel "SRAM clock pins, each on its own buffer (hold at FF with 10 ps uncertainty while chosen):"
foreach entry $sram_report {
  lassign $entry pin leaf leaf_hold tap hold setup late early
  puts $channel [format "  %s: nearest leaf %s (input hold %.1f ps), tapped at %s: input hold %.1f ps, input setup %.1f ps, clock %.1f ps at SS, %.1f ps at FF" \
    $pin $leaf $leaf_hold $tap $hold $setup $late $early]
}

if {$level eq "vse"} {
  puts $channel "Partition clocks, flat arrival = pin arrival + mean register arrival behind the pin ($balance_buffers balance buffers):"
  partition_clock_report $channel $partition_pins $partition_latencies
}

set clock_buffer_count 0
set hold_buffer_count 0
set hold_buffer_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)(clkbuf|delaybuf|sram_clock_buffer|partition_clock_root|partition_clock_pair|partition_clock_delay|register_clock_delay|gate_clock_delay)(_|$)} [$inst getName]]} {
    incr clock_buffer_count
  } elseif {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_buffer_count
    set hold_buffer_area [expr {$hold_buffer_area + $area}]
  }
}
puts $channel [format "clock buffers %d, hold buffers %d (%.1f um2, %.2f%% of %.1f um2 of cells)" \
  $clock_buffer_count $hold_buffer_count $hold_buffer_area [expr {100 * $hold_buffer_area / $cell_area}] $cell_area]
close $channel

# Clock slew at the registers and the longest clock nets, for the tree's
# estimate against its routed figures.
set channel [open $reports/cts_tree.rpt w]
foreach side {max min} corner {SS FF} {
  set slews [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin slew_$side}]]
  puts $channel [format "register clock pin slew at %s: %d pins, mean %.1f max %.1f ps" $corner [llength $slews] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [lindex $slews end]]
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend spans [list [$net getName] $span [expr {[llength $xs] - 1}]]
  }
}
puts $channel "longest clock nets by half perimeter of their pins:"
foreach entry [lrange [lsort -real -decreasing -index 1 $spans] 0 19] {
  puts $channel [format "  %-50s %6.1f um, %d loads" {*}$entry]
}
close $channel

report_clock_skew -scenes SS > $reports/cts_skew.rpt
report_clock_skew -scenes FF >> $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_hold_FF.rpt
