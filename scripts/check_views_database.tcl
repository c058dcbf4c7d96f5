# Hand-off view check on the final database

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/notch.tcl
set corner $::env(CHECK_CORNER)
set ::env(CORNERS) $corner
read_corner_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# List the outline and every port
set die [$block getDieArea]
set notch [notch_box $block]
puts "outline [to_um $block [$die xMax]] [to_um $block [$die yMax]] [to_um $block [$notch xMin]] [to_um $block [$notch yMin]]"
foreach bterm [$block getBTerms] {
  puts "port [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
  # Place of a signal pin: the centre and layer of its shapes
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts [format "place %s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [to_um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] [to_um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
      }
    }
  }
}

# Read the corner's SPEF and count the loaded nets that it leaves out
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
foreach line [split $report "\n"] {
  if {[regexp {partially unannotated} $line] && ![regexp {Found 0 } $line]} {
    puts "spef: $line"
    incr unannotated
  }
  if {![regexp {^\s*(\S+)/([^/\s]+)\s*$} $line - inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
  if {$inst eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    puts "spef: $inst_name/$pin_name drives loads without parasitics"
    incr unannotated
  }
}
puts "spef $corner unannotated $unannotated"

# Time each mode's hand-off constraints on this corner, or the mode's own
# constraints read on the built tree
if {[info exists ::env(CHECK_MODE_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_MODE_SDC)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
}
if {[info exists ::env(CHECK_SDC)] || [info exists ::env(CHECK_MODE_SDC)]} {
  puts [format "sdc setup %.3f hold %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  # Slack at each signal port, which moves with its budget
  foreach port [get_ports *] {
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.4f $value] : "none"}]
    }
    puts "slack [get_full_name $port] [join $values { }]"
  }
}
