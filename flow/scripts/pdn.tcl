set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc block_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $masters]
}

# Partition grid: M1 and M2 rails, M5 straps centred on M5 tracks, M6 straps
# added below.
proc partition_grid {} {
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.396 -starts_with POWER
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
}

# M6 straps are one track wide, VDD and VSS on the two free tracks between
# reserved ones, so that every third M6 track stays open for the top. They are
# the partition's supply pins. pdngen cannot fit a V5 cut into a strap of
# minimum width (it asks for the enclosure inside the crossing), so the straps
# and their VIA56 cuts onto the M5 straps are drawn here.
proc partition_m6_straps {pitch} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M6]
  set via [$tech findVia VIA56]
  set dbu [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set track [expr {round(0.064 * $dbu)}]
  set track_offset [expr {round(0.016 * $dbu)}]
  set half_width [expr {round(0.016 * $dbu)}]
  set step [expr {round($pitch * $dbu) / (3 * $track)}]
  set first [expr {([$core yMin] - $track_offset) / (3 * $track) + 1}]
  set last [expr {([$core yMax] - $track_offset) / (3 * $track) - 1}]
  foreach net_name {VDD VSS} index {0 1} type {POWER GROUND} {
    set net [$::block findNet $net_name]
    set m5_centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend m5_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [$::block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    # supply pins on M6 only; pdngen makes pins of the rails at the edges
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set straps 0
    set vias 0
    for {set group $first} {$group <= $last} {incr group $step} {
      set y [expr {$track_offset + (3 * $group + $index) * $track}]
      set crossings {}
      foreach m5 $m5_centres {
        lassign $m5 x low high
        if {$y - 2 * $half_width > $low && $y + 2 * $half_width < $high} {
          lappend crossings $x
        }
      }
      if {[llength $crossings] == 0} {
        continue
      }
      odb::dbSBox_create $swire $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
      incr straps
      foreach x $crossings {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr vias
      }
    }
    puts "$net_name: $straps M6 straps, $vias V5 cuts"
  }
}

# LEVEL GRID
source flow/pdn/$level.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
