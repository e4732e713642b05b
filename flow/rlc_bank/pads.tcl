# Bank supply pads on M6

# Draw the pads between the reserved tracks
# A pad is a single M6 track, the only width that keeps its spacing to wires on the reserved tracks on
# both sides. Each net takes both free tracks of one period, so a VDD pair and a VSS pair straddle one
# reserved track, and the pads repeat at BANK_PAD_PITCH over the whole height.
namespace eval bank {
    variable block [ord::get_db_block]
    variable tech [ord::get_db_tech]
    variable dbu [$tech getDbUnitsPerMicron]
    variable m5 [$tech findLayer M5]
    variable m6 [$tech findLayer M6]
    variable cut [$tech findVia VIA56]
    variable core [$block getCoreArea]
    variable half_track [expr {round(0.016 * $dbu)}]
    variable cut_offset [expr {round(0.029 * $dbu)}]
    variable enclosure [expr {round(0.027 * $dbu)}]

    # Collect the M5 straps of a net
    proc straps {net} {
        variable m5
        set found {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m5} {
                    lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
        return $found
    }

    # Draw one pad with its vias and pin
    # The two pads of a net lie one track apart, and cuts above one another there would stand 0.032 um
    # apart against the 0.034 um that V5 needs. Each pad therefore takes one cut a strap, the lower pad
    # left of the strap's centre and the upper one right of it. A strap that ends short of the pad gets none.
    proc pad {net y side} {
        variable block
        variable core
        variable m6
        variable cut
        variable half_track
        variable cut_offset
        variable enclosure
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_track}] [$core xMax] [expr {$y + $half_track}] STRIPE
        foreach strap [straps $net] {
            lassign $strap left right bottom top
            if {$y - $enclosure < $bottom || $y + $enclosure > $top} continue
            if {$right - $left < 4 * $cut_offset} { utl::error FLW 932 "M5 strap of [$net getName] at $left too narrow for a pad cut" }
            set centre [expr {($left + $right) / 2}]
            odb::dbSBox_create $wire $cut [expr {$centre + $side * $cut_offset}] $y STRIPE
        }
        set term [$block findBTerm [$net getName]]
        if {$term eq "NULL"} {
            set term [odb::dbBTerm_create $net [$net getName]]
            $term setIoType INOUT
            $term setSigType [$net getSigType]
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_track}] [$core xMax] [expr {$y + $half_track}]
        $pin setPlacementStatus FIRM
    }

    # Keep the pads as the only supply pins
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    foreach net [list $vdd $vss] {
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        }
    }

    set pitch [expr {round($::env(BANK_PAD_PITCH) * $dbu)}]
    set track [expr {round(0.064 * $dbu)}]
    set period [expr {round(0.192 * $dbu)}]
    if {$pitch % $period} { utl::error FLW 931 "BANK_PAD_PITCH is no multiple of the 0.192 um track period" }
    set count 0
    for {set y [expr {round(0.016 * $dbu) + $pitch / 2 / $period * $period}]} {$y + $period + $track < [$core yMax]} {incr y $pitch} {
        pad $vdd $y -1
        pad $vdd [expr {$y + $track}] 1
        pad $vss [expr {$y + $period}] -1
        pad $vss [expr {$y + $period + $track}] 1
        incr count
    }
    puts "Supply pads: $count pairs on M6"
}
