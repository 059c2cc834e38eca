# REPAIR ON THE EXTRACTED ROUTED TOP
# Read by route_eco_row.tcl, before the flow's own ECO.
set route_eco_slew_margin 15    ;# percent of the limit, for the new cells' own wires
set route_eco_split_cell BUFx12f_ASAP7_75t_L  ;# halfway along a long net
# Hold is repaired here with every corner loaded, and the flow's ECO judges
# it at FF alone. With a margin of 10 ps the ECO then read 4.1 ps on a
# trial of the sixth run's routed database and added 2 delay cells.
set route_eco_hold_margin_ps 15
set route_eco_ingress_hold_ps 20  ;# more on the ingress inputs, for the flat reference
set route_eco_attempts 5        ;# routes, each after clearing a net whose pin had no access point
