# Scan chain stitching and scan enable tree

namespace eval bank {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    variable made 0

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc new_net {prefix} {
        variable block
        variable made
        incr made
        return [odb::dbNet_create $block "${prefix}_$made"]
    }

    proc new_cell {master_name prefix x y} {
        variable block
        variable db
        variable made
        incr made
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$made"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }

    # Net on a flop's QN, made if the flop drives nothing yet
    proc output_net {flop} {
        set term [$flop findITerm QN]
        set net [$term getNet]
        if {$net eq "NULL"} {
            set net [new_net scan_link]
            $term connect $net
        }
        return $net
    }

    # Order a chain up the left half of its strip and down the right half, row by row
    proc serpentine {flops} {
        variable dbu
        set row_height [expr {round(2.16 * $dbu)}]
        set placed [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
        set half [expr {[llength $placed] / 2}]
        set order {}
        foreach column [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
            set rows [dict create]
            foreach entry $column {
                dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} { set keys [lreverse $keys] }
            set turn 0
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {$turn} { set row [lreverse $row] }
                lappend order {*}[lmap entry $row { lindex $entry 0 }]
                set turn [expr {!$turn}]
            }
        }
        return $order
    }

    # Free a scan output port from its tie-off
    proc free_port {term} {
        variable block
        set net [$term getNet]
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set inst [$driver getInst]
                $driver disconnect
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} {
                    foreach input [$inst getITerms] {
                        set source [$input getNet]
                        $input disconnect
                        if {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
                            set tie [[lindex [$source getITerms] 0] getInst]
                            odb::dbInst_destroy $tie
                            odb::dbNet_destroy $source
                        }
                    }
                    odb::dbInst_destroy $inst
                }
            }
        }
        return $net
    }

    # Find the scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set chains $::env(BANK_SCAN_CHAINS)
    set limit $::env(BANK_SCAN_CHAIN_LIMIT)
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    if {$length > $limit} {
        utl::warn FLW 941 "[llength $flops] scan flops need chains of $length, over the limit of $limit"
    }

    # Cut the flops into strips of equal count from left to right, one strip a chain
    set by_x [lmap flop [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 0] }]] { lindex $flop 0 }]
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $report "# chain position flop stored (same: the bit shifted in; inverted: its complement)"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * [llength $flops] / $chains}]
        set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
        set order [serpentine [lrange $by_x $first $last]]

        # Link the chain
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
            puts $report "$chain $position [$flop getName] [expr {$position % 2 ? "inverted" : "same"}]"
            incr position
        }

        # Drive the scan output, inverting once more where the chain is odd
        # SDFH has only QN, so every stage inverts. The end cell makes each chain a plain delay line.
        set port_net [free_port [$block findBTerm "scan_out\[$chain\]"]]
        set master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set end [new_cell $master scan_end {*}[centre [lindex $order end]]]
        [$end findITerm A] connect $previous
        [$end findITerm Y] connect $port_net
    }
    close $report
    puts "Scan chains: $chains chains of [expr {[llength $flops] / $chains}] to $length flops, [llength $flops] in all"

    # Rebuild the scan enable tree
    # Timing-driven placement buffers scan_en on its own, net by net. Its buffers are removed, and the tree is
    # built again by recursive bisection of the loads, a buffer for each part of at most BANK_SCAN_ENABLE_FANOUT.
    proc halves {loads limit} {
        if {[llength $loads] <= $limit} { return [list $loads] }
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        concat [halves [lrange $sorted 0 [expr {$half - 1}]] $limit] [halves [lrange $sorted $half end] $limit]
    }

    proc sinks {net} {
        lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
    }

    # Nets of the tree under a net, through buffers and inverters, each with its inversions and depth
    proc tree_nets {net} {
        set nets [list [list $net 0 0]]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            lassign [lindex $nets $index] current inversions depth
            foreach term [sinks $current] {
                set master [[[$term getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master -> kind]} {
                    lappend nets [list [[[$term getInst] findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}] \
                        [expr {$depth + 1}]]
                }
            }
        }
        return $nets
    }

    set fanout $::env(BANK_SCAN_ENABLE_FANOUT)
    set root [[$block findBTerm scan_en] getNet]
    set nets [tree_nets $root]
    set loads {}
    foreach entry $nets {
        lassign $entry net inversions
        foreach term [sinks $net] {
            if {[regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} continue
            if {$inversions % 2} { utl::error FLW 942 "[[$term getInst] getName] takes scan_en inverted" }
            lappend loads $term
        }
    }
    foreach entry [lrange $nets 1 end] {
        set net [lindex $entry 0]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { odb::dbInst_destroy [$term getInst] }
        }
        odb::dbNet_destroy $net
    }
    foreach term $loads {
        $term disconnect
        $term connect $root
    }
    while 1 {
        set crowded {}
        foreach entry [tree_nets $root] {
            if {[llength [sinks [lindex $entry 0]]] > $fanout} { lappend crowded [lindex $entry 0] }
        }
        if {![llength $crowded]} break
        foreach net $crowded {
            set loads [lmap term [sinks $net] { list $term {*}[centre [$term getInst]] }]
            foreach part [halves $loads $fanout] {
                set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
                set buffer [new_cell BUFx4_ASAP7_75t_R scan_en_buf $x $y]
                set branch [new_net scan_en_net]
                [$buffer findITerm Y] connect $branch
                foreach load $part {
                    set term [lindex $load 0]
                    $term disconnect
                    $term connect $branch
                }
                [$buffer findITerm A] connect $net
            }
        }
    }

    # Report the tree
    set tree [tree_nets $root]
    set levels [tcl::mathfunc::max {*}[lmap entry $tree { lindex $entry 2 }]]
    set widest [tcl::mathfunc::max {*}[lmap entry $tree { llength [sinks [lindex $entry 0]] }]]
    puts "Scan enable tree: [expr {[llength $tree] - 1}] buffers in $levels levels, fanout at most $widest"

    # Connect the supplies of the new cells
    global_connect
}
