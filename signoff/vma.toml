include = "signoff/vma.limits.toml"
design = "designs/vma.json"

[files]
synth = "build/vma/synth.v"
odb = "build/vma/final.odb"
gds = "build/vma/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vma.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vma.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "vma_bank"
lef = "build/vma_bank/views/vma_bank.lef"
gds = "build/vma_bank/final.gds"
lib = { slow = "build/vma_bank/views/vma_bank_slow.lib", fast = "build/vma_bank/views/vma_bank_fast.lib", typical = "build/vma_bank/views/vma_bank_typical.lib" }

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
