# Top macro placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

namespace eval top {
    # Place the banks as mirrored pairs about the spine
    foreach entry $banks {
        lassign $entry name x y orientation
        if {[$block findInst $name] eq "NULL"} { utl::error FLW 964 "no bank instance $name" }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }

    # Check that each bank's pins and M6 tracks meet the top's track grid
    # A bank off the grid would leave its pins between the top's M5 tracks and its reserved tracks between the
    # top's M6 tracks.
    proc on_grid {layer value} {
        variable dbu
        set grid [[ord::get_db_block] findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
        } else {
            lassign [$grid getGridPatternX 0] origin count step
        }
        return [expr {($value - $origin) % $step == 0}]
    }

    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    foreach entry $banks {
        set inst [$block findInst [lindex $entry 0]]
        set term [$inst findITerm core_clk]
        set box [$term getBBox]
        if {![on_grid $m5 [expr {([$box xMin] + [$box xMax]) / 2}]]} {
            utl::error FLW 965 "[$inst getName]: pin core_clk is off the M5 tracks"
        }
        foreach shape [[$inst findITerm VDD] getGeometries] {
            lassign $shape layer box
            if {$layer ne $m6} continue
            if {![on_grid $m6 [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                utl::error FLW 966 "[$inst getName]: supply pad at [microns [$box yMin]] um is off the M6 tracks"
            }
        }
        $inst setPlacementStatus FIRM
    }

    # Find the landing-buffer register files
    set landing [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        if {![regexp $::env(TOP_LANDING) [$inst getName] -> index]} {
            utl::error FLW 967 "register file [$inst getName] is not a landing-buffer slice"
        }
        dict set landing $index $inst
    }
    if {[dict size $landing] != 8} { utl::error FLW 968 "expected eight landing-buffer slices, found [dict size $landing]" }

    # Place them side by side at the east end, halfway up the spine, slice 0 furthest west
    # The gaps let each slice's pins on its west edge reach M5, and the margin to the east edge keeps room for the
    # link port registers.
    set master [[dict get $landing 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set gap $::env(TOP_LANDING_GAP)
    set row_width [expr {8 * $width + 7 * $gap}]
    set left [expr {$die_width - $::env(TOP_LANDING_EAST_MARGIN) - $row_width}]

    # Put an M7 strap of each net over every slice
    # A slice is narrower than the strap pitch, so at an arbitrary place its supply pins can miss the straps of one
    # net and feed only through its own M4. The slice pitch is a multiple of the half strap pitch, and each slice
    # starts 1.49 um before a strap centre, which puts one centre of each net over its pins.
    set half [expr {$::env(TOP_STRAP_PITCH) / 2.0}]
    set pitch [expr {$width + $gap}]
    if {abs($pitch / $half - round($pitch / $half)) > 1e-6} {
        utl::error FLW 969 "register file pitch $pitch um is not a multiple of the half strap pitch $half um"
    }
    set first_centre $::env(TOP_STRAP_OFFSET)
    set phase [expr {fmod($first_centre - 1.49, $half)}]
    set left [expr {$left - fmod($left - $phase + 100 * $half, $half)}]
    set bottom [expr {($spine_bottom + $spine_top - $height) / 2}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    # Snap the bottom to 2.16 um, a multiple of both the row height and the M4 pitch, which puts every M4 pin of
    # the register files on an M4 track. A row multiple alone left 1,260 pins off the tracks with no access point.
    set step 2.16
    set bottom [expr {round($bottom / $step) * $step}]
    # Snap each slice to the sites and to one phase of the M5 tracks
    # The slices' pins are reached from M5. A slice at another phase of the M5 grid than its neighbours left 316
    # spacing and short markers at its pins after detailed routing.
    set m5_grid [$block findTrackGrid [$tech findLayer M5]]
    lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
    set site_dbu [$site getWidth]
    foreach index [lsort -integer [dict keys $landing]] {
        set x_dbu [expr {round(($left + $index * ($width + $gap)) / $site_width) * $site_dbu}]
        while {($x_dbu - $m5_origin) % $m5_step != 0} { incr x_dbu $site_dbu }
        set x [microns $x_dbu]
        place_macro -macro_name [[dict get $landing $index] getName] -location [list $x $bottom] -orientation R0 -exact
        [dict get $landing $index] setPlacementStatus FIRM
    }
    puts "Macros: four banks and eight register files from x = [format %.3f $left] um"

}

source $::env(TOP_FLOW_DIR)/reserve.tcl
source $::env(TOP_FLOW_DIR)/regions.tcl
