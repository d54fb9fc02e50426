set limit 8.0
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "hold_buffers: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
# repair_timing -hold names each buffer it inserts "hold" and a number
# (hold4073 of HB4xp67, as RSZ-0032 reports), at the top of the block or
# under a module path; an ECO's own hold buffers keep that name, and the
# closure ECO's HB1xp67 for the endpoints that repair left are named
# hold_leftover_<n> (flow/scripts/eco.tcl). Partitions
# and macros are no cells here, nor are taps, fill and decap.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold([0-9]+|_leftover_[0-9]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  puts "hold_buffers: FAIL, no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts "hold buffers by master: [expr {$hold_count > 0 ? $hold_masters : "none"}]"
puts [format "hold_buffers %s: %d hold buffers, %.1f of %.1f um2 cell area = %.2f%%, limit under %.0f%%, %s (%s)" \
  [$block getName] $hold_count $hold_area $cell_area $share $limit $verdict $database]
exit [expr {$verdict ne "PASS"}]
