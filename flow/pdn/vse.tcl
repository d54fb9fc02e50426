# TOP GRID
# M1 and M2 rails and M5 straps for the top's own cells, M8 and M9 straps over
# the whole die, supply pins on M9. The M8 straps lie on the partitions' M6
# supply straps: those stand in VDD-VSS pairs 2.88 um apart on the same grid in
# both partitions (the floorplan keeps the merge a whole number of pitches
# above the lanes), so each M8 strap lies over every second pair, VDD and VSS
# taking turns, each net every 5.76 um. At 11.52 um the lane's drop was 4.4 to
# 4.8% from its landing pads (runs/05), over its 1.0% share.
# The M5-to-M8 stacks keep their M6 and M7 pads within M6's 640 nm height
# limit (M6.W.2): pdngen would size them to the whole 1.6 um crossing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.396 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.216 -pitch 5.76 -offset 5.954 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.16 -pitch 11.52 -offset 2.0 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# M5 STRAP ENDS AT THE PARTITIONS
# pdngen ends each M5 strap 96 nm short of a partition's edge, and the
# partitions' M5 pins on that edge stand one spacing beside the straps (a
# pin every 96 nm, some between a VDD and a VSS strap). The route into such a
# pin then ran down M5 beside a 120 nm strap, which wants more than the
# minimum spacing: the top's closure ECO database had 39 M5 shorts and 58 M5
# spacing violations there, and the deck's M5.AUX.3 and M5.S.2 markers (run
# 09). Each strap that ends at a partition's edge is cut back by trim um, and
# the vias and pads on the cut stretch go with it, so the routes leave the
# pins on M4 before they meet a strap. A strap whose only M5-to-M8 stack lies
# on the cut stretch keeps it, and is cut back to the stack: cut whole, the
# straps in the strip north of the merge lost their only stack to the VDD M8
# strap there, and sign-off read 11.5% of VDD drop in that strip (run 10).
# Whether a stack's pad lies on the kept part low..high of a strap between
# x0 and x1, and the pads that lie wholly on its cut part, between high and
# far or far and low.
proc strap_pads {pads x0 x1 low high far} {
  set kept 0
  set cut_pads {}
  foreach pad $pads {
    lassign $pad px0 px1 py0 py1
    if {$px0 < $x0 || $px1 > $x1} {
      continue
    }
    if {$py0 >= $low && $py1 <= $high} {
      set kept 1
    } elseif {$far > $high && $py0 >= $high && $py1 <= $far} {
      lappend cut_pads $pad
    } elseif {$far < $low && $py0 >= $far && $py1 <= $low} {
      lappend cut_pads $pad
    }
  }
  return [list $kept $cut_pads]
}

proc trim_straps_at_partitions {layer_name trim} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round(0.3 * $dbu)}]
  set cut [expr {round($trim * $dbu)}]
  set margin [expr {round(0.1 * $dbu)}]
  set edges {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [$inst getBBox]
    }
  }
  set trimmed 0
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      set boxes [$swire getWires]
      # M6 pads of the M5-to-M8 stacks
      set pads {}
      foreach box $boxes {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend pads [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
      set stretches {}
      foreach box $boxes {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        foreach edge $edges {
          if {[$box xMax] <= [$edge xMin] || [$box xMin] >= [$edge xMax]} {
            continue
          }
          if {$y1 <= [$edge yMin] && $y1 > [$edge yMin] - $reach} {
            set end [expr {$y1 - $cut}]
            lassign [strap_pads $pads [$box xMin] [$box xMax] $y0 $end $y1] kept cut_pads
            if {!$kept && [llength $cut_pads] > 0} {
              set end [tcl::mathfunc::min {*}[lmap pad $cut_pads {lindex $pad 3}]]
            }
            lappend stretches [list [$box xMin] [$box xMax] $end [$edge yMin]]
            set y1 $end
          }
          if {$y0 >= [$edge yMax] && $y0 < [$edge yMax] + $reach} {
            set end [expr {$y0 + $cut}]
            lassign [strap_pads $pads [$box xMin] [$box xMax] $end $y1 $y0] kept cut_pads
            if {!$kept && [llength $cut_pads] > 0} {
              set end [tcl::mathfunc::max {*}[lmap pad $cut_pads {lindex $pad 2}]]
            }
            lappend stretches [list [$box xMin] [$box xMax] [$edge yMax] $end]
            set y0 $end
          }
        }
        if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
          if {$y1 > $y0} {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]
          }
          odb::dbSBox_destroy $box
          incr trimmed
        }
      }
      # Vias and pads that lie wholly on a cut stretch.
      foreach box [$swire getWires] {
        foreach stretch $stretches {
          lassign $stretch x0 x1 s0 s1
          if {[$box xMin] >= $x0 - $margin && [$box xMax] <= $x1 + $margin &&
              [$box yMin] >= $s0 && [$box yMax] <= $s1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "$layer_name: $trimmed straps cut back by $trim um at partition edges, $removed vias and pads removed"
}

trim_straps_at_partitions M5 1.0

# PARTITIONS
# Each M6 supply pin of a partition joins the M8 strap above it through short
# M7 landing pads on M7 tracks, one V6 cut on the pin and a column of V7 cuts
# up into the strap. pdngen would join them with one M7 bar the length of the
# partition, which runs across the M7 tracks that the top's north-south buses
# use over the partitions.
# The pins are one M6 track wide, about 12 ohm a micron, so the current of a
# stretch of pin leaves it only through the pads next to it. The pads stand
# every 0.96 um, every 15th M7 track, and the V7 column stays on the pad's own
# track inside the strap, so it costs no further M7 track.
# With a pad every 2.88 um and one V7 cut, the top's first routed database
# read 3.23% of drop, most of it in the pads and pins next to the partitions'
# pin centres, where the drop analysis puts each partition's current; rebuilt
# so on a copy of it, the analysis read 1.37% (runs/08).
proc partition_landing_pads {pitch v7_cuts} {
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set v67 [$tech findVia VIA67]
  set v78 [$tech findVia VIA78]
  set dbu [$::block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set track [expr {round(0.064 * $dbu)}]
  set track_offset [expr {round(0.016 * $dbu)}]
  set inset [expr {round(1.0 * $dbu)}]
  set pad_x [expr {round(0.016 * $dbu)}]
  set pad_y [expr {round(0.048 * $dbu)}]
  set cut_pitch [expr {round(0.078 * $dbu)}]
  set enclosure [expr {round(0.027 * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set pads 0
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getOrigin] origin_x origin_y
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
          set strap {}
          foreach candidate $straps {
            if {$y > [lindex $candidate 0] && $y < [lindex $candidate 1]} {
              set strap $candidate
            }
          }
          if {$strap eq {}} {
            continue
          }

          # V7 column centred in the strap, on the pin's cut grid
          set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
          set first [expr {$y + round(double($centre - $y) / $cut_pitch - ($v7_cuts - 1) / 2.0) * $cut_pitch}]
          set last [expr {$first + ($v7_cuts - 1) * $cut_pitch}]
          set pad_low [expr {min($y - $pad_y, $first - $enclosure)}]
          set pad_high [expr {max($y + $pad_y, $last + $enclosure)}]

          set low [expr {$origin_x + [$box xMin] + $inset}]
          set high [expr {$origin_x + [$box xMax] - $inset}]
          for {set x $low} {$x <= $high} {incr x $step} {
            set x_track [expr {$track_offset + (($x - $track_offset) / $track) * $track}]
            odb::dbSBox_create $swire $m7 [expr {$x_track - $pad_x}] $pad_low \
              [expr {$x_track + $pad_x}] $pad_high STRIPE
            odb::dbSBox_create $swire $v67 $x_track $y STRIPE
            for {set cut 0} {$cut < $v7_cuts} {incr cut} {
              odb::dbSBox_create $swire $v78 $x_track [expr {$first + $cut * $cut_pitch}] STRIPE
            }
            incr pads
          }
        }
      }
    }
    puts "$net_name: $pads M7 landing pads on partition pins"
  }
}

partition_landing_pads 0.96 8
