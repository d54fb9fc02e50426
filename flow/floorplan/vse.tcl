# PARTITIONS
set lanes [instances_of vse_lane]
set merge [instances_of vse_merge]
if {[llength $lanes] != 4 || [llength $merge] != 1} {
  error "vse needs four vse_lane and one vse_merge instances"
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size $merge] merge_width merge_height

# SIZE
# Lanes in a row along the south edge above a strip for the memory channels'
# register slices, the merge north of them and centred. Partition origins sit
# on the grid of M5 tracks and sites in x (0.432 um) and of rows and M6 tracks
# in y (8.64 um), so their pins and reserved tracks fall on the top's tracks.
# The merge stands a whole number of M6 strap pitches (2.88 um) above the
# lanes, so that the top's M8 straps lie over both partitions' M6 straps.
set channel 8.0
set edge 4.32
# The strip is two 8.64 um steps tall: at one step the first global route of
# the top left 17,632 of overflow, most of it in the strip, where each lane's
# channel slices and their hold buffers filled 8.4 um (runs/05).
set strip 17.28
set north_margin 4.32
set row_height 0.27
set lane_pitch [snap_up [expr {$lane_width + $channel}] 0.432]
set lane_y $strip
set merge_y [expr {$lane_y + [snap_up [expr {$lane_height + $channel}] 2.88]}]
set width [snap_up [expr {2 * $edge + 3 * $lane_pitch + $lane_width}] 0.432]
set height [snap_up [expr {$merge_y + $merge_height + $north_margin}] 0.54]
set merge_x [snap [expr {($width - $merge_width) / 2}] 0.432]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width [expr {$height - $row_height}]" -site $site_name

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Lanes by instance name, lane 0 at the west end.
set lane_x {}
foreach lane $lanes index {0 1 2 3} {
  set x [expr {$edge + $index * $lane_pitch}]
  place_block $lane $x $lane_y R0
  lappend lane_x $x
}
place_block $merge $merge_x $merge_y R0
puts [format "channels: %.2f um between lanes, %.2f um below the merge" \
  [expr {$lane_pitch - $lane_width}] [expr {$merge_y - $lane_y - $lane_height}]]

# TAPS
# Rows are cut one halo around each partition. tapcell skips rows as short as
# those in the channels between lanes, which get their taps here.
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
place_missing_taps 25

# REGIONS
# Each lane's channel slices stay in the strip under that lane, between its
# memory pins and its south edge. Buffers that repair adds belong to no region.
# Regions west and east of the merge for the loader and the register file
# made global placement diverge and legalization move cells up to 76 um
# (-280 ps), so the rest of the top's logic is placed freely.
proc fence {name x0 y0 x1 y1 patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr members
        lassign [master_size $inst] width height
        set area [expr {$area + $width * $height}]
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name matches no instance"
  }
  puts [format "region %s: %.1f x %.1f um, %d cells, %.0f%% filled" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    $members [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set strip_top [expr {$lane_y - $halo}]
foreach index {0 1 2 3} x $lane_x {
  fence slice_$index $x $row_height [expr {$x + $lane_width}] $strip_top [list [format {g_lane\[%d\].u_slice/*} $index]]
}
# PINS
# Each lane's memory channels leave the south edge within the lane's own span.
# The query load enters the north edge west of the merge, beside the loader and
# sequencer; results and the register port leave it east of the merge, beside
# the drain and the register file; the clock enters at the middle.
foreach index {0 1 2 3} x [lrange $lane_x 0 3] {
  set low [expr {$x + $halo}]
  set high [expr {$x + $lane_width - $halo}]
  pin_region bottom $low $high [ordered_ports mem_l${index}_hdr_*]
  pin_region bottom $low $high [ordered_ports mem_l${index}_vreq_*]
  pin_region bottom $low $high [ordered_ports mem_l${index}_vbeat_*]
}
set merge_east [expr {$merge_x + $merge_width}]
pin_region top 0 $merge_x [ordered_ports host_qry_*]
pin_region top $merge_east $width [ordered_ports host_res_*]
pin_region top $merge_east $width [ordered_ports reg_*]
pin_region top $merge_x $merge_east [ordered_ports rst_n scan_*]
set clock_x [expr {0.012 + [snap [expr {$width / 2 - 0.012}] 0.048]}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height - 0.096}]] -pin_size {0.024 0.192}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 0
