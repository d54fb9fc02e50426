set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $reports

read_db $build_dir/7_route.odb

# FILL
# Every row is filled, so that wells and implants run through.
filler_placement $::env(FILL_CELLS)
global_connect

# FINAL CHECKS
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, NETLIST AND DEF
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# PARASITICS
# The kit has one set of extraction rules, read at every corner. The
# partitions' timing views are written from this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# GDS (flow/scripts/stream_gds.tcl)
source [file join [file dirname [info script]] stream_gds.tcl]
stream_gds $level $build_dir
