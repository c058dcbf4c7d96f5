# Whole sign-off: the final layout, the signoff command and the project's own checks

SIGNOFF_RUN_OUT ?= $(SIGNOFF_OUT)/$(DESIGN_NAME)
# The run writes its figures to runs/signoff.csv, against which the record
# check of later runs compares them; commit the file with the run record.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = model-test xcheck check-floorplan scan-sim check-clock-tree check-views

.PHONY: signoff signoff-run own-checks

# Run the command on the final layout
# The timing checks read the final database and the GDS, so both are built first.
signoff-run: $(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.gds views
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_RUN_OUT) $(SIGNOFF_FLAGS)

# Run every own check, and fail at the end if one failed
# Each check keeps going past a failed part (-k), so that the clock-tree
# check reports every mode and corner.
# The shift simulation and the clock-tree check read the final database here.
own-checks: $(DESIGN_DIR)/6_final.odb
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -k $$check SCAN_SIM_DB=$(DESIGN_DIR)/6_final.odb \
	    CLOCK_CHECK_DB=$(DESIGN_DIR)/6_final.odb CLONE_CHECK_DB=$(DESIGN_DIR)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS ($(OWN_CHECKS))"

# Rebuild everything, then judge both revisions
# Every part runs even when one before it fails, so that one run gives every
# verdict; but a flow that stops before the final database stops here, since
# each later part would run the stopped stage again (run OG3, Full pass 10,
# started its repair stage a second time after DRT-1231).
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(DESIGN_DIR)/6_final.odb || { \
	  echo "signoff: the flow stopped before the final database, after $$(( ($$(date +%s) - start) / 60 )) minutes on $(NUM_CORES) threads"; \
	  exit 1; }; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	$(MAKE) --no-print-directory own-checks-revb || status=1; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes on $(NUM_CORES) threads"; \
	exit $$status
