# SRAM slots and row keep-outs

# Snap a length to the manufacturing grid of 5 nm
proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# Find the lowest bottom edge at or above a floor that puts the top edge on the SRAM top grid
proc sram_y_above {floor height} {
  set pitch $::env(SRAM_TOP_PITCH)
  set offset $::env(SRAM_TOP_OFFSET)
  set k [expr {int(ceil(($floor + $height - $offset) / $pitch - 1e-9))}]
  return [on_grid [expr {$k * $pitch + $offset - $height}]]
}

# Find the highest bottom edge whose top edge stays at or below a ceiling and on the SRAM top grid
proc sram_y_below {ceiling height} {
  set pitch $::env(SRAM_TOP_PITCH)
  set offset $::env(SRAM_TOP_OFFSET)
  set k [expr {int(floor(($ceiling - $offset) / $pitch + 1e-9))}]
  return [on_grid [expr {$k * $pitch + $offset - $height}]]
}

# Give the slot of every SRAM in a die of the given size, as name -> {x y orientation}
proc sram_slots {die_width die_height sram_width sram_height} {
  set channel $::env(MACRO_CHANNEL)
  set tie_off $::env(MACRO_TIE_OFF_GAP)

  # West column, port-1 tie-offs facing the west and south edges
  # u_cap_tx0 is mirrored so that its data face turns south to the logic; facing
  # north, its data nets crossed the macro itself (Global route 1).
  set column_x [on_grid $tie_off]
  set obs0_y [sram_y_above $tie_off $sram_height]
  set obs1_y [sram_y_above [expr {$obs0_y + $sram_height + $channel}] $sram_height]
  set tx0_y [sram_y_above [expr {$obs1_y + $sram_height + $channel}] $sram_height]

  # South row, write faces over the south channel
  set sum_y [sram_y_above $channel $sram_height]
  set sum0_x [on_grid [expr {$column_x + $sram_width + $channel}]]
  set sum1_x [on_grid [expr {$sum0_x + $sram_width + $channel}]]
  set sum2_x [on_grid [expr {$sum1_x + $sram_width + $channel}]]

  # North row, port-1 tie-offs facing the north edge
  set tx1_x [on_grid [expr {$column_x + $sram_width + $::env(NORTH_CHANNEL)}]]
  set tx1_y [sram_y_below [expr {$die_height - $tie_off}] $sram_height]

  return [dict create \
    u_cap_obs0 [list $column_x $obs0_y R180] \
    u_cap_obs1 [list $column_x $obs1_y R180] \
    u_cap_tx0 [list $column_x $tx0_y MY] \
    u_cap_tx1 [list $tx1_x $tx1_y R0] \
    u_sum0 [list $sum0_x $sum_y R0] \
    u_sum1 [list $sum1_x $sum_y R0] \
    u_sum2 [list $sum2_x $sum_y R0]]
}

# Give the notch in the die's northeast corner, as {x0 y0 x1 y1}
proc notch_box {die_width die_height} {
  set x0 [on_grid [expr {$die_width * (1.0 - $::env(NOTCH_WIDTH))}]]
  set y0 [on_grid [expr {$die_height * (1.0 - $::env(NOTCH_HEIGHT))}]]
  return [list $x0 $y0 $die_width $die_height]
}

# Widen the notch by the row halo, so that no row rail ends on its edge
proc notch_keepout {die_width die_height} {
  set halo $::env(MACRO_ROW_HALO)
  lassign [notch_box $die_width $die_height] x0 y0 x1 y1
  return [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x1 $y1]
}

# List the regions that carry no rows: the notch, each SRAM with its halo, the
# strips between tie-off faces and the die edge, the lower gap of the column
# above its band of rows and the channels around the south row. The transmit entry gap, the rev B
# slot west of u_sum0, the port pockets and the open core keep their rows.
proc row_keepouts {die_width die_height boxes {pockets {}}} {
  set halo $::env(MACRO_ROW_HALO)
  set keepouts [list [notch_keepout $die_width $die_height]]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }

  lassign [dict get $boxes u_cap_obs0] column_x0 obs0_y0 column_x1 obs0_y1
  lassign [dict get $boxes u_cap_obs1] - obs1_y0 - obs1_y1
  lassign [dict get $boxes u_cap_tx0] - tx0_y0 - tx0_y1
  lassign [dict get $boxes u_cap_tx1] tx1_x0 tx1_y0 tx1_x1 tx1_y1
  lassign [dict get $boxes u_sum0] sum0_x0 sum_y0 sum0_x1 sum_y1
  lassign [dict get $boxes u_sum1] sum1_x0 - sum1_x1 -
  lassign [dict get $boxes u_sum2] sum2_x0 - sum2_x1 -

  # Column strips and lower gap
  # The lower gap keeps a band of rows along u_cap_obs0, whose read data pins
  # face it. Without them the buffers for those pins were legalized 400 um away.
  lappend keepouts [list 0 0 $column_x0 $obs1_y1]
  lappend keepouts [list 0 $tx0_y0 $column_x0 $tx0_y1]
  lappend keepouts [list $column_x0 0 $column_x1 $obs0_y0]
  lappend keepouts [list 0 [expr {$obs0_y1 + $halo + $::env(COLUMN_GAP_BAND)}] $column_x1 $obs1_y0]

  # North row strip
  lappend keepouts [list $tx1_x0 $tx1_y1 $tx1_x1 $die_height]

  # South channel, the gaps between sums and the gap east of u_sum2
  lappend keepouts [list $sum0_x0 0 $die_width $sum_y0]
  lappend keepouts [list $sum0_x1 0 $sum1_x0 $sum_y1]
  lappend keepouts [list $sum1_x1 0 $sum2_x0 $sum_y1]
  lappend keepouts [list $sum2_x1 0 $die_width $sum_y1]

  # Port pockets keep their rows
  foreach pocket $pockets {
    set kept {}
    foreach box $keepouts {
      set kept [concat $kept [subtract_box $box $pocket]]
    }
    set keepouts $kept
  }
  return $keepouts
}

# Give the parts of a box that lie outside another, as a list of boxes
proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set parts {}
  if {$hy0 > $y0} {
    lappend parts [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend parts [list $x0 $hy1 $x1 $y1]
  }
  set band_y0 [expr {max($y0, $hy0)}]
  set band_y1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend parts [list $x0 $band_y0 $hx0 $band_y1]
  }
  if {$hx1 < $x1} {
    lappend parts [list $hx1 $band_y0 $x1 $band_y1]
  }
  return $parts
}

# List the port names of a bus, lowest bit first
proc bus_pins {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[(\\d+)\\\])?$" [$bterm getName] - - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {$bits eq ""} {
    error "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Give the south edge's pin rows, as group -> {pins start}
# Scan is centred on the gap between u_sum0 and u_sum1. APB and the interrupt
# end at the middle of the channel east of u_sum2, which leads to the APB
# slave under the notch.
proc south_pin_rows {block boxes die_width} {
  set spacing $::env(PIN_SPACING)
  set scan {}
  foreach base {scan_en test_mode scan_in scan_out} {
    set scan [concat $scan [bus_pins $block $base]]
  }
  set gap_centre [expr {([lindex [dict get $boxes u_sum0] 2] + [lindex [dict get $boxes u_sum1] 0]) / 2.0}]
  set scan_start [expr {$gap_centre - ([llength $scan] - 1) * $spacing / 2.0}]

  set apb {}
  foreach base {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr irq} {
    set apb [concat $apb [bus_pins $block $base]]
  }
  set apb_end [expr {($die_width + [lindex [dict get $boxes u_sum2] 2]) / 2.0}]
  set apb_start [expr {$apb_end - ([llength $apb] - 1) * $spacing}]
  return [dict create scan [list $scan $scan_start] apb [list $apb $apb_start]]
}

# Give the port pockets: a few rows in the south channel over the APB pin
# row, clipped to the core, as {x0 y0 x1 y1}
# The scan row has none. Its gap's mouth held no router violations in run E4,
# and a pocket under the gap filled with the tie cells and drivers of the SRAM
# pins in the gap above it, which left no room for antenna diodes (run X1).
proc port_pockets {block boxes die_width row_height} {
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set margin $::env(PORT_POCKET_MARGIN)
  set pockets {}
  if {$::env(PORT_POCKET_ROWS) == 0} {
    return $pockets
  }
  lassign [dict get [south_pin_rows $block $boxes $die_width] apb] pins start
  set end [expr {$start + ([llength $pins] - 1) * $::env(PIN_SPACING)}]
  lappend pockets [list [on_grid [expr {max($core_x0, $start - $margin)}]] $core_y0 \
    [on_grid [expr {min($core_x1, $end + $margin)}]] \
    [on_grid [expr {$core_y0 + $::env(PORT_POCKET_ROWS) * $row_height}]]]
  return $pockets
}

# Bands of rows under the sum SRAMs' write faces
# The south channel holds no rows, so a buffer for a write-face pin was
# legalized about 430 um away, above the SRAM, and the nets from the Gram
# engine ran round the SRAM to the pins with up to 33 antenna diodes each
# (run Y2 of Full pass 10). WRITE_FACE_ROWS whole rows of the core's row grid,
# the highest that stay clear of the SRAM's row halo, keep their rows under
# each sum SRAM (0: none). Like the port pockets, they are kept free in global
# placement.
proc write_face_bands {block boxes row_height} {
  set bands {}
  if {$::env(WRITE_FACE_ROWS) == 0} {
    return $bands
  }
  set core_y0 [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
  foreach name {u_sum0 u_sum1 u_sum2} {
    lassign [dict get $boxes $name] x0 y0 x1 -
    set top [expr {floor(($y0 - $::env(MACRO_ROW_HALO) - $core_y0) / $row_height + 1e-9)}]
    set bottom [expr {$top - $::env(WRITE_FACE_ROWS)}]
    if {$bottom < 0} {
      error "slots: $name leaves no room for $::env(WRITE_FACE_ROWS) rows under its write face"
    }
    lappend bands [list [on_grid $x0] [on_grid [expr {$core_y0 + $bottom * $row_height}]] \
      [on_grid $x1] [on_grid [expr {$core_y0 + $top * $row_height}]]]
  }
  return $bands
}

# Give the keep-out that takes the write-face bands' row area back, as a list
# of at most one box {x0 y0 x1 y1}
# The bands add rows in the south channel, which took the starting
# utilization from 45.58% to 44.96% against the target of 46 +- 0.5 (run Z1 of
# Full pass 10). As many whole rows, rounded up, leave the top of the strip
# north of u_cap_tx0, which global placement keeps free (COLUMN_TOP_SCREEN)
# and whose rows hold only the tie-offs along the SRAM's north face.
proc band_offsets {block boxes bands row_height} {
  if {[llength $bands] == 0} {
    return {}
  }
  set band_area 0.0
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    set band_area [expr {$band_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  lassign [dict get $boxes u_cap_tx0] - - tx0_x1 tx0_y1
  set strip_width [expr {$tx0_x1 - $core_x0}]
  set rows [expr {int(ceil($band_area / ($strip_width * $row_height) - 1e-9))}]
  set top_row [expr {floor(($core_y1 - $core_y0) / $row_height + 1e-9)}]
  set y0 [on_grid [expr {$core_y0 + ($top_row - $rows) * $row_height}]]
  if {$y0 < $tx0_y1 + $::env(MACRO_ROW_HALO) + $::env(ROW_MIN_WIDTH)} {
    error "slots: the strip north of u_cap_tx0 has no room to give back $rows rows"
  }
  puts [format "slots: %.0f um2 of write-face rows given back by %d rows north of u_cap_tx0, y %.2f up" \
    $band_area $rows $y0]
  return [list [list 0 $y0 [on_grid $tx0_x1] [expr {$core_y1 + 1.0}]]]
}

# Split one row around the keep-outs, dropping pieces too short for taps
proc row_pieces {row_x0 row_x1 row_y0 row_y1 keepouts site_width min_width} {
  set blocked {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $row_y0 || $y0 >= $row_y1 || $x1 <= $row_x0 || $x0 >= $row_x1} {
      continue
    }
    # Widen to whole sites
    set x0 [expr {$row_x0 + floor(($x0 - $row_x0) / $site_width + 1e-9) * $site_width}]
    set x1 [expr {$row_x0 + ceil(($x1 - $row_x0) / $site_width - 1e-9) * $site_width}]
    lappend blocked [list $x0 $x1]
  }

  set pieces {}
  set start $row_x0
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend pieces [list $start $row_x1]
  }

  set kept {}
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $min_width - 1e-9} {
      lappend kept $piece
    }
  }
  return $kept
}
