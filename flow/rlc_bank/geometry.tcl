# Bank macro rows and pin regions

namespace eval bank {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    variable core [$block getCoreArea]
    variable core_left [expr {[$core xMin] / double($dbu)}]
    variable core_right [expr {[$core xMax] / double($dbu)}]
    variable core_top [expr {[$core yMax] / double($dbu)}]

    # Measure the SRAMs
    variable data_master [[ord::get_db] findMaster fakeram_256x128]
    variable tag_master [[ord::get_db] findMaster fakeram7_128x64]
    variable data_width [expr {[$data_master getWidth] / double($dbu)}]
    variable data_height [expr {[$data_master getHeight] / double($dbu)}]
    variable tag_width [expr {[$tag_master getWidth] / double($dbu)}]
    variable tag_height [expr {[$tag_master getHeight] / double($dbu)}]

    # Lay out the slices
    # Each slice is a mirrored pair of data SRAMs around a channel, and the pairs stand back to back.
    # The tag column stands between slices 1 and 2 with its own channel on its pin side.
    variable pair_width [expr {2 * $data_width + $::env(BANK_PAIR_CHANNEL)}]
    variable slice_left [list $core_left [expr {$core_left + $pair_width}] \
        [expr {$core_right - 2 * $pair_width}] [expr {$core_right - $pair_width}]]
    variable tag_left [expr {$core_left + 2 * $pair_width}]
    variable tag_channel [expr {$core_right - 2 * $pair_width - $tag_left - $tag_width}]
    variable middle_left $tag_left
    variable middle_right [expr {$core_right - 2 * $pair_width}]
}
