// Bank partition: one SRAM of 128 packets shared by the outer and inner ports.
module vma_bank
  import vma_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_in,
  output logic               scan_out,

  input  logic               wr_valid,
  input  logic               wr_end,
  input  logic [BEAT_W-1:0]  wr_data,
  input  logic               wr_rsvd,
  input  logic [EPOCH_W-1:0] wr_epoch,
  output logic               fr_valid,

  input  logic               po_grant,
  output logic               po_valid,
  output logic               po_end,
  output logic [BEAT_W-1:0]  po_data,
  output logic               po_rsvd,

  input  logic               pi_grant,
  output logic               pi_valid,
  output logic               pi_end,
  output logic [BEAT_W-1:0]  pi_data,
  output logic               pi_rsvd,

  input  logic [EPOCH_W-1:0] ep_release,
  output logic               ep_error
);

  logic                  rst_n_q;
  logic                  wr_valid_q;
  logic                  wr_end_q;
  logic [BEAT_W-1:0]     wr_data_q;
  logic                  wr_rsvd_q;  // kept at the pin for the reserved bit array
  logic [EPOCH_W-1:0]    wr_epoch_q;
  logic                  po_grant_q;
  logic                  pi_grant_q;
  logic [EPOCH_W-1:0]    ep_release_q;

  logic [WORD_PTR_W-1:0] wptr;
  logic                  outer_request;
  logic                  outer_issue;
  logic [WORD_PTR_W-1:0] outer_fptr;
  logic [WORD_AW-1:0]    outer_drive_word;
  logic                  outer_rsvd;  // reserved bit of the outer port's next beat
  logic                  inner_request;
  logic                  inner_issue;
  logic [WORD_PTR_W-1:0] inner_fptr;
  logic [WORD_AW-1:0]    inner_drive_word;
  logic                  inner_rsvd;

  logic                  sram_enable;
  logic                  sram_write;
  logic [WORD_AW-1:0]    sram_address;
  logic [BEAT_W-1:0]     sram_write_data;
  logic [BEAT_W-1:0]     sram_read_data;

  // SCAN
  // The chain is stitched in layout, so the RTL only ties off the output.
  assign scan_out = 1'b0;

  // PIN REGISTERS
  vma_bank_pins u_pins (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_end       (wr_end),
    .wr_data      (wr_data),
    .wr_rsvd      (wr_rsvd),
    .wr_epoch     (wr_epoch),
    .po_grant     (po_grant),
    .pi_grant     (pi_grant),
    .ep_release   (ep_release),
    .rst_n_q      (rst_n_q),
    .wr_valid_q   (wr_valid_q),
    .wr_end_q     (wr_end_q),
    .wr_data_q    (wr_data_q),
    .wr_rsvd_q    (wr_rsvd_q),
    .wr_epoch_q   (wr_epoch_q),
    .po_grant_q   (po_grant_q),
    .pi_grant_q   (pi_grant_q),
    .ep_release_q (ep_release_q)
  );

  // SCOREBOARD
  vma_bank_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .header_write (wr_valid_q && !wr_end_q),
    .write_entry  (wptr[WORD_AW-1:1]),
    .write_epoch  (wr_epoch_q),
    .outer_grant  (po_grant_q),
    .outer_word   (outer_drive_word),
    .inner_grant  (pi_grant_q),
    .inner_word   (inner_drive_word),
    .ep_release   (ep_release_q),
    .fr_valid     (fr_valid),
    .ep_error     (ep_error)
  );

  // ARBITER
  vma_bank_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .wr_valid_q      (wr_valid_q),
    .wr_data_q       (wr_data_q),
    .wptr            (wptr),
    .outer_request   (outer_request),
    .outer_fptr      (outer_fptr),
    .outer_issue     (outer_issue),
    .inner_request   (inner_request),
    .inner_fptr      (inner_fptr),
    .inner_issue     (inner_issue),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  // SRAM
  vma_sram u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // RESERVED BITS
  // Both ports read 0 until the reserved bit array is placed beside the SRAM.
  assign outer_rsvd = 1'b0;
  assign inner_rsvd = 1'b0;

  // OUTER PORT
  vma_bank_staging u_stage_outer (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (wr_valid_q),
    .wptr       (wptr),
    .write_data (wr_data_q),
    .request    (outer_request),
    .fptr       (outer_fptr),
    .issue      (outer_issue),
    .read_data  (sram_read_data),
    .grant      (po_grant_q),
    .beat_rsvd  (outer_rsvd),
    .drive_word (outer_drive_word),
    .out_valid  (po_valid),
    .out_end    (po_end),
    .out_data   (po_data),
    .out_rsvd   (po_rsvd)
  );

  // INNER PORT
  vma_bank_staging u_stage_inner (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (wr_valid_q),
    .wptr       (wptr),
    .write_data (wr_data_q),
    .request    (inner_request),
    .fptr       (inner_fptr),
    .issue      (inner_issue),
    .read_data  (sram_read_data),
    .grant      (pi_grant_q),
    .beat_rsvd  (inner_rsvd),
    .drive_word (inner_drive_word),
    .out_valid  (pi_valid),
    .out_end    (pi_end),
    .out_data   (pi_data),
    .out_rsvd   (pi_rsvd)
  );

endmodule
