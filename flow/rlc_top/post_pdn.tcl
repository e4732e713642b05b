# Top grid clean-up

# Stagger the V6 cuts on each bank supply pad pair
# Each bank pad is a pair of M6 wires 64 nm apart, and arrays on both wires stand closer than the V6 spacing
# rule allows. The lower wire keeps its array, whose two cuts lie off the strap's centre, and the upper wire
# gets one cut at the centre, so that both wires stay joined to the strap.
namespace eval top {
    variable block [ord::get_db_block]
    set single [[ord::get_db_tech] findVia VIA67]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rlc_bank"} { lappend banks [$inst getBBox] }
    }
    set removed 0
    set partial 0
    set strap_width 544

    # Lengthen a strap that ends within the M7 enclosure of a new cut
    # A cut on a pad next to the core's edge would otherwise stick out of the strap's end.
    variable m7 [[ord::get_db_tech] findLayer M7]
    proc strap_ends {name} {
        variable block
        variable m7
        set ends {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7} continue
                lappend ends [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
        return $ends
    }
    proc extend_strap {straps swire x y} {
        variable m7
        set reach 27
        foreach strap $straps {
            lassign $strap left right bottom top
            if {$x < $left || $x > $right} continue
            if {$top < $y + $reach && $top > $y - $reach} {
                odb::dbSBox_create $swire $m7 $left $top $right [expr {$y + $reach}] STRIPE
            }
            if {$bottom > $y - $reach && $bottom < $y + $reach} {
                odb::dbSBox_create $swire $m7 $left [expr {$y - $reach}] $right $bottom STRIPE
            }
        }
    }

    foreach name {VDD VSS} {
        set straps [strap_ends $name]
        foreach swire [[$block findNet $name] getSWires] {
            set columns [dict create]
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                set x [$box xMin]
                set y [$box yMin]
                set over 0
                foreach bank $banks {
                    if {$x >= [$bank xMin] && $x <= [$bank xMax] && $y >= [$bank yMin] && $y <= [$bank yMax]} { set over 1 }
                }
                if {!$over} continue

                # Drop the arrays where a strap only partly crosses the pad's end
                # Such a strap straddles the bank's edge, and its narrow arrays stand too close to one another.
                if {[$box xMax] - [$box xMin] < $strap_width} {
                    odb::dbSBox_destroy $box
                    incr partial
                    continue
                }
                dict lappend columns $x [list $y $box]
            }
            dict for {x arrays} $columns {
                set kept ""
                foreach entry [lsort -integer -index 0 $arrays] {
                    lassign $entry y box
                    if {$kept ne "" && $y - $kept < 100} {
                        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                        odb::dbSBox_destroy $box
                        odb::dbSBox_create $swire $single $centre_x $centre_y STRIPE
                        extend_strap $straps $swire $centre_x $centre_y
                        incr removed
                    } else {
                        set kept $y
                    }
                }
            }
        }
    }
    puts "Bank pads: $removed V6 arrays on pad pairs replaced by a single cut, $partial arrays at pad ends removed"
}
