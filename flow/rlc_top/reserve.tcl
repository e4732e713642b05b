# Reserved M6 tracks over the banks

namespace eval top {
    # Find the reserved tracks as the gaps in the abstract's M6 obstruction
    # The abstract leaves each reserved track open by one M6 spacing on either side of the wire, and the bank's
    # outline closes the first and last gap.
    set m6 [$tech findLayer M6]
    set spacing [$m6 getSpacing]
    set height [$bank_master getHeight]
    set strips [list {0 0} [list $height $height]]
    foreach box [$bank_master getObstructions] {
        if {[$box getTechLayer] eq $m6} { lappend strips [list [$box yMin] [$box yMax]] }
    }
    set strips [lsort -integer -index 0 [lsort -integer -index 1 $strips]]
    set tracks {}
    foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
        if {[lindex $upper 0] <= [lindex $lower 1]} continue
        set low [expr {[lindex $lower 1] + $spacing}]
        set high [expr {[lindex $upper 0] - $spacing}]
        if {$high - $low != [$m6 getWidth]} {
            utl::error FLW 970 "gap at [microns [lindex $lower 1]] um in the bank's M6 obstruction is no single track"
        }
        lappend tracks [list $low $high]
    }
    if {[llength $tracks] < 2} { utl::error FLW 971 "the bank abstract leaves no reserved M6 track open" }

    # Block those tracks over each bank
    set count 0
    foreach entry $banks {
        set inst [$block findInst [lindex $entry 0]]
        set box [$inst getBBox]
        foreach track $tracks {
            lassign $track low high
            switch [$inst getOrient] {
                R0 { set bottom [expr {[$box yMin] + $low}]; set top [expr {[$box yMin] + $high}] }
                MX { set bottom [expr {[$box yMin] + $height - $high}]; set top [expr {[$box yMin] + $height - $low}] }
                default { utl::error FLW 972 "[$inst getName] has orientation [$inst getOrient]" }
            }
            if {![on_grid $m6 [expr {($bottom + $top) / 2}]]} {
                utl::error FLW 973 "[$inst getName]: reserved track at [microns $bottom] um is off the M6 tracks"
            }
            odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top
            incr count
        }
    }
    puts "Reserved tracks: $count routing blockages on M6, [llength $tracks] over each bank"
}
