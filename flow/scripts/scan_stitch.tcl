# Scan chain stitching

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock net back to its port, through clock gates and buffers
# A flop behind an inverter shifts on the other edge and would need its own
# place in the chain, so it stops the stage.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
}

# Sort cells along columns of a given width, west to east, up one column and down the next
proc serpentine {block cells width} {
  set width [to_dbu $block $width]
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Tell whether a cell lies in a box of microns
proc inside {block inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  set x [to_um $block $x]
  set y [to_um $block $y]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Collect the scan flops of each clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $port $inst
  dict set domain_of $inst $port
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] flops on $port"
}

# Take the core domain as the largest one
set core_port ""
dict for {port flops} $domains {
  if {$core_port eq "" || [llength $flops] > [llength [dict get $domains $core_port]]} {
    set core_port $port
  }
}

# Find the rows by the rev B slot
# The slot is the south edge between the west SRAM column and u_sum0. The rows
# of its channel and the rows one channel width around it count.
set srams [sram_instances $block]
set column_box [[dict get $srams u_cap_obs0] getBBox]
set sum0_box [[dict get $srams u_sum0] getBBox]
set channel $::env(MACRO_CHANNEL)
set slot_box [list \
  [expr {[to_um $block [$column_box xMax]] - $channel}] \
  [to_um $block [[$block getDieArea] yMin]] \
  [expr {[to_um $block [$sum0_box xMin]] + $channel}] \
  [expr {[to_um $block [$sum0_box yMax]] + $channel}]]
puts [format "scan: rows by the rev B slot: %.1f %.1f %.1f %.1f" {*}$slot_box]

# Split the core flops into those by the slot and the rest
set slot_flops {}
set core_flops {}
foreach inst [dict get $domains $core_port] {
  if {[inside $block $inst $slot_box]} {
    lappend slot_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Balance the chains within one flop
set total [dict size $domain_of]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}

# Start the first chains with runs of the flops by the slot
# The rev B observation stage, if it is ever needed, joins the chains there,
# so at least four of them must pass these rows.
set slot_chains 4
if {[llength $slot_flops] < $slot_chains} {
  error "scan: only [llength $slot_flops] flops by the rev B slot, fewer than $slot_chains"
}
set slot_flops [lmap entry [lsort -integer -index 0 [lmap inst $slot_flops {
  list [lindex [$inst getLocation] 1] $inst}]] {lindex $entry 1}]
set heads [lrepeat $chain_count {}]
set start 0
for {set i 0} {$i < $slot_chains} {incr i} {
  set end [expr {([llength $slot_flops] * ($i + 1)) / $slot_chains}]
  lset heads $i [lrange $slot_flops $start [expr {$end - 1}]]
  set start $end
}

# Start the last chain with the other domains
# Each domain stays in one run, so the chain crosses between clocks once
# for each of them. The chain then ends in the core domain.
set last [expr {$chain_count - 1}]
set column_width 40.0
dict for {port flops} $domains {
  if {$port ne $core_port} {
    lset heads $last [concat [lindex $heads $last] [serpentine $block $flops $column_width]]
  }
}

# Cut the core path into the chains
set core_path [serpentine $block $core_flops $column_width]
set chains {}
set position 0
for {set i 0} {$i < $chain_count} {incr i} {
  set head [lindex $heads $i]
  set count [expr {[lindex $lengths $i] - [llength $head]}]
  if {$count < 1} {
    error "scan: chain $i has no room for core flops after [llength $head] leading flops"
  }
  lappend chains [concat $head [lrange $core_path $position [expr {$position + $count - 1}]]]
  incr position $count
}
if {$position != [llength $core_path]} {
  error "scan: [expr {[llength $core_path] - $position}] core flops are left over"
}

# Keep synchronizer first stages off the chain ends
# A first stage on a scan output would feed more than its second stage.
set first_stage {(^|/)u_[^/]*sync/first_stage}
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [regexp $first_stage [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0 || [dict get $domain_of [lindex $chain $index]] ne $core_port} {
    error "scan: chain $i has no core flop to end on"
  }
  if {$index != [llength $chain] - 1} {
    set inst [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $inst]]
    lset chains $i $chain
    puts "scan: chain $i ends on [$inst getName] in place of a synchronizer first stage"
  }
}

# Stitch the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set summary {}
for {set i 0} {$i < $chain_count} {incr i} {
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  set previous_inst ""
  set lockups 0
  set crossings 0
  set by_slot 0
  set position 0
  foreach inst [lindex $chains $i] {
    if {[inside $block $inst $slot_box]} {
      incr by_slot
    }

    # Hold the data for half a cycle where the chain changes clock
    # The latch is open while the launching clock is low, so the capturing
    # flop may be clocked up to half a cycle late or early.
    if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
      incr crossings
      set name "scan_lockup_${i}_$crossings"
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_out [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_out
      incr lockups
      puts "scan: chain $i: $name from [dict get $domain_of $previous_inst] to [dict get $domain_of $inst]"
    }

    # Link the flop into the chain
    set scan_data [$inst findITerm SCD]
    set scan_select [$inst findITerm SCE]
    $scan_data disconnect
    $scan_data connect $previous
    $scan_select disconnect
    $scan_select connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${i}_$position"]
      $output connect $previous
    }
    set previous_inst $inst
    incr position
  }

  # Drive scan_out from the chain in place of the tie-low
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set tie ""
  if {$buffer ne "" && [regexp {__buf_} [[$buffer getMaster] getName]]} {
    set tie_net [[$buffer findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$tie eq ""} {
    error "scan: scan_out\[$i\] is not tied low through a buffer"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set ties($tie) 1

  lappend summary [list $i [llength [lindex $chains $i]] $crossings $lockups $by_slot \
    [[lindex $chains $i 0] getName] [$previous_inst getName]]
}

# Remove the tie cells that drove nothing but scan_out
foreach tie [array names ties] {
  set used 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    set nets [lmap iterm [$tie getITerms] {$iterm getNet}]
    puts "scan: removed tie [$tie getName]"
    odb::dbInst_destroy $tie
    foreach net $nets {
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Report the chains
set slot_passes 0
set total_lockups 0
foreach line $summary {
  lassign $line i length crossings lockups by_slot first last
  puts [format "scan: chain %d: %4d flops, %d crossings, %d lockup latches, %3d flops by the slot, %s to %s" \
    $i $length $crossings $lockups $by_slot $first $last]
  incr total_lockups $lockups
  if {$by_slot > 0} {
    incr slot_passes
  }
}
set sorted [lsort -integer [lmap line $summary {lindex $line 1}]]
puts "scan: $total flops in $chain_count chains of [lindex $sorted 0] to [lindex $sorted end],\
  $total_lockups lockup latches, $slot_passes chains by the rev B slot"
if {[lindex $sorted end] - [lindex $sorted 0] > 1 || $slot_passes < $slot_chains} {
  error "scan: chains out of balance or too few by the rev B slot"
}

# Write the chain order for simulation and later edits
set list_file [open $::env(SCAN_CHAIN_LIST) w]
for {set i 0} {$i < $chain_count} {incr i} {
  set position 0
  foreach inst [lindex $chains $i] {
    puts $list_file "$i $position [dict get $domain_of $inst] [$inst getName]"
    incr position
  }
}
close $list_file

# Legalize the lockup latches
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

write_db $::env(OUTPUT_DB)
