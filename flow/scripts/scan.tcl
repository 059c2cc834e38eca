source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
read_verilog $build_dir/synth.v
link_design $design

# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQNx1 is replaced by hand with
# the SDFHx1 of the same flavour under the same name. SI takes the flop's own
# QN until the chains are stitched by location after placement, which loads
# every QN with one scan input as a stitched chain will.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICGx* $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm QN] connect $out_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $out_net
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"

# LEFTOVER FLOPS
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
    error "[$inst getName] is still a $name"
  }
}

write_db $build_dir/2_1_scan.odb
