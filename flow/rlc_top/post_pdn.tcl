# Top grid clean-up

# Keep one V6 array on each bank supply pad pair
# Each bank pad is a pair of M6 wires 64 nm apart, and arrays on both wires stand closer than the V6 spacing
# rule allows. The bank joins the two wires itself, so the lower array alone carries the current.
namespace eval top {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rlc_bank"} { lappend banks [$inst getBBox] }
    }
    set removed 0
    foreach name {VDD VSS} {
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
                if {$over} { dict lappend columns $x [list $y $box] }
            }
            dict for {x arrays} $columns {
                set kept ""
                foreach entry [lsort -integer -index 0 $arrays] {
                    lassign $entry y box
                    if {$kept ne "" && $y - $kept < 100} {
                        odb::dbSBox_destroy $box
                        incr removed
                    } else {
                        set kept $y
                    }
                }
            }
        }
    }
    puts "Bank pads: $removed V6 arrays removed from pad pairs"
}
