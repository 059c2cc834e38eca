source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
set odb $build_dir/3_4_placed.odb
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) }
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts "floorplan: [expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

proc um {value} {
  global units
  return [expr {$value / $units}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Side of the die that a placed pin lies on, or "none".
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

# TARGETS
# The floorplan's targets, held here apart from the flow's settings.
if {$design eq "vma_bank"} {
  set target_utilization 0.53
  set eco_cells 1000
  set top_signal_layer M5
  set top_supply_layer M5
  set supply_pin_layer M5
  set pin_sides {po_grant south po_* north * south}
  set minimum_halo 2.0
} else {
  set top_signal_layer M7
  set top_supply_layer M9
  set supply_pin_layer ""
  set pin_sides {ing_* west axi_* west clk west clk_reg west rst_n west reg_rst_n west scan_* west
    eyl_* north eyr_* south}
  set middle_third {eyl_* eyr_*}
  set maximum_channel 12.0
}

# UTILIZATION
# The starting figure counts the cells of the netlist after the scan swap and
# the SRAM over the core, as the floorplan sized it.
if {[info exists target_utilization]} {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $build_dir/2_1_scan.odb
  set scan_area 0.0
  set logic_area 0.0
  set logic_cells 0
  foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set scan_area [expr {$scan_area + [area_um2 $master]}]
    if {![$master isBlock]} {
      set logic_area [expr {$logic_area + [area_um2 $master]}]
      incr logic_cells
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {$scan_area / $core_area}]
  result [expr {abs($utilization - $target_utilization) < 1e-6}] utilization/setting $utilization
  result [expr {abs($start - $target_utilization) <= 0.01}] utilization/start [format \
    "%.1f%% of %.1f um2, %d cells after the scan swap and the SRAM" [expr {100 * $start}] $core_area $logic_cells]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_um2 [$inst getMaster]]}]
  }
  set needed [expr {$eco_cells * $logic_area / $logic_cells}]
  result [expr {$core_area - $used >= $needed}] utilization/eco_room [format \
    "%.0f um2 free after placement, %d cells of the netlist's mean size take %.0f" \
    [expr {$core_area - $used}] $eco_cells $needed]
}

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] > 0}] macros/count [llength $macros]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$design eq "vma_bank"} {
    result [expr {$orient in {R0 R180 MX MY} && $orient eq $sram_orient}] orientation/$name \
      "$orient, the setting is $sram_orient"
    set pins_west [expr {$orient in {R0 MX}}]
    set gap [expr {$pins_west ? [um [expr {[$die xMax] - [$box xMax]}]] : [um [expr {[$box xMin] - [$die xMin]}]]}]
    result [expr {$gap <= $die_margin_x + 0.01}] edge/$name [format \
      "its back is %.2f um from the %s edge, with the pins facing the logic" $gap [expr {$pins_west ? "east" : "west"}]]
    result [expr {$sram_halo_x >= $minimum_halo}] halo/setting "$sram_halo_x um beside the SRAM pins"
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - round($sram_halo_x * $units)}] [expr {[$box yMin] - round($sram_halo_y * $units)}] \
      [expr {[$box xMax] + round($sram_halo_x * $units)}] [expr {[$box yMax] + round($sram_halo_y * $units)}]
  } else {
    set row [expr {[$box yMin] >= ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    set wanted [expr {$row eq "north" ? "R0" : "MX"}]
    result [expr {$orient eq $wanted}] orientation/$name "$orient in the $row row"
    set halo [expr {round($bank_halo * $units)}]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlaps [$inst getBBox] $keep_out]} { lappend inside [$inst getName] }
  }
  result [expr {![llength $inside]}] keep_out/$name "[llength $inside] cells inside the keep-out [lrange $inside 0 4]"
}

# CHANNELS
if {[info exists maximum_channel]} {
  set widest 0.0
  foreach first $macros {
    set a [$first getBBox]
    set nearest ""
    foreach second $macros {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {[$b yMin] < [$a yMax] && [$a yMin] < [$b yMax] && [$b xMin] >= [$a xMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
      } elseif {[$b xMin] < [$a xMax] && [$a xMin] < [$b xMax] && [$b yMin] >= [$a yMax]} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
      } else {
        continue
      }
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    if {$nearest ne "" && $nearest > $widest} { set widest $nearest }
  }
  result [expr {$widest <= $maximum_channel}] channels/width [format "widest %.2f um" $widest]
  puts [format "floorplan: NOTE aspect %.2f : 1 (%.1f x %.1f um)" \
    [expr {double([$die dx]) / [$die dy]}] [um [$die dx]] [um [$die dy]]]
}

# PINS
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $bterm]
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} break
  }
  if {$side ne $wanted} { lappend wrong "$name ($side, not $wanted)" }
}
result [expr {![llength $unplaced]}] pins/placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {![llength $wrong]}] pins/sides "[llength $wrong] on the wrong side [lrange $wrong 0 4]"
if {[info exists middle_third]} {
  set off {}
  foreach bterm [$block getBTerms] {
    foreach pattern $middle_third {
      if {![string match $pattern [$bterm getName]]} continue
      set x [expr {([[$bterm getBBox] xMin] - [$die xMin]) / double([$die dx])}]
      if {$x < 1.0 / 3 || $x > 2.0 / 3} { lappend off [$bterm getName] }
    }
  }
  result [expr {![llength $off]}] pins/middle "[llength $off] eye pins outside the middle third [lrange $off 0 4]"
}

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICGx* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } else {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] scan/flops "[llength $scan_flops] scan flops, [llength $plain] others [lrange $plain 0 4]"

# Port that a net comes from through buffers, or "".
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set enable_off 0
set self_loops 0
foreach flop $scan_flops {
  set enable [[$flop findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} { incr enable_off }
  set scan_input [[$flop findITerm SI] getNet]
  if {$scan_input ne "NULL" && $scan_input eq [[$flop findITerm QN] getNet]} { incr self_loops }
}
result [expr {$enable_off == 0}] scan/enable "$enable_off scan flops whose SE is not on scan_en"
if {$self_loops && !$scan_chains_stitched} {
  puts "floorplan: NOTE scan/chains: not stitched yet, $self_loops scan flops take their own QN"
} elseif {$self_loops} {
  result 0 scan/chains "$self_loops scan flops still take their own QN"
} else {
  result 1 scan/chains "no scan flop takes its own QN"
}

# ROUTING LAYERS
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
result [expr {$signal_top eq $top_signal_layer}] layers/signal "$signal_layers, the target ends at $top_signal_layer"
result [expr {[level $clock_top] <= [level $top_signal_layer]}] layers/clock $clock_layers
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      set limit [expr {$supply ? $top_supply_layer : $top_signal_layer}]
      if {[level $layer] > [level $limit]} { lappend above "[$bterm getName] on $layer" }
      if {$supply && $supply_pin_layer ne "" && $layer ne $supply_pin_layer} { lappend above "[$bterm getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $top_supply_layer]} {
        lappend above "[$net getName] grid on [$layer getName]"
      }
    }
  }
}
result [expr {![llength [lsort -unique $above]]}] layers/pins_and_grid "[llength [lsort -unique $above]] shapes above their layer [lrange [lsort -unique $above] 0 4]"

puts "floorplan: $design, $failures failures"
if {$failures} { exit 1 }
