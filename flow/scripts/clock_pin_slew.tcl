# Buffer the clock pins that the routed tree reaches with too slow an edge
#
# Sourced by the repair stage once the extracted parasitics and the SDC are
# read. Sign-off allows 150 ps of slew at a clock pin at the typical corner.
# On Full pass 3's final database (run B) 52 of 6,559 clock pins were over, up
# to 520 ps, each at the far end of a long tree net with few sinks: a leaf
# net of 613 um, level-3 nets of the APB clock of up to 740 um, a single
# register on a level-1 net of the gated capture clock. The stage times the
# slow and fast corners only; there the same pins read 1.55 to 1.62 times
# their typical slew, so the step holds the slow corner to
# ECO_CLOCK_PIN_SLEW ns. For each clock net, the sequential clock pins over
# that limit get clock buffers of their own, one for each group of up to
# ECO_CLOCK_PIN_GROUP pins within ECO_CLOCK_PIN_REACH um, at its centre, and
# the net's wire then ends at the buffer's input; a lone SRAM clock pin gets
# a stronger driver instead. The new nets are estimated from their placement
# until the stage extracts them again, and the buffers add their
# delay to the arrival at those pins, which the stage's timing repair sees.

proc clock_sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [string match clk* [$mterm getName]])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set slew_limit $::env(ECO_CLOCK_PIN_SLEW)
set slew_buffers 0
set slew_pins 0
# Bring the slews up to date after the SRAM clock buffers
sta::worst_slack_cmd max
set slew_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set over {}
  set worst 0
  foreach iterm [clock_sink_iterms $net] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      lappend over $iterm
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {[llength $over]} {
    lappend slew_nets [list $net $over $worst]
  }
}
set slew_resized 0
foreach entry $slew_nets {
  lassign $entry net over worst
  # An SRAM clock pin faces a channel without rows, where a new buffer would
  # be legalized far from it: its own driver gets the strongest clock buffer
  # instead.
  set first [lindex $over 0]
  if {[llength $over] == 1 && [[[$first getInst] getMaster] isBlock]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL"} {
      set driver_inst [$driver getInst]
      set old_master [[$driver_inst getMaster] getName]
      if {[string match *clkbuf* $old_master] && $old_master ne $::env(ECO_CLOCK_PIN_DRIVER)} {
        replace_cell [get_cells [$driver_inst getName]] $::env(ECO_CLOCK_PIN_DRIVER)
        puts [format "eco: %s: %s at %.3f ns at the slow corner, driver %s from %s to %s" \
          [$net getName] [$first getName] $worst [$driver_inst getName] $old_master $::env(ECO_CLOCK_PIN_DRIVER)]
        incr slew_resized
        incr slew_pins
        continue
      }
    }
    puts [format "eco: %s: %s at %.3f ns at the slow corner, left as it is" [$net getName] [$first getName] $worst]
    continue
  }
    set located {}
  foreach iterm $over {
    set box [$iterm getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  # A group takes the pins within ECO_CLOCK_PIN_REACH um of its first pin,
  # in x and in y, up to ECO_CLOCK_PIN_GROUP of them
  set located [lsort -integer -index 0 $located]
  set reach [to_dbu $block $::env(ECO_CLOCK_PIN_REACH)]
  set groups {}
  while {[llength $located]} {
    lassign [lindex $located 0] gx gy
    set group {}
    set rest {}
    foreach item $located {
      lassign $item px py
      if {[llength $group] < $::env(ECO_CLOCK_PIN_GROUP) && abs($px - $gx) <= $reach && abs($py - $gy) <= $reach} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set located $rest
  }
  foreach group $groups {
    set x 0
    set y 0
    set pins {}
    foreach item $group {
      lassign $item px py iterm
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set x [to_um $block [expr {$x / [llength $group]}]]
    set y [to_um $block [expr {$y / [llength $group]}]]
    set label "clock_pin_slew_$slew_buffers"
    insert_buffer -buffer_cell $::env(ECO_CLOCK_PIN_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name $label -net_name ${label}_net
    puts [format "eco: %s: %d clock pins up to %.3f ns at the slow corner, one buffer at (%.1f, %.1f)" \
      [$net getName] [llength $group] $worst $x $y]
    incr slew_buffers
    incr slew_pins [llength $group]
  }
}
sta::worst_slack_cmd max
set still 0
foreach entry $slew_nets {
  foreach iterm [lindex $entry 1] {
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew > $slew_limit} {
      incr still
      puts [format "eco: %s still %.3f ns (estimate)" [$iterm getName] $slew]
    }
  }
}
puts "eco: $slew_buffers clock buffers and $slew_resized stronger drivers for $slew_pins clock pins over $slew_limit ns at the slow corner, $still still over (estimate)"
