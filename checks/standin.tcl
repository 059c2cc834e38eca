source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
read_db $::env(STANDIN_ODB)
# The estimate leaves out the nets of ideal clocks, so the clocks are
# propagated as after the tree is built.
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# NETLIST
# Cells without signal pins (taps, endcaps) are left out, as in sign-off's final netlist.
set out $::env(STANDIN_DIR)
file mkdir $out/layout $out/parasitics
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# A routed database is extracted with the kit's rules, one file for every
# corner. Otherwise placement estimates, one file per corner. Both are named
# as sign-off names its corners.
if {[info exists ::env(STANDIN_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/parasitics/extracted.spef
  foreach corner $corners {
    file copy -force $out/parasitics/extracted.spef $out/parasitics/$corner_name($corner).spef
  }
} else {
  estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
  foreach corner $corners {
    file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/$corner_name($corner).spef
  }
}
puts "standin: $design written to $out"
