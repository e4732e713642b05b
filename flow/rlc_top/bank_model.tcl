# Bank timing view for one corner

set corner $::env(TOP_VIEW_CORNER)
foreach lib $::env(TOP_VIEW_LIBS) { read_liberty $lib }
read_db $::env(BANK_DB)

# Drop the driving cell from the bank constraints
# write_timing_model would count the driver of the clock port into every arc.
set input [open $::env(BANK_SDC)]
set lines [split [read $input] \n]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    utl::error FLW 953 "expected exactly one set_driving_cell line in $::env(BANK_SDC)"
}
set sdc $::env(TOP_VIEWS)/rlc_bank_view.sdc
set output [open $sdc w]
puts $output [join $kept \n]
close $output
read_sdc $sdc

# Time the placed bank with estimated wires
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name rlc_bank_$corner -cell_name rlc_bank $::env(TOP_VIEWS)/rlc_bank_$corner.lib
puts "Bank timing view: $corner"
