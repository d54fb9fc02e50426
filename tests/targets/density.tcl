set database $::env(DATABASE)
set windows [expr {[info exists ::env(WINDOWS)] ? $::env(WINDOWS) : ""}]
set grid [expr {[info exists ::env(GRID)] ? $::env(GRID) : "4 4"}]
if {![file exists $database]} {
  puts "density: FAIL, no database $database"
  exit 1
}
if {[llength $windows] % 5 != 0 || [llength $grid] != 2} {
  puts "density: FAIL, WINDOWS must be name x0 y0 x1 y1 in um, repeated, and GRID columns rows"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FREE SITES AND CELLS
# Rows are cut around every macro and partition with its halo, so the row area
# in a window is its free site area. Taps, and hard blockages, take sites that
# no cell can use.
proc clip {box window} {
  lassign $window x0 y0 x1 y1
  set dx [expr {min([lindex $box 2], $x1) - max([lindex $box 0], $x0)}]
  set dy [expr {min([lindex $box 3], $y1) - max([lindex $box 1], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc overlap_box {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows [lmap row [$block getRows] {corners [$row getBBox]}]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [corners [$blockage getBBox]]
  }
}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [corners [$inst getBBox]]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $box
  } else {
    # A module is the first two levels of the cell's hierarchical name.
    set path [lrange [split [string map {\\ ""} [$inst getName]] /] 0 end-1]
    lappend cells [list $box [expr {[llength $path] > 0 ? [join [lrange $path 0 1] /] : "(top)"}]]
  }
}

# Cell area, free area and cell area by module of one window, in dbu.
proc measure {window} {
  set free 0.0
  foreach row $::rows {
    set area [clip $row $window]
    if {$area == 0} {
      continue
    }
    set free [expr {$free + $area}]
    foreach blockage $::blocked {
      set free [expr {$free - [clip [overlap_box $row $window] $blockage]}]
    }
  }
  foreach tap $::taps {
    set free [expr {$free - [clip $tap $window]}]
  }
  set used 0.0
  set modules {}
  foreach cell $::cells {
    lassign $cell box module
    set area [clip $box $window]
    if {$area > 0} {
      set used [expr {$used + $area}]
      dict set modules $module [expr {[dict exists $modules $module] ? [dict get $modules $module] + $area : $area}]
    }
  }
  return [list $used $free $modules]
}

proc um2 {area} {
  return [expr {$area / $::dbu / $::dbu}]
}

# NAMED WINDOWS
# A window must lie in the core; one off it, or without free sites, fails.
set failed 0
foreach {name x0 y0 x1 y1} $windows {
  set window [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  lassign $window low_x low_y high_x high_y
  if {$low_x >= $high_x || $low_y >= $high_y || $low_x < [$core xMin] || $low_y < [$core yMin] \
      || $high_x > [$core xMax] || $high_y > [$core yMax]} {
    puts [format "density %s: FAIL, window %s %s %s %s um is not inside the core %.3f %.3f %.3f %.3f um" $name $x0 $y0 $x1 $y1 \
      [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    incr failed
    continue
  }
  lassign [measure $window] used free modules
  if {$free <= 0} {
    puts "density $name: FAIL, window $x0 $y0 $x1 $y1 um holds no free sites"
    incr failed
    continue
  }
  puts [format "density %s: %.1f um2 of cells over %.1f um2 of free sites = %.1f%% (%s %s %s %s um, %s)" \
    $name [um2 $used] [um2 $free] [expr {100.0 * $used / $free}] $x0 $y0 $x1 $y1 $database]
  set others 0.0
  foreach {module area} [lsort -stride 2 -index 1 -real -decreasing $modules] {
    if {$area < 0.01 * $used} {
      set others [expr {$others + $area}]
      continue
    }
    puts [format "  %-32s %8.1f um2 %5.1f%%" $module [um2 $area] [expr {100.0 * $area / $used}]]
  }
  if {$others > 0} {
    puts [format "  %-32s %8.1f um2 %5.1f%%" "others, under 1% each" [um2 $others] [expr {100.0 * $others / $used}]]
  }
}

# GRID
# Density of each window of a grid over the core, north row first; a window
# with no free sites, such as one over a macro, shows as a dash.
lassign $grid columns rows_count
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows_count}]
puts [format "density grid %d x %d of %.2f x %.2f um windows (%s)" $columns $rows_count [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $database]
for {set row [expr {$rows_count - 1}]} {$row >= 0} {incr row -1} {
  set low_y [expr {[$core yMin] + $row * $step_y}]
  set line [format "  y %6.1f-%6.1f" [expr {$low_y / $dbu}] [expr {($low_y + $step_y) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set low_x [expr {[$core xMin] + $column * $step_x}]
    lassign [measure [list $low_x $low_y [expr {$low_x + $step_x}] [expr {$low_y + $step_y}]]] used free
    append line [expr {$free > 0 ? [format " %4.0f%%" [expr {100.0 * $used / $free}]] : "     -"}]
  }
  puts $line
}

if {$failed > 0} {
  puts "density: FAIL, $failed of [expr {[llength $windows] / 5}] windows not measured ($database)"
  exit 1
}
