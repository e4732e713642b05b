# Bank clock tree completion and timing repair

namespace eval bank {
    variable block [ord::get_db_block]

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Whether a clock net reaches its root through buffers and inverters alone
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

    # Collect the nets one level above the leaves of the register tree
    set parents [dict create]
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set flops 0
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[[$term getInst] getMaster] getName]]} { incr flops }
        }
        if {!$flops || ![ungated $net]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]]} continue
        set source [[$input getFirstOutput] getInst]
        dict set parents [$input getName] [list $input [[$driver getInst] getMaster] {*}[centre $source]]
    }
    if {![dict size $parents]} { utl::error FLW 962 "no ungated net above the leaves of the register tree" }

    # Give each SRAM clock pin a leaf buffer of its own beside it, fed from the nearest of those nets
    # A leaf net of the tree spans its own cluster, and a far SRAM pin on it came out 300 ps late, so each
    # SRAM takes the place of a register cluster one level down instead.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set made 0
    foreach entry $::bank_sram_clocks {
        lassign $entry term
        set inst [$term getInst]
        lassign [$term getAvgXY] found x y
        if {!$found} { utl::error FLW 963 "no shape for [$inst getName]/clk" }
        set best ""
        set best_distance 0
        dict for {name parent} $parents {
            lassign $parent net master parent_x parent_y
            set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        lassign $best net master
        $term connect $net
        lassign [centre $inst] middle_x
        set side [expr {$x < $middle_x ? -1 : 1}]
        set location [list [expr {$x / double($dbu) + $side * 3.0}] [expr {$y / double($dbu)}]]
        incr made
        insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [$inst getName]/clk] -location $location \
            -buffer_name sram_clock_buffer_$made -net_name sram_clock_net_$made
        puts [format "Clock tree: %s clk on its own %s, fed from %s %.1f um away" [$inst getName] [$master getName] \
            [$net getName] [expr {$best_distance / double($dbu)}]]
    }
}
detailed_placement
estimate_parasitics -placement

# Report the SRAM clock arrivals against the registers
foreach entry $::bank_sram_clocks {
    set inst [[lindex $entry 0] getInst]
    with_output_to_variable text { report_arrival -scene slow -digits 1 [get_pins [$inst getName]/clk] }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "Clock tree: [$inst getName] clk arrives $early to $late ps at SS"
    }
}
report_clock_latency -scenes slow -digits 1

# Buffer the scan inputs at their pins
# The chains are stitched after the placer buffers the ports, so a scan input drove its first flop alone and
# hold repair left that net as it was.
foreach port [get_ports scan_in*] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    set loads [lmap term [$net getITerms] { [[$term getInst] getMaster] getName }]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
    set pin [[lindex [[[ord::get_db_block] findBTerm [$net getName]] getBPins] 0] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] 1.0]
    set index [string map {[ {} ] {}} [regexp -inline {\[\d+\]} [$net getName]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
}
detailed_placement

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)

# Free scan_en for repair
# The functional constraints hold scan_en low. It is freed here so that the shift paths get hold repair too.
# Its own maximum input delay is set to 0, because it changes only around shift at 10 ns, and sign-off
# times it in shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0 [get_ports scan_en]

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
report_worst_slack -max -digits 1 > $reports/4_cts_repair.rpt
report_tns -max -digits 1 >> $reports/4_cts_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_repair.rpt
report_tns -min -digits 1 >> $reports/4_cts_repair.rpt
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $reports/4_cts_repair.rpt
    report_clock_latency -scenes $scene -digits 1 >> $reports/4_cts_repair.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format summary >> $reports/4_cts_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format summary >> $reports/4_cts_repair.rpt
report_design_area >> $reports/4_cts_repair.rpt
