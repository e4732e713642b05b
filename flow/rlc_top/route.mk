# Top layout settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_BANK_CLOCK_SLOW = $(TOP_VIEWS)/rlc_bank_clock_slow.rpt
export TOP_BANK_CLOCK_LEAF = BUFx12f_ASAP7_75t_R
export TOP_BANK_CLOCK_LEAF_DELAY = 50
export TOP_BANK_CLOCK_WIRE_DELAY = 0.1
export TOP_BANK_CLOCK_REACH = 60
export TOP_BANK_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
# Each register file clock pin gets a leaf buffer of this size. The BUFx3 leaf of the nearest tree net, 36 um
# away, left a read clock pin at 63.8 ps of slew at TT after the kit update, and BUFx12f leaves loaded their tree
# nets so that the fill port's registers came 67 ps after the port registers' mean at SS (run 034).
export TOP_MACRO_CLOCK_LEAF = BUFx4f_ASAP7_75t_R

# Timing repair
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global route
# Global routing ends with about 500 edges over the derated capacity in the corridor under slice 2, none of them
# short of real tracks, and detailed routing leaves no fault there (run 033). The flow goes on to the detailed
# router even where an edge is short of real tracks, so that the router's faults decide.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/report_route.tcl

# Setup and hold repair on the routed wires
# After routing, 45 endpoints missed hold at FF by up to 14 ps at sign-off, mostly input port registers. Long
# wires between the pairs, buffered at global route, took two to three times the delay of well-buffered upper
# layers (run 034), so setup is repaired here too, with a margin for the kit update's ECO.
export POST_DETAIL_ROUTE_TCL = $(TOP_ROUTE_REPAIR_TCL)
export TOP_ROUTE_HOLD_MARGIN = 8
export TOP_ROUTE_SETUP_MARGIN = 30

# Final report and GDS, with the routed bank's GDS merged in
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_layers.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rlc_bank/results/asap7/rlc_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
