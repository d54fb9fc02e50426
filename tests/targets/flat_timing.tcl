set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "A"}]
set top vse
set partition_cells {vse_lane vse_merge}
set without_parasitics [expr {[info exists ::env(NO_PARASITICS)] && $::env(NO_PARASITICS) eq "1"}]
set report $::env(REPORT)

proc fail {message} {
  puts "flat_timing $::corner: FAIL, $message"
  exit 1
}

proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

foreach path [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC)] {
  if {![file exists $path]} {
    fail "no $path"
  }
}

# LIBRARIES AND NETLISTS
# One corner in this session, so that no other corner's delays reach it.
suppress_msg 1212
# Taps, fill and decap have no Liberty; any other cell without one is caught below.
suppress_msg 198
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] in $partition_cells} {
    lappend partitions [get_name $cell]
  }
}

# A cell that no Liberty file holds is linked as an empty box and cuts paths.
# Only taps, fill and decap may be left so.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend unlinked $name
    }
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no Liberty view: [lrange [lsort -unique $unlinked] 0 5]"
}
if {[llength $partitions] != 5} {
  fail "want four lanes and one merge partition under $top, found $partitions"
}

# PARASITICS
# The top's own nets, then each partition's nets under each instance.
if {$without_parasitics} {
  puts "flat_timing $corner: PARASITICS NOT READ, clocks ideal; this run is not the flat timing check"
} else {
  set spefs $::env(SPEFS)
  foreach level [concat $top $partition_cells] {
    if {![dict exists $spefs $level] || ![file exists [dict get $spefs $level]]} {
      fail "no parasitics of $level ([expr {[dict exists $spefs $level] ? [dict get $spefs $level] : "not given"}])"
    }
  }
  read_spef [dict get $spefs $top]
  foreach instance $partitions {
    read_spef -path $instance [dict get $spefs [get_property [get_cells $instance] ref_name]]
  }
  # A driver whose net has no load needs no parasitics.
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report: $annotation"
  }
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [has_load $pin]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
  }
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The top's SDC holds the clocks, port budgets and OCV. The SRAMs have only a
# typical view, read at every corner, so their cells get 10% more.
set ::env(SDC_MODE) $mode
read_sdc $::env(SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
if {!$without_parasitics} {
  set_propagated_clock [all_clocks]
}

# PARTITION EDGES
# A path crosses a partition edge when it runs from the registers and inputs
# of one owner (the top's own logic or a partition instance) to the registers
# and outputs of another. Each ordered pair is an edge group.
set owners [concat top $partitions]
set top_cells [lmap cell [get_cells *] {expr {[get_property $cell is_hierarchical] ? [continue] : $cell}}]
dict set starts top [concat $top_cells [all_inputs]]
dict set ends top [concat $top_cells [all_outputs]]
foreach instance $partitions {
  dict set starts $instance [get_cells $instance/*]
  dict set ends $instance [get_cells $instance/*]
}

# Every partition talks to the top both ways, and each lane's candidate
# channel runs straight to the merge partition and its ready back.
set expected {}
foreach instance $partitions {
  lappend expected [list top $instance] [list $instance top]
  if {$instance ne "u_merge"} {
    lappend expected [list $instance u_merge] [list u_merge $instance]
  }
}

close [open $report w]
set failed 0
puts [format "flat_timing %s, mode %s, stepping %s: worst slack (ps) per partition edge" $corner $mode $stepping]
puts [format "  %-20s %10s %10s" "edge" "setup" "hold"]
foreach from $owners {
  foreach to $owners {
    if {$from eq $to} {
      continue
    }
    set slacks {}
    set edge_failed 0
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from [dict get $starts $from] -to [dict get $ends $to] \
        -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        lappend slacks "none"
        continue
      }
      set slack [get_property $path slack]
      lappend slacks [format "%.1f" $slack]
      if {$slack < 0} {
        set edge_failed 1
      }
      sta::redirect_file_append_begin $report
      puts "$from -> $to, [expr {$delay eq "max" ? "setup" : "hold"}]"
      sta::report_path_end $path
      sta::redirect_file_end
    }
    if {$slacks eq {none none}} {
      if {[list $from $to] in $expected} {
        puts [format "  %-20s no timed path" "$from->$to"]
        incr failed
      }
      continue
    }
    puts [format "  %-20s %10s %10s" "$from->$to" {*}$slacks]
    incr failed $edge_failed
  }
}

set parasitics [expr {$without_parasitics ? "without parasitics, ideal clocks: NOT the flat timing check" : "with parasitics"}]
set verdict [expr {$failed == 0 ? "PASS" : "FAIL"}]
puts "flat_timing $corner $mode $stepping: $failed edges failing or without a path, $parasitics, $verdict (paths in $report)"
exit [expr {$verdict ne "PASS"}]
