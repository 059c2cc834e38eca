source flow/scripts/$::env(LEVEL)_settings.tcl
set back_end flow/scripts/$::env(LEVEL)_back_end_settings.tcl
if {[file exists $back_end]} { source $back_end }

# MODE
# The SDC falls back to the flow's own mode when SIGNOFF_MODE is unset, and
# no sign-off reads that mode, so the hand-off must name one of the two.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "handoff: SIGNOFF_MODE must be func or shift"
}
set mode $::env(SIGNOFF_MODE)

# One corner a session. With several corners loaded, every view gets the slow
# clock-to-output. A top built on the ECO'd bank reads that bank's views and
# its own copy of the SDC.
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

# VIEWS
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_func_$role -cell_name $design $handoff_dir/${design}_func_$role.lib
}
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $handoff_dir/$design.v
}
if {$corner eq "ss"} {
  write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
}
