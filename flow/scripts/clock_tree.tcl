source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $build_dir/4_1_stitch.odb
set block [ord::get_db_block]

# SRAM CLOCK PIN
# The tree builder puts a macro on a tree of its own, which clocks it well
# apart from the registers. The SRAM's clock pin is taken off the net for the
# build and hung on the register tree after it.
set sram [$block findInst $sram_instance]
set sram_clock [$sram findITerm clk]
set root_net [$sram_clock getNet]
$sram_clock disconnect

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# SRAM ON THE REGISTER TREE
# The SRAM gets a buffer of its own on the free register tree, fed from the
# branch one level above the leaf nearest its clock pin. It is so clocked a
# little ahead of the registers, which eases the 50 ps hold of its inputs and
# its read path, and adds no load to their leaf. A leaf behind a clock gate
# would stop the SRAM whenever the gate is closed.
proc free_tree {buffer} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  }
  return 0
}

lassign [$sram_clock getAvgXY] found pin_x pin_y
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaves [$iterm getInst] 1 }
  }
}
set nearest ""
set best 0
foreach driver [dict keys $leaves] {
  if {![string match BUF* [[$driver getMaster] getName]] || ![free_tree $driver]} continue
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $driver
    set best $distance
  }
}
if {$nearest eq ""} {
  error "no leaf buffer of the free register tree found for the SRAM"
}
set branch ""
foreach iterm [[[$nearest findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
}
if {$branch eq "" || ![string match BUF* [[$branch getMaster] getName]]} {
  error "the leaf [$nearest getName] has no branch buffer above it"
}
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] sram_clock_leaf]
$leaf setLocation [expr {round($pin_x - 2.5 * $sram_halo_x * [$block getDbUnitsPerMicron])}] $pin_y
$leaf setPlacementStatus PLACED
[$leaf findITerm A] connect [[$branch findITerm A] getNet]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$leaf findITerm Y] connect $sram_net
$sram_clock connect $sram_net
puts "clock: SRAM clock from sram_clock_leaf, fed beside [$branch getName] above [$nearest getName]"
detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/4_2_clock_tree.odb

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew > $report_dir/4_2_clock_skew.rpt
report_clock_latency > $report_dir/4_2_clock_latency.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_2_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_2_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_2_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
stage_summary 4_2_clock_tree
