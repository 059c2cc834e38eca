set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $::env(FINAL_SOURCE)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -scenes ss > $report_dir/final_clock_latency_ss.rpt
report_clock_latency -scenes ff > $report_dir/final_clock_latency_ff.rpt

# CLOCK PIN SLEW
# The slow corner's slew bounds the typical one, which sign-off holds to 60 ps.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "final: worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

set channel [open $report_dir/final.summary w]
puts $channel [format "stage final setup_ps %.1f tns_ps %.1f hold_ps %.1f clock_pin_slew_ps %.1f" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $worst_slew]
close $channel
