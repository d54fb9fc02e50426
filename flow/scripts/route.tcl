set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $reports

# STAGES
# A partition routes in one stage, 7_route. The top routes in two: 7_slew
# (ROUTE_STAGE=slew) routes globally, repairs data slew on the global route's
# wires and legalizes; 7_route then routes globally again, in a session of its
# own, and in detail. Repaired only on the placement estimate, the top came
# out of detailed routing with about 1,100 data pins over stepping B's 100 ps
# (runs/11), and repair on extracted wires after detailed routing rerouted its
# long nets far longer than placed (run 11a), so the top's 90 ps is met here.
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "route"}]
set input [expr {$level eq "vse" && $stage eq "route" ? "7_slew" : "6_cts"}]

# LIBRARIES AND CONSTRAINTS
suppress_message STA 1212
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS AND LAYERS
# Signals route M2 to M6 (M7 at the top); M1 holds only cell pins and rails.
# On M6 the floorplan's track grid already leaves every third track to the
# top, so the global router sees two thirds of M6 without an adjustment.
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

# PORT BUFFERS
# Ports that the earlier stages left without a buffer get one of their own
# (the merge's candidate-valid and reset inputs in run 05), legalized and
# routed with the rest, so that repair counts their delay: added after repair
# they cost the merge 34 ps, and between the incremental route's start and
# repair they broke the parasitics estimate (EST-0104).
source [file join [file dirname [info script]] port_buffers.tcl]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength [buffer_bare_ports BUFx2_ASAP7_75t_R $clock_ports]] > 0} {
  if {$level eq "vse"} {
    detailed_placement -max_displacement {80 80}
  } else {
    detailed_placement
  }
}

# Pin access and the M2 rails make M2 and M3 the hard layers for the detailed
# router, while M4 and M5 were under a sixth full after placement. Higher
# adjustments on M2 and M3 push the long wires up and leave the detailed
# router room next to the pins.
# The top has few cells of its own and its wires run in the channels and on
# the partitions' reserved M6 tracks: it keeps the placement estimate's
# adjustments, a quarter on every layer and a tenth on M6 and M7.
if {$level eq "vse"} {
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_global_routing_layer_adjustment M6-M7 0.10
} else {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$top_layer 0.15
}

# PARTITIONS
# The top routes globally on the partitions' copies without M6 shapes, and in
# detail on their abstracts.
if {$level eq "vse"} {
  source [file join [file dirname [info script]] partition_routing.tcl]
  # The database of 7_slew already holds the copies' LEF.
  if {[[ord::get_db] findMaster vse_lane_routing] eq "NULL"} {
    read_router_views $reports $::env(PD_LEFS) [list SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)]
  } else {
    read_router_views $reports {} [list SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)]
  }
  swap_partitions [ord::get_db_block] routing
}

# GLOBAL ROUTE
# The top's clock nets lose their non-default rules: with them, the global
# router took them off a few at a time, each time starting its overflow
# rounds again, and was still at it after twenty minutes.
if {$level eq "vse"} {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "clock nets without their non-default rule: $plain"
}

# Overflow stops a partition's stage before detailed routing. The top's first
# pass goes on with what ten rounds leave, so that its routed figures exist:
# fifty rounds at the placement of that pass had not cleared the channel under
# the merge after half an hour. Its overflow is reported with the stage.
if {$level eq "vse"} {
  global_route -guide_file $build_dir/7_$stage.guide -congestion_iterations 10 -verbose -allow_congestion \
    -congestion_report_file $reports/${stage}_congestion.rpt
} elseif {[catch {global_route -guide_file $build_dir/7_route.guide -congestion_iterations 50 -verbose \
      -congestion_report_file $reports/route_congestion.rpt} message]} {
  write_db $build_dir/7_global_route_failed.odb
  error "global route left overflow: $message"
}

# The port budgets follow the registers' mean clock arrival, which the global
# route's wires move: the SDC is read again on them.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLEW REPAIR AT THE TOP'S GLOBAL ROUTE (7_slew)
# Data slew is repaired to 40% under the SDC's 150 ps (90 ps, as at the clock
# tree stage) on the global route's wires, without incremental routing: with
# global_route -start_incremental, repair_design had not finished a pass
# after 14 minutes at the top (runs 05 and 08); without, it took 4.5 minutes
# and left 16 data pins over 100 ps of 761 (trial on the clock tree database
# of commit 5d8087b). New and changed nets are estimated from placement here,
# and 7_route routes them with the rest. Setup and hold are not repaired on
# these wires: the global route's clock nets, routed without their
# non-default rule, read up to 357 ps of slew at the leaf buffers, and setup
# -172 ps and hold -34 ps at FF are mostly that clock skew; the closure ECO
# repairs timing on the extracted wires.
proc data_slew_count {limit} {
  set_max_transition $limit [current_design]
  set file $::reports/slew_over_$limit.rpt
  report_check_types -max_slew -violators > $file
  set_max_transition 150 [current_design]
  set count 0
  set worst 0.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    if {[$net getSigType] ne "CLOCK"} {
      incr count
      set worst [expr {max($worst, $slew)}]
    }
  }
  close $channel
  return [format "%d data pins over %d ps (worst %.1f ps)" $count $limit $worst]
}
proc slew_line {} {
  set setup [sta::find_scene SS]
  set hold [sta::find_scene FF]
  return [format "setup at SS %s ps, hold at FF %s ps; %s, %s, %s" \
    [sta::format_time [sta::worst_slack_scene $setup max] 1] [sta::format_time [sta::worst_slack_scene $hold min] 1] \
    [data_slew_count 90] [data_slew_count 100] [data_slew_count 150]]
}
if {$stage eq "slew"} {
  set channel [open $reports/slew_summary.rpt w]
  puts $channel "Slew repair of $level at global route: SS and FF loaded together, global route parasitics"
  puts $channel "global route: [slew_line]"
  flush $channel
  repair_design -slew_margin 40 -cap_margin 10
  puts $channel "after repair_design: [slew_line]"
  detailed_placement -max_displacement {80 80}
  check_placement -verbose
  close $channel
  swap_partitions [ord::get_db_block] abstract
  write_db $build_dir/7_slew.odb
  exit
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so both
# commands are expected to find nothing.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/route_antennas_global.rpt

# REPAIR AT GLOBAL ROUTE
# The global route's wires load the nets more than the placement estimate
# did, so slew and setup are repaired again with the clock tree stage's
# margins. Hold keeps 5 ps of margin here, half the clock tree stage's 10 ps:
# with none, the lane's final hold at FF of +4.1 ps read -0.9 ps under the
# next stepping's 5 ps more of uncertainty (runs/06). Setup within the floor of
# ROUTE_SETUP_FLOOR (flow/backend.mk) then goes on to detailed routing, which
# has been 20 to 45 ps better than global routing here.
set slew_margin 40
set setup_margin 5
set setup_floor $::env(ROUTE_SETUP_FLOOR)
proc timing_line {} {
  set setup [sta::find_scene SS]
  set hold [sta::find_scene FF]
  return [format "setup at SS %s ps (total %s ps), hold at FF %s ps, hold at SS %s ps" \
    [sta::format_time [sta::worst_slack_scene $setup max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $setup max] 1] \
    [sta::format_time [sta::worst_slack_scene $hold min] 1] [sta::format_time [sta::worst_slack_scene $setup min] 1]]
}

# Setup comes last, so that it has the last word on the north ports' long
# wires. A second incremental round in one session ran for over a quarter of
# an hour in its maze stage, and a second full route counted the first one's
# wires as congestion, so there is one round.
set channel [open $reports/route_summary.rpt w]
puts $channel "Routing of $level: SS and FF loaded together"
puts $channel "global route: [timing_line]"
# At the top, repair on the global route's wires had not finished its first
# pass after 12 minutes, neither repair_design (here and in run 05) nor
# repair_timing (at -299 ps of setup, run 06), so the top's first pass goes to
# detailed routing with the clock tree stage's repair alone, on its first
# global route; sign-off judges what that leaves.
if {$level ne "vse"} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -hold -hold_margin 5 -max_buffer_percent 8
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  detailed_placement
  # One run stopped here on a message that named report_checks: the trace is
  # printed with it.
  if {[catch {global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt} message]} {
    puts $::errorInfo
    error $message
  }
}
# At the top the antenna repair leaves no global route to estimate from, so
# its figure after the (absent) repair is the placement estimate.
if {$level eq "vse"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
puts $channel "after repair: [timing_line]"
set setup_global [sta::worst_slack_cmd max]
close $channel
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_hold_FF.rpt
write_db $build_dir/7_global_route.odb
if {$setup_global < [sta::time_ui_sta $setup_floor]} {
  error "setup worst slack [sta::format_time $setup_global 1] ps at global route is below $setup_floor ps"
}

# DETAILED ROUTE
if {$level eq "vse"} {
  swap_partitions [ord::get_db_block] abstract
}
# The top's routing ends after pass 10, the eleventh, so that the stage ends
# and sign-off counts what is left. In run 07 the passes from the tenth on
# took 10 to 15 minutes each and removed about a tenth of the violations each
# (4,109 after pass 10, 3,125 after pass 12).
if {$level eq "vse"} {
  set route_passes [list -droute_end_iter 10]
} else {
  set route_passes {}
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/logs/7_route_maze.log -verbose 1 {*}$route_passes
check_antennas -report_file $reports/route_antennas.rpt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set channel [open $reports/route_summary.rpt a]
puts $channel "detailed route: $violations violations left"
close $channel

write_db $build_dir/7_route.odb
