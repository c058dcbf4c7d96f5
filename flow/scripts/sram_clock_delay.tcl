# Delay the SRAM clock pins that arrive early against their registers
#
# Sourced by the repair stage once the extracted parasitics and the SDC are
# read. The tree stage balanced each SRAM clock pin against the registers that
# exchange data with it (within -0.13 to +0.15 ns on estimates, Detailed
# route 2), but on the routed wires with the slow corner's rules the pins came
# 0.54 to 0.88 ns ahead of those registers (Full pass 3, run B). For each pin
# in use, the step measures that offset at the slow corner as the clock-tree
# check does, and puts clock buffers in front of the pin, one at a time, until
# the pin is less than ECO_SRAM_CLOCK_TARGET ns ahead or ECO_SRAM_CLOCK_STAGES
# buffers stand there. The added buffers' nets have no parasitics until the
# stage extracts them again, so the step's own figures are estimates.

# Offset of one SRAM clock pin from the mean arrival of its port's registers
# Returns {} for a port without a clock or without registers. The tree stage
# selects a port's registers in the same way (port_registers in cts.tcl),
# left as it is so that the tree stage's inputs do not change, and the
# clock-tree check keeps a copy of its own, apart from the flow it judges.
proc sram_clock_offset {name port corner register_arrival} {
  # Bring the arrivals up to date after the last inserted buffer
  sta::worst_slack_cmd max
  set clock_pin [get_pins $name/clk$port]
  set vertex [lindex [$clock_pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set arrivals [::clock_arrival::at_vertex $vertex $edge]
  if {[dict size $arrivals] != 1} {
    return {}
  }
  set clock [lindex [dict keys $arrivals] 0]
  set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
  set inputs [get_pins -quiet [list $name/addr$port* $name/din$port* $name/csb$port $name/web$port $name/wmask$port*]]
  set outputs [get_pins -quiet $name/dout$port*]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set values {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $register_arrival $pin_name]} {
        lassign [dict get $register_arrival $pin_name] owner value
        if {$owner eq $clock} {
          lappend values $value
        }
      }
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [expr {$arrival - [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock-pin arrivals at one corner, by pin name
proc register_clock_arrivals {corner} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] [list $clock [sta::time_sta_ui [dict get $corners $corner]]]
    }
  }
  return $arrivals
}

# Where a delay buffer goes in front of an SRAM clock pin
# The tree stage drives each SRAM clock pin through a buffer of its own at the
# pin's tap. Two of those pins (u_sum1 and u_sum2 clk0) sit low on an edge
# that faces a channel without rows, so a buffer inserted at the pin itself
# was legalized 415 um away and drove that whole wire, and the SRAM read 0.755
# ns of hold at the slow corner after the repair stage's first round, where
# the step had estimated the pin on time (Full pass 4, run F). The
# buffers go at the input of the pin's own driver when that driver is a
# buffer that drives this pin alone (antenna diodes aside), and at the pin
# otherwise.
proc sram_delay_pin {name port} {
  set pin [get_pins $name/clk$port]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match *diode* [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]]} {
      lappend loads $load
    }
  }
  if {[llength $drivers] == 1 && [llength $loads] == 1} {
    set driver [get_cells -of_objects $drivers]
    set cell [get_lib_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $driver -filter "direction == input"]
    if {[get_property $cell is_buffer] && [llength $inputs] == 1} {
      return $inputs
    }
  }
  return $pin
}

set sram_corner slow
if {$sram_corner ni $::env(CORNERS)} {
  error "eco: no $sram_corner corner to balance the SRAM clock pins at"
}
set register_arrival [register_clock_arrivals $sram_corner]
set sram_delays 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach port {0 1} {
    set offset [sram_clock_offset $name $port $sram_corner $register_arrival]
    if {$offset eq ""} {
      continue
    }
    set start $offset
    set stages 0
    while {$offset < -$::env(ECO_SRAM_CLOCK_TARGET) && $stages < $::env(ECO_SRAM_CLOCK_STAGES)} {
      set label "[string map {/ _} $name]_clk${port}_delay$stages"
      insert_buffer -buffer_cell $::env(ECO_SRAM_CLOCK_BUFFER) -load_pins [sram_delay_pin $name $port] \
        -buffer_name $label -net_name ${label}_net
      incr stages
      incr sram_delays
      set offset [sram_clock_offset $name $port $sram_corner $register_arrival]
    }
    puts [format "eco: %s/clk%s %+.3f ns from its registers at the %s corner, %d buffers, %+.3f ns after (estimate)" \
      $name $port $start $sram_corner $stages $offset]
  }
}
puts "eco: $sram_delays clock buffers put in front of SRAM clock pins"
