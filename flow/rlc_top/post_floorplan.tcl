# Netlist changes after the floorplan

source $::env(TOP_FLOW_DIR)/scan_swap.tcl
source $::env(TOP_FLOW_DIR)/fill_taps.tcl
