set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build_dir/5_1_global_route.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# The layers are those of set_routing_layers, M2 to M7. M8 and M9 carry
# only the grid.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $build_dir/logs/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

# The kit has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $report_dir/5_2_antennas.rpt
write_db $build_dir/5_2_route.odb
