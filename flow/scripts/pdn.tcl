# Power grid

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Connect cells and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Count strap offsets from the die origin, since the grid counts them from the core
set core [$block getCoreArea]
set met4_offset [expr {$::env(PDN_MET4_OFFSET) - [to_um $block [$core xMin]]}]
set met5_offset [expr {$::env(CHIP_GRID_OFFSET) - [to_um $block [$core yMin]]}]

# Build the block grid
# Met1 rails follow the rows, met4 straps run north-south, and the met5
# straps lie only on the chip grid's tracks, where they are the block pins.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid block -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset $met4_offset
add_pdn_stripe -grid block -layer met5 -width $::env(CHIP_GRID_WIDTH) \
  -pitch $::env(CHIP_GRID_PITCH) -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# Hook the SRAMs to the met5 straps
# Their vccd1 ring lies inside vssd1 on met3 and met4, so only the vertical
# met4 pin bars can be reached, from the met5 straps that cross them.
define_pdn_grid -name sram -macro -cells [[[lindex [dict values [sram_instances $block]] 0] getMaster] getName] \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_ROW_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Stop on any unconnected supply pin
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
