# REPAIR ON THE EXTRACTED ROUTED TOP
# Read by route_eco_top.tcl, before the flow's own ECO.
# A repeater costs about 25 ps, and halving a wire cuts its own delay to
# about half, so a repeater pays only on a register-tree net whose wire
# delay is well above 50 ps.
set route_eco_clock_wire_ps 60
set route_eco_clock_repeater BUFx12_ASAP7_75t_L
set route_eco_ingress_hold_ps 20  ;# hold margin on the ingress inputs, over the SDC's minimum delay
set route_eco_hold_cell HB1xp67_ASAP7_75t_R
set route_eco_hold_cells_max 3    ;# at one pin
set route_eco_hold_setup_spare_ps 150
set route_eco_attempts 5        ;# routes, each after clearing a net whose pin had no access point
