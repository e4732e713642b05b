# Rows in the channel between the bank pairs

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Remove the row pieces north and south of the spine, with their tap and end cells
# Nothing placed in that 10 um slot is near its logic, and a cell there would stretch its nets by up to 130 um.
namespace eval top {
    set west [expr {round($bank_width * $dbu)}]
    set east [expr {round($east_left * $dbu)}]
    set bottom [expr {round($spine_bottom * $dbu)}]
    set top [expr {round($spine_top * $dbu)}]
    proc in_channel {box} {
        variable west
        variable east
        variable bottom
        variable top
        expr {[$box xMin] >= $west && [$box xMax] <= $east && ([$box yMax] <= $bottom || [$box yMin] >= $top)}
    }

    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match ENDCAP* [[$inst getMaster] getType]]
                || [string match TAPCELL* [[$inst getMaster] getName]]} {
            if {[in_channel [$inst getBBox]]} {
                odb::dbInst_destroy $inst
                incr cells
            }
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[in_channel [$row getBBox]]} {
            odb::dbRow_destroy $row
            incr rows
        }
    }
    puts "Channel: $rows rows and $cells tap and end cells removed beside the banks"
}
