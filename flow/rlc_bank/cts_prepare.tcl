# Bank clock tree preparation

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before the
# registers, so their pins are cut here and hung on the register tree after it is built (cts_repair.tcl).
set ::bank_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    set net [$term getNet]
    if {$net eq "NULL"} { utl::error FLW 961 "SRAM [$inst getName] has no clock" }
    lappend ::bank_sram_clocks [list $term [$net getName]]
    $term disconnect
}
puts "Clock tree: [llength $::bank_sram_clocks] SRAM clock pins taken off the clock net"

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is that of the lower layers; the tree routes on M4 and up.
set_wire_rc -clock -layer M5
