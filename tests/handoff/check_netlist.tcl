set level $::env(LEVEL)
set name "check_netlist $level $::env(STEPPING)"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

read_db $::env(DATABASE)
set db_count {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr db_count [[$inst getMaster] getName]
}
set db_total [tcl::mathop::+ {*}[dict values $db_count]]

# NETLISTS
# Instances counted by master, from the statements of the level's module.
set keywords {module endmodule input output inout wire assign supply0 supply1 tri reg}
set figures {}
foreach netlist $::env(NETLISTS) {
  set count {}
  set modules {}
  set unread {}
  set file [open $netlist]
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*endmodule\s*$} $line]} {
      set statement ""
      continue
    }
    append statement " " $line
    if {![string match *\;* $line]} {
      continue
    }
    set word [lindex [regexp -inline {\S+} $statement] 0]
    if {$word eq "module"} {
      regexp {module\s+(\S+)} $statement -> module
      lappend modules $module
    } elseif {$word ni $keywords} {
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
        dict incr count $master
      } else {
        lappend unread [string range [string trim $statement] 0 80]
      }
    }
    set statement ""
  }
  close $file
  if {[llength $unread] > 0} {
    fail "[llength $unread] statements of $netlist not read: [lindex $unread 0]"
  }
  if {$modules ne [list $level]} {
    fail "$netlist holds modules {$modules}, want $level alone"
  }
  set total [expr {[dict size $count] ? [tcl::mathop::+ {*}[dict values $count]] : 0}]
  set faults {}
  foreach master [lsort -unique [concat [dict keys $count] [dict keys $db_count]]] {
    set in_netlist [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
    set in_database [expr {[dict exists $db_count $master] ? [dict get $db_count $master] : 0}]
    if {$in_netlist != $in_database} {
      lappend faults "$master $in_netlist, database $in_database"
    }
  }
  if {$total != $db_total || [llength $faults] > 0} {
    fail "[file tail $netlist] has $total instances, the database $db_total; by master: [lrange $faults 0 4]"
  }
  lappend figures "[file tail $netlist] $total"
}
puts "$name: PASS, instances as in the database ($db_total, every master's count): [join $figures {, }]"
