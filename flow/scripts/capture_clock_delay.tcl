# Delay the clock of registers that capture late data and launch with room
#
# Sourced by the repair stage; each round calls capture_clock_delay after
# setup repair and before hold repair. After the first round of Full pass 2's
# routed database, extracted, the three endpoints that missed setup at the
# slow corner were APB read registers (u_regs/access_rdata[4], [11] and [7],
# -0.579 to -0.035 ns), each at the end of the coefficient read multiplexer
# from u_apb/access_addr, whose registers the tree clocks 1.25 ns after
# access_rdata's (Full pass 5, run J); setup repair had already sized that
# path. For each register that still misses setup at the slow corner by less
# than ECO_CAPTURE_CLOCK_LIMIT ns, the step puts ECO_CAPTURE_CLOCK_BUFFER cells
# in front of its clock pin alone, one at a time, while the register still
# misses and fewer than ECO_CAPTURE_CLOCK_STAGES stand there. A buffer after
# which the paths that the register launches keep less than
# ECO_CAPTURE_CLOCK_MARGIN ns of setup at the slow corner, or the paths into it
# less than ECO_HOLD_MARGIN ns of hold at the fast corner, is taken out again:
# a hold buffer at the register's input would delay the late path too. The
# new nets are estimated from their placement until the stage extracts them
# again, and so is the clock net that a buffer takes the pin from.

proc capture_worst_slack {args} {
  # One path for each path group: the worst of them
  set worst 1e30
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Take an inserted clock buffer out again and hang its load back on its net
# (remove_buffers with a name that does not match strips every buffer;
# insert_buffer puts the module's path and a number on the name it is given)
proc capture_take_out {pin_name} {
  set block [ord::get_db_block]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set input_net ""
  set output_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  $load disconnect
  $load connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc capture_clock_delay {round} {
  set corner_setup slow
  set corner_hold fast
  foreach corner [list $corner_setup $corner_hold] {
    if {$corner ni $::env(CORNERS)} {
      error "eco: no $corner corner for the capture clock step"
    }
  }
  set margin $::env(ECO_CAPTURE_CLOCK_MARGIN)
  set paths [find_timing_paths -path_delay max -corner $corner_setup -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0]
  set registers [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < -$::env(ECO_CAPTURE_CLOCK_LIMIT)} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    dict set registers [get_full_name $cell] [list $clock_pin $slack]
  }
  set buffers 0
  dict for {name entry} $registers {
    lassign $entry clock_pin start
    set cell [get_cells $name]
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend data_pins $pin
      }
    }
    set stages 0
    set slack $start
    set pin_name [get_full_name $clock_pin]
    while {$slack < 0 && $stages < $::env(ECO_CAPTURE_CLOCK_STAGES)} {
      set label "[regsub -all {[^A-Za-z0-9]} $name _]_capture$stages"
      insert_buffer -buffer_cell $::env(ECO_CAPTURE_CLOCK_BUFFER) -load_pins [get_pins $pin_name] \
        -buffer_name $label -net_name ${label}_net
      set launch [capture_worst_slack -path_delay max -corner $corner_setup -from $cell]
      set hold [capture_worst_slack -path_delay min -corner $corner_hold -to $data_pins]
      if {$launch < $margin || $hold < $::env(ECO_HOLD_MARGIN)} {
        capture_take_out $pin_name
        puts [format "eco: round %d: %s: a further capture clock buffer would leave %.3f ns launch setup and %.3f ns hold; taken out" \
          $round $name $launch $hold]
        break
      }
      incr stages
      incr buffers
      set slack [capture_worst_slack -path_delay max -corner $corner_setup -to $data_pins]
    }
    puts [format "eco: round %d: %s setup %+.3f ns at the %s corner, %d capture clock buffers, %+.3f ns after (estimate)" \
      $round $name $start $corner_setup $stages $slack]
  }
  puts "eco: round $round: $buffers capture clock buffers on [dict size $registers] registers"
}
