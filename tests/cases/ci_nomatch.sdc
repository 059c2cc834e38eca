# Bank constraints with a load on a misspelled bus, a constraint that matches
# nothing, which ci-flow must report.
source flow/sdc/vma_bank.sdc
set_load 10 [get_ports po_dta*]
