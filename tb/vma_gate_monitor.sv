module vma_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import vma_ref_pkg::*;

  initial vma_monitor_pkg::gate_monitors++;

  // Every register of the block takes the rising edge of clk, so a gated
  // clock that rises while clk is low has its gate on the wrong phase.
  always @(posedge GCLK)
    if (vma_tb.clk !== 1'b1)
      error($sformatf("clock gate %m: gated clock rose while clk was low"));

endmodule

bind ICGx1_ASAP7_75t_R vma_gate_monitor u_gate_monitor (.*);
