source flow/scripts/open.tcl
open_stage $build_dir/3_2_repair_design.odb
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# New cells have no supply until they are connected.
global_connect
write_db $build_dir/3_3_repair_timing.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
stage_summary 3_3_repair_timing
