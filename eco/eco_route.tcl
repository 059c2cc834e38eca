set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $build_dir/eco_4_global_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# SIGNAL WIRES
# Every signal wire is cleared and the router works from the guides alone.
# With the untouched wires kept, it stopped on DRT-1231 (a pin without access
# point) on untouched nets away from any new cell, twice in a row at about
# eight minutes each, and clearing the named net did not end it.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "route: wires of $cleared nets cleared"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco_5_route_drc.rpt -output_maze $build_dir/logs/eco_5_maze.log \
  -drc_report_iter_step 5 -verbose 1

# The kit has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $report_dir/eco_5_antennas.rpt
write_db $build_dir/eco_5_route.odb
