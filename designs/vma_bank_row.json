{
  "top": "vma_bank",
  "files": [
    "build/eco/src/rtl/vma_pkg.sv",
    "build/eco/src/rtl/vma_icg.sv",
    "build/eco/src/rtl/vma_sram.sv",
    "build/eco/src/rtl/vma_bank_pins.sv",
    "build/eco/src/rtl/vma_bank_scoreboard.sv",
    "build/eco/src/rtl/vma_bank_arbiter.sv",
    "build/eco/src/rtl/vma_bank_staging.sv",
    "build/eco/src/rtl/vma_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vma_tb",
    "files": [
      "build/eco/src/rtl/vma_rst_sync.sv",
      "build/eco/src/rtl/vma_ingress.sv",
      "build/eco/src/rtl/vma_egress.sv",
      "build/eco/src/rtl/vma_matcher.sv",
      "build/eco/src/rtl/vma_regs.sv",
      "build/eco/src/rtl/vma.sv",
      "build/eco/src/model/vma_ref_pkg.sv",
      "build/eco/src/tb/vma_geometry.sv",
      "build/eco/src/tb/vma_raster.sv",
      "build/eco/src/tb/vma_scoreboard.sv",
      "build/eco/src/tb/vma_axi_master.sv",
      "build/eco/src/tb/vma_kill_tests.sv",
      "build/eco/src/tb/vma_tests.sv",
      "build/eco/src/tb/vma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=kill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=barrier",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=reg_reset_pending",
      "+test=registers",
      "+test=token_timing",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vma_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/row.mk",
    "sdc": [
      "build/row/src/flow/sdc/vma_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
