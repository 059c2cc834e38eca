source flow/sdc/vma.sdc

# Deliberate: the register clock held at 0, so none of its sinks gets an arrival.
set_case_analysis 0 [get_ports clk_reg]
