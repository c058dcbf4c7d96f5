# Rev B: observation port ECO on rev A's final database

REVB_DIR = $(BUILD_DIR)/$(DESIGN_NAME)_revb
REVB_START_DB ?= $(DESIGN_DIR)/6_final.odb
REVB_SDC = constraints/func_revb.sdc
REVB_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_revb.toml
REVB_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff_revb

# New path
# Each observation bit gets a buffer beside its pin and one every
# REVB_REPEATER_SPACING um to its register. The stages take only the sites
# that fill and decap held within the clearing window around each of them.
# The router sends some new nets round the congested band along the
# column's east face, up to 5 mm where 250 um was planned. With buf_4 stages
# those nets reached 1,054 fF and the observation inputs missed setup by
# 8.855 ns at the slow corner, so every stage is a buf_16. The wider cells
# need a larger clearing window to legalize (DPL-0036 at 16 by 8 um).
# Shorter stages did not help: at 200 um, 16 of the 225 new nets broke a
# side-area antenna rule, as 16 of 187 did at 250 um, and the route ended
# at 497 violations against 391.
export REVB_BUFFER ?= sky130_fd_sc_hd__buf_16
export REVB_REPEATER_SPACING ?= 250
export REVB_CLEAR_WIDTH ?= 60
export REVB_CLEAR_HEIGHT ?= 20
# The ECO stops before routing if the path, timed on placement estimates,
# keeps less than these margins. The estimates see no detour.
export REVB_SETUP_MARGIN ?= 1.0
export REVB_HOLD_MARGIN ?= 0.1
# Router iterations on the ECO and on each antenna round. The first three
# route only the nets without a wire; later ones also work on rev A's
# remaining violations. With 7 the count fell from 2,421 to 391 in 20
# minutes; with 12 and 200 um stages it fell from 2,583 to 497 in 55.
export REVB_ROUTE_ITERATIONS ?= 7
# Rounds of diodes on new nets over an antenna rule. One round put 16 diodes
# beside the gates of the 16 new nets over a rule, and its reroute of 7
# iterations took the router's count from 380 to 813, so it is left out
# and the new antenna misses stand in rev B's sign-off.
export REVB_ANTENNA_ROUNDS ?= 0

REVB_SETTINGS = $(COMMON_SETTINGS) REVB_SDC REVB_BUFFER REVB_REPEATER_SPACING REVB_CLEAR_WIDTH \
  REVB_CLEAR_HEIGHT REVB_SETUP_MARGIN REVB_HOLD_MARGIN REVB_ROUTE_ITERATIONS REVB_ANTENNA_ROUNDS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_V PIN_SPACING MACRO_ROW_HALO \
  ANTENNA_DIODE GLOBAL_ROUTE_ALLOW_CONGESTION

.PHONY: eco-revb eco-revb-views signoff-revb own-checks-revb check-floorplan-revb scan-sim-revb check-clock-tree-revb

# Move the pins, re-buffer the path and route it
# The later stages run in a second make whose design folder is rev B's, where
# these targets would clash with rev A's repair stage.
ifneq ($(DESIGN_DIR),$(REVB_DIR))
$(REVB_DIR)/keys/5_3_eco.key: $(REVB_START_DB) FORCE
	$(call write_key,flow/scripts/eco_revb.tcl flow/scripts/slots.tcl $(COMMON_SCRIPTS) $(REVB_SDC) $<,$(REVB_SETTINGS))
$(REVB_DIR)/5_3_eco.odb $(REVB_DIR)/frozen_except.toml &: $(REVB_DIR)/keys/5_3_eco.key
	@mkdir -p $(REVB_DIR)/logs
	@echo "stage eco_revb: flow/scripts/eco_revb.tcl on $(REVB_START_DB)"
	INPUT_DB=$(REVB_START_DB) OUTPUT_DB=$(REVB_DIR)/5_3_eco.odb.tmp REVB_SDC=$(REVB_SDC) \
	  REPORTS_DIR=$(REVB_DIR)/reports REVB_EXCEPT_FILE=$(REVB_DIR)/frozen_except.toml \
	  $(OPENROAD) -log $(REVB_DIR)/logs/5_3_eco.log flow/scripts/eco_revb.tcl
	@mv $(REVB_DIR)/5_3_eco.odb.tmp $(REVB_DIR)/5_3_eco.odb
endif

# Fill, write the final database, DEF, netlist and GDS with rev A's rules in the rev B folder
REVB_MAKE = $(MAKE) --no-print-directory DESIGN_DIR=$(REVB_DIR) -o $(REVB_DIR)/5_3_eco.odb

eco-revb: $(REVB_DIR)/5_3_eco.odb
	$(REVB_MAKE) final gds

# Hand-off views of rev B, whose SPEF the clock-tree check also reads
eco-revb-views: eco-revb
	$(MAKE) --no-print-directory views-revb

# Run the command on rev B's layout
signoff-revb: eco-revb
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(REVB_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# Rev B's own checks
# ---------------------------------------------------------------------------

# Observation pins in the south slot, in order, on rev B's final database
check-floorplan-revb:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(REVB_DIR)/6_final.odb CHECK_REVISION=B

# Shift through all eight chains of rev B's netlist, whose chains are rev A's
scan-sim-revb:
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DB=$(REVB_DIR)/6_final.odb SCAN_SIM_DIR=$(BUILD_DIR)/scan_sim_revb

# Clock tree of rev B in func_revb and shift at both corners, on the SPEF of rev B's views
# Mode names hold an underscore, so a report is named MODE.CORNER.txt.
REVB_CLOCK_TREE_DIR = $(REVB_DIR)/reports/clock_tree
REVB_CLOCK_MODES = func_revb shift
REVB_CLOCK_REPORTS = $(foreach mode,$(REVB_CLOCK_MODES),$(foreach corner,$(CORNERS),$(REVB_CLOCK_TREE_DIR)/$(mode).$(corner).txt))

check-clock-tree-revb: $(REVB_CLOCK_REPORTS)
	@echo "check-clock-tree-revb: PASS ($(words $^) runs on $(REVB_DIR)/6_final.odb)"

$(REVB_CLOCK_TREE_DIR)/%.txt: scripts/check_clock_tree.tcl FORCE
	@mkdir -p $(@D)
	@echo "check-clock-tree-revb: $* on $(REVB_DIR)/6_final.odb"
	@CLOCK_CHECK_DB=$(REVB_DIR)/6_final.odb \
	  CLOCK_CHECK_MODE=$(basename $*) \
	  CLOCK_CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  CLOCK_CHECK_SDC=constraints/$(basename $*).sdc \
	  CLOCK_CHECK_SPEF=$(REVB_DIR)/views/$(DESIGN_NAME)_$(subst .,,$(suffix $*)).spef \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $@ 2>&1; status=$$?; \
	  grep -E '^(FAIL:|clock-tree: (PASS|FAIL))' $@; \
	  test $$status -eq 0 && grep -q '^clock-tree: PASS$$' $@ \
	  || { echo "clock-tree: FAIL ($* did not pass, see $@)"; exit 1; }

# Run every own check of rev B, and fail at the end if one failed
# The four-state reset check runs on the RTL, which rev B leaves as it is.
# The clock tree's cells, places and sinks are compared with rev A's by the
# frozen check of rev B's sign-off (keep = clock_tree).
REVB_OWN_CHECKS = xcheck check-floorplan-revb scan-sim-revb check-clock-tree-revb check-views-revb

own-checks-revb: eco-revb-views
	@failed=""; \
	for check in $(REVB_OWN_CHECKS); do \
	  echo "own-checks-revb: $$check"; \
	  $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-revb: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-revb: PASS ($(REVB_OWN_CHECKS))"
