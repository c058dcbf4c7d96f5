# Tap cells

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Fill every row with taps
# The rows were cut around the SRAMs and keep-outs already, so no halo is added here.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -distance $::env(TAP_DISTANCE) -halo_width_x 0 -halo_width_y 0

set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(TAP_CELL_NAME)]]
puts "taps: $taps tap cells in [llength [$block getRows]] rows"

write_db $::env(OUTPUT_DB)
