# Writes a broken copy of a stitched top database for scan_chains_top.tcl:
# chain 0 is cut so that it ends on the core reset synchronizer's first
# stage, which leaves the flops behind that stage on no chain.
source flow/scripts/vma_settings.tcl
read_lef $tech_lef
foreach lef [concat [kit_lefs $layout_vts] $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

set first_stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_core\.stage\\?\[0\\?\]} [$inst getName]]} { set first_stage $inst }
}
set bank_input [[$block findInst u_bank0] findITerm scan_in]
$bank_input disconnect
$bank_input connect [[$first_stage findITerm QN] getNet]
puts "scan_chains_bad: u_bank0/scan_in now takes [$first_stage getName]/QN"

file mkdir $build_dir/cases
write_db $build_dir/cases/scan_chains_bad.odb
