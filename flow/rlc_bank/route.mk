# Bank layout settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC_FILE = $(SDC_FILE)

# Timing repair
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/report_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route, then hold repair on the extracted wires
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(BANK_FLOW_DIR)/route_eco.tcl
export BANK_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Final report
export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/report_final.tcl
