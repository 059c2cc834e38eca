source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
read_db $build_dir/2_1_scan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the netlist after the scan swap: cells and SRAM at
# the target utilization. The height is fixed just over the SRAM, so the width
# follows from the area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set grid [expr {8 * $site_width}]    ;# 0.432 um, whole sites and whole M5 tracks
set core_width [expr {ceil($core_area / $core_height / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "floorplan: cells %.1f um2, SRAM %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] \
    [expr {$die_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM
# The SRAM stands against the east edge with its pins facing the logic. MX puts
# its clock, control and address pins at the inner (south) edge beside the pin
# registers and the arbiter, the write data in the lower half and the read data
# in the upper half.
set sram [$block findInst u_sram.u_ram]
set sram_master [$sram getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $units}]
set sram_x [expr {$die_width - $die_margin_x - $sram_width}]
if {$sram_orient in {MY R180}} {
  set sram_x $die_margin_x
}
place_macro -macro_name u_sram.u_ram -location [list $sram_x $die_margin_y] -orientation $sram_orient
$sram setPlacementStatus FIRM

# KEEP-OUT
# A placement blockage over the halo keeps even the global placer's cells away
# from the SRAM pins, whose hold buffers need the room.
set sram_box [$sram getBBox]
set halo_x [expr {round($sram_halo_x * $units)}]
set halo_y [expr {round($sram_halo_y * $units)}]
odb::dbBlockage_create $block [expr {[$sram_box xMin] - $halo_x}] [expr {[$sram_box yMin] - $halo_y}] \
  [expr {[$sram_box xMax] + $halo_x}] [expr {[$sram_box yMax] + $halo_y}]

# TAPS
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# PINS
# Pins go on the edge beside the logic, never under the SRAM. The inner
# (south) edge takes the inner port toward the west, then clock, reset, scan,
# grants, epoch and free, then the write port toward the SRAM's write data.
# The outer (north) edge takes the outer port.
proc bus_pins {prefix width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "${prefix}\[$bit\]"
  }
  return $pins
}
set inner_port [concat pi_valid pi_end pi_rsvd [bus_pins pi_data 128]]
set control {clk rst_n scan_en scan_in scan_out po_grant pi_grant
  ep_release[0] ep_release[1] ep_release[2] ep_error fr_valid}
set write_port [concat wr_valid wr_end wr_rsvd [bus_pins wr_epoch 3] [bus_pins wr_data 128]]
set outer_port [concat po_valid po_end po_rsvd [bus_pins po_data 128]]

set logic_west 1.0
set logic_east [expr {$sram_x - $sram_halo_x}]
if {$sram_orient in {MY R180}} {
  set logic_west [expr {$sram_x + $sram_width + $sram_halo_x}]
  set logic_east [expr {$die_width - 1.0}]
}
set south_count [expr {[llength $inner_port] + [llength $control] + [llength $write_port]}]
set span [expr {$logic_east - $logic_west}]
set edge $logic_west
foreach group [list $inner_port $control $write_port] {
  set end [expr {$edge + $span * [llength $group] / $south_count}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $edge $end] -pin_names $group
  set_io_pin_constraint -group -order -pin_names $group
  set edge $end
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" $logic_west $logic_east] -pin_names $outer_port
set_io_pin_constraint -group -order -pin_names $outer_port
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_2_floorplan.odb
