set limit 28.0
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "slvt_share: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CELLS BY THRESHOLD VOLTAGE
# ASAP7 names the flavour at the end of the master (_R, _L, _SL). Macros,
# partitions, taps, fill and decap are not counted.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  puts "slvt_share: FAIL, [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "slvt_share: FAIL, no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share %s: %d SLVT of %d cells (RVT %d, LVT %d) = %.1f%%, limit %.0f%%, %s (%s)" \
  [$block getName] [dict get $counts SL] $cells [dict get $counts R] [dict get $counts L] $share $limit $verdict $database]
exit [expr {$verdict ne "PASS"}]
