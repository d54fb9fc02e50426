set edit_limit 4.0
set move_limit 5.0
set start_path $::env(START)
set eco_path $::env(ECO)
foreach path [list $start_path $eco_path] {
  if {![file exists $path]} {
    puts "eco_size: FAIL, no database $path"
    exit 1
  }
}

# INSTANCES
# {name {master x y orientation}} of every instance but taps, fill and decap,
# which an ECO removes and inserts again under new names.
proc instances {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
set start [instances $start_path]
set eco [instances $eco_path]
if {[dict size $start] == 0} {
  puts "eco_size: FAIL, no instances in $start_path"
  exit 1
}

# CHANGES
# A resized cell that also moved counts in both figures.
set added 0
set resized 0
set moved 0
set removed 0
dict for {name place} $eco {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] start_master start_x start_y start_orient
  lassign $place master x y orient
  if {$master ne $start_master} {
    incr resized
  }
  if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
    incr moved
  }
}
dict for {name place} $start {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

set total [dict size $start]
set edit_share [expr {100.0 * ($added + $resized) / $total}]
set move_share [expr {100.0 * $moved / $total}]
set edit_verdict [expr {$edit_share <= $edit_limit ? "PASS" : "FAIL"}]
set move_verdict [expr {$move_share <= $move_limit ? "PASS" : "FAIL"}]
puts "eco_size: $eco_path against $start_path, $total start instances, $removed removed"
puts [format "eco_size added or resized: %d + %d = %.2f%%, limit %.0f%%, %s" $added $resized $edit_share $edit_limit $edit_verdict]
puts [format "eco_size moved: %d = %.2f%%, limit %.0f%%, %s" $moved $move_share $move_limit $move_verdict]
exit [expr {$edit_verdict ne "PASS" || $move_verdict ne "PASS"}]
