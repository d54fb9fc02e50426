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
  error "vse_lane.sdc: unknown mode $mode"
}

# STEPPING
if {[info exists ::env(STEPPING)]} {
  set stepping $::env(STEPPING)
} else {
  set stepping A
}
if {$stepping ni {A B}} {
  error "vse_lane.sdc: unknown stepping $stepping"
}

# CLOCK
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 937
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
if {$stepping eq "B"} {
  set_clock_uncertainty -hold 10 [get_clocks clk]
} else {
  set_clock_uncertainty -hold 5 [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, which is read at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# DESIGN RULES
if {$stepping eq "B"} {
  set_max_transition 100 [current_design]
} else {
  set_max_transition 150 [current_design]
}
set_max_transition -clock_path 100 [get_clocks clk]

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
set inputs [get_ports {rst_n scan_en scan_in hdr_valid hdr_data* vreq_ready vbeat_valid vbeat_data*
  qbus_valid qbus_op* qbus_addr* qbus_data* thr_valid thr_score* thr_slot* cand_ready}]
set outputs [get_ports {scan_out hdr_ready vreq_valid vreq_addr* vbeat_ready
  cand_valid cand_score* cand_id* cand_slot* cand_end done_valid done_slot*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 3.0 $outputs

# Timing views are written without a driving cell on clk, which would otherwise be counted
# into every arc of the view.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Every port but clk and scan_en is registered at its pin and keeps 30% of the period inside.
# The minimum input delay credits the outside with 25 ps for hold, and the partition repairs
# the rest. Outputs give the outside the same 25 ps.
set outside [at_mean_arrival clk]
set port_max [expr {0.70 * $clk_period}]
set port_min 25

# SOUTH EDGE
set_input_delay {*}$outside -max $port_max [get_ports {hdr_valid hdr_data* vreq_ready vbeat_valid vbeat_data*}]
set_input_delay {*}$outside -min $port_min [get_ports {hdr_valid hdr_data* vreq_ready vbeat_valid vbeat_data*}]
set_output_delay {*}$outside -max $port_max [get_ports {hdr_ready vreq_valid vreq_addr* vbeat_ready}]
set_output_delay {*}$outside -min -$port_min [get_ports {hdr_ready vreq_valid vreq_addr* vbeat_ready}]

# NORTH EDGE
set_input_delay {*}$outside -max $port_max [get_ports {qbus_valid qbus_op* qbus_addr* qbus_data* thr_valid thr_score* thr_slot* cand_ready}]
set_input_delay {*}$outside -min $port_min [get_ports {qbus_valid qbus_op* qbus_addr* qbus_data* thr_valid thr_score* thr_slot* cand_ready}]
set_output_delay {*}$outside -max $port_max [get_ports {cand_valid cand_score* cand_id* cand_slot* cand_end done_valid done_slot*}]
set_output_delay {*}$outside -min -$port_min [get_ports {cand_valid cand_score* cand_id* cand_slot* cand_end done_valid done_slot*}]

# RESET AND SCAN
set_input_delay {*}$outside -max $port_max [get_ports {rst_n scan_in}]
set_input_delay {*}$outside -min $port_min [get_ports {rst_n scan_in}]
set_output_delay {*}$outside -max $port_max [get_ports scan_out]
set_output_delay {*}$outside -min -$port_min [get_ports scan_out]

# scan_en is buffered through the top, so it gets the top's own half period.
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min $port_min [get_ports scan_en]

# Sign-off holds scan_en by case analysis in both modes, so its budget is never timed there.
# The flow times the scan_en tree from a zero input delay only so that repair buffers it.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
