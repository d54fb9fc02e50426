# MACROS
set query_store [instances_of fakeram7_64x256]
set fifo_west [instances_of fakeregfile_128x64 *low_half*]
set fifo_east [instances_of fakeregfile_128x64 *high_half*]
if {[llength $query_store] != 1 || [llength $fifo_west] != 1 || [llength $fifo_east] != 1} {
  error "vse_lane needs one fakeram7_64x256 and the low and high halves of the beat FIFO"
}
lassign [master_size $query_store] store_width store_height
lassign [master_size $fifo_west] fifo_width fifo_height

# SIZE
# The outline is frozen at RTL freeze (52% of the free area at that synthesis),
# so that a later RTL fix cannot move it. Its height is on the grid of rows and
# M4 tracks (2.16 um), so that the query store is flush with the north edge
# with its pins on track. The core stays one row inside the north and south
# edges, where the outer rails get their vias.
set width 75.438
set height 131.760
set row_height 0.27
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width [expr {$height - $row_height}]" -site $site_name

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
reserve_m6_tracks

# MACRO PLACEMENT
# Query store at the north-west corner and the beat FIFO halves at the south
# corners, all with their pin edge facing the lane's interior. They reach into
# the die's outer row strips, outside the core.
place_block $query_store 0 [expr {$height - $store_height}] MY
place_block $fifo_west 0 0 MY
place_block $fifo_east [expr {$width - $fifo_width}] 0 R0

# KEEP-OUTS
# Rows are cut one halo around each macro. Beside each pin edge a soft blockage
# keeps global placement out of a strip that five buffers on every SRAM input
# pin fill to 60%, so that the hold repair of the SRAM pins finds room there.
set halo 1.08
set buffer_area [expr {[to_um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * 0.27}]
set reserve_fill 0.6

proc input_pin_count {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![string match *clk* [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

proc buffer_reserve {inst side} {
  set box [$inst getBBox]
  set edge [to_um [$box getDY]]
  set reserve [expr {5 * [input_pin_count $inst] * $::buffer_area / ($edge * $::reserve_fill)}]
  set reserve [snap_up $reserve 0.054]
  if {$side eq "east"} {
    set x0 [expr {[to_um [$box xMax]] + $::halo}]
    set x1 [expr {$x0 + $reserve}]
  } else {
    set x1 [expr {[to_um [$box xMin]] - $::halo}]
    set x0 [expr {$x1 - $reserve}]
  }
  create_blockage -region [list $x0 [to_um [$box yMin]] $x1 [to_um [$box yMax]]] -soft
  puts [format "buffer reserve %s: %d inputs, %.2f um wide on its %s side" [$inst getName] [input_pin_count $inst] $reserve $side]
}

buffer_reserve $query_store east
buffer_reserve $fifo_west east
buffer_reserve $fifo_east west

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
place_missing_taps 25

# PINS
# Memory channels on the south edge between the beat FIFO halves; query bus and
# the threshold, candidate and done ports on the north edge east of the query
# store, beside the port registers and the write buffer. The query store's own
# stretch of the north edge takes no pins. The query bus comes from its driver
# west of the merge along the channel above the lanes, so it takes the west
# part of the north edge; the ports to and from the merge and the relay take
# the east part. Pins stand two tracks apart, so that the top's wires reach
# each pin on its own track with one free between.
set south_low [to_um [[$fifo_west getBBox] xMax]]
set south_high [to_um [[$fifo_east getBBox] xMin]]
set north_low [to_um [[$query_store getBBox] xMax]]
set pin_pitch [expr {2 * 0.048}]
set qbus_high [snap_up [expr {$north_low + $halo + [llength [ordered_ports qbus_*]] * $pin_pitch}] 0.048]
pin_region bottom $south_low $south_high [ordered_ports hdr_*]
pin_region bottom $south_low $south_high [ordered_ports vreq_*]
pin_region bottom $south_low $south_high [ordered_ports vbeat_*]
pin_region top $north_low $qbus_high [ordered_ports qbus_*]
pin_region top $qbus_high $width [ordered_ports thr_*]
pin_region top $qbus_high $width [ordered_ports cand_*]
pin_region top $qbus_high $width [ordered_ports done_*]
pin_region top $qbus_high $width [ordered_ports clk rst_n scan_*]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 0
