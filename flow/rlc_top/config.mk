# Top layout settings

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = rlc_top
export DESIGN_NICKNAME = rlc_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

export SDC_FILE = $(PROJECT_DIR)/constraints/rlc_top_func.sdc
export FLOW_SDC_DIR = /opt/signoff

# Macros: the bank's views from its placed database, and the landing-buffer register files
export TOP_VIEWS ?= $(PROJECT_DIR)/build/rlc_top/views
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(TOP_VIEWS)/rlc_bank.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.* rlc_bank

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_VIEWS)/rlc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_VIEWS)/rlc_bank_fast.lib

# Floorplan: outline as derived in doc/plan.rst, section "Top floorplan"
# The south banks sit 0.032 um above the die edge, because a bank mirrored about x needs that offset to bring
# its M6 tracks onto the top's M6 track grid, and the spine ends on an M6 track for the north banks.
export DIE_AREA = 0 0 528.768 359.37
export CORE_AREA = 0 0 528.768 359.37
export TOP_CHANNEL = 10.368
export TOP_SPINE = 100.128
export TOP_SOUTH_OFFSET = 0.032
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TOP_LANDING = u_fill\.u_landing_(\d)\.
export TOP_LANDING_GAP = 7.768
# The row is centred on the VDD bump column at x = 425 um. The last VDD bump column lies at 475 um, and a row
# that ended 12 um from the east edge read 3.2% of drop at its east slices.
export TOP_LANDING_EAST_MARGIN = 43.0
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/post_tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# Crossbar slices under the west banks' slices
export TOP_SLICE_MEMBERS = {u_pool_\d\.u_slice_(\d)\.} {u_response_\d\.u_response\.data_out\[(\d+)\]}
export TOP_SLICE_BITS = 128
export TOP_SLICE_WIDTH = 52.0
export TOP_CORRIDOR = 36.0
export TOP_MIDWAY_MEMBERS = u_midway_(\d)\.
export TOP_MIDWAY_WIDTH = 16.0
export TOP_MIDWAY_HEIGHT = 24.0
export TOP_FENCE_STRIP = 3.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export TOP_PIN_LENGTH = 0.5

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
# M7 straps of each net every 5.376 um, twice the bank's strap pitch. At 10.752 um the landing buffer's row and
# the west edge read 2.3% to 3.4% of drop in the flow's own estimate, and 1.7% to 1.9% at this pitch.
export TOP_STRAP_PITCH = 5.376
# The first strap centre. With the last strap 1.5 um inside the east edge, its via stacks keep their spacing to
# the link ports' M6 pins there, and no strap straddles a bank's edge.
export TOP_STRAP_OFFSET = 2.84
# Centres of the landing grid's first VDD and VSS straps from a register file's origin. Each slice starts
# about 1.44 um before a VDD strap centre of the top grid: its VDD straps stand there and 5.376 um further, and
# its VSS straps at the top's VSS strap and midway to each VDD strap, 0.8 um apart.
export TOP_LANDING_VDD_OFFSET = 1.436
export TOP_LANDING_VSS_OFFSET = 2.78
# The M8 mesh is dense because the landing buffer's register files draw about 56 mW in a 120 x 34 um row, which
# at a 12 um pitch of 1.6 um straps read 5% of drop there. 2.0 um is the widest M8 strap that the kit allows,
# and it needs 1.0 um of spacing.
export TOP_MESH_PITCH = 6.0
export TOP_MESH_WIDTH = 2.0
export TOP_BUMP_PITCH = 50.0

# Scan flops and fill bus taps
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_FILL_TAP_CELL = BUFx4_ASAP7_75t_R
export TOP_FILL_TAP_ROWS = 4
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_CHAINS = 41
export TOP_SCAN_CHAIN_LIMIT = 700
# Synchronizer stages, and the reset stages that clear with the pin (rlc_reset_tree)
export TOP_SCAN_EXCLUDE = *sync_stage* u_reset.core_stage* u_reset.bank_rst_n*
export TOP_SCAN_SLOW_CLOCK = ring_clk

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/report_place.tcl
