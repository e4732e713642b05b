# Probe for the reserved M6 track check

# Put one M6 supply wire of the top on the first reserved track over u_bank_0, and write the result
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set master [[ord::get_db] findMaster rlc_bank]
set strips {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend strips [list [$box yMin] [$box yMax]] }
}
set strips [lsort -integer -index 0 $strips]
set track [expr {([lindex $strips 0 1] + [lindex $strips 1 0]) / 2}]
set bank [[$block findInst u_bank_0] getBBox]
set y [expr {[$bank yMin] + $track}]
set half [expr {[$m6 getWidth] / 2}]
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $m6 [expr {[$bank xMin] + 10000}] [expr {$y - $half}] [expr {[$bank xMin] + 20000}] [expr {$y + $half}] STRIPE
write_db $::env(PROBE_DB)
puts "Probe: VSS on M6 at y = [expr {$y / 1000.0}] um over u_bank_0"
