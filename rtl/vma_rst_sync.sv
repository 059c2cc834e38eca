// Reset synchronizer of plain flops for one clock domain.
module vma_rst_sync
  import vma_pkg::*;
(
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // The scan flops of the kit have no asynchronous reset, so both edges of the
  // reset are sampled here and assertion needs a running clock.
  logic [RESET_SYNC_STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[RESET_SYNC_STAGES-2:0], rst_n_async};
  end

  assign rst_n_sync = stage[RESET_SYNC_STAGES-1];

endmodule
