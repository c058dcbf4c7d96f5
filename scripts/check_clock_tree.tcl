# Clock tree check

set failures 0
set mode $::env(CLOCK_CHECK_MODE)
set corner $::env(CLOCK_CHECK_CORNER)
puts "clock-tree: $mode mode, $corner corner"

# Print a failure and count it
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Stop with the summary line
proc finish {} {
  if {$::failures} {
    puts "clock-tree: FAIL ($::failures failures)"
    exit 1
  }
  puts "clock-tree: PASS"
  exit 0
}

# Check the inputs
set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
set library_key "[string toupper $corner]_LIB_FILES"
if {$corner ni $::env(CORNERS) || ![info exists ::env($library_key)]} {
  fail "no libraries for corner $corner (corners: $::env(CORNERS))"
  finish
}
foreach file [concat $::env(CLOCK_CHECK_DB) $::env(CLOCK_CHECK_SDC) $::env($library_key) $spef] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {$failures} {
  finish
}

# Load one corner only
# With several corners loaded, the arrivals of one corner take paths of the other.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::env(CORNERS) $corner
read_corner_libraries
read_db $::env(CLOCK_CHECK_DB)
set block [ord::get_db_block]
puts "clock-tree: database $::env(CLOCK_CHECK_DB)"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]
puts "clock-tree: constraints $::env(CLOCK_CHECK_SDC)"

# Read or estimate the parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "clock-tree: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clock-tree: parasitics estimated from placement, no SPEF given"
}

# Measure every register clock pin
# The arrival is midway between early and late at the register's active edge,
# as in the port budgets. Clock gates and macros are left out.
puts "clock-tree: measuring register arrivals"
set macro_names [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macro_names]
set register_arrival [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set register_arrival [get_full_name $pin] [list $clock [sta::time_sta_ui [dict get $corners $corner]] $pin]
  }
}

# Check that every leaf net has wire parasitics
# A SPEF without the clock nets would time the tree on pin loads alone.
set scene [sta::cmd_scene]
set leaf_nets [dict create]
dict for {name entry} $register_arrival {
  dict set leaf_nets [get_full_name [get_nets -of_objects [lindex $entry 2]]] [get_nets -of_objects [lindex $entry 2]]
}
set bare_nets {}
dict for {name net} $leaf_nets {
  if {[$net wire_capacitance $scene max] <= 0.0} {
    lappend bare_nets $name
  }
}
if {[llength $bare_nets]} {
  fail "[llength $bare_nets] of [dict size $leaf_nets] clock leaf nets have no wire capacitance, for example [lindex $bare_nets 0]"
}

# Give the count, minimum, mean and maximum of a list
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [tcl::mathfunc::max {*}$values]]
}

# Report insertion delay per clock
puts "\nInsertion delay (ns)\n"
puts [format "%-10s %9s %8s %8s %8s" clock registers min mean max]
set clock_mean [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  dict for {pin entry} $register_arrival {
    lassign $entry owner arrival
    if {$owner eq $name} {
      lappend values $arrival
    }
  }
  lassign [spread $values] count minimum mean maximum
  if {$count == 0} {
    fail "clock $name reaches no register"
    continue
  }
  dict set clock_mean $name $mean
  puts [format "%-10s %9d %8.3f %8.3f %8.3f" $name $count $minimum $mean $maximum]
}

# List the registers whose clock pins are in a list of cells
proc register_entries {cells} {
  set entries {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $::register_arrival $name]} {
        lappend entries [list $name {*}[lrange [dict get $::register_arrival $name] 0 1]]
      }
    }
  }
  return $entries
}

# Group the port registers by bus
# A register belongs to an input bus when the bus reaches its D or SCD pin,
# and to an output bus when its output reaches the bus.
puts "clock-tree: tracing the port registers"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [get_ports $name]
  set bus [regsub {\[[0-9]+\]$} $name {}]
  if {[get_property $port direction] eq "input"} {
    set cells {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[regexp {/(D|SCD)$} [get_full_name $pin]]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach entry [register_entries $cells] {
    lassign $entry pin clock arrival
    dict set groups $clock $bus $pin $arrival
  }
}

# Report the port registers against their clock's mean
puts "\nPort registers (ns, deviation from the clock's mean register arrival)\n"
puts [format "%-10s %-12s %9s %8s %8s %8s %9s %9s" clock bus registers min mean max "mean dev" "worst dev"]
foreach clock [lsort [dict keys $groups]] {
  if {![dict exists $clock_mean $clock]} {
    continue
  }
  set reference [dict get $clock_mean $clock]
  foreach bus [lsort [dict keys [dict get $groups $clock]]] {
    set values [dict values [dict get $groups $clock $bus]]
    lassign [spread $values] count minimum mean maximum
    set worst [expr {abs($minimum - $reference) > abs($maximum - $reference) ? $minimum - $reference : $maximum - $reference}]
    puts [format "%-10s %-12s %9d %8.3f %8.3f %8.3f %+9.3f %+9.3f" $clock $bus $count $minimum $mean $maximum \
      [expr {$mean - $reference}] $worst]
  }
}

# Compare each SRAM clock pin with the registers on its port
# Port 1 of the capture SRAMs is tied off, so a port counts as in use when its
# clock pin carries a clock. The limit holds at every corner.
set window $::env(CLOCK_CHECK_SRAM_WINDOW)
puts "clock-tree: tracing the SRAM ports"
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_CHECK_SRAM)} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] == 0} {
  fail "no instance of $::env(CLOCK_CHECK_SRAM)"
}
set sram_rows {}
set pins_in_use 0
foreach name [lsort $srams] {
  foreach port {0 1} {
    set clock_pin [get_pins $name/clk$port]
    set vertex [lindex [$clock_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set arrivals [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex $vertex $edge]}]
    set inputs [get_pins -quiet [list $name/addr$port* $name/din$port* $name/csb$port $name/web$port $name/wmask$port*]]
    set outputs [get_pins -quiet $name/dout$port*]
    set cells {}
    if {[llength $inputs]} {
      lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
    }
    set registers [register_entries [lsort -unique $cells]]
    if {[dict size $arrivals] == 0} {
      if {[llength $registers]} {
        fail "$name/clk$port has no clock arrival, but [llength $registers] registers use port $port"
      }
      lappend sram_rows [format "%-24s %-10s %s" $name/clk$port - "no clock, no registers: port tied off"]
      continue
    }
    incr pins_in_use
    if {[dict size $arrivals] > 1} {
      fail "$name/clk$port carries more than one clock: [dict keys $arrivals]"
      continue
    }
    set clock [lindex [dict keys $arrivals] 0]
    set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
    set values {}
    foreach entry $registers {
      lassign $entry pin owner value
      if {$owner eq $clock} {
        lappend values $value
      }
    }
    lassign [spread $values] count minimum mean maximum
    if {$count == 0} {
      fail "no $clock register exchanges data with $name port $port"
      continue
    }
    set difference [expr {$arrival - $mean}]
    set verdict [expr {abs($difference) <= $window ? "pass" : "FAIL"}]
    lappend sram_rows [format "%-24s %-10s %8.3f %9d %8.3f %8.3f %8.3f %+9.3f  %s" \
      $name/clk$port $clock $arrival $count $minimum $mean $maximum $difference $verdict]
    if {$verdict eq "FAIL"} {
      fail [format "%s/clk%s arrives %+.3f ns from the mean of its %d registers, limit %.2f ns" \
        $name $port $difference $count $window]
    }
  }
}
puts "\nSRAM clock pins (ns, limit $window ns from the mean of the port's registers)\n"
puts [format "%-24s %-10s %8s %9s %8s %8s %8s %9s  %s" pin clock arrival registers min mean max difference result]
foreach row $sram_rows {
  puts $row
}
puts "\n$pins_in_use SRAM clock pins in use"

# Find the rev B slot
# It is the stretch of the south edge between the SRAM column and u_sum0,
# kept free of pins in rev A.
set column_x0 ""
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  if {$column_x0 eq "" || [$box xMin] < $column_x0} {
    set column_x0 [$box xMin]
  }
}
set slot_x0 ""
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] == $column_x0 && ($slot_x0 eq "" || [$box xMax] > $slot_x0)} {
    set slot_x0 [$box xMax]
  }
}
set sum0 [$block findInst u_sum0/u_macro]
set die [$block getDieArea]
set slot_y [$die yMin]
if {$sum0 eq "NULL" || $slot_x0 eq "" || [[$sum0 getBBox] xMin] <= $slot_x0} {
  fail "the rev B slot between the SRAM column and u_sum0 cannot be found"
  finish
}
set slot_x1 [[$sum0 getBBox] xMin]
set radius $::env(CLOCK_CHECK_SLOT_RADIUS)

# Follow a clock net up through buffers and inverters to its gate or port
proc is_buffer {master} {
  set cell [get_lib_cells -quiet */$master]
  return [expr {[llength $cell] == 1 && ([$cell is_buffer] || [$cell is_inverter])}]
}
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Find the clock sources of the observation input registers
# A new flop on that input must run whenever these registers do, so it takes
# a leaf behind the same gate or an ungated leaf.
set observation_sources {}
dict for {clock buses} $groups {
  dict for {bus pins} $buses {
    if {![string match obs_* $bus]} {
      continue
    }
    foreach pin [dict keys $pins] {
      set net [[sta::sta_to_db_pin [lindex [dict get $register_arrival $pin] 2]] getNet]
      lappend observation_sources [clock_source $net]
    }
  }
}
set observation_sources [lsort -unique $observation_sources]
if {[llength $observation_sources] == 0} {
  fail "no observation input register found"
}

# List the leaves of the core clock by the slot
# A leaf is a net that drives register clock pins of the core clock. Its
# distance is from the driver's centre to the nearest point of the slot.
set core_clock core_clk
set leaves [dict create]
dict for {name entry} $register_arrival {
  lassign $entry clock - pin
  if {$clock ne $core_clock} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set dx [expr {max($slot_x0 - $x, 0.0, $x - $slot_x1)}]
  set distance [to_um $block [expr {hypot($dx, $y - $slot_y)}]]
  if {$distance <= $radius} {
    dict set leaves [$net getName] [list $driver $distance [get_nets -of_objects $pin]]
  }
}

# Add the spare leaves by the slot
# A spare is a clock buffer whose output has no sinks yet. It counts as a
# leaf when its input reaches a clock port through buffers alone.
set register_leaves [dict size $leaves]
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set dx [expr {max($slot_x0 - $x, 0.0, $x - $slot_x1)}]
  set distance [to_um $block [expr {hypot($dx, $y - $slot_y)}]]
  if {$distance <= $radius} {
    dict set leaves [$net getName] [list $output $distance [get_nets [$net getName]]]
  }
}
puts "clock-tree: [dict size $leaves] leaves by the slot, [expr {[dict size $leaves] - $register_leaves}] of them spare"

# Find the mean load of a sink on the register leaves by the slot
# A spare leaf has no sinks of its own, so each added sink is taken to load it
# like the mean sink of the others, with the same share of wire.
set sink_sum 0.0
set sink_count 0
dict for {name leaf} $leaves {
  set net [lindex $leaf 2]
  set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
  if {$loads > 0} {
    set sink_sum [expr {$sink_sum + [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene max]]}]
    incr sink_count $loads
  }
}
if {$sink_count == 0} {
  fail "no register leaf by the slot to take the sink load from"
  finish
}
set mean_sink [expr {$sink_sum / $sink_count}]

# Estimate the free sink room of each leaf
# Room is the smallest of three: sinks left under the fanout limit, sinks
# until the capacitance limit of the driver, and sinks until the worst pin of
# the net reaches its slew limit. Each added sink loads the net with the mean
# pin and wire capacitance of its present loads. The slew rise is taken from
# the timer with the net loaded as a lump and added to the present slew.
set fanout_limit $::env(MAX_FANOUT)
proc report_limits {net count} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -verbose -max_count $count
  set text [sta::redirect_string_end]
  set slew_limits [regexp -all -inline -line {^max slew\s+([0-9.eE+-]+)} $text]
  set capacitance_limits [regexp -all -inline -line {^max capacitance\s+([0-9.eE+-]+)} $text]
  if {$slew_limits eq "" || $capacitance_limits eq ""} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap {- value} $slew_limits {set value}]] \
    [tcl::mathfunc::min {*}[lmap {- value} $capacitance_limits {set value}]]]
}
puts "clock-tree: estimating sink room by the slot"
set leaf_rows {}
set room_usable 0
set room_all 0
dict for {name leaf} $leaves {
  lassign $leaf driver distance net
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  set pins [get_pins -of_objects $net]
  set loads [expr {[llength $pins] - 1}]
  set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
  set total [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene max]]
  set per_sink [expr {$loads > 0 ? $total / $loads : $mean_sink}]
  set limits [report_limits $net [llength $pins]]
  if {$limits eq ""} {
    fail "no slew or capacitance limit reported on $name"
    continue
  }
  lassign $limits slew_limit capacitance_limit

  # Measure the present slews
  set worst_slew [get_property $driver_pin slew_max]
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }

  # Count the sinks left under each limit
  set fanout_room [expr {max(0, $fanout_limit - $loads)}]
  set capacitance_room [expr {max(0, int(floor(($capacitance_limit - $total) / $per_sink)))}]
  set_load $wire $net
  set lumped [get_property $driver_pin slew_max]
  set slew_room 0
  set low 0
  set high $capacitance_room
  if {$worst_slew <= $slew_limit} {
    while {$low < $high} {
      set trial [expr {($low + $high + 1) / 2}]
      set_load [expr {$wire + $trial * $per_sink}] $net
      set predicted [expr {$worst_slew + [get_property $driver_pin slew_max] - $lumped}]
      if {$predicted <= $slew_limit} {
        set low $trial
      } else {
        set high [expr {$trial - 1}]
      }
    }
    set slew_room $low
  }
  set room [expr {min($fanout_room, $capacitance_room, $slew_room)}]
  set source [clock_source [$driver getNet]]
  set usable [expr {$source in $observation_sources || $source in $clock_ports}]
  incr room_all $room
  if {$usable} {
    incr room_usable $room
  }
  lappend leaf_rows [list $distance [format "%-44s %8.1f %-32s %5d %6.3f %6.3f %6d %6d %6d %5d  %s" \
    [$driver getName] $distance $source $loads $worst_slew $slew_limit $fanout_room $slew_room $capacitance_room \
    $room [expr {$usable ? "yes" : "no"}]]]
}

# Report the sink room
set needed $::env(CLOCK_CHECK_SLOT_ROOM)
puts "\nSink room by the rev B slot\n"
puts [format "Slot: south edge from x = %.2f um to %.2f um. Leaves within %s um of it are counted." \
  [to_um $block $slot_x0] [to_um $block $slot_x1] $radius]
puts "Fanout limit $fanout_limit (MAX_FANOUT of the flow). Slew and capacitance limits as the timer reports them."
puts "Distance in um from the slot, slew in ns, room in sinks."
puts "Observation input registers are clocked from: [join $observation_sources {, }]"
puts "A leaf counts when it is ungated or shares that source, so that a new flop on it runs with the capture.\n"
puts [format "%-44s %8s %-32s %5s %6s %6s %6s %6s %6s %5s  %s" leaf distance source loads slew limit fanout slew cap room counted]
foreach row [lsort -real -index 0 $leaf_rows] {
  puts [lindex $row 1]
}
puts "\n[dict size $leaves] leaves by the slot, room $room_all sinks on all of them"
puts "Room on the ungated leaves and those that share the observation clock: $room_usable sinks, needed $needed"
if {$room_usable < $needed} {
  fail "free sink room by the slot is $room_usable, needed $needed"
}

finish
