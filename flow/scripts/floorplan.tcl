set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
suppress_message STA 1212
foreach lef $::env(PD_LEFS) {
  read_lef $lef
}
foreach lib $::env(PD_LIBS) {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# UNITS AND LOOKUPS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc instances_of {master_name {name_pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orient]
}

proc macro_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [master_size $inst] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lassign [master_size $inst] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# Ports by glob, bus bits in index order, so that a bus lies in order along its edge.
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  if {$bit_a eq "" || $bit_b eq ""} {
    return [string compare $bit_a $bit_b]
  }
  return [expr {$bit_a - $bit_b}]
}

proc pin_region {side low high names} {
  if {[llength $names] == 0} {
    error "pin group on $side $low-$high matches no port"
  }
  set_io_pin_constraint -pin_names $names -region "$side:$low-$high" -group -order
}

# Every third M6 track is left to the top's east-west buses: two track patterns
# of three times the pitch, on the first and second track of every three.
proc reserve_m6_tracks {} {
  set layer [[ord::get_db_tech] findLayer M6]
  set grid [$::block findTrackGrid $layer]
  set pitch [um 0.064]
  set offset [um 0.016]
  set height [[$::block getDieArea] dy]
  set count [expr {($height - $offset) / $pitch + 1}]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $::block $layer]
  $grid addGridPatternX [um 0.012] [expr {[[$::block getDieArea] dx] / [um 0.048] + 1}] [um 0.048]
  $grid addGridPatternY $offset [expr {($count + 2) / 3}] [expr {3 * $pitch}]
  $grid addGridPatternY [expr {$offset + $pitch}] [expr {($count + 1) / 3}] [expr {3 * $pitch}]
}

# Tap cells for rows that tapcell leaves without one (short rows beside macros
# and in channels), so that no site is more than max_distance from a tap.
proc place_missing_taps {max_distance} {
  set master [[ord::get_db] findMaster $::tap_master]
  set tap_width [$master getWidth]
  set reach [um $max_distance]
  set added 0
  set taps_by_row [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_box [$inst getBBox]
      dict lappend taps_by_row [$tap_box yMin] [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_low [$box xMin]
    set row_high [$box xMax]
    set site_width [[$row getSite] getWidth]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x > $row_low && $x < $row_high} {
          lappend taps $x
        }
      }
    }
    set covered $row_low
    foreach tap [concat [lsort -integer $taps] [list [expr {$row_high + $reach}]]] {
      while {$tap - $reach > $covered} {
        set x [expr {min($covered + $reach, $row_high - $tap_width)}]
        set x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
        set inst [odb::dbInst_create $::block $master "TAP_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        set covered [expr {$x + $tap_width / 2 + $reach}]
      }
      set covered [expr {max($covered, $tap + $reach)}]
    }
  }
  puts "taps added in rows without reach: $added"
}

# LEVEL FLOORPLAN
# Sized from the synthesized netlist, before the scan flops replace the plain ones.
set netlist_area [standard_cell_area]
source flow/floorplan/$level.tcl

# SCAN FLOPS
# Flops become scan flops here; their chains are stitched after global placement.
if {$::env(SCAN_SWAP) ne ""} {
  source $::env(SCAN_SWAP)
} else {
  puts "scan flop swap not run: no swap script given"
}

# REPORT
set core [$block getCoreArea]
set free_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - [macro_area]}]
puts [format "floorplan %s: die %.3f x %.3f um, core %.3f x %.3f um, macros %.1f um2" \
  $level [to_um [[$block getDieArea] dx]] [to_um [[$block getDieArea] dy]] [to_um [$core dx]] [to_um [$core dy]] [macro_area]]
set line [format "utilization at the floorplan %.1f%% from the synthesized netlist (%.1f um2), %.1f%% with scan flops (%.1f um2)" \
  [expr {100.0 * $netlist_area / $free_area}] $netlist_area \
  [expr {100.0 * [standard_cell_area] / $free_area}] [standard_cell_area]]
puts $line
set channel [open $build_dir/reports/floorplan.rpt w]
puts $channel $line
close $channel

write_db $build_dir/2_floorplan.odb
