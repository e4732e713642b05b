# rlc_top functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan_en low, so that every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Client ports, fabric stop adjacent
set_input_delay {*}$core -max 400 [get_ports {client*_req_valid client*_req_data* client*_rsp_credit}]
set_input_delay {*}$core -min 0 [get_ports {client*_req_valid client*_req_data* client*_rsp_credit}]
set_output_delay {*}$core -max 400 [get_ports {client*_req_credit client*_rsp_valid client*_rsp_tag* client*_rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {client*_req_credit client*_rsp_valid client*_rsp_tag* client*_rsp_data*}]

# Link ports, link layer across the die
set_input_delay {*}$core -max 500 [get_ports {link_miss_credit link_fill_* link_inv_valid link_inv_data*}]
set_input_delay {*}$core -min 0 [get_ports {link_miss_credit link_fill_* link_inv_valid link_inv_data*}]
set_output_delay {*}$core -max 500 [get_ports {link_miss_valid link_miss_data* link_inv_credit link_ack_*}]
set_output_delay {*}$core -min 0 [get_ports {link_miss_valid link_miss_data* link_inv_credit link_ack_*}]

# Scan ports
# They carry no functional data, so they take the least budget that the configuration allows, which leaves the
# east banks' chain ends their wire to the west edge.
# Chain 40 is the ring clock's chain, so its two ports count from ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 105} {incr chain} {
    if {$chain == 40} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 400 [get_ports {scan_in[40]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[40]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[40]}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Crossings between the ring and core clocks
# The clocks are asynchronous. Each crossing is a synchronizer or a field held until its synchronized qualifier
# arrives, so every path between them is bounded to one core period and has no hold check.
# Bound ring to core crossings to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core to ring crossings to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from ring to core, the clocks being asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from core to ring, the clocks being asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Both resets are asserted asynchronously and released through reset synchronizers, so they are bounded to one
# core period and have no hold check.
# Bound the asynchronous reset assertion to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# No hold check on the asynchronous reset inputs
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
