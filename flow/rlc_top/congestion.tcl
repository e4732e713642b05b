# Top global route estimate

# Read the placed top at both corners
define_corners slow fast
foreach library $::env(TOP_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(TOP_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(TOP_DB)
read_sdc $::env(TOP_DB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(TOP_THREADS)

# Route with the flow's layers and adjustments
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose

# Time the routed wires
estimate_parasitics -global_routing
set report $::env(TOP_REPORTS)/grt_setup.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
    >> $report
puts "Congestion: timing on global routes in $report"
