set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/vma_route_eco_settings.tcl
open_stage $build_dir/5_2_detail.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# ROUTED REPAIR OF THE TOP
# The tree builder leaves each fifth-level register buffer where its H-tree
# branches, up to 110 um from its leaf buffers, and the global router does
# not keep every such net on the clock layers. In the build after the
# register reset change, the net of clkbuf_5_4__f ran 134 um on M2 and M3
# along the south edge, reached its leaves 72 ps after its driver at SS
# with 219 ps of slew, and sign-off found 22 of the right link's port
# registers up to 69 ps after the mean, against 47.2 ps. Its ingress hold
# was also 2.6 ps short at FF, where the flow's ECO read 4.6 ps.

# EXTRACTED PARASITICS
# From extract_row.tcl, which runs on the same database in a session of its
# own.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_detail.spef
}
puts [format "route_eco: extracted setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# LONG CLOCK WIRES
# A register-tree net whose slowest load sees more than
# route_eco_clock_wire_ps of wire delay gets a repeater halfway between its
# driver and the middle of its loads.
set slow_clock_nets {}
foreach net [$block getNets] {
  if {![string match clknet_*_clk_regs [$net getName]]} continue
  set driver ""
  set wire_ps 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  if {$driver eq ""} continue
  set driver_arrival [get_property [get_pins $driver] arrival_max_rise]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set wire_ps [expr {max($wire_ps, $load_arrival - $driver_arrival)}]
  }
  if {$wire_ps > $route_eco_clock_wire_ps} {
    lappend slow_clock_nets $net
    puts [format "route_eco: %s reaches its loads %.1f ps after its driver" [$net getName] $wire_ps]
  }
}
set repeaters 0
foreach net $slow_clock_nets {
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver_y $y
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2 / $units}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2 / $units}]
  set cell clkbuf_repeat_${repeaters}_clk_regs
  # insert_buffer makes the names unique with a suffix, which is taken off.
  set repeater [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $loads] -buffer_cell $route_eco_clock_repeater \
    -buffer_name $cell -net_name clknet_repeat_${repeaters}_clk_regs -location [list $x $y]]]
  set repeater_net [[$repeater findITerm Y] getNet]
  $repeater rename $cell
  $repeater_net rename clknet_repeat_${repeaters}_clk_regs
  $repeater_net setSigType CLOCK
  puts [format "route_eco: %s at (%.1f, %.1f) on %s (%d loads)" $cell $x $y [$net getName] [llength $loads]]
  incr repeaters
}
puts "route_eco: [llength $slow_clock_nets] register-tree nets over $route_eco_clock_wire_ps ps of wire, $repeaters repeaters"

# INGRESS HOLD MARGIN
# The flow's ECO judges hold at FF on its own extraction and port reference,
# and read the ingress valid's hold at the skid buffer 7 ps better than
# sign-off (4.6 against -2.6 ps). So every register pin that an ingress
# input reaches gets delay cells in front of it, one at a time, until it
# meets hold against a minimum input delay that is earlier by
# route_eco_ingress_hold_ps, while its setup slack stays above the spare.
# Cells at the pin leave alone the shared input nets and the clock gate
# enables behind them: repair_timing put its hold buffers on the valid's
# input net, and the head clock gate's enable then missed setup by 12 ps.
set ingress_in [get_ports {ing_valid ing_data[*] ing_rsvd}]
set ingress_reference [at_mean_arrival clk]
set_input_delay {*}$ingress_reference -min [expr {-$route_eco_ingress_hold_ps}] $ingress_in
set hold_pins {}
foreach path_end [find_timing_paths -from $ingress_in -path_delay min -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] in {D SI} && [$path_end slack] < 0} { lappend hold_pins $pin }
}
puts [format "route_eco: %d ingress endpoints under %d ps of hold margin" [llength $hold_pins] $route_eco_ingress_hold_ps]
set hold_cells 0
set hold_fixed 0
foreach pin $hold_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set step 0} {$step < $route_eco_hold_cells_max} {incr step} {
    if {[get_property $pin slack_min] >= 0} break
    if {[get_property $pin slack_max] < $route_eco_hold_setup_spare_ps} break
    set cell [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $route_eco_hold_cell \
      -buffer_name ingress_hold_$hold_cells -net_name ingress_hold_${hold_cells}_net -location $location]]
    [[$cell findITerm Y] getNet] rename ingress_hold_${hold_cells}_net
    $cell rename ingress_hold_$hold_cells
    incr hold_cells
  }
  if {[get_property $pin slack_min] >= 0} { incr hold_fixed }
}
set_input_delay {*}$ingress_reference -min 0 $ingress_in
puts "route_eco: $hold_cells delay cells, $hold_fixed of [llength $hold_pins] ingress endpoints now meet the margin"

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
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_eco: [llength $changed_insts] new or resized cells, [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/5_2_congestion_eco.rpt

# DETAILED ROUTE
# As in the derivative's routed repair, the router runs all its passes with
# the nets' non-default rules taken off, so that it keeps to the kit's
# spacing, which is what sign-off checks (final_top.tcl says why the rules
# stall its later passes).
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
