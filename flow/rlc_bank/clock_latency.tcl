# Clock insertion at the port registers

namespace eval bank {
    # Rising-edge clock arrival at a register's clock pin, midway between early and late
    proc arrival {pin} {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            utl::error FLW 971 "no rising core_clk arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2.0}
    }

    # Registers that take an input port or drive an output port
    # scan_en is left out, since it reaches every register and is held in functional mode.
    proc port_registers {} {
        set inputs [get_ports -filter "direction == input && name != core_clk && name != scan_en" *]
        set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
        set clocks {}
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name eq "" || [dict exists $clocks $name]} continue
            if {![string match SDF* [get_property $cell ref_name]]} continue
            dict set clocks $name [get_pins -of_objects $cell -filter "name == CLK"]
        }
        return [dict values $clocks]
    }

    proc report_insertion {corner file} {
        set pins [port_registers]
        if {![llength $pins]} { utl::error FLW 972 "no port registers found" }
        set times [lmap pin $pins { arrival $pin }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread [expr {max($high - $mean, $mean - $low)}]
        set line [format "Port registers at %s: %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %.1f ps from the mean at most" \
            $corner [llength $pins] $low $high $mean [expr {$high - $low}] $spread]
        puts $line
        set output [open $file w]
        puts $output $line
        close $output
        report_clock_skew -digits 1 >> $file
        report_clock_latency -digits 1 >> $file
    }
}
