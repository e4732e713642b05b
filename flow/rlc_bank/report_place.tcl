# Placed timing and layout export

# Report setup at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_setup.rpt
report_tns -max -digits 1 >> $reports/3_place_setup.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format summary \
    >> $reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/3_place_drv.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# Estimate the static drop at SS
# The estimate takes the tool's default activity and no clock tree, so a clock gate still drives all of its
# flops. It is reported, not judged.
foreach net {VDD VSS} voltage {0.63 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $reports/3_place_ir_$net.csv
}

# Write the placed layout for the checks that read DEF
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
