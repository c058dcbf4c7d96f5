# Wompoo-DPD build

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

include flow/config.mk

export NUM_CORES FLOW_HOME PLATFORM_DIR PROJECT_DIR

DESIGN_DIR = $(BUILD_DIR)/$(DESIGN_NAME)
KEY_DIR = $(DESIGN_DIR)/keys
LOG_DIR = $(DESIGN_DIR)/logs
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------------------

# A key holds a hash of a stage's files (scripts, sources, input database)
# and of its settings. It is rewritten only when that hash changes, so a
# stage reruns on a change of content and never on a file date alone.
# Paths inside the checkout are hashed relative to it, so that a second
# checkout of the same commit with a copy of this build folder reruns nothing.
# $(1): files, $(2): names of the settings
define write_key
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$($(name))';) sha256sum $(1); } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage on the database it is given
# $(1): script, $(2): input database
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "stage $(basename $(@F)): $(1)"
	INPUT_DB=$(2) OUTPUT_DB=$@.tmp $(OPENROAD) -log $(LOG_DIR)/$(basename $(@F)).log $(1)
	@mv $@.tmp $@
endef

COMMON_SCRIPTS = flow/scripts/common.tcl
COMMON_SETTINGS = DESIGN_NAME PLATFORM CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS OPENROAD_VERSION

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SRAM_VIEWS = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(DESIGN_DIR)/orfs \
  RESULTS_DIR=$(DESIGN_DIR) \
  LOG_DIR=$(LOG_DIR) \
  REPORTS_DIR=$(DESIGN_DIR)/reports \
  OBJECTS_DIR=$(DESIGN_DIR)/objects \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  NUM_CORES=$(NUM_CORES)

SYNTH_SETTINGS = $(COMMON_SETTINGS) VERILOG_FILES SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS \
  ADDER_MAP_FILE YOSYS_VERSION $(sort $(filter-out SYNTH_SETTINGS,$(filter SYNTH_% ABC_%,$(.VARIABLES))))

.PHONY: synth sram-views
synth: $(DESIGN_DIR)/1_synth.odb
sram-views: $(SRAM_VIEWS)

$(KEY_DIR)/sram_views.key: FORCE
	$(call write_key,flow/scripts/sram_views.py $(SRAM_KIT_LEF) $(SRAM_KIT_LIB),SRAM_VIEW_DIR)

$(SRAM_VIEWS) &: $(KEY_DIR)/sram_views.key
	python3 flow/scripts/sram_views.py --lef $(SRAM_KIT_LEF) --lib $(SRAM_KIT_LIB) --out $(SRAM_VIEW_DIR)

$(KEY_DIR)/1_synth.key: $(SRAM_VIEWS) FORCE
	$(call write_key,$(VERILOG_FILES) $(SDC_FILE) $(SRAM_VIEWS),$(SYNTH_SETTINGS))

# ORFS judges its own steps by file dates, so its synthesis results are
# cleared first and the key alone decides when synthesis runs.
$(DESIGN_DIR)/1_synth.odb: $(KEY_DIR)/1_synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	@touch $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

SCAN_SETTINGS = $(COMMON_SETTINGS) SCAN_CHAINS
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) ROW_UTILIZATION ASPECT_RATIO NOTCH_WIDTH NOTCH_HEIGHT \
  DIE_HEIGHT CORE_MARGIN MACRO_CHANNEL NORTH_CHANNEL MACRO_TIE_OFF_GAP MACRO_ROW_HALO COLUMN_GAP_BAND ROW_MIN_WIDTH SRAM_TOP_PITCH SRAM_TOP_OFFSET
MACRO_SETTINGS = $(FLOORPLAN_SETTINGS) PIN_SPACING PORT_POCKET_ROWS PORT_POCKET_MARGIN WRITE_FACE_ROWS
PIN_SETTINGS = $(COMMON_SETTINGS) IO_PLACER_H IO_PLACER_V PIN_SPACING PIN_CORNER_GAP NOTCH_WIDTH NOTCH_HEIGHT
TAP_SETTINGS = $(COMMON_SETTINGS) TAP_CELL_NAME TAP_DISTANCE
PDN_SETTINGS = $(COMMON_SETTINGS) PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET \
  CHIP_GRID_WIDTH CHIP_GRID_PITCH CHIP_GRID_OFFSET MACRO_ROW_HALO
PLACE_SETTINGS = $(COMMON_SETTINGS) SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  PLACE_DENSITY BAND_SCREEN_PITCH BAND_SCREEN_WIDTH CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  MOUTH_SCREEN_DEPTH MOUTH_SCREEN_MARGIN MOUTH_SCREEN_DENSITY NOTCH_BAND_DENSITY COLUMN_TOP_SCREEN GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN COEF_REGION_WIDTH COEF_SEED_SIZE COEF_SEED_HOLD COEF_SEED_OVERFLOW FACE_SCREEN_DEPTH FACE_SCREEN_DENSITY

.PHONY: floorplan
floorplan: $(DESIGN_DIR)/2_6_pdn.odb

$(KEY_DIR)/2_1_scan.key: $(DESIGN_DIR)/1_synth.odb FORCE
	$(call write_key,flow/scripts/scan.tcl $(COMMON_SCRIPTS) $<,$(SCAN_SETTINGS))
$(DESIGN_DIR)/2_1_scan.odb: $(KEY_DIR)/2_1_scan.key
	$(call run_stage,flow/scripts/scan.tcl,$(DESIGN_DIR)/1_synth.odb)

$(KEY_DIR)/2_2_floorplan.key: $(DESIGN_DIR)/2_1_scan.odb FORCE
	$(call write_key,flow/scripts/floorplan.tcl flow/scripts/slots.tcl $(COMMON_SCRIPTS) $<,$(FLOORPLAN_SETTINGS))
$(DESIGN_DIR)/2_2_floorplan.odb: $(KEY_DIR)/2_2_floorplan.key
	$(call run_stage,flow/scripts/floorplan.tcl,$(DESIGN_DIR)/2_1_scan.odb)

$(KEY_DIR)/2_3_macros.key: $(DESIGN_DIR)/2_2_floorplan.odb FORCE
	$(call write_key,flow/scripts/macros.tcl flow/scripts/slots.tcl $(COMMON_SCRIPTS) $<,$(MACRO_SETTINGS))
$(DESIGN_DIR)/2_3_macros.odb: $(KEY_DIR)/2_3_macros.key
	$(call run_stage,flow/scripts/macros.tcl,$(DESIGN_DIR)/2_2_floorplan.odb)

$(KEY_DIR)/2_4_pins.key: $(DESIGN_DIR)/2_3_macros.odb FORCE
	$(call write_key,flow/scripts/pins.tcl flow/scripts/slots.tcl $(COMMON_SCRIPTS) $<,$(PIN_SETTINGS))
$(DESIGN_DIR)/2_4_pins.odb: $(KEY_DIR)/2_4_pins.key
	$(call run_stage,flow/scripts/pins.tcl,$(DESIGN_DIR)/2_3_macros.odb)

$(KEY_DIR)/2_5_taps.key: $(DESIGN_DIR)/2_4_pins.odb FORCE
	$(call write_key,flow/scripts/taps.tcl $(COMMON_SCRIPTS) $<,$(TAP_SETTINGS))
$(DESIGN_DIR)/2_5_taps.odb: $(KEY_DIR)/2_5_taps.key
	$(call run_stage,flow/scripts/taps.tcl,$(DESIGN_DIR)/2_4_pins.odb)

$(KEY_DIR)/2_6_pdn.key: $(DESIGN_DIR)/2_5_taps.odb FORCE
	$(call write_key,flow/scripts/pdn.tcl flow/scripts/slots.tcl $(COMMON_SCRIPTS) $<,$(PDN_SETTINGS))
$(DESIGN_DIR)/2_6_pdn.odb: $(KEY_DIR)/2_6_pdn.key
	$(call run_stage,flow/scripts/pdn.tcl,$(DESIGN_DIR)/2_5_taps.odb)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

.PHONY: place
place: $(DESIGN_DIR)/3_place.odb

$(KEY_DIR)/3_place.key: $(DESIGN_DIR)/2_6_pdn.odb FORCE
	$(call write_key,flow/scripts/place.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(PLACE_SETTINGS))
$(DESIGN_DIR)/3_place.odb: $(KEY_DIR)/3_place.key
	$(call run_stage,flow/scripts/place.tcl,$(DESIGN_DIR)/2_6_pdn.odb)

# Report placed timing in each sign-off mode, after a trial repair that is not saved
PLACE_REPORT_DIR = $(DESIGN_DIR)/reports/place
REPORT_DB ?= $(DESIGN_DIR)/3_scan_stitch.odb

.PHONY: report-place
report-place: $(PLACE_REPORT_DIR)/func.txt $(PLACE_REPORT_DIR)/shift.txt

$(PLACE_REPORT_DIR)/%.txt: $(REPORT_DB) flow/scripts/report_place.tcl constraints/%.sdc
	@mkdir -p $(@D)
	INPUT_DB=$< MODE_SDC=constraints/$*.sdc MODE_NAME=$* $(OPENROAD) flow/scripts/report_place.tcl > $@.tmp 2>&1
	@mv $@.tmp $@
	@grep -E "^report:|^worst slack|^tns" $@

# ---------------------------------------------------------------------------
# Floorplan and early sign-off checks
# ---------------------------------------------------------------------------

CHECK_DB ?= $(DESIGN_DIR)/3_place.odb

.PHONY: check-floorplan early
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(DESIGN_DIR)/3_scan_stitch.odb
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) --early $< --out $(BUILD_DIR)/signoff/early

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

include mk/verify.mk mk/xcheck.mk mk/scan.mk mk/backend.mk mk/views.mk mk/clocktree.mk mk/signoff.mk
include mk/revb.mk
