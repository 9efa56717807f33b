read_db $env(ODB)
set block [ord::get_db_block]

# an M3 wire of one signal net across the middle of the keep-out
set keepout [[lindex [$block getObstructions] 0] getBBox]
set net [lindex [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" ? $net : [continue]}}] 0]
set layer [[[ord::get_db] getTech] findLayer M3]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$keepout xMin] - 1000}] $y
$encoder addPoint [expr {[$keepout xMax] + 1000}] $y
$encoder end
puts "wired [$net getName] on M3 across the keep-out"

write_db $env(BAD_ODB)
