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
if {$level eq "vse"} {
  source [file join [file dirname [info script]] partition_routing.tcl]
  read_router_views $reports $::env(PD_LEFS)
  swap_partitions $block routing
}

global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt
