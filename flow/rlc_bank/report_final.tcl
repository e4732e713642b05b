# Final timing on extracted wires

# Read the extracted parasitics into each corner
# Read once, the file served the fast corner with the slow one's delays.
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set output [open $report w]
foreach scene {slow fast} {
    foreach kind {max min} {
        puts $output [format "%s %s worst slack %.1f" $scene $kind [worst_slack -scene $scene -$kind]]
        puts $output [format "%s %s tns %.1f" $scene $kind [total_negative_slack -scene $scene -$kind]]
    }
}
close $output
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set input [open $report]
foreach line [lrange [split [read $input] \n] 0 7] { puts "Final timing: $line" }
close $input
