# Top pins

source $::env(TOP_FLOW_DIR)/geometry.tcl

namespace eval top {
    variable pin_length $::env(TOP_PIN_LENGTH)

    proc bus {name first last} {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
        return $names
    }

    proc track_near {layer value} {
        variable dbu
        set grid [[ord::get_db_block] findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
        } else {
            lassign [$grid getGridPatternX 0] origin count step
        }
        set index [expr {round(($value * $dbu - $origin) / double($step))}]
        return [expr {($origin + $index * $step) / double($dbu)}]
    }

    # Spread pins along a spine edge, alternating between M4 and M6
    proc place_edge {names side} {
        variable spine_bottom
        variable spine_top
        variable die_width
        variable pin_length
        variable tech
        set layers [list [$tech findLayer M4] [$tech findLayer M6]]
        set low [expr {$spine_bottom + 1.0}]
        set step [expr {($spine_top - 1.0 - $low) / [llength $names]}]
        set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
        set index 0
        foreach name $names {
            set layer [lindex $layers [expr {$index % 2}]]
            set y [track_near $layer [expr {$low + ($index + 0.5) * $step}]]
            place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
                -pin_size [list $pin_length [microns [$layer getWidth]]]
            incr index
        }
        puts "Pins: [llength $names] on the $side edge of the spine"
    }

    # List the client ports, credits and valid beside the data
    proc client {number} {
        set prefix client$number
        return [concat [bus ${prefix}_req_data 0 63] ${prefix}_req_valid ${prefix}_req_credit \
            ${prefix}_rsp_credit ${prefix}_rsp_valid [bus ${prefix}_rsp_tag 0 15] [bus ${prefix}_rsp_data 0 511]]
    }

    proc scan_chains {ranges} {
        set names {}
        foreach range $ranges {
            lassign $range first last
            for {set chain $first} {$chain <= $last} {incr chain} {
                lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
            }
        }
        return $names
    }

    # Place the west edge, from south to north
    # Each bank's chains sit at the end of the edge nearest its pins, the east bank outermost, because its scan
    # output crosses the whole west half of the spine within one core period in functional mode.
    set south_banks [scan_chains {{89 104} {57 72}}]
    set north_banks [scan_chains {{41 56} {73 88}}]
    set top_chains [concat [scan_chains {{0 40}}] scan_en]
    set ring [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 0 47] ring_out_valid [bus ring_out_data 0 47]]
    place_edge [concat $south_banks [lreverse [client 1]] $top_chains $ring [client 0] $north_banks] west

    # Place the east edge, from south to north: misses, acknowledges, fills, invalidations
    set link [concat link_miss_credit link_miss_valid [bus link_miss_data 0 63] link_ack_valid [bus link_ack_id 0 8] \
        link_fill_valid [bus link_fill_id 0 6] [bus link_fill_data 0 511] \
        link_inv_credit link_inv_valid [bus link_inv_data 0 47]]
    place_edge $link east

    # Place the core clock and reset on the north edge, in the channel between the bank pairs
    # The channel is the only gap in the edge that leads to the middle of the spine, so the clock tree starts at
    # equal distance from the west and east ends, and the reset synchronizer sits beside the bank reset registers.
    set m5 [$tech findLayer M5]
    set middle [expr {$bank_width + $channel / 2}]
    foreach name {core_clk core_rst_n} offset {-1.0 1.0} {
        set x [track_near $m5 [expr {$middle + $offset}]]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - $pin_length / 2}]] \
            -pin_size [list [microns [$m5 getWidth]] $pin_length]
    }

    # Check that every port has a pin
    set missing {}
    foreach term [$block getBTerms] {
        if {![llength [$term getBPins]]} { lappend missing [$term getName] }
    }
    if {[llength $missing]} { utl::error FLW 963 "ports without a pin: $missing" }
}
