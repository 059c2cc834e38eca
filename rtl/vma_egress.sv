// Egress sequencer of one eye: grants, link credits and the return tree.
module vma_egress
  import vma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // reset tree branch

  input  logic                  accept_valid,   // from ingress, one per beat
  input  logic                  limit_valid,    // a barrier holds this eye back
  input  logic [POS_W-1:0]      limit_pos,      // last beat that may be granted

  output logic [NUM_BANKS-1:0]  grant,          // grant column register
  output logic [POS_W-1:0]      grant_pos,      // next position to grant

  input  logic [NUM_BANKS-1:0]  ret_valid,      // bank ports serving this eye
  input  logic [NUM_BANKS-1:0]  ret_end,
  input  logic [BEAT_W-1:0]     ret_data [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  ret_rsvd,

  output logic                  link_valid,
  output logic                  link_last,
  output logic [BEAT_W-1:0]     link_data,
  output logic                  link_rsvd,
  output logic                  link_ready,
  input  logic                  link_credit,

  output logic [CREDIT_W-1:0]   credits,
  output logic [COUNT_W-1:0]    beats
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
    end
  end

  // ACCEPTED POSITIONS
  logic [POS_W-1:0] accepted;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      accepted <= '0;
    end else begin
      accepted <= accepted + POS_W'(accept_valid);
    end
  end

  // CREDITS
  logic credit_q;    // credit pin register
  logic grant_now;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_q <= 1'b0;
      credits  <= '0;
    end else begin
      credit_q <= link_credit & link_ready;
      if (credit_q && !grant_now) begin
        credits <= credits + 1'b1;
      end else if (grant_now && !credit_q) begin
        credits <= credits - 1'b1;
      end
    end
  end

  // GRANT
  // Beat p goes to bank (p / 2) mod NUM_BANKS. The bank is kept as a counter
  // that steps after every end beat.
  logic [POS_W-1:0]     limit_diff;
  logic                 within_limit;
  logic [BANK_IW-1:0]   grant_bank;
  logic [NUM_BANKS-1:0] grant_q;

  assign limit_diff   = limit_pos - grant_pos;
  assign within_limit = ~limit_valid | ~limit_diff[POS_W-1];
  assign grant_now    = (accepted != grant_pos) & within_limit & (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      grant_pos  <= '0;
      grant_bank <= '0;
      grant_q    <= '0;
      grant      <= '0;
    end else begin
      if (grant_now) begin
        grant_pos <= grant_pos + 1'b1;
      end
      if (grant_now && grant_pos[0]) begin
        grant_bank <= (grant_bank == BANK_IW'(NUM_BANKS - 1)) ? '0 : grant_bank + 1'b1;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_q[b] <= grant_now & (grant_bank == BANK_IW'(b));
      end
      grant <= grant_q;
    end
  end

  // RETURN TREE
  // Idle banks drive zero, so every level is a plain OR.
  logic [RETURN_COLUMNS-1:0] column_valid;
  logic [RETURN_COLUMNS-1:0] column_end;
  logic [RETURN_COLUMNS-1:0] column_rsvd;
  logic [BEAT_W-1:0]         column_data [RETURN_COLUMNS];
  logic                      centre_valid;
  logic                      centre_end;
  logic                      centre_rsvd;
  logic [BEAT_W-1:0]         centre_data;
  logic                      centre_valid_or;
  logic                      centre_end_or;
  logic                      centre_rsvd_or;
  logic [BEAT_W-1:0]         centre_data_or;

  always_ff @(posedge clk) begin
    for (int c = 0; c < RETURN_COLUMNS; c++) begin
      if (c < NORTH_BANKS) begin
        column_valid[c] <= ret_valid[c] | ret_valid[NORTH_BANKS + c];
        column_end[c]   <= ret_end[c]   | ret_end[NORTH_BANKS + c];
        column_rsvd[c]  <= ret_rsvd[c]  | ret_rsvd[NORTH_BANKS + c];
        column_data[c]  <= ret_data[c]  | ret_data[NORTH_BANKS + c];
      end else begin
        column_valid[c] <= ret_valid[NORTH_BANKS + c];
        column_end[c]   <= ret_end[NORTH_BANKS + c];
        column_rsvd[c]  <= ret_rsvd[NORTH_BANKS + c];
        column_data[c]  <= ret_data[NORTH_BANKS + c];
      end
    end
  end

  always_comb begin
    centre_valid_or = 1'b0;
    centre_end_or   = 1'b0;
    centre_rsvd_or  = 1'b0;
    centre_data_or  = '0;
    for (int c = 0; c < RETURN_COLUMNS; c++) begin
      centre_valid_or = centre_valid_or | column_valid[c];
      centre_end_or   = centre_end_or   | column_end[c];
      centre_rsvd_or  = centre_rsvd_or  | column_rsvd[c];
      centre_data_or  = centre_data_or  | column_data[c];
    end
  end

  always_ff @(posedge clk) begin
    centre_valid <= centre_valid_or;
    centre_end   <= centre_end_or;
    centre_rsvd  <= centre_rsvd_or;
    centre_data  <= centre_data_or;
  end

  // LINK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
      link_rsvd  <= 1'b0;
      link_data  <= '0;
      beats      <= '0;
    end else begin
      link_valid <= centre_valid;
      link_last  <= centre_end;
      link_rsvd  <= centre_rsvd;
      link_data  <= centre_data;
      beats      <= beats + COUNT_W'(centre_valid);
    end
  end

endmodule
