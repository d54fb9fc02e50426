# GDS FROM THE FINAL DEF
# Shared by the final stage (finish.tcl) and the ECOs (eco.tcl): writes
# DIR/6_final.gds of LEVEL from DIR/6_final.def, merging the cells' GDS and,
# at the top, the partitions' (GDS_FILES). KLayout reads the LEFs named in the
# technology file relative to the DEF's folder, so the file is written for
# that folder; from elsewhere the signal vias are lost with warnings only.
proc stream_gds {level dir} {
  set def_dir [file normalize $dir]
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
  puts "GDS written: $dir/6_final.gds"
}
