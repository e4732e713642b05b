# Reserved M6 tracks

# Reserve every third M6 track
# The top routes its fabric buses over the bank on the reserved tracks, so the bank gets two M6 tracks in three.
set m6 [[ord::get_db_tech] findLayer M6]
foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[$grid getTechLayer] eq $m6} { odb::dbTrackGrid_destroy $grid }
}
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192

# Block the reserved tracks
# A routing blockage on each reserved track keeps the router's off-track jogs and vias off it as well.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reserved_pitch [expr {round(0.192 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
for {set y [expr {round(0.144 * $dbu)}]} {$y < [$die yMax]} {incr y $reserved_pitch} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
}
