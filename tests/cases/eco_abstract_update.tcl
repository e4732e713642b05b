# Driver of eco_abstract_update.sh: one block of one macro instance, whose abstract is updated from a LEF
# Env: TECH_LEF, OLD_LEF, NEW_LEF, SCRATCH

source flow/eco/abstract_update.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(OLD_LEF)
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip parent]
$block setDefUnits 1000
set master [$db findMaster blk]
set inst [odb::dbInst_create $block $master u0]
$inst setLocation 20000 30000
$inst setPlacementStatus PLACED
if {[catch {abstract_update::apply $block blk $::env(NEW_LEF) {} $::env(SCRATCH)} result]} {
    puts "FAIL: $result"
    exit 1
}
set updated [[$inst getMaster] getName]
abstract_update::restore $block blk
puts "PASS: [llength $result] rectangles changed, u0 on $updated and back on [[$inst getMaster] getName]"
