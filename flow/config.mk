# Wompoo-DPD flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PROJECT_DIR)/build
SRAM_VIEW_DIR ?= $(BUILD_DIR)/sram

# Design
export DESIGN_NAME = wompoo_dpd
export DESIGN_NICKNAME = wompoo_dpd
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# SRAM views
# The kit ships a typical view only, so both corners read it and the SDC
# derates it. The run-time copies come from flow/scripts/sram_views.py.
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF = $(SRAM_KIT_DIR)/lef/$(SRAM_NAME).lef
SRAM_KIT_LIB = $(SRAM_KIT_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEW_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_VIEW_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT_DIR)/gds/$(SRAM_NAME).gds

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Cells kept out of synthesis and repair
# The platform lists the same cells for synthesis, and the OpenROAD stages read this list.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Synthesis
# Hierarchy is kept so that equal pipeline registers of different units are
# not merged and every cell keeps its unit's name for placement queries.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# ABC maps against the core period; ORFS takes no period from an SDC that uses variables
export ABC_CLOCK_PERIOD_IN_PS = 13020

# Scan
export SCAN_CHAINS = 8
export SCAN_NONSCAN_ALLOWED =

# Floorplan
# Utilization is cell area with scan flops over row area, in percent.
export ROW_UTILIZATION = 46
export ROW_UTILIZATION_TOLERANCE = 0.5
export ASPECT_RATIO = 2
# Outline frozen with the RTL at the height that the row-area rule gave for
# the netlist of Placement 3; empty derives it from the netlist again.
export DIE_HEIGHT ?= 1496.90
export NOTCH_WIDTH = 0.4
export NOTCH_HEIGHT = 0.5
export CORE_MARGIN = 5.52 5.44

# Macros
export MACRO_CHANNEL = 60
# The channel between the column and u_cap_tx1 carries the control faces of
# both SRAMs, the observation port and the north data of u_cap_tx0. At 60 um
# global routing crossed both SRAMs (Global route 1), so it is twice as wide.
export NORTH_CHANNEL = 120
export MACRO_TIE_OFF_GAP = 20
export MACRO_ROW_HALO = 5
export COLUMN_GAP_BAND = 8
export ROW_MIN_WIDTH = 14
export SRAM_TOP_PITCH = 6.9
export SRAM_TOP_OFFSET = 0.8

# Pins
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PIN_SPACING = 2.0
export PIN_CORNER_GAP = 10
# Rows kept in the south channel over the APB pin row for its port buffers,
# reaching the margin in um past the row's end pins (0 rows: no pocket)
export PORT_POCKET_ROWS ?= 6
export PORT_POCKET_MARGIN ?= 10
# Rows kept under each sum SRAM's write face in the south channel, for the
# buffers in front of its pins (0: none). With three, run W1's router ended
# the route stage at one violation where run OG4's, without them, ended at
# 572 (Full pass 12).
export WRITE_FACE_ROWS ?= 3

# Power grid
# The met5 straps lie on the assumed chip grid: one VDD and one VSS strap
# in every pitch, counted from the block's origin.
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 54.4
export PDN_MET4_OFFSET = 13.6
export CHIP_GRID_WIDTH = 1.6
export CHIP_GRID_PITCH = 54.4
export CHIP_GRID_OFFSET = 13.6
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# Placement
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
# A target of 0.50 spreads the waist, where 0.60 left 22% more overflow (Global route 1)
export PLACE_DENSITY = 0.50
export BAND_SCREEN_PITCH ?= 0
export BAND_SCREEN_WIDTH ?= 20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Channel mouths: cells capped at 60% of the sites within 60 um of each open
# end of a channel between SRAMs and 20 um to either side (flow/scripts/place.tcl)
export MOUTH_SCREEN_DEPTH ?= 60
export MOUTH_SCREEN_MARGIN ?= 20
export MOUTH_SCREEN_DENSITY ?= 60
# Sum SRAMs' read faces: cells capped at FACE_SCREEN_DENSITY percent of the
# sites within FACE_SCREEN_DEPTH um of the row halo (0 leaves them open)
export FACE_SCREEN_DEPTH ?= 0
export FACE_SCREEN_DENSITY ?= 50
# Band under the notch: cell cap in percent of its sites (0 leaves it open)
export NOTCH_BAND_DENSITY ?= 0
# Strip north of u_cap_tx0 kept free in global placement (Full pass 7, run E4)
export COLUMN_TOP_SCREEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 0
export GPL_TIMING_DRIVEN ?= 1
# Width of the coefficient store's region about the notch's west edge (0 leaves it free)
export COEF_REGION_WIDTH ?= 0
# Box west of the notch's inner corner, width and height in um, into which the
# coefficient store and the A6 muxes are moved before a second global
# placement (empty: one global placement only)
export COEF_SEED_SIZE ?= 500 500
# 1 holds the moved cells in that box during the second global placement
export COEF_SEED_HOLD ?= 0
# Overflow at which the second global placement stops (the placer's own default is 0.1)
export COEF_SEED_OVERFLOW ?= 0.1
