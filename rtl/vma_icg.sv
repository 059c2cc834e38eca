// Clock gate wrapper around the kit's integrated clock gating cell.
module vma_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en, opens the gate in shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
