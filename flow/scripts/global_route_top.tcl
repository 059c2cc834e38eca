set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build_dir/4_3_cts.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
utl::teeStringBegin
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Extraction put the long spine nets up to 22% over the slew that the global
# route estimate gave, so repair here keeps that much in hand. The limit on
# every pin holds for this repair only, since hold repair with it in force
# made no progress in 20 minutes, and a limit above the cells' own gives
# them back their library limits.
set_max_transition 320 [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_max_transition 10000 [current_design]

# RETURNS ACROSS THE OTHER ROW
# An inner port's return runs from its bank across the spine and the other
# row of banks to its strip, about 115 um on M6 and M7 with no room for a
# buffer on the way. Repair left BUFx2 on them, which extraction read at up
# to 344 ps of slew at SS on the fourth build against 320, so the driver of
# every net that spans most of a bank's height takes BUFx4f.
set block [ord::get_db_block]
set crossing_span [expr {0.9 * [[[$block findInst [lindex $north_banks 0]] getMaster] getHeight]}]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_y $y
    } else {
      lappend ys $y
    }
  }
  if {$driver eq "" || ![llength $ys]} continue
  set span [expr {max([tcl::mathfunc::max {*}$ys] - $driver_y, $driver_y - [tcl::mathfunc::min {*}$ys])}]
  set inst [$driver getInst]
  if {$span < $crossing_span || ![regexp {^BUFx2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
  incr upsized
}
puts "route: $upsized drivers of nets across a row of banks upsized to BUFx4f"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
# At 30 ps the hold repair went on for 1,100 endpoints and more, with one
# scan input stuck at 10.8 ps, so the margin follows the measured gap.
repair_timing -hold -hold_margin $route_hold_margin_ps -setup_margin $setup_margin_ps -verbose
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
append route_log [utl::teeStringEnd]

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

# The last overflow figure in the log is that of the final incremental route.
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
