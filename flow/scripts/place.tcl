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
# that the input registers can sit by the pins. Channels without rows need no
# blockage, but their mouths are screened below.
set reach [to_dbu $block [expr {2 * $::env(MACRO_CHANNEL)}]]
set pin_margin [to_dbu $block $::env(MACRO_CHANNEL)]
set macros [dict values [sram_instances $block]]
set mouths {}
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
    if {$channel eq ""} {
      continue
    }
    lappend mouths $channel
    if {![has_rows $block $channel]} {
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

# Add the channels between an SRAM and the east or west die edge
# The channel east of u_sum2 carries the APB nets from the south edge. Within
# 60 um of where it opens on the rows above u_sum2 lay 210 of run E4's 502
# router violations, and 31 at the mouth of the gap between u_sum1 and u_sum2.
# The south channel's ends open on the pins' pockets and the rev B slot, which
# have their own screens.
set die [$block getDieArea]
set channel_width [to_dbu $block $::env(MACRO_CHANNEL)]
foreach macro $macros {
  set box [$macro getBBox]
  foreach strip [list [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] \
                      [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]] {
    lassign $strip x0 - x1 -
    if {$x1 - $x0 >= $channel_width && $x1 - $x0 <= $reach} {
      lappend mouths $strip
    }
  }
}

# Thin out the cells at each channel's mouth
# The wires of a channel leave it at its open ends and turn there among the
# cells. At the transmit entry gap's east end, where the term former packed
# the rows right up to the SRAM edges, 760 of the route stage's 864 router
# violations lay in one 80 um square (Full pass 3). A partial blockage over
# each mouth that opens onto rows caps the cells that global placement puts
# there at MOUTH_SCREEN_DENSITY percent of the sites (before the placement
# density applies); legalization ignores it, as it ignores the channels'.
proc box_inside {block box} {
  lassign $box x0 y0 x1 y1
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  return [expr {$x1 > $x0 && $y1 > $y0 ? [list $x0 $y0 $x1 $y1] : {}}]
}
if {$::env(MOUTH_SCREEN_DEPTH) > 0} {
  set depth [to_dbu $block $::env(MOUTH_SCREEN_DEPTH)]
  set margin [to_dbu $block $::env(MOUTH_SCREEN_MARGIN)]
  set screens 0
  foreach channel $mouths {
    lassign $channel x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      set ends [list [list [expr {$x0 - $depth}] [expr {$y0 - $margin}] $x0 [expr {$y1 + $margin}]] \
        [list $x1 [expr {$y0 - $margin}] [expr {$x1 + $depth}] [expr {$y1 + $margin}]]]
    } else {
      set ends [list [list [expr {$x0 - $margin}] [expr {$y0 - $depth}] [expr {$x1 + $margin}] $y0] \
        [list [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] [expr {$y1 + $depth}]]]
    }
    foreach end $ends {
      set end [box_inside $block $end]
      if {$end eq "" || ![has_rows $block $end]} {
        continue
      }
      # Leave a mouth open where it meets signal pins
      # The transmit entry gap opens on its ports at the west edge, and its
      # input registers belong beside them.
      if {[away_from_pins $block $end $margin] ne $end} {
        puts [format "place: no screen at a channel mouth by the pins: %s" \
          [lmap value $end {format %.2f [to_um $block $value]}]]
        continue
      }
      set blockage [odb::dbBlockage_create $block {*}$end]
      $blockage setSoft
      $blockage setMaxDensity $::env(MOUTH_SCREEN_DENSITY)
      incr screens
      puts [format "place: %s%% screen at a channel mouth: %s" $::env(MOUTH_SCREEN_DENSITY) \
        [lmap value $end {format %.2f [to_um $block $value]}]]
    }
  }
  puts "place: $screens channel mouths screened"
}

# Thin out the cells along the sum SRAMs' read faces
# Each sum SRAM's read port has its pins along its north edge, under the
# Gram engine's rows. With those rows full, global routing found no way up
# from some pins and sent their nets round: sum0_p1_rdata[14], whose
# register stands 34 um from its pin, had a guide and a wire of 1,149 um and
# missed the SRAM's capacitance limit eightfold (Full pass 8, run X2). A
# partial blockage FACE_SCREEN_DEPTH um deep over each read face caps the
# cells there at FACE_SCREEN_DENSITY percent of the sites (0 leaves it out).
if {$::env(FACE_SCREEN_DEPTH) > 0} {
  set faces 0
  dict for {name inst} [sram_instances $block] {
    if {![string match u_sum* $name]} {
      continue
    }
    set box [$inst getBBox]
    set face [box_inside $block [list [$box xMin] [$box yMax] [$box xMax] \
      [expr {[$box yMax] + [to_dbu $block [expr {$::env(MACRO_ROW_HALO) + $::env(FACE_SCREEN_DEPTH)}]]}]]]
    if {$face eq "" || ![has_rows $block $face]} {
      error "place: no rows along $name's read face"
    }
    set blockage [odb::dbBlockage_create $block {*}$face]
    $blockage setSoft
    $blockage setMaxDensity $::env(FACE_SCREEN_DENSITY)
    incr faces
    puts [format "place: %s%% screen along %s's read face: %s" $::env(FACE_SCREEN_DENSITY) $name \
      [lmap value $face {format %.2f [to_um $block $value]}]]
  }
  puts "place: $faces read faces screened"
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

# Cap the cells in the band under the notch
# The band is the only way east for the coefficient store and the APB side,
# and as placed it carried 716 nets across x = 2,600 um in 272 um of height,
# more than its met1 and met3 tracks (Full pass 7). A partial blockage over
# the whole band moves part of its cells into the open core.
if {$::env(NOTCH_BAND_DENSITY) > 0} {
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
      set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
    }
  }
  set band [odb::dbBlockage_create $block [$notch xMin] $band_y0 [[$block getCoreArea] xMax] [$notch yMin]]
  $band setSoft
  $band setMaxDensity $::env(NOTCH_BAND_DENSITY)
  puts [format "place: %s%% screen over the band under the notch, x %.2f to %.2f, y %.2f to %.2f um" \
    $::env(NOTCH_BAND_DENSITY) [to_um $block [$notch xMin]] [to_um $block [[$block getCoreArea] xMax]] \
    [to_um $block $band_y0] [to_um $block [$notch yMin]]]
}

# Keep global placement out of the strip north of u_cap_tx0
# Only the macro's tie-offs face it, and it opens on the core only through
# the north channel. Filled with 3,400 Gram and actuator cells, it sent 972
# nets across its south edge, many over the SRAM, where the router left
# shorts that merged VDD and VSS in the layout (Full pass 7).
if {$::env(COLUMN_TOP_SCREEN)} {
  set tx0 [dict get [sram_instances $block] u_cap_tx0]
  set core [$block getCoreArea]
  set strip [list [$core xMin] [[$tx0 getBBox] yMax] [[$tx0 getBBox] xMax] [$core yMax]]
  if {![has_rows $block $strip]} {
    error "place: no rows north of u_cap_tx0"
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setSoft
  puts [format "place: soft blockage north of u_cap_tx0: %s" [lmap value $strip {format %.2f [to_um $block $value]}]]
}

# Hold the coefficient store at the notch's inner corner
# Left free, global placement laid the store and the A6 muxes that it feeds
# along the east end of the band under the notch, 660 um long in 272 um of
# height, and their wires took 366 to 372 of the band's 399 met3 tracks
# (Full pass 7). An inclusive region keeps the store next to the actuator
# band's end at the corner; other cells may still be placed inside it.
if {$::env(COEF_REGION_WIDTH) > 0} {
  set notch ""
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  set srams [sram_instances $block]
  set band_y0 [expr {[[[dict get $srams u_sum1] getBBox] yMax] + [to_dbu $block $::env(MACRO_ROW_HALO)]}]
  set north_x0 [expr {[[[dict get $srams u_cap_tx1] getBBox] xMax] + [to_dbu $block $::env(MACRO_ROW_HALO)]}]
  set north_y1 [expr {[[[dict get $srams u_cap_tx1] getBBox] yMin] - [to_dbu $block $::env(MACRO_ROW_HALO)]}]
  set west [expr {[$notch xMin] - [to_dbu $block $::env(COEF_REGION_WIDTH)] / 2}]
  set east [expr {[$notch xMin] + [to_dbu $block $::env(COEF_REGION_WIDTH)] / 2}]
  set region [odb::dbRegion_create $block coefficient_store]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $band_y0 $east [$notch yMin]
  odb::dbBox_create $region [expr {max($west, $north_x0)}] [$notch yMin] [$notch xMin] $north_y1
  set group [odb::dbGroup_create $region coefficient_store]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_coef/* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "place: %d cells of u_coef held in a region from x %.2f to %.2f um, y %.2f to %.2f um" $members \
    [to_um $block $west] [to_um $block $east] [to_um $block $band_y0] [to_um $block $north_y1]]

  # Keep the resizer off the store's nets during global placement
  # Its trial buffering stopped on a store net inside the region (RSZ-2008,
  # wire step options empty, Full pass 7). The trial buffers are taken out
  # again anyway, so only the timing weights of these nets are lost.
  set held_nets {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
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
set routability [expr {$::env(GPL_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
set timing [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing {*}$routability -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Place a second time, from the store and the A6 muxes moved to the notch's corner
# Left free, global placement laid them along the east end of the band under
# the notch, 660 um long in 272 um of height, where their wires took most of
# the band's east-west tracks (Full pass 7). Their placed arrangement is
# scaled into a box west of the notch's edge and centred on the corner's
# height, and global placement runs again from there without its initial
# placement (its incremental mode does nothing once every cell is placed,
# GPL-0156). The second run ends with the store back at the band's east end,
# but with 3.5% less wirelength, and global routing overflowed 398 times
# against 978 (Full pass 8, runs X1 and X2). Whether the move or the second
# run itself gives the gain has not been separated.
if {$::env(COEF_SEED_SIZE) ne ""} {
  lassign $::env(COEF_SEED_SIZE) seed_width seed_height
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch_x0 [to_um $block [$box xMin]]
      set notch_y0 [to_um $block [$box yMin]]
    }
  }
  set seed [list [expr {$notch_x0 - $::env(MACRO_ROW_HALO) - $seed_width}] [expr {$notch_y0 - $seed_height / 2.0}] \
    [expr {$notch_x0 - $::env(MACRO_ROW_HALO)}] [expr {$notch_y0 + $seed_height / 2.0}]]

  # Collect the store and the mux cones from its outputs to the A6 registers
  set cluster [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match u_coef/* [$inst getName]]} {
      dict set cluster [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
  }
  set store [dict size $cluster]
  for {set level 0} {$level < 12 && $front ne ""} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[$iterm isOutputSignal] || ![string match u_act/* $name] || [dict exists $cluster $name]} {
          continue
        }
        dict set cluster $name $inst
        if {[string match *df* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }

  # Scale their placed arrangement into the box
  set xs {}
  set ys {}
  dict for {name inst} $cluster {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set bx0 [tcl::mathfunc::min {*}$xs]
  set by0 [tcl::mathfunc::min {*}$ys]
  set scale_x [expr {[to_dbu $block [expr {[lindex $seed 2] - [lindex $seed 0]}]] / double(max(1, [tcl::mathfunc::max {*}$xs] - $bx0))}]
  set scale_y [expr {[to_dbu $block [expr {[lindex $seed 3] - [lindex $seed 1]}]] / double(max(1, [tcl::mathfunc::max {*}$ys] - $by0))}]
  dict for {name inst} $cluster {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[to_dbu $block [lindex $seed 0]] + round(($x - $bx0) * $scale_x)}] \
      [expr {[to_dbu $block [lindex $seed 1]] + round(($y - $by0) * $scale_y)}]
  }
  puts [format "place: %d store cells and %d mux cells moved into %.2f %.2f %.2f %.2f" \
    $store [expr {[dict size $cluster] - $store}] {*}$seed]

  # Hold the moved cells where they are during the second run
  # Left free, they drift back to the band's east end (Full pass 8, run X2).
  # Held, the rest of the design is placed round them, and legalization then
  # takes them into the rows with the rest.
  if {$::env(COEF_SEED_HOLD)} {
    dict for {name inst} $cluster {
      $inst setPlacementStatus FIRM
    }
  }

  set start [clock seconds]
  # Held, the moved cells keep the overflow from falling below about 0.117,
  # and global placement then diverged (GPL-0305, Full pass 9, run X4), so
  # the run may stop at a higher overflow and leave the rest to legalization.
  global_placement -skip_initial_place {*}$timing {*}$routability -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
    -overflow $::env(COEF_SEED_OVERFLOW) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  puts "place: second global placement took [expr {[clock seconds] - $start}] s"
  if {$::env(COEF_SEED_HOLD)} {
    dict for {name inst} $cluster {
      $inst setPlacementStatus PLACED
    }
  }
}
if {[info exists held_nets]} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# Legalize into the rows
# Tie cells keep a site free on either side, since conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Let legalization search far for the few cells left in full pockets
# With the strip north of u_cap_tx0 kept free, global placement left three
# capture registers of the observation SRAMs' read data in the two rows along
# u_cap_obs0, more than the default search of 500 sites and 100 rows from any
# free site (DPL-0036, Full pass 7). A wider search moves only such cells.
detailed_placement -max_displacement {1500 1000}
check_placement -verbose

write_db $::env(OUTPUT_DB)

# Report timing with placement parasitics
# Reset, scan enable and other high-fanout nets are still unbuffered here.
estimate_parasitics -placement
puts "place: timing as placed, ideal clocks, before repair"
report_wns -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
