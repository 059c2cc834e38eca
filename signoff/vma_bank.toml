include = "signoff/vma_bank.limits.toml"
design = "designs/vma_bank.json"

[files]
synth = "build/vma_bank/synth.v"
odb = "build/vma_bank/final.odb"
gds = "build/vma_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vma_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vma_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# PORT BUDGETS
# Every bank port has a register at the pin, and the top has a register at
# each end of the spine, so the top's side takes 600 ps of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

[[allow]]
what = "unread_input"
names = ["wr_rsvd"]
reason = "reserved bit, carried to the bank for the late kill"

[[allow]]
what = "constant_output"
names = ["po_rsvd", "pi_rsvd"]
reason = "reserved bits, driven by the late kill"

# MONITOR BENCH
# The SRAM port and clock-gate monitors reach inside the design, so they run
# in a bench of their own, which kills the arbiter and clock-gate mutants
# that the ports alone do not show.
[[extra_bench]]
top = "vma_tb"
files = ["rtl/vma_rst_sync.sv", "rtl/vma_ingress.sv", "rtl/vma_egress.sv", "rtl/vma_matcher.sv", "rtl/vma_regs.sv", "rtl/vma.sv", "model/vma_ref_pkg.sv", "tb/vma_sram_monitor.sv", "tb/vma_gate_monitor.sv", "tb/vma_geometry.sv", "tb/vma_raster.sv", "tb/vma_scoreboard.sv", "tb/vma_axi_master.sv", "tb/vma_tests.sv", "tb/vma_tb.sv"]
defines = ["VMA_SRAM_MONITOR"]
timescale = "1ns/1ps"
plusargs = ["+test=sram_port"]
