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
# The database can't change a master's shapes, and a second library of the same name is refused, so the new
# abstract is read from a copy under another file name, as a second master of the same name, and the instances
# are swapped onto it. DEF, GDS and netlists name the cell as before.
proc abstract_update::apply {block name lef scratch} {
    set db [$block getDataBase]
    set old_master [$db findMaster $name]
    if {$old_master eq "NULL"} { error "no master $name in the database" }
    set lib_name ${name}_update
    if {[$db findLib $lib_name] ne "NULL"} { error "a library $lib_name is in the database already" }
    file mkdir $scratch
    set copy [file join $scratch $lib_name.lef]
    file copy -force $lef $copy
    ::read_lef $copy
    set lib [$db findLib $lib_name]
    if {$lib eq "NULL"} { error "$copy was not read as library $lib_name" }
    set new_master [$lib findMaster $name]
    if {$new_master eq "NULL"} { error "$lef has no macro $name" }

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
    puts "Abstract update: $count instances of $name on $lef, $pins pins and [llength $changed] rectangles changed"
    return $changed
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
