# Scan chain stitching and shift simulation

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

SCAN_STITCH_SETTINGS = $(COMMON_SETTINGS) SCAN_CHAINS MACRO_CHANNEL
export SCAN_CHAIN_LIST ?= $(DESIGN_DIR)/3_scan_chains.txt

.PHONY: scan-stitch
scan-stitch: $(DESIGN_DIR)/3_scan_stitch.odb

$(KEY_DIR)/3_scan_stitch.key: $(DESIGN_DIR)/3_place.odb FORCE
	$(call write_key,flow/scripts/scan_stitch.tcl $(COMMON_SCRIPTS) $<,$(SCAN_STITCH_SETTINGS))
$(DESIGN_DIR)/3_scan_stitch.odb: $(KEY_DIR)/3_scan_stitch.key
	$(call run_stage,flow/scripts/scan_stitch.tcl,$(DESIGN_DIR)/3_place.odb)

# Build the clock tree on the stitched database
CTS_INPUT_DB ?= $(DESIGN_DIR)/3_scan_stitch.odb

# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------

SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_sim
SCAN_SIM_DB ?= $(DESIGN_DIR)/3_scan_stitch.odb
SCAN_NETLIST ?= $(SCAN_SIM_DIR)/wompoo_dpd_scan.v
SCAN_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_CELL_MODELS = $(SCAN_SIM_DIR)/sky130_fd_sc_hd_cells.v
SCAN_OWN_MODELS = tb/models/sky130_fd_sc_hd__sdlclkp_2.v \
  tests/scan/models/sky130_fd_sc_hd__tapvpwrvgnd_1.v \
  tests/xcheck/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_BENCH = tests/scan/scan_shift_tb.sv

.PHONY: scan-sim

# Write the netlist of the stitched database
$(SCAN_SIM_DIR)/wompoo_dpd_scan.v: $(SCAN_SIM_DB) tests/scan/write_netlist.tcl flow/scripts/common.tcl
	@mkdir -p $(@D)
	SCAN_SIM_DB=$< SCAN_NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl

# Build cell models from the Liberty functions
# Liberty gives the clock gate no function, so it comes from its own model.
$(SCAN_CELL_MODELS): $(SCAN_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_SIM_DIR)/Vscan_shift_tb: $(SCAN_NETLIST) $(SCAN_CELL_MODELS) $(SCAN_OWN_MODELS) $(SCAN_BENCH)
	@echo "scan-sim: building $(SCAN_NETLIST)"
	verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_shift_tb -Mdir $(SCAN_SIM_DIR)/obj -o ../Vscan_shift_tb \
	  $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_CELL_MODELS) $(SCAN_OWN_MODELS) > $(SCAN_SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_SIM_DIR)/build.log; exit 1; }

# Shift a pattern through every chain and fail unless each comes out after its length
scan-sim: $(SCAN_SIM_DIR)/Vscan_shift_tb $(SCAN_CHAIN_LIST)
	@test -s $(SCAN_CHAIN_LIST) || { echo "scan-sim: empty chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	$< $$(awk '{count[$$1]++} END {for (i in count) printf "+length%d=%d ", i, count[i]}' $(SCAN_CHAIN_LIST)) \
	  | tee $(SCAN_SIM_DIR)/scan_sim.log
	@grep -q '^$(SCAN_CHAINS) passed, 0 failed$$' $(SCAN_SIM_DIR)/scan_sim.log || { echo "scan-sim: FAIL"; exit 1; }
	@echo "scan-sim: PASS"
