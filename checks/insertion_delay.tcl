source checks/flat_load.tcl

# SINKS
# Every flop and SRAM clock pin. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin
}
set expected [llength [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF* || ref_name == fakeram_256x128"]]
puts "insertion: [llength $sinks] sinks, $expected flops and SRAMs in the netlists"

# LATE ARRIVAL OF THE RISING EDGE
# Arrivals are read from the timer's paths, which the first slack query builds.
sta::worst_slack_cmd max
set limit(clk) $::env(CLK_LIMIT_PS)
set limit(clk_reg) $::env(CLK_REG_LIMIT_PS)
set unclocked {}
foreach clock {clk clk_reg} {
  set count($clock) 0
  set worst($clock) -1e30
  set worst_pin($clock) ""
  set over($clock) 0
}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
    set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} { dict set found $clock $latency }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock latency} $found {
    incr count($clock)
    if {$latency > $worst($clock)} {
      set worst($clock) $latency
      set worst_pin($clock) [get_full_name $pin]
    }
    if {$latency > $limit($clock)} { incr over($clock) }
  }
}
foreach clock {clk clk_reg} {
  if {!$count($clock)} {
    puts "insertion: $clock 0 sinks, latest none ps at none, limit $limit($clock) ps, 0 over"
    continue
  }
  puts [format "insertion: %s %d sinks, latest %.1f ps at %s, limit %s ps, %d over" \
    $clock $count($clock) $worst($clock) $worst_pin($clock) $limit($clock) $over($clock)]
}
puts "insertion: [llength $unclocked] sinks without arrival [lrange $unclocked 0 4]"
