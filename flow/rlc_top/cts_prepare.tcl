# Top clock tree preparation

# Take the register files' clock pins off the clock net
# The tree builder would put the register files on a macro tree of their own, clocked well ahead of the
# registers, so their pins are cut here and hung on leaf buffers of the register tree after it is built.
set ::top_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
        set term [$inst findITerm $pin]
        set net [$term getNet]
        if {$net eq "NULL"} { utl::error FLW 930 "register file [$inst getName] has no $pin" }
        lappend ::top_macro_clocks [list $term [$net getName]]
        $term disconnect
    }
}
if {![llength $::top_macro_clocks]} { utl::error FLW 931 "no register file clock pins found" }
puts "Clock tree: [llength $::top_macro_clocks] register file clock pins taken off the clock net"

# Take the banks' clock pins off the clock net too
# The tree builder balances a bank by the latest register inside it and clocked the top's registers up to 613 ps
# late for it. Each bank pin is hung on the built tree instead, at the depth that its insertion asks for.
set ::top_bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rlc_bank"} continue
    set term [$inst findITerm core_clk]
    if {[$term getNet] eq "NULL"} { utl::error FLW 934 "bank [$inst getName] has no clock" }
    lappend ::top_bank_clocks $term
    $term disconnect
}
if {[llength $::top_bank_clocks] != 4} { utl::error FLW 935 "found [llength $::top_bank_clocks] bank clock pins, not 4" }
puts "Clock tree: 4 bank clock pins taken off the clock net"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
