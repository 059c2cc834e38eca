// Top level of the stereo viewport multicast arbiter.
module vma
  import vma_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_reg,
  input  logic                 rst_n,
  input  logic                 reg_rst_n,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [BEAT_W-1:0]    ing_data,
  input  logic                 ing_rsvd,

  output logic                 eyl_valid,
  output logic                 eyl_last,
  output logic [BEAT_W-1:0]    eyl_data,
  output logic                 eyl_rsvd,
  output logic                 eyl_link_ready,
  input  logic                 eyl_credit,
  input  logic                 eyl_bar,

  output logic                 eyr_valid,
  output logic                 eyr_last,
  output logic [BEAT_W-1:0]    eyr_data,
  output logic                 eyr_rsvd,
  output logic                 eyr_link_ready,
  input  logic                 eyr_credit,
  input  logic                 eyr_bar,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  input  logic                 scan_en,
  input  logic [NUM_BANKS-1:0] scan_in,
  output logic [NUM_BANKS-1:0] scan_out
);

  // CORE RESET TREE
  // Synchronizer, trunk, then one branch per unit and per bank. Every unit
  // registers its branch once more, and the bank does so at its pin, so all
  // of the core domain leaves reset on the same edge.
  logic                 rst_core_sync;
  logic                 rst_trunk;
  logic                 rst_ingress;
  logic                 rst_matcher;
  logic                 rst_egress_l;
  logic                 rst_egress_r;
  logic                 rst_spine_branch;
  logic                 rst_spine;
  logic [NUM_BANKS-1:0] rst_bank;

  vma_rst_sync u_rst_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_core_sync)
  );

  always_ff @(posedge clk) begin
    rst_trunk        <= rst_core_sync;
    rst_ingress      <= rst_trunk;
    rst_matcher      <= rst_trunk;
    rst_egress_l     <= rst_trunk;
    rst_egress_r     <= rst_trunk;
    rst_spine_branch <= rst_trunk;
    rst_spine        <= rst_spine_branch;
    rst_bank         <= {NUM_BANKS{rst_trunk}};
  end

  // REGISTER RESET
  logic rst_reg_sync;

  vma_rst_sync u_rst_reg (
    .clk         (clk_reg),
    .rst_n_async (reg_rst_n),
    .rst_n_sync  (rst_reg_sync)
  );

  // INGRESS
  logic [NUM_BANKS-1:0] wr_valid;
  logic                 wr_end;
  logic [BEAT_W-1:0]    wr_data;
  logic                 wr_rsvd;
  logic [EPOCH_W-1:0]   wr_epoch;
  logic                 accept_valid;
  logic                 barrier_valid;
  logic [POS_W-1:0]     barrier_pos;
  logic [COUNT_W-1:0]   packets;
  logic [NUM_BANKS-1:0] free_q;
  logic [EPOCH_W-1:0]   release_epoch;

  vma_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_ingress),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_rsvd      (ing_rsvd),
    .free_valid    (free_q),
    .retired_epoch (release_epoch),
    .wr_valid      (wr_valid),
    .wr_end        (wr_end),
    .wr_data       (wr_data),
    .wr_rsvd       (wr_rsvd),
    .wr_epoch      (wr_epoch),
    .accept_valid  (accept_valid),
    .barrier_valid (barrier_valid),
    .barrier_pos   (barrier_pos),
    .packets       (packets)
  );

  // MATCHER
  logic                limit_valid;
  logic [POS_W-1:0]    limit_pos;
  logic [COUNT_W-1:0]  retired;
  logic [2:0]          outstanding;
  logic                left_error;
  logic                right_error;
  logic [POS_W-1:0]    left_grant_pos;
  logic [POS_W-1:0]    right_grant_pos;

  vma_matcher u_matcher (
    .clk             (clk),
    .rst_n           (rst_matcher),
    .barrier_valid   (barrier_valid),
    .barrier_pos     (barrier_pos),
    .left_ready      (eyl_link_ready),
    .left_token      (eyl_bar),
    .left_grant_pos  (left_grant_pos),
    .right_ready     (eyr_link_ready),
    .right_token     (eyr_bar),
    .right_grant_pos (right_grant_pos),
    .limit_valid     (limit_valid),
    .limit_pos       (limit_pos),
    .release_epoch   (release_epoch),
    .retired         (retired),
    .outstanding     (outstanding),
    .left_error      (left_error),
    .right_error     (right_error)
  );

  // MID SPINE
  logic [NUM_BANKS-1:0] spine_valid;
  logic                 spine_end;
  logic [BEAT_W-1:0]    spine_data;
  logic                 spine_rsvd;
  logic [EPOCH_W-1:0]   spine_epoch;
  logic [EPOCH_W-1:0]   spine_release;
  logic                 spine_clk;
  logic [NUM_BANKS-1:0] bank_free;
  logic [NUM_BANKS-1:0] bank_error;
  logic                 bank_error_q;

  always_ff @(posedge clk) begin
    if (!rst_spine) begin
      spine_valid   <= '0;
      spine_release <= '0;
      free_q        <= '0;
      bank_error_q  <= 1'b0;
    end else begin
      spine_valid   <= wr_valid;
      spine_release <= release_epoch;
      free_q        <= bank_free;
      bank_error_q  <= |bank_error;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid != '0) begin
      spine_end   <= wr_end;
      spine_rsvd  <= wr_rsvd;
      spine_epoch <= wr_epoch;
    end
  end

  vma_icg u_icg_spine (
    .clk         (clk),
    .enable      (wr_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data <= wr_data;
  end

  // BANKS
  // North banks serve the left eye on the outer port. The south row is
  // mirrored, so its outer port serves the right eye.
  logic [NUM_BANKS-1:0] left_grant;
  logic [NUM_BANKS-1:0] right_grant;
  logic [NUM_BANKS-1:0] po_grant;
  logic [NUM_BANKS-1:0] pi_grant;
  logic [NUM_BANKS-1:0] po_valid;
  logic [NUM_BANKS-1:0] po_end;
  logic [BEAT_W-1:0]    po_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] po_rsvd;
  logic [NUM_BANKS-1:0] pi_valid;
  logic [NUM_BANKS-1:0] pi_end;
  logic [BEAT_W-1:0]    pi_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] pi_rsvd;
  logic [NUM_BANKS-1:0] left_valid;
  logic [NUM_BANKS-1:0] left_end;
  logic [BEAT_W-1:0]    left_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] left_rsvd;
  logic [NUM_BANKS-1:0] right_valid;
  logic [NUM_BANKS-1:0] right_end;
  logic [BEAT_W-1:0]    right_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] right_rsvd;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    if (b < NORTH_BANKS) begin : g_north
      assign po_grant[b]    = left_grant[b];
      assign pi_grant[b]    = right_grant[b];
      assign left_valid[b]  = po_valid[b];
      assign left_end[b]    = po_end[b];
      assign left_data[b]   = po_data[b];
      assign left_rsvd[b]   = po_rsvd[b];
      assign right_valid[b] = pi_valid[b];
      assign right_end[b]   = pi_end[b];
      assign right_data[b]  = pi_data[b];
      assign right_rsvd[b]  = pi_rsvd[b];
    end else begin : g_south
      assign po_grant[b]    = right_grant[b];
      assign pi_grant[b]    = left_grant[b];
      assign left_valid[b]  = pi_valid[b];
      assign left_end[b]    = pi_end[b];
      assign left_data[b]   = pi_data[b];
      assign left_rsvd[b]   = pi_rsvd[b];
      assign right_valid[b] = po_valid[b];
      assign right_end[b]   = po_end[b];
      assign right_data[b]  = po_data[b];
      assign right_rsvd[b]  = po_rsvd[b];
    end

    vma_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_bank[b]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[b]),
      .scan_out   (scan_out[b]),
      .wr_valid   (spine_valid[b]),
      .wr_end     (spine_end),
      .wr_data    (spine_data),
      .wr_rsvd    (spine_rsvd),
      .wr_epoch   (spine_epoch),
      .fr_valid   (bank_free[b]),
      .po_grant   (po_grant[b]),
      .po_valid   (po_valid[b]),
      .po_end     (po_end[b]),
      .po_data    (po_data[b]),
      .po_rsvd    (po_rsvd[b]),
      .pi_grant   (pi_grant[b]),
      .pi_valid   (pi_valid[b]),
      .pi_end     (pi_end[b]),
      .pi_data    (pi_data[b]),
      .pi_rsvd    (pi_rsvd[b]),
      .ep_release (spine_release),
      .ep_error   (bank_error[b])
    );
  end

  // EGRESS SEQUENCERS
  logic [CREDIT_W-1:0] left_credits;
  logic [CREDIT_W-1:0] right_credits;
  logic [COUNT_W-1:0]  left_beats;
  logic [COUNT_W-1:0]  right_beats;

  vma_egress u_egress_l (
    .clk          (clk),
    .rst_n        (rst_egress_l),
    .accept_valid (accept_valid),
    .limit_valid  (limit_valid),
    .limit_pos    (limit_pos),
    .grant        (left_grant),
    .grant_pos    (left_grant_pos),
    .ret_valid    (left_valid),
    .ret_end      (left_end),
    .ret_data     (left_data),
    .ret_rsvd     (left_rsvd),
    .link_valid   (eyl_valid),
    .link_last    (eyl_last),
    .link_data    (eyl_data),
    .link_rsvd    (eyl_rsvd),
    .link_ready   (eyl_link_ready),
    .link_credit  (eyl_credit),
    .credits      (left_credits),
    .beats        (left_beats)
  );

  vma_egress u_egress_r (
    .clk          (clk),
    .rst_n        (rst_egress_r),
    .accept_valid (accept_valid),
    .limit_valid  (limit_valid),
    .limit_pos    (limit_pos),
    .grant        (right_grant),
    .grant_pos    (right_grant_pos),
    .ret_valid    (right_valid),
    .ret_end      (right_end),
    .ret_data     (right_data),
    .ret_rsvd     (right_rsvd),
    .link_valid   (eyr_valid),
    .link_last    (eyr_last),
    .link_data    (eyr_data),
    .link_rsvd    (eyr_rsvd),
    .link_ready   (eyr_link_ready),
    .link_credit  (eyr_credit),
    .credits      (right_credits),
    .beats        (right_beats)
  );

  // REGISTERS
  vma_regs u_regs (
    .clk_reg       (clk_reg),
    .rst_n         (rst_reg_sync),
    .rst_n_async   (reg_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .left_credits  (left_credits),
    .right_credits (right_credits),
    .outstanding   (outstanding),
    .retired       (retired),
    .bank_error    (bank_error_q),
    .left_error    (left_error),
    .right_error   (right_error),
    .packets       (packets),
    .left_beats    (left_beats),
    .right_beats   (right_beats)
  );

endmodule
