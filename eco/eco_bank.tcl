set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
set frozen_odb build/vma_bank/final.odb
open_stage $frozen_odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# FILL AND ROUTING STATE
# Fill is taken out everywhere and put back by the final stage, which names
# each filler by row and site, so rows that keep their cells get the same
# fillers again. The global route follows every change from here on.
remove_fillers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

set frozen_insts {}
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] [$inst getPlacementStatus]
}

# Pins of every signal net, to find the nets that the ECO changes.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set frozen_nets [$net getName] [net_pins $net] }
}

# NEW NETLIST
set cells {}
set drivers {}
set channel [open $build_dir/synth.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^  (\w+) (\\\S+ |\w+) \($} $line -> master name]} {
    set cell [string trim [string range $name [string equal [string index $name 0] \\] end]]
    dict set cells $cell master $master
    dict set cells $cell pins {}
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
      error "eco: $master of $cell is not in the libraries"
    }
  } elseif {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    # A macro's bus pins come as a concatenation, most significant bit first.
    set bits [list $pin $net]
    if {[regexp {^\{(.*)\}$} $net -> members]} {
      set members [split $members ,]
      set bits {}
      set index [llength $members]
      foreach member $members {
        lappend bits $pin\[[incr index -1]\] $member
      }
    }
    foreach {pin net} $bits {
      set net [string trim $net]
      set net [string trim [string range $net [string equal [string index $net 0] \\] end]]
      dict set cells $cell pins $pin $net
      if {[[$library_cell findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $cell $pin]
      }
    }
  }
}
close $channel

# Netlist names of flops and nets as the database spells them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_flop {cell} {
  global cells
  return [string match DFFHQN* [dict get $cells $cell master]]
}

# NEW REGISTERS
set new_flops {}
dict for {cell fields} $cells {
  if {[is_flop $cell] && [$block findInst [db_name $cell]] eq "NULL"} {
    lappend new_flops $cell
  }
}
puts "eco: [llength $new_flops] registers of the new netlist are not in the database"

# FAN-IN CONES
# Each cone runs from a new register's D, or from a rewired output port, back
# to register outputs and input ports. Gates that the new netlist shares with
# logic already in the database are copied, not reused, since the two
# netlists name their gates independently.
set output_ports {po_rsvd pi_rsvd}
set pending [concat [lmap flop $new_flops {dict get $cells $flop pins D}] $output_ports]
set cone {}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {![dict exists $drivers $net]} continue
  set cell [lindex [dict get $drivers $net] 0]
  if {[is_flop $cell] || [dict exists $cone $cell]} continue
  set master [[ord::get_db] findMaster [dict get $cells $cell master]]
  if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} {
    error "eco: the cone reaches $cell, a [$master getName]"
  }
  dict set cone $cell 1
  dict for {pin input} [dict get $cells $cell pins] {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { lappend pending $input }
  }
}
set cone [dict keys $cone]
puts "eco: [llength $cone] gates in the fan-in cones"

# OUTPUT PORTS
# Both ports are driven by their port buffer from a tie cell. The tie cells
# are removed, and the buffers are fed by the new logic.
set port_nets {}
set removed_ties {}
foreach port $output_ports {
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: $port has no port buffer"
  }
  set buffer_input [$buffer findITerm [lindex $min_buffer 1]]
  set tie_net [$buffer_input getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "eco: the buffer of $port is fed by [[$tie getMaster] getName], not a tie cell"
  }
  lappend removed_ties [$tie getName]
  $buffer_input disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  set net [odb::dbNet_create $block eco_net_$port]
  $buffer_input connect $net
  dict set port_nets $port $net
}
puts "eco: tie cells [join $removed_ties {, }] removed"

# NET MAPPING
# A net of the new netlist is the net of the same register's QN or of the
# same input port in the database, or a new net if a new cell drives it.
proc db_net {net} {
  global block drivers port_nets frozen_insts
  if {[dict exists $port_nets $net]} {
    return [dict get $port_nets $net]
  }
  if {![dict exists $drivers $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "eco: $net has no driver and is no port"
    }
    return [$bterm getNet]
  }
  lassign [dict get $drivers $net] cell pin
  if {[is_flop $cell] && [dict exists $frozen_insts [db_name $cell]]} {
    return [[[$block findInst [db_name $cell]] findITerm $pin] getNet]
  }
  set name eco_net_[regsub -all {[^A-Za-z0-9]+} [string trim $net _\\] _]
  set found [$block findNet $name]
  if {$found ne "NULL"} { return $found }
  return [odb::dbNet_create $block $name]
}

# NEW CELLS
# New registers keep their names and become the flow's scan flop, SDFHx1 of
# the same flavour. The gates take an eco_ prefix.
set new_insts {}
foreach flop $new_flops {
  regexp {_ASAP7_75t_(\w+)$} [dict get $cells $flop master] -> flavour
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour] [db_name $flop]]
  [$inst findITerm D] connect [db_net [dict get $cells $flop pins D]]
  [$inst findITerm QN] connect [db_net [dict get $cells $flop pins QN]]
  lappend new_insts $inst
}
foreach cell $cone {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cells $cell master]] \
    eco_[string trim $cell _]]
  dict for {pin net} [dict get $cells $cell pins] {
    [$inst findITerm $pin] connect [db_net $net]
  }
  lappend new_insts $inst
}

# LOAD SPLIT
# A frozen net that feeds new logic does so through a buffer of its own, so
# its frozen paths see one new load. Without it the decoder of the kill bits
# loaded a write pointer bit directly, and the frozen path from it to a clock
# gate fell from 46.6 to 3.8 ps of extracted setup slack.
set split_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $frozen_nets [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $frozen_insts [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $min_buffer 0]] eco_split_$split_buffers]
  set split_net [odb::dbNet_create $block eco_split_${split_buffers}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm [lindex $min_buffer 1]] connect $net
  [$buffer findITerm [lindex $min_buffer 2]] connect $split_net
  lappend new_insts $buffer
  incr split_buffers
}
puts "eco: $split_buffers frozen nets feed the new logic through a buffer each"

# SCAN ENABLE
# The new flops get a scan enable tree of their own, from a buffer on the
# root of the bank's tree, which repair splits up to the fanout limit.
set scan_en_net [[$block findBTerm scan_en] getNet]
set root_buffers [lmap iterm [$scan_en_net getITerms] {$iterm getInst}]
if {[llength $root_buffers] != 1 || ![string match BUF* [[[lindex $root_buffers 0] getMaster] getName]]} {
  error "eco: scan_en has no single port buffer"
}
set enable_root [[lindex $root_buffers 0] findITerm [lindex $min_buffer 2]]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $min_buffer 0]] eco_scan_enable]
[$enable_buffer findITerm [lindex $min_buffer 1]] connect [$enable_root getNet]
set enable_net [odb::dbNet_create $block eco_scan_en]
[$enable_buffer findITerm [lindex $min_buffer 2]] connect $enable_net
foreach flop $new_flops {
  [[$block findInst [db_name $flop]] findITerm SE] connect $enable_net
}
lappend new_insts $enable_buffer

global_connect
write_db $build_dir/eco_1_netlist.odb

# PLACEMENT
# Only the new cells move. Every cell of the frozen bank is locked for the
# placers and gets its own status back afterwards.
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_io
detailed_placement

# CLOCK
# Each new flop goes on the nearest leaf of the free register tree, at most
# a few new sinks to a leaf. The leaves carry 4 to 11 sinks, so the slew and
# the balance of the tree change little, and no clock buffer is added.
set eco_leaf_sinks 3

proc on_free_tree {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_insts [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [on_free_tree $net]} {
      dict set leaves [$net getName] [[$iterm getInst] getLocation]
    }
  }
}
set pairs {}
foreach flop $new_flops {
  lassign [[$block findInst [db_name $flop]] getLocation] x y
  dict for {leaf location} $leaves {
    lassign $location leaf_x leaf_y
    lappend pairs [list $flop $leaf [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
  }
}
set clocked {}
set leaf_loads {}
foreach pair [lsort -integer -index 2 $pairs] {
  lassign $pair flop leaf distance
  if {[dict exists $clocked $flop]} continue
  if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $eco_leaf_sinks} continue
  [[$block findInst [db_name $flop]] findITerm CLK] connect [$block findNet $leaf]
  dict set clocked $flop $distance
  dict incr leaf_loads $leaf
}
set distances [dict values $clocked]
puts [format "eco: %d flops on %d leaves of the free tree, up to %.1f um from the leaf buffer" \
  [dict size $clocked] [dict size $leaf_loads] [expr {[tcl::mathfunc::max {*}$distances] / double($units)}]]

# SCAN CHAIN
# The new flops go into the chain ahead of the old flop nearest to their
# centre, in a nearest-neighbour walk from the driver of that flop's SI.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [[$block findInst [db_name $flop]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set next_flop ""
set best 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_insts [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$next_flop eq "" || $distance < $best} {
    set next_flop $inst
    set best $distance
  }
}
set next_input [$next_flop findITerm SI]
set chain_net [$next_input getNet]
foreach iterm [$chain_net getITerms] {
  if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
}
set unchained [lmap flop $new_flops {$block findInst [db_name $flop]}]
while {[llength $unchained]} {
  set nearest ""
  foreach inst $unchained {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  [$nearest findITerm SI] connect $chain_net
  set chain_net [[$nearest findITerm QN] getNet]
  lassign [$nearest getLocation] x y
  set unchained [lsearch -all -inline -not -exact $unchained $nearest]
}
$next_input disconnect
$next_input connect $chain_net
puts "eco: [llength $new_flops] flops stitched ahead of [$next_flop getName]"
write_db $build_dir/eco_2_placed.odb

# REPAIR ON THE NEW PATHS
# The frozen cells and every net that no new cell touches are marked
# dont_touch, so repair buffers and sizes only the new logic and the nets
# that it shares with the frozen bank.
estimate_parasitics -placement
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
report_worst_slack -max
report_worst_slack -min

# The new nets are repaired with a wide slew margin, since they run long
# across the kill bits and the placement estimate reads them short. One net
# of the write decoder read 265 ps here, 306 ps at global route and 325 ps
# extracted, against 320 ps allowed at SS, after a repair with 10%.
set eco_slew_margin_pct 25
repair_design -slew_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# HOLD LEFT OVER
# repair_timing can leave an endpoint short of the margin. Each new endpoint
# that is gets delay cells in front of its pin, one at a time, while its
# setup slack keeps a spare.
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_cells_max 3
set eco_hold_setup_spare_ps 100
set hold_cells 0
foreach flop $new_flops {
  foreach pin {D SI} {
    set sta_pin [sta::find_pin [db_name $flop]/$pin]
    lassign [[[$block findInst [db_name $flop]] findITerm $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    for {set step 0} {$step < $eco_hold_cells_max} {incr step} {
      if {[get_property $sta_pin slack_min] >= $hold_margin_ps} break
      if {[get_property $sta_pin slack_max] < $eco_hold_setup_spare_ps} break
      insert_buffer -load_pins $sta_pin -buffer_cell $eco_hold_cell -buffer_name eco_hold_$hold_cells \
        -net_name eco_hold_${hold_cells}_net -location $location
      incr hold_cells
    }
  }
}
puts "eco: $hold_cells delay cells for hold after repair"
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/eco_3_repair.odb

# LEGALIZATION
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_insts $name]} { $inst setPlacementStatus [dict get $frozen_insts $name] }
}
check_placement -verbose
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect

# INCREMENTAL GLOBAL ROUTE
# Every net whose pins changed loses its wires, so that the detailed router
# routes it again from the new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -verbose -congestion_report_file $report_dir/eco_4_congestion.rpt
puts "eco: $rerouted nets new or changed"
write_db $build_dir/eco_4_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_4_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_4_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_4_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# NEW ENDPOINTS
set new_endpoints [get_ports $output_ports]
foreach flop $new_flops {
  foreach pin {D SI} {
    lappend new_endpoints [sta::find_pin [db_name $flop]/$pin]
  }
}
report_checks -to $new_endpoints -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_4_new_setup_ss.rpt
report_checks -to $new_endpoints -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_4_new_hold_ff.rpt
set setup_slacks [lmap pin $new_endpoints {get_property $pin slack_max}]
set hold_slacks [lmap pin $new_endpoints {get_property $pin slack_min}]
puts [format "eco: %d new endpoints, setup %.1f ps, hold %.1f ps at global route" [llength $new_endpoints] \
  [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks]]
stage_summary eco_4_global_route
