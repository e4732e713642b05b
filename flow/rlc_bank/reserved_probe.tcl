# Routed bank with one wire on a reserved track

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Add a net with an M6 wire on the reserved track at y = 64.656 um
set net [odb::dbNet_create $block reserved_probe]
set y [expr {round((0.144 + 0.192 * 336) * $dbu)}]
set encoder [odb::dbWireEncoder]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {round(100.0 * $dbu)}] $y
$encoder addPoint [expr {round(102.0 * $dbu)}] $y
$encoder end
write_db $::env(PROBE_DB)
puts "Reserved probe: an M6 wire at y [expr {$y / double($dbu)}] um"
