# Probe: the closing passes' cell moves at given places of a routed database
#
# Reads a routed database, moves the cells at the violations of a router
# report (free_violation_sites), takes the wires off their nets, routes them
# again with one router run, and writes the router's report and the moves.
# No antenna repair. A probe, run by hand; not part of a make target.
#   PROBE_DB      routed database
#   PROBE_REPORT  router report, or a report written by hand in its form
#   PROBE_OUT     output folder
# From make's environment (PROJECT_DIR, NUM_CORES, ECO_* settings).

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set out $::env(PROBE_OUT)
file mkdir $out
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set violations [read_router_report $::env(PROBE_REPORT)]
puts "probe: [llength $violations] violations in [file tail $::env(PROBE_REPORT)]"
global_route -start_incremental
lassign [free_violation_sites $block $violations $::env(ECO_VIOLATION_CLEARANCE) $::env(ECO_VIOLATION_PADDING)] chosen nets moved
set names $nets
foreach violation $violations {
  lappend names {*}[dict get $violation nets]
}
puts "probe: chosen [join $chosen {, }]"
puts "probe: the wires of [unwire_nets $block $names] nets are taken off"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/probe_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set left [read_router_report $out/probe_route_drc.rpt]
puts "probe: the router leaves [llength $left] violations"
foreach violation $left {
  puts "probe: [dict get $violation type] on [dict get $violation layer] at [dict get $violation box]: [dict get $violation nets]"
}
puts "probe: every net routed: [design_is_routed]"
write_db $out/probe.odb
