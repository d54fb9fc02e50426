# SCAN FLOP SWAP
# Every flop but the synchronizers' becomes an SDFH of the same drive and
# flavour, with SE on scan_en. SDFH has QN only, so the chains invert at every
# stage. SI stays open until scan_stitch.tcl orders the chains after global
# placement. A flop keeps the floorplan's region. Sourced after link_design,
# with BUILD_DIR set.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set channel [open $::env(BUILD_DIR)/1_synth.synchronizers]
  set plain [dict create]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set plain $name 0
    }
  }
  close $channel

  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_swap: [$block getName] has no scan_en port"
  }
  set scan_enable [$scan_enable getNet]

  # The database escapes brackets in names, as in g_lane\[0\].u_fifo; the list does not.
  set swapped 0
  foreach inst [$block getInsts] {
    set db_name [$inst getName]
    set name [string map {\\ ""} $db_name]
    set master [[$inst getMaster] getName]
    if {[dict exists $plain $name]} {
      dict incr plain $name
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
      error "scan_swap: $name is a $master, which has no scan twin"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $db_name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  dict for {name found} $plain {
    if {!$found} {
      error "scan_swap: synchronizer flop $name is not in the design"
    }
  }
  puts "scan_swap: $swapped scan flops, [dict size $plain] synchronizer flops left plain"
}

scan_swap
