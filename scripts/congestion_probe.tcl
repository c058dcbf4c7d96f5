# Global-route congestion probe

# Routes a placed database globally with the flow's layer adjustments and
# reports the overflow per layer, so that placements can be compared before
# the clock tree is built. Nothing is saved.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the layers as the routing stage does
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result even where it overflows
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(PROBE_REPORT) -verbose
puts "probe: done on $::env(INPUT_DB)"
