# Bank clock insertion at one corner

foreach lib $::env(BANK_LIBS) { read_liberty $lib }
read_db $::env(BANK_DB)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Time with extracted wires where they exist, else with the estimate of the tree stage
if {[info exists ::env(BANK_SPEF)]} {
    read_spef $::env(BANK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_latency.tcl]
bank::report_insertion $::env(BANK_CORNER) $::env(BANK_REPORT)
