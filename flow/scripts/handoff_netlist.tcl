set level $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)

read_db $::env(DATABASE)

# NETLISTS
write_verilog $handoff_dir/$level.v
write_verilog -include_pwr_gnd $handoff_dir/$level.pg.v

# ABSTRACT
# The partitions' abstracts come from flow/scripts/views.tcl, which keeps the
# top's reserved M6 tracks open. The top is placed whole, so every layer that
# it occupies is obstructed over its outline.
if {$level eq "vse"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
