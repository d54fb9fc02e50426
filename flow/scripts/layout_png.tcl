read_db $::env(BUILD_DIR)/5_place.odb

# Cells, macros, pins and the M5 and M6 straps; the rails and the other
# layers would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# The longer side 900 pixels, and 1400 at the top, whose cells the viewer
# leaves out when they are under a pixel.
set longer [expr {$::env(LEVEL) eq "vse" ? 1400.0 : 900.0}]
set die [[ord::get_db_block] getDieArea]
set width [expr {round($longer * min(1.0, double([$die dx]) / [$die dy]))}]
save_image {*}$options -width $width $::env(BUILD_DIR)/layout.png
