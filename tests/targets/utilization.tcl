set level $::env(LEVEL)
set netlist $::env(NETLIST)
set floorplan $::env(FLOORPLAN)
set targets {vse_lane 52.0 vse_merge 50.0}
set tolerance 1.0

if {![dict exists $targets $level]} {
  puts "utilization: FAIL, the specification gives no starting utilization for $level"
  exit 1
}
foreach path [list $netlist $floorplan] {
  if {![file exists $path]} {
    puts "utilization $level: FAIL, no $path"
    exit 1
  }
}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# SYNTHESIZED CELL AREA
# The floorplan database already holds the scan flops, so the area is taken
# from the synthesized netlist. It is linked against the LEFs alone, without
# Liberty.
suppress_message ORD 2011
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $level
set netlist_block [ord::get_db_block]
set dbu [$netlist_block getDbUnitsPerMicron]
set cell_area 0.0
set netlist_cells {}
foreach inst [$netlist_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    dict set netlist_cells [$inst getName] 1
  }
}

# FLOORPLAN
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan
set block [[$db getChip] getBlock]
set macro_area 0.0
set floorplan_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict set floorplan_cells [$inst getName] 1
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [dict get $targets $level]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization %s: %.1f um2 of cells over %.1f um2 core less %.1f um2 macros = %.1f%%, target %.0f%% +/- %.0f, %s" \
  $level $cell_area $core_area $macro_area $utilization $target $tolerance $verdict]

# A floorplan sized from another synthesis run is judged against the wrong
# cells, so both must hold the same instances.
set only_netlist [llength [lmap name [dict keys $netlist_cells] {expr {[dict exists $floorplan_cells $name] ? [continue] : $name}}]]
set only_floorplan [llength [lmap name [dict keys $floorplan_cells] {expr {[dict exists $netlist_cells $name] ? [continue] : $name}}]]
if {$only_netlist > 0 || $only_floorplan > 0} {
  puts "utilization $level: FAIL, $only_netlist cells only in $netlist and $only_floorplan only in $floorplan; the floorplan is not of this netlist"
  exit 1
}
exit [expr {$verdict ne "PASS"}]
