# CLOCK NET SLEW (a diagnostic, not a check)
# Reads a routed database with its SPEF at one corner and writes, for every
# clock net, its input loads, the half perimeter of its pins and its worst
# input slew, and for every data net over 100 ps its worst one; the last line
# counts the nets over 100 ps. Written for runs/17 (runs/excerpts/17_clock_net_slew.txt).
#
# DB database, SPEF its parasitics, LIBS the corner's Liberty files (the
# partitions' views included), SDC the level's SDC, OUT the report.
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(OUT) w]
set over_clock 0
set over_data 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    incr loads
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port [get_ports -quiet [$bterm getName]]
      if {$port ne "" && [get_property $port slew_max] > $worst} {
        set worst [get_property $port slew_max]
        set worst_pin [$bterm getName]
      }
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$type eq "CLOCK"} {
    puts $out [format "clock %-44s %3d loads, half perimeter %6.1f um, worst %6.1f ps at %s" [$net getName] $loads $span $worst $worst_pin]
    if {$worst > 100.0} {
      incr over_clock
    }
  } elseif {$worst > 100.0} {
    puts $out [format "data  %-44s %3d loads, half perimeter %6.1f um, worst %6.1f ps at %s" [$net getName] $loads $span $worst $worst_pin]
    incr over_data
  }
}
puts $out "nets over 100 ps: clock $over_clock, data $over_data"
close $out
