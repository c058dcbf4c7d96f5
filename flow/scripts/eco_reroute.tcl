# Reroute stage: route again where a routed database's last router run left
# violations, and repair the antennas that remain (close_route)
#
# Run by hand on a repair stage's output whose last router run left
# violations (make runs the same step at the end of the repair stage):
#   INPUT_DB=<routed odb> OUTPUT_DB=<odb> ECO_REROUTE_REPORT=<router report>
#   REPORTS_DIR=<folder> openroad -exit -no_init flow/scripts/eco_reroute.tcl
# from make's environment.

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(REPORTS_DIR)
set report $::env(REPORTS_DIR)/[file tail $::env(ECO_REROUTE_REPORT)]
if {[file normalize $report] ne [file normalize $::env(ECO_REROUTE_REPORT)]} {
  file copy -force $::env(ECO_REROUTE_REPORT) $report
}
lassign [close_route $block $report] violations antennas
puts "eco: the stage ends with $violations router violations and $antennas nets over an antenna rule"
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $::env(OUTPUT_DB)
