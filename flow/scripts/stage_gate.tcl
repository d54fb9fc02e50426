set build_dir $::env(BUILD_DIR)
set database $build_dir/$::env(GATE_STAGE).odb
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "GATE FAIL: $text"
}

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach lib $::env(PD_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns when a name in the SDC matches no object, so the warnings are caught here.
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC)
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED AND UNCLOCKED LOGIC
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup reports unconstrained or unclocked logic"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}

# VERDICT
puts "stage gate $::env(LEVEL) $::env(GATE_STAGE): [llength $macros] macros, [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
