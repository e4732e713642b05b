# Bank and top synthesis

proc setting {name {fallback ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS [file dirname $out]]
file mkdir $reports

# Read libraries, macros last: the first library sets the time unit
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_thread_count [setting SYNTH_THREADS 1]

# Keep every register of the RTL under its own name, so that the netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Read sources
set options {}
foreach pair [setting SYNTH_PARAMS] { lappend options -parameter $pair }
foreach box [setting SYNTH_BLACKBOXES] { lappend options -blackbox $box }
read_rtl -top [setting SYNTH_TOP] {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Build
set build {}
if {[setting SYNTH_STAGES] ne ""} { lappend build -stages [setting SYNTH_STAGES] }
synthesize {*}$build

# Write netlist and reports
write_netlist $out
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
