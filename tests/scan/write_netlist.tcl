# Scan netlist for simulation

read_db $::env(SCAN_SIM_DB)

# Leave out the physical-only cells of a final database (fill, taps, decap),
# which have no simulation model
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set physical_only [physical_only_masters]
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
puts "scan-sim: wrote $::env(SCAN_NETLIST) from $::env(SCAN_SIM_DB) without [llength $physical_only] physical-only cell types"
