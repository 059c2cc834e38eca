set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set banks [lsort -dictionary [concat $north_banks $south_banks]]
set report_dir $build_dir/reports

# Each corner reads the extraction on its own, as sign-off does.
proc extract {} {
  global platform_dir corners build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path on clk in $lib"
  }
  return $value
}

# EXTRACTED SLACK AND BANK BALANCE
define_process_corner -ext_model_index 0 X
extract
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set bank_arrival [expr {[mean_arrival [lmap bank $banks {string cat $bank /clk}]] + [view_insertion [lindex $macro_libs(ss) 0]]}]
set interface_flops {}
foreach bank $banks {
  foreach iterm [[$block findInst $bank] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin in {clk scan_en scan_in} || ![$iterm isInputSignal]} continue
    foreach start [get_fanin -to [get_pins $bank/$pin] -startpoints_only -only_cells] {
      if {[string match SDFH* [get_property $start ref_name]]} { lappend interface_flops [get_full_name $start]/CLK }
    }
  }
}
set interface_flops [lsort -unique $interface_flops]
set interface_arrival [mean_arrival $interface_flops]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, banks at %.1f ps, interface registers at %.1f ps" \
  $setup $hold $bank_arrival $interface_arrival]

# CLOCK BALANCE BY THRESHOLD FLAVOUR
# The estimates before routing put the long trunk wires on M5, so the routed
# trunk reaches the banks earlier than the tree was balanced for. The flavour
# of a cell can change on the routed database without new wires, since the
# flavours share one layout: the trunk's buffers become RVT and the buffers
# of both register trees SLVT, until the banks meet the interface registers.
proc swap_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base]} return
  set target [[ord::get_db] findMaster $base$flavour]
  if {$target ne "NULL" && $target ne [$inst getMaster]} { $inst swapMaster $target }
}

proc gap {} {
  global banks interface_flops macro_libs
  set bank [expr {[mean_arrival [lmap bank $banks {string cat $bank /clk}]] + [view_insertion [lindex $macro_libs(ss) 0]]}]
  return [expr {[mean_arrival $interface_flops] - $bank}]
}

set trunk {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(trunk|tap)_|^clk_delay_trunk} $name]} {
    lappend trunk $inst
  } elseif {[regexp {^clkbuf_|^clk_delay_registers|^clk_reg_delay|^clk_port_buffer|^clk_reg_port_buffer} $name]} {
    lappend registers $inst
  }
}
# The swaps go to a script that the final stage applies to the routed
# database as the router left it, since extraction here drops the router's
# patches (min-area and corner fills) from this session's copy.
set swaps {}
set channel [open $build_dir/5_3_eco.tcl w]
# A swap moves the whole trunk or tree at once, so one that would leave
# the gap wider than before is undone.
proc record_swaps {insts flavour} {
  global channel
  set old_gap [gap]
  set changed {}
  foreach inst $insts {
    set before [$inst getMaster]
    swap_flavour $inst $flavour
    if {[$inst getMaster] ne $before} { lappend changed [list $inst $before] }
  }
  if {abs([gap]) >= abs($old_gap)} {
    foreach pair $changed {
      lassign $pair inst master
      $inst swapMaster $master
    }
    return 0
  }
  foreach pair $changed {
    set inst [lindex $pair 0]
    puts $channel "\[\$block findInst [list [$inst getName]]\] swapMaster \[\[ord::get_db\] findMaster [[$inst getMaster] getName]\]"
  }
  return 1
}
if {[gap] > $clock_balance_ps && [record_swaps $trunk R]} {
  lappend swaps "[llength $trunk] trunk buffers to RVT"
}
if {[gap] > $clock_balance_ps && [record_swaps $registers SL]} {
  lappend swaps "[llength $registers] register-tree buffers to SLVT"
}

# PORT REGISTER SKEW
# Sign-off holds the registers on the core clock's port paths within 5% of
# the period of their mean arrival. In the build after the register reset change, two
# right-link registers on one leaf buffer stood 47.19 ps after the mean at
# SS, against 47.15 ps. The leaf buffer of the latest such register takes
# the SLVT flavour, one at a time, until every one lies within the limit
# less a margin, or no leaf is left to swap.
set port_registers {}
set clk_outputs [get_ports -filter "direction == output" {ing_ready eyl_* eyr_*}]
set clk_inputs [get_ports -filter "direction == input" {ing_* eyl_* eyr_*}]
foreach start [get_fanin -to $clk_outputs -startpoints_only -only_cells] {
  if {[string match SDFH* [get_property $start ref_name]]} { lappend port_registers [get_full_name $start]/CLK }
}
foreach end [get_fanout -from $clk_inputs -endpoints_only -only_cells] {
  if {[string match SDFH* [get_property $end ref_name]]} { lappend port_registers [get_full_name $end]/CLK }
}
# Registers behind the ingress clock gates arrive later by the gate's delay,
# and are left out.
set port_registers [lmap pin [lsort -unique $port_registers] {
  if {![string match clknet_*clk_regs [get_full_name [get_nets -of_objects [get_pins $pin]]]]} continue
  set pin
}]
set port_skew_margin_ps 5
set port_skew_limit_ps [expr {0.05 * $clock_period_ps - $port_skew_margin_ps}]
set leaf_swaps 0
while {1} {
  set mean [mean_arrival $port_registers]
  set latest ""
  set latest_arrival 0
  foreach pin $port_registers {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  if {$latest_arrival - $mean <= $port_skew_limit_ps} break
  set leaf [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $latest]] -filter "direction == output"]]]
  set before [$leaf getMaster]
  swap_flavour $leaf SL
  if {[$leaf getMaster] eq $before} break
  puts $channel "\[\$block findInst [list [$leaf getName]]\] swapMaster \[\[ord::get_db\] findMaster [[$leaf getMaster] getName]\]"
  incr leaf_swaps
}
puts [format "eco: %d port registers, latest %.1f ps after their mean, limit %.1f ps, %d leaf buffers to SLVT" \
  [llength $port_registers] [expr {$latest_arrival - $mean}] $port_skew_limit_ps $leaf_swaps]
if {$leaf_swaps} { lappend swaps "$leaf_swaps leaf buffers to SLVT" }

close $channel
puts [format "eco: %s, interface registers now %.1f ps after the banks, setup %.1f ps, hold %.1f ps" \
  [expr {[llength $swaps] ? [join $swaps " and "] : "no swap"}] [gap] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
