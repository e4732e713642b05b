# Top outline, spine and bank corners

namespace eval top {
    variable block [ord::get_db_block]
    variable tech [ord::get_db_tech]
    variable dbu [$tech getDbUnitsPerMicron]
    variable die [$block getDieArea]
    variable die_width [expr {[$die xMax] / double($dbu)}]
    variable die_height [expr {[$die yMax] / double($dbu)}]

    # Measure the bank
    variable bank_master [[ord::get_db] findMaster rlc_bank]
    if {$bank_master eq "NULL"} { utl::error FLW 960 "no rlc_bank master is loaded" }
    variable bank_width [expr {[$bank_master getWidth] / double($dbu)}]
    variable bank_height [expr {[$bank_master getHeight] / double($dbu)}]

    # Derive the spine and the east pair
    variable channel $::env(TOP_CHANNEL)
    variable spine_bottom [expr {$::env(TOP_SOUTH_OFFSET) + $bank_height}]
    variable spine_top [expr {$spine_bottom + $::env(TOP_SPINE)}]
    variable east_left [expr {$bank_width + $channel}]

    # Check the outline against the derivation
    # The die is a whole number of rows high, so it may end up to one row above the north banks.
    variable row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    variable stack_height [expr {$spine_top + $bank_height}]
    if {abs($die_width - (2 * $bank_width + $channel)) > 0.0005
            || $die_height < $stack_height - 0.0005 || $die_height - $stack_height >= $row_height} {
        utl::error FLW 961 "die of $die_width by $die_height um does not hold two banks of $bank_width by $bank_height um,\
            a channel of $channel um and a spine of $::env(TOP_SPINE) um"
    }
    if {$channel > 12.0} { utl::error FLW 962 "channel of $channel um is over 12 um" }

    # Place each bank: name, x, y, orientation
    # The north banks keep their port edge at the bottom, and the south banks are mirrored so that it is at the top.
    variable banks [list \
        [list u_bank_0 0 $spine_top R0] \
        [list u_bank_1 0 $::env(TOP_SOUTH_OFFSET) MX] \
        [list u_bank_2 $east_left $spine_top R0] \
        [list u_bank_3 $east_left $::env(TOP_SOUTH_OFFSET) MX]]

    proc microns {value} {
        variable dbu
        return [expr {$value / double($dbu)}]
    }
}
