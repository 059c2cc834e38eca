set ::clock_tree_built 1
source flow/scripts/vma_settings.tcl

# INPUTS
# The routed top as signed off, the ECO'd bank's views and the top's SDC
# without the case analysis that held the banks' reserved outputs at 0.
set source_odb $::env(ECO_SOURCE)
set source_spef $::env(ECO_SPEF)
set bank_views $::env(ECO_BANK_VIEWS)
set eco_sdc $::env(ECO_SDC)
set report_dir $build_dir/reports
file mkdir $report_dir

# FAST CORNER ALONE
# Hold is judged with the fast corner only, as sign-off judges it.
set macro_libs(ff) [list $bank_views/vma_bank_fast.lib]
set macro_lefs [list $bank_views/vma_bank.lef]
kit_read_views $layout_vts {ff} $macro_lefs macro_libs
read_db $source_odb
read_sdc $eco_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout
read_spef $source_spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts [format "kill_top: before, setup %.1f ps, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -through [get_pins {u_bank*/po_rsvd u_bank*/pi_rsvd}] -group_path_count 4 \
  -format full_clock_expanded -digits 1 > $report_dir/kill_hold_ff_before.rpt

# DELAY CELLS
# The paths from po_rsvd and pi_rsvd are timed for the first time. An
# endpoint under the target gets delay cells in front of its pin, as the
# top's own ECO stage does, while its setup slack at this corner stays
# above the spare.
set hold_target_ps 5
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cells_max 3
set hold_setup_spare_ps 150
set hold_pins {}
# The banks' wr_rsvd pins have a hold check of their own in the new view.
foreach pin [concat [get_pins -of_objects [all_registers -cells] -filter "direction == input"] \
  [get_pins u_bank*/wr_rsvd]] {
  if {[get_property $pin lib_pin_name] ni {D SI wr_rsvd}} continue
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $hold_target_ps} { lappend hold_pins $pin }
}
puts "kill_top: [llength $hold_pins] endpoints under $hold_target_ps ps"
if {[llength $hold_pins]} {
  remove_fillers
  global_route -start_incremental
}
set hold_cells 0
foreach pin $hold_pins {
  set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set step 0} {$step < $hold_cells_max} {incr step} {
    if {[get_property $pin slack_min] >= $hold_target_ps} break
    if {[get_property $pin slack_max] < $hold_setup_spare_ps} break
    set cell kill_hold_$hold_cells
    insert_buffer -load_pins [get_pins $name] -buffer_cell $hold_cell -buffer_name $cell \
      -net_name ${cell}_net -location $location
    incr hold_cells
  }
}
puts [format "kill_top: %d delay cells, hold %.1f ps at FF" $hold_cells [expr {[sta::worst_slack_cmd min] * 1e12}]]

# PLACEMENT AND ROUTING
# Only the new cells move. The nets that they cut are routed again, and
# without new cells the routed top stays as it was.
if {$hold_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match kill_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![string match kill_hold_* [$inst getName]]} continue
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  # A pin of an untouched net beside a new cell can be left without an access
  # point (DRT-1231). That net's wires are cleared and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/kill_route_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "kill_top: DRT-1231 on $pin_name, clearing [$net getName] for attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# DATABASE AND VIEWS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay min -through [get_pins {u_bank*/po_rsvd u_bank*/pi_rsvd}] -group_path_count 4 \
  -format full_clock_expanded -digits 1 > $report_dir/kill_hold_ff_after.rpt
puts [format "kill_top: after, setup %.1f ps, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
