# Replace a hardened block's abstract in a routed database by its post-ECO abstract
#
# The block's ECO may reroute its own wires at its pin edge, and the abstract carries those wires as pin or
# obstruction shapes. A parent routed against the frozen abstract can then run a wire across a shape that is
# new, which is a short in the merged layout. This procedure gives the master in the database the pin and
# obstruction shapes of the new abstract (a LEF with one macro, pins of rectangles only, as the flow writes it),
# and returns the nets of the parent whose wires or pins come within a margin of a shape that changed, so that
# they can be routed again.

namespace eval abstract_update {}

# Read the rectangles of one macro from a LEF: a dict of pin name -> list of ports, each a list of {layer x0 y0 x1 y1},
# and the key "" for the obstructions
proc abstract_update::parse_lef {path macro} {
    set input [open $path]
    set lines [split [read $input] \n]
    close $input
    set shapes [dict create]
    set inside 0
    set owner ""
    set port -1
    set layer ""
    set found 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
        set key [lindex $words 0]
        if {!$inside} {
            if {$key eq "MACRO" && [lindex $words 1] eq $macro} { set inside 1; set found 1 }
            continue
        }
        switch -- $key {
            PIN { set owner [lindex $words 1]; set ports {}; set port -1 }
            PORT { incr port; dict lappend shapes $owner {} }
            OBS { set owner ""; set port 0; dict set shapes "" [list {}] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
                    error "unparsed rectangle in $path: $line"
                }
                set ports [dict get $shapes $owner]
                lset ports $port end+1 [list $layer {*}[lrange $words 1 4]]
                dict set shapes $owner $ports
            }
            POLYGON - VIA { error "$path: $key shapes are not read: $line" }
            END {
                if {[lindex $words 1] eq $macro} { set inside 0 }
            }
            default {}
        }
    }
    if {!$found} { error "$path has no macro $macro" }
    return $shapes
}

# The shapes of a master in the database, in the same form
proc abstract_update::master_shapes {master} {
    set shapes [dict create]
    set dbu [[$master getDb] getDbuPerMicron]
    foreach mterm [$master getMTerms] {
        set ports {}
        foreach mpin [$mterm getMPins] {
            set rects {}
            foreach box [$mpin getGeometry] { lappend rects [abstract_update::box_rect $box $dbu] }
            lappend ports $rects
        }
        dict set shapes [$mterm getName] $ports
    }
    set rects {}
    foreach box [$master getObstructions] { lappend rects [abstract_update::box_rect $box $dbu] }
    dict set shapes "" [list $rects]
    return $shapes
}

proc abstract_update::box_rect {box dbu} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { error "a shape of the master is a via, which this update does not handle" }
    return [list [$layer getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($v) / $dbu}]
    }]]
}

# Rectangles in one list and not in the other, as {layer x0 y0 x1 y1} in microns
proc abstract_update::changed {old new} {
    set a [dict create]
    foreach rect $old { dict set a [abstract_update::key $rect] 1 }
    set b [dict create]
    foreach rect $new { dict set b [abstract_update::key $rect] 1 }
    set out {}
    foreach rect [concat $old $new] {
        set k [abstract_update::key $rect]
        if {[dict exists $a $k] != [dict exists $b $k]} { lappend out $rect }
    }
    return $out
}

proc abstract_update::key {rect} {
    return [list [lindex $rect 0] {*}[lmap v [lrange $rect 1 4] { format %.3f $v }]]
}

# Put the block's instances on the new abstract; return the rectangles that changed, in the master's coordinates
# The database can't change a master's shapes, and the router and the global router find a master by its name, so
# the new abstract is read as a master of another name (NAME_update), with copies of the timing views whose cell
# takes that name, and the instances are swapped onto it. restore puts them back on NAME before the database is
# written, so that DEF, GDS and netlists name the cell as before. libs: list of {corner liberty}.
proc abstract_update::apply {block name lef libs scratch} {
    set db [$block getDataBase]
    set old_master [abstract_update::find_master $db $name]
    set new_name ${name}_update
    file mkdir $scratch

    # Timing views with the new cell name, one a corner
    foreach pair $libs {
        lassign $pair corner lib
        set input [open $lib]
        set text [read $input]
        close $input
        set count [regsub -all "\\ycell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text "cell ($new_name)" text]
        if {$count != 1} { error "$lib has $count cells named $name, one expected" }
        if {![regsub {\ylibrary\s*\(\s*"?([^)"\s]+)"?\s*\)} $text "library (\\1_update)" text]} {
            error "$lib has no library name"
        }
        set copy [file join $scratch ${new_name}_$corner.lib]
        set output [open $copy w]
        puts -nonewline $output $text
        close $output
        read_liberty -corner $corner $copy
    }

    # The abstract with the new name, read once into the database
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
        set input [open $lef]
        set text [read $input]
        close $input
        set count 0
        incr count [regsub -all -line "^(MACRO|  FOREIGN|END) $name\\y" $text "\\1 $new_name" text]
        if {$count != 3} { error "$lef: $count lines name macro $name, three expected (MACRO, FOREIGN, END)" }
        set copy [file join $scratch $new_name.lef]
        set output [open $copy w]
        puts -nonewline $output $text
        close $output
        ::read_lef $copy
        set new_master [$db findMaster $new_name]
        if {$new_master eq "NULL"} { error "$copy was not read" }
    }

    # Same size and pins, each with as many ports
    if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
        error "the new abstract of $name has another size"
    }
    set old [abstract_update::master_shapes $old_master]
    set new [abstract_update::master_shapes $new_master]
    if {[lsort [dict keys $old]] ne [lsort [dict keys $new]]} { error "the pins of $name differ in $lef" }
    set changed {}
    set pins 0
    dict for {pin ports} $new {
        if {[llength $ports] != [llength [dict get $old $pin]]} { error "pin $pin of $name has another number of ports in $lef" }
        set diff [abstract_update::changed [concat {*}[dict get $old $pin]] [concat {*}$ports]]
        if {[llength $diff] && $pin ne ""} { incr pins }
        lappend changed {*}$diff
    }

    # Every shape read from the file must be in the new master
    set from_file [abstract_update::parse_lef $lef $name]
    dict for {pin ports} $from_file {
        set a [lsort -unique [lmap r [concat {*}$ports] { abstract_update::key $r }]]
        set b [lsort -unique [lmap r [concat {*}[dict get $new $pin]] { abstract_update::key $r }]]
        if {$a ne $b} { error "pin or obstruction '$pin' of $name in the database differs from $lef" }
    }

    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $old_master} continue
        if {![$inst swapMaster $new_master]} { error "[$inst getName] could not take the new abstract of $name" }
        incr count
    }
    if {$count == 0} { error "no instance of $name in the block" }
    foreach pair $libs {
        set corner [lindex $pair 0]
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $new_master} continue
            set cell [get_lib_cells -quiet [get_property [get_cells [$inst getName]] ref_name]]
            if {[llength $cell] == 0} { error "[$inst getName] has no timing view as $new_name" }
        }
    }
    puts "Abstract update: $count instances of $name on $lef as $new_name, $pins pins and [llength $changed] rectangles changed"
    return $changed
}

# Put the instances back on the master of the old name
proc abstract_update::restore {block name} {
    set db [$block getDataBase]
    set old_master [abstract_update::find_master $db $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "${name}_update"} continue
        if {![$inst swapMaster $old_master]} { error "[$inst getName] could not return to $name" }
        incr count
    }
    puts "Abstract update: $count instances back on $name"
}

# The one master of a name
proc abstract_update::find_master {db name} {
    set found {}
    foreach lib [$db getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { lappend found $master }
    }
    if {[llength $found] != 1} { error "[llength $found] masters named $name in the database, one expected" }
    return [lindex $found 0]
}

# Nets of the parent with a wire on a changed rectangle's layer within margin microns of it, at any instance of the
# master
proc abstract_update::nets_near {block master changed margin} {
    set dbu [$block getDbUnitsPerMicron]
    set m [expr {round($margin * $dbu)}]
    set regions [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [$master getName]} continue
        set transform [$inst getTransform]
        foreach rect $changed {
            lassign $rect layer x0 y0 x1 y1
            set box [odb::Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
                [expr {round($y1 * $dbu)}]]
            $transform apply $box
            dict lappend regions $layer [list [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] \
                [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]]
        }
    }
    if {[dict size $regions] == 0} { return {} }
    # Bounding box of all regions for a quick test of each shape
    set all [concat {*}[dict values $regions]]
    set bx0 [tcl::mathfunc::min {*}[lmap r $all { lindex $r 0 }]]
    set by0 [tcl::mathfunc::min {*}[lmap r $all { lindex $r 1 }]]
    set bx1 [tcl::mathfunc::max {*}[lmap r $all { lindex $r 2 }]]
    set by1 [tcl::mathfunc::max {*}[lmap r $all { lindex $r 3 }]]
    set nets [dict create]
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            if {$x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set hit 0
            foreach layer $layers {
                if {![dict exists $regions $layer]} continue
                foreach r [dict get $regions $layer] {
                    lassign $r rx0 ry0 rx1 ry1
                    if {$x1 >= $rx0 && $x0 <= $rx1 && $y1 >= $ry0 && $y0 <= $ry1} { set hit 1; break }
                }
                if {$hit} break
            }
            if {$hit} { dict set nets [$net getName] $net; break }
        }
    }
    return [dict values $nets]
}
