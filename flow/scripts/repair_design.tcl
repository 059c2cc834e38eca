source flow/scripts/open.tcl
open_stage $build_dir/3_1_global_place.odb
estimate_parasitics -placement

# PORT BUFFERS
# Every port gets its own buffer, so the level above sees one known load and drive.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 [lindex $tie_hi 0]/[lindex $tie_hi 1]

# SLEW, CAPACITANCE AND FANOUT
repair_design

# New cells have no supply until they are connected.
global_connect
write_db $build_dir/3_2_repair_design.odb

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
stage_summary 3_2_repair_design
