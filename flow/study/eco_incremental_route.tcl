set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $build_dir/eco_4_global_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
set units [$block getDbUnitsPerMicron]

# Clears the wires of every net on the cells near one cell.
proc clear_around {block inst units} {
  set box [$inst getBBox]
  set margin [expr {2 * $units}]
  set cleared 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin} continue
    if {[$obox yMax] < [$box yMin] - $margin || [$obox yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
    }
  }
  return $cleared
}

# ROUTE WITH THE FROZEN WIRES KEPT
# When the router stops on a pin without an access point, every net on the
# cells within 2 um of that pin loses its wires, and the route starts again.
# INCR_LOG names this session's log, where the router names the pin.
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr kept }
}
puts "incr: $kept nets keep their wires at the start"
set start [clock seconds]
for {set round 1} {$round <= 8} {incr round} {
  set failed [catch {detailed_route -output_drc $report_dir/incr_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  puts "incr: round $round failed=$failed after [expr {[clock seconds] - $start}] s: $message"
  if {!$failed} break
  if {$message ne "DRT-1231"} break
  set channel [open $::env(INCR_LOG)]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  foreach line $lines {
    regexp {DRT-1231\] Pin (\S+) does not} $line -> pin
  }
  if {$pin eq ""} { puts "incr: no pin in the log"; break }
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { puts "incr: no instance for $pin"; break }
  puts "incr: cleared [clear_around $block $inst $units] nets around [$inst getName]"
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr kept }
}
puts "incr: $kept nets with wires at the end"
write_db $build_dir/incr_5_route.odb
