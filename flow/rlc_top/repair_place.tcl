# Setup repair after global placement

# Repair setup on the placed wires
# The flow repairs only slew and load before the clock tree, but the spine's long buses already need buffers
# sized for timing, so the placed layout shows what the tree and routing start from.
estimate_parasitics -placement
repair_timing_helper -setup

# Move each buffer that drives only cells of one crossbar slice into that slice's fence
# The fences keep out every cell that is not a member, so the trees that repair builds for the pools' select lines
# and the east pools' line buses stood along the fence edges, where their pins left the router no room at the
# corridor. A buffer whose loads are all members serves that slice alone, as the members' own gates do. Buffers
# nearer the driver follow once all their loads have moved.
set block [ord::get_db_block]
set adopted 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set groups {}
        set outside 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            if {[llength [[$term getNet] getBTerms]]} { set outside 1 }
            foreach load [[$term getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set group [[$load getInst] getGroup]
                if {$group eq "NULL"} { set outside 1; break }
                if {[$group getName] ni $groups} { lappend groups [$group getName] }
            }
        }
        if {$outside || [llength $groups] != 1 || ![string match crossbar_slice_* [lindex $groups 0]]} continue
        [$block findGroup [lindex $groups 0]] addInst $inst
        incr adopted
        set changed 1
    }
}
puts "Regions: $adopted buffers moved into the fences of the slices that they alone drive"
