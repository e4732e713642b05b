# Crossbar placement regions

# Keep each 128-bit crossbar slice under the response pins of the matching west bank slice
# Slice k of every line pool and of both client response registers takes its data from the west banks' response
# pins of slice k, on the spine edges right above and below it, so the 512-bit buses stay within the slice's
# width. The regions are fences: no other cell may enter them, so each one holds only the slice's registers and
# the gates that feed nothing else, and the corridor between their halves keeps room for the rest of the west end.
namespace eval top {
    # Find the west banks' response slices from their pins
    set slices [dict create]
    set bank [$block findInst u_bank_0]
    foreach term [$bank getITerms] {
        if {![regexp {^rsp_data\[(\d+)\]$} [[$term getMTerm] getName] -> bit]} continue
        set box [$term getBBox]
        dict lappend slices [expr {$bit / $::env(TOP_SLICE_BITS)}] [$box xMin] [$box xMax]
    }
    if {[dict size $slices] != 4} { utl::error FLW 980 "found [dict size $slices] response slices on u_bank_0" }

    # Collect the registers of each slice by name
    set slice_of [dict create]
    lassign $::env(TOP_SLICE_MEMBERS) pool_pattern response_pattern
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pool_pattern $name -> slice]} {
            dict set slice_of $inst $slice
        } elseif {[regexp $response_pattern $name -> bit] && $bit < 4 * $::env(TOP_SLICE_BITS)} {
            dict set slice_of $inst [expr {$bit / $::env(TOP_SLICE_BITS)}]
        }
    }
    set registers [dict size $slice_of]

    # Add the gates in their fan-in that serve one slice alone
    # A gate reached from two slices, such as the pool's select decode, is left out.
    proc sequential {inst} {
        regexp {^(SDF|DFF|ASYNC|ICG|fake|rlc_bank)} [[$inst getMaster] getName]
    }
    set shared [dict create]
    set front [dict keys $slice_of]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set slice [dict get $slice_of $inst]
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[sequential $source] || [dict exists $shared $source]} continue
                    if {![dict exists $slice_of $source]} {
                        dict set slice_of $source $slice
                        lappend next $source
                    } elseif {[dict get $slice_of $source] != $slice} {
                        dict set shared $source 1
                    }
                }
            }
        }
        set front $next
    }
    dict for {inst unused} $shared { dict unset slice_of $inst }

    # Drop the gates that also drive something outside their slice, until none is left
    set pruned 1
    while {$pruned} {
        set pruned 0
        foreach inst [dict keys $slice_of] {
            if {[sequential $inst]} continue
            set slice [dict get $slice_of $inst]
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                set outside [llength [[$term getNet] getBTerms]]
                foreach load [[$term getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {![dict exists $slice_of $other] || [dict get $slice_of $other] != $slice} { set outside 1 }
                }
                if {$outside} {
                    dict unset slice_of $inst
                    incr pruned
                    break
                }
            }
        }
    }

    # Fence each slice westwards from the end of its response pins, above and below a corridor along the spine
    # No other cell may enter a fence, not even a repair buffer, so the buses that cross the west half (fill bus,
    # east pair's responses, client outputs) are buffered in the corridor, which is wide enough for all of them.
    set width [expr {round($::env(TOP_SLICE_WIDTH) * $dbu)}]
    set bottom [expr {round($spine_bottom * $dbu)}]
    set top [expr {round($spine_top * $dbu)}]
    set middle [expr {round(($spine_bottom + $spine_top) / 2 * $dbu)}]
    set corridor [expr {round($::env(TOP_CORRIDOR) / 2 * $dbu)}]
    set groups [dict create]
    foreach slice [lsort -integer [dict keys $slices]] {
        set xs [lsort -integer [dict get $slices $slice]]
        set right [lindex $xs end]
        set left [expr {$right - $width}]
        set region [odb::dbRegion_create $block crossbar_slice_$slice]
        odb::dbBox_create $region $left $bottom $right [expr {$middle - $corridor}]
        odb::dbBox_create $region $left [expr {$middle + $corridor}] $right $top
        dict set groups $slice [odb::dbGroup_create $region crossbar_slice_$slice]
        set areas($slice) 0
        set counts($slice) 0
    }
    dict for {inst slice} $slice_of {
        [dict get $groups $slice] addInst $inst
        set master [$inst getMaster]
        set areas($slice) [expr {$areas($slice) + [$master getWidth] * [$master getHeight]}]
        incr counts($slice)
    }
    foreach slice [lsort -integer [dict keys $groups]] {
        set room 0
        foreach box [[[dict get $groups $slice] getRegion] getBoundaries] {
            set room [expr {$room + [$box getDX] * double([$box getDY])}]
        }
        puts [format "Regions: crossbar slice %d, %d cells filling %.0f%% of x = %.3f to %.3f um" \
            $slice $counts($slice) [expr {100.0 * $areas($slice) / $room}] [microns [$box xMin]] [microns [$box xMax]]]
    }
    puts "Regions: $registers registers by name, [expr {[dict size $slice_of] - $registers}] gates by fan-in,\
        [dict size $shared] shared gates left free"
}

# Hold the east pair's midway registers just east of the west pair, on either side of the corridor
# Placed freely, each sits against its bank's edge of the spine, and its 530 outputs then run west to the four
# crossbar slices in the band along that edge, where they meet the west banks' response and fill buses. Next to
# the middle of the spine, the bank's pins reach it on the vertical layers and its outputs spread over the height.
namespace eval top {
    set left [expr {round($bank_width * $dbu)}]
    set right [expr {round(($bank_width + $::env(TOP_MIDWAY_WIDTH)) * $dbu)}]
    set middle [expr {($spine_bottom + $spine_top) / 2}]
    set height $::env(TOP_MIDWAY_HEIGHT)
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $::env(TOP_MIDWAY_MEMBERS) [string map {\\ {}} [$inst getName]] -> bank]} {
            dict lappend members $bank $inst
        }
    }
    if {[dict size $members] != 2} { utl::error FLW 981 "found midway registers of [dict size $members] banks" }

    # Put the north bank's register above the middle of the spine and the south bank's below it
    foreach bank [lsort -integer [dict keys $members]] {
        set north [expr {[[$block findInst u_bank_$bank] getOrient] eq "R0"}]
        set low [expr {$north ? $middle + $::env(TOP_CORRIDOR) / 2 : $middle - $::env(TOP_CORRIDOR) / 2 - $height}]
        set region [odb::dbRegion_create $block midway_$bank]
        odb::dbBox_create $region $left [expr {round($low * $dbu)}] $right [expr {round(($low + $height) * $dbu)}]
        set group [odb::dbGroup_create $region midway_$bank]
        foreach inst [dict get $members $bank] { $group addInst $inst }
        puts [format "Regions: midway register of u_bank_%d, %d cells at x = %.3f to %.3f, y = %.3f to %.3f um" \
            $bank [llength [dict get $members $bank]] [microns $left] [microns $right] $low [expr {$low + $height}]]
    }
}

# Keep a strip free of cells along each fence's corridor edge
# Every select line of the four pools and each east pool's line bus enter the fences from the corridor. With the
# corridor's cells against the fence edge, the wires that turn into the fence there met the cells' pins on M2 to M4,
# and the router left its faults in those rows. A strip on the corridor side gives them room to spread. The strips
# are soft, since the tap cells stand in them, so only global placement keeps out of them.
namespace eval top {
    set strip [expr {round($::env(TOP_FENCE_STRIP) * $dbu)}]
    set centre [expr {round(($spine_bottom + $spine_top) / 2 * $dbu)}]
    set half [expr {round($::env(TOP_CORRIDOR) / 2 * $dbu)}]
    foreach slice [lsort -integer [dict keys $slices]] {
        set xs [lsort -integer [dict get $slices $slice]]
        set right [lindex $xs end]
        set left [expr {$right - $width}]
        foreach low [list [expr {$centre - $half}] [expr {$centre + $half - $strip}]] {
            [odb::dbBlockage_create $block $left $low $right [expr {$low + $strip}]] setSoft
        }
    }
    puts [format "Regions: strips of %.1f um kept free along the corridor edges of the four fences" [microns $strip]]
}
