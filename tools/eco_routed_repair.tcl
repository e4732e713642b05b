# Setup repair of an ECO round on its routed wires

# Repair with the kit update's extraction rules, and pad no hold end that meets
repair_routed_timing -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -hold_margin -0.001 \
    -extract_args [list -ext_model_file $::env(ECO_RULES)] -route_args $::env(DETAILED_ROUTE_ARGS)
puts "ECO routed repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
