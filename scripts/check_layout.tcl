# Placement legality and supply connections of a placed block

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failed 0

# Check legal placement, macros included
if {[catch {check_placement -verbose} message]} {
    puts "FAIL: placement: $message"
    incr failed
} else {
    puts "PASS: placement: check_placement is clean"
}

# Check that every supply pin of every instance is on its net
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend open "[$inst getName]/[[$term getMTerm] getName]" }
    }
}
if {[llength $open]} {
    puts "FAIL: supply pins: [llength $open] unconnected, such as [lrange $open 0 4]"
    incr failed
} else {
    puts "PASS: supply pins: all connected"
}

# Check that each supply net's shapes form one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: grid $net: $message"
        incr failed
    } else {
        puts "PASS: grid $net: connected"
    }
}

puts "check_layout: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
exit [expr {$failed ? 1 : 0}]
