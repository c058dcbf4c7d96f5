# Scan flop replacement

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_corner_libraries
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Configure eight chains
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
report_dft_config

# Swap every flop for its scan twin
# The clock gates stay as instantiated: their test enable is already on scan_en.
scan_replace

# Count what is left without scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp {__sdf|__sedf} [$master getName]]} {
    incr scan_flops
  } elseif {[regexp {__df|__edf} [$master getName]]} {
    lappend plain_flops "[$inst getName] [$master getName]"
  }
}
puts "scan: $scan_flops scan flops, [llength $plain_flops] flops without scan"
foreach line $plain_flops {
  puts "scan: without scan: $line"
}

write_db $::env(OUTPUT_DB)
