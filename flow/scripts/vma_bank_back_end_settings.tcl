# SCAN
set scan_bands 40             ;# even, so that both halves of a group's chain meet in the middle

# CLOCK TREE
set sram_instance u_sram.u_ram
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set hold_margin_ps 8          ;# extraction against estimate, and flat timing at the top

# ROUTING
set route_adjustment 0.25
# Each flavour's rows take fill of their own implant.
set fill_cells {}
foreach vt $layout_vts {
  lappend fill_cells FILLER_ASAP7_75t_[kit_vt_tag $vt] FILLERxp5_ASAP7_75t_[kit_vt_tag $vt]
}
