# Bank SRAM placement

source $::env(BANK_FLOW_DIR)/geometry.tcl

namespace eval bank {
    # Find the data SRAMs by slice and group
    set pairs [dict create]
    set column {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {$master eq "fakeram_256x128"} {
            if {![regexp $::env(BANK_DATA_SLICE) $name -> slice] || ![regexp $::env(BANK_DATA_GROUP) $name -> group]} {
                utl::error FLW 911 "data SRAM $name gives no slice or group"
            }
            dict set pairs $slice $group $inst
        } elseif {$master eq "fakeram7_128x64"} {
            lappend column $inst
        }
    }
    foreach slice {0 1 2 3} {
        if {![dict exists $pairs $slice 0] || ![dict exists $pairs $slice 1]} {
            utl::error FLW 912 "slice $slice lacks a data SRAM of group 0 or 1"
        }
    }

    # Place the pairs along the top edge, pins facing the channel
    # Group 0 is mirrored so that its pins face right into the channel, and group 1 faces left.
    set top [expr {$core_top - $data_height}]
    dict for {slice groups} $pairs {
        set left [lindex $slice_left $slice]
        set inst [dict get $groups 0]
        place_macro -macro_name [$inst getName] -location [list $left $top] -orientation MY -exact
        set inst [dict get $groups 1]
        place_macro -macro_name [$inst getName] -location [list [expr {$left + $data_width + $::env(BANK_PAIR_CHANNEL)}] $top] \
            -orientation R0 -exact
    }

    # Stack the tag and target SRAMs from the top edge, pins facing the tag channel
    # Abutted, the top M4 pin of each lower SRAM stood closer than M4 spacing to the SRAM above, and the
    # router left a marker there, so the SRAMs stand BANK_COLUMN_GAP apart.
    set column_names [lmap inst $column { string map {\\ {}} [$inst getName] }]
    set row 0
    foreach pattern $::env(BANK_COLUMN_ORDER) {
        set found [lsearch -all -inline -glob $column_names $pattern]
        if {[llength $found] != 1} { utl::error FLW 913 "column pattern $pattern matches [llength $found] SRAMs" }
        incr row
        set inst [lindex $column [lsearch -exact $column_names [lindex $found 0]]]
        set bottom [expr {$core_top - $row * $tag_height - ($row - 1) * $::env(BANK_COLUMN_GAP)}]
        place_macro -macro_name [$inst getName] -location [list $tag_left $bottom] \
            -orientation MY -exact
    }
    if {$row != [llength $column]} { utl::error FLW 914 "$row of [llength $column] column SRAMs placed" }

    # Fix them
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
    }
}
