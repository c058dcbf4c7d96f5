# Router calls of the repair stage and of the reroute stage

# Route, and route again where the router stops on a pin without an access point
# On run OG3 (Full pass 10) the last router run stopped in its fourth
# iteration with DRT-1231 on u_regs/bp_square[59]$_DFFE_PN0P_/RESET_B, on a
# net that the stage had not touched, and make's later targets ran the stage
# again into the same stop. The named pin's net loses its wires and the router
# runs again, up to ECO_ACCESS_RETRIES times.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] || $try >= $::env(ECO_ACCESS_RETRIES)} {
      error $message
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco: the router stopped with DRT-1231 and named no pin"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin_name, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin_name, which has no net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: the router stopped on $pin_name without an access point; the wires of [$net getName] are taken off and the router runs again"
  }
}

# Take the wires off the nets that the router's report names
# A router run can end with a violation that its later iterations never
# clear: run W1L's (Full pass 13) ended its last twelve iterations on one
# met2 short at the top edge of u_sum2, between sum2_p1_rdata[9] and an
# actuator net. Each "srcs:" line of the report names the nets of one
# violation; their wires go, so that the next incremental global route and
# router run lay them afresh. Returns the number of nets taken off, and
# fails on a source that names no net of the database or a report line
# that it cannot read.
proc unwire_violation_nets {block report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set stream [open $report]
  set names [dict create]
  set violations 0
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # Split on blanks, not as a Tcl list, which would take the backslashes
    # out of escaped names (clknet_1_0__leaf_u_coef\/g_shadow\[25\].word_clk
    # in run D1's last report)
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      } elseif {![regexp {^(inst|iterm|bterm|obs|blockage|PIN)} $source]} {
        close $stream
        error "eco: cannot read the source '$source' in $report"
      }
    }
  }
  close $stream
  set unwired 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the router's report names $name, which is not a net of the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: $violations router violations in [file tail $report]; the wires of $unwired of their [dict size $names] nets are taken off"
  return $unwired
}

# Route again the nets of the router's remaining violations
# Up to ECO_VIOLATION_REROUTES times while the last report still lists a
# violation; report is the last router run's report, and each reroute writes
# its own beside it.
proc reroute_violations {block report} {
  set allow [expr {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  for {set try 1} {$try <= $::env(ECO_VIOLATION_REROUTES)} {incr try} {
    global_route -start_incremental
    set unwired [unwire_violation_nets $block $report]
    global_route -end_incremental {*}$allow
    if {$unwired == 0} {
      return
    }
    set report [file rootname $report]_reroute_$try.rpt
    eco_detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
}
