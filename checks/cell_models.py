#!/usr/bin/env python3
import pathlib
import subprocess
import sys

FLOW_HOME = pathlib.Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
          "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CLOCK_GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4DC", "ICGx4", "ICGx5", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]

# Read from Liberty, a clock gate has no function (its statetable is left out),
# so each gets this latch model.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def build(out):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    libs = [LIB_DIR / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in FLAVOURS for group in GROUPS]
    missing = [str(lib) for lib in libs if not lib.exists()]
    if missing:
        raise FileNotFoundError(f"missing Liberty {missing[0]}")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    plain = out.with_suffix(".yosys.v")
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {plain}"], check=True)
    text = plain.read_text()
    gates = "".join(CLOCK_GATE.format(name=f"{gate}_ASAP7_75t_{tag}") for gate in CLOCK_GATES
                    for tag in FLAVOURS.values())
    out.write_text(text + "\n" + gates)
    return out


if __name__ == "__main__":
    try:
        print(build(sys.argv[1]))
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"cell_models: {error}")
