# Top scan chain stitching and scan enable tree

namespace eval top {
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

    # Clock port behind a flop, through clock gates and buffers
    proc clock_port {flop} {
        set net [[$flop findITerm CLK] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            foreach term [$net getBTerms] { return [$term getName] }
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq ""} break
            set clock [$driver findITerm CLK]
            if {$clock eq "NULL"} { set clock [$driver findITerm A] }
            if {$clock eq "NULL"} break
            set net [$clock getNet]
        }
        utl::error FLW 940 "no clock port found behind [$flop getName]"
    }

    # Free a scan output port from the tie-off of the RTL and any port buffer on it
    proc free_port {term} {
        set net [$term getNet]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            $driver disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {$used} continue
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
        return $net
    }

    # Order a band of flops: east along its lower half, back west along its upper half
    # Both ends of every chain then lie at the west edge, beside the scan ports.
    proc loop_order {flops} {
        set placed [lsort -integer -index 2 [lmap flop $flops { list $flop {*}[centre $flop] }]]
        set half [expr {[llength $placed] / 2}]
        set out [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
        return [lmap entry [concat $out $back] { lindex $entry 0 }]
    }

    # Find the scan flops and split them by clock
    set core {}
    set slow {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[clock_port $inst] eq $::env(TOP_SCAN_SLOW_CLOCK)} { lappend slow $inst } else { lappend core $inst }
    }
    set chains $::env(TOP_SCAN_CHAINS)
    set limit $::env(TOP_SCAN_CHAIN_LIMIT)
    set slow_chains [expr {([llength $slow] + $limit - 1) / $limit}]
    set core_chains [expr {$chains - $slow_chains}]
    set core_length [expr {([llength $core] + $core_chains - 1) / $core_chains}]
    if {$core_length > $limit} {
        utl::error FLW 941 "[llength $core] core scan flops need chains of $core_length, over the limit of $limit"
    }

    # Cut each clock's flops into bands of equal count from south to north, one band a chain
    # The slow clock's chains take the last scan ports, so no chain mixes the two clocks.
    set groups [list [list $core 0 $core_chains] [list $slow $core_chains $slow_chains]]
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $report "# chain position flop clock stored (same: the bit shifted in; inverted: its complement)"
    foreach group $groups {
        lassign $group flops first count
        if {!$count} continue
        set by_y [lmap flop [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 1] }]] { lindex $flop 0 }]
        for {set band 0} {$band < $count} {incr band} {
            set chain [expr {$first + $band}]
            set from [expr {$band * [llength $flops] / $count}]
            set to [expr {($band + 1) * [llength $flops] / $count - 1}]
            set order [loop_order [lrange $by_y $from $to]]

            # Buffer the scan input at its port
            # The RTL leaves scan_in unread, so the port buffering of the floorplan passed it by.
            set port [$block findBTerm "scan_in\[$chain\]"]
            set pin [[lindex [$port getBPins] 0] getBBox]
            set start [new_cell BUFx2_ASAP7_75t_R scan_start [$pin xMin] [$pin yMin]]
            [$start findITerm A] connect [$port getNet]
            set previous [new_net scan_start]
            [$start findITerm Y] connect $previous

            # Link the chain
            set position 0
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set previous [output_net $flop]
                puts $report "$chain $position [$flop getName] [clock_port $flop] [expr {$position % 2 ? "inverted" : "same"}]"
                incr position
            }

            # Drive the scan output, inverting once more where the chain is odd
            # SDFH has only QN, so every stage inverts; the end cell makes each chain a plain delay line.
            set port_net [free_port [$block findBTerm "scan_out\[$chain\]"]]
            set master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
            set end [new_cell $master scan_end {*}[centre [lindex $order end]]]
            [$end findITerm A] connect $previous
            [$end findITerm Y] connect $port_net
            puts "Scan chains: chain $chain of [llength $order] flops on [clock_port [lindex $order 0]]"
        }
    }
    close $report
    puts "Scan chains: [llength $core] core clock flops in $core_chains chains, [llength $slow] slow clock flops in $slow_chains"

    # Check the scan enable tree that placement buffered
    # Timing-driven placement already buffers scan_en, so the tree is traced from the port to every scan flop.
    set reached 0
    set buffers 0
    set widest 0
    set depth 0
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set loads 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                incr loads
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
                    incr reached
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        if {[llength $next]} { incr depth }
        set front $next
    }
    set flops [expr {[llength $core] + [llength $slow]}]
    puts "Scan enable tree: $buffers buffers in $depth levels, largest fanout $widest, $reached of $flops scan flops reached"
    if {$reached != $flops} { utl::error FLW 942 "scan_en reaches $reached of $flops scan flops" }
}
