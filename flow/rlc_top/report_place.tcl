# Top placed timing and layout export

# Report setup at the slow corner and hold at the fast corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_setup.rpt
report_tns -max -digits 1 >> $reports/3_place_setup.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
    >> $reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports/3_place_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
    > $reports/3_place_hold.rpt

# Report the paths between the spine and the banks, functional pins and scan pins apart
set bank_inputs {}
set bank_outputs {}
set bank_scan {}
foreach pin [get_pins -of_objects [get_cells u_bank_*]] {
    set name [get_property $pin lib_pin_name]
    if {[string match scan_* $name]} {
        lappend bank_scan $pin
    } elseif {[get_property $pin direction] eq "input"} {
        lappend bank_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
        lappend bank_outputs $pin
    }
}
set banks $reports/3_place_banks.rpt
report_checks -path_delay max -scenes slow -to $bank_inputs -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format summary > $banks
report_checks -path_delay max -scenes slow -through $bank_outputs -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format summary >> $banks
report_checks -path_delay max -scenes slow -through $bank_scan -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format summary >> $banks
report_checks -path_delay max -scenes slow -to $bank_inputs -fields {slew capacitance fanout} -digits 1 >> $banks
report_checks -path_delay max -scenes slow -through $bank_outputs -fields {slew capacitance fanout} -digits 1 >> $banks

report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/3_place_drv.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt
report_design_area > $reports/3_place_area.rpt

# Write the placed layout for the checks that read DEF
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
