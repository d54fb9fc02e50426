source flow/scripts/route_estimate.tcl

# The global router's usage over capacity in each cell of its grid, with the
# cells and partitions under it; the grid itself goes to a CSV file.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set longer [expr {$level eq "vse" ? 1400.0 : 900.0}]
set die [$block getDieArea]
set width [expr {round($longer * min(1.0, double([$die dx]) / [$die dy]))}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $width $build_dir/congestion.png
gui::dump_heatmap Routing $reports/place_congestion_grid.csv
