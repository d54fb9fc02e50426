set mode $::env(SDC_MODE)
if {$mode ni {func shift}} {
  error "clock_slew.sdc: unknown mode $mode"
}

# CLOCK
create_clock -name clk -period 937 [get_ports clk]
set_max_transition -clock_path 100 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_input_delay -clock clk 300 [get_ports {enable d}]
set_output_delay -clock clk 300 [get_ports q]

# SCAN ENABLE
if {$mode eq "func"} {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}
