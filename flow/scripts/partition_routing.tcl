# PARTITIONS FOR THE GLOBAL ROUTER
# A partition's abstract obstructs M6 in bands that leave every third track
# open. The global router takes off whole tracks, and the spacing to wide
# metal, around each obstruction, so it reads those bands as a fully blocked
# layer. For global routing each partition stands on a copy of its abstract
# without M6 shapes, named <partition>_routing, and a region adjustment takes
# two thirds of M6 over it. The detailed router and the database on disk see
# the abstract as it is.

proc router_lef {lef copy} {
  set input [open $lef]
  set output [open $copy w]
  set layer ""
  set macro ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro] || ($macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line])} {
      set line [string map [list $macro ${macro}_routing] $line]
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        continue
      }
    } elseif {[regexp {^\s*(PORT|OBS|END)\s*$} $line]} {
      set layer ""
    } elseif {$layer eq "M6" && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

# The timing view under the copy's name, so that the copy keeps its timing.
proc router_lib {lib copy} {
  set input [open $lib]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(library|cell)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set line [regsub {\(\s*"?[^")]+"?\s*\)} $line "(${name}_routing)"]
    }
    puts $output $line
  }
  close $input
  close $output
}

# Reads the copies of every partition view in lefs (and in libs, corner by
# corner, when given) into folder.
proc read_router_views {folder lefs {corner_libs {}}} {
  foreach lef $lefs {
    if {[string match */views/*.lef $lef]} {
      set copy $folder/[file rootname [file tail $lef]]_routing.lef
      router_lef $lef $copy
      read_lef $copy
    }
  }
  foreach {corner libs} $corner_libs {
    foreach lib $libs {
      if {[string match */views/*.lib $lib]} {
        set copy $folder/[file rootname [file tail $lib]]_routing.lib
        router_lib $lib $copy
        read_liberty -corner $corner $copy
      }
    }
  }
}

# Puts every partition on its copy (to routing) or back on its abstract.
proc swap_partitions {block to} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {$to eq "routing" && ![string match *_routing $name]} {
      $inst swapMaster [[ord::get_db] findMaster ${name}_routing]
      set box [$inst getBBox]
      set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      set_global_routing_region_adjustment $region -layer M6 -adjustment 0.67
    } elseif {$to eq "abstract" && [string match *_routing $name]} {
      $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-8]]
    }
  }
}
