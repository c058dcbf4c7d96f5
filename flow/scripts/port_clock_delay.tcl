# Delay the clock of port registers that arrive early against their clock's mean
#
# Sourced by the repair stage's first round, after the SRAM clock step, once
# the extracted parasitics and the SDC are read. The port budgets count from
# each clock's mean register arrival, and the specification allows a port
# register 0.5 ns from it. The tree stage moves the sample-bus registers onto
# taps of their own (cts.tcl), but on Full pass 2's routed database sign-off
# found u_act/sample[0] 0.546 ns ahead of the mean at the slow corner (Full
# pass 4, run G). For each register of those ports, the step measures its clock pin against the mean
# arrival of its clock at the slow corner, and puts ECO_PORT_CLOCK_BUFFER
# cells in front of that pin alone, one at a time, until it is less than
# ECO_PORT_CLOCK_TARGET ns ahead or ECO_PORT_CLOCK_STAGES buffers stand
# there. A register that arrives late is only reported. The new nets have no
# parasitics until the stage extracts them again, so the figures after the
# step are estimates.

set port_corner slow
if {$port_corner ni $::env(CORNERS)} {
  error "eco: no $port_corner corner to measure the port registers at"
}

# Clock pins of the registers on the balanced ports, by name
# The ports are those whose registers the tree stage balances
# (PORT_BALANCE_PORTS). get_fanin to every output port at once stopped the
# session with a segmentation fault on Full pass 2's routed database.
proc port_register_clock_pins {register_arrival} {
  set cells {}
  foreach pattern $::env(PORT_BALANCE_PORTS) {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[dict exists $register_arrival [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

if {[info procs register_clock_arrivals] eq ""} {
  error "eco: the port clock step needs the SRAM clock step's register_clock_arrivals"
}
set register_arrival [register_clock_arrivals $port_corner]
set port_pins [port_register_clock_pins $register_arrival]
if {[llength $port_pins] == 0} {
  error "eco: no port register found to measure"
}
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name $port_corner]
}
set port_delays 0
set late 0
foreach pin_name $port_pins {
  lassign [dict get $register_arrival $pin_name] clock arrival
  set mean [dict get $means $clock]
  set start [expr {$arrival - $mean}]
  if {$start > $::env(ECO_PORT_CLOCK_TARGET)} {
    incr late
    puts [format "eco: %s %+.3f ns from the mean of %s at the %s corner, late; left as it is" \
      $pin_name $start $clock $port_corner]
    continue
  }
  set offset $start
  set stages 0
  while {$offset < -$::env(ECO_PORT_CLOCK_TARGET) && $stages < $::env(ECO_PORT_CLOCK_STAGES)} {
    set label "[regsub -all {[^A-Za-z0-9]} $pin_name _]_delay$stages"
    insert_buffer -buffer_cell $::env(ECO_PORT_CLOCK_BUFFER) -load_pins [get_pins $pin_name] \
      -buffer_name $label -net_name ${label}_net
    incr stages
    incr port_delays
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set offset [expr {[sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex $edge] $clock $port_corner]] - $mean}]
  }
  if {$stages > 0} {
    puts [format "eco: %s %+.3f ns from the mean of %s at the %s corner, %d buffers, %+.3f ns after (estimate)" \
      $pin_name $start $clock $port_corner $stages $offset]
  }
}
puts "eco: [llength $port_pins] port registers, $port_delays clock buffers put in front of early ones, $late late beyond [format %.2f $::env(ECO_PORT_CLOCK_TARGET)] ns"
