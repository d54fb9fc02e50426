set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set views $build_dir/views
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "5_place"}]
set_thread_count $::env(THREADS)
file mkdir $views

read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# M1 to M5 are obstructed whole. On M6 the obstruction covers the two free
# tracks of every three, each with a rectangle one track wide, and leaves the
# third, with its spacing, open for the top's east-west buses; the supply
# pins' tracks are left to the pins. The technology reads obstructions at
# their drawn width (USEMINSPACING OBS OFF), and M6 wider than 33 nm wants
# 72 nm of spacing: with one 96 nm band over both tracks, each top wire on a
# reserved track broke the spacing rule (180 M6 spacing violations on the
# top's closure ECO database, run 09).
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  set lef $views/$level.lef
  set raw $views/$level.bloated.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set group 0.192
  set band 0.096
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set supply_rows {}
  foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend supply_rows [expr {int(floor(double([$box yMin]) / $dbu / $group + 0.001))}]
        }
      }
    }
  }
  set m6 {}
  set track_width 0.032
  # Each rectangle is written where it fits under the die's top edge, not
  # each pair: the lane is 686 groups and 48 nm tall, so its last free track
  # (lane-local y 131.728 um) stood in no rectangle, the lane's router had
  # two signal jumpers on it, and the top's router put its own M6 wires and
  # pin pads on the same track, which sign-off read as 6 shorts and a V5
  # spacing marker (runs 10 to 12).
  set m6_bands {}
  for {set index 0} {($index * $group + $track_width) <= $height + 0.0005} {incr index} {
    if {$index ni $supply_rows} {
      foreach low [list [expr {$index * $group}] [expr {$index * $group + $band - $track_width}]] {
        if {$low + $track_width <= $height + 0.0005} {
          lappend m6 [format "     RECT  0 %.3f %.3f %.3f ;" $low $width [expr {$low + $track_width}]]
          lappend m6_bands [list $low [expr {$low + $track_width}]]
        }
      }
    }
  }

  # Every M6 track of the partition's own grid must stand in a rectangle, or
  # in a supply pin's group, so that the top routes on the reserved tracks
  # alone.
  set uncovered {}
  set m6_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
  foreach track [$m6_grid getGridY] {
    set y [expr {double($track) / $dbu}]
    set covered [expr {int(floor($y / $group + 0.001)) in $supply_rows}]
    foreach range $m6_bands {
      lassign $range low high
      if {$y >= $low - 0.0005 && $y <= $high + 0.0005} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered [format %.3f $y]
    }
  }
  if {[llength $uncovered] > 0} {
    error "[llength $uncovered] M6 tracks of $level stand in no obstruction: [lrange $uncovered 0 4]"
  }

  set input [open $raw]
  set output [open $lef w]
  set section ""
  set layer ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        puts $output $line
        puts $output [join $m6 "\n"]
        continue
      }
    }
    if {$section eq "obs" && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $raw

  # Every reserved track must be clear of the partition's own M6 shapes and
  # of the abstract's pins and obstructions, by half a track and one spacing.
  set pitch 0.192
  set first 0.144
  set clearance [expr {0.016 + 0.032}]
  proc covers_reserved {y0 y1} {
    set track [expr {$::first + ceil(($y0 - $::clearance + 0.0005 - $::first) / $::pitch) * $::pitch}]
    return [expr {$track < $y1 + $::clearance - 0.0005 && $track < $::height}]
  }
  set blocked {}
  set file [open $lef]
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {[covers_reserved $y0 $y1]} {
        lappend blocked "abstract: $line"
      }
    }
  }
  close $file
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" &&
            [covers_reserved [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]} {
          lappend blocked "[$net getName]: [$box yMin] [$box yMax]"
        }
      }
    }
  }
  if {[llength $blocked] > 0} {
    error "reserved M6 tracks covered by [llength $blocked] shapes: [lrange $blocked 0 4]"
  }
  puts "$lef: M1 to M5 obstructed, every own M6 track obstructed, every reserved M6 track open"
  exit
}

# TIMING VIEW
# One corner a session, from the SDC without a driving cell on the clock, so
# that the view's arcs hold neither another corner's delays nor a driver's.
set corner $::env(CORNER)
suppress_message STA 1212
foreach lib $::env(PD_LIBS) {
  read_liberty $lib
}
set ::env(SDC_VIEWS) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *place* $source_stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$source_stage.spef
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# REGISTER CLOCK LATENCY
# The mean, least and greatest clock arrival at the partition's registers,
# late and early, behind its clock pin. The top balances its own registers
# against the partition's registers with these, not with the view's arcs.
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell] && ![string match fake* $cell]} {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set channel [open $views/${level}_$corner.latency w]
foreach side {max min} column {0 1} {
  set values [lsort -real [lmap entry $arrivals {lindex $entry $column}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [format "%s registers %d mean %.1f min %.1f max %.1f" $side [llength $values] $mean [lindex $values 0] [lindex $values end]]
}
close $channel
