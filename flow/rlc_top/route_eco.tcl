# Hold repair on the routed top

# Read the constraints again on the routed clock tree
# The port delays count from the mean clock arrival, which moves a little once the tree's wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair as the bank does, with the top's margin
set ::env(BANK_ROUTE_HOLD_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN)
source [file join [file dirname [info script]] .. rlc_bank route_eco.tcl]
