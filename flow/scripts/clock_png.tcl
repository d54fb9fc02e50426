# Clock pictures of a routed level: off screen, its routed clock nets over the
# floorplan; in the GUI mode, which the tree viewer needs, the tree drawn by
# arrival at the slow corner.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[gui::enabled]} {
  save_clocktree_image -width 1400 -height 700 -clock clk $::env(BUILD_DIR)/clock_tree.png
  exit
}

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set width [expr {round(1400.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image {*}$options -width $width $::env(BUILD_DIR)/clock_nets.png
