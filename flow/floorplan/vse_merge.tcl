# SIZE
# A wide strip north of the lanes, its outline frozen at RTL freeze (50% of
# the free area at that synthesis). The core stays one row inside the north
# and south edges, where the outer rails get their vias.
set width 165.078
set height 28.620
set row_height 0.27
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width [expr {$height - $row_height}]" -site $site_name

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
reserve_m6_tracks

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master
place_missing_taps 25

# PINS
# The lanes stand in a row below at the lane width plus the top's 8 um channel
# apart, with the merge centred over them, so lane n's candidates enter the
# south edge under lane n's centre, the outer lanes' at the far ends. The
# threshold leaves from the middle towards the relay, and results and the
# drained pulse leave the north edge at its east end, next to the result drain
# east of the merge.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_FLOORPLAN)
set lane_width [to_um [[[[$lane_db getChip] getBlock] getDieArea] dx]]
odb::dbDatabase_destroy $lane_db
set lane_pitch [snap_up [expr {$lane_width + 8.0}] 0.432]
set group_width 24.0
foreach lane {0 1 2 3} {
  set centre [expr {$width / 2 + ($lane - 1.5) * $lane_pitch}]
  set low [expr {min(max($centre - $group_width / 2, 0), $width - $group_width)}]
  pin_region bottom $low [expr {$low + $group_width}] [ordered_ports cand${lane}_*]
}
pin_region bottom [expr {$width / 2 - 10}] [expr {$width / 2 + 10}] [ordered_ports thr_*]
pin_region top [expr {$width - $group_width}] $width [ordered_ports res_*]
pin_region top [expr {$width - $group_width}] $width [ordered_ports drained_*]
pin_region top [expr {$width / 2 - 10}] [expr {$width / 2 + 10}] [ordered_ports clk rst_n scan_*]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 0
