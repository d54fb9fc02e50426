source /opt/signoff/sdc.tcl

# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "vse.sdc: unknown mode $mode"
}

# STEPPING
if {[info exists ::env(STEPPING)]} {
  set stepping $::env(STEPPING)
} else {
  set stepping A
}
if {$stepping ni {A B}} {
  error "vse.sdc: unknown stepping $stepping"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
  set port_share 0.30
} else {
  set clk_period 937
  set reg_clk_period 20000
  set port_share 0.50
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
if {$stepping eq "B"} {
  set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
} else {
  set_clock_uncertainty -hold 5 [get_clocks {clk reg_clk}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DESIGN RULES
if {$stepping eq "B"} {
  set_max_transition 100 [current_design]
} else {
  set_max_transition 150 [current_design]
}
set_max_transition -clock_path 100 [get_clocks {clk reg_clk}]

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths are timed and get hold repair.
if {$mode eq "func"} {
  # scan_en is a static net, held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is a static net, held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports -filter "direction == output" {mem_* reg_* scan_out*}]
set_load 5.0 [get_ports -filter "direction == output" host_*]

# PORT BUDGETS
# Delays count from the mean clock arrival at the port registers.
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# MEMORY CONTROLLER
if {$mode eq "shift"} {
  set memory_delay [expr {$port_share * $clk_period}]
} else {
  set memory_delay 375
}
set memory_inputs [get_ports {mem_l*_hdr_valid mem_l*_hdr_data* mem_l*_vreq_ready mem_l*_vbeat_valid mem_l*_vbeat_data*}]
set memory_outputs [get_ports {mem_l*_hdr_ready mem_l*_vreq_valid mem_l*_vreq_addr* mem_l*_vbeat_ready}]
set_input_delay {*}$core -max $memory_delay $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max $memory_delay $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# HOST FABRIC
if {$mode eq "shift"} {
  set host_delay [expr {$port_share * $clk_period}]
} else {
  set host_delay 515
}
set host_inputs [get_ports {host_qry_valid host_qry_data* host_qry_first host_res_ready}]
set host_outputs [get_ports {host_qry_ready host_res_valid host_res_data*}]
set_input_delay {*}$core -max $host_delay $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max $host_delay $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# REGISTER PORT
if {$mode eq "shift"} {
  set register_delay [expr {$port_share * $reg_clk_period}]
} else {
  set register_delay 9000
}
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max $register_delay $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $register_delay $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN
# Chains 0 to 6 run on clk, chain 7 on reg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {$port_share * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$port_share * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max [expr {$port_share * $reg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max [expr {$port_share * $reg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# Sign-off holds scan_en by case analysis in both modes, so its budget is never timed there.
# The flow times the scan_en tree from a zero input delay only so that repair buffers it.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
}

# RESETS
set_input_delay {*}$core -max [expr {$port_share * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max [expr {$port_share * $reg_clk_period}] [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# The input delays count from the registers' mean clock arrival (a reference pin), so each
# reset's bound below adds that arrival, taken at the slow corner when the flow loads two.
set bound_corner [expr {[info exists ::env(SIGNOFF_MODE)] ? "" : "SS"}]
set core_arrival [mean_clock_arrival clk $bound_corner]
set register_arrival [mean_clock_arrival reg_clk $bound_corner]

# rst_n is asynchronous. It clears u_core_reset_sync at once, within one core cycle of the
# registers' clock, and its release is synchronized by that block's two flops.
set_max_delay -ignore_clock_latency [expr {$clk_period + $core_arrival}] -from [get_ports rst_n]
# rst_n removal at u_core_reset_sync is resolved by its two flops, not by timing.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n does the same at u_reg_reset_sync, within one register port cycle.
set_max_delay -ignore_clock_latency [expr {$reg_clk_period + $register_arrival}] -from [get_ports reg_rst_n]
# reg_rst_n removal at u_reg_reset_sync is resolved by its two flops, not by timing.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk come from unrelated sources. -allow_paths keeps the paths between them, so
# that the bounds below still hold; without it the group would drop them.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks reg_clk]

# Every path between the clocks is the register port's request or acknowledge going into a
# two-flop synchronizer, or operation and read data that are held stable until that
# synchronizer's output enables their capture. Each is bounded to one core cycle, so that it
# settles well before the synchronized strobe arrives.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning; the synchronizers resolve it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data return the same way, bounded to one core cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the asynchronous clocks has no meaning; the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
