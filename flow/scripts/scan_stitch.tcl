source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $build_dir/3_4_placed.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Flops are grouped by the clock net that they are on, the free clock or one
# of the clock gates, so that the chain crosses between the branches of the
# tree only once for each gate. Every crossing costs hold buffers in shift.
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
}
if {![dict size $groups]} {
  error "no scan flops in $design"
}

# ORDER BY LOCATION
# Within a group the chain runs in bands up the west half of its flops and
# back down the east half, so that it starts and ends at the group's south
# side. Even bands run east to west and odd bands west to east, which with an
# even band count joins the halves in the middle. Groups follow each other
# from west to east.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $scan_bands}]

proc serpentine {flops bands band_height bottom} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set halves {west {} east {}}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
    dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list $inst $x $band]
  }
  set order {}
  foreach side {west east} {
    set members [dict get $halves $side]
    set band_order [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    foreach band [lsort -integer $band_order -unique [lmap member $members {lindex $member 2}]] {
      set row [lsearch -all -inline -index 2 -integer $members $band]
      set direction [expr {$band % 2 ? "-increasing" : "-decreasing"}]
      foreach member [lsort -integer $direction -index 1 $row] {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

set centres {}
dict for {net flops} $groups {
  set xs [lmap flop $flops {lindex $flop 1}]
  lappend centres [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set order {}
foreach centre [lsort -real -index 1 $centres] {
  set net [lindex $centre 0]
  set flops [dict get $groups $net]
  lappend order {*}[serpentine $flops $scan_bands $band_height [$core yMin]]
  puts "scan: [llength $flops] flops on $net"
}

# SCAN INPUT BUFFER
# scan_in has no load in the netlist, so it gets its port buffer here.
set scan_in [$block findBTerm scan_in]
set scan_in_net [$scan_in getNet]
set buffer_master [[ord::get_db] findMaster [lindex $min_buffer 0]]
set scan_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer]
set pin_box [$scan_in getBBox]
$scan_buffer setLocation [$pin_box xMin] [expr {[$core yMin] + 1}]
$scan_buffer setPlacementStatus PLACED
[$scan_buffer findITerm [lindex $min_buffer 1]] connect $scan_in_net
set chain_net [odb::dbNet_create $block scan_in_buffered]
[$scan_buffer findITerm [lindex $min_buffer 2]] connect $chain_net

# STITCHING
foreach flop $order {
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}

# SCAN OUTPUT
# The port buffer of scan_out was fed by a tie cell until now.
set scan_out_net [[$block findBTerm scan_out] getNet]
set out_buffer ""
foreach iterm [$scan_out_net getITerms] {
  if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
}
if {$out_buffer eq ""} {
  error "scan_out has no port buffer"
}
set out_input [$out_buffer findITerm [lindex $min_buffer 1]]
$out_input disconnect
$out_input connect $chain_net
puts "scan: [llength $order] flops stitched in [dict size $groups] groups, scan_in to scan_out"

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/4_1_stitch.odb

stage_summary 4_1_stitch
