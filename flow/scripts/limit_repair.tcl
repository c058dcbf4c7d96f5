# Slew and capacitance repair on the nets over a limit

# Repair slew and capacitance on the nets that break a limit, and on no other
# Every other net is dont_touch while repair_design runs, so that the cells
# that it resizes or adds are only those of the nets over a limit. A probe of
# Full pass 2's routed database with its extracted parasitics found 1,989
# pins over a limit on 398 nets; so restricted, repair_design resized 276
# cells and added 19 buffers, and 407 pins stayed over on the stage's
# estimates (Full pass 5). The nets are read from the limit report of the
# round's own timing, and the step fails if a violator line there does not
# parse.
#
# Long nets and nets near the slew limit join them when asked (at global
# route). select_slew, when above 0, is the slew in ns over which a net is
# chosen: the design's limit is set to it for the report and the SDC is read
# again after. long_net, when above 0, chooses every signal net whose pins
# span a half-perimeter over that many um, and max_wire, when above 0, is
# repair_design's longest wire, so that those nets get repeaters. On run X7
# (Full pass 9) 1,185 of the 2,284 pins over the slew limit at sign-off were
# antenna diodes, on nets that run up to 1.1 mm from one driver to one or
# two gates with up to 55 diodes each; the 784 nets with pins over 400 um
# apart carried 4,318 of the 6,469 diodes.
proc repair_limit_violators {label slew_margin cap_margin {long_net 0} {max_wire 0} {select_slew 0}} {
  set report $::env(REPORTS_DIR)/$label.rpt
  if {$select_slew > 0} {
    set_max_transition $select_slew [current_design]
  }
  report_check_types -max_slew -max_capacitance -violators > $report
  if {$select_slew > 0} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  set stream [open $report]
  set violators [dict create]
  set lines 0
  foreach line [split [read $stream] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
      close $stream
      error "$label: unparsed limit line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      close $stream
      error "$label: no net for the limit violator $name"
    }
    dict set violators [get_full_name $net] 1
  }
  close $stream
  set limit_nets [dict size $violators]
  set long_nets 0
  set dbu [[ord::get_db_block] getDefUnits]
  set others {}
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if {$long_net > 0 && ![dict exists $violators $name]} {
      set span [net_pin_span $net $dbu]
      if {$span > $long_net} {
        dict set violators $name 1
        incr long_nets
      }
    }
    if {![dict exists $violators $name]} {
      lappend others $net
    }
  }
  puts "$label: $lines limit violations on $limit_nets nets, $long_nets more nets with pins over $long_net um apart; the other [llength $others] nets are kept as they are"
  if {[dict size $violators] == 0} {
    return
  }
  set wire [expr {$max_wire > 0 ? [list -max_wire_length $max_wire] : {}}]
  set_dont_touch $others
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire
  unset_dont_touch $others
}

# Half-perimeter in um of the box round a net's pins (0 for a net without a
# database net or with fewer than two placed pins)
proc net_pin_span {net dbu} {
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL" || $dbnet eq "" || [$dbnet getSigType] ne "SIGNAL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$dbnet getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$dbnet getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}
