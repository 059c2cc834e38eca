set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/$::env(LEVEL)_back_end_settings.tcl
open_stage $build_dir/eco_4_global_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# NEW CELLS
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db build/vma_bank/final.odb
set frozen_insts {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  dict set frozen_insts [$inst getName] 1
}
odb::dbDatabase_destroy $frozen_db

# Outlines of the new cells, in bins of 1 um.
set bin 1000
set new_cells {}
set new_cell_count 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} continue
  incr new_cell_count
  set box [$inst getBBox]
  for {set bin_x [expr {[$box xMin] / $bin}]} {$bin_x <= [$box xMax] / $bin} {incr bin_x} {
    for {set bin_y [expr {[$box yMin] / $bin}]} {$bin_y <= [$box yMax] / $bin} {incr bin_y} {
      dict lappend new_cells $bin_x,$bin_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Layer and box of every wire and via of a net. A via counts on its bottom layer.
proc wire_shapes {net} {
  set shapes {}
  set path_itr [odb::dbWirePathItr]
  $path_itr begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$path_itr getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# M2 pin shapes of a net's cells in block coordinates.
proc m2_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M2"} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {[$inst getOrient] in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend pins [list [expr {$x0 + $inst_x}] [expr {$y0 + $inst_y}] [expr {$x1 + $inst_x}] [expr {$y1 + $inst_y}]]
      }
    }
  }
  return $pins
}

# SIGNAL WIRES
# The frozen wires stay, except where a new cell now stands under them. The
# new cells' M1 pins need V1 and M2 above them, and the flops' M2 pins and
# obstructions short with any M2 wire across them. The router leaves every
# net that has wires alone in its first passes, so with those wires kept the
# route stalled at some 3,000 violations around the new cells.
#
# A frozen M2 wire that ends on an M2 pin exactly at a global route cell
# boundary goes too. The router puts that pin in the cell on one side, finds
# all of the pin's access points on the other side, and stops with DRT-1231.
set grid_x {}
foreach x [[$block getGCellGrid] getGridX] {
  dict set grid_x $x 1
}
set kept {}
set under_new_cells 0
set at_boundary 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set shapes [wire_shapes $net]
  set clear 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {M1 M2}} continue
    for {set bin_x [expr {$x0 / $bin}]} {$bin_x <= $x1 / $bin} {incr bin_x} {
      for {set bin_y [expr {$y0 / $bin}]} {$bin_y <= $y1 / $bin} {incr bin_y} {
        if {![dict exists $new_cells $bin_x,$bin_y]} continue
        foreach box [dict get $new_cells $bin_x,$bin_y] {
          lassign $box cell_x0 cell_y0 cell_x1 cell_y1
          if {$x1 > $cell_x0 && $x0 < $cell_x1 && $y1 > $cell_y0 && $y0 < $cell_y1} { set clear 1 }
        }
      }
    }
  }
  if {$clear} {
    incr under_new_cells
  } else {
    foreach pin [m2_pins $net] {
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne "M2" || $y1 <= $pin_y0 || $y0 >= $pin_y1} continue
        foreach x [list $x0 $x1] {
          if {[dict exists $grid_x $x] && $x > $pin_x0 && $x < $pin_x1} { set clear 1 }
        }
      }
    }
    if {$clear} {
      incr at_boundary
      puts "route: [$net getName] ends on a pin at a global route cell boundary"
    }
  }
  if {$clear} {
    odb::dbWire_destroy [$net getWire]
  } else {
    dict set kept [$net getName] $shapes
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "route: $new_cell_count new cells, wires of $under_new_cells nets under them and $at_boundary at a cell boundary cleared"
puts "route: $unrouted nets to route, [dict size $kept] keep their wires"

# DETAILED ROUTE
# With wires in the design the router runs its first three passes on the nets
# without wires alone, and later passes may move kept wires near a violation.
detailed_route -output_drc $report_dir/eco_5_route_drc.rpt -output_maze $build_dir/logs/eco_5_maze.log \
  -drc_report_iter_step 5 -verbose 1

set moved 0
dict for {name shapes} $kept {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [lsort [wire_shapes $net]] ne [lsort $shapes]} { incr moved }
}
puts "route: $moved kept nets moved by the router, [expr {$unrouted + $moved}] nets routed in all"

# The kit has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $report_dir/eco_5_antennas.rpt
write_db $build_dir/eco_5_route.odb
