set top_odb $::env(TOP_ODB)
set bank_odb $::env(BANK_ODB)
set scan_odb $::env(SCAN_ODB)
foreach file [list $top_odb $bank_odb $scan_odb] {
  if {![file readable $file]} { error "missing $file" }
}
set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts "floorplan_figures: [expr {$ok ? "PASS" : "FAIL"}] $item $detail"
}

# TARGETS
# Channels and aspect are the specification's. The utilization is the
# floorplan's starting figure, and the outline rounds the core width up to a
# whole grid step, which takes at most one point off it.
set maximum_channel 12.0
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 2.0
set aspect_tolerance 0.10

# STARTING UTILIZATION
# Cells of the netlist after the scan swap, SRAM included, over the bank's core.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_odb
set scan_block [[$scan_db getChip] getBlock]
set units [expr {double([$scan_block getDbUnitsPerMicron])}]
set area 0.0
set cells 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  incr cells
}
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_odb
set bank_core [[[$bank_db getChip] getBlock] getCoreArea]
set core_area [expr {[$bank_core dx] * [$bank_core dy] / $units / $units}]
set utilization [expr {100.0 * $area / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (%d cells, %.1f um2 over a core of %.1f um2), target %.0f%%" \
    $utilization $cells $area $core_area $target_utilization]

# CHANNELS
# The gap from each bank to its nearest neighbour east or north, beside it in
# the same row or above it in the same column.
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_odb
set top_block [[$top_db getChip] getBlock]
set banks {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "vma_bank"} { lappend banks $inst }
}
if {[llength $banks] != 8} { error "[llength $banks] banks in $top_odb, not 8" }
set widest 0.0
set widest_pair ""
set gaps 0
foreach first $banks {
  set a [$first getBBox]
  foreach direction {east north} {
    set nearest ""
    foreach second $banks {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {$direction eq "east" && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax] && [$b xMin] >= [$a xMax]} {
        set gap [expr {([$b xMin] - [$a xMax]) / $units}]
      } elseif {$direction eq "north" && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax] && [$b yMin] >= [$a yMax]} {
        set gap [expr {([$b yMin] - [$a yMax]) / $units}]
      } else {
        continue
      }
      if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap [$second getName]] }
    }
    if {$nearest eq ""} continue
    incr gaps
    lassign $nearest gap name
    puts [format "floorplan_figures: channel %s %s of %s %.3f um" $name $direction [$first getName] $gap]
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "[$first getName] and $name"
    }
  }
}
result [expr {$gaps > 0 && $widest <= $maximum_channel}] channels \
  [format "widest %.3f um between %s, %d channels, limit %.0f um" $widest $widest_pair $gaps $maximum_channel]

# DIE ASPECT
set die [$top_block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set off [expr {abs($aspect / $target_aspect - 1.0)}]
result [expr {$off <= $aspect_tolerance}] aspect [format "%.2f:1 (%.1f x %.1f um), %.0f%% from %.0f:1, limit %.0f%%" \
  $aspect [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] [expr {100 * $off}] $target_aspect [expr {100 * $aspect_tolerance}]]

puts "floorplan_figures: $failures failures"
