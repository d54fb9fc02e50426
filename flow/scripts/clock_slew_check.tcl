set report $::env(REPORT)
set name $::env(NAME)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set session [file join [file dirname [info script]] clock_slew_corner.tcl]
set limit 100
set corners {SS TT FF}
set modes {func shift}

file mkdir [file dirname $report]
set out [open $report w]
puts $out "clock_slew $name: $::env(DB) with $::env(SPEF), limit $limit ps\n"
close $out

proc note {text} {
  set out [open $::report a]
  puts $out $text
  close $out
}

# ONE SESSION A CORNER AND MODE
# Each session appends its worst pins to the report and ends its log on a result line.
# A session without that line, or a corner without libraries, fails the check.
set failed 0
set runs 0
set worst -1.0
set worst_at ""
foreach corner $corners {
  set over_pins {}
  foreach mode $modes {
    set log [file rootname $report]_${corner}_$mode.log
    if {![info exists ::env(LIBS_$corner)]} {
      set line "clock_slew $corner $mode: FAIL, no Liberty files given for $corner"
      note "$corner $mode: FAIL, no Liberty files given for $corner\n"
    } else {
      set ::env(CORNER) $corner
      set ::env(MODE) $mode
      set ::env(LIBS) $::env(LIBS_$corner)
      catch {exec $openroad -threads $threads -no_init -no_splash -exit $session >& $log}
      set text [read [set handle [open $log]]]
      close $handle
      set line [lindex [regexp -all -inline -line "^clock_slew $corner $mode: .*$" $text] end]
      if {$line eq ""} {
        set line "clock_slew $corner $mode: FAIL, the session gave no result (log $log)"
        note "$corner $mode: FAIL, the session gave no result (log $log)\n"
      }
      foreach {- pin} [regexp -all -inline -line {^over \S+ (\S+)$} $text] {
        if {$pin ni $over_pins} {
          lappend over_pins $pin
        }
      }
    }
    puts $line
    if {[regexp {: \d+ clock pins, worst ([0-9.]+) ps at (\S+), \d+ over \d+ ps, (PASS|FAIL)$} $line -> slew pin verdict]} {
      incr runs
      if {$slew > $worst} {
        set worst $slew
        set worst_at "$pin ($corner $mode)"
      }
      if {$verdict ne "PASS"} {
        set failed 1
      }
    } else {
      set failed 1
    }
  }
  lappend over_counts "[llength $over_pins] at $corner"
}

# SUMMARY
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set figure [expr {$worst < 0 ? "no slew read" : [format "worst %.1f ps at %s" $worst $worst_at]}]
set line [format "clock_slew %s: %s, clock pins over %d ps: %s, %d of %d corner and mode runs, %s" \
  $name $figure $limit [join $over_counts ", "] $runs [expr {[llength $corners] * [llength $modes]}] $verdict]
note $line
puts "$line (report $report)"
exit $failed
