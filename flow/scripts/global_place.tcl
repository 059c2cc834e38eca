source flow/scripts/open.tcl
open_stage $build_dir/2_3_pdn.odb

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# New cells have no supply until they are connected.
global_connect
write_db $build_dir/3_1_global_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
stage_summary 3_1_global_place
