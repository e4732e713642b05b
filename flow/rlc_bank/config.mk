# Bank partition layout settings

export BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BANK_FLOW_DIR)/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = rlc_bank
export DESIGN_NICKNAME = rlc_bank
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

export SDC_FILE = $(PROJECT_DIR)/constraints/rlc_bank_func.sdc

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 259.2 129.6
export CORE_AREA = 0 0 259.2 129.6
export BANK_PAIR_CHANNEL = 22.14
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export BANK_DATA_SLICE = _s(\d)\.
export BANK_DATA_GROUP = _g(\d)_
export BANK_COLUMN_ORDER = *u_tag_0.* *u_tag_1.* *u_target.*
export BANK_COLUMN_GAP = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export BANK_PIN_LAYER = M5
export BANK_PIN_LENGTH = 0.5

# Power grid
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW_DIR)/pads.tcl
export BANK_STRAP_PITCH = 2.688
export BANK_STRAP_OFFSET = 0.3
export BANK_STRAP_WIDTH = 0.12
export BANK_STRAP_SPACING = 0.072
export BANK_PAD_PITCH = 2.688

# Scan
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export BANK_SCAN_CHAINS = 16
export BANK_SCAN_CHAIN_LIMIT = 700
export BANK_SCAN_EXCLUDE = *sync_stage*
export BANK_SCAN_ENABLE_FANOUT = 24

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/report_place.tcl
