# Bank abstract for the top

read_db $::env(BANK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

# Find the reserved M6 tracks
# The bank blocks each reserved track with a routing blockage, so those blockages are the list.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} { lappend reserved [list [$box yMin] [$box yMax]] }
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] < 2} { utl::error FLW 951 "no reserved M6 tracks in $::env(BANK_DB)" }
puts "Bank abstract: [llength $reserved] reserved M6 tracks"

# Write the abstract with every used layer blocked
set bloated $::env(TOP_VIEWS)/rlc_bank_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Open the reserved tracks in the M6 obstruction
# The strips stop one M6 spacing short of each reserved wire, so a wire on the track keeps its spacing.
set spacing [$m6 getSpacing]
set die [$block getDieArea]
set strips {}
set bottom [$die yMin]
foreach track $reserved {
    lassign $track low high
    if {$low - $spacing > $bottom} { lappend strips [list $bottom [expr {$low - $spacing}]] }
    set bottom [expr {$high + $spacing}]
}
if {$bottom < [$die yMax]} { lappend strips [list $bottom [$die yMax]] }

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set rects {}
foreach strip $strips {
    lassign $strip low high
    lappend rects "     RECT  [microns [$die xMin]] [microns $low] [microns [$die xMax]] [microns $high] ;"
}

set input [open $bloated]
set text [read $input]
close $input
set pattern {(\n    LAYER M6 ;\n)     RECT [^\n]*;\n}
if {[regsub -all $pattern $text "\\1[join $rects \n]\n" text] != 1} {
    utl::error FLW 952 "the abstract has no single M6 obstruction to open"
}
# Replace the M4 and M5 obstructions along the port edges by the bank's own shapes there
# The whole-layer obstruction ran 0.023 um past the edges and buried the M5 pins, so the router found no access
# point on any of them. Inside the edge bands each wire, via and supply shape is blocked as it is, since the
# router keeps its spacing to an obstruction. A shape of a pin's own net over the pin becomes part of the pin.
# Left open above the pin, such a shape let the top's wire to rsp_data[416] cross the bank's own wire of
# rsp_data[470] in the merged GDS, and blocked there it put an end-of-line keep-out over every pin's end.
set band [expr {round(1.0 * $dbu)}]
array set pin_extensions {}
foreach name {M4 M5} {
    set layer [$tech findLayer $name]
    set grow 0
    set boxes [list [list [$die xMin] $band [$die xMax] [expr {[$die yMax] - $band}]]]
    proc keep {box} {
        upvar boxes boxes grow grow die die band band
        lassign $box x0 y0 x1 y1
        if {$y0 >= $band && $y1 <= [$die yMax] - $band} return
        lappend boxes [list [expr {max([$die xMin], $x0 - $grow)}] [expr {max([$die yMin], $y0 - $grow)}] \
            [expr {min([$die xMax], $x1 + $grow)}] [expr {min([$die yMax], $y1 + $grow)}]]
    }
    set pins {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend pins [list [$box xMin] [$box xMax] [$box yMax] [$term getNet] [$term getName]]
                }
            }
        }
    }
    proc keep_beside_pin {net box} {
        upvar pins pins name name
        lassign $box x0 y0 x1 y1
        foreach pin $pins {
            lassign $pin left right top owner term
            if {$owner eq $net && $x0 >= $left - 24 && $x1 <= $right + 24} {
                if {$y1 > $top} { lappend ::pin_extensions($term) [list $name $x0 [expr {max($y0, $top)}] $x1 $y1 $top] }
                return
            }
        }
        uplevel 1 [list keep $box]
    }
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] via_x via_y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            set part [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                                [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                            keep_beside_pin $net $part
                        }
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    set part [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    keep_beside_pin $net $part
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach part [$box getViaBoxes] {
                        if {[$part getTechLayer] eq $layer} { keep [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set rects [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        format "     RECT  %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    }]
    set pattern "(\n    LAYER $name ;\n)     RECT \[^\n\]*;\n"
    if {[regsub -all $pattern $text "\\1[join $rects \n]\n" text] != 1} {
        utl::error FLW 953 "the abstract has no single $name obstruction to replace"
    }
    puts "Bank abstract: [llength $boxes] $name obstruction boxes, the port edges opened to the bank's own shapes"
}

# Block the bank's own via cuts along the port edges
# Above the edge bands the top's router sees the bank's M4 and M5 shapes but none of its cuts, and a top via
# dropped onto a pin's end stood 24 nm from the bank's V4 on that pin, under the 33 nm of V4.S.1-2-3. Each cut of
# V3 to V5 within the band and one cut spacing past it is an obstruction on its own layer, so that the router keeps
# its cut spacing to it.
set cut_reach [expr {$band + round(0.1 * $dbu)}]
set cut_layers {}
array set cut_boxes {}
foreach name {V3 V4 V5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { utl::error FLW 956 "the technology has no layer $name" }
    lappend cut_layers $layer
    set cut_boxes($name) {}
}
proc keep_cut {name x0 y0 x1 y1} {
    global cut_boxes cut_reach die
    if {$y0 >= $cut_reach && $y1 <= [$die yMax] - $cut_reach} return
    lappend cut_boxes($name) [list $x0 $y0 $x1 $y1]
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[lsearch -exact $cut_layers $layer] < 0} continue
                keep_cut [$layer getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            foreach part [$box getViaBoxes] {
                set layer [$part getTechLayer]
                if {[lsearch -exact $cut_layers $layer] < 0} continue
                keep_cut [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
            }
        }
    }
}
set lines {}
set cut_count 0
foreach name {V3 V4 V5} {
    if {[llength $cut_boxes($name)] == 0} continue
    lappend lines "    LAYER $name ;"
    foreach box [lsort -unique $cut_boxes($name)] {
        lassign $box x0 y0 x1 y1
        lappend lines [format "     RECT  %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        incr cut_count
    }
}
if {$cut_count == 0} { utl::error FLW 957 "no via cuts of the bank along its port edges" }
set close "\n  END\nEND rlc_bank\n"
if {[regsub $close $text "\n[join $lines \n]&" text] != 1} {
    utl::error FLW 958 "the abstract has no single end of its obstructions"
}
puts "Bank abstract: $cut_count via cuts of V3 to V5 along the port edges blocked"

# Add the own-net shapes over each pin to its port, as far as they run on unbroken from the pin
# A piece beyond a break joins the pin's wire through another layer inside the bank, and stays under the bank's
# obstruction: as part of the pin, the top's router reached rsp_data[251] of each south bank there, 12 um into the
# bank, and shorted its wire with the bank's own M6.
set extended 0
foreach term [lsort [array names pin_extensions]] {
    set lines {}
    set reach [lindex $pin_extensions($term) 0 5]
    foreach part [lsort -integer -index 2 $pin_extensions($term)] {
        lassign $part layer x0 y0 x1 y1
        if {$y0 > $reach} break
        set reach [expr {max($reach, $y1)}]
        incr extended
        lappend lines "      LAYER $layer ;" [format "        RECT  %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
    set close "\n    END\n  END [string map {[ \\[ ] \\]} $term]\n"
    if {[regsub $close $text "\n[string map {\\ \\\\ & \\&} [join $lines \n]]&" text] != 1} {
        utl::error FLW 955 "the abstract has no single port of pin $term to extend"
    }
}
puts "Bank abstract: $extended own-net shapes over [array size pin_extensions] pins added to their ports"

# Cut each supply pad pin into pieces one bank strap pitch long
# The top's drop analysis loads a pin shape at its centre, so a pad pin that spans the bank drew all its current
# through 130 um of single-track M6 and read 7% of drop there. The bank draws its current from the pads at every
# M5 strap, 2.688 um apart, which the pieces follow. Their ends lie 1.112 um past a multiple of that pitch, clear
# of the top's M7 straps over both bank columns, so that every strap crossing stays inside one piece.
set piece [expr {round(2.688 * $dbu)}]
set phase [expr {round(1.112 * $dbu)}]
set width [expr {[$die xMax] - [$die xMin]}]
set cuts {}
for {set x $phase} {$x < $width} {incr x $piece} { lappend cuts $x }
set pieces 0
foreach supply {VDD VSS} {
    set start [string first "  PIN $supply\n" $text]
    set end [string first "  END $supply\n" $text $start]
    if {$start < 0 || $end < 0} { utl::error FLW 954 "the abstract has no pin $supply" }
    set pin [string range $text $start $end]
    set pattern {\n( +)RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;}
    set result ""
    set position 0
    while {[regexp -start $position -indices $pattern $pin whole indent x0 y0 x1 y1]} {
        append result [string range $pin $position [expr {[lindex $whole 0] - 1}]]
        set left [expr {round([string range $pin {*}$x0] * $dbu)}]
        set bottom [string range $pin {*}$y0]
        set right [expr {round([string range $pin {*}$x1] * $dbu)}]
        set top [string range $pin {*}$y1]
        set spaces [string range $pin {*}$indent]
        set edges $left
        foreach x $cuts {
            if {$x > $left && $x < $right} { lappend edges $x }
        }
        lappend edges $right
        foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
            append result "\n${spaces}RECT  [microns $from] $bottom [microns $to] $top ;"
            incr pieces
        }
        set position [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $pin $position end]
    set text [string replace $text $start $end $result]
}
puts "Bank abstract: supply pads cut into $pieces pieces"

set output [open $::env(TOP_VIEWS)/rlc_bank.lef w]
puts -nonewline $output $text
close $output
file delete $bloated
puts "Bank abstract: [llength $strips] M6 obstruction strips, reserved tracks open"
