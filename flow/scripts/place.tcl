set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count $::env(THREADS)

# LIBRARIES AND CONSTRAINTS
suppress_message STA 1212
foreach lib $::env(PD_LIBS) {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb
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

# The static scan enable reaches every scan flop. A fanout limit on it makes
# repair build a buffer tree; slew repair alone strings a chain of some thirty
# buffers and misses the half period that the enable has inside.
set_max_fanout 16 [get_ports scan_en]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [area_of $inst]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + [area_of $inst]}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
  return [list $cells [expr {$cells / ($core_area - $macros)}]]
}

# GLOBAL PLACEMENT
# Target density ten points over the floorplan's utilization, so that the
# logic spreads over the free area and leaves room for repair and the tree.
# The top's own logic fills a fifth of its free area; below a target of 0.55
# the placer diverged there (GPL-0305), so that is the floor.
lassign [utilization] cell_area start_utilization
set density [expr {min(max($start_utilization + 0.10, 0.55), 0.90)}]

# KEEP-OUTS
# The channel under the merge and the channels between the lanes carry the
# buses between the partitions: the query bus, the thresholds and the
# candidates. Placed freely, the top's register file, loader and query bus
# driver filled them (1,309 register file cells under the merge in run 08),
# and the first global route overflowed there. Global placement keeps the
# top's logic out of them, with fixed spacer cells over their rows that are
# taken out again after it, so that repair and the clock tree can still put
# buffers there. Placement blockages do not serve: the placer counts every
# blockage against each slice region's free area, gives the regions a negative
# target density and diverges (GPL-0307).
# The channels between the lanes are held on every second row only. Held whole,
# they joined the lanes into one area without free bins, and the placer's
# overflow stalled at 0.37 and it diverged (GPL-0305); held so, the first
# global route estimate after placement read 42 of overflow (runs/09).
proc keepout_boxes {} {
  set lanes {}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "vse_lane"} {
      lappend lanes [$inst getBBox]
    } elseif {$name eq "vse_merge"} {
      set merge [$inst getBBox]
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
  set lane_bottom [[lindex $lanes 0] yMin]
  set lane_top [[lindex $lanes 0] yMax]
  set boxes [list [list [$merge xMin] $lane_top [$merge xMax] [$merge yMin]]]
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    lappend boxes [list [$west xMax] $lane_bottom [$east xMin] $lane_top alternate]
  }
  return $boxes
}

proc place_keepouts {boxes master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set cells {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
        continue
      }
      if {[lindex $box 4] eq "alternate" && ([$row_box yMin] / [$row_box dy]) % 2 == 1} {
        continue
      }
      set low [expr {max($x0, [$row_box xMin])}]
      set high [expr {min($x1, [$row_box xMax])}]
      for {set x $low} {$x + $width <= $high} {incr x $width} {
        set inst [odb::dbInst_create $::block $master keepout_[llength $cells]]
        $inst setLocation $x [$row_box yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus FIRM
        lappend cells $inst
      }
    }
  }
  puts "keep-outs: [llength $cells] fixed spacer cells over [llength $boxes] channels"
  return $cells
}

if {$level eq "vse"} {
  set keepouts [place_keepouts [keepout_boxes] DECAPx10_ASAP7_75t_R]
}
puts [format "global placement at density %.2f (utilization %.1f%%)" $density [expr {100 * $start_utilization}]]
global_placement -timing_driven -density $density
if {$level eq "vse"} {
  foreach inst $keepouts {
    odb::dbInst_destroy $inst
  }
}
write_db $build_dir/4_gplace.odb

# REGIONS
# The top's regions have done their work in global placement. Buffers that
# repair adds belong to no region, and the legalizer put them outside every
# region: in a trial with the register file in a region, its select nets came
# back from outside it through up to ten buffers (-367.8 ps at placement).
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

# SCAN CHAINS
# Stitched by location once the flops have their places.
if {$::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
} else {
  puts "scan stitching not run: no stitch script given"
}

# REPAIR
# Slew, capacitance and fanout first, then setup in two rounds: LVT only,
# then SLVT for what LVT leaves. The specification caps SLVT at 28% of
# the cells, which hold_slvt_share restores below. The 10 ps margin covers
# what legalization takes (1.6 ps on the lane).
# Setup repair keeps buffers: its unbuffer move took the port buffers off
# the merge's candidate-valid and reset inputs (run 05), and every port
# keeps one.
estimate_parasitics -placement
repair_design
set slvt_cells [get_lib_cells */*_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal

proc standard_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slvt_share {} {
  set cells [standard_cells]
  set slvt 0
  foreach inst $cells {
    incr slvt [string match *_SL [[$inst getMaster] getName]]
  }
  return [list $slvt [llength $cells]]
}

# The SLVT cells of most slack go back to their LVT twin until the share
# is at the limit.
proc hold_slvt_share {limit} {
  lassign [slvt_share] slvt cells
  set excess [expr {$slvt - int(floor($limit * $cells))}]
  if {$excess <= 0} {
    puts [format "SLVT share %.1f%% (%d of %d cells), within %.0f%%" [expr {100.0 * $slvt / $cells}] $slvt $cells [expr {100 * $limit}]]
    return
  }
  set ranked {}
  foreach inst [standard_cells] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} {
      continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [string is double -strict [set pin_slack [get_property $pin slack_max]]]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
    }
    lappend ranked [list $inst $slack [regsub {_SL$} $master _L]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 $excess-1] {
    lassign $entry inst slack twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "SLVT share: $excess SLVT cells of most slack swapped to LVT"
}

hold_slvt_share 0.28

# LEGALIZATION
# At the top, global placement leaves some cells, and repair some buffers on
# the long nets, over the partitions, up to half a lane's height from a row.
if {$level eq "vse"} {
  detailed_placement -max_displacement {80 80}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/5_place.odb

# REPORTS
# Ideal clocks at the slow corner, with the SDC's derates and uncertainty.
estimate_parasitics -placement
set timing $reports/place_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $timing

# Violating endpoints by the unit of their start and end point, to see
# which part of the design the misses come from. A flop without a hierarchical
# name is known by the register net that it drives.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
    regsub {\[\d+\]$} $name "" name
    return "port $name"
  }
  set names [list $inst_name]
  set inst [$::block findInst $inst_name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  foreach name $names {
    if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
      return $unit
    }
  }
  return "(top)"
}

set units {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict lappend units $key [get_property $path slack]
}
set summary [open $reports/place_units.rpt w]
puts $summary [format "%-60s %9s %10s" "start unit -> end unit" endpoints "worst (ps)"]
foreach key [lsort [dict keys $units]] {
  set slacks [dict get $units $key]
  puts $summary [format "%-60s %9d %10.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $summary

lassign [utilization] cell_area final_utilization
lassign [slvt_share] slvt instances
set channel [open $build_dir/reports/floorplan.rpt]
set floorplan_lines [string trim [read $channel]]
close $channel
set summary [open $reports/place_figures.rpt w]
puts $summary [format "die %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $summary [format "core %.3f x %.3f um" [expr {double([[$block getCoreArea] dx]) / $dbu}] [expr {double([[$block getCoreArea] dy]) / $dbu}]]
puts $summary $floorplan_lines
puts $summary [format "utilization %.1f%% with scan flops before placement, %.1f%% placed" [expr {100 * $start_utilization}] [expr {100 * $final_utilization}]]
puts $summary [format "cells %d, area %.1f um2, SLVT %d cells (%.1f%%)" $instances $cell_area $slvt [expr {100.0 * $slvt / $instances}]]
puts $summary "setup at SS, ideal clocks: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
foreach path [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  if {$start ne "scan_en"} {
    puts $summary [format "worst path not from scan_en: %s -> %s, slack %.1f ps" \
      $start [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    break
  }
}
close $summary

