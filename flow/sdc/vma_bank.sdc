# MODE
# Sign-off names the mode. The flow runs with neither set, which times the
# functional clock with scan_en left free so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCK
set period [expr {$shift ? 10000 : 943}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SCAN ENABLE
# Shift holds scan_en high, which also opens every clock gate through its SE pin.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# Functional mode holds scan_en low, so the scan inputs of the flops are never selected.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, which write_timing_model
# would otherwise fold into every arc of the clock.
set inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]    ;# the spine wire up to the top's first buffer

# PORT BUDGETS
# Every port has a register at the pin. The top keeps 600 ps of each cycle for
# its own register and the spine, and the bank the rest. In shift every port
# keeps 40% of the period, as the scan ports do at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$shift ? 4000 : 600}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN ENABLE IN THE FLOW
# scan_en switches only between shift and capture, at the pace of the 10 ns
# shift clock, so the flow gives its tree ten functional periods. Sign-off
# holds it constant in both modes.
if {$mode eq "flow"} {
  set_max_delay [expr {10 * $period}] -from [get_ports scan_en]
}
