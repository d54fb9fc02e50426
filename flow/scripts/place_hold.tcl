set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# FAST CORNER
suppress_message STA 1212
foreach lib $::env(PD_LIBS) {
  read_liberty $lib
}
read_db $build_dir/5_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPORT
# Ideal clocks, so the figure leaves out the skew that the tree brings.
set summary [open $build_dir/reports/place_hold.rpt w]
puts $summary "hold at $::env(CORNER), ideal clocks: worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold_paths.rpt
