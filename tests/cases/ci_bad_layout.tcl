# Writes two broken copies of the bank after global placement for ci-flow:
# the SRAM quarter-turned (R90), and one port buffer cut from its supply.
source flow/scripts/vma_bank_settings.tcl
read_lef $tech_lef
foreach lef [concat [kit_lefs $layout_vts] $macro_lefs] {
  read_lef $lef
}
file mkdir $build_dir/cases

read_db $build_dir/3_1_global_place.odb
set block [ord::get_db_block]
set sram [$block findInst u_sram.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
write_db $build_dir/cases/macro_turned.odb

set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/3_1_global_place.odb
set block [[$copy getChip] getBlock]
set victim ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
[$victim findITerm VDD] disconnect
puts "ci_bad_layout: [$victim getName] has no VDD"
odb::write_db $copy $build_dir/cases/supply_open.odb
