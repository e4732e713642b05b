# Top clock insertion at one corner

set corner $::env(TOP_CORNER)
foreach library $::env(TOP_LIBS) { read_liberty $library }
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Time with extracted wires where they exist, else with the estimate of the tree stage
if {[info exists ::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read the bank's own insertion at its port registers
set input [open $::env(TOP_BANK_CLOCK)]
set text [read $input]
close $input
if {![regexp "Port registers at $corner: \\d+, insertion \[-0-9.\]+ to \[-0-9.\]+ ps, mean (\[-0-9.\]+) ps" $text -> bank_insertion]} {
    utl::error FLW 940 "no port register insertion for $corner in $::env(TOP_BANK_CLOCK)"
}

# Rising core_clk arrival at a pin, midway between early and late, or nothing for another clock
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Clock pins of the core clock's scan flops among a set of cells
proc register_clocks {cells} {
    set pins [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $pins $name] || ![string match SDF* [get_property $cell ref_name]]} continue
        set pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {[arrival $pin] ne ""} { dict set pins $name $pin }
    }
    dict values $pins
}

proc summary {label pins} {
    if {![llength $pins]} { utl::error FLW 942 "no registers for $label" }
    set times [lmap pin $pins { arrival $pin }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [format "%s: %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $label [llength $pins] $low $high $mean \
        [expr {$high - $low}]] $mean
}

# Report the top's port registers, on the core clock
set inputs [get_ports -filter "direction == input" {client* link* scan_in*}]
set outputs [get_ports -filter "direction == output" {client* link* scan_out*}]
set ports [register_clocks [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]]
lassign [summary "Top port registers at $corner" $ports] line
set lines [list $line]

# Report the spine registers that talk to the banks, and each bank against them
set bank_inputs {}
set bank_outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rlc_bank" *]] {
    if {[get_property $pin lib_pin_name] in {core_clk core_rst_n scan_en}} continue
    if {[get_property $pin direction] eq "input"} { lappend bank_inputs $pin } else { lappend bank_outputs $pin }
}
set spine [register_clocks [concat [get_fanin -to $bank_inputs -startpoints_only -only_cells] \
    [get_fanout -from $bank_outputs -endpoints_only -only_cells]]]
lassign [summary "Spine registers at the banks at $corner" $spine] line spine_mean
lappend lines $line
foreach bank [lsort [lmap cell [get_cells -filter "ref_name == rlc_bank" *] { get_full_name $cell }]] {
    set pin_arrival [arrival [get_pins $bank/core_clk]]
    if {$pin_arrival eq ""} { utl::error FLW 943 "no rising core_clk arrival at $bank/core_clk" }
    lappend lines [format "%s at %s: clock pin %.1f ps, port registers %.1f ps with the bank's %.1f ps, %+.1f ps from the spine registers' mean" \
        $bank $corner $pin_arrival [expr {$pin_arrival + $bank_insertion}] $bank_insertion \
        [expr {$pin_arrival + $bank_insertion - $spine_mean}]]
}

set output [open $::env(TOP_REPORT) w]
foreach line $lines {
    puts $line
    puts $output $line
}
close $output
report_clock_skew -digits 1 >> $::env(TOP_REPORT)
report_clock_latency -digits 1 >> $::env(TOP_REPORT)
