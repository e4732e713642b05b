# Reserved M6 track check

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set spacing [$m6 getSpacing]
set die [$block getDieArea]

# List the reserved tracks from the floorplan rule, not from the blockages, which the check must not trust
set reserved_pitch [expr {round(0.192 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set bands {}
for {set y [expr {round(0.144 * $dbu)}]} {$y < [$die yMax]} {incr y $reserved_pitch} {
    lappend bands [list [expr {$y - $half_width - $spacing}] [expr {$y + $half_width + $spacing}]]
}

# Find the band that a shape enters, if any
proc crossing {low high} {
    set index [expr {max(0, ($low - $::bands_origin) / $::reserved_pitch - 1)}]
    foreach band [lrange $::bands $index [expr {$index + 2}]] {
        lassign $band band_low band_high
        if {$high > $band_low && $low < $band_high} { return [expr {($band_low + $band_high) / 2}] }
    }
    return ""
}
set ::bands $bands
set ::reserved_pitch $reserved_pitch
set ::bands_origin [expr {round(0.144 * $dbu) - $half_width - $spacing}]

# Check the signal wires, vias included
set hits {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set spans {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m6} { lappend spans [list [expr {$via_y + [$box yMin]}] [expr {$via_y + [$box yMax]}]] }
            }
        } elseif {[$shape getTechLayer] eq $m6} {
            lappend spans [list [$shape yMin] [$shape yMax]]
        }
        foreach span $spans {
            incr shapes
            set track [crossing {*}$span]
            if {$track ne ""} { lappend hits [format "%s at y %.3f" [$net getName] [expr {$track / double($dbu)}]] }
        }
    }
}

# Check the supply wires
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            incr shapes
            set track [crossing [$box yMin] [$box yMax]]
            if {$track ne ""} { lappend hits [format "%s supply at y %.3f" [$net getName] [expr {$track / double($dbu)}]] }
        }
    }
}

puts "Reserved tracks: [llength $bands] tracks, $shapes M6 shapes read"
if {!$shapes} {
    puts "FAIL: reserved tracks: no M6 shape found, so the layout is not routed"
    exit 1
}
if {[llength $hits]} {
    puts "FAIL: reserved tracks: [llength $hits] M6 shapes within spacing of a reserved track, such as [lrange $hits 0 4]"
    exit 1
}
puts "PASS: reserved tracks: no M6 shape within spacing of a reserved track"
