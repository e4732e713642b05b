# Top clock tree completion and timing repair

namespace eval top {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Whether a clock net reaches its port through buffers and inverters alone
    proc ungated {net} {
        for {set depth 0} {$depth < 32} {incr depth} {
            if {[llength [$net getBTerms]]} { return 1 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { return 0 }
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} { return 0 }
        }
        return 0
    }

    # Find the ungated nets one level above the register leaves, with the master of their leaf buffers
    set parents {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {!$flops || ![ungated $net]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]]} continue
        set source [$input getFirstOutput]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
        lappend parents [list $input [[$driver getInst] getMaster] {*}[centre [$source getInst]]]
    }
    if {![llength $parents]} { utl::error FLW 932 "no buffered net above the register leaves" }

    # Hang each register file clock pin on a leaf buffer of its own, fed from the nearest of those nets
    set made 0
    foreach entry $::top_macro_clocks {
        lassign $entry term
        set inst [$term getInst]
        lassign [$term getAvgXY] found x y
        if {!$found} { utl::error FLW 933 "no shape for [$inst getName]/[[$term getMTerm] getName]" }
        set best {}
        set best_distance 0
        foreach parent $parents {
            lassign $parent net master parent_x parent_y
            set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
            if {![llength $best] || $distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        lassign $best net master
        $term connect $net
        incr made
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        insert_buffer -buffer_cell $::env(TOP_MACRO_CLOCK_LEAF) -load_pins $pin \
            -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_clock_buffer_$made -net_name macro_clock_net_$made
        puts [format "Clock tree: %s on its own %s, fed from %s %.1f um away" [get_full_name $pin] $::env(TOP_MACRO_CLOCK_LEAF) \
            [$net getName] [expr {$best_distance / double($dbu)}]]
    }

    # Hang each bank clock pin on the tree net whose arrival leads the registers by the bank's own insertion
    # The bank's port registers sit its insertion behind its clock pin. A net of the register tree that is that
    # much earlier than the mean register, and near the pin, feeds a leaf buffer of its own beside the pin.
    set input [open $::env(TOP_BANK_CLOCK_SLOW)]
    set text [read $input]
    close $input
    if {![regexp {Port registers at slow: \d+, insertion [-0-9.]+ to [-0-9.]+ ps, mean ([-0-9.]+) ps} $text -> insertion]} {
        utl::error FLW 938 "no slow port register insertion in $::env(TOP_BANK_CLOCK_SLOW)"
    }
    proc arrival {pin} {
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
        expr {($early + $late) / 2.0}
    }

    # Measure the mean register arrival on every twentieth register
    set times {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
        if {[incr index] % 20} continue
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { utl::error FLW 939 "no register arrival on core_clk" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$mean - $insertion}]
    puts [format "Clock tree: registers at %.1f ps on average at SS, so the bank clock pins aim at %.1f ps" $mean $target]

    # List the ungated, uninverted tree nets with their arrival and driver place
    set candidates {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]] || ![ungated $net]} continue
        set driver [$net getFirstOutput]
        set inverters 0
        set walk $net
        while {![llength [$walk getBTerms]]} {
            set inst [[$walk getFirstOutput] getInst]
            if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inverters }
            set walk [[$inst findITerm A] getNet]
        }
        if {$inverters % 2} continue
        set time [arrival [get_pins [[$driver getInst] getName]/Y]]
        if {$time eq ""} continue
        lappend candidates [list $net $time {*}[centre [$driver getInst]]]
    }

    # Take for each bank the latest nearby candidate that, with a leaf buffer and its wire, still comes before the
    # aim, then add delay buffers at the pin until the pin is within half a buffer of the aim
    # The tree's levels near a bank pin lie 60 to 130 ps apart, too coarse to hit the aim with a tap alone.
    set leaf $::env(TOP_BANK_CLOCK_LEAF)
    foreach term $::top_bank_clocks {
        set bank [[$term getInst] getName]
        lassign [$term getAvgXY] found pin_x pin_y
        if {!$found} { utl::error FLW 936 "no shape for $bank/core_clk" }
        set north [expr {[[$term getInst] getOrient] eq "R0"}]

        # Widen the search twice if no net near the pin is early enough
        set best {}
        set best_time 0
        foreach reach [list $::env(TOP_BANK_CLOCK_REACH) [expr {2 * $::env(TOP_BANK_CLOCK_REACH)}] \
                [expr {4 * $::env(TOP_BANK_CLOCK_REACH)}]] {
            foreach candidate $candidates {
                lassign $candidate net time x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance > $reach} continue
                set predicted [expr {$time + $::env(TOP_BANK_CLOCK_LEAF_DELAY) + $distance * $::env(TOP_BANK_CLOCK_WIRE_DELAY)}]
                if {$predicted <= $target && (![llength $best] || $predicted > $best_time)} {
                    set best $candidate
                    set best_time $predicted
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} { utl::error FLW 944 "no tree net near $bank/core_clk is early enough" }
        lassign $best net time x y
        $term connect $net
        set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + ($north ? -2 : 2)}]]
        insert_buffer -buffer_cell $leaf -load_pins [get_pins $bank/core_clk] -location $location \
            -buffer_name ${bank}_clock_buffer -net_name ${bank}_clock_net
        estimate_parasitics -placement
        set delays 0
        set pin_time [arrival [get_pins $bank/core_clk]]
        set step 0
        while {$delays < 16} {
            if {$step > 0 && $target - $pin_time < $step / 2} break
            if {$step == 0 && $target - $pin_time < 5} break
            incr delays
            insert_buffer -buffer_cell $::env(TOP_BANK_CLOCK_DELAY_CELL) -load_pins [get_pins $bank/core_clk] \
                -location $location -buffer_name ${bank}_clock_delay_$delays -net_name ${bank}_clock_delay_net_$delays
            estimate_parasitics -placement
            set before $pin_time
            set pin_time [arrival [get_pins $bank/core_clk]]
            set step [expr {$pin_time - $before}]
        }
        puts [format "Clock tree: %s/core_clk at %.1f ps, on its own %s and %d %s, fed from %s at %.1f ps, %.1f um away" \
            $bank $pin_time $leaf $delays $::env(TOP_BANK_CLOCK_DELAY_CELL) [$net getName] $time \
            [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
    }
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Free scan_en for repair
# The functional constraints hold scan_en low. Freed, the shift paths between neighbouring scan flops get hold
# repair too, and their setup at the functional clock asks nothing, because shift runs at 10 ns. scan_en itself
# is static in either mode and is timed in neither, so its own paths are false here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
set reports $::env(REPORTS_DIR)
set output [open $reports/4_cts_repair.rpt w]
foreach scene {slow fast} {
    puts $output [format "%s setup %.1f tns %.1f hold %.1f tns %.1f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $output
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $reports/4_cts_repair.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format summary >> $reports/4_cts_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format summary >> $reports/4_cts_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_repair.rpt
report_design_area >> $reports/4_cts_repair.rpt
