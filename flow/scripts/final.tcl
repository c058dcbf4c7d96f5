# Fill and final database

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill the rows with decap, and the gaps that decap cannot fill with fill cells
# Decap went before detailed routing at first, but the placer stops on a gap
# that its widths cannot make up exactly (DPL-0002, 29 sites), and a full row
# would leave antenna repair no site for a diode.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement

# Tie every supply pin
global_connect

# Rename each net that shares its name with an instance
set renamed [rename_instance_named_nets $block]
puts "final: renamed $renamed nets that shared an instance's name"

write_db $::env(OUTPUT_DB)

# Write the DEF without routing obstructions
# The notch obstructions would be streamed as blockage shapes.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FINAL_DEF)

# Write the netlist without physical-only cells
set physical_only [physical_only_masters]
write_verilog -remove_cells $physical_only $::env(FINAL_NETLIST)
