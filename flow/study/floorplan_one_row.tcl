source flow/scripts/vma_settings.tcl
set arrangement one_row
if {[info exists ::env(ARRANGEMENT)]} { set arrangement $::env(ARRANGEMENT) }
set study_dir build/study
if {[info exists ::env(STUDY_DIR)]} { set study_dir $::env(STUDY_DIR) }
file mkdir $study_dir

kit_read_views $layout_vts $corners $macro_lefs macro_libs
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global units
  return [expr {$value / $units}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# TOP CELLS
set synth_cells 0
set synth_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr synth_cells
  set synth_area [expr {$synth_area + [master_area [$inst getMaster]]}]
}
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build_dir/2_1_scan.odb
set scan_cells 0
set scan_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr scan_cells
  set scan_area [expr {$scan_area + [master_area [$inst getMaster]]}]
}

# ARRANGEMENT
# two_rows repeats the top's floorplan. one_row puts the banks west to east as
# 0 4 1 5 2 6 3 7, so the two banks that share a return column stand side by
# side. In one_row every bank is R0 and faces one spine along the south side.
# In one_row_two_spines banks 4 to 7 are MX and face a second spine along the
# north side, so every return port faces its own eye's strip.
set bank_master [[ord::get_db] findMaster vma_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set pitch [expr {$bank_width + $bank_channel}]
set bank_x [expr {$die_margin + $west_column}]
set placements {}
switch $arrangement {
  two_rows {
    set columns 4
    set south_y [expr {$die_margin + $strip_height}]
    set north_y [expr {$south_y + $bank_height + $spine_height}]
    set die_height [expr {$north_y + $bank_height + $strip_height + $die_margin}]
    foreach row [list [list $north_banks $north_y R0] [list $south_banks $south_y MX]] {
      lassign $row names y orient
      set column 0
      foreach name $names {
        lappend placements [list $name [expr {$bank_x + $column * $pitch}] $y $orient]
        incr column
      }
    }
    set spines [list [list [expr {$south_y + $bank_height}] $north_y]]
    set left_strip [list [expr {$north_y + $bank_height}] [expr {$die_height - $die_margin}]]
    set right_strip [list $die_margin $south_y]
  }
  one_row - one_row_two_spines {
    set columns 8
    set row_y [expr {$die_margin + $strip_height + $spine_height}]
    set north_spine [expr {$arrangement eq "one_row_two_spines" ? $spine_height : 0}]
    set die_height [expr {$row_y + $bank_height + $north_spine + $strip_height + $die_margin}]
    set column 0
    foreach bank {0 4 1 5 2 6 3 7} {
      set orient [expr {$bank >= 4 && $north_spine > 0 ? "MX" : "R0"}]
      lappend placements [list u_bank$bank [expr {$bank_x + $column * $pitch}] $row_y $orient]
      incr column
    }
    set spines [list [list [expr {$die_margin + $strip_height}] $row_y]]
    if {$north_spine > 0} {
      lappend spines [list [expr {$row_y + $bank_height}] [expr {$row_y + $bank_height + $north_spine}]]
    }
    set left_strip [list [expr {$die_height - $die_margin - $strip_height}] [expr {$die_height - $die_margin}]]
    set right_strip [list $die_margin [expr {$die_margin + $strip_height}]]
  }
  default { error "unknown arrangement $arrangement" }
}

# OUTLINE
# Same rules as the top's floorplan: the core width rounds up to the site, and
# the heights are whole rows.
set row_width [expr {$columns * $bank_width + ($columns - 1) * $bank_channel}]
set core_width [expr {ceil(($bank_x + $row_width - $die_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
foreach placement $placements {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# PINS
# The west edge keeps the top's order from south to north (clocks level with
# the spine, then ingress, registers and scan), and each eye's link leaves from
# the middle third of its own edge. A one-row die has no room below the south
# spine, so ingress, registers and scan stack above the clocks.
proc pins_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
set spine_middle [expr {([lindex $spines 0 0] + [lindex $spines 0 1]) / 2}]
set west_clock [list clk clk_reg rst_n reg_rst_n]
set west_ingress [pins_matching ing_*]
set west_registers [pins_matching axi_*]
set west_scan [pins_matching scan_*]
proc west_region {low high} {
  return [format "left:%.3f-%.3f" $low $high]
}
set_io_pin_constraint -region [west_region [expr {$spine_middle - 2}] [expr {$spine_middle + 2}]] -pin_names $west_clock
if {$arrangement eq "two_rows"} {
  set_io_pin_constraint -region [west_region [expr {$spine_middle - 40}] [expr {$spine_middle - 3}]] \
    -pin_names $west_ingress
  set_io_pin_constraint -region [west_region [expr {$spine_middle + 3}] [expr {$spine_middle + 40}]] \
    -pin_names $west_registers
  set_io_pin_constraint -region [west_region [expr {$die_margin + 2}] [expr {$spine_middle - 42}]] \
    -pin_names $west_scan
} else {
  set_io_pin_constraint -region [west_region [expr {$spine_middle + 3}] [expr {$spine_middle + 40}]] \
    -pin_names $west_ingress
  set_io_pin_constraint -region [west_region [expr {$spine_middle + 43}] [expr {$spine_middle + 80}]] \
    -pin_names $west_registers
  set_io_pin_constraint -region [west_region [expr {$spine_middle + 83}] [expr {$die_height - $die_margin - 2}]] \
    -pin_names $west_scan
}
set third [expr {$die_width / 3}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $third [expr {2 * $third}]] -pin_names [pins_matching eyl_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $third [expr {2 * $third}]] -pin_names [pins_matching eyr_*]
foreach group [list $west_ingress $west_registers [pins_matching eyl_*] [pins_matching eyr_*]] {
  set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks
write_db $study_dir/$arrangement.odb

# FIGURES
# Everything below is read back from the floorplan just written. Distances are
# Manhattan between pin centroids and assumed register sites, so they ignore
# detours around the banks. The banks have no obstruction above M5, so the
# top's M6 and M7 can cross them.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "study %s: die %.3f x %.3f um, aspect %.2f : 1, %.0f%% from 2 : 1, die area %.0f um2" \
  $arrangement [um [$die dx]] [um [$die dy]] $aspect [expr {100 * abs($aspect / 2.0 - 1)}] $die_area]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set channels {}
foreach first $banks {
  set a [$first getBBox]
  set nearest ""
  foreach second $banks {
    set b [$second getBBox]
    if {[$b yMin] < [$a yMax] && [$a yMin] < [$b yMax] && [$b xMin] >= [$a xMax]} {
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
  }
  if {$nearest ne ""} { lappend channels $nearest }
}
puts [format "study %s: %d channels between neighbouring banks, %.3f to %.3f um" $arrangement [llength $channels] \
  [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]

# Room for the top's cells: the core less each bank with its halo.
set bank_room [expr {[llength $banks] * ($bank_width + 2 * $bank_halo) * ($bank_height + 2 * $bank_halo)}]
set free_area [expr {$core_area - $bank_room}]
puts [format "study %s: core %.0f um2, %.0f um2 outside the banks and halos" $arrangement $core_area $free_area]
puts [format "study %s: top cells from synthesis %d, %.1f um2 (%.1f%% of that room), after the scan swap %d, %.1f um2 (%.1f%%)" \
  $arrangement $synth_cells $synth_area [expr {100 * $synth_area / $free_area}] $scan_cells $scan_area \
  [expr {100 * $scan_area / $free_area}]]

# Centroid of the bank pins whose names match a pattern, and their number.
proc pin_group {bank pattern} {
  set xs {}
  set ys {}
  foreach iterm [$bank getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list $x $y [llength $xs]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# WRITE BROADCAST
# The west-end register stands at the west column's edge level with the first
# spine, and the mid-spine register halfway along the row, between the spines
# when there are two.
set row_west $bank_x
set row_east [expr {$bank_x + $row_width}]
set row_middle [expr {($row_west + $row_east) / 2}]
if {[llength $spines] == 1} {
  set middle_y $spine_middle
} else {
  set middle_y [expr {([lindex $spines 0 0] + [lindex $spines 1 1]) / 2}]
}
set west_end [list $row_west $spine_middle]
set mid_spine [list $row_middle $middle_y]
set farthest 0.0
foreach bank $banks {
  set farthest [expr {max($farthest, [distance $mid_spine [pin_group $bank {^wr_}]])}]
}
# Two spines are joined across the row in the middle channel.
set spine_length [expr {[llength $spines] * $row_width + ([llength $spines] - 1) * $bank_height}]
puts [format "study %s: spine %.1f um in %d band(s), west end to mid spine %.1f um, mid spine to the farthest write pins %.1f um" \
  $arrangement $spine_length [llength $spines] [distance $west_end $mid_spine] $farthest]

# CLOCK TRUNK
# From the west port, level with the first spine, to each bank's clock pin.
set clock_port [list 0 $spine_middle]
set farthest 0.0
foreach bank $banks {
  set farthest [expr {max($farthest, [distance $clock_port [pin_group $bank {^clk$}]])}]
}
puts [format "study %s: clock port to the farthest bank clock pin %.1f um" $arrangement $farthest]

# RETURN TREES
# Column c of each eye takes banks c and c + 4, and its register
# stands in the eye's strip midway between them. The centre register stands
# midway between the columns, and the link register at the middle of the edge.
# A return port crosses the row when a row of banks stands between its pins
# and its eye's strip.
set rows [lsort -unique [lmap bank $banks {
  set box [$bank getBBox]
  list [um [$box yMin]] [um [$box yMax]]
}]]
foreach eye {left right} strip [list $left_strip $right_strip] strip_side {north south} {
  set strip_y [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}]
  set crossing_ports 0
  set crossing_bits 0
  set column_hop 0.0
  set column_sites {}
  for {set c 0} {$c < 4} {incr c} {
    set sources {}
    foreach bank [list $c [expr {$c + 4}]] {
      set outer [expr {($bank < 4) == ($eye eq "left")}]
      set port [expr {$outer ? "po" : "pi"}]
      set group [pin_group [$block findInst u_bank$bank] "^${port}_(data|valid|end|rsvd)"]
      set low [expr {min([lindex $group 1], $strip_y)}]
      set high [expr {max([lindex $group 1], $strip_y)}]
      set crosses 0
      foreach row $rows {
        lassign $row bottom top
        if {$bottom >= $low - 1.0 && $top <= $high + 1.0} { set crosses 1 }
      }
      if {$crosses} {
        incr crossing_ports
        incr crossing_bits [lindex $group 2]
      }
      lappend sources $group
    }
    set site [list [expr {([lindex $sources 0 0] + [lindex $sources 1 0]) / 2}] $strip_y]
    foreach source $sources {
      set column_hop [expr {max($column_hop, [distance $source $site])}]
    }
    lappend column_sites $site
  }
  set xs {}
  foreach site $column_sites { lappend xs [lindex $site 0] }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $strip_y]
  set centre_hop 0.0
  foreach site $column_sites {
    set centre_hop [expr {max($centre_hop, [distance $site $centre])}]
  }
  set link_hop [expr {abs([lindex $centre 0] - [um [$die dx]] / 2)}]
  puts [format "study %s: %s eye, %d ports (%d bits) cross the bank row to the %s strip, bank to column %.1f um, column to centre %.1f um, centre to link %.1f um" \
    $arrangement $eye $crossing_ports $crossing_bits $strip_side $column_hop $centre_hop $link_hop]
}
