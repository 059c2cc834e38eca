source flow/sdc/vma.sdc

# Deliberate setup uncertainty of a whole period on clk, so no register path can meet it.
set_clock_uncertainty -setup 943 [get_clocks clk]
