set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $::env(BUILD_DIR)/$stage.odb

# Placed: cells, macros, pins and the M5 and M6 straps; the rails and the
# other layers would hide the cells. Routed: the signal layers as well, with
# the rails, the top straps and the vias left out.
if {$stage eq "5_place"} {
  set hidden {M1 M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
} else {
  set hidden {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

# The longer side 900 pixels, and 1400 at the top, whose cells the viewer
# leaves out when they are under a pixel.
set longer [expr {$::env(LEVEL) eq "vse" ? 1400.0 : 900.0}]
set die [[ord::get_db_block] getDieArea]
set width [expr {round($longer * min(1.0, double([$die dx]) / [$die dy]))}]
save_image {*}$options -width $width $::env(BUILD_DIR)/[expr {$stage eq "5_place" ? "layout" : "layout_$stage"}].png
