# Reserved M6 track check over the banks

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set spacing [$m6 getSpacing]
set half_width [expr {[$m6 getWidth] / 2}]

# List each bank's reserved tracks as the gaps in its abstract's M6 obstruction
set master [[ord::get_db] findMaster rlc_bank]
if {$master eq "NULL"} { puts "FAIL: reserved tracks: no rlc_bank master"; exit 1 }
set height [$master getHeight]
set strips [list {0 0} [list $height $height]]
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend strips [list [$box yMin] [$box yMax]] }
}
set strips [lsort -integer -index 0 [lsort -integer -index 1 $strips]]
set tracks {}
foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    if {[lindex $upper 0] > [lindex $lower 1]} {
        lappend tracks [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    }
}

# Map them onto the die for each bank
set bands {}
set banks 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    incr banks
    set box [$inst getBBox]
    foreach track $tracks {
        set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $track : [$box yMin] + $track}]
        lappend bands [list [$box xMin] [$box xMax] [expr {$y - $half_width - $spacing}] [expr {$y + $half_width + $spacing}]]
    }
}
if {$banks != 4 || [llength $tracks] < 2} {
    puts "FAIL: reserved tracks: found $banks banks and [llength $tracks] tracks a bank"
    exit 1
}

# Find the M6 shapes that enter a band
proc hit {x0 y0 x1 y1} {
    foreach band $::bands {
        lassign $band bx0 bx1 by0 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
    }
    return 0
}
set shapes 0
set hits {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m6} {
                        lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m6} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                incr shapes
                if {[hit {*}$box]} { lappend hits [$net getName] }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            incr shapes
            if {[hit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend hits "[$net getName] supply" }
        }
    }
}

puts "Reserved tracks: [llength $tracks] a bank over $banks banks, $shapes M6 shapes of the top read"
if {!$shapes} {
    puts "FAIL: reserved tracks: no M6 shape found, so the layout is not routed"
    exit 1
}
if {[llength $hits]} {
    puts "FAIL: reserved tracks: [llength $hits] M6 shapes of the top on a reserved track, such as [lrange [lsort -unique $hits] 0 4]"
    exit 1
}
puts "PASS: reserved tracks: no M6 shape of the top within spacing of a bank's reserved track"
