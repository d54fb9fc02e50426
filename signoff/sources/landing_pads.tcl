# The top's V67 cuts on each partition, in the partition's own coordinates:
# PADS=build/sources/pads.tsv openroad -exit signoff/sources/landing_pads.tcl
read_db build/vse/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PADS) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getTechVia] eq "NULL" || [[$box getTechVia] getName] ne "VIA67"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
          puts $out [join [list [$inst getName] [[$inst getMaster] getName] $net_name \
            [expr {($x - $origin_x) / double($dbu)}] [expr {($y - $origin_y) / double($dbu)}]] "\t"]
        }
      }
    }
  }
}
close $out
