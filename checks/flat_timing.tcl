source checks/flat_load.tcl

set mode $::env(SIGNOFF_MODE)
set label "$mode/[string toupper $corner]"

# SHIFT THROUGH THE CLOCK GATES
# With scan_en held at 1 on its port, the value reaches every clock gate's SE
# pin, and OpenSTA then passes no clock edge through the gate, so every
# register behind it would go untimed. The shift session holds the scan
# flops' SE pins at 1 instead and leaves the gates' SE pins free, so the gates
# pass the clock as they do in functional mode.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# TIMED ENDPOINTS
# A flop counts as timed when its D or SI pin has a setup slack, and an SRAM
# when its address pins have one. Every flop and SRAM must be timed in both
# modes.
proc timed {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
set endpoints 0
set untimed {}
foreach flop $scan_flops {
  incr endpoints
  set found 0
  foreach pin [get_pins -of_objects $flop -filter "lib_pin_name == D || lib_pin_name == SI"] {
    if {[timed $pin]} { set found 1 }
  }
  if {!$found} { lappend untimed [get_full_name $flop] }
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  incr endpoints
  set found 0
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[timed $pin]} { set found 1 }
  }
  if {!$found} { lappend untimed [get_full_name $sram] }
}
puts "flat: $label endpoints [expr {$endpoints - [llength $untimed]}] of $endpoints flops and SRAMs timed, [llength $untimed] not"
foreach name [lrange $untimed 0 19] { puts "flat: untimed $name" }

# ANNOTATION
# Every driver with a load must carry extracted parasitics. Unread inputs
# (the low AXI address bits) have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set listing none
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ partially} $line]} {
    set listing partial
  } elseif {[regexp {Found \d+ unannotated} $line]} {
    set listing whole
  } elseif {$listing eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$listing eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
}
puts "flat: $label annotation [llength $missing] loaded drivers without parasitics, [llength $partial] partly annotated [lrange [concat $missing $partial] 0 4]"
foreach name $missing { puts "flat: unannotated $name" }
foreach name $partial { puts "flat: partly $name" }

# SLACK
set setup [sta::worst_slack_cmd max]
puts [format "flat: %s port budgets from the mean arrival, clk %.1f ps, clk_reg %.1f ps" $label \
  [mean_clock_arrival clk] [mean_clock_arrival clk_reg]]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e29 || $hold > 1e29} { error "no timed path in $label" }
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1
puts [format "flat: %s setup %.1f ps hold %.1f ps" $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
source checks/bank_pin_constants.tcl
