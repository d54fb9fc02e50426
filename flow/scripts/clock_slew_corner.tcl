set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set limit 100.0
set listed 10

# The result line goes to the log, where clock_slew_check.tcl reads it, and to the report.
proc fail {message} {
  set line "clock_slew $::corner $::mode: FAIL, $message"
  puts $line
  set out [open $::report a]
  puts $out "$::corner $::mode: FAIL, $message\n"
  close $out
  exit 1
}

if {[llength $::env(LIBS)] == 0} {
  fail "no Liberty files for this corner"
}
foreach path [concat $::env(LIBS) $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    fail "no $path"
  }
}

# LIBRARIES, DATABASE AND PARASITICS
# One corner in this session, so that no other corner's slews reach it.
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}

# CONSTRAINTS
# The SDC takes SIGNOFF_MODE ahead of SDC_MODE.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The SDC's port budgets ask for clock arrivals, and a driving cell or load set after that
# reaches the nets' reduced models only once the parasitics are read again.
read_spef $::env(SPEF)
if {[llength [all_clocks]] == 0} {
  fail "the SDC defines no clock"
}

# LIBERTY VIEWS
# A cell without a view has no arcs, so the clock network would stop at it unseen.
# Only taps, fill and decap may be left so.
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend unlinked $name
    }
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no Liberty view: [lrange [lsort -unique $unlinked] 0 5]"
}

# CLOCK PINS
# Clock pins are taken from the timer's clock network, which runs from each clock's source
# through buffers, inverters and clock gates to the register, SRAM and partition clock pins.
# The database's CLOCK signal type is not used: it is only what the flow's scripts set, and a
# clock net that a later edit left SIGNAL would go unjudged.
set clock_pins {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin] && [sta::Pin_net $pin] ne "NULL"} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  fail "no pin is in a clock network"
}

# Every pin that its Liberty view marks as a clock must be reached, or it is not judged.
set unreached {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] && ![sta::is_clock $pin]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  fail "[llength $unreached] clock pins are outside every clock network: [lrange $unreached 0 4]"
}

# Clock nets without parasitics would read too fast. A driver whose net has no load, such as
# the tree builder's dummy loads, needs none.
set unannotated {}
foreach pin $clock_pins {
  if {![sta::Pin_is_driver $pin] || [sta::parasitics_annotated $pin [sta::cmd_scene]]} {
    continue
  }
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {!$loaded && [$connected has_next]} {
    set loaded [[$connected next] is_load]
  }
  $connected finish
  if {$loaded} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] clock nets have no parasitics in $::env(SPEF), driven from [lrange $unannotated 0 4]"
}

# SLEWS
# Each pin reads in its own library's slew thresholds, as in sign-off's slew check, so an
# SRAM clock pin (20 to 80%) reads 0.75 times what a cell input (10 to 90%) would.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set readings {}
set without {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    lappend without $name
    continue
  }
  set instance [sta::Pin_instance $pin]
  set cell [expr {[sta::Pin_is_top_level_port $pin] ? "port" : [get_property $instance ref_name]}]
  lappend readings [list [expr {$slew * $scale}] $name $cell]
}
if {[llength $without] > 0} {
  fail "[llength $without] clock pins have no slew: [lrange $without 0 4]"
}

set readings [lsort -real -decreasing -index 0 $readings]
set over {}
foreach reading $readings {
  if {[lindex $reading 0] > $limit} {
    lappend over $reading
  }
}
lassign [lindex $readings 0] worst worst_pin

# REPORT
set out [open $report a]
puts $out [format "%s %s: %d clock pins, worst %.1f ps, %d over %.0f ps" \
  $corner $mode [llength $readings] $worst [llength $over] $limit]
foreach reading [lrange $readings 0 [expr {max($listed, [llength $over]) - 1}]] {
  puts $out [format "  %6.1f ps  %-60s %s" {*}$reading]
}
puts $out ""
close $out

foreach reading $over {
  puts [format "over %.1f %s" [lindex $reading 0] [lindex $reading 1]]
}
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts [format "clock_slew %s %s: %d clock pins, worst %.1f ps at %s, %d over %.0f ps, %s" \
  $corner $mode [llength $readings] $worst $worst_pin [llength $over] $limit $verdict]
exit [expr {$verdict ne "PASS"}]
