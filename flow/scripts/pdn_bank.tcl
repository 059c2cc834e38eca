source flow/scripts/$::env(LEVEL)_settings.tcl
kit_read_views $layout_vts $corners $macro_lefs macro_libs
read_db $build_dir/2_2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and M5 straps across the whole core,
# the SRAM included. The straps are the block's supply pins, which the top
# meets from M6. The straps over the SRAM meet no row, so the ring on M4 and
# M5 joins them to the rest of the grid inside the block.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing 0.072 \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAM GRID
# The SRAM's rails run east-west on M4, so every M5 strap over it takes a via
# to each rail of its net.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo [list $sram_halo_x 0 $sram_halo_x 0]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
