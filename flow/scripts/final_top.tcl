set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ECO
# The threshold swaps that balance the routed trunk need no new wires. The
# delay cells for hold do. Only the new cells may move, and the global
# route is updated incrementally around them.
set channel [open $build_dir/5_3_eco.tcl]
set hold_cells [regexp -all -line {^insert_buffer } [read $channel]]
close $channel
if {$hold_cells} {
  global_route -start_incremental
}
source $build_dir/5_3_eco.tcl
if {$hold_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]]} continue
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  # The routed repair took the clock nets' non-default rules off, so the
  # router runs all its passes here. Should a pin have no access point,
  # that net's wires are cleared and the route is run again. Clearing every
  # wire instead rerouted the whole top after its hold had been judged, and
  # sign-off then found hold 6 ps short at the inputs.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/6_eco_route_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "final: DRT-1231 on $pin_name, clearing [$net getName] for attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "final: $hold_cells delay cells for hold placed and routed"
}

# NET NAMES
# A net that shares its name with a cell can't stand in Verilog beside it,
# so it takes a suffix. The timer keeps the old names in this session, so
# the reports below can leave those nets without parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# All are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_latency > $report_dir/final_clock_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
set channel [open $report_dir/final.summary w]
puts $channel [format "stage final setup_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $channel
