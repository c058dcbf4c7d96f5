# Global placement

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Keep signals and clocks on met1 to met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Tell whether any row lies in a box
proc has_rows {block box} {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Trim a channel to the part farther than a margin from the signal pins near it
proc away_from_pins {block box margin} {
  lassign $box x0 y0 x1 y1
  set low {}
  set high {}
  set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set pin [$bpin getBBox]
      if {[$pin xMin] >= $x1 + $margin || [$pin xMax] <= $x0 - $margin \
          || [$pin yMin] >= $y1 + $margin || [$pin yMax] <= $y0 - $margin} {
        continue
      }
      set pin_low [expr {$horizontal ? [$pin xMin] : [$pin yMin]}]
      set pin_high [expr {$horizontal ? [$pin xMax] : [$pin yMax]}]
      set low [expr {$low eq "" ? $pin_low : min($low, $pin_low)}]
      set high [expr {$high eq "" ? $pin_high : max($high, $pin_high)}]
    }
  }
  if {$low eq ""} {
    return $box
  }
  if {$horizontal} {
    if {$low + $high < $x0 + $x1} {
      set x0 [expr {max($x0, $high + $margin)}]
    } else {
      set x1 [expr {min($x1, $low - $margin)}]
    }
    return [expr {$x1 > $x0 ? [list $x0 $y0 $x1 $y1] : {}}]
  }
  if {$low + $high < $y0 + $y1} {
    set y0 [expr {max($y0, $high + $margin)}]
  } else {
    set y1 [expr {min($y1, $low - $margin)}]
  }
  return [expr {$y1 > $y0 ? [list $x0 $y0 $x1 $y1] : {}}]
}

# Softly block the channels between facing SRAMs
# Global placement would otherwise fill them, and global routing overflows
# at their mouths. A channel that opens on ports stays free beside them, so
# that the input registers can sit by the pins. Channels without rows need nothing.
set reach [to_dbu $block [expr {2 * $::env(MACRO_CHANNEL)}]]
set pin_margin [to_dbu $block $::env(MACRO_CHANNEL)]
set macros [dict values [sram_instances $block]]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set channel {}
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x <= $reach} {
      set channel [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0 && $gap_y > 0 && $gap_y <= $reach} {
      set channel [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    }
    if {$channel eq "" || ![has_rows $block $channel]} {
      continue
    }
    set channel [away_from_pins $block $channel $pin_margin]
    if {$channel eq ""} {
      continue
    }
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setSoft
    puts [format "place: soft blockage between %s and %s: %s" [$first getName] [$second getName] \
      [lmap value $channel {format %.2f [to_um $block $value]}]]
  }
}

# Screen the band between the south row and the notch
# Global placement packed it with the coefficient store and the actuator, and
# once repair and hold buffers were added global routing overflowed there and
# detoured into the notch (Global route 3). Soft stripes keep part of the band
# free in global placement, so that cells spill into the open core and the
# buffers find rows nearby when they are legalized.
if {$::env(BAND_SCREEN_PITCH) > 0} {
  set notch ""
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "place: no notch blockage found"
  }
  set band_y0 0
  dict for {name inst} [sram_instances $block] {
    if {[string match u_sum* $name]} {
      set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax] + [to_dbu $block $::env(MACRO_ROW_HALO)])}]
    }
  }
  set band_x1 [[$block getCoreArea] xMax]
  set pitch [to_dbu $block $::env(BAND_SCREEN_PITCH)]
  set width [to_dbu $block $::env(BAND_SCREEN_WIDTH)]
  set stripes 0
  for {set x [expr {[$notch xMin] + $pitch - $width}]} {$x + $width <= $band_x1} {incr x $pitch} {
    set stripe [odb::dbBlockage_create $block $x $band_y0 [expr {$x + $width}] [$notch yMin]]
    $stripe setSoft
    incr stripes
  }
  puts [format "place: %d soft stripes of %.0f um every %.0f um over the band from y %.2f to %.2f um" \
    $stripes $::env(BAND_SCREEN_WIDTH) $::env(BAND_SCREEN_PITCH) [to_um $block $band_y0] [to_um $block [$notch yMin]]]
}

# Keep the coefficient store beside its selection muxes
# The active copy's 1,008 outputs fan into the 7:1 muxes of stage A6. Left
# free, the placer put the store at the east end of the band and the muxes
# west of it, and those wires overflowed the band (Global route 3). A region
# at the east end of the band holds the store, the muxes and the A6 registers,
# so that only the registered coefficients cross the band.
proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

if {$::env(COEF_REGION_UTILIZATION) > 0} {
  # Collect the store and trace the active copy forward to the next registers
  set members [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match u_coef/* [$inst getName]]} {
      dict set members $inst 1
      if {[string match u_coef/g_active* [$inst getName]]} {
        lappend front $inst
      }
    }
  }
  set store_cells [dict size $members]
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          if {![$sink isInputSignal] || [dict exists $members $load]} {
            continue
          }
          dict set members $load 1
          if {![is_register [$load getMaster]]} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  set member_area 0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    incr member_area [expr {[$master getWidth] * [$master getHeight]}]
  }

  # Find the band between the south row and the notch
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "place: no notch blockage found"
  }
  set band_y0 0
  dict for {name inst} [sram_instances $block] {
    if {[string match u_sum* $name]} {
      set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
    }
  }
  set band_y1 [$notch yMin]
  set band_x1 [[$block getCoreArea] xMax]

  # Widen the region westward until its free row area holds the members at the target
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        lappend fixed_boxes [list [$box xMin] [expr {[$box getDX] * [$box getDY]}]]
      }
    }
  }
  set needed [expr {$member_area * 100.0 / $::env(COEF_REGION_UTILIZATION)}]
  set step [to_dbu $block 10]
  for {set band_x0 [expr {$band_x1 - $step}]} {$band_x0 > [$notch xMin]} {incr band_x0 -$step} {
    set free 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        set free [expr {$free + max(0, min([$box xMax], $band_x1) - max([$box xMin], $band_x0)) * double([$box dy])}]
      }
    }
    foreach fixed $fixed_boxes {
      if {[lindex $fixed 0] >= $band_x0} {
        set free [expr {$free - [lindex $fixed 1]}]
      }
    }
    if {$free >= $needed} {
      break
    }
  }
  if {$band_x0 <= [$notch xMin]} {
    error "place: the band cannot hold the coefficient store at $::env(COEF_REGION_UTILIZATION)%"
  }

  # Make the region and put the members in it
  set region [odb::dbRegion_create $block coef_select]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $band_x0 $band_y0 $band_x1 $band_y1
  set group [odb::dbGroup_create $region coef_select]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "place: region coef_select %.2f %.2f %.2f %.2f um, %d store and %d selection cells, %.0f um2 at %s%%" \
    [to_um $block $band_x0] [to_um $block $band_y0] [to_um $block $band_x1] [to_um $block $band_y1] \
    $store_cells [expr {[dict size $members] - $store_cells}] [expr {$member_area / 1e6}] $::env(COEF_REGION_UTILIZATION)]
}

# Give every tie-off pin a tie cell of its own
# With one tie cell per SRAM wrapper, a net of 43 pins around the macro
# missed the slew limit by 0.85 ns after the clock tree.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Place the cells, weighting the critical nets
# The resizer's trial buffers are taken out again, so the netlist stays the
# floorplan's and repair is left to the next stage.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Legalize into the rows
# Tie cells keep a site free on either side, since conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

write_db $::env(OUTPUT_DB)

# Report timing with placement parasitics
# Reset, scan enable and other high-fanout nets are still unbuffered here.
estimate_parasitics -placement
puts "place: timing as placed, ideal clocks, before repair"
report_wns -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
