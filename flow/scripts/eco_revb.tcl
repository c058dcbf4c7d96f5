# Rev B observation port ECO

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/slots.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set start_time [clock seconds]

# Give an instance's box in microns
proc box_um {box} {
  global block
  return [list [to_um $block [$box xMin]] [to_um $block [$box yMin]] [to_um $block [$box xMax]] [to_um $block [$box yMax]]]
}

# Tell whether a master is only a buffer or delay cell
proc is_buffer_master {master_name} {
  set cell [get_lib_cells -quiet */$master_name]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

# Give the centre of an instance in microns
proc gate_centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Tell whether a master is fill or decap, which the final stage places again
proc is_filler_master {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]}]
}

# Read the SRAM boxes
set boxes [dict create]
dict for {name inst} [sram_instances $block] {
  dict set boxes $name [box_um [$inst getBBox]]
}
set halo $::env(MACRO_ROW_HALO)

# Find the rev B slot: the south edge between the west column and u_sum0
set column_west [lindex [lsort -real [lmap box [dict values $boxes] {lindex $box 0}]] 0]
set column_east 0.0
dict for {name box} $boxes {
  if {abs([lindex $box 0] - $column_west) < 1.0} {
    set column_east [expr {max($column_east, [lindex $box 2])}]
  }
}
set slot_east [lindex [dict get $boxes u_sum0] 0]
puts [format "eco_revb: slot on the south edge from x %.2f to %.2f um" $column_east $slot_east]

# Trace each observation port through its buffers to the registers
# Buffers, delay cells and antenna diodes on the way are removed; the
# registers' data pins are the ends of the new path.
set ports [concat [bus_pins $block obs_tvalid] [bus_pins $block obs_tdata]]
set removed {}
set ends [dict create]
foreach port $ports {
  set nets [list [[$block findBTerm $port] getNet]]
  set sinks {}
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend removed $inst
      } elseif {[is_buffer_master [$master getName]]} {
        lappend removed $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend sinks $iterm
      } else {
        error "eco_revb: $port reaches [$inst getName] ([$master getName]), which is neither a buffer nor a register"
      }
    }
  }
  if {$sinks eq ""} {
    error "eco_revb: $port reaches no register"
  }
  dict set ends $port $sinks
}
set old_nets [dict create]
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set old_nets [$net getName] 1
    }
  }
}
puts "eco_revb: [llength $ports] ports, [llength $removed] buffers, delay cells and diodes to remove"

# Start the incremental global route before any change
global_route -start_incremental

# Take out the old path
dict for {port sinks} $ends {
  foreach iterm $sinks {
    $iterm disconnect
  }
}
# Sign-off counts no antenna diode as a change, so the removed diodes are not named
set except_names {}
foreach inst $removed {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    lappend except_names [$inst getName]
  }
  odb::dbInst_destroy $inst
}
foreach net_name [dict keys $old_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Place the pins in the slot, in rev A's order from west to east
# The layer, spacing, size and track rule are those of the other south pins.
set layer_name $::env(IO_PLACER_V)
set layer [$tech findLayer $layer_name]
set pitch [to_um $block [$layer getPitch]]
set offset [to_um $block [$layer getOffset]]
set width [to_um $block [$layer getWidth]]
set length [expr {max(1.0, 2.0 * $width)}]
set spacing $::env(PIN_SPACING)
set first [expr {($column_east + $slot_east) / 2.0 - ([llength $ports] - 1) * $spacing / 2.0}]
set pin_x [dict create]
set index 0
foreach port $ports {
  set x [expr {$first + $index * $spacing}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer_name -location [list $x [expr {$length / 2.0}]] -pin_size [list $width $length]
  dict set pin_x $port $x
  incr index
}
set pin_first [dict get $pin_x [lindex $ports 0]]
set pin_last [dict get $pin_x [lindex $ports end]]
if {$pin_first < $column_east || $pin_last > $slot_east} {
  error "eco_revb: the pins span x $pin_first to $pin_last, outside the slot"
}
puts [format "eco_revb: %d pins on %s from x %.2f to %.2f at y = 0" [llength $ports] $layer_name $pin_first $pin_last]

# Move a point out of every SRAM and its row halo, to the nearer side
proc outside_srams {x y} {
  global boxes halo
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo - 1.0}]
    set x1 [expr {$x1 + $halo + 1.0}]
    set y0 [expr {$y0 - $halo - 1.0}]
    set y1 [expr {$y1 + $halo + 1.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# Plan each bit's stages along its path
# The path runs north from the pin through the slot's channel to the level
# of the registers, then across to them. Stages stand at equal steps of at
# most REVB_REPEATER_SPACING um, the first beside the pin.
set core [$block getCoreArea]
set core_y0 [to_um $block [$core yMin]]
set step_limit $::env(REVB_REPEATER_SPACING)
set plan [dict create]
set stage_count 0
foreach port $ports {
  set sinks [dict get $ends $port]
  set target_x 0.0
  set target_y 0.0
  foreach iterm $sinks {
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    set target_x [expr {$target_x + ($x0 + $x1) / 2.0 / [llength $sinks]}]
    set target_y [expr {$target_y + ($y0 + $y1) / 2.0 / [llength $sinks]}]
  }
  set x [dict get $pin_x $port]
  set start_y [expr {$core_y0 + 1.0}]
  set rise [expr {abs($target_y - $start_y)}]
  set run [expr {abs($target_x - $x)}]
  set path_length [expr {$rise + $run}]
  set stages [expr {max(1, int(ceil($path_length / $step_limit)))}]
  set step [expr {$path_length / $stages}]
  set points {}
  for {set k 0} {$k < $stages} {incr k} {
    set along [expr {$k * $step}]
    if {$along <= $rise} {
      set point [list $x [expr {$start_y + ($target_y >= $start_y ? 1 : -1) * $along}]]
    } else {
      set point [list [expr {$x + ($target_x >= $x ? 1 : -1) * ($along - $rise)}] $target_y]
    }
    lappend points [outside_srams {*}$point]
  }
  dict set plan $port $points
  incr stage_count $stages
  puts [format "eco_revb: %-14s %7.1f um to %d register(s) at %.1f %.1f, %d stages" $port $path_length \
    [llength $sinks] $target_x $target_y $stages]
}

# Clear fill and decap around each planned stage
# Every other cell stays where it is, so the stages can only take sites
# that fill held. The final stage fills the rows again.
proc clear_fill {points} {
  global block
  set window_x $::env(REVB_CLEAR_WIDTH)
  set window_y $::env(REVB_CLEAR_HEIGHT)
  set cleared 0
  foreach inst [$block getInsts] {
    if {![is_filler_master [$inst getMaster]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach point $points {
      lassign $point x y
      if {$x1 > $x - $window_x / 2.0 && $x0 < $x + $window_x / 2.0 && $y1 > $y - $window_y / 2.0 && $y0 < $y + $window_y / 2.0} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}
set points {}
dict for {port stage_points} $plan {
  lappend points {*}$stage_points
}
puts "eco_revb: [clear_fill $points] fill and decap cells cleared around the stages"

# Build the new path: a buffer at each stage, the last one driving the registers
set buffer_master [[ord::get_db] findMaster $::env(REVB_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco_revb: no master $::env(REVB_BUFFER)"
}
set added {}
set eco_nets {}
dict for {port points} $plan {
  set label [string map {[ "" ] ""} $port]
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend eco_nets $net
  set stage 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $buffer_master revb_${label}_stage$stage]
    set left [expr {$x - [to_um $block [$buffer_master getWidth]] / 2.0}]
    $inst setLocation [to_dbu $block $left] [to_dbu $block $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block revb_${label}_net$stage]
    [$inst findITerm X] connect $net
    lappend eco_nets $net
    lappend added $inst
    incr stage
  }
  foreach iterm [dict get $ends $port] {
    $iterm connect $net
  }
}
global_connect
puts "eco_revb: [llength $added] buffers ($::env(REVB_BUFFER)) added on [llength $eco_nets] nets"

# Legalize the new buffers alone
# Every other cell is locked, so that its wires stay valid.
set locked {}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A tie cell keeps a free site on each side in this legalization, but the
# check leaves it out, since rev A's fill abuts its tie cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file $reports/revb_placement.rpt
set worst_move 0.0
foreach inst $added {
  lassign [dict get $added_names [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst_move [expr {max($worst_move, [to_um $block [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
puts [format "eco_revb: legalization moved a new buffer by at most %.2f um" $worst_move]

# Time the observation path on placement estimates
# The new nets have no wires yet, so every net is estimated alike. The
# registers' clock arrival and the mean that the budget counts from are
# taken from the same estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
set_propagated_clock [all_clocks]
set observation [get_ports {obs_tvalid obs_tdata*}]
set timing {}
foreach {corner side} {slow max fast min} {
  set paths [find_timing_paths -from $observation -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {$paths eq ""} {
    error "eco_revb: no $side path from the observation ports at the $corner corner"
  }
  set slack [get_property [lindex $paths 0] slack]
  dict set timing $corner $slack
  puts [format "eco_revb: observation %s slack at the %s corner %.3f ns (estimate)" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
}
report_checks -from $observation -path_delay max -scenes slow -format full_clock_expanded -digits 3 \
  > $reports/revb_observation_setup.rpt
report_checks -from $observation -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  > $reports/revb_observation_hold.rpt
if {[dict get $timing slow] < $::env(REVB_SETUP_MARGIN) || [dict get $timing fast] < $::env(REVB_HOLD_MARGIN)} {
  error "eco_revb: the observation path misses its margins ($::env(REVB_SETUP_MARGIN) ns setup, $::env(REVB_HOLD_MARGIN) ns hold)"
}

# Route the changed nets
set allow [expr {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$allow -congestion_report_file $reports/congestion_revb.rpt
detailed_route -output_drc $reports/revb_route_drc.rpt -droute_end_iter $::env(REVB_ROUTE_ITERATIONS) -verbose 1

# Save the route before the antenna rounds
# A stopped stage would otherwise leave nothing of it.
write_db [file dirname $::env(OUTPUT_DB)]/5_3_eco_before_antennas.odb

# Read the nets over an antenna rule, with the gate pins where each breaks it
# The report gives the database's names, escaped brackets and all.
proc antenna_violations {report} {
  check_antennas -report_file $report
  set violations [dict create]
  set net ""
  set pin ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line - name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $stream
        error "eco_revb: unparsed antenna report line: $line"
      }
      dict lappend violations $net $pin
    }
  }
  close $stream
  return $violations
}

# Put a diode beside each gate where a new net breaks an antenna rule, and route again
# Only the ECO's own nets get diodes; rev A's nets keep what rev A gave them.
set eco_net_names [lmap net $eco_nets {$net getName}]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
for {set round 1} {$round <= $::env(REVB_ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_violations $reports/revb_antennas_round_$round.rpt]
  set own [dict create]
  dict for {net_name pins} $violations {
    if {$net_name in $eco_net_names} {
      dict set own $net_name [lsort -unique $pins]
    }
  }
  puts "eco_revb: antenna round $round: [dict size $violations] nets over a rule, [dict size $own] of them new"
  if {[dict size $own] == 0} {
    break
  }
  global_route -start_incremental
  set gates {}
  dict for {net_name pins} $own {
    foreach pin $pins {
      set gate [$block findInst [file dirname $pin]]
      if {$gate eq "NULL"} {
        error "eco_revb: no instance for the antenna pin $pin"
      }
      lappend gates $gate
    }
  }
  puts "eco_revb: antenna round $round: [clear_fill [lmap gate $gates {gate_centre $gate}]] fill and decap cells cleared beside the gates"
  set placed {}
  dict for {net_name pins} $own {
    set net [$block findNet $net_name]
    foreach pin $pins {
      set gate [$block findInst [file dirname $pin]]
      set diode [odb::dbInst_create $block $diode_master revb_antenna_${round}_$diodes]
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend placed $diode
      lappend added $diode
      incr diodes
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file $reports/revb_placement_antenna_$round.rpt
  global_route -end_incremental {*}$allow
  detailed_route -output_drc $reports/revb_route_drc.rpt -droute_end_iter $::env(REVB_ROUTE_ITERATIONS) -verbose 1
}
set violations [antenna_violations $reports/revb_antennas.rpt]
set own {}
foreach net_name [dict keys $violations] {
  if {$net_name in $eco_net_names} {
    lappend own $net_name
  }
}
puts "eco_revb: after routing [dict size $violations] nets over an antenna rule, [llength $own] of them new: [lrange $own 0 4]"
if {![design_is_routed]} {
  error "eco_revb: unrouted nets remain"
}

write_db $::env(OUTPUT_DB)

# Name the removed cells and the moved pins for the frozen check
set stream [open $::env(REVB_EXCEPT_FILE) w]
puts $stream "# Written by flow/scripts/eco_revb.tcl: the pins that rev B moves and the cells"
puts $stream "# that it took off rev A's observation path"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [concat {obs_*} [lsort $except_names]] {
  puts $stream "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $stream "\]"
puts $stream "reason = \"Rev B moves the observation pins to the south edge and re-buffers their path, so rev A's buffers, delay cells and diodes on that path are removed.\""
close $stream

puts "eco_revb: [llength $added] cells added ($diodes diodes), [llength $except_names] removed, in [expr {([clock seconds] - $start_time) / 60}] minutes"
