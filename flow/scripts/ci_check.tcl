source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
set odb $build_dir/3_1_global_place.odb
if {[info exists ::env(CI_ODB)]} { set odb $::env(CI_ODB) }
set sdc flow/sdc/$design.sdc
if {[info exists ::env(CI_SDC)]} { set sdc $::env(CI_SDC) }
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
read_db $odb
set block [ord::get_db_block]
set failures 0

proc fail {item detail} {
  global failures
  incr failures
  puts "ci: FAIL $item: $detail"
}

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [utl::teeStringEnd]
if {$read_failed} {
  fail sdc/$mode "read_sdc stopped: $read_error"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    fail sdc/$mode $line
  }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift the paths from and to the registers behind the gates are listed as
# untimed. Those are counted and left to sign-off, which times them. Every
# other item fails.
proc gated_register {inst} {
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} { return 0 }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  return [expr {$driver ne "" && [string match ICGx* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

proc behind_gates {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [gated_register [get_cells -of_objects $pin]]} { return 1 }
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { return 0 }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {[get_ports -quiet [get_full_name $start]] ne ""} { return 0 }
    if {![gated_register [get_cells -of_objects $start]]} { return 0 }
  }
  return 1
}

set report [file rootname $odb].check_setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks > $report
set section ""
set untimed_behind_gates 0
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {$mode eq "shift" && [string match "*unconstrained endpoint*" $section] && [behind_gates $name]} {
    incr untimed_behind_gates
    continue
  }
  fail constrained/$mode "$section $name"
}
close $channel
if {$untimed_behind_gates} {
  puts "ci: note: $untimed_behind_gates endpoints behind clock gates are untimed in shift here"
}

# MACRO PLACEMENT
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail macro/$name "orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro/$name "placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro/$name "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macro/$name "off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro/[$first getName] "overlaps [$second getName]"
    }
  }
}

# SUPPLY PINS
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail supply/[$inst getName] "[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail supply/[$inst getName] "[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}

puts "ci: $mode mode, $supply_pins supply pins, [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
