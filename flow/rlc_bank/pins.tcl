# Bank pins on the spine edge

source $::env(BANK_FLOW_DIR)/geometry.tcl

namespace eval bank {
    # List the free pin tracks
    # Pins stay clear of the M5 supply straps, which run over the whole height of the core.
    variable pin_layer [[ord::get_db_tech] findLayer $::env(BANK_PIN_LAYER)]
    variable pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
    variable pin_length $::env(BANK_PIN_LENGTH)
    variable track_pitch [expr {[$pin_layer getPitchX] / double($dbu)}]
    variable track_offset 0.012
    variable strap_pitch $::env(BANK_STRAP_PITCH)
    variable keep_out [expr {$::env(BANK_STRAP_WIDTH) / 2 + 0.072 + $pin_width / 2}]
    variable strap_centres [list $::env(BANK_STRAP_OFFSET) \
        [expr {$::env(BANK_STRAP_OFFSET) + $::env(BANK_STRAP_WIDTH) + $::env(BANK_STRAP_SPACING)}]]

    proc free_tracks {left right} {
        variable track_pitch
        variable track_offset
        variable strap_pitch
        variable strap_centres
        variable keep_out
        variable core_left
        set tracks {}
        set k [expr {int(ceil(($left - $track_offset) / $track_pitch))}]
        for {} {$track_offset + $k * $track_pitch < $right} {incr k} {
            set x [expr {$track_offset + $k * $track_pitch}]
            set phase [expr {fmod($x - $core_left, $strap_pitch)}]
            set clear 1
            foreach centre $strap_centres {
                foreach shifted [list $centre [expr {$centre + $strap_pitch}] [expr {$centre - $strap_pitch}]] {
                    if {abs($phase - $shifted) < $keep_out} { set clear 0 }
                }
            }
            if {$clear} { lappend tracks $x }
        }
        return $tracks
    }

    # Spread a group of pins evenly over a region
    proc place_group {names left right} {
        variable pin_length
        variable pin_width
        set tracks [free_tracks $left $right]
        set count [llength $names]
        if {$count > [llength $tracks]} {
            utl::error FLW 901 "[llength $tracks] free tracks for $count pins between $left and $right"
        }
        set step [expr {[llength $tracks] / double($count)}]
        set index 0
        foreach name $names {
            set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
            place_pin -pin_name $name -layer $::env(BANK_PIN_LAYER) \
                -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
            incr index
        }
    }

    proc bus {name first count} {
        set names {}
        for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$name\[$bit\]" }
        return $names
    }

    proc ports {pattern} {
        lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
    }

    # Place each slice's fill and response bits below it
    for {set slice 0} {$slice < 4} {incr slice} {
        set left [lindex $slice_left $slice]
        set mid [expr {$left + $pair_width / 2}]
        place_group [bus fill_data [expr {128 * $slice}] 128] $left $mid
        place_group [bus rsp_data [expr {128 * $slice}] 128] $mid [expr {$left + $pair_width}]
    }

    # Place the control pins in the middle, with scan chains 0 to 7 at its left end and 8 to 15 at its right end
    set half [expr {$::env(BANK_SCAN_CHAINS) / 2}]
    set middle {}
    for {set chain 0} {$chain < $half} {incr chain} { lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]" }
    foreach pattern {req_* inv_* core_clk core_rst_n scan_en flush fill_notice_* fill_valid fill_credit
                     rsp_valid rsp_client rsp_tag* rsp_credit miss_* ack_*} {
        lappend middle {*}[ports $pattern]
    }
    for {set chain $half} {$chain < $::env(BANK_SCAN_CHAINS)} {incr chain} {
        lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_group $middle $middle_left $middle_right

    # Check that every port has a pin
    set missing {}
    foreach term [$block getBTerms] {
        if {![llength [$term getBPins]]} { lappend missing [$term getName] }
    }
    if {[llength $missing]} { utl::error FLW 902 "ports without a pin: $missing" }
}
