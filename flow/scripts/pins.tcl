# Pin placement

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/slots.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the die, the notch and the SRAM boxes
set die [$block getDieArea]
set die_width [to_um $block [$die xMax]]
set die_height [to_um $block [$die yMax]]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [to_um $block [$box xMin]] [to_um $block [$box yMin]]]
  }
}
if {$notch eq ""} {
  error "pins: no notch blockage in the die's northeast corner"
}
lassign $notch notch_x notch_y
set boxes [dict create]
dict for {name inst} [sram_instances $block] {
  set box [$inst getBBox]
  dict set boxes $name [list [to_um $block [$box xMin]] [to_um $block [$box yMin]] \
    [to_um $block [$box xMax]] [to_um $block [$box yMax]]]
}

# Place a row of pins along one edge from a start point, one pin per spacing,
# each on the nearest track and reaching inward from the edge
proc pin_row {pins layer_name along fixed start inward} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set pitch [to_um $block [$layer getPitch]]
  set offset [to_um $block [$layer getOffset]]
  set width [to_um $block [$layer getWidth]]
  set length [expr {max(1.0, 2.0 * $width)}]
  set index 0
  foreach pin $pins {
    set position [expr {$start + $index * $::env(PIN_SPACING)}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set depth [expr {$fixed + $inward * $length / 2.0}]
    if {$along eq "x"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $position $depth] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $pin -layer $layer_name -location [list $depth $position] -pin_size [list $length $width]
    }
    incr index
  }
  puts [format "pins: %3d on %s from %s %.2f at %s = %.2f" [llength $pins] $layer_name $along $start \
    [expr {$along eq "x" ? "y" : "x"}] $fixed]
}

# Start a row of pins so that it is centred on a point
proc centred {pins centre} {
  return [expr {$centre - ([llength $pins] - 1) * $::env(PIN_SPACING) / 2.0}]
}

set horizontal $::env(IO_PLACER_H)
set vertical $::env(IO_PLACER_V)

# Transmit input: west edge, in the entry gap between u_cap_obs1 and u_cap_tx0
set transmit [concat [bus_pins $block tx_tvalid] [bus_pins $block tx_tdata]]
set gap_bottom [lindex [dict get $boxes u_cap_obs1] 3]
set gap_top [lindex [dict get $boxes u_cap_tx0] 1]
pin_row $transmit $horizontal y 0 [centred $transmit [expr {($gap_bottom + $gap_top) / 2.0}]] 1

# Observation input: north edge, in the channel east of the column
set observation [concat [bus_pins $block obs_tvalid] [bus_pins $block obs_tdata]]
set column_east [lindex [dict get $boxes u_cap_tx0] 2]
set north_row_west [lindex [dict get $boxes u_cap_tx1] 0]
pin_row $observation $vertical x $die_height [centred $observation [expr {($column_east + $north_row_west) / 2.0}]] -1

# Core clock and reset: the notch's horizontal edge next to its inner corner
set clock_reset [concat [bus_pins $block clk] [bus_pins $block rst_n]]
set start [expr {$notch_x + $::env(PIN_CORNER_GAP)}]
pin_row $clock_reset $vertical x $notch_y $start -1

# Predistorted output: I on the notch's horizontal edge after the clock,
# valid and Q on its vertical edge, both from the inner corner outward
set output_i [lrange [bus_pins $block dac_tdata] 0 11]
set output_q [concat [bus_pins $block dac_tvalid] [lrange [bus_pins $block dac_tdata] 12 23]]
set start [expr {$notch_x + 2 * $::env(PIN_CORNER_GAP) + [llength $clock_reset] * $::env(PIN_SPACING)}]
pin_row $output_i $vertical x $notch_y $start -1
pin_row $output_q $horizontal y $notch_x [expr {$notch_y + $::env(PIN_CORNER_GAP)}] -1

# Scan, APB and interrupt: south edge
# Scan stands in front of the gap between u_sum0 and u_sum1. APB and the
# interrupt end at the channel east of u_sum2, which leads to the APB slave
# under the notch. The APB row has a pocket of rows for its port buffers.
dict for {group row} [south_pin_rows $block $boxes $die_width] {
  lassign $row pins start
  pin_row $pins $vertical x 0 $start 1
}

# Stop on any port without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "pins: ports without a place: $unplaced"
}

write_db $::env(OUTPUT_DB)
