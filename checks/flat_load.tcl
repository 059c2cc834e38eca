source flow/scripts/asap7.tcl

set corner [string tolower $::env(CHECK_CORNER)]
set bank_netlist $::env(BANK_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set flat_spef $::env(FLAT_SPEF)
set top_sdc $::env(CHECK_SDC)
foreach file [list $bank_netlist $top_netlist $flat_spef $top_sdc] {
  if {![file readable $file]} { error "missing $file" }
}

# LIBERTY
# The kit's warning suppressions use an OpenROAD command that sta lacks.
if {[info commands suppress_message] ne ""} { source $platform_dir/liberty_suppressions.tcl }
foreach vt {LVT RVT SLVT} {
  foreach lib [kit_libs $corner $vt] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x128.lib

# NETLISTS
read_verilog $bank_netlist
read_verilog $top_netlist
link_design vma
set banks [get_cells u_bank*]
if {[llength $banks] != 8} { error "[llength $banks] bank instances, not 8" }

# PARASITICS
# Both levels' extractions, joined at the bank pins by spef_stitch.py.
read_spef $flat_spef

# CONSTRAINTS
# clock_tree_built makes the port budgets count from the measured mean arrival.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
# The SRAM has a typical view only. The top's SDC leaves it to the bank's,
# which is not read in a flat session, so its 10% is set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
