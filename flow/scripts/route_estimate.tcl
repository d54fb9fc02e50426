# Global route of the placed design as a congestion estimate, on the routing
# layers that the database holds. The session reads no Liberty, so that the
# partitions can stand on the copies below.
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count $::env(THREADS)
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER ADJUSTMENTS
# A quarter of each layer stays free for pin access and detours. At the top,
# M6 and M7 carry the buses that cross the partitions and reach no cell pins,
# so they keep only a tenth.
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {$level eq "vse"} {
  set_global_routing_layer_adjustment M6-M7 0.10
}

# PARTITIONS FOR THE ROUTER
# A partition's abstract obstructs M6 in bands that leave every third track
# open. The global router takes off whole tracks, and the spacing to wide
# metal, around each obstruction, so it reads those bands as a fully blocked
# layer. For the estimate each partition stands on a copy of its abstract
# without M6 shapes, and a region adjustment takes two thirds of M6 over it.
# The database on disk keeps the abstract as it is.
proc router_lef {lef copy} {
  set input [open $lef]
  set output [open $copy w]
  set layer ""
  set macro ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro] || ($macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line])} {
      set line [string map [list $macro ${macro}_routing] $line]
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        continue
      }
    } elseif {[regexp {^\s*(PORT|OBS|END)\s*$} $line]} {
      set layer ""
    } elseif {$layer eq "M6" && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

if {$level eq "vse"} {
  foreach lef $::env(PD_LEFS) {
    if {[string match */views/*.lef $lef]} {
      set copy $reports/[file rootname [file tail $lef]]_routing.lef
      router_lef $lef $copy
      read_lef $copy
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [$master getName]_routing]
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $region -layer M6 -adjustment 0.67
  }
}

global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt
