# Setup slack of the worst endpoints on given parasitics

foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# Write the worst endpoints of each path group
set output [open $::env(SLACK_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(SLACK_COUNT) -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $output "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]]"
}
close $output
puts "Endpoint slack: [worst_slack -max] ps worst, written to $::env(SLACK_OUT)"
