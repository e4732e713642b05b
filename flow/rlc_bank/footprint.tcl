# Bank tracks and pins

source $::env(BANK_FLOW_DIR)/reserve.tcl
source $::env(BANK_FLOW_DIR)/pins.tcl
