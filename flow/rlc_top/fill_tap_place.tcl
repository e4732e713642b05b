# Fill tap placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Fix each west fill tap at the middle of the spine, right between the two pins it drives
# Left to the placer, the taps of the west pair went next to the fill bus register at the east end, because the
# wire length is the same either way, and both drops then ran the length of the west half. The east pair's taps
# stay with the placer, since the fill bus register sits beside their pins and the register files fill the
# middle rows there.
namespace eval top {
    set rows_used $::env(TOP_FILL_TAP_ROWS)
    set middle [expr {round(($spine_bottom + $spine_top) / 2 * $dbu)}]

    # Pick the row levels nearest the middle of the spine
    # Rows are split where macros and the channel cut them, so one level can hold several rows.
    set levels [dict create]
    foreach row [$block getRows] {
        dict lappend levels [[$row getBBox] yMin] $row
    }
    set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
    set nearest [lsort -integer -index 0 [lmap y [dict keys $levels] { list [expr {abs($y + $half_row - $middle)}] $y }]]
    set chosen [lmap entry [lrange $nearest 0 [expr {$rows_used - 1}]] { lindex $entry 1 }]
    if {[llength $chosen] != $rows_used} { utl::error FLW 992 "found [llength $chosen] row levels at the middle of the spine" }

    # Note the cells already on those levels
    foreach y $chosen {
        set taken($y) {}
        set height [[[lindex [dict get $levels $y] 0] getSite] getHeight]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell yMin] < $y + $height && [$cell yMax] > $y} { lappend taken($y) [list [$cell xMin] [$cell xMax]] }
        }
    }
    proc free {y low high} {
        variable taken
        foreach span $taken($y) {
            if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 0 }
        }
        return 1
    }

    # Put each tap on the free site nearest its pins' x, one site clear of its neighbours, the levels taken in turn
    set placed 0
    set worst 0
    foreach inst [$block getInsts] {
        if {![regexp {^fill_tap_west_(\d+)$} [$inst getName] -> bit]} continue
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term getInst] ne $inst} { set pin $term }
        }
        set target [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
        set y [lindex $chosen [expr {$bit % $rows_used}]]
        set row ""
        foreach candidate [dict get $levels $y] {
            set box [$candidate getBBox]
            if {$target >= [$box xMin] && $target < [$box xMax]} { set row $candidate }
        }
        if {$row eq ""} { utl::error FLW 995 "no row under [$inst getName] at the middle of the spine" }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        set start [expr {[$box xMin] + (($target - $width / 2 - [$box xMin]) / $site) * $site}]
        set found ""
        for {set step 0} {$step < 400 && $found eq ""} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x - $site >= [$box xMin] && $x + $width + $site <= [$box xMax]
                        && [free $y [expr {$x - $site}] [expr {$x + $width + $site}]]} {
                    set found $x
                    break
                }
            }
        }
        if {$found eq ""} { utl::error FLW 993 "no free site for [$inst getName]" }
        $inst setOrient [$row getOrient]
        $inst setLocation $found $y
        $inst setPlacementStatus FIRM
        lappend taken($y) [list $found [expr {$found + $width}]]
        set worst [expr {max($worst, abs($found + $width / 2 - $target))}]
        incr placed
    }
    if {$placed != 512} { utl::error FLW 994 "placed $placed west fill taps, not 512" }
    puts [format "Fill taps: %d west taps placed in %d rows at the middle of the spine, at most %.3f um from their pins' x" \
        $placed $rows_used [microns $worst]]
}
