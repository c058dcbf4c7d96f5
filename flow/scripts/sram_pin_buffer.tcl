# Buffers in front of the SRAMs' signal inputs
#
# Sourced at global route, inside the incremental global route, before the
# slew repair. The run-time SRAM abstract gives each input pin a gate area of
# 0.06 um2, so one diode lets about 100 um of met3 reach such a pin, and each
# further diode adds about 14 um. On run Y1's global routes (Full pass 10),
# 64 nets into SRAM inputs carried 896 diodes, up to 33 on a net, and their
# drivers' slews at the slow corner were up to 1.9 ns against 1.0 ns. For
# each SRAM input other than a clock whose net reaches a pin more than
# SRAM_PIN_BUFFER_REACH um (Manhattan) from it, a SRAM_PIN_BUFFER goes on
# the row nearest to the pin, if that is within SRAM_PIN_BUFFER_NEAR um, so
# that only a short wire runs to the pin and the long wire ends at a
# standard-cell input. Pins without a row that near get none. The
# buffers are legalized with the repair's other cells;
# the stage reports how far they land from their pins.

proc sram_pin_reach {iterm dbu} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "sram_pin_buffer: [$iterm getName] has no location"
  }
  set reach 0
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[string match *diode* [[[$other getInst] getMaster] getName]]} {
      continue
    }
    lassign [$other getAvgXY] ok2 x2 y2
    if {$ok2} {
      set reach [expr {max($reach, abs($x2 - $x) + abs($y2 - $y))}]
    }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] ok2 x2 y2
    if {$ok2} {
      set reach [expr {max($reach, abs($x2 - $x) + abs($y2 - $y))}]
    }
  }
  return [expr {double($reach) / $dbu}]
}

set dbu [$block getDefUnits]
set near [to_dbu $block $::env(SRAM_PIN_BUFFER_NEAR)]
set ::sram_pin_buffers {}
set sram_pin_seen 0
set sram_pin_rowless 0

# Only where rows stand near the pin: the sum SRAMs' write faces open
# on the south channel and the gaps between them, which hold no rows, and
# buffers for those pins were legalized up to 690 um away (a trial on run
# X7's tree database).
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc sram_pin_nearest_row {row_boxes x y} {
  set best ""
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {($y0 + $y1) / 2}]
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $cx $cy]
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[string match clk* [$mterm getName]] || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    incr sram_pin_seen
    set reach [sram_pin_reach $iterm $dbu]
    if {$reach <= $::env(SRAM_PIN_BUFFER_REACH)} {
      continue
    }
    # The buffer goes on the nearest row, if that is near the pin
    lassign [$iterm getAvgXY] ok x y
    lassign [sram_pin_nearest_row $row_boxes $x $y] d bx by
    if {$d eq "" || $d > $near} {
      incr sram_pin_rowless
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "sram_pin_buffer: no timing pin for [$iterm getName]"
    }
    set label "sram_pin_buffer_[llength $::sram_pin_buffers]"
    insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -load_pins $pin \
      -location [list [to_um $block $bx] [to_um $block $by]] \
      -buffer_name $label -net_name ${label}_net
    lappend ::sram_pin_buffers $iterm
  }
}
puts "sram_pin_buffer: [llength $::sram_pin_buffers] of $sram_pin_seen SRAM signal inputs reached from over $::env(SRAM_PIN_BUFFER_REACH) um get a buffer; $sram_pin_rowless more have no row within $::env(SRAM_PIN_BUFFER_NEAR) um"

# How far the legalized buffers stand from their pins (called after legalization)
proc report_sram_pin_buffers {block} {
  set far 0
  set worst 0
  foreach pin $::sram_pin_buffers {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "sram_pin_buffer: [$pin getName] has no driver"
    }
    lassign [$driver getAvgXY] - x y
    lassign [$pin getAvgXY] - px py
    set d [to_um $block [expr {abs($x - $px) + abs($y - $py)}]]
    set worst [expr {max($worst, $d)}]
    if {$d > 50} {
      incr far
    }
  }
  puts [format "sram_pin_buffer: %d buffers, %d over 50 um from their pins, farthest %.1f um" \
    [llength $::sram_pin_buffers] $far $worst]
}
