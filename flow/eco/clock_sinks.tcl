# Kit-update ECO: clock sinks over the clock slew bound after the kit update
# The kit update's wire capacitance took one sink of the ECO top over the clock slew limit at TT (run 029:
# u_fill.u_fill_bus.data_out[234], 62.7 um from its leaf buffer, 64.6 ps against 60 ps). Each sink whose slew at the
# typical corner exceeds ECO_CLOCK_SLEW_PS moves to the nearest leaf buffer on the same parent net, if that one is at
# most half as far as its own; both leaf nets are routed again. No cell is added, moved or resized.

define_corners typical
foreach lib $::env(ECO_TYPICAL_LIBS) { read_liberty -corner typical $lib }
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Route against the post-ECO abstract of a hardened block, as both rounds do
if {[info exists ::env(ECO_ABSTRACT)] && $::env(ECO_ABSTRACT) ne ""} {
    source [file join [file dirname [info script]] abstract_update.tcl]
    set libs [lmap pair $::env(ECO_ABSTRACT_LIBS) { split $pair : }]
    abstract_update::apply $block $::env(ECO_ABSTRACT_MASTER) $::env(ECO_ABSTRACT) $libs \
        [file rootname $::env(ECO_DB_OUT)]_abstract
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)
define_process_corner -ext_model_index 0 X

proc time_sinks {label} {
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    set worst 0
    set worst_pin ""
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$slew > $::env(ECO_CLOCK_SLEW_PS)} { lappend over [list [get_full_name $pin] [sta::sta_to_db_pin $pin]] }
    }
    puts [format "ECO clock sinks %s: worst slew %.1f ps at %s, %d over %s ps; setup %.1f ps, hold %.1f ps at TT" \
        $label $worst $worst_pin [llength $over] $::env(ECO_CLOCK_SLEW_PS) [worst_slack -max] [worst_slack -min]]
    return $over
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

set over [time_sinks "before"]

# Find the nearest leaf buffer on the same parent net for each sink over the bound
global_route -start_incremental
set moves {}
foreach pair $over {
    lassign $pair name sink
    if {$sink eq "" || $sink eq "NULL"} { utl::error FLW 985 "clock pin $name is not a pin of a cell in the database" }
    set leaf_net [$sink getNet]
    set driver ""
    foreach term [$leaf_net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { utl::error FLW 986 "clock net [$leaf_net getName] has no driving cell" }
    set parent ""
    foreach term [$driver getITerms] {
        if {[$term isInputSignal]} { set parent [$term getNet] }
    }
    if {$parent eq "" || $parent eq "NULL"} { utl::error FLW 987 "leaf buffer [$driver getName] has no input net" }
    set own [distance $driver [$sink getInst]]
    set best ""
    set best_distance $own
    foreach term [$parent getITerms] {
        if {![$term isInputSignal]} continue
        set sibling [$term getInst]
        if {$sibling eq $driver || ![string match clkbuf_leaf_* [$sibling getName]]} continue
        set d [distance $sibling [$sink getInst]]
        if {$d < $best_distance} { set best $sibling; set best_distance $d }
    }
    if {$best eq "" || $best_distance > $own / 2.0} {
        utl::error FLW 988 "$name: no leaf buffer of [$parent getName] lies within half of [format %.1f [expr {$own / $micron}]] um"
    }
    set target ""
    foreach term [$best getITerms] {
        if {[$term isOutputSignal]} { set target [$term getNet] }
    }
    lappend moves [list $sink $leaf_net $target]
    puts [format "ECO clock sinks: %s from %s (%.1f um) to %s (%.1f um)" $name [$leaf_net getName] \
        [expr {$own / $micron}] [$target getName] [expr {$best_distance / $micron}]]
}

# Move them and route both leaf nets again
set nets [dict create]
set report [open $::env(ECO_CHANGES) w]
foreach move $moves {
    lassign $move sink from to
    $sink disconnect
    $sink connect $to
    puts $report "reconnected [[$sink getInst] getName] [[$sink getMTerm] getName] from [$from getName] to [$to getName]"
    dict set nets [$from getName] $from
    dict set nets [$to getName] $to
}
close $report
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO clock sinks: [llength $moves] sinks moved, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$::env(DETAILED_ROUTE_ARGS)

set over [time_sinks "after"]
if {[llength $over] > 0} {
    utl::error FLW 989 "clock pins still over $::env(ECO_CLOCK_SLEW_PS) ps: [join [lmap pair $over {lindex $pair 0}] {, }]"
}
if {[info exists ::env(ECO_ABSTRACT)] && $::env(ECO_ABSTRACT) ne ""} {
    abstract_update::restore $block $::env(ECO_ABSTRACT_MASTER)
}
write_db $::env(ECO_DB_OUT)
