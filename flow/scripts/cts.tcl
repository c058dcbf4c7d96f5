# Clock tree and timing repair

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize with room beside the tie cells
# conb_1 next to some cells breaks npc.2, so it keeps a site free on either side.
# The search reaches as far as the placement stage's, for cells in full pockets.
proc legalize {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement {1500 1000}
  check_placement
}

# Buffer the ports and repair slew, capacitance and fanout
# The fanout limit is the flow's own. Without it the reset and scan enable nets
# are repaired as long chains of buffers, which miss recovery by several ns.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Put the APB input buffers into their pocket
# Placed by their loads, the APB port buffers and their antenna diodes packed
# the rows at the north end of the channel east of u_sum2 to 86% of their
# sites, where most of the router's violations lay (Full pass 7, run E4).
# Beside its pin, an input buffer drives the long wire from the pin's end.
# Output buffers go to the nearest rows by their pins, which are the pocket's too.
source $::env(PROJECT_DIR)/flow/scripts/slots.tcl
set boxes [dict create]
dict for {name inst} [sram_instances $block] {
  set box [$inst getBBox]
  dict set boxes $name [list [to_um $block [$box xMin]] [to_um $block [$box yMin]] \
    [to_um $block [$box xMax]] [to_um $block [$box yMax]]]
}
set site [[lindex [$block getRows] 0] getSite]
set core_x0 [[$block getCoreArea] xMin]
set pockets [port_pockets $block $boxes [to_um $block [[$block getDieArea] xMax]] [to_um $block [$site getHeight]]]
foreach pocket $pockets {
  lassign [lmap value $pocket {to_dbu $block $value}] x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$bterm getSigType] ne "SIGNAL" || $pin_x < $x0 || $pin_x > $x1 || [$pin yMin] > $y1} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^input\d+$} [$inst getName]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {$core_x0 + round(($pin_x - $width / 2 - $core_x0) / double([$site getWidth])) * [$site getWidth]}]
      $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] $y0
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "cts: %d input buffers into the pocket %.2f %.2f %.2f %.2f" $moved {*}$pocket]
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
legalize
estimate_parasitics -placement
report_corner_slack cts "after design repair, ideal clocks"

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. They get drivers of their own on the register tree once it stands.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sram_clock_pins {}
set sram_clock_sources [dict create]
dict for {name inst} [sram_instances $block] {
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]] < 0} {
      continue
    }
    lappend sram_clock_pins $iterm
    dict set sram_clock_sources $iterm [[lindex [$net getBTerms] 0] getName]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock nets"

# Build the tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the clock port that reaches a net through buffers alone
proc buffered_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# List the register clock pins that exchange data with an SRAM port
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc port_registers {inst port} {
  set name [$inst getName]
  set inputs [get_pins -quiet [list $name/addr$port* $name/din$port* $name/csb$port $name/web$port $name/wmask$port*]]
  set outputs [get_pins -quiet $name/dout$port*]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set clock_pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
        lappend clock_pins [sta::sta_to_db_pin $pin]
      }
    }
  }
  return $clock_pins
}

# Give the slow-corner latency of a pin on a clock
proc latency {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corner [lindex $::env(CORNERS) 0]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Collect the clock nets that reach their port through buffers alone
# Only these may clock an SRAM, since a gated net would stop the macro's clock.
sta::worst_slack_cmd max
set ungated [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [buffered_source $net]
  if {$source in $clock_ports} {
    dict lappend ungated $source $net
  }
}

# Choose a tap of the tree for an SRAM clock driver
# The tap is the ungated net passing near the pin whose latency, with the
# driver's delay and that of the wire to it, comes closest to the target. Each
# millimetre of wire to the tap counts as a fixed latency error, to keep taps near.
# A net may serve a few drivers, since each hangs on it through one buffer.
proc choose_tap {pin_x pin_y source clock target offset slope used} {
  set block [ord::get_db_block]
  set radius [to_dbu $block $::env(SRAM_TAP_RADIUS)]
  set nearby {}
  set fallback {}
  foreach net [dict get $::ungated $source] {
    if {[llength [lsearch -all -exact $used $net]] >= $::env(TAP_MAX_USES)} {
      continue
    }
    set driver [$net getFirstOutput]
    set distance ""
    foreach net_iterm [$net getITerms] {
      lassign [$net_iterm getAvgXY] - x y
      set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    set value [latency [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock]
    if {$value eq ""} {
      continue
    }
    set predicted [expr {$value + $offset + $slope * [to_um $block $distance]}]
    set cost [expr {abs($predicted - $target) + $::env(SRAM_TAP_WIRE_COST) * [to_um $block $distance] / 1000}]
    set entry [list $cost $distance $value $net]
    if {$distance <= $radius} {
      lappend nearby $entry
    }
    lappend fallback $entry
  }
  if {[llength $nearby] == 0} {
    set nearby [lrange [lsort -integer -index 1 $fallback] 0 0]
  }
  return [lindex [lsort -real -index 0 $nearby] 0]
}

# Find the distance from a point to the nearest pin of a net, in microns
proc tap_distance {net x y skip} {
  set block [ord::get_db_block]
  set distance ""
  foreach iterm [$net getITerms] {
    if {$iterm in $skip} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance eq "" || $reach < $distance} {
      set distance $reach
    }
  }
  return [to_um $block $distance]
}

# Create a clock driver at a point, with a net of its own
proc clock_driver {name master x y} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $driver $net $input]
}

# Hang a driver on a tap through a buffer at the tap's nearest pin
# The buffer keeps the long wire to the driver off the tap net. Hung on a
# first-level net directly, such a wire loaded it and delayed half the tree by
# 0.5 ns (Full pass 1).
proc attach_tap {input tap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
  set net [$input getNet]
  if {$net eq "NULL"} {
    lassign [clock_driver "[[$input getInst] getName]_tap" $master 0 0] buffer net buffer_input
    $input connect $net
  } else {
    set buffer [[$net getFirstOutput] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    $buffer_input disconnect
  }
  lassign [$input getAvgXY] - x y
  set nearest ""
  foreach iterm [$tap getITerms] {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $pin_x $pin_y]
    }
  }
  lassign $nearest - pin_x pin_y
  $buffer setLocation [expr {round($pin_x - [$master getWidth] / 2)}] [expr {round($pin_y)}]
  $buffer_input connect $tap
}

# Give each SRAM clock pin a driver of its own on the register tree
# The driver sits beside the pin and taps the tree where the latency matches the
# mean of the registers that exchange data with that port, so the macro is
# balanced against them and not against a macro tree. The tap is chosen twice,
# the second time with the driver's delay as measured after the first.
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set drivers {}
set used {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set source [dict get $sram_clock_sources $iterm]
  set clock ""
  foreach candidate [all_clocks] {
    if {[get_full_name [lindex [get_property $candidate sources] 0]] eq $source} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq "" || ![dict exists $ungated $source]} {
    error "cts: no ungated clock net of $source for [$inst getName]"
  }

  # Average the latency of the registers on this port
  set port [string index [[$iterm getMTerm] getName] end]
  set sum 0.0
  set count 0
  foreach register_pin [port_registers $inst $port] {
    set value [latency [sta::find_pin [[$register_pin getInst] getName]/[[$register_pin getMTerm] getName]] $clock]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clocked register exchanges data with [$inst getName] port $port"
  }
  set target [expr {$sum / $count}]

  # Place the driver just outside the macro edge nearest the pin
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  set gap [to_dbu $block 5]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
  set name "sram_clock_[string map {/ _} [$inst getName]]_[[$iterm getMTerm] getName]"
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $iterm connect $net
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm isOutputSignal]} {
      $driver_iterm connect $net
    } elseif {[$driver_iterm isInputSignal]} {
      set input $driver_iterm
    }
  }
  lassign [choose_tap $pin_x $pin_y $source $clock $target $::env(SRAM_CLOCK_DELAY) 0.0 $used] - distance value tap
  attach_tap $input $tap
  lappend used $tap
  lappend drivers [list $iterm $input $source $clock $target $tap]
}

# Choose each tap again with the driver's delay as measured
# The delay from tap to macro pin is fitted as a constant plus a part that grows
# with the distance from the tap's nearest pin.
estimate_parasitics -placement
sta::worst_slack_cmd max
set samples {}
foreach entry $drivers {
  lassign $entry iterm input source clock target tap
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set driver [$tap getFirstOutput]
  set tap_latency [latency [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock]
  lassign [$input getAvgXY] - input_x input_y
  set distance ""
  foreach net_iterm [$tap getITerms] {
    lassign [$net_iterm getAvgXY] - x y
    set reach [expr {abs($x - $input_x) + abs($y - $input_y)}]
    if {$net_iterm ne $input && ($distance eq "" || $reach < $distance)} {
      set distance $reach
    }
  }
  lappend samples [list [to_um $block $distance] [expr {[latency $pin $clock] - $tap_latency}]]
}
set count [llength $samples]
set mean_distance [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 0}]] / $count}]
set mean_offset [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 1}]] / $count}]
set covariance 0.0
set variance 0.0
foreach sample $samples {
  lassign $sample distance offset
  set covariance [expr {$covariance + ($distance - $mean_distance) * ($offset - $mean_offset)}]
  set variance [expr {$variance + ($distance - $mean_distance) ** 2}]
}
set slope [expr {$variance > 0 ? max(0.0, $covariance / $variance) : 0.0}]
set offset [expr {$mean_offset - $slope * $mean_distance}]
puts [format "cts: SRAM clock driver delay %.3f ns plus %.3f ns per mm from its tap" $offset [expr {1000 * $slope}]]
set retapped {}
set used [lmap entry $drivers {lindex $entry 5}]
foreach entry $drivers {
  lassign $entry iterm input source clock target tap
  set others [lsearch -all -inline -exact -not $used $tap]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set better [lindex [choose_tap $pin_x $pin_y $source $clock $target $offset $slope $others] 3]
  if {$better ne $tap} {
    attach_tap $input $better
    set used [lreplace $used [lsearch -exact $used $tap] [lsearch -exact $used $tap] $better]
    set tap $better
  }
  lappend retapped [list $iterm $tap $target]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $retapped {
  lassign $entry iterm tap target
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set source [dict get $sram_clock_sources $iterm]
  foreach candidate [all_clocks] {
    if {[get_full_name [lindex [get_property $candidate sources] 0]] eq $source} {
      set clock [get_name $candidate]
    }
  }
  puts [format "cts: %s/%s taps %s, latency %.3f ns against %.3f ns for its registers" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$tap getName] [latency $pin $clock] $target]
}

# Bring the sample-bus registers to the mean arrival
# The tree left the transmit and output registers up to 0.8 ns after the mean
# arrival, from which their port budgets count. Ungated registers of these
# ports that lie further than the tolerance from the mean are moved, in groups
# of neighbours, onto drivers of their own, each tapped where its latency fits.
set port_clock core_clk
set port_source [get_full_name [lindex [get_property [get_clocks $port_clock] sources] 0]]
set slow_corner [lindex $::env(CORNERS) 0]
set port_target [mean_clock_arrival $port_clock $slow_corner]
set ungated_nets [dict create]
foreach net [dict get $ungated $port_source] {
  dict set ungated_nets [$net getName] 1
}
set port_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set port_groups {}
foreach pattern $::env(PORT_BALANCE_PORTS) {
  set cells {}
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set sinks [dict create]
  set gated 0
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![dict exists $register_clock_pins [get_full_name $pin]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $ungated_nets [$net getName]]} {
        incr gated
        continue
      }
      set value [latency $pin $port_clock]
      if {$value ne "" && abs($value - $port_target) > $::env(PORT_SKEW_TOLERANCE)} {
        lassign [$iterm getAvgXY] - x y
        dict set sinks [$iterm getName] [list $iterm $x $y]
      }
    }
  }
  puts [format "cts: %s: %d registers beyond %.2f ns of the mean %.3f ns, %d gated left alone" \
    $pattern [dict size $sinks] $::env(PORT_SKEW_TOLERANCE) $port_target $gated]
  if {[dict size $sinks] == 0} {
    continue
  }

  # Split the registers along their longer spread into groups of neighbours
  # A group closes at the cluster size or where it would span more than the
  # group span, since a driver with a long net misses the clock-pin slew limit
  # (a group of Full pass 1 spanned 1.2 mm).
  set entries [dict values $sinks]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set span [to_dbu $block $::env(PORT_GROUP_SPAN)]
  set groups {}
  set group {}
  foreach entry [lsort -integer -index $axis $entries] {
    set members [concat $group [list $entry]]
    set gx [lmap member $members {lindex $member 1}]
    set gy [lmap member $members {lindex $member 2}]
    set extent [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + \
      [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
    if {[llength $group] > 0 && ($extent > $span || [llength $group] >= $::env(PORT_CLUSTER_SIZE))} {
      lappend groups $group
      set group [list $entry]
    } else {
      set group $members
    }
  }
  lappend groups $group
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
    set name "port_clock_[regsub -all {[^A-Za-z0-9]} $pattern {}]_$k"
    lassign [clock_driver $name $port_master [expr {$x - [$port_master getWidth] / 2}] $y] driver net input
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [choose_tap $x $y $port_source $port_clock $port_target \
      [expr {$offset + $::env(PORT_CLOCK_LOAD_DELAY)}] $slope $used] - - - tap
    attach_tap $input $tap
    lappend used $tap
    lappend port_groups [list $name $net $input $tap $x $y [llength $group]]
  }
}

# Choose each group's tap again with the delay of its own driver as measured
if {[llength $port_groups]} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set regrouped {}
  foreach entry $port_groups {
    lassign $entry name net input tap x y size
    set sum 0.0
    foreach iterm [$net getITerms] {
      if {$iterm ne [$net getFirstOutput]} {
        set sum [expr {$sum + [latency [sta::find_pin [$iterm getName]] $port_clock]}]
      }
    }
    set group_latency [expr {$sum / $size}]
    set driver [$tap getFirstOutput]
    set tap_latency [latency [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] $port_clock]
    set delay [expr {$group_latency - $tap_latency - $slope * [tap_distance $tap $x $y [list $input]]}]
    set others [lsearch -all -inline -exact -not $used $tap]
    set better [lindex [choose_tap $x $y $port_source $port_clock $port_target $delay $slope $others] 3]
    if {$better ne $tap} {
      attach_tap $input $better
      set used [lreplace $used [lsearch -exact $used $tap] [lsearch -exact $used $tap] $better]
    }
    lappend regrouped [list $name $net $size]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $regrouped {
    lassign $entry name net size
    set values {}
    foreach iterm [$net getITerms] {
      if {$iterm ne [$net getFirstOutput]} {
        lappend values [latency [sta::find_pin [$iterm getName]] $port_clock]
      }
    }
    puts [format "cts: %s drives %d registers at %.3f to %.3f ns against the mean %.3f ns" \
      $name $size [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_target]
  }
}

# Keep spare clock leaves by the rev B slot
# Every leaf near the slot is behind the Gram engine's clock gate, which is off
# during a capture, so a rev B flop on the observation path would find no
# leaf there. Each spare is an ungated driver without sinks, tapped near the
# mean latency, and rev B may hang up to the fanout limit of flops on it.
set column [dict get [sram_instances $block] u_cap_obs0]
set slot_x0 [[$column getBBox] xMax]
set slot_x1 [[[dict get [sram_instances $block] u_sum0] getBBox] xMin]
set spare_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_BUFFER)]
set core [$block getCoreArea]
for {set k 0} {$k < $::env(SPARE_CLOCK_LEAVES)} {incr k} {
  set x [expr {($slot_x0 + $slot_x1) / 2 - [$spare_master getWidth] / 2}]
  set y [expr {[$core yMin] + [to_dbu $block [expr {20.0 * ($k + 1)}]]}]
  lassign [clock_driver "spare_clock_leaf_$k" $spare_master $x $y] driver net input
  lassign [choose_tap $x $y $port_source $port_clock $port_target [expr {$offset + $::env(PORT_CLOCK_LOAD_DELAY)}] \
    $slope $used] - - value tap
  attach_tap $input $tap
  lappend used $tap

  # Tie the supplies before the spare is made untouchable
  # global_connect leaves dont_touch cells alone, so a later pass would miss them.
  global_connect
  set_dont_touch [get_cells [$driver getName]]
  puts [format "cts: %s taps %s at %.3f ns" [$driver getName] [$tap getName] $value]
}

# Legalize the tree buffers
legalize
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    puts [format "cts: %s %s mean register latency %.3f ns" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}
foreach iterm $sram_clock_pins {
  set pin [sta::find_pin [$iterm getName]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      puts [format "cts: %s %s latency %s %.3f ns" [$iterm getName] $clock $corner [sta::time_sta_ui $time]]
    }
  }
}

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_slack cts "after the tree, before timing repair"

# Repair slew and capacitance again, then setup, then hold at both corners
# Legalization has moved cells since the first repair and the tree has loaded its nets.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_corner_slack cts "after second design repair"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
report_corner_slack cts "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_corner_slack cts "after hold repair"

# Legalize the repair buffers
legalize
estimate_parasitics -placement
report_corner_slack cts "after legalization"

# Repair what legalization broke
# Repair buffers placed over an SRAM move up to 400 um when legalized, and
# their nets then miss the slew limit. One more round fixes most of them.
repair_clock_nets
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
legalize
estimate_parasitics -placement
report_corner_slack cts "after the second repair and legalization"
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT_DB)
