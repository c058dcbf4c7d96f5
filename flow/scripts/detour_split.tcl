# Repeaters along the routed path of nets over a limit
#
# Limit repair buffers a net along the tree that it builds from the net's
# pins, so a net that global routing sent round a crowded place keeps a wire
# several times longer than its repeaters were sized for. On run W1R's
# repaired database (Full pass 13) 57 of the 138 nets over the slew limit were
# routed at 3 to 11 times their pins' spread (2.5 to 3 mm for pins 250 to
# 320 um apart, round u_sum2), and a second limit repair on them (run W1L)
# left their worst slew where it was. This step reads each such net's
# detailed-route wire, finds the path from its driver to each load along the
# wire, and puts a buffer on that path wherever a load would otherwise lie
# more than max_segment um of wire from its driver, so that each new net
# runs along a piece of the old way and no longer than that. A net driven by
# an SRAM output over its capacitance limit gets its first buffer within
# first_stub um of wire from the pin. The buffers go where the path passes
# nearest to a row and off the SRAMs and their halo, and the repair round legalizes them
# with its other new cells and routes the new nets again.
#
# Chosen: every signal net with a pin over its slew or capacitance limit in
# the round's timing whose routed wire is longer than max_segment, or whose
# driver is an SRAM output over its capacitance limit. Clock nets (signal
# type CLOCK, or a net that reaches a clock pin) are left to the tree's own
# steps. A signal net that repair drives from a clock buffer is not one: run
# D1's step passed over every net so driven (1,075 signal nets are), and
# u_act/net25195 kept its 3 mm of wire. The step fails on a limit report
# line that it cannot read, a chosen net without a wire, a load that the
# wire does not reach, or a buffer that the resizer does not insert.

# Wire of a net as a graph: nodes are the points of its segments, keyed "x y"
# in database units, and edges join points that a segment joins (a segment's
# end that lies on another segment splits it). Returns a dict with nodes
# (key -> {x y}) and adj (key -> list of {key length}).
proc detour_wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "detour split: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      } elseif {$previous eq ""} {
        lappend segments [list {*}$point {*}$point]
      }
      set previous $point
    }
  }
  # Freed with its Tcl command: odb::delete_dbWireDecoder left the command
  # behind, and the session later stopped on a corrupted heap
  rename $decoder ""
  set nodes [dict create]
  set by_x [dict create]
  set by_y [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      if {![dict exists $nodes "$x $y"]} {
        dict set nodes "$x $y" [list $x $y]
        dict lappend by_x $x $y
        dict lappend by_y $y $x
      }
    }
  }
  set adj [dict create]
  foreach key [dict keys $nodes] {
    dict set adj $key {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    if {$x0 == $x1 && $y0 == $y1} {
      continue
    }
    if {$x0 == $x1} {
      set lo [expr {min($y0, $y1)}]
      set hi [expr {max($y0, $y1)}]
      set on [lsort -integer -unique [lmap y [dict get $by_x $x0] {expr {$y >= $lo && $y <= $hi ? $y : [continue]}}]]
      set keys [lmap y $on {list $x0 $y}]
    } elseif {$y0 == $y1} {
      set lo [expr {min($x0, $x1)}]
      set hi [expr {max($x0, $x1)}]
      set on [lsort -integer -unique [lmap x [dict get $by_y $y0] {expr {$x >= $lo && $x <= $hi ? $x : [continue]}}]]
      set keys [lmap x $on {list $x $y0}]
    } else {
      set keys [list [list $x0 $y0] [list $x1 $y1]]
    }
    for {set i 1} {$i < [llength $keys]} {incr i} {
      set a [join [lindex $keys [expr {$i - 1}]]]
      set b [join [lindex $keys $i]]
      lassign $a ax ay
      lassign $b bx by
      set length [expr {abs($ax - $bx) + abs($ay - $by)}]
      dict lappend adj $a [list $b $length]
      dict lappend adj $b [list $a $length]
    }
  }
  # Join the pieces that the segments alone leave apart (a via offset, a
  # junction whose point the decoder does not repeat): each time, the piece
  # nearest to the first one, by its nearest pair of points
  set gap 0
  set keys [dict keys $nodes]
  while {1} {
    set seen [dict create [lindex $keys 0] 1]
    set front [list [lindex $keys 0]]
    while {[llength $front] > 0} {
      set next {}
      foreach key $front {
        foreach edge [dict get $adj $key] {
          set other [lindex $edge 0]
          if {![dict exists $seen $other]} {
            dict set seen $other 1
            lappend next $other
          }
        }
      }
      set front $next
    }
    if {[dict size $seen] == [llength $keys]} {
      break
    }
    set best ""
    foreach a [dict keys $seen] {
      lassign $a ax ay
      foreach b $keys {
        if {[dict exists $seen $b]} {
          continue
        }
        lassign $b bx by
        set d [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$best eq "" || $d < $best_d} {
          set best [list $a $b]
          set best_d $d
        }
      }
    }
    lassign $best a b
    dict lappend adj $a [list $b $best_d]
    dict lappend adj $b [list $a $best_d]
    set gap [expr {max($gap, $best_d)}]
  }
  return [dict create nodes $nodes adj $adj gap $gap]
}

# Node of the graph nearest to a point (Manhattan)
proc detour_nearest_node {graph x y} {
  set best ""
  set best_d 0
  dict for {key point} [dict get $graph nodes] {
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $key
      set best_d $d
    }
  }
  return [list $best $best_d]
}

# Shortest wire distance from the root to every node, and each node's parent
proc detour_tree {graph root} {
  set dist [dict create $root 0]
  set parent [dict create $root ""]
  set open [dict create $root 0]
  set done [dict create]
  while {[dict size $open] > 0} {
    set best ""
    dict for {key d} $open {
      if {$best eq "" || $d < $best_d} {
        set best $key
        set best_d $d
      }
    }
    dict unset open $best
    dict set done $best 1
    foreach edge [dict get $graph adj $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set d [expr {$best_d + $length}]
      if {![dict exists $dist $next] || $d < [dict get $dist $next]} {
        dict set dist $next $d
        dict set parent $next $best
        dict set open $next $d
      }
    }
  }
  return [list $dist $parent]
}

# Keys from the root to a node
proc detour_path {parent key} {
  set path {}
  while {$key ne ""} {
    set path [linsert $path 0 $key]
    set key [dict get $parent $key]
  }
  return $path
}

# Distance in database units from a point to the nearest row
proc detour_row_distance {rows x y} {
  set best -1
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set d [expr {$dx + $dy}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Whether a point lies on an SRAM
proc detour_in_macro {macros x y} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point at wire distance t along a path, with the path's edge (from, to)
# that holds it
proc detour_point_at {graph dist path t} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    set a [lindex $path [expr {$i - 1}]]
    set b [lindex $path $i]
    set da [dict get $dist $a]
    set db [dict get $dist $b]
    if {$db >= $t} {
      lassign $a ax ay
      lassign $b bx by
      set f [expr {$db > $da ? double($t - $da) / ($db - $da) : 0.0}]
      set x [expr {round($ax + $f * ($bx - $ax))}]
      set y [expr {round($ay + $f * ($by - $ay))}]
      return [list $x $y $a $b]
    }
  }
  set last [lindex $path end]
  return [list {*}$last [lindex $path end-1] $last]
}

# Split one net; returns the number of buffers put on it
proc detour_split_net {block net graph max_segment first_stub rows macros label} {
  set dbu [$block getDefUnits]
  set max_dbu [expr {round($max_segment * $dbu)}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "detour split: [$net getName] has no driver cell"
  }
  lassign [$driver getAvgXY] ok dx dy
  set root [lindex [detour_nearest_node $graph $dx $dy] 0]
  lassign [detour_tree $graph $root] dist parent
  # Each load's node, its wire distance from the driver, and the nodes on its way
  set at [dict create]
  foreach load $loads {
    lassign [$load getAvgXY] ok lx ly
    lassign [detour_nearest_node $graph $lx $ly] key gap
    if {![dict exists $dist $key]} {
      error "detour split: the wire of [$net getName] does not reach [$load getName]"
    }
    if {$gap > 10 * $dbu} {
      error "detour split: the wire of [$net getName] ends [expr {$gap / $dbu}] um from [$load getName]"
    }
    dict set at [$load getName] [list $load $key [dict get $dist $key] [detour_path $parent $key]]
  }
  set stub [expr {[[[$driver getInst] getMaster] getType] eq "BLOCK" ? round($first_stub * $dbu) : 0}]
  # Sources to serve: {start distance, on-path key after which loads follow, load names}
  set queue [list [list 0 $root [dict keys $at] $stub]]
  set added 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] d0 anchor names first
    set queue [lrange $queue 1 end]
    while {[llength $names] > 0} {
      set far ""
      foreach name $names {
        set d [lindex [dict get $at $name] 2]
        if {$far eq "" || $d > $far_d} {
          set far $name
          set far_d $d
        }
      }
      set reach [expr {$first > 0 ? $first : $max_dbu}]
      if {$far_d - $d0 <= $reach && $first == 0} {
        break
      }
      if {$far_d - $d0 <= $first} {
        break
      }
      # Where on the farthest load's way the buffer goes: the furthest point
      # within reach that lies near a row
      set path [lindex [dict get $at $far] 3]
      set target [expr {$d0 + $reach}]
      set low [expr {$first > 0 ? $d0 + round(2 * $dbu) : $d0 + $max_dbu / 2}]
      set chosen ""
      set step [expr {$first > 0 ? round(2 * $dbu) : round(10 * $dbu)}]
      for {set t $target} {$t >= $low} {incr t -$step} {
        set point [detour_point_at $graph $dist $path $t]
        if {[detour_in_macro $macros [lindex $point 0] [lindex $point 1]]} {
          continue
        }
        set row_d [detour_row_distance $rows [lindex $point 0] [lindex $point 1]]
        if {$chosen eq "" || $row_d < $chosen_d} {
          set chosen [list $t {*}$point]
          set chosen_d $row_d
        }
        if {$row_d <= round(3 * $dbu)} {
          break
        }
      }
      # No point of the window lies off the SRAMs: take the first one past it
      # that does, before the farthest load, or else the window's end
      for {set t [expr {$target + $step}]} {$chosen eq "" && $t < $far_d} {incr t $step} {
        set point [detour_point_at $graph $dist $path $t]
        if {![detour_in_macro $macros [lindex $point 0] [lindex $point 1]]} {
          set chosen [list $t {*}$point]
        }
      }
      if {$chosen eq ""} {
        set chosen [list $target {*}[detour_point_at $graph $dist $path $target]]
      }
      lassign $chosen t x y from to
      # Loads whose way passes through the chosen edge follow the buffer
      set moved {}
      set kept {}
      foreach name $names {
        set way [lindex [dict get $at $name] 3]
        set i [lsearch -exact $way $to]
        if {$i > 0 && [lindex $way [expr {$i - 1}]] eq $from} {
          lappend moved $name
        } else {
          lappend kept $name
        }
      }
      if {[llength $moved] == 0} {
        error "detour split: no load of [$net getName] lies past the point chosen on its wire"
      }
      set buffer_name [format "%s_%d" $label [incr ::detour_split_count]]
      set pins {}
      foreach name $moved {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          error "detour split: the timer has no pin $name"
        }
        lappend pins $pin
      }
      # The resizer places the buffer itself and the step then moves it: with
      # -location, insert_buffer stopped the session with a segmentation fault
      # in legalization on a point of run W1LR's wires (x 1,471.77 um,
      # y 744.97 um).
      insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -load_pins $pins \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [[[[lindex [dict get $at [lindex $moved 0]] 0] getNet] getFirstOutput] getInst]
      if {$buffer eq "NULL" || ![string match *$buffer_name* [$buffer getName]]} {
        error "detour split: insert_buffer put no buffer in front of [lindex $moved 0]"
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      lappend queue [list $t $to $moved 0]
      set names $kept
      set first 0
    }
  }
  return $added
}

# Choose and split the nets; returns the number of buffers added
proc detour_split {block label max_segment first_stub} {
  set report $::env(REPORTS_DIR)/$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set chosen [dict create]
  set sram_cap [dict create]
  set section ""
  set lines 0
  foreach line [split [read $stream] "\n"] {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section cap
    }
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
      close $stream
      error "$label: unparsed limit line: $line"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # The database keeps the brackets of generated names escaped
      set slash [string last / $name]
      set iterm [$block findITerm [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]]
    }
    if {$iterm ne "NULL"} {
      set dbnet [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      set dbnet [expr {$bterm ne "NULL" ? [$bterm getNet] : "NULL"}]
    }
    if {$dbnet eq "NULL"} {
      close $stream
      error "$label: no net for the limit violator $name"
    }
    dict set chosen [$dbnet getName] $dbnet
    if {$section eq "cap" && $iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      dict set sram_cap [$dbnet getName] 1
    }
  }
  close $stream
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # SRAMs, which routes on met4 may cross, widened by the halo in which the
  # repair round pulls new cells out: no buffer goes there (run D2's first
  # round put 10 within 2 um of an SRAM's read face, which the round then
  # moved by 28 um)
  set macros {}
  set halo [expr {round($::env(ECO_MACRO_HALO) * [$block getDefUnits])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set dbu [$block getDefUnits]
  set ::detour_split_count 0
  set added 0
  set split 0
  set out [open $::env(REPORTS_DIR)/$label.txt w]
  puts $out [format "%-56s %9s %8s %7s %7s" net routed_um hpwl_um buffers gap_um]
  dict for {name net} $chosen {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set graph [detour_wire_graph $net]
    set length 0
    dict for {key edges} [dict get $graph adj] {
      foreach edge $edges {
        incr length [lindex $edge 1]
      }
    }
    set length [expr {$length / 2.0 / $dbu}]
    if {$length <= $max_segment && ![dict exists $sram_cap $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set buffers [detour_split_net $block $net $graph $max_segment $first_stub $rows $macros $label]
    puts $out [format "%-56s %9.1f %8.1f %7d %7.2f" $name $length $span $buffers [expr {[dict get $graph gap] / double($dbu)}]]
    incr added $buffers
    if {$buffers > 0} {
      incr split
    }
  }
  close $out
  puts "$label: $lines limit violations on [dict size $chosen] nets; $split nets split along their wires by $added buffers ($::env(REPORTS_DIR)/$label.txt)"
  return $added
}
