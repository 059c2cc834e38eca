source flow/scripts/vma_settings.tcl

# One corner a session, as for the bank's views. A top built on the ECO'd
# bank reads that bank's views and its own copy of the SDC.
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
if {[info exists ::env(BANK_VIEWS)]} {
  set macro_lefs [list $::env(BANK_VIEWS)/vma_bank.lef]
  set macro_libs($corner) [list $::env(BANK_VIEWS)/vma_bank_$role.lib]
}
set sdc flow/sdc/$design.sdc
if {[info exists ::env(HANDOFF_SDC)]} { set sdc $::env(HANDOFF_SDC) }
kit_read_views $layout_vts [list $corner] $macro_lefs macro_libs
read_db $build_dir/final.odb

# The view's SDC has no driving cell, which write_timing_model would fold into
# every arc of the clock.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build_dir/final.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$role -cell_name $design $view_dir/${design}_$role.lib
file copy -force $build_dir/final.spef $view_dir/${design}_$role.spef
file mtime $view_dir/${design}_$role.spef [clock seconds]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc
}
