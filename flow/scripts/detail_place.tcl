source flow/scripts/open.tcl
open_stage $build_dir/3_3_repair_timing.odb

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
# New cells have no supply until they are connected.
global_connect
write_db $build_dir/3_4_placed.odb

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_4_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_4_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_4_electrical.rpt
stage_summary 3_4_placed

# CONGESTION
# A trial global route after legalization gives the overflow. It is not saved.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_4_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> max_h max_v overflow]} {
  error "no congestion summary in the global route's report"
}
set channel [open $report_dir/3_4_placed.summary a]
puts $channel "global_route_overflow $overflow"
close $channel
