set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set_thread_count $::env(THREADS)
file mkdir $reports $eco_dir/logs
set started [clock seconds]

# ECO ON A ROUTED DATABASE
# Two uses (flow/eco.mk): stepping B's ECO of each level (STEPPING = B), and
# the top's closure ECO of stepping A (STEPPING = A), which repairs what its
# route left, since repair at the top's global route does not finish. Each
# repairs on the final database's extracted parasitics, routes the changed
# nets incrementally and writes a final database, netlist, DEF, SPEF and GDS
# of its own. ECO_SETUP_BUFFERING = 1 lets setup repair add buffers; stepping
# B only resizes.
set stepping $::env(STEPPING)
set setup_buffering [expr {[info exists ::env(ECO_SETUP_BUFFERING)] ? $::env(ECO_SETUP_BUFFERING) : 0}]

# LIBRARIES AND CONSTRAINTS
# The SDC gives stepping B's hold uncertainty and data transition limit when
# STEPPING is B.
suppress_message STA 1212
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# The kit's one set of extracted parasitics serves both corners. It is read
# before the SDC, whose port budgets take the registers' clock arrival, and
# again after it, since a set_load after the first arrival query does not
# reach the nets' reduced models.
proc read_parasitics {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}
read_parasitics $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $build_dir/6_final.spef

# SCAN ENABLE
# The flow's SDC leaves scan_en free, so that shift paths get hold repair.
# Sign-off holds it by case analysis in both modes (0 in func, 1 in shift), so
# no setup path starts at it there. In the flow's mode its paths into the
# register port's reg_clk registers read -161 ps of setup on run 14d's top:
# 702 setup endpoints, most of them from scan_en, that repair_timing chased
# and that set the worst slack which the setup margin is compared with. Setup
# from scan_en is left out of this session; its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
# The setup uncertainty of every level's SDC (flow/constraints), for pins
# that get an uncertainty of their own below.
set sdc_setup_uncertainty 28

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

# Global routing as in the routing stage
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15

# PARTITIONS
# The top routes globally on the partitions' copies without M6 shapes, and in
# detail on their abstracts.
if {$level eq "vse"} {
  source [file join [file dirname [info script]] partition_routing.tcl]
  read_router_views $reports $::env(PD_LEFS) [list SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)]
  swap_partitions $block routing
}

# FIGURES
# Timing and the slew violations, which are listed in the given report and
# counted apart on data and on clock nets: the clock nets' limit is the same
# in both steppings, and their tree is frozen.
proc figures {slew_report} {
  report_check_types -max_slew -violators > $slew_report
  set count {data 0 clock 0}
  set worst {data 0.0 clock 0.0}
  set channel [open $slew_report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-(\S+) \(VIOLATED\)} $line -> name over]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "data"}]
    dict incr count $kind
    dict set worst $kind [expr {max([dict get $worst $kind], $over)}]
  }
  close $channel

  set setup [sta::find_scene SS]
  set hold [sta::find_scene FF]
  return [format "setup at SS %s ps (total %s ps), hold at FF %s ps (total %s ps), hold at SS %s ps, %d hold endpoints, %d slew violations on data pins (worst %.1f ps over), %d on clock pins (worst %.1f ps over)" \
    [sta::format_time [sta::worst_slack_scene $setup max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $setup max] 1] \
    [sta::format_time [sta::worst_slack_scene $hold min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $hold min] 1] \
    [sta::format_time [sta::worst_slack_scene $setup min] 1] [sta::endpoint_violation_count min] \
    [dict get $count data] [dict get $worst data] [dict get $count clock] [dict get $worst clock]]
}

# {name {master x y orientation}} of every cell but taps and fill
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# {name {pins}} of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

set start_line [figures $reports/eco_slew_start.rpt]
puts "start: $start_line"
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_hold_start_FF.rpt
set start_places [cell_places $block]
set start_pins [net_pins $block]

# REPAIR
# Nets that the repair changes are estimated from placement, and the others
# keep their extracted parasitics. An estimate_parasitics after read_spef
# leaves every net unannotated, so there is none in this session.
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

set port_clock_lines {}

# CLOCK NET SLEW (the top's closure ECO)
# A clock net whose loads see more than 90% of the slew limit gets a buffer
# of its own at its loads' centre, which takes all its loads: on run 09's
# routed top one net fed twelve of the register tree's leaf buffers in the
# loader's corner at 384 to 397 ps, and those registers came 100 to 125 ps
# after the mean. A net with one load gets its buffer halfway from its
# driver: on run 12's top the clock tree's wire buffer wire8934 read 253.6 ps
# at its input at sign-off, which the centre of its one load did not mend.
# Register clock pins have a bound of their own (register_limit at SS): on
# run 14's first closure ECO four of the register file's part_select_q
# registers read 89 ps at SS and 80 ps at TT at sign-off, over its 60 ps at
# TT, while every other register clock pin read at most 50 ps at SS.
#
# Loads in two groups far apart get a buffer each, at its group's centre: on
# run 17's trial t17 the register file's select_clk leaf held its part select
# registers near x = 76 um and its read registers near x = 164 um, the one
# buffer at the loads' centre (135.3, 189.5) um left 60 um of wire to the part
# select registers, and part_select_q[5]'s clock pin read 62.1 ps at TT at
# sign-off (limit 60 ps). The loads split at the widest gap along the axis of
# their larger spread, when that gap is wider than group_gap um.
proc clock_load_groups {loads dbu group_gap} {
  set points {}
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set widest 0.0
  set split 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  if {$widest > $group_gap} {
    set parts [list [lrange $sorted 0 [expr {$split - 1}]] [lrange $sorted $split end]]
  } else {
    set parts [list $sorted]
  }
  set groups {}
  foreach part $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $part {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    lappend groups [list [lmap point $part {lindex $point 0}] \
      [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }
  return $groups
}

proc repair_clock_slew {block limit buffer_cell {register_limit 1e9} {group_gap 40}} {
  set dbu [$block getDbUnitsPerMicron]
  set repaired {}
  # Register names with brackets do not pass get_pins as the database writes
  # them, so their clock pins come from the timer's register list (before run
  # 14 such a net was skipped).
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set register_pins [[$iterm getInst] getName] $pin
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads {}
    set worst 0.0
    set measured 0.0
    set register_over 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $register_pins $inst_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin [dict get $register_pins $inst_name]
      } else {
        set pin [get_pins -quiet "$inst_name/[[$iterm getMTerm] getName]"]
      }
      if {$pin eq ""} {
        set loads {}
        break
      }
      lappend loads $pin
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      set measured $worst
      # A register's clock pin over its own bound counts as over the net's.
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && $slew > 0.9 * $register_limit} {
        set register_over 1
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$register_over} {
      set worst [expr {max($worst, $limit)}]
    }
    if {[llength $loads] > 1 && $worst > 0.9 * $limit} {
      foreach group [clock_load_groups $loads $dbu $group_gap] {
        lassign $group group_loads x y
        lappend repaired [list $net $group_loads $measured $x $y]
      }
    } elseif {[llength $loads] == 1 && $worst > 0.9 * $limit} {
      # A single load gets its buffer halfway along the wire from its driver.
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
          lappend repaired [list $net $loads $measured [expr {double($sum_x + $driver_x) / 2 / $dbu}] [expr {double($sum_y + $driver_y) / 2 / $dbu}]]
          break
        }
      }
    }
  }
  set index 0
  set lines {}
  foreach entry $repaired {
    lassign $entry net loads worst x y
    incr index
    lappend lines [format "clock net %s: %d loads at up to %.1f ps, buffer at %.1f %.1f um" [$net getName] [llength $loads] $worst $x $y]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name clock_slew_buffer_$index -net_name clock_slew_$index
  }
  return $lines
}
# The nets are judged against the 100 ps clock limit of both steppings, since
# stepping B freezes the tree.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW)} {
  foreach line [repair_clock_slew $block 100 BUFx12f_ASAP7_75t_R 66] {
    puts "clock slew: $line"
    lappend port_clock_lines "clock slew: $line"
  }
}

# EARLY LAUNCH (the top's closure ECO, ECO_EARLY_LAUNCH, flow/eco.mk)
# The registers named there get a clock buffer of their own, fed two nets up
# their branch of the tree, so that they launch earlier (useful skew).
if {[info exists ::env(ECO_EARLY_LAUNCH)] && $::env(ECO_EARLY_LAUNCH) ne ""} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  foreach line [early_launch $block [[$block findBTerm clk] getNet] $::env(ECO_EARLY_LAUNCH) 2 BUFx12_ASAP7_75t_R] {
    puts "early launch: $line"
    lappend port_clock_lines "early launch: $line"
  }
}

# TRUNK BALANCE (the top's closure ECO, flow/scripts/port_clocks.tcl)
# The clock trunk's taps, branches and the partition pins balanced again on
# the extracted wires, ahead of the port registers' leaves below.
if {[info exists ::env(ECO_PORT_CLOCKS)] && $::env(ECO_PORT_CLOCKS)} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  foreach line [pc_balance_trunk $block BUFx4_ASAP7_75t_R 10] {
    puts "trunk balance: $line"
    lappend port_clock_lines "trunk balance: $line"
  }
}

# PORT REGISTER CLOCKS (the top's closure ECO, flow/scripts/port_clocks.tcl)
# Early leaves of port registers more than 25 ps off the mean at SS get
# buffers ahead of their loads. Sign-off's bound is 46.85 ps. Late leaves are
# left alone: in run 11b every late leaf's tap buffer broke the 90 ps bound on
# its slew and was taken out again, and that left the leaf's input net on the
# placement estimate in this session. The loader's leaves then read on time
# (0 port registers over, estimated), hold repair trusted that, and routed
# and extracted the loader's registers came 95 ps after the mean at FF, with
# -58.8 ps of hold on the host inputs.
if {[info exists ::env(ECO_PORT_CLOCKS)] && $::env(ECO_PORT_CLOCKS)} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  foreach line [balance_port_clocks $block [[$block findBTerm clk] getNet] 25 BUFx4_ASAP7_75t_R 46.85 5 0] {
    puts "port register clocks: $line"
    lappend port_clock_lines "port register clocks: $line"
  }
}

# EARLY PORT REGISTER LEAVES AGAIN (the top's second closure round,
# ECO_PORT_CLOCKS_EARLY ps)
# The first round balances on its own estimate of the nets that it changes.
# On run 17's trial t17 it estimated the worst port register at 38.7 ps off
# the mean at SS; on that round's routed and extracted wires the channel
# slices' header and beat registers of lane 2 read up to 54.6 ps early by the
# same measure, leaves that the round had not buffered, and sign-off read
# 47.59 ps (limit 46.85 ps). The second round, on the extracted wires, gives
# every port register leaf more than this bound early a buffer ahead of its
# loads, as the first round does; late leaves are left alone.
if {[info exists ::env(ECO_PORT_CLOCKS_EARLY)] && $::env(ECO_PORT_CLOCKS_EARLY) ne ""} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  foreach line [balance_port_clocks $block [[$block findBTerm clk] getNet] $::env(ECO_PORT_CLOCKS_EARLY) BUFx4_ASAP7_75t_R 46.85 3 0] {
    puts "early port register leaves: $line"
    lappend port_clock_lines "early port register leaves: $line"
  }
}

# PORT REFERENCE
# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), chosen when the SDC was read, before the clock
# edits above; the timer follows that register's arrival as the edits move
# it. Choosing it again after the edits was tried (run 15, trial a1n): on the
# estimated trunk the new choice stood 45 ps before the routed mean at SS,
# the old one 9 ps after it, and the port inputs got hold delay for the
# difference. The second round (flow/eco.mk) starts on extracted wires, with
# the reference that sign-off will choose.

# Repaired without margin, the trial ECO left data pins up to 1.1 ps (lane)
# and 3.4 ps (merge) over 100 ps once the new nets were routed and extracted,
# so slew is repaired to 90 ps. Hold came out at +1.1 and +1.3 ps at FF, and
# flat timing reads a block's hold a few ps worse than alone, so hold gets
# 5 ps of margin.
# Stepping A at the top keeps 10% too. Repairing its data slew to 90 ps (40%
# under 150 ps, run 11a) took 5,116 nets through the incremental route, and
# the top's long nets to the partitions came back with up to 1.19 ns of slew
# and setup at -472 ps: the top's slew toward stepping B has to be met before
# its detailed route, not by this ECO.
set slew_margin 10
set hold_margin 5

# repair_design builds each net's tree from its incremental global route. On
# run 15's second closure round (trials a2n and a2m) it stopped on RSZ-0074
# after hold repair: no tree for u_qbus_driver/net5260 ("found route to 1
# pins, expected 11"). A net that stops it so is set dont_touch for the rest
# of this repair and the repair runs again, at most five times; after a sixth
# stop the repair is left unfinished. The nets so left are listed in the
# summary; the extracted slew of the second round and sign-off judge them.
# On a2m the repair after hold stopped on six nets in a row (the query bus
# driver's, the loader's and the register file's), all touched by hold repair.
set ::skipped_repair_nets {}
proc repair_design_guarded {slew_margin} {
  global eco_dir
  set block [ord::get_db_block]
  set held {}
  for {set attempt 0} {$attempt <= 5} {incr attempt} {
    set log $eco_dir/logs/repair_design_[llength $::skipped_repair_nets].log
    if {![catch {tee -file $log "repair_design -slew_margin $slew_margin"} message]} {
      break
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $text -> name]} {
      error $message
    }
    if {$attempt == 5} {
      lappend ::skipped_repair_nets "the rest of this repair, stopped again at $name"
      puts "repair_design stopped on RSZ-0074 six times: this repair is left unfinished"
      break
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || $net in $held} {
      error $message
    }
    $net setDoNotTouch 1
    lappend held $net
    lappend ::skipped_repair_nets $name
    puts "repair_design stopped on RSZ-0074 at $name: the net is left out and the repair runs again"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}
# ECO_EXTRACTED_SLEW_FIRST = 1 (the top's second closure round and its stepping B
# rounds, flow/eco.mk) runs
# the extracted-slew repair below ahead of this one. On run 16's second B
# round the repeater input wire16293/A read 234.9 ps on the first round's
# extracted wires; repair_design mended its net on the placement estimate,
# the extracted-slew repair then read the estimate and passed it, and routed
# it read 217.9 ps at sign-off.
set extracted_first [expr {[info exists ::env(ECO_EXTRACTED_SLEW_FIRST)] && $::env(ECO_EXTRACTED_SLEW_FIRST) eq "1"}]
if {!$extracted_first} {
  repair_design_guarded $slew_margin
}

# SLEW ON THE EXTRACTED WIRES
# repair_design judges a net by its placement estimate, so a routed net that
# detoured stays over the limit: on run 14's routed top it found 7 data pins
# over 150 ps on the extracted wires (the register port's access data into the
# register file, INVx2 drivers on 17 fF of wire for 30 um between the pins)
# and changed none. Each data net whose extracted slew at a load exceeds the
# limit less the margin gets its driver one size up in its family and Vt
# (sized until its loads read within the bound, where ECO_EXTRACTED_SLEW_FIRST
# is set: size_measured below), and one driven by a partition pin or a port
# gets a BUFx4 at that pin ahead of its loads. The net is then routed anew
# with the cells that changed.
proc next_size {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} $master_name -> family drive fraction fast vt]} {
    return ""
  }
  set own [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} $name -> other_family other_drive other_fraction other_fast other_vt]
          && $other_family eq $family && $other_vt eq $vt} {
        set other [expr {$other_drive + ($other_fraction eq "" ? 0 : 0.5)}]
        set barred 0
        foreach pattern $::env(DONT_USE) {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        if {$other > $own && $other < $best_drive && !$barred && [llength [get_lib_cells -quiet */$name]] > 0} {
          set best $name
          set best_drive $other
        }
      }
    }
  }
  return $best
}

# A net's slew at a load is the driver's own slew degraded by the wire. Where
# the load reads more than twice the driver's slew and lies over 10 um away,
# the wire dominates and a larger driver changes little: on run 14's stepping
# B ECO a BUFx12f resized to BUFx16f still gave 219 ps at place6304/A, 18 um
# from it in a straight line and about 80 um as routed around the lanes. The
# net then gets a BUFx6f halfway between its driver and its worst load, and
# every load further from the driver than that point moves behind it. The
# result names the split, or is empty where the net is not wire-dominated.
# A port (the source of a net that an input port drives) is told from a pin
# by its name, which has no hierarchy divider: the timer's cells of a port
# are the top instance, so the earlier test by cells took scan_in[3] for a
# pin on run 19's first stepping B round, and that net's repair stopped.
proc pin_centre {pin dbu} {
  if {[string first / [get_full_name $pin]] < 0} {
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc split_net {block net drivers loads slew dbu {force 0}} {
  if {[llength $drivers] == 1} {
    set source $drivers
  } else {
    set source [get_ports -quiet -of_objects $net]
    if {[llength $source] != 1} {
      return ""
    }
  }
  set driver_slew [get_property $source slew_max]
  lassign [pin_centre $source $dbu] x0 y0
  set worst ""
  set worst_slew 0
  foreach load $loads {
    set load_slew [get_property $load slew_max]
    if {$load_slew > $worst_slew} {
      set worst $load
      set worst_slew $load_slew
    }
  }
  lassign [pin_centre $worst $dbu] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {(!$force && $worst_slew <= 2.0 * $driver_slew) || $distance <= 10.0} {
    return ""
  }
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  set far {}
  foreach load $loads {
    lassign [pin_centre $load $dbu] x y
    if {abs($x - $x0) + abs($y - $y0) > $distance / 2.0} {
      lappend far $load
    }
  }
  incr ::split_index
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $far -location [list $xm $ym] \
    -buffer_name extracted_split_buffer_$::split_index -net_name extracted_split_$::split_index
  return [format "driver slew %.1f ps, worst load %.1f um away: a BUFx6f at %.1f %.1f um for %d of %d loads" \
    $driver_slew $distance $xm $ym [llength $far] [llength $loads]]
}
set ::split_index 0

proc repair_extracted_slew {block limit margin report} {
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  # The SDC's limit is lowered to the bound for this report alone.
  set_max_transition $bound [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set nets [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [sta::sta_to_db_port [get_ports $name]]
      set net [expr {$net eq "NULL" || [$net getNet] eq "NULL" ? "" : [get_nets -quiet [[$net getNet] getName]]}]
    }
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set key [get_full_name $net]
    if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
      dict set nets $key $slew
    }
  }
  close $channel
  set lines {}
  set resized 0
  set buffered 0
  set index 0
  dict for {name slew} $nets {
    # A net whose repair stops on an error is listed in the summary and left.
    if {[catch {repair_extracted_net $block $name $slew} line]} {
      puts $::errorInfo
      lappend lines [format "%s: %s ps at a load, repair stopped: %s" $name $slew $line]
      continue
    }
    lassign $line kind text
    if {$kind eq "resized"} {
      incr resized
    } elseif {$kind eq "buffered"} {
      incr buffered
    }
    if {$kind ne "skipped"} {
      lappend lines $text
    }
  }
  lappend lines "data nets over [format %.1f $bound] ps on the extracted wires: [dict size $nets]; $resized drivers resized, $buffered buffers added"
  return $lines
}
# One net of the repair above: returns its kind (resized, buffered, left or
# skipped) and its summary line.
proc repair_extracted_net {block name slew} {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set dbu [$block getDbUnitsPerMicron]
  # A net whose only load is an output port: on run 16's stepping B
  # sign-off scan_out[3], [5] and [7] read 107.8 to 126.9 ps at SS, and
  # this repair had passed them over. Where ECO_EXTRACTED_SLEW_FIRST is set
  # such a net gets a BUFx6f halfway between its driver and the port, which
  # drives the port, and elsewhere it is left as it is. A partition's output ports drive the top's wires, whose
  # load the SDC only sets, and stay as they were (run 16's vse_merge_b:
  # res_id[20] at 92.7 ps, under the 100 ps limit).
  if {[llength $loads] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {!$::extracted_first} {
      return [list skipped ""]
    }
    if {[llength $drivers] != 1 || [llength $ports] != 1} {
      return [list left [format "%s: %s ps at a load, no pin load and no single driver and port, left" $name $slew]]
    }
    lassign [pin_centre $drivers $dbu] x0 y0
    set box [[lindex [[sta::sta_to_db_port $ports] getBPins] 0] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    incr ::split_index
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -location [list $xm $ym] \
      -buffer_name extracted_split_buffer_$::split_index -net_name extracted_split_$::split_index
    return [list buffered [format "%s: %s ps at the output port, a BUFx6f at %.1f %.1f um ahead of it" $name $slew $xm $ym]]
  }
  # A wire-dominated net gets a buffer halfway to its worst load, which takes
  # the loads beyond halfway (split_net below).
  set split [split_net $block $net $drivers $loads $slew $dbu]
  if {$split ne ""} {
    return [list buffered [format "%s: %s ps at a load, %s" $name $slew $split]]
  }
  set block_driven 1
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set block_driven [$master isBlock]
    if {!$block_driven && $::extracted_first} {
      return [size_measured $block $net $cell $master $drivers $loads $name $slew $dbu]
    }
    if {!$block_driven} {
      set bigger [next_size [$master getName]]
      if {$bigger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
        return [list resized [format "%s: %s ps at a load, driver %s from %s to %s" $name $slew [get_full_name $cell] [$master getName] $bigger]]
      }
      return [list left [format "%s: %s ps at a load, no larger driver than %s, left" $name $slew [$master getName]]]
    }
    set box [[sta::sta_to_db_pin $drivers] getBBox]
  } else {
    set bterms [[sta::sta_to_db_net $net] getBTerms]
    if {[llength $bterms] == 0} {
      return [list left [format "%s: %s ps at a load, no driver found, left" $name $slew]]
    }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr ::extracted_slew_index
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
    -buffer_name extracted_slew_buffer_$::extracted_slew_index -net_name extracted_slew_$::extracted_slew_index
  return [list buffered [format "%s: %s ps at a load, a BUFx4 at its driving pin" $name $slew]]
}
# SIZING MEASURED ON THE EXTRACTED WIRES (ECO_EXTRACTED_SLEW_FIRST = 1)
# One size up a round was not enough where the wire is long: on run 20's
# second closure round access_wdata[4] read 170.6 ps at its one load,
# u_reg_file/place7042/A, the round took its INVx3 driver to INVx4, and
# sign-off read 154.8 ps. A resized cell keeps its net's extracted wires in
# this session, so each size is timed on them: on that database INVx4, INVx6
# and INVx8 read 156.6, 145.7 and 140.9 ps at that load, while the driver's
# own input rose from 87.9 to 124.6 ps. The driver goes up one size at a time
# until its worst load reads within the bound. A size whose own input reads
# over the bound, or the end of the family, stops the steps; the driver then
# goes back to its first size and the net gets a buffer halfway to its worst
# load (split_net), where that load lies over 10 um away, or else keeps the
# size that read best.
proc worst_load_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set value [get_property $load slew_max]
    if {$value > $worst} {
      set worst $value
    }
  }
  return $worst
}
proc size_measured {block net cell master drivers loads name slew dbu} {
  set bound [expr {$::slew_limit * (1.0 - $::slew_margin / 100.0)}]
  set first [$master getName]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
  set current $first
  set best $first
  set best_slew $slew
  set tried {}
  while {1} {
    set bigger [next_size $current]
    if {$bigger eq ""} {
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    set current $bigger
    set load_slew [worst_load_slew $loads]
    set input_slew [worst_load_slew $inputs]
    lappend tried [format "%s %.1f ps (input %.1f ps)" $bigger $load_slew $input_slew]
    if {$input_slew > $bound} {
      break
    }
    if {$load_slew < $best_slew} {
      set best $bigger
      set best_slew $load_slew
    }
    if {$load_slew <= $bound} {
      return [list resized [format "%s: %s ps at a load, driver %s from %s to %s: %s" \
        $name $slew [get_full_name $cell] $first $bigger [join $tried ", "]]]
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$first] 0]
  set split [split_net $block $net $drivers $loads $slew $dbu 1]
  if {$split ne ""} {
    return [list buffered [format "%s: %s ps at a load, no size of %s within %.1f ps (%s): %s" \
      $name $slew $first $bound [join $tried ", "] $split]]
  }
  if {$best ne $first} {
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    return [list resized [format "%s: %s ps at a load, no size within %.1f ps and the load near: driver %s from %s to %s (%.1f ps): %s" \
      $name $slew $bound [get_full_name $cell] $first $best $best_slew [join $tried ", "]]]
  }
  return [list left [format "%s: %s ps at a load, no larger driver than %s that helps, left" $name $slew $first]]
}

set ::extracted_slew_index 0
set slew_limit [expr {$stepping eq "B" ? 100 : 150}]
set extracted_slew_lines [repair_extracted_slew $block $slew_limit $slew_margin $reports/eco_slew_extracted.rpt]
foreach line $extracted_slew_lines {
  puts "extracted slew: $line"
}
if {$extracted_first} {
  repair_design_guarded $slew_margin
}

# PARTITION INPUT HOLD MARGIN (the top, ECO_PARTITION_HOLD_MARGIN ps)
# The top times a partition's inputs on its timing view. Flat timing of run
# 09's hierarchy (make flat-timing-FF) read the top's slice registers into
# lane 2 at -21.1 ps of hold at FF where the top's own timing read -8.4 ps:
# the view holds neither the derates nor the spread of the partition's input
# registers. Hold repair here sees the partitions' clock pins with that much
# more hold uncertainty, in this session only; the SDC is unchanged.
if {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)] && $::env(ECO_PARTITION_HOLD_MARGIN) ne ""} {
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend partition_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set sdc_hold [expr {$stepping eq "B" ? 10 : 5}]
  # A pin's uncertainty replaces the clock's for both checks: set for hold
  # alone, it left these pins without the SDC's 28 ps of setup uncertainty,
  # and scan_in[1] into lane 1 read +27.9 ps of setup in this session and
  # -0.1 ps at sign-off (run 14d). Setup keeps the SDC's figure.
  set_clock_uncertainty -setup $sdc_setup_uncertainty $partition_clock_pins
  set_clock_uncertainty -hold [expr {$sdc_hold + $::env(ECO_PARTITION_HOLD_MARGIN)}] $partition_clock_pins
  puts "partition clock pins with [expr {$sdc_hold + $::env(ECO_PARTITION_HOLD_MARGIN)}] ps of hold uncertainty: [llength $partition_clock_pins]"
}

# PARTITION OUTPUT HOLD MARGIN (the top, ECO_PARTITION_OUTPUT_HOLD_MARGIN ps)
# Flat timing reads a block's hold 4 to 6 ps worse than its timing view, on
# paths out of the block too: on run 12 the merge's thr_slot read -1.3 ps of
# hold into the top's relay register in flat timing, and on run 14's first
# closure ECO the routed top missed hold there by 3.0 ps at sign-off. The
# registers that a partition output reaches through logic get that much more
# hold uncertainty at their clock pins, in this session only.
if {[info exists ::env(ECO_PARTITION_OUTPUT_HOLD_MARGIN)] && $::env(ECO_PARTITION_OUTPUT_HOLD_MARGIN) ne ""} {
  set todo {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
          lappend todo [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  set capture [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(ICG|TAP|FILL|DECAP|fake)} $name]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} $name]} {
        dict set capture [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
  # Names with brackets do not pass get_pins as the database writes them, so
  # the clock pins come from the timer's register list.
  set capture_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $capture [[$iterm getInst] getName]]} {
      lappend capture_pins $pin
    }
  }
  set sdc_hold [expr {$stepping eq "B" ? 10 : 5}]
  set_clock_uncertainty -setup $sdc_setup_uncertainty $capture_pins
  set_clock_uncertainty -hold [expr {$sdc_hold + $::env(ECO_PARTITION_OUTPUT_HOLD_MARGIN)}] $capture_pins
  puts "registers behind partition outputs with [expr {$sdc_hold + $::env(ECO_PARTITION_OUTPUT_HOLD_MARGIN)}] ps of hold uncertainty: [llength $capture_pins]"
}

# With the slew margin alone, paths of the merge's global list that pass two
# new slew buffers read +11.2 ps at SS estimated and -0.1 ps once routed and
# extracted. Paths under 20 ps are therefore resized before the route. Setup
# gets only resizing and Vt swaps, which add no cells.
set setup_margin 20
if {[sta::worst_slack_scene [sta::find_scene SS] max] < $setup_margin} {
  if {$setup_buffering} {
    # Buffer removal stays off: on run 10's routed top its first removal
    # stopped the incremental global route (GRT-0703, no segment at a pin).
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  } else {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4
# Hold repair can put a small buffer ahead of a whole fan-out: on run 10b's
# top one BUFx2 drove 28 of the loader's pins at 218 ps of slew, which no
# repair after it saw. Slew is repaired again after hold, and hold once more
# for what that changed.
repair_design_guarded $slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4

# HOLD BUFFERS THAT SETUP PAYS FOR
# Hold delay put in at the clock tree stage can outlive its cause once the
# tree is balanced again: on run 14's top the channel slices' FIFO room input
# (mem_l<n>_vreq_ready) kept an HB4xp67 of 122 ps at SS whose own hold slack
# at FF was 78 ps, and setup missed by 58.6 ps. On each setup path still
# under the margin at SS, a hold buffer (hold<n>) is swapped for the first of
# BUFx2, HB1xp67, HB2xp67 and HB3xp67 that keeps 10 ps over the hold margin
# through it and gains setup; else it stays as it is. At the hold margin
# alone, run 14c's result drain FIFO (host_res_ready) kept +24.6 ps by the
# ECO's estimate and read -1.8 ps of hold at FF at sign-off.
proc trade_hold_buffers {setup_margin hold_margin} {
  set lines {}
  set swapped 0
  # The paths are read first: an edit invalidates them.
  set tried [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
      continue
    }
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [regexp {(^|/)hold\d+$} [get_full_name $cell]]} {
        dict set tried [get_full_name $cell] 1
      }
    }
  }
  foreach name [dict keys $tried] {
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    if {![regexp {^(HB\dxp67|BUFx\d+f?)_ASAP7_75t_} $original]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set setup_before [get_property $output slack_max]
    set kept 0
    foreach candidate {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
      if {$candidate eq $original} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      if {[get_property $output slack_min] >= $hold_margin + 10 && [get_property $output slack_max] > $setup_before} {
        lappend lines [format "%s: %s to %s, setup through it %.1f to %.1f ps, hold %.1f ps" $name $original $candidate \
          $setup_before [get_property $output slack_max] [get_property $output slack_min]]
        incr swapped
        set kept 1
        break
      }
    }
    if {!$kept} {
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
    }
  }
  lappend lines "hold buffers swapped for setup: $swapped of [dict size $tried] on the paths under $setup_margin ps"
  return $lines
}
# The trade looks at paths up to 60 ps of setup slack at SS: on run 14b's
# routed top a scan input into the merge, estimated above the 20 ps setup
# margin, read -30.8 ps at sign-off behind two HB4xp67.
set trade_lines [trade_hold_buffers 60 $hold_margin]
foreach line $trade_lines {
  puts "hold for setup: $line"
}

# HOLD LEFTOVERS
# repair_timing -hold leaves a few endpoints under the margin (RSZ-0064): on
# run 14b's top the merge's outputs into the relay register, -3.9 ps at FF at
# sign-off. Each such endpoint that has setup slack to spare at SS gets
# HB1xp67 cells ahead of its pin, one at a time, at most three.
proc hold_leftovers {hold_margin setup_spare} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  set lines {}
  set added 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    set count 0
    while {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > $setup_spare && $count < 3} {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      incr ::hold_leftover_index
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name hold_leftover_$::hold_leftover_index -net_name hold_leftover_net_$::hold_leftover_index
      incr count
      incr added
    }
    lappend lines [format "%s: hold %.1f to %.1f ps at FF with %d HB1xp67, setup %.1f ps" $name $before \
      [get_property $pin slack_min] $count [get_property $pin slack_max]]
  }
  lappend lines "hold endpoints under $hold_margin ps after repair: [llength [lsort -unique $pins]], $added HB1xp67 added"
  return $lines
}
set ::hold_leftover_index 0
# An HB1xp67 costs about 31 ps at SS: with 30 ps of setup to spare before
# it, run 14c's loader buffer entries from host_qry_valid read -14.1 ps at
# sign-off. 65 ps are asked for.
set leftover_lines [hold_leftovers $hold_margin 65]
foreach line $leftover_lines {
  puts "hold leftovers: $line"
}
set repair_line [figures $reports/eco_slew_repair.rpt]
puts "after repair: $repair_line"

# PLACEMENT
# Only added and resized cells are legalized: every other placed cell is
# locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places $name]
      && [lindex [dict get $start_places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added {}
set resized {}
set moved {}
set removed {}
set eco_places [cell_places $block]
dict for {name place} $eco_places {
  if {![dict exists $start_places $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_places $name] start_master start_x start_y start_orient
  lassign $place master x y orient
  if {$master ne $start_master} {
    lappend resized $name
  }
  if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
    lappend moved $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $eco_places $name]} {
    lappend removed $name
  }
}

# WIRES
# A net loses its wires when its pins changed or one of its cells was
# resized or moved; the router then draws it anew.
set changed_cells [lsort -unique [concat $added $resized $moved]]
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set cell_changed 0
  foreach pin $pins {
    if {[lsearch -sorted $changed_cells [string range $pin 0 [string last / $pin]-1]] >= 0} {
      set cell_changed 1
    }
  }
  if {$cell_changed || ![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets to route: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {$level eq "vse"} {
  swap_partitions $block abstract
}

# DETAILED ROUTE
# The tree's non-default rules are taken off for the route and put back after
# it. Read back from the database, the tree's vias at the clock pins are
# judged by the rules' double spacing, though the first route drew them at the
# normal one. Each via 18 nm from a rail then became a marker, and the router
# tore up the frozen tree around the ECO (run 06, 497 violations left).
set clock_rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend clock_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. That net's wires are
# destroyed too and the route is run again.
set attempts 0
# The top's closure ECO ends its route after pass 16 (ECO_ROUTE_END_ITER): in
# run 09 its route went from 3,082 to 268 violations in its first 17 passes,
# then rose to 615 and stopped on DRT-1231; run again, it rose the same way
# at pass 17, from 643 to 989.
set route [list detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $eco_dir/logs/eco_maze.log -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
while {[catch {tee -file $eco_dir/logs/eco_route.log $route} message]} {
  incr attempts
  set channel [open $eco_dir/logs/eco_route.log]
  set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $channel]]
  close $channel
  if {$attempts > 3 || [llength $pins] == 0} {
    error "detailed route failed: $message"
  }
  foreach {match inst_name pin_name} $pins {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "no access point on [$net getName]: its wires are destroyed and the route runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}

# CLEAN-UP ROUNDS
# On run 10's top the route stood at 148 violations from its 4th pass to its
# 16th, among new and untouched nets alike. The signal nets named in what is
# left lose their wires and the route runs again, at most ECO_CLEANUP_ROUNDS
# times, while that lowers the count. The flow sets none (flow/eco.mk): one
# round left 1,815 of 1,815 on run 10b's top and 4,717 of 4,716 on run 11a's.
proc drc_report_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}
proc drc_report_count {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
set cleanup_rounds [expr {[info exists ::env(ECO_CLEANUP_ROUNDS)] && $::env(ECO_CLEANUP_ROUNDS) ne "" ? $::env(ECO_CLEANUP_ROUNDS) : 0}]
set cleanup_lines {}
for {set round 1} {$round <= $cleanup_rounds} {incr round} {
  set before [drc_report_count $reports/eco_route_drc.rpt]
  if {$before == 0} {
    break
  }
  file copy -force $reports/eco_route_drc.rpt $reports/eco_route_drc_$round.rpt
  set nets [drc_report_nets $block $reports/eco_route_drc.rpt]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  if {[catch {tee -file $eco_dir/logs/eco_route_$round.log $route} message]} {
    lappend cleanup_lines "clean-up round $round: $before violations, [llength $nets] nets rerouted, route stopped: $message"
    puts [lindex $cleanup_lines end]
    break
  }
  set after [drc_report_count $reports/eco_route_drc.rpt]
  lappend cleanup_lines "clean-up round $round: $before violations, [llength $nets] nets rerouted, $after left"
  puts [lindex $cleanup_lines end]
  if {$after >= $before} {
    break
  }
}

foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set report [open $reports/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# FINAL CHECKS
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, NETLIST AND DEF
write_db $eco_dir/6_final.odb
write_verilog $eco_dir/6_final.v
write_def $eco_dir/6_final.def

# GDS (flow/scripts/stream_gds.tcl)
source [file join [file dirname [info script]] stream_gds.tcl]
stream_gds $level $eco_dir

# ECO PARASITICS
# Written after the database and the DEF, which keep the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_parasitics $eco_dir/6_final.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $eco_dir/6_final.spef
set eco_line [figures $reports/eco_slew.rpt]
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_hold_FF.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_setup_SS.rpt

# SUMMARY
set hold_buffers [llength [lsearch -all -regexp $added {(^|/)hold(\d+|_leftover_\d+)$}]]
set channel [open $reports/eco_summary.rpt w]
if {$stepping eq "B"} {
  puts $channel "Stepping B ECO of $level: hold uncertainty 10 ps, data transition 100 ps; SS and FF loaded together"
} else {
  puts $channel "Stepping $stepping closure ECO of $level: the stepping's own SDC; SS and FF loaded together"
}
puts $channel "slew margin ${slew_margin}%, hold margin $hold_margin ps, setup margin $setup_margin ps"
puts $channel "start, extracted: $start_line"
puts $channel "after repair, estimated: $repair_line"
puts $channel "after routing, extracted: $eco_line"
puts $channel [format "cells: %d at the start, %d added (%d hold buffers), %d resized, %d moved, %d removed" \
  [dict size $start_places] [llength $added] $hold_buffers [llength $resized] [llength $moved] [llength $removed]]
puts $channel "nets rerouted: [llength [lsort -unique $rerouted]], detailed route runs: [expr {$attempts + 1}], violations left: $violations"
foreach line $cleanup_lines {
  puts $channel $line
}
foreach line $port_clock_lines {
  puts $channel $line
}
foreach line $extracted_slew_lines {
  puts $channel "extracted slew: $line"
}
foreach line $trade_lines {
  puts $channel "hold for setup: $line"
}
foreach line $leftover_lines {
  puts $channel "hold leftovers: $line"
}
foreach name $::skipped_repair_nets {
  puts $channel "slew repair: $name left out after RSZ-0074"
}
puts $channel "run time: [expr {([clock seconds] - $started) / 60}] min"
close $channel
