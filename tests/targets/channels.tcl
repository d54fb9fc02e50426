set limit 12.0
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "channels: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {vse_lane vse_merge}} {
    lappend partitions $inst
  }
}
set lanes [llength [lsearch -all [lmap inst $partitions {[$inst getMaster] getName}] vse_lane]]
if {$lanes != 4 || [llength $partitions] != 5} {
  puts "channels: FAIL, want 4 lanes and 1 merge partition in $database, found $lanes of [llength $partitions]"
  exit 1
}

# CHANNELS
# Two partitions are neighbours when their spans overlap on one axis and no
# third partition stands between them on the other; the channel is the gap
# along that other axis.
proc span {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
}

proc overlap {a b axis} {
  lassign [span $a $axis] a_low a_high
  lassign [span $b $axis] b_low b_high
  return [expr {min($a_high, $b_high) - max($a_low, $b_low)}]
}

proc between {a b axis across} {
  lassign [span $a $axis] a_low a_high
  lassign [span $b $axis] b_low b_high
  set low [expr {min($a_high, $b_high)}]
  set high [expr {max($a_low, $b_low)}]
  foreach other $::partitions {
    lassign [span $other $axis] low_other high_other
    if {$other ni [list $a $b] && $low_other < $high && $high_other > $low && [overlap $a $other $across] > 0} {
      return 1
    }
  }
  return 0
}

set channels {}
set failed 0
set unpaired [lmap inst $partitions {$inst getName}]
foreach a $partitions {
  foreach b $partitions {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    foreach {axis across} {x y y x} {
      if {[overlap $a $b $across] <= 0 || [between $a $b $axis $across]} {
        continue
      }
      set gap [expr {-double([overlap $a $b $axis]) / $dbu}]
      set ok [expr {$gap >= 0 && $gap <= $limit}]
      puts [format "  %-8s %-8s %s gap %6.2f um %s" [$a getName] [$b getName] $axis $gap [expr {$ok ? "" : "over the limit or overlapping"}]]
      lappend channels $gap
      incr failed [expr {!$ok}]
      set unpaired [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $unpaired [$a getName]] [$b getName]]
    }
  }
}
if {[llength $unpaired] > 0} {
  puts "channels: FAIL, partitions with no neighbour: $unpaired"
  exit 1
}

set verdict [expr {$failed == 0 ? "PASS" : "FAIL"}]
puts [format "channels: %d between partitions, widest %.2f um, narrowest %.2f um, limit %.0f um, %s (%s)" \
  [llength $channels] [tcl::mathfunc::max {*}$channels] [tcl::mathfunc::min {*}$channels] $limit $verdict $database]
exit [expr {$verdict ne "PASS"}]
