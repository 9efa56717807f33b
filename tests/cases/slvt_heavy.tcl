set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
source $tech_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip slvt_heavy]

# four SLVT cells of ten, and a tap and a filler that stay out of the count
set cells {
  INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L
  TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L
}
set index 0
foreach cell $cells {
  odb::dbInst_create $block [$db findMaster $cell] cell_$index
  incr index
}
puts "slvt_heavy: [llength $cells] cells"

write_db $env(BAD_ODB)
