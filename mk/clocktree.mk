# Clock tree check

# The final database is read with the SPEF of the hand-off views. Any other
# database, given as CLOCK_CHECK_DB, is read with placement parasitics unless
# CLOCK_CHECK_SPEF_<corner> names a SPEF for it.
CLOCK_CHECK_DB ?= $(DESIGN_DIR)/6_final.odb
CLOCK_CHECK_MODES ?= func shift
CLOCK_TREE_DIR = $(DESIGN_DIR)/reports/clock_tree
ifeq ($(CLOCK_CHECK_DB),$(DESIGN_DIR)/6_final.odb)
$(foreach corner,$(CORNERS),$(eval CLOCK_CHECK_SPEF_$(corner) ?= $(VIEW_DIR)/$(DESIGN_NAME)_$(corner).spef))
endif

# Limits
export CLOCK_CHECK_SRAM = $(SRAM_NAME)
export CLOCK_CHECK_SRAM_WINDOW ?= 0.5
export CLOCK_CHECK_SLOT_ROOM ?= 30
export CLOCK_CHECK_SLOT_RADIUS ?= 500

CLOCK_TREE_REPORTS = $(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CORNERS),$(CLOCK_TREE_DIR)/$(mode)_$(corner).txt))

.PHONY: check-clock-tree
check-clock-tree: $(CLOCK_TREE_REPORTS)
	@echo "check-clock-tree: PASS ($(words $^) runs on $(CLOCK_CHECK_DB))"

# Add each corner's SPEF to its runs
$(foreach corner,$(CORNERS),$(eval \
  $(foreach mode,$(CLOCK_CHECK_MODES),$(CLOCK_TREE_DIR)/$(mode)_$(corner).txt): $(CLOCK_CHECK_SPEF_$(corner))))

$(VIEW_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_DIR)/$(DESIGN_NAME)_%.lib
	@test -f $@

# Run one mode at one corner, keeping the report of a failed run
$(CLOCK_TREE_DIR)/%.txt: $(CLOCK_CHECK_DB) scripts/check_clock_tree.tcl FORCE
	@mkdir -p $(@D)
	@echo "check-clock-tree: $* on $(CLOCK_CHECK_DB)"
	@CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) \
	  CLOCK_CHECK_MODE=$(firstword $(subst _, ,$*)) \
	  CLOCK_CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CLOCK_CHECK_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	  CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF_$(lastword $(subst _, ,$*))) \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $@ 2>&1; status=$$?; \
	  grep -E '^(FAIL:|clock-tree: (PASS|FAIL))' $@; \
	  test $$status -eq 0 && grep -q '^clock-tree: PASS$$' $@ \
	  || { echo "clock-tree: FAIL ($* did not pass, see $@)"; exit 1; }
