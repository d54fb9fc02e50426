set level $::env(LEVEL)
set sdc $::env(SDC)
set name "check_sdc $level $::env(STEPPING) [file tail $sdc]"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

# The written SDC on the hand-off netlist and SPEF must give the slack that
# the level's own SDC gave on its database, setup and hold, worst and total.
suppress_msg 1212
suppress_msg 198
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $sdc
read_spef $::env(SPEF)

set file [open $::env(FIGURES)]
set expected [gets $file]
close $file
if {[llength $expected] != 4} {
  fail "no figures in $::env(FIGURES)"
}
set found {}
foreach side {max min} {
  lappend found [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set labels {"setup WNS" "setup TNS" "hold WNS" "hold TNS"}
set faults {}
foreach label $labels want $expected got $found {
  if {abs($want - $got) > 0.05} {
    lappend faults "$label $got ps, $want ps from the level's SDC"
  }
}
if {[llength $faults] > 0} {
  fail [join $faults "; "]
}
puts "$name: PASS, setup WNS and TNS, hold WNS and TNS at SS as from the level's SDC: $found ps"
