# Rows and fixed cells after the tap cells

source $::env(TOP_FLOW_DIR)/channel.tcl
source $::env(TOP_FLOW_DIR)/fill_tap_place.tcl
