# Kit-update ECO round on a routed database

# Load both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Put a hardened block's instances on its post-ECO abstract, and note the nets that run on a shape that changed
# ECO_ABSTRACT_NEAR is the distance in um, in the first round only.
set abstract_nets {}
if {[info exists ::env(ECO_ABSTRACT)] && $::env(ECO_ABSTRACT) ne ""} {
    source [file join [file dirname [info script]] abstract_update.tcl]
    set libs [lmap pair $::env(ECO_ABSTRACT_LIBS) { split $pair : }]
    set changed [abstract_update::apply $block $::env(ECO_ABSTRACT_MASTER) $::env(ECO_ABSTRACT) $libs \
        [file rootname $::env(ECO_DB_OUT)]_abstract]
    if {[info exists ::env(ECO_ABSTRACT_NEAR)] && $::env(ECO_ABSTRACT_NEAR) ne ""} {
        set abstract_nets [abstract_update::nets_near $block [$db findMaster $::env(ECO_ABSTRACT_MASTER)_update] \
            $changed $::env(ECO_ABSTRACT_NEAR)]
        puts "ECO abstract: [llength $abstract_nets] nets run within $::env(ECO_ABSTRACT_NEAR) um of a changed shape"
    }
}

# Constraints of the round's mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Updated layer RC of the kit
source $::env(ECO_SET_RC)

# Time the routed wires with the updated extraction rules
proc time_wires {label} {
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF)
    foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
}
define_process_corner -ext_model_index 0 X

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take the fillers out, so that grown and new cells find room
remove_fillers

# Swap each banned cell for its replacement, like for like
set banned {}
set swaps 0
if {$::env(ECO_SWAP)} {
    set input [open $::env(ECO_REPLACEMENTS)]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line from to
        set master [$db findMaster $to]
        if {$master eq "NULL"} { utl::error FLW 960 "replacement $to of $from is not in the libraries" }
        dict set banned $from $master
    }
    close $input
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $banned $name]} {
            if {![$inst swapMaster [dict get $banned $name]]} { utl::error FLW 961 "[$inst getName] could not take [dict get $banned $name]" }
            incr swaps
        }
    }
    puts "ECO swap: $swaps banned cells swapped like for like"
}
time_wires "before repair"

# Bar the flow's cells and the banned ones from the repair
set_dont_use [concat $::env(ECO_DONT_USE) [dict keys $banned]]

# Repair on the incremental global routes
global_route -start_incremental
if {"setup" in $::env(ECO_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations -1 -verbose
}
if {"hold" in $::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations -1 -verbose
}

# Legalize with the untouched cells locked
# Only swapped, resized and new cells move, and they move no further than legalizing needs.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Tear up the wires of every net on a new, resized or moved cell
set changed 0
set touched [dict create]
set report [open $::env(ECO_CHANGES) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] isFiller]} continue
    if {[dict exists $before $name]} {
        puts $report "changed $name [dict get $before $name] -> $now"
    } else {
        puts $report "added $name $now"
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name attributes} $before {
    if {[$block findInst $name] eq "NULL" && ![[$db findMaster [lindex $attributes 0]] isFiller]} {
        puts $report "removed $name $attributes"
        incr changed
    }
}
close $report
foreach net $abstract_nets { dict set touched [$net getName] $net }
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO place: $changed cells changed, [dict size $touched] nets routed again"

# Route them again
# The router stops once its count of violations no longer falls, and a further call goes on from its wires. On the
# top of run 034 the first call left 76 violations, so it is called again while violations are left and fall.
proc route_violations {} {
    set input [open $::env(ECO_DRC_REPORT)]
    set count [regexp -all -line {^violation type:} [read $input]]
    close $input
    return $count
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$::env(DETAILED_ROUTE_ARGS)
set left [route_violations]
for {set call 2} {$left > 0 && $call <= 4} {incr call} {
    puts "ECO route: $left violations left, detailed route call $call"
    detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$::env(DETAILED_ROUTE_ARGS)
    set now [route_violations]
    if {$now >= $left} {
        set left $now
        break
    }
    set left $now
}
if {$left > 0} { utl::error FLW 997 "ECO route: $left violations left in $::env(ECO_DRC_REPORT)" }

# Repair setup again on the routed wires, where the round asks for it
# The kit update's wire capacitance weighs most on long wires, which the repair on estimated wires leaves short.
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR) ne ""} {
    source $::env(ECO_ROUTED_REPAIR)
}

# Fill, connect the supplies and time the result
filler_placement $::env(ECO_FILL_CELLS)
global_connect
time_wires "after repair"
if {[info exists ::env(ECO_ABSTRACT)] && $::env(ECO_ABSTRACT) ne ""} {
    abstract_update::restore $block $::env(ECO_ABSTRACT_MASTER)
}
write_db $::env(ECO_DB_OUT)
