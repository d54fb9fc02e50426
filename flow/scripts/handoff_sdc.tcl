set level $::env(LEVEL)
set mode $::env(MODE)
set output $::env(OUTPUT)

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# MODE SDC
# The level's SDC as sign-off reads it: one mode and the slow corner, clocks
# propagated on the extracted parasitics, so that the port budgets stand
# against the registers' mean clock arrival as a reference pin. write_sdc
# gives plain commands, which need no helper procedures to read.
if {$mode ne "views"} {
  set ::env(SIGNOFF_MODE) $mode
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -digits 3 $output

  # The slack that the written SDC must give again (tests/handoff/check_sdc.tcl).
  set figures {}
  foreach side {max min} {
    lappend figures [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  set channel [open $::env(FIGURES) w]
  puts $channel $figures
  close $channel
  puts "$output: mode $mode at SS, setup WNS and TNS, hold WNS and TNS (ps): $figures"
  exit
}

# VIEW SDC
# The flow's own mode with ideal clocks, as flow/scripts/views.tcl reads a
# partition's SDC, but without the driving cell on the clock ports, which
# write_timing_model would count into every arc. The top's SDC drives every
# input, so those lines are left out of the written copy.
read_sdc $::env(SDC)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set raw $output.raw
write_sdc -digits 3 $raw
set input [open $raw]
set channel [open $output w]
set dropped {}
while {[gets $input line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    lappend dropped $port
    continue
  }
  puts $channel $line
}
close $input
close $channel
file delete $raw
if {[lsort $dropped] ne [lsort $clock_ports]} {
  error "driving cells left out on {$dropped}, want every clock port {$clock_ports}"
}
puts "$output: flow mode, ideal clocks, no driving cell on $clock_ports"
