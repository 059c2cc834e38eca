{
  "top": "vma_bank",
  "files": [
    "rtl/vma_pkg.sv",
    "rtl/vma_icg.sv",
    "rtl/vma_sram.sv",
    "rtl/vma_bank_pins.sv",
    "rtl/vma_bank_scoreboard.sv",
    "rtl/vma_bank_arbiter.sv",
    "rtl/vma_bank_staging.sv",
    "rtl/vma_bank.sv"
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
      "rtl/vma_rst_sync.sv",
      "rtl/vma_ingress.sv",
      "rtl/vma_egress.sv",
      "rtl/vma_matcher.sv",
      "rtl/vma_regs.sv",
      "rtl/vma.sv",
      "model/vma_ref_pkg.sv",
      "tb/vma_geometry.sv",
      "tb/vma_raster.sv",
      "tb/vma_scoreboard.sv",
      "tb/vma_axi_master.sv",
      "tb/vma_tests.sv",
      "tb/vma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=idle",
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
  "model": "model/vma_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/vma_bank.sdc"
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
