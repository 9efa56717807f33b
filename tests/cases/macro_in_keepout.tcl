set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

set keepout [[lindex [$block getObstructions] 0] getBBox]
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setPlacementStatus PLACED
$macro setLocation [$keepout xMin] [$keepout yMin]
$macro setPlacementStatus FIRM
puts "moved [$macro getName] to the keep-out corner"

write_db $env(BAD_ODB)
