set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
source flow/scripts/vma_row_route_eco_settings.tcl
open_stage $build_dir/5_2_detail.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ROUTED REPAIR OF THE ONE-ROW TOP
# The flow's ECO after this stage routes its cells with the router's first
# pass only (final_top.tcl says why). In the sixth run that left a short and
# three spacing faults at its nine cells, and extraction read 22 pins over
# the slew limit. Here slew and hold are repaired on the extracted wires,
# the new cells are placed with every other cell held, and the router runs
# all its passes with the nets' non-default rules taken off, so that it
# keeps to the kit's spacing, which is what sign-off checks. On the sixth
# run's routed database this stage (before its setup repair was added)
# resized 6 cells and added 6 buffers for slew and 15 for hold, and the
# router reached 0 violations in three passes, 22 minutes on 4 threads.
# The flow's hold ECO then read 5.2 ps at FF and added no cell.

# EXTRACTED PARASITICS
# From extract_row.tcl, which runs on the same database in a session of its
# own.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_detail.spef
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_detail_electrical.rpt
puts [format "route_eco: extracted setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# REPAIR
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# LONG WIRES
# repair_design judges a net on its extracted wires, but judges its own fix
# on an estimate. On the sixth run's routed database it left 7 pins over
# the limit, on nets whose strong drivers reach loads 60 to 100 um along the
# north band on thin layers, and on delay cells that drive across the
# first bank. Each net with a pin over the margin gets a buffer halfway
# between its driver and the middle of its loads, or beside its driver
# where that point lies over a bank.
set split_limit_ps [expr {320.0 * (100 - $route_eco_slew_margin) / 100}]
set units [$block getDbUnitsPerMicron]
set slow_nets {}
foreach pin [get_pins -of_objects [get_nets *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $split_limit_ps} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $slow_nets $net] >= 0} continue
  lappend slow_nets $net
}
set splits 0
foreach net $slow_nets {
  set driver ""
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_x $x
      set driver_y $y
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  set where "halfway"
  foreach bank $row_banks {
    set box [[$block findInst $bank] getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set x $driver_x
      set y $driver_y
      set where "beside the driver"
    }
  }
  set cell route_eco_split_$splits
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $route_eco_split_cell -buffer_name $cell \
    -net_name ${cell}_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
  puts [format "route_eco: %s %s on %s (%d loads)" $cell $where [$net getName] [llength $loads]]
  incr splits
}
puts "route_eco: [llength $slow_nets] nets over [format %.0f $split_limit_ps] ps of slew, $splits buffers"

set_max_transition 320 [current_design]
repair_design -slew_margin $route_eco_slew_margin -cap_margin $route_cap_margin
# As in the global route's repair, timing repair runs with the cells' own
# limits. On the sixth run's routed database this stage left one setup
# endpoint at -13.9 ps, the head clock gate's enable, for the flow's ECO
# to buffer, so slow edges on failing setup endpoints are buffered here.
set_max_transition 10000 [current_design]
source flow/scripts/slow_edges_row.tcl
puts "route_eco: [buffer_slow_edges {} route_eco_slew] buffers for slow edges"

# INGRESS HOLD MARGIN
# Flat timing takes the port budgets from the register nearest the mean
# arrival over the registers of both levels. In the ninth run that reference
# came 15.7 ps earlier at SS than the top's own, and the ingress data's hold,
# +13.6 ps in sign-off, read -2.1 ps flat. Its setup had 300 ps to spare. So
# the ingress inputs are repaired against a minimum input delay that is
# earlier by route_eco_ingress_hold_ps, and the SDC's own delay is set back
# afterwards.
set ingress_in [get_ports {ing_valid ing_data[*] ing_rsvd}]
set ingress_reference [at_mean_arrival clk]
set_input_delay {*}$ingress_reference -min [expr {-$route_eco_ingress_hold_ps}] $ingress_in
repair_timing -hold -hold_margin $route_eco_hold_margin_ps -setup_margin $setup_margin_ps
set_input_delay {*}$ingress_reference -min 0 $ingress_in

# PLACEMENT OF THE NEW CELLS
# Every cell that was there before is held. A net is rerouted when a cell on
# it is new or has a new master.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_eco: [llength $changed_insts] new or resized cells, [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/5_2_congestion_eco.rpt

# DETAILED ROUTE
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/5_2_eco_route_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == $route_eco_attempts || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "route_eco: DRT-1231 on $pin_name, clearing [$net getName] for attempt [expr {$attempt + 1}]"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set violations [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $violations]} {
  error "no violation count in the detailed route's log"
}
puts "route_eco: [lindex $violations end] violations after the detailed route"

check_placement -verbose
global_connect
write_db $build_dir/5_2_route.odb
