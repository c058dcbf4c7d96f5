# Detour probe: how far the nets over the slew limit are routed against
# their pins' spread
#
# Reads a routed database and its parasitics at the slow corner, lists every
# net with a pin over its max_transition, and writes for each the half
# perimeter of its pins' bounding box, its detailed-route wire length and the
# ratio of the two, longest detour first. It is a probe, not a check: it
# passes or fails nothing, and it stops on any report line that it cannot
# read.
#
#   PROBE_DB=<routed odb> PROBE_SPEF=<slow spef> PROBE_OUT=<table> \
#     SDC_FILE=constraints/flow.sdc openroad -exit -no_init scripts/detour_probe.tcl
# (from make's environment, for the library and platform variables)

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::env(CORNERS) slow
read_corner_libraries
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set work [file rootname $::env(PROBE_OUT)]

# Pins over the slew limit, and their nets
report_check_types -max_slew -violators > $work.slew.rpt
set nets [dict create]
set in_table 0
set f [open $work.slew.rpt]
while {[gets $f line] >= 0} {
  if {[string match "---*" $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} {
    if {[string trim $line] eq ""} {
      set in_table 0
    }
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "detour probe: cannot read the slew report line '$line'"
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
    dict set nets $net $slew
  }
}
close $f
if {[dict size $nets] == 0} {
  puts "detour probe: no pin over the slew limit"
}

# Spread of each net's pins
proc pin_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  return [lmap value $box {expr {$value / double([$::block getDbUnitsPerMicron])}}]
}

# Routed length of each net
set names [dict keys $nets]
if {[llength $names] > 0} {
  report_wire_length -net $names -file $work.length.csv -detailed_route
}
set routed [dict create]
if {[llength $names] > 0} {
  set f [open $work.length.csv]
  gets $f
  while {[gets $f line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) (\d+)} $line -> net length pins]} {
      error "detour probe: cannot read the length line '$line'"
    }
    # The file escapes the brackets of bus names
    dict set routed [string map {\\ {}} $net] $length
  }
  close $f
}

# Table, longest detour first
set rows {}
foreach name $names {
  if {![dict exists $routed $name]} {
    error "detour probe: no routed length for $name"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "detour probe: $name is not in the database"
  }
  lassign [pin_spread $net] x0 y0 x1 y1
  set spread [expr {$x1 - $x0 + $y1 - $y0}]
  set length [dict get $routed $name]
  set ratio [expr {$spread > 0 ? $length / $spread : 0}]
  lappend rows [list $name [dict get $nets $name] $spread $length $ratio $x0 $y0 $x1 $y1]
}
set out [open $::env(PROBE_OUT) w]
puts $out [format "%-56s %8s %8s %9s %6s  %s" net slew_ns hpwl_um routed_um ratio "pins' box (um)"]
set over3 0
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row name slew spread length ratio x0 y0 x1 y1
  if {$ratio >= 3} {
    incr over3
  }
  puts $out [format "%-56s %8.2f %8.1f %9.1f %6.1f  %.0f,%.0f %.0f,%.0f" $name $slew $spread $length $ratio $x0 $y0 $x1 $y1]
}
close $out
puts "detour probe: [llength $rows] nets over the slew limit, $over3 of them routed at 3 times their pins' spread or more ($::env(PROBE_OUT))"
