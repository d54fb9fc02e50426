set root [file normalize [file join [file dirname [info script]] ../..]]
set out $::env(OUT)
set check $root/flow/scripts/clock_slew_check.tcl
file mkdir $out

# DATABASE
# The case netlist, unplaced, is enough for the timer: its wires come from the SPEF below.
suppress_message STA 1212
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $root/tests/cases/clock_slew.v
link_design clock_slew_case
write_db $out/clock_slew.odb

# PARASITICS
# Each net is one node with its wire capacitance (fF) and 10 ohm to each pin.
set nets {
  clk {clk {root:A} 2.0}
  clk_root {root:Y {invert:A gate:CLK flop2:CLK} 3.0}
  clk_inverted {invert:Y {flop1:CLK sram:clk} 3.0}
  gated_clk {gate:GCLK {flop0:CLK} 2.0}
  scan_en {scan_en {gate:SE} 2.0}
  enable {enable {gate:ENA} 2.0}
  d {d {flop0:D} 2.0}
  q0 {flop0:QN {flop1:D} 2.0}
  q1 {flop1:QN {flop2:D} 2.0}
  q {flop2:QN {q} 2.0}
}

proc write_spef {path nets} {
  set spef [open $path w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_slew_case\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  puts $spef "*PORTS\nclk I\nscan_en I\nenable I\nd I\nq O\n"
  dict for {net wire} $nets {
    lassign $wire driver loads capacitance
    puts $spef "*D_NET $net $capacitance\n*CONN"
    foreach pin [concat [list $driver] $loads] {
      set direction [expr {$pin eq $driver ? "O" : "I"}]
      if {[string first : $pin] < 0} {
        puts $spef "*P $pin [expr {$direction eq "O" ? "I" : "O"}]"
      } else {
        puts $spef "*I $pin $direction"
      }
    }
    puts $spef "*CAP\n1 $net:1 $capacitance\n*RES"
    set index 0
    foreach pin [concat [list $driver] $loads] {
      puts $spef "[incr index] $pin $net:1 10"
    }
    puts $spef "*END\n"
  }
  close $spef
}

# CASES
# name, SPEF nets, corners given, expected verdict and a pattern of the result line
set cases [list \
  good $nets {SS TT FF} PASS {worst [0-9.]+ ps at \S+ \(SS} \
  heavy_clock_net [dict replace $nets clk_root {root:Y {invert:A gate:CLK flop2:CLK} 40.0}] {SS TT FF} FAIL {clock pins over 100 ps: [1-9]} \
  clock_net_without_parasitics [dict remove $nets gated_clk] {SS TT FF} FAIL {0 of 6 corner} \
  missing_corner $nets {SS FF} FAIL {4 of 6 corner}]

set wrong 0
foreach {name case_nets corners expected pattern} $cases {
  write_spef $out/$name.spef $case_nets
  set environment [list DB=$out/clock_slew.odb SPEF=$out/$name.spef SDC=$root/tests/cases/clock_slew.sdc \
    REPORT=$out/$name.rpt NAME=$name]
  foreach corner $corners {
    lappend environment LIBS_$corner=$::env(LIBS_$corner)
  }
  set status [catch {exec env -u LIBS_SS -u LIBS_TT -u LIBS_FF {*}$environment $::env(OPENROAD) -no_init -no_splash -exit $check} output]
  set line [lindex [regexp -all -inline -line {^clock_slew .*$} $output] end]
  set verdict [expr {$status ? "FAIL" : "PASS"}]
  set matched [expr {[regexp {, (PASS|FAIL) \(report} $line -> stated] && $stated eq $verdict && [regexp $pattern $line]}]
  if {$verdict ne $expected || !$matched} {
    incr wrong
    puts "clock_slew_cases $name: expected $expected, got $verdict: $line"
  } else {
    puts "clock_slew_cases $name: $verdict as expected: $line"
  }
}
puts "clock_slew_cases: [expr {[llength $cases] / 5 - $wrong}] of [expr {[llength $cases] / 5}] cases as expected, [expr {$wrong ? "FAIL" : "PASS"}]"
exit [expr {$wrong > 0}]
