# Scan netlist for simulation

read_db $::env(SCAN_SIM_DB)

# Leave out the physical-only cells of a final database (fill, taps, decap),
# which have no simulation model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
puts "scan-sim: wrote $::env(SCAN_NETLIST) from $::env(SCAN_SIM_DB) without [llength $physical_only] physical-only cell types"
