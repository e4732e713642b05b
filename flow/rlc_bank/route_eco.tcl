# Hold repair on the routed bank

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
set hold [worst_slack -min]
puts [format "Route ECO: hold %.1f ps, setup %.1f ps before the repair" $hold [worst_slack -max]]

if {$hold < $::env(BANK_ROUTE_HOLD_MARGIN)} {
    # Note each cell's master and place
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Repair hold and legalize
    # The routing stage does not apply the flow's list of barred cells, and without it the repair took
    # 1,200 HB delay cells.
    if {![info exists ::env(DONT_USE_CELLS)]} { utl::error FLW 995 "DONT_USE_CELLS is not set for the routing stage" }
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(BANK_ROUTE_HOLD_MARGIN) -max_iterations -1 -verbose
    detailed_placement

    # Tear up the wires of every net on a new, resized or moved cell
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Route ECO: [dict size $touched] nets routed again"

    # Route them again
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

    # Time the result
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    puts [format "Route ECO: hold %.1f ps, setup %.1f ps after the repair" [worst_slack -min] [worst_slack -max]]
}
