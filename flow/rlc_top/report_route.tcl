# Top global route timing

set reports $::env(REPORTS_DIR)
set output [open $reports/5_1_grt_timing.rpt w]
foreach scene {slow fast} {
    puts $output [format "%s setup %.1f tns %.1f hold %.1f tns %.1f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $output
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format summary \
    >> $reports/5_1_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format summary \
    >> $reports/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_grt_timing.rpt
report_design_area >> $reports/5_1_grt_timing.rpt
