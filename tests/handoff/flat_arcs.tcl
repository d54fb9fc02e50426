# Prints the flat timing of the sampled ports of tests/handoff/check_liberty.py.
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(SAMPLES)

# write_timing_model times the outputs with no load outside the block, and
# holds the net's own wire and pins as they stand, so the outputs are unloaded
# here too. A load set after the SPEF is read is not timed right, so it comes
# first.
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

# The view's constraint arcs hold the data delay from an input switching at
# the clock edge, less the clock's arrival, plus the register's own setup or
# hold time, with no uncertainty.
set_clock_uncertainty 0 [all_clocks]
foreach entry $inputs {
  lassign $entry port clock
  set_input_delay 0 -clock $clock [get_ports $port]
}
puts "period [get_property [get_clocks clk] period]"

# The view holds no OCV derate, so the same ports are timed again without the
# SDC's derates, and the difference between the two passes is printed too.
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    unset_timing_derate
  }

  # INPUT CONSTRAINTS
  foreach entry $inputs {
    set port [lindex $entry 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1] {
          if {[get_property [get_property $end endpoint] is_port]} {
            continue
          }
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts "$pass input $port $edge $side [expr {$worst eq "" ? "none" : $worst}]"
      }
    }
  }

  # CLOCK TO OUTPUT
  # The arrival at the port and the load of the port's net inside the block.
  foreach entry $outputs {
    set port [lindex $entry 0]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1]
      if {[llength $ends] == 0} {
        puts "$pass output $port $edge none"
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set driver [get_property [lindex $points end-1] pin]
      with_output_to_variable text [list report_net -digits 4 [get_full_name [get_nets -of_objects $driver]]]
      set load none
      if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        set load [expr {$high eq "" ? $low : $high}]
      }
      puts "$pass output $port $edge [get_property [lindex $points end] arrival] $load"
    }
  }
}
