# PORT BUFFERS
# Every signal port but the clocks meets a buffer: an input drives buffers
# only, and an output is driven by a buffer. Synthesis and repair leave most
# ports so; a port that is left bare gets a buffer of its own at its pin here,
# to be legalized with the rest. Sourced in a session with a database.
proc is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(BUF|INV|HB)} [$master getName]] && [$master getType] eq "CORE"}]
}

# An input whose loads are all buffers, an output driven by a buffer, and an
# input that nothing reads count as buffered.
proc port_is_buffered {bterm} {
  set net [$bterm getNet]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load $loads {
      if {![is_buffer $load]} {
        return 0
      }
    }
    return 1
  }
  return [expr {$driver ne "" && [is_buffer $driver]}]
}

proc buffer_bare_ports {cell_name clock_ports} {
  set master [[ord::get_db] findMaster $cell_name]
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || [port_is_buffered $bterm]} {
      continue
    }
    set index [llength $buffered]
    set buffer [odb::dbInst_create [ord::get_db_block] $master "port_buffer_$index"]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    # The port keeps its net, which bears its name; the cells move to a new
    # net on the buffer's other side.
    set inner_net [odb::dbNet_create [ord::get_db_block] "port_net_$index"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    lappend buffered $name
  }
  puts "port buffers: [llength $buffered] bare ports buffered: [lrange $buffered 0 19]"
  return $buffered
}
