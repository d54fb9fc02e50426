set level $::env(LEVEL)
set lef $::env(LEF)
set name "check_lef $level $::env(STEPPING)"

proc fail {message} {
  puts "$::name: FAIL, $message"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value origin} {
  return [format %.3f [expr {double($value - $origin) / $::dbu}]]
}

proc grow {boxes key x0 y0 x1 y1} {
  if {[dict exists $boxes $key]} {
    lassign [dict get $boxes $key] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  dict set boxes $key [list $x0 $y0 $x1 $y1]
  return $boxes
}

# ABSTRACT
# Per pin, its direction and the bounding box of its shapes on each layer,
# and the layers that carry obstructions.
set macro ""
set size ""
set lef_direction {}
set lef_boxes {}
set lef_obstructions {}
set section ""
set unread {}
set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [format "%.3f %.3f" $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set lef_direction $pin $direction
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section eq "obs"} {
      dict set lef_obstructions $layer 0
    }
  } elseif {$section ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      set lef_boxes [grow $lef_boxes [list $pin $layer] $x0 $y0 $x1 $y1]
    } else {
      dict incr lef_obstructions $layer
    }
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $section eq "pin" && $ended eq $pin} {
    set section ""
  } elseif {![regexp {^\s*(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|USE|SHAPE|PORT|PROPERTY)\y|^\s*$} $line]} {
    lappend unread [string trim $line]
  }
}
close $file
if {[llength $unread] > 0} {
  fail "[llength $unread] lines of $lef not read: [lrange $unread 0 2]"
}
if {$macro ne $level} {
  fail "$lef holds macro '$macro', not $level"
}

# DATABASE
set db_size [format "%.3f %.3f" [microns [$die xMax] [$die xMin]] [microns [$die yMax] [$die yMin]]]
set db_direction {}
set db_boxes {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  dict set db_direction $pin [$bterm getIoType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set db_boxes [grow $db_boxes [list $pin $layer] \
        [microns [$box xMin] [$die xMin]] [microns [$box yMin] [$die yMin]] \
        [microns [$box xMax] [$die xMin]] [microns [$box yMax] [$die yMin]]]
    }
  }
}

# Layers that the block occupies: its signal and supply wires, its own pins,
# and the pins and obstructions of the cells and macros placed in it.
set occupied {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set occupied [$layer getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set occupied [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach key [dict keys $db_boxes] {
  dict set occupied [lindex $key 1] 1
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
  foreach box [$master getObstructions] {
    dict set occupied [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set occupied [[$box getTechLayer] getName] 1
      }
    }
  }
}
# Cut layers are not written as obstructions; the metal on each side is.
set db_obstructions {}
foreach layer [lsort [dict keys $occupied]] {
  if {[[$tech findLayer $layer] getType] ne "CUT"} {
    lappend db_obstructions $layer
  }
}

# COMPARE
set faults {}
if {$size ne $db_size} {
  lappend faults "size $size, database $db_size"
}
set lef_pins [lsort [dict keys $lef_direction]]
set db_pins [lsort [dict keys $db_direction]]
foreach pin $db_pins {
  if {$pin ni $lef_pins} {
    lappend faults "pin $pin missing"
  } elseif {[dict get $lef_direction $pin] ne [dict get $db_direction $pin]} {
    lappend faults "pin $pin [dict get $lef_direction $pin], database [dict get $db_direction $pin]"
  }
}
foreach pin $lef_pins {
  if {$pin ni $db_pins} {
    lappend faults "pin $pin not in the database"
  }
}
foreach key [lsort -unique [concat [dict keys $lef_boxes] [dict keys $db_boxes]]] {
  lassign $key pin layer
  if {![dict exists $lef_boxes $key]} {
    lappend faults "pin $pin has no shape on $layer"
  } elseif {![dict exists $db_boxes $key]} {
    lappend faults "pin $pin has a shape on $layer, the database none"
  } else {
    foreach a [dict get $lef_boxes $key] b [dict get $db_boxes $key] {
      if {abs($a - $b) > 0.0005} {
        lappend faults "pin $pin on $layer at {[dict get $lef_boxes $key]}, database {[dict get $db_boxes $key]}"
        break
      }
    }
  }
}
set lef_layers [lsort [dict keys $lef_obstructions]]
if {$lef_layers ne $db_obstructions} {
  lappend faults "obstructions on {$lef_layers}, the database occupies {$db_obstructions}"
}
dict for {layer count} $lef_obstructions {
  if {$count == 0} {
    lappend faults "obstruction layer $layer has no rectangle"
  }
}

set shapes [dict size $db_boxes]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] differences from the database, the first: [lindex $faults 0]"
}
puts "$name: PASS, size $size um, [llength $db_pins] pins with direction and $shapes layer bounding boxes as in the database, obstructions on [llength $lef_layers] layers ($lef_layers) as it occupies"
