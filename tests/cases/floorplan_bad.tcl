# Writes a broken copy of the placed bank for check-floorplan: the SRAM
# mirrored the wrong way (MY, pins facing the east edge), an outer-port pin
# moved to the inner edge, a cell moved into the SRAM keep-out and one scan
# flop's enable tied low.
source flow/scripts/vma_bank_settings.tcl
read_lef $tech_lef
foreach lef [concat [kit_lefs $layout_vts] $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_4_placed.odb
set block [ord::get_db_block]

set sram [$block findInst u_sram.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {po_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 2000 0 [expr {2000 + $width}] $height

set cell ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
set sram_box [$sram getBBox]
$cell setLocation [expr {[$sram_box xMin] - 1000}] [$sram_box yMin]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set tie [odb::dbNet_create $block floorplan_bad_tie]
    [$inst findITerm SE] connect $tie
    break
  }
}

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_bad.odb
