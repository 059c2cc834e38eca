include = "signoff/vma.limits.toml"
design = "designs/vma_eco.json"

# The top with eight copies of the ECO'd bank. Its own netlist is the frozen
# top's, with delay cells for hold on the reserved-bit paths.
[vars]
top_build = "build/vma_eco"

[files]
synth = "build/vma/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/sdc/vma.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/sdc/vma.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "vma_bank"
lef = "build/vma_bank_eco/views/vma_bank.lef"
gds = "build/vma_bank_eco/final.gds"
lib = { slow = "build/vma_bank_eco/views/vma_bank_slow.lib", fast = "build/vma_bank_eco/views/vma_bank_fast.lib", typical = "build/vma_bank_eco/views/vma_bank_typical.lib" }
report = "build/signoff/vma_bank_eco/report.json"

# POWER
# The bump array of the integration notes: 13 columns 21.6 um apart, one over
# each M9 pair, with the rails alternating by column, and 5 rows 43.2 um
# apart. Each 12 um bump feeds its rail's strap at three points under the
# pad. Each bank counts with the power of its own sign-off run, 9.25 mW with
# its SRAM included, set here because sign-off otherwise takes only what the
# bank's Liberty states.
[power]
macro_mw.vma_bank = 9.25
sources.VDD = [
  ["M9", 14.26, 12.74], ["M9", 14.26, 16.74], ["M9", 14.26, 20.74], ["M9", 14.26, 55.94], ["M9", 14.26, 59.94],
  ["M9", 14.26, 63.94], ["M9", 14.26, 99.14], ["M9", 14.26, 103.14], ["M9", 14.26, 107.14], ["M9", 14.26, 142.34],
  ["M9", 14.26, 146.34], ["M9", 14.26, 150.34], ["M9", 14.26, 185.54], ["M9", 14.26, 189.54], ["M9", 14.26, 193.54],
  ["M9", 57.46, 12.74], ["M9", 57.46, 16.74], ["M9", 57.46, 20.74], ["M9", 57.46, 55.94], ["M9", 57.46, 59.94],
  ["M9", 57.46, 63.94], ["M9", 57.46, 99.14], ["M9", 57.46, 103.14], ["M9", 57.46, 107.14], ["M9", 57.46, 142.34],
  ["M9", 57.46, 146.34], ["M9", 57.46, 150.34], ["M9", 57.46, 185.54], ["M9", 57.46, 189.54], ["M9", 57.46, 193.54],
  ["M9", 100.66, 12.74], ["M9", 100.66, 16.74], ["M9", 100.66, 20.74], ["M9", 100.66, 55.94], ["M9", 100.66, 59.94],
  ["M9", 100.66, 63.94], ["M9", 100.66, 99.14], ["M9", 100.66, 103.14], ["M9", 100.66, 107.14], ["M9", 100.66, 142.34],
  ["M9", 100.66, 146.34], ["M9", 100.66, 150.34], ["M9", 100.66, 185.54], ["M9", 100.66, 189.54], ["M9", 100.66, 193.54],
  ["M9", 143.86, 12.74], ["M9", 143.86, 16.74], ["M9", 143.86, 20.74], ["M9", 143.86, 55.94], ["M9", 143.86, 59.94],
  ["M9", 143.86, 63.94], ["M9", 143.86, 99.14], ["M9", 143.86, 103.14], ["M9", 143.86, 107.14], ["M9", 143.86, 142.34],
  ["M9", 143.86, 146.34], ["M9", 143.86, 150.34], ["M9", 143.86, 185.54], ["M9", 143.86, 189.54], ["M9", 143.86, 193.54],
  ["M9", 187.06, 12.74], ["M9", 187.06, 16.74], ["M9", 187.06, 20.74], ["M9", 187.06, 55.94], ["M9", 187.06, 59.94],
  ["M9", 187.06, 63.94], ["M9", 187.06, 99.14], ["M9", 187.06, 103.14], ["M9", 187.06, 107.14], ["M9", 187.06, 142.34],
  ["M9", 187.06, 146.34], ["M9", 187.06, 150.34], ["M9", 187.06, 185.54], ["M9", 187.06, 189.54], ["M9", 187.06, 193.54],
  ["M9", 230.26, 12.74], ["M9", 230.26, 16.74], ["M9", 230.26, 20.74], ["M9", 230.26, 55.94], ["M9", 230.26, 59.94],
  ["M9", 230.26, 63.94], ["M9", 230.26, 99.14], ["M9", 230.26, 103.14], ["M9", 230.26, 107.14], ["M9", 230.26, 142.34],
  ["M9", 230.26, 146.34], ["M9", 230.26, 150.34], ["M9", 230.26, 185.54], ["M9", 230.26, 189.54], ["M9", 230.26, 193.54],
  ["M9", 273.46, 12.74], ["M9", 273.46, 16.74], ["M9", 273.46, 20.74], ["M9", 273.46, 55.94], ["M9", 273.46, 59.94],
  ["M9", 273.46, 63.94], ["M9", 273.46, 99.14], ["M9", 273.46, 103.14], ["M9", 273.46, 107.14], ["M9", 273.46, 142.34],
  ["M9", 273.46, 146.34], ["M9", 273.46, 150.34], ["M9", 273.46, 185.54], ["M9", 273.46, 189.54], ["M9", 273.46, 193.54],
]
sources.VSS = [
  ["M9", 33.86, 12.74], ["M9", 33.86, 16.74], ["M9", 33.86, 20.74], ["M9", 33.86, 55.94], ["M9", 33.86, 59.94],
  ["M9", 33.86, 63.94], ["M9", 33.86, 99.14], ["M9", 33.86, 103.14], ["M9", 33.86, 107.14], ["M9", 33.86, 142.34],
  ["M9", 33.86, 146.34], ["M9", 33.86, 150.34], ["M9", 33.86, 185.54], ["M9", 33.86, 189.54], ["M9", 33.86, 193.54],
  ["M9", 77.06, 12.74], ["M9", 77.06, 16.74], ["M9", 77.06, 20.74], ["M9", 77.06, 55.94], ["M9", 77.06, 59.94],
  ["M9", 77.06, 63.94], ["M9", 77.06, 99.14], ["M9", 77.06, 103.14], ["M9", 77.06, 107.14], ["M9", 77.06, 142.34],
  ["M9", 77.06, 146.34], ["M9", 77.06, 150.34], ["M9", 77.06, 185.54], ["M9", 77.06, 189.54], ["M9", 77.06, 193.54],
  ["M9", 120.26, 12.74], ["M9", 120.26, 16.74], ["M9", 120.26, 20.74], ["M9", 120.26, 55.94], ["M9", 120.26, 59.94],
  ["M9", 120.26, 63.94], ["M9", 120.26, 99.14], ["M9", 120.26, 103.14], ["M9", 120.26, 107.14], ["M9", 120.26, 142.34],
  ["M9", 120.26, 146.34], ["M9", 120.26, 150.34], ["M9", 120.26, 185.54], ["M9", 120.26, 189.54], ["M9", 120.26, 193.54],
  ["M9", 163.46, 12.74], ["M9", 163.46, 16.74], ["M9", 163.46, 20.74], ["M9", 163.46, 55.94], ["M9", 163.46, 59.94],
  ["M9", 163.46, 63.94], ["M9", 163.46, 99.14], ["M9", 163.46, 103.14], ["M9", 163.46, 107.14], ["M9", 163.46, 142.34],
  ["M9", 163.46, 146.34], ["M9", 163.46, 150.34], ["M9", 163.46, 185.54], ["M9", 163.46, 189.54], ["M9", 163.46, 193.54],
  ["M9", 206.66, 12.74], ["M9", 206.66, 16.74], ["M9", 206.66, 20.74], ["M9", 206.66, 55.94], ["M9", 206.66, 59.94],
  ["M9", 206.66, 63.94], ["M9", 206.66, 99.14], ["M9", 206.66, 103.14], ["M9", 206.66, 107.14], ["M9", 206.66, 142.34],
  ["M9", 206.66, 146.34], ["M9", 206.66, 150.34], ["M9", 206.66, 185.54], ["M9", 206.66, 189.54], ["M9", 206.66, 193.54],
  ["M9", 249.86, 12.74], ["M9", 249.86, 16.74], ["M9", 249.86, 20.74], ["M9", 249.86, 55.94], ["M9", 249.86, 59.94],
  ["M9", 249.86, 63.94], ["M9", 249.86, 99.14], ["M9", 249.86, 103.14], ["M9", 249.86, 107.14], ["M9", 249.86, 142.34],
  ["M9", 249.86, 146.34], ["M9", 249.86, 150.34], ["M9", 249.86, 185.54], ["M9", 249.86, 189.54], ["M9", 249.86, 193.54],
]

# PORT BUDGETS
# The specification's budgets are in the included limits. These entries
# cover the ports that it leaves out: scan ports in func and every port in
# shift get 40% of the period, and clocks and resets the port driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the two low byte-address bits are ignored, as the interface specifies for 32-bit registers"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two registers on its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

# LATE KILL ECO
# The signed-off top's routed database with the ECO'd banks. The top's ECO
# judged hold on the newly timed reserved-bit paths and needed no delay cell,
# so its database is the frozen top's, which is compared here through the
# frozen top's DEF.
[frozen]
start = "build/vma/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top takes only delay cells on the reserved-bit paths, none on this build"

# MONITOR BENCH
# The SRAM port and clock-gate monitors reach inside the design, so they run
# in a bench of their own, which kills the arbiter and clock-gate mutants
# that the ports alone do not show.
[[extra_bench]]
top = "vma_tb"
files = ["build/eco/src/model/vma_ref_pkg.sv", "build/eco/src/tb/vma_sram_monitor.sv", "build/eco/src/tb/vma_gate_monitor.sv", "build/eco/src/tb/vma_geometry.sv", "build/eco/src/tb/vma_raster.sv", "build/eco/src/tb/vma_scoreboard.sv", "build/eco/src/tb/vma_axi_master.sv", "build/eco/src/tb/vma_kill_tests.sv", "build/eco/src/tb/vma_tests.sv", "build/eco/src/tb/vma_tb.sv"]
defines = ["VMA_SRAM_MONITOR"]
timescale = "1ns/1ps"
plusargs = ["+test=sram_port"]
