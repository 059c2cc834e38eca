# Writes a copy of the stitched bank in which one scan flop in the middle of
# the chain takes its own QN again, which the chain trace must report.
source flow/scripts/vma_bank_settings.tcl
read_lef $tech_lef
foreach lef [concat [kit_lefs $layout_vts] $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/4_1_stitch.odb
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] \
  [expr {[llength $flops] / 2}]]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$victim findITerm QN] getNet]
puts "scan_broken: [$victim getName] takes its own QN"

file mkdir $build_dir/cases
write_db $build_dir/cases/scan_broken.odb
