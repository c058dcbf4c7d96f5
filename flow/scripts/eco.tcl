# Timing repair on the routed database

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/macro_pull_out.tcl
source $::env(PROJECT_DIR)/flow/scripts/capture_clock_delay.tcl
source $::env(PROJECT_DIR)/flow/scripts/limit_repair.tcl
source $::env(PROJECT_DIR)/flow/scripts/detour_split.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
read_corner_libraries
# ECO_RESUME = 1 takes a stopped stage on from the database that it saved
# before its last router run (5_3_eco_before_cleanup.odb, with the count of
# antenna rounds done beside it), and runs only what comes after that save.
# make never sets it; a stage so taken on is run by hand and recorded so.
set resume_db [file dirname $::env(OUTPUT_DB)]/5_3_eco_before_cleanup.odb
set resuming [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne "" && $::env(ECO_RESUME)}]
if {$resuming} {
  if {![file exists $resume_db] || ![file exists $resume_db.antenna_rounds]} {
    error "eco: ECO_RESUME is set, but $resume_db or its antenna round count is missing"
  }
  read_db $resume_db
} else {
  read_db $::env(INPUT_DB)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Extract the routed parasitics, each corner with its own rules
proc extract_routed {db prefix} {
  foreach corner $::env(CORNERS) {
    set spef $prefix.$corner.spef
    exec env INPUT_DB=$db OUTPUT_SPEF=$spef EXTRACT_CORNER=$corner \
      openroad -exit -no_init -threads $::env(NUM_CORES) \
      -log $spef.log $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# Read the constraints against the built tree and the extracted wires
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read. Read before the parasitics, it took the tree's
# estimated arrivals: on Full pass 2's routed database, read so with
# sign-off's parasitics, the observation port's hold was -0.944 ns at the slow
# corner, where sign-off read -0.049 ns.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
# The extraction reads a copy whose nets no longer share an instance's name
if {!$resuming} {
  puts "eco: renamed [rename_instance_named_nets $block] nets that shared an instance's name"
  set renamed_db [file dirname $::env(OUTPUT_DB)]/5_3_eco_input.odb
  write_db $renamed_db
  extract_routed $renamed_db $reports/eco_before
  read_constraints
  report_corner_slack eco "routed, extracted"
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt
}

# Let the resizer keep the extracted parasitics of the nets that it leaves
# alone and estimate the ones that it changes from their placement. Without a
# parasitics source it timed every changed and new net by wire-load models
# (EST-0027), which have no wire here: hold buffers loaded nets of the APB
# read path, and the stage, extracted afterwards, read -0.655 ns of setup
# where it had repaired to +0.110 ns (Full pass 3, run E). With the global
# routes as the source, setup repair stopped on its first pass (RSZ-0074) and
# the SRAM clock step's insert_buffer on a floating-point exception (Full pass
# 4, run F). A probe session with the placement source on Full pass 2's routed
# database kept the extracted slack (-1.584 ns setup at the slow corner before
# repair), repaired setup to +0.103 ns and kept it there through 308 hold buffers.
proc use_estimated_changes {} {
  est::set_parasitics_src placement
}

# Mark (1) or clear (0) dont_touch on every net that an SRAM output drives
# Returns the number of nets.
proc hold_sram_outputs {block flag} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch $flag
        incr count
      }
    }
  }
  return $count
}

# One round of repair: repair, legalize the new and resized cells alone, take
# the wires off every net whose pins changed or moved, and route those again.
# Returns the number of nets taken off.
proc repair_round {block round} {
  global reports
  set before [cell_records $block]
  global_route -start_incremental
  use_estimated_changes

  # Buffer the clock pins that the tree reaches with too slow an edge
  # This comes before the SRAM clock step, which measures each SRAM pin
  # against the mean arrival of its registers. Run after it, it put a buffer
  # in front of the capture unit's clock gate, which delayed the registers of
  # the capture SRAMs, and three of those SRAM pins ended 0.509 to 0.649 ns
  # ahead of their registers at the slow corner (Full pass 4, run G).
  if {$round == 1 && $::env(ECO_CLOCK_PIN_SLEW) > 0 && !$::env(GLOBAL_ROUTE_CLOCK_REPAIR)} {
    source $::env(PROJECT_DIR)/flow/scripts/clock_pin_slew.tcl
  }
  # Delay the SRAM clock pins that arrive early against their registers
  if {$round == 1 && $::env(ECO_SRAM_CLOCK_STAGES) > 0 && !$::env(GLOBAL_ROUTE_CLOCK_REPAIR)} {
    source $::env(PROJECT_DIR)/flow/scripts/sram_clock_delay.tcl
  }
  # Delay the port registers that arrive early against their clock's mean
  if {$round == 1 && $::env(ECO_PORT_CLOCK_STAGES) > 0 && !$::env(GLOBAL_ROUTE_CLOCK_REPAIR)} {
    source $::env(PROJECT_DIR)/flow/scripts/port_clock_delay.tcl
  }
  # Repeaters along the routed wire of long nets over a limit, which limit
  # repair would size for their pins' spread alone
  if {$::env(ECO_DETOUR_SEGMENT) > 0} {
    detour_split $block eco_detours_round_$round $::env(ECO_DETOUR_SEGMENT) $::env(ECO_DETOUR_STUB)
  }
  if {$::env(ECO_REPAIR_DESIGN) == 1} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  } elseif {$::env(ECO_REPAIR_DESIGN) == 2} {
    repair_limit_violators eco_limits_round_$round $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
  }
  # Buffer removal is left out: in run J's second round its slack estimate
  # (estimateSlewsAfterBufferRemoval) stopped the session with a
  # segmentation fault (Full pass 5).
  # Setup repair can stop on a net whose global route it cannot rebuild
  # (RSZ-0074 on u_coef/_0003_, found route to 1 of its 6 pins, Full pass 3,
  # run D; Full pass 4, runs F and G). Marked dont_touch, the net stopped it again
  # each time. The net is read from the repair's own messages, its wire is
  # taken off between two incremental global routes, so that the global
  # router routes it afresh, and the repair runs again, up to five times. A
  # probe session on run G's first-round database repaired setup so on its
  # second attempt (-0.401 to +0.130 ns on the stage's estimates).
  #
  # The SRAM outputs are held out of setup repair. On run OG4 (Full pass 11)
  # the repair stopped the session at its first move with RSZ-2008 ("buffering
  # pin u_cap_obs0/u_macro/dout0[14]: wire step options empty"), a critical
  # message that no catch can take: the rebuffer found no wire step that a
  # buffer at that pin could drive within the SRAM output's 27.56 fF limit.
  # The held nets keep their drivers and loads; sizing of the loads still runs.
  set allow [expr {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  puts "eco: round $round: [hold_sram_outputs $block 1] SRAM output nets held out of setup repair"
  set rebuilt {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -skip_buffer_removal} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set net_name ""
    regexp {RSZ-0074\][^\n]* net '([^']+)'} $text -> net_name
    set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
    if {$net eq "NULL" || $net_name in $rebuilt} {
      puts "eco: round $round: setup repair stopped: $message, and names no net to route afresh"
      break
    }
    puts "eco: round $round: setup repair stopped: $message on $net_name, whose wire is taken off and routed afresh"
    global_route -end_incremental {*}$allow
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rebuilt $net_name
    global_route -start_incremental
    use_estimated_changes
  }
  hold_sram_outputs $block 0

  # Delay the clock of registers that still miss setup, where they launch
  # with room
  if {$::env(ECO_CAPTURE_CLOCK_STAGES) > 0} {
    capture_clock_delay $round
  }

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Take the new cells that the repair put inside an SRAM out to their
  # driver's side of it
  puts "eco: round $round: [macro_pull_out $block $before $::env(ECO_MACRO_HALO)] new cells moved out of the SRAMs"

  # Legalize the new and resized cells alone
  # Unchanged cells are locked, so that their wires stay valid. Tie cells stay
  # free: antenna diodes legalized at global route without their padding sit
  # beside 47 of them, and the placement check then failed (Full pass 2).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" \
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Take the wires off every net whose pins changed or moved
  set after [cell_records $block]
  set touched [dict create]
  dict for {name record} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $record} {
      continue
    }
    foreach net_name [lindex $record 3] {
      dict set touched $net_name 1
    }
    if {[dict exists $before $name]} {
      foreach net_name [lindex [dict get $before $name] 3] {
        dict set touched $net_name 1
      }
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      foreach net_name [lindex $record 3] {
        dict set touched $net_name 1
      }
    }
  }
  set unwired [llength $rebuilt]
  foreach net_name $rebuilt {
    dict unset touched $net_name
  }
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  set added 0
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  set removed [expr {[dict size $before] + $added - [dict size $after]}]
  puts "eco: round $round: $added cells added, $removed removed, [dict size $touched] nets touched, $unwired unwired"

  # Route the touched nets again
  set allow [expr {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -end_incremental {*}$allow -congestion_report_file $reports/congestion_eco_$round.rpt
  if {$unwired > 0} {
    eco_detailed_route -output_drc $reports/eco_route_drc.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
  return $unwired
}

# Tell whether the extracted database still misses setup at the slow corner
# or hold at the fast one
proc misses_timing {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  return [expr {$setup < 0 || $hold < 0}]
}

# Tell whether a round is needed: timing is missed, or, where the rounds
# repair slew and capacitance (ECO_REPAIR_DESIGN), a pin is over its limit
# On run W1's repaired database (Full pass 13) setup and hold were met on the
# extracted wires, so no round would have run, while sign-off counted 525 pins
# over the slew limit and 27 over the capacitance limit at the slow corner.
proc needs_round {} {
  if {[misses_timing]} {
    return 1
  }
  if {$::env(ECO_REPAIR_DESIGN) == 0} {
    return 0
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco: $slew pins over the slew limit, $cap over the capacitance limit"
  return [expr {$slew > 0 || $cap > 0}]
}

# Repair in rounds
# The first round repairs on the route stage's wires. A round after it starts
# from the wires of the round before, extracted again, so that it sees the
# cells and wires that the round before added. With the clock steps and the
# repairs done at global route, the first round runs only where the route
# stage's extracted wires still miss setup at the slow corner or hold at the
# fast one, so that a route that meets timing is left as it is.
if {$resuming} {
  puts "eco: taken on from $resume_db; the repair rounds ran before it was saved"
  set unwired 0
} elseif {$::env(GLOBAL_ROUTE_CLOCK_REPAIR) && ![needs_round]} {
  puts "eco: the route meets setup and hold on its extracted wires, and the limits that the rounds repair; no repair round"
  set unwired 0
} else {
  set unwired [repair_round $block 1]
}
for {set round 2} {!$resuming && $round <= $::env(ECO_ROUNDS) && $unwired > 0} {incr round} {
  set round_db [file dirname $::env(OUTPUT_DB)]/5_3_eco_round_[expr {$round - 1}].odb
  write_db $round_db
  extract_routed $round_db $reports/eco_round_[expr {$round - 1}]
  read_constraints
  report_corner_slack eco "after round [expr {$round - 1}], extracted"
  if {![needs_round]} {
    break
  }
  set unwired [repair_round $block $round]
}

# Repair antennas in rounds, each while nets still break a rule
# The diodes' nets are routed among wires that stay, so the router needs its
# later iterations: after 1,060 diodes a reroute of 11 iterations ended at
# 2,824 violations against 768 (Full pass 3, run C), while 908 diodes on K3's
# database and 21 iterations ended at 373 against 356, with 33 nets over the
# rule against 187 (Full pass 6, run K4). In Full pass 8, run X2, one round
# after the last router run took 153 nets to 35 and its router run took 36
# minutes on 8 threads. The first round therefore comes before the last
# router run and is routed by it; each further round, up to
# ECO_ANTENNA_REPAIR in all, has a router run of its own.
set antenna_round 0
if {$resuming} {
  set antenna_round [string trim [exec cat $resume_db.antenna_rounds]]
  if {![string is integer -strict $antenna_round]} {
    error "eco: $resume_db.antenna_rounds holds no count"
  }
  puts "eco: $antenna_round antenna rounds were done before the save"
} elseif {$::env(ECO_ANTENNA_REPAIR) > 0 && $::env(ECO_CLEANUP_ITERATIONS) > 0 && [check_antennas]} {
  incr antenna_round
  puts "eco: antenna round $antenna_round, routed by the last router run"
  antenna_diodes $block
}

# Route on where the reroutes left violations
# A reroute stops after ECO_ROUTE_ITERATIONS, before the router's later
# iterations, which rip up more. On run K's repaired database a further
# router run took the count from 855 to 356 in 83 minutes on 4 threads
# (Full pass 6, run K3).
if {$::env(ECO_CLEANUP_ITERATIONS) > 0} {
  if {!$resuming} {
    write_db $resume_db
    set count_file [open $resume_db.antenna_rounds w]
    puts $count_file $antenna_round
    close $count_file
  }
  set last_report $reports/eco_cleanup_drc.rpt
  eco_detailed_route -output_drc $last_report \
    -droute_end_iter $::env(ECO_CLEANUP_ITERATIONS) -verbose 1
}

# Save the rerouted database before further antenna rounds
# A stopped stage would otherwise leave nothing of the reroute.
write_db [file dirname $::env(OUTPUT_DB)]/5_3_eco_before_antennas.odb

while {$antenna_round < $::env(ECO_ANTENNA_REPAIR) && [check_antennas]} {
  incr antenna_round
  puts "eco: antenna round $antenna_round"
  antenna_diodes $block
  set last_report $reports/eco_route_drc.rpt
  eco_detailed_route -output_drc $last_report \
    -droute_end_iter [expr {max($::env(ECO_ROUTE_ITERATIONS), $::env(ECO_CLEANUP_ITERATIONS))}] -verbose 1
}
# Route again where the last router run left violations, and repair the
# antennas that remain, in passes (close_route in flow/scripts/eco_route.tcl)
if {[info exists last_report]} {
  lassign [close_route $block $last_report] violations antennas
  puts "eco: the stage ends with $violations router violations and $antennas nets over an antenna rule"
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db $::env(OUTPUT_DB)

# Report the repaired slack on extracted parasitics
extract_routed $::env(OUTPUT_DB) $reports/eco_after
read_constraints
report_corner_slack eco "after the repair, extracted"
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt
report_design_area
