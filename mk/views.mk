# Hand-off views

# Corners
# Each corner has its cell and SRAM Liberty (CORNER_LIB_FILES, in capitals)
# and its extraction rules (RCX_RULES_CORNER). The SRAM has a typical view
# only, so every corner reads it.
VIEW_CORNERS ?= slow typical fast
# The mode constraints are resolved at the slow corner, where setup binds.
export VIEW_SDC_CORNER ?= slow
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export RCX_RULES_TYPICAL ?= $(RCX_RULE_DIR)/rules.openrcx.sky130A.nom.calibre
upper = $(shell echo $(1) | tr a-z A-Z)

# Revisions
# The first SDC of a list is the functional mode, from which the Liberty is
# written. Every SDC gives a view of its own, named after the file. Rev B's
# final database, GDS and netlist are the ones that make eco-revb writes.
VIEW_DIR = $(DESIGN_DIR)/views
VIEW_SDCS ?= constraints/func.sdc constraints/shift.sdc
REVB_DIR = $(BUILD_DIR)/$(DESIGN_NAME)_revb
VIEW_DIR_REVB = $(REVB_DIR)/views
VIEW_SDCS_REVB ?= constraints/func_revb.sdc constraints/shift.sdc

VIEW_SETTINGS = $(COMMON_SETTINGS) VIEW_CORNERS TYPICAL_LIB_FILES
VIEW_SCRIPTS = $(COMMON_SCRIPTS) flow/scripts/notch.tcl
VIEW_CHECK_SCRIPTS = scripts/check_views.py scripts/check_views_database.tcl scripts/check_views_liberty.tcl \
  scripts/check_views_gds.py
export VIEW_CORNERS

# Fail a view whose session warned
# A constraint that matches nothing, a SPEF net that the database lacks or a
# Liberty that reads with faults is only a warning to the tools.
# $(1): log
define check_view_log
	@! grep -E '^\[(WARNING|ERROR)' $(1) || { echo "views: warnings in $(1)"; exit 1; }
endef

# Rules for the views of one revision
# $(1): target name, $(2): design folder, $(3): final database, $(4): SDC files,
# $(5): view folder. The GDS and the netlist are the ones written beside the database.
define view_rules
$(1)_DIR = $(5)
$(1)_FUNCTIONAL_SDC = $(firstword $(4))
$(1)_MODES = $(basename $(notdir $(4)))
$(1)_TIMING = $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(DESIGN_NAME)_$$(corner).lib $$($(1)_DIR)/$(DESIGN_NAME)_$$(corner).spef)
$(1)_FILES = $$($(1)_DIR)/$(DESIGN_NAME).gds $$($(1)_DIR)/$(DESIGN_NAME).lef $$($(1)_DIR)/$(DESIGN_NAME).v \
  $$($(1)_DIR)/$(DESIGN_NAME)_pins.csv $$($(1)_TIMING) \
  $$(foreach mode,$$($(1)_MODES),$$($(1)_DIR)/$(DESIGN_NAME)_$$(mode).sdc)

.PHONY: $(1) check-$(1) check-$(1)-faults
$(1): $$($(1)_FILES)
	@echo "$(1): $$(words $$^) views in $$($(1)_DIR)"

# Layout and netlist
$$($(1)_DIR)/$(DESIGN_NAME).gds: $(3:.odb=.gds)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	@mv $$@.tmp $$@

$$($(1)_DIR)/$(DESIGN_NAME).v: $(3:.odb=.v)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	@mv $$@.tmp $$@

# Abstract
$(2)/keys/views_lef.key: $(3) FORCE
	$$(call write_key,flow/scripts/abstract.tcl $(VIEW_SCRIPTS) $$<,$(COMMON_SETTINGS))
$$($(1)_DIR)/$(DESIGN_NAME).lef: $(2)/keys/views_lef.key
	@mkdir -p $$(@D) $(2)/logs
	INPUT_DB=$(3) OUTPUT_LEF=$$@.tmp \
	  $(OPENROAD) -log $(2)/logs/views_abstract.log flow/scripts/abstract.tcl
	$$(call check_view_log,$(2)/logs/views_abstract.log)
	@mv $$@.tmp $$@

# Pin order
$(2)/keys/views_pins.key: $(3) FORCE
	$$(call write_key,flow/scripts/pin_order.tcl $(VIEW_SCRIPTS) $$<,$(COMMON_SETTINGS))
$$($(1)_DIR)/$(DESIGN_NAME)_pins.csv: $(2)/keys/views_pins.key
	@mkdir -p $$(@D) $(2)/logs
	INPUT_DB=$(3) PIN_ORDER=$$@.tmp \
	  $(OPENROAD) -log $(2)/logs/views_pins.log flow/scripts/pin_order.tcl
	$$(call check_view_log,$(2)/logs/views_pins.log)
	@mv $$@.tmp $$@

# Liberty and SPEF of each corner
# Each corner is written in a session of its own. With several corners
# loaded, the fast model would take the slow corner's clock-to-output times.
$(2)/keys/views_timing.key: $(3) FORCE
	$$(call write_key,flow/scripts/views.tcl $(VIEW_SCRIPTS) $$($(1)_FUNCTIONAL_SDC) \
	  $$(foreach corner,$(VIEW_CORNERS),$$($$(call upper,$$(corner))_LIB_FILES) $$(RCX_RULES_$$(call upper,$$(corner)))) $$<,$(VIEW_SETTINGS))
$$(foreach corner,$(VIEW_CORNERS),$$(eval $$(call view_corner_rule,$(1),$(2),$(3),$$(corner))))

# Constraints of each mode, as read on the final database
$(2)/keys/views_sdc.key: $(3) FORCE
	$$(call write_key,flow/scripts/view_sdc.tcl $(VIEW_SCRIPTS) $(4) \
	  $$($$(call upper,$(VIEW_SDC_CORNER))_LIB_FILES) $$<,$(VIEW_SETTINGS) VIEW_SDC_CORNER)
$$(foreach sdc,$(4),$$(eval $$(call view_sdc_rule,$(1),$(2),$(3),$$(sdc))))

# Check every view against the database
check-$(1): $$($(1)_FILES) $(VIEW_CHECK_SCRIPTS)
	python3 scripts/check_views.py --database $(3) --views $$($(1)_DIR) --design $(DESIGN_NAME) \
	  --corners "$(VIEW_CORNERS)" --modes "$$($(1)_MODES)" --mode-sdcs "$(4)" --log $(2)/logs/check_views.log

# Show that the check fails on faulty copies of the views (outside make signoff)
check-$(1)-faults: $$($(1)_FILES) $(VIEW_CHECK_SCRIPTS) scripts/check_views_faults.py
	python3 scripts/check_views_faults.py --database $(3) --views $$($(1)_DIR) --design $(DESIGN_NAME) \
	  --corners "$(VIEW_CORNERS)" --modes "$$($(1)_MODES)" --mode-sdcs "$(4)" --work $(2)/views_faults
endef

# $(1): target name, $(2): design folder, $(3): final database, $(4): corner
define view_corner_rule
$$($(1)_DIR)/$(DESIGN_NAME)_$(4).lib $$($(1)_DIR)/$(DESIGN_NAME)_$(4).spef &: $(2)/keys/views_timing.key
	@mkdir -p $$($(1)_DIR) $(2)/logs
	INPUT_DB=$(3) VIEW_CORNER=$(4) SDC_FILE=$$(abspath $$($(1)_FUNCTIONAL_SDC)) \
	  VIEW_LIBERTY=$$($(1)_DIR)/$(DESIGN_NAME)_$(4).lib.tmp VIEW_SPEF=$$($(1)_DIR)/$(DESIGN_NAME)_$(4).spef.tmp \
	  $(OPENROAD) -log $(2)/logs/views_$(4).log flow/scripts/views.tcl
	$$(call check_view_log,$(2)/logs/views_$(4).log)
	@mv $$($(1)_DIR)/$(DESIGN_NAME)_$(4).spef.tmp $$($(1)_DIR)/$(DESIGN_NAME)_$(4).spef
	@mv $$($(1)_DIR)/$(DESIGN_NAME)_$(4).lib.tmp $$($(1)_DIR)/$(DESIGN_NAME)_$(4).lib
endef

# $(1): target name, $(2): design folder, $(3): final database, $(4): SDC file
define view_sdc_rule
$$($(1)_DIR)/$(DESIGN_NAME)_$(basename $(notdir $(4))).sdc: $(2)/keys/views_sdc.key \
  $$($(1)_DIR)/$(DESIGN_NAME)_$(VIEW_SDC_CORNER).spef
	@mkdir -p $$(@D) $(2)/logs
	INPUT_DB=$(3) MODE_SDC=$$(abspath $(4)) VIEW_SDC=$$@.tmp VIEW_SPEF=$$($(1)_DIR)/$(DESIGN_NAME)_$(VIEW_SDC_CORNER).spef \
	  $(OPENROAD) -log $(2)/logs/views_sdc_$(basename $(notdir $(4))).log flow/scripts/view_sdc.tcl
	$$(call check_view_log,$(2)/logs/views_sdc_$(basename $(notdir $(4))).log)
	@mv $$@.tmp $$@
endef

$(eval $(call view_rules,views,$(DESIGN_DIR),$(DESIGN_DIR)/6_final.odb,$(VIEW_SDCS),$(VIEW_DIR)))
$(eval $(call view_rules,views-revb,$(REVB_DIR),$(REVB_DIR)/6_final.odb,$(VIEW_SDCS_REVB),$(VIEW_DIR_REVB)))

# Pin tables of the integration notes
# Each is generated from a revision's pin-order and mode SDC views.
PIN_TABLE_SOURCE ?= run W1LR's final database (Full pass 13)
PIN_TABLE_SOURCE_REVB ?= rev B of run W1LR (Full pass 14)

.PHONY: doc-pins doc-pins-revb
doc-pins: $(views_DIR)/$(DESIGN_NAME)_pins.csv \
  $(foreach mode,$(views_MODES),$(views_DIR)/$(DESIGN_NAME)_$(mode).sdc) scripts/pin_table.py
	python3 scripts/pin_table.py --pins $(views_DIR)/$(DESIGN_NAME)_pins.csv \
	  $(foreach mode,$(views_MODES),--sdc $(mode)=$(views_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
	  --source "the views of $(PIN_TABLE_SOURCE)" --output doc/pins_rev_a.inc

doc-pins-revb: $(views-revb_DIR)/$(DESIGN_NAME)_pins.csv \
  $(foreach mode,$(views-revb_MODES),$(views-revb_DIR)/$(DESIGN_NAME)_$(mode).sdc) scripts/pin_table.py
	python3 scripts/pin_table.py --pins $(views-revb_DIR)/$(DESIGN_NAME)_pins.csv \
	  $(foreach mode,$(views-revb_MODES),--sdc $(mode)=$(views-revb_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
	  --source "the views of $(PIN_TABLE_SOURCE_REVB)" --output doc/pins_rev_b.inc
