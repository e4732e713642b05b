# Fill bus taps

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Drive each bank pair's two fill pins of a bit from one buffer
# The north and south bank of a pair take bit k at the same x on opposite edges of the spine. Without the tap,
# repair buffers the branch to each bank along that bank's edge, and the 512-bit bus then fills both edge bands
# of the west half twice. With it, placement puts the tap between the pins, and the bus runs along the middle of
# the spine and drops to both edges. The taps are held by dont_touch, because placement would otherwise take them
# out as ordinary buffers.
namespace eval top {
    set tap_master [[ord::get_db] findMaster $::env(TOP_FILL_TAP_CELL)]
    if {$tap_master eq "NULL"} { utl::error FLW 990 "no cell $::env(TOP_FILL_TAP_CELL)" }
    set taps 0
    foreach pair {{u_bank_0 u_bank_1 west} {u_bank_2 u_bank_3 east}} {
        lassign $pair north south side
        for {set bit 0} {$bit < 512} {incr bit} {
            set pins [list [[$block findInst $north] findITerm "fill_data\[$bit\]"] \
                [[$block findInst $south] findITerm "fill_data\[$bit\]"]]
            set bus [[lindex $pins 0] getNet]
            if {[[lindex $pins 1] getNet] ne $bus} { utl::error FLW 991 "fill_data\[$bit\] of $north and $south on different nets" }

            # Put the tap between the pins and hang both on it
            set tap [odb::dbInst_create $block $tap_master "fill_tap_${side}_$bit"]
            set drop [odb::dbNet_create $block "fill_drop_${side}_$bit"]
            foreach pin $pins {
                $pin disconnect
                $pin connect $drop
            }
            [$tap findITerm A] connect $bus
            [$tap findITerm Y] connect $drop
            $tap setDoNotTouch 1
            incr taps
        }
    }
    global_connect
    puts "Fill taps: $taps buffers between the north and south fill pins"
}
