# Register copy check

CLONE_CHECK_DB ?= $(DESIGN_DIR)/6_final.odb
CLONE_TEST_SOURCE ?= $(DESIGN_DIR)/3_scan_stitch.odb
CLONE_TEST_DIR = $(BUILD_DIR)/clones_test

.PHONY: check-clones check-clones-placed test-clones

# Match every register without an RTL name with a named register
check-clones: $(CLONE_CHECK_DB) $(SRAM_VIEWS)
	CLONE_CHECK_DB=$(CLONE_CHECK_DB) $(OPENROAD) scripts/check_clones.tcl

# Add an unmatched copy to a placed database and expect the check to fail
test-clones: $(CLONE_TEST_SOURCE) $(SRAM_VIEWS)
	CLONE_TEST_SOURCE=$(CLONE_TEST_SOURCE) CLONE_TEST_DIR=$(CLONE_TEST_DIR) \
	  $(OPENROAD) tests/clones/test_clones.tcl

# Run the check on the stitched placement, which CI builds
check-clones-placed: $(DESIGN_DIR)/3_scan_stitch.odb $(SRAM_VIEWS)
	CLONE_CHECK_DB=$< $(OPENROAD) scripts/check_clones.tcl
