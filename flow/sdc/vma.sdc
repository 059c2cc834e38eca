# MODE
# Sign-off names the mode. The flow runs with neither set, which times the
# functional clocks with scan_en left free so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
set period [expr {$shift ? 10000 : 943}]
create_clock -name clk -period $period [get_ports clk]

# REGISTER CLOCK
# clk_reg is clk divided by two outside the block and enters on its own port,
# in phase with every second edge of clk. In shift both run at the shift period.
set reg_period [expr {$shift ? 10000 : 1886}]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by [expr {$shift ? 1 : 2}] \
  [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]
# The edges of clk_reg arrive within 30 ps of those of clk at the ports. The
# window is added to the uncertainty of the paths between the two clocks,
# because a source latency on a generated clock would replace its measured one.
foreach {from to} {clk clk_reg clk_reg clk} {
  set_clock_uncertainty -setup [expr {28 + 30}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + 30}] -from [get_clocks $from] -to [get_clocks $to]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BANK VIEWS
# A bank's timing view holds only the late clock-to-output delay, taken with
# the cells' largest pin capacitances. The early delay of the same outputs is
# up to 7.7% shorter at SS and 6.2% at FF (flow/study/view_spread.tcl), so the
# banks' own arcs take 0.95 of the smaller ratio as their early derate and
# hold at their outputs reads as it does in flat timing. A flat netlist has no
# leaf bank, and keeps the design's derate inside the banks.
set_timing_derate -early -cell_delay 0.87 [get_cells -quiet -filter "is_hierarchical == 0" u_bank*]

# SCAN ENABLE
# Shift holds scan_en high, which also opens every clock gate through its SE pin.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# Functional mode holds scan_en low, so the scan inputs of the flops are never selected.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# RESERVED BANK OUTPUTS
# The bank ties po_rsvd and pi_rsvd low until the late kill drives them, and
# its timing view has no arc to them, so the top holds them at 0.
set_case_analysis 0 [get_pins {u_bank*/po_rsvd u_bank*/pi_rsvd}]

# DRIVERS AND LOADS
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival clk_reg]

# In shift every port keeps 40% of the period, the scan budget. The
# functional budgets below apply in the other modes.
set shift_budget [expr {0.4 * $period}]
proc budget {functional} {
  global shift shift_budget
  return [expr {$shift ? $shift_budget : $functional}]
}

# INGRESS
set ingress_in [get_ports {ing_valid ing_data[*] ing_rsvd}]
set_input_delay {*}$core -max [budget 425] $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max [budget 425] [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# EYE LINKS
set link_in [get_ports {eyl_credit eyl_bar eyr_credit eyr_bar}]
set link_out [get_ports {eyl_valid eyl_last eyl_data[*] eyl_rsvd eyl_link_ready
  eyr_valid eyr_last eyr_data[*] eyr_rsvd eyr_link_ready}]
set_input_delay {*}$core -max [budget 520] $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max [budget 520] $link_out
set_output_delay {*}$core -min 0 $link_out

# AXI4-LITE
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$registers -max [budget 755] $axi_in
set_input_delay {*}$registers -min 0 $axi_in
set_output_delay {*}$registers -max [budget 755] $axi_out
set_output_delay {*}$registers -min 0 $axi_out

# SCAN
# The chains keep 40% of the period at each end in every mode, which leaves
# the functional mode a timed path as well.
set_input_delay {*}$core -max $shift_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_en switches only between shift and capture, at the pace of the 10 ns
# shift clock, so the flow gives its tree ten functional periods. Sign-off
# holds it constant in both modes.
if {$mode eq "flow"} {
  set_max_delay [expr {10 * $period}] -from [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous at the port and pass a two-register
# synchronizer on their own clock. The path to the first stage is bounded by
# one period of that clock and has no hold check, since the synchronizer
# absorbs any arrival. The same two commands cover the paths from reg_rst_n
# through the gates to axi_bvalid and axi_rvalid. These outputs change on such
# a path only as the reset is asserted, asynchronously, and their registers are
# already clear when it is released, since it lasts at least 6 clk_reg cycles.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
