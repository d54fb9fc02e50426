set level $::env(LEVEL)
set report $::env(REPORT)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLIST
# At the top the partitions' netlists are read too, so that the estimate is flat.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
source flow/scripts/scan_swap.tcl

# Functional mode holds scan_en low, as its static net will be once buffered.
set ::env(SDC_MODE) func
read_sdc $::env(SDC)

# SETUP ESTIMATE
# Slow corner, ideal clocks and no wires: a floor for what placement will see.
set worst [sta::worst_slack_cmd max]
set channel [open $report w]
puts $channel "Netlist timing of $level in func mode at the slow corner, ideal clocks, no wires"
puts $channel [format "worst slack %s ps, total negative slack %s ps, %d failing endpoints" \
  [sta::format_time $worst 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::endpoint_violation_count max]]

# Worst slack by the unit of the endpoint, the first level of its name.
set units [dict create]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    continue
  }
  set unit "($level)"
  regexp {^([^/]+)/.+/D$} [get_full_name $pin] -> unit
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack [get_full_name $pin]]
  }
}
puts $channel ""
puts $channel [format "%-28s %10s  %s" "endpoint unit" "worst (ps)" "endpoint"]
foreach {unit worst_endpoint} [lsort -stride 2 -real -index {1 0} [dict get $units]] {
  lassign $worst_endpoint slack pin
  puts $channel [format "%-28s %10.1f  %s" $unit $slack $pin]
}
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
