# Placed timing report

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports and high-fanout nets as the clock tree stage will, without saving the result
# The stage's fanout limit keeps repair_design from chaining the reset net.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Summarize the mode
estimate_parasitics -placement
puts "report: mode $::env(MODE_NAME), slow corner, ideal clocks, placement parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout slew} -digits 3

# Check the square-root stages and the segment index fanout by name
foreach {label from} {
  "root stages" "u_act/u_magnitude/*"
  "offset index fanout" "u_act/g_select*offset_index*"
  "slope index fanout" "u_act/g_select*slope_index*"
} {
  set starts {}
  foreach register [all_registers -cells] {
    if {[string match $from [get_full_name $register]]} {
      lappend starts $register
    }
  }
  if {[llength $starts] == 0} {
    error "report: no registers match $from"
  }
  puts "report: worst path from $label ($from)"
  report_checks -path_delay max -corner slow -from $starts -format end -group_path_count 3
}
