set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set passed 0
set failed 0

proc verdict {ok what} {
  if {$ok} {
    incr ::passed
    puts "ok: $what"
  } else {
    incr ::failed
    puts "FAIL: $what"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

foreach stage {2_floorplan 5_place} {
  if {![file exists $build_dir/$stage.odb]} {
    verdict 0 "$build_dir/$stage.odb exists"
    finish
  }
}

# TARGETS
# Floorplan utilization: standard-cell area over core area less macro area.
set targets {
  vse_lane {utilization 52 side_pins {
    top {qbus_* thr_* cand_* done_* clk rst_n scan_*}
    bottom {hdr_* vreq_* vbeat_*}
  } top_layer M6}
  vse_merge {utilization 50 side_pins {
    bottom {cand0_* cand1_* cand2_* cand3_* thr_*}
    top {res_* drained_* clk rst_n scan_*}
  } top_layer M6}
  vse {utilization {} side_pins {
    bottom {mem_*}
    top {host_* reg_* clk rst_n scan_*}
  } top_layer M7}
}
set target [dict get $targets $level]
set halo 1.08
set tolerance 1.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_um2 {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# UTILIZATION AT THE FLOORPLAN
# Standard-cell area of the synthesized netlist, before the scan flop swap,
# over the floorplan's core less its macros.
foreach lef $::env(PD_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set block [open_block $build_dir/2_floorplan.odb]
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cells / ([area_um2 [$block getCoreArea]] - $macros)}]
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  verdict [expr {abs($utilization - $wanted) <= $tolerance}] \
    [format "utilization at the floorplan %.1f%% from the synthesized netlist (target %d%% +/- %.0f)" $utilization $wanted $tolerance]
}

# PLACED DESIGN
set block [open_block $build_dir/5_place.odb]
set die [$block getDieArea]
set tech [[$block getDataBase] getTech]

# PIN SIDES
proc pin_side {bterm} {
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$::die yMax]} {
        lappend sides top/$layer
      } elseif {[$box yMin] == [$::die yMin]} {
        lappend sides bottom/$layer
      } elseif {[$box xMin] == [$::die xMin]} {
        lappend sides left/$layer
      } elseif {[$box xMax] == [$::die xMax]} {
        lappend sides right/$layer
      } else {
        lappend sides inside/$layer
      }
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
set unmatched {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} [dict get $target side_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  incr checked
  set layer [expr {$expected in {top bottom} ? "M5" : "M4"}]
  if {[pin_side $bterm] ne [list $expected/$layer]} {
    lappend misplaced "$name [pin_side $bterm] (want $expected/$layer)"
  }
}
verdict [expr {[llength $unmatched] == 0}] "every signal port has a side in the plan [lrange $unmatched 0 5]"
verdict [expr {$checked > 0 && [llength $misplaced] == 0}] "$checked ports on their planned edge and layer [lrange $misplaced 0 5]"

# MACROS
proc macro {master pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# The side that a macro's signal pins face, from their mean position.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  return [expr {abs($mean - [$box xMin]) < abs($mean - [$box xMax]) ? "west" : "east"}]
}

if {$level eq "vse_lane"} {
  set store [macro fakeram7_64x256 *]
  set low [macro fakeregfile_128x64 *low_half*]
  set high [macro fakeregfile_128x64 *high_half*]
  verdict [expr {$store ne "" && $low ne "" && $high ne ""}] "query store and both beat FIFO halves found"
  if {$store ne "" && $low ne "" && $high ne ""} {
    set box [$store getBBox]
    verdict [expr {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax] && [pin_edge $store] eq "east"}] \
      "query store flush at the north-west corner, pins east ([$store getOrient], [pin_edge $store])"
    set box [$low getBBox]
    verdict [expr {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && [pin_edge $low] eq "east"}] \
      "beat FIFO low half flush at the south-west corner, pins east ([$low getOrient], [pin_edge $low])"
    set box [$high getBBox]
    verdict [expr {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [pin_edge $high] eq "west"}] \
      "beat FIFO high half flush at the south-east corner, pins west ([$high getOrient], [pin_edge $high])"
  }
}

# PIN ORDER AND PARTITION PLACEMENT
proc pin_x {pattern} {
  set sum 0.0
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : -1}]
}

proc pins_within {pattern low high} {
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] < $low || [$box xMax] > $high} {
          return 0
        }
      }
    }
  }
  return 1
}

if {$level eq "vse_merge"} {
  set order [lmap lane {0 1 2 3} {pin_x cand${lane}_*}]
  verdict [expr {[lsort -real $order] eq $order && [lindex $order 0] >= 0}] \
    "candidate pins of lanes 0 to 3 in order from west to east ([lmap x $order {format %.1f [um $x]}])"
}

if {$level eq "vse"} {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vse_lane" ? $inst : [continue]}}]]
  set merge [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vse_merge" ? $inst : [continue]}}]
  verdict [expr {[llength $lanes] == 4 && [llength $merge] == 1}] "four lanes and one merge partition"
  set channels {}
  set row_y [[[lindex $lanes 0] getBBox] yMin]
  set in_row 1
  foreach left [lrange $lanes 0 2] right [lrange $lanes 1 3] {
    lappend channels [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[[$right getBBox] yMin] != $row_y} {
      set in_row 0
    }
  }
  set lanes_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
  set merge_box [[lindex $merge 0] getBBox]
  lappend channels [um [expr {[$merge_box yMin] - $lanes_top}]]
  set strip [um [expr {$row_y - [$die yMin]}]]
  verdict [expr {$in_row && $strip > 0 && $strip <= 12}] [format "lanes in a row, %.2f um above the south edge" $strip]
  verdict [expr {[tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 12}] \
    "channels between partitions at most 12 um ([lmap c $channels {format %.2f $c}])"
  set offset [um [expr {([$merge_box xMin] + [$merge_box xMax] - [$die xMin] - [$die xMax]) / 2.0}]]
  verdict [expr {abs($offset) <= 1}] [format "merge centred over the lanes (%.2f um off)" $offset]
  set spans {}
  foreach lane $lanes index {0 1 2 3} {
    if {![pins_within mem_l${index}_* [[$lane getBBox] xMin] [[$lane getBBox] xMax]]} {
      lappend spans $index
    }
  }
  verdict [expr {[llength $spans] == 0}] "memory pins of each lane within its x span (outside: $spans)"
  set clock_offset [um [expr {[pin_x clk] - ([$die xMin] + [$die xMax]) / 2.0}]]
  verdict [expr {abs($clock_offset) <= 1}] [format "clk at the middle of the north edge (%.2f um off)" $clock_offset]
  verdict [expr {[pins_within host_qry_* [$die xMin] [$merge_box xMin]] &&
                 [pins_within host_res_* [$merge_box xMax] [$die xMax]] &&
                 [pins_within reg_* [$merge_box xMax] [$die xMax]]}] \
    "query load west of the merge, results and register port east of it"
}

# KEEP-OUTS
# No standard cell within the halo of a macro, and a soft blockage beside
# each macro's pin edge that keeps room for buffers.
set intruders {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $inst [$inst getBBox]]
  }
}
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macro_boxes {
    lassign $entry macro macro_box
    if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
        [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "no cell within $halo um of a macro [lrange $intruders 0 3]"

foreach entry $macro_boxes {
  lassign $entry macro macro_box
  if {[[$macro getMaster] getType] ne "BLOCK" || $level eq "vse"} {
    continue
  }
  set edge [pin_edge $macro]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] > [$macro_box yMin] || [$box yMax] < [$macro_box yMax]} {
      continue
    }
    if {($edge eq "east" && [$box xMin] >= [$macro_box xMax] && [$box xMin] <= [$macro_box xMax] + 2 * $margin) ||
        ($edge eq "west" && [$box xMax] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMin] - 2 * $margin)} {
      set found 1
    }
  }
  verdict $found "buffer reserve beside the $edge pin edge of [$macro getName]"
}

# ROUTING LAYERS
# Signal pins no higher than the level's top layer, and the flow's routing
# layers as set_routing_layers left them in the database; a partition's supply
# pins on M6 only, and its M6 tracks two of every three.
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && $level ne "vse" && [$layer getName] ne "M6"} {
        lappend high "[$bterm getName] [$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "pins within the routing layers, a partition's supply pins on M6 [lrange $high 0 3]"
verdict [expr {[$block getMaxRoutingLayer] == $top_level && [$block getMinRoutingLayer] == 2}] \
  "flow routes signals on M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer] (want M2 to $top_layer)"

if {$level ne "vse"} {
  set grid [$block findTrackGrid [$tech findLayer M6]]
  set tracks [$grid getGridY]
  set pitch [expr {round(0.064 * $dbu)}]
  set offset [expr {round(0.016 * $dbu)}]
  set reserved 0
  set expected [expr {([$die dy] - $offset) / $pitch + 1}]
  foreach y $tracks {
    if {(($y - $offset) / $pitch) % 3 == 2} {
      incr reserved
    }
  }
  verdict [expr {$reserved == 0 && abs([llength $tracks] - 2 * $expected / 3) <= 2}] \
    "M6 tracks: [llength $tracks] of $expected kept, none on a reserved track"
}

# SCAN CHAINS
# Each chain runs from a scan input port through scan flops (SI pins), with
# buffers and inverters between them, to a scan output port, and holds every
# scan flop once. At the top a partition passes its chain through from its
# scan_in to its scan_out pin; its own chain is checked at its level.
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The next scan flop or scan output port fed by this net.
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in"} {
        set out [$inst findITerm scan_out]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          incr ::partition_segments
        }
        continue
      }
      if {[$iterm isInputSignal] && [passes_through $inst]} {
        set out [output_net $inst]
        if {$out ne ""} {
          lappend queue $out
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set chains 0
set stitched 0
set partition_segments 0
set broken {}
set visited {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr chains
  set step [next_in_chain [$bterm getNet]]
  set length 0
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $visited [$flop getId]]} {
      lappend broken "[$bterm getName] loops at [$flop getName]"
      break
    }
    dict set visited [$flop getId] 1
    incr length
    set step [next_in_chain [output_net $flop]]
  }
  if {[lindex $step 0] ne "port"} {
    lappend broken "[$bterm getName] ends without a scan output after $length flops"
  }
  incr stitched $length
  puts "chain [$bterm getName]: $length flops to [lindex $step 1]"
}
verdict [expr {$chains > 0 && [llength $broken] == 0}] \
  "$chains scan chains from scan_in to scan_out, $partition_segments through partitions [lrange $broken 0 3]"
verdict [expr {$scan_flops > 0 && $stitched == $scan_flops}] "every scan flop on a chain ($stitched of $scan_flops)"

# SCAN ENABLE
# scan_en must reach every scan flop's SE pin and every partition's scan_en pin from the
# port through buffers alone, so that no flop drives it (a registered enable would shift
# in the capture cycle).
set enable_nets {}
set pending {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  lappend pending [$enable_port getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $enable_nets [$net getId]]} {
    continue
  }
  dict set enable_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend pending $next
      }
    }
  }
}
set enable_pins 0
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    set pin SE
  } elseif {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
    set pin scan_en
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  incr enable_pins
  if {[$iterm getNet] eq "NULL" || ![dict exists $enable_nets [[$iterm getNet] getId]]} {
    lappend stray "[$inst getName]/$pin"
  }
}
verdict [expr {$enable_pins > 0 && [llength $stray] == 0}] \
  "scan_en reaches $enable_pins enable pins from its port through buffers alone [lrange $stray 0 3]"

finish
