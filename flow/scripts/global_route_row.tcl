set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build_dir/4_3_cts.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE OF THE ONE-ROW TOP
# As the released top's global route stage, with two changes. Every route
# here takes a 15% adjustment, against the released 25%. At 25% the first
# route took the trunk root's wire round through the north band, and read
# the west half of the trunk about 80 ps late at FF, so hold repair added
# 4,405 delay cells that the design did not need. At 15% the trunk runs
# straight along the centre line on M6.
# The route after timing repair is a whole one. In the seventh run the
# released stage's incremental route after its hold repair rerouted 7,815
# nets, could not clear its overflow, and was still running after four
# hours.
set_global_routing_layer_adjustment $signal_layers 0.15
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# As released: the slew limit holds for this repair only, since hold
# repair with it in force made no progress.
set_max_transition 320 [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_max_transition 10000 [current_design]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin_ps -setup_margin $setup_margin_ps -verbose
detailed_placement

# WHOLE ROUTE AFTER REPAIR
# Any overflow left is reported and left to the detailed router.
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt -verbose
set route_log [utl::teeStringEnd]

check_placement -verbose
global_connect
write_db $build_dir/5_1_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_electrical.rpt
report_tns

set overflows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log]
if {![llength $overflows]} {
  error "no congestion summary in the global route's report"
}
set overflow [lindex $overflows end]
stage_summary 5_1_global_route
estimate_parasitics -global_routing
set channel [open $report_dir/5_1_global_route.summary a]
puts $channel [format "global_route_setup_ps %.1f global_route_hold_ps %.1f global_route_overflow %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $overflow]
close $channel
puts "route: global route overflow $overflow"
