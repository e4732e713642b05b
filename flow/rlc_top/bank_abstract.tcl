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
set output [open $::env(TOP_VIEWS)/rlc_bank.lef w]
puts -nonewline $output $text
close $output
file delete $bloated
puts "Bank abstract: [llength $strips] M6 obstruction strips, reserved tracks open"
