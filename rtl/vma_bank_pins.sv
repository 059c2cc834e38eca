// Input pin registers of the bank partition.
module vma_bank_pins
  import vma_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  input  logic               rst_n,
  input  logic               wr_valid,
  input  logic               wr_end,
  input  logic [BEAT_W-1:0]  wr_data,
  input  logic               wr_rsvd,
  input  logic [EPOCH_W-1:0] wr_epoch,
  input  logic               po_grant,
  input  logic               pi_grant,
  input  logic [EPOCH_W-1:0] ep_release,

  output logic               rst_n_q,
  output logic               wr_valid_q,
  output logic               wr_end_q,
  output logic [BEAT_W-1:0]  wr_data_q,
  output logic               wr_rsvd_q,
  output logic [EPOCH_W-1:0] wr_epoch_q,
  output logic               po_grant_q,
  output logic               pi_grant_q,
  output logic [EPOCH_W-1:0] ep_release_q
);

  logic data_clk;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      po_grant_q <= 1'b0;
      pi_grant_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      po_grant_q <= po_grant;
      pi_grant_q <= pi_grant;
    end
  end

  always_ff @(posedge clk) begin
    wr_end_q     <= wr_end;
    wr_rsvd_q    <= wr_rsvd;
    wr_epoch_q   <= wr_epoch;
    ep_release_q <= ep_release;
  end

  // WRITE DATA
  vma_icg u_data_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data_q <= wr_data;
  end

endmodule
