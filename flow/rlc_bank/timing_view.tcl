# Bank timing view for one corner, from the final layout

set corner $::env(BANK_CORNER)
foreach lib $::env(BANK_LIBS) { read_liberty $lib }
read_db $::env(BANK_DB)

# Drop the driving cell from the bank constraints
# write_timing_model would count the driver of the clock port into every arc.
set input [open $::env(BANK_SDC)]
set lines [split [read $input] \n]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    utl::error FLW 991 "expected exactly one set_driving_cell line in $::env(BANK_SDC)"
}
set sdc $::env(BANK_VIEWS)/rlc_bank_view_$corner.sdc
set output [open $sdc w]
puts $output [join $kept \n]
close $output

# Time the routed bank on its extracted wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(BANK_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] clock_latency.tcl]
bank::report_insertion $corner $::env(BANK_REPORT)

write_timing_model -library_name rlc_bank_$corner -cell_name rlc_bank $::env(BANK_VIEWS)/rlc_bank_$corner.lib
puts "Bank timing view: $corner"
