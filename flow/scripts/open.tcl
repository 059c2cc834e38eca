source flow/scripts/$::env(LEVEL)_settings.tcl

# Opens a checkpoint of this level with its views, constraints and parasitics estimate.
proc open_stage {odb} {
  global layout_vts corners macro_lefs platform_dir design signal_layers clock_layers dont_use_layout
  kit_read_views $layout_vts $corners $macro_lefs macro_libs
  read_db $odb
  read_sdc flow/sdc/$design.sdc
  source $platform_dir/setRC.tcl
  # The kit's clock wire estimate averages the thin layers. Clock nets are
  # routed on M5, so they take its resistance.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_layout
  # A fanout limit makes repair build trees for scan_en and the resets
  # instead of strings of slew buffers.
  set_max_fanout 24 [current_design]
}

# Writes the stage's figures: setup and hold slack in ps over all corners, TNS,
# standard cells and their area, utilization of the core and the wire length
# by net bounding boxes.
proc stage_summary {stage} {
  global build_dir
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set hpwl 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] > 1} {
      set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  file mkdir $build_dir/reports
  set channel [open $build_dir/reports/$stage.summary w]
  puts $channel [format "stage %s setup_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f utilization_pct %.1f hpwl_um %.0f" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$hpwl / $units}]]
  close $channel
}
