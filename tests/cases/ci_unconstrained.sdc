# Bank constraints with one write data bit left without an input delay, which
# ci-flow must report as an unconstrained endpoint.
source flow/sdc/vma_bank.sdc
unset_input_delay -clock clk [get_ports {wr_data[3]}]
