source flow/scripts/open.tcl
open_stage $build_dir/final.odb
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

proc location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Worst setup path at SS: slack, delay from the launching pin to the capturing
# pin and the Manhattan distance between them.
proc report_hop {hop path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  lassign [location $start] x0 y0
  lassign [location $end] x1 y1
  puts [format "hop %s: %s to %s, slack %.1f ps, delay %.1f ps over %.1f um" $hop [get_full_name $start] \
    [get_full_name $end] [get_property $path slack] \
    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# BROADCAST AND RETURN
for {set bank 0} {$bank < 8} {incr bank} {
  report_hop "spine to u_bank$bank" [lindex [find_timing_paths -to [get_pins u_bank$bank/wr_*] -corner ss] 0]
  report_hop "u_bank$bank to column" \
    [lindex [find_timing_paths -from [get_pins "u_bank$bank/po_* u_bank$bank/pi_*"] -corner ss] 0]
}
foreach eye {l r} {
  report_hop "column to centre, u_egress_$eye" [lindex [find_timing_paths -from [get_pins u_egress_$eye.column_*/CLK] \
    -to [get_cells u_egress_$eye.centre_*] -corner ss] 0]
}

# BANK CLOCK PINS
# Capture clock arrival at each bank's clock pin, read from the expanded report
# because the path objects do not carry the capture clock path.
set period [get_property [get_clocks clk] period]
foreach bank {0 3 4 7} {
  sta::redirect_string_begin
  report_checks -to [get_pins u_bank$bank/wr_valid] -corner ss -format full_clock_expanded
  set report [sta::redirect_string_end]
  if {![regexp -line "^\\s*\\S+\\s+(\\S+) \\^ u_bank$bank/clk \\(vma_bank\\)" $report -> time]} {
    error "no clock arrival at u_bank$bank/clk"
  }
  lassign [location [get_pins u_bank$bank/clk]] x y
  puts [format "clock u_bank%d/clk: %.1f ps after the capture edge at (%.1f, %.1f) um" $bank [expr {$time - $period}] $x $y]
}
