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

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, so the file is written for that folder; from elsewhere the signal
# vias are lost with warnings only.
set def_dir [file normalize $build_dir]
set lyt $def_dir/6_final.lyt
exec $::env(PYTHON) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[lmap lef $::env(PD_LEFS) {file normalize $lef}] --reference-dir $def_dir \
  >@ stdout 2>@ stderr

# The SRAM macros have no layout in the kit and stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$def_dir/6_final.def \
  -rd in_files=[join [lmap gds $::env(GDS_FILES) {file normalize $gds}] " "] \
  -rd seal_file= -rd layer_map= -rd tech_file=$lyt -rd out_file=$def_dir/6_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS written: $build_dir/6_final.gds"
