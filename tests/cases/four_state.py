#!/usr/bin/env python3
"""Writes a copy of the register slave in which the registered read valid is left out of the
register reset, so it holds whatever it had before the reset."""

import pathlib
import sys

source = pathlib.Path("rtl/vma_regs.sv").read_text()
lost = source.replace("      rvalid_q    <= 1'b0;\n", "", 1)
if lost == source:
    sys.exit("four_state case: the reset of axi_rvalid was not found")
out = pathlib.Path(sys.argv[1])
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(lost)
print(f"four_state case: {out}")
