source build/eco/src/flow/sdc/vma.sdc

# The late kill's return from bank 0's outer port held at 0 on the bank's pin.
set_case_analysis 0 [get_pins u_bank0/po_rsvd]
