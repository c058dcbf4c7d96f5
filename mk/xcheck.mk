# Four-state reset check

BUILD_DIR ?= build
XCHECK_DIR = $(BUILD_DIR)/xcheck
XCHECK_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_BENCH = tests/xcheck/wompoo_dpd_xcheck_tb.sv
XCHECK_MODELS = tests/xcheck/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/xcheck/models/sky130_fd_sc_hd__sdlclkp_2.v

.PHONY: xcheck

# Compile the bench first so that its timescale carries into the RTL files
$(XCHECK_DIR)/wompoo_dpd_xcheck.vvp: $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_RTL)
	@mkdir -p $(@D)
	@command -v iverilog >/dev/null || { echo "xcheck: iverilog not found"; exit 1; }
	iverilog -g2012 -s wompoo_dpd_xcheck_tb -o $@ $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_RTL) \
	  2> $(XCHECK_DIR)/compile.log || { cat $(XCHECK_DIR)/compile.log; exit 1; }

# Run from power-up with both resets asserted and fail on any unknown output
xcheck: $(XCHECK_DIR)/wompoo_dpd_xcheck.vvp
	vvp -n $< | tee $(XCHECK_DIR)/xcheck.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(XCHECK_DIR)/xcheck.log || { echo "xcheck: FAIL"; exit 1; }
	@echo "xcheck: PASS"
