# Scan netlist for simulation

read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan-sim: wrote $::env(SCAN_NETLIST) from $::env(SCAN_SIM_DB)"
