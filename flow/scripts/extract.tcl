# Parasitics of a routed database

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract in a session of its own
# Extraction reorders the wires in the database, and the detailed router then
# rejects some of them as non-orthogonal (DRT-1010), so a database that will be
# routed again is never extracted in place.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $::env(EXTRACT_CORNER)])
write_spef $::env(OUTPUT_SPEF)
