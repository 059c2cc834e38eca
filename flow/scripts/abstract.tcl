source flow/scripts/$::env(LEVEL)_settings.tcl

# One corner a session. With several corners loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
kit_read_views $layout_vts [list $corner] $macro_lefs macro_libs
read_db $build_dir/3_4_placed.odb

# The view's SDC has no driving cell, which write_timing_model would fold into
# every arc of the clock.
set ::env(TIMING_VIEW) 1
read_sdc flow/sdc/$design.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$role -cell_name $design $build_dir/views/${design}_$role.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
