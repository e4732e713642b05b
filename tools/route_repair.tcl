# Setup and hold repair on the routed top

# Read the constraints again on the routed clock tree
# The port delays count from the mean clock arrival, which moves a little once the tree's wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Call the router again while violations are left and their count falls
# The router stops once its count no longer falls, and a further call goes on from its wires. Extraction refuses
# a layout with shorts, and one trial of run 034 left 31 after the stage's single call.
proc route_violations {report} {
    set input [open $report]
    set count [regexp -all -line {^violation type:} [read $input]]
    close $input
    return $count
}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set left [route_violations $drc_report]
for {set call 2} {$left > 0 && $call <= 4} {incr call} {
    puts "Route repair: $left violations left, detailed route call $call"
    detailed_route -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS)
    set now [route_violations $drc_report]
    if {$now >= $left} {
        set left $now
        break
    }
    set left $now
}
if {$left > 0} { utl::error FLW 998 "Route repair: $left violations left in $drc_report" }

# Repair on extracted wires, with the flow's list of barred cells
# The routing stage does not apply that list itself.
if {![info exists ::env(DONT_USE_CELLS)]} { utl::error FLW 996 "DONT_USE_CELLS is not set for the routing stage" }
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args
puts [format "Route repair: hold %.1f ps, setup %.1f ps before the repair" [worst_slack -min] [worst_slack -max]]
repair_routed_timing -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
    -extract_args $extract_args -route_args $::env(DETAILED_ROUTE_ARGS)

# Time the result on the written parasitics, as the final stage reads them
extract_parasitics {*}$extract_args
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
puts [format "Route repair: hold %.1f ps, setup %.1f ps after the repair" [worst_slack -min] [worst_slack -max]]
