// Barrier matcher: outstanding barriers, eye tokens, limit and released epoch.
module vma_matcher
  import vma_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,            // reset tree branch

  input  logic                barrier_valid,    // from ingress
  input  logic [POS_W-1:0]    barrier_pos,      // position of the barrier's end beat

  input  logic                left_ready,       // eyl_link_ready
  input  logic                left_token,       // eyl_bar port
  input  logic [POS_W-1:0]    left_grant_pos,
  input  logic                right_ready,
  input  logic                right_token,
  input  logic [POS_W-1:0]    right_grant_pos,

  output logic                limit_valid,
  output logic [POS_W-1:0]    limit_pos,
  output logic [EPOCH_W-1:0]  release_epoch,
  output logic [COUNT_W-1:0]  retired,
  output logic [2:0]          outstanding,
  output logic                left_error,
  output logic                right_error
);

  localparam int SLOTS = MAX_BARRIERS;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // TOKEN PIN REGISTERS
  logic left_token_q;
  logic right_token_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      left_token_q  <= 1'b0;
      right_token_q <= 1'b0;
    end else begin
      left_token_q  <= left_token & left_ready;
      right_token_q <= right_token & right_ready;
    end
  end

  // BARRIER QUEUE
  // Slot 0 is the oldest barrier. Valid slots are packed from slot 0.
  logic [SLOTS-1:0] slot_valid;
  logic [POS_W-1:0] slot_pos   [SLOTS];
  logic [SLOTS-1:0] slot_left;
  logic [SLOTS-1:0] slot_right;
  logic             retire;
  logic             retired_pulse;  // RETIRED follows the released epoch by one edge

  assign retire = slot_valid[0] & slot_left[0] & slot_right[0];

  // Each eye's grant position is compared with every slot in parallel, ahead
  // of the retirement shift, to keep the subtractors off the select path.
  logic [SLOTS-1:0] slot_left_sent;
  logic [SLOTS-1:0] slot_right_sent;
  logic [POS_W-1:0] left_diff  [SLOTS];
  logic [POS_W-1:0] right_diff [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      left_diff[i]       = slot_pos[i] - left_grant_pos;
      right_diff[i]      = slot_pos[i] - right_grant_pos;
      slot_left_sent[i]  = left_diff[i][POS_W-1];
      slot_right_sent[i] = right_diff[i][POS_W-1];
    end
  end

  // Queue as seen after this cycle's retirement, so that a token arriving with
  // a retirement is matched against the barriers that remain.
  logic [SLOTS-1:0] rest_valid;
  logic [POS_W-1:0] rest_pos   [SLOTS];
  logic [SLOTS-1:0] rest_left;
  logic [SLOTS-1:0] rest_right;
  logic [SLOTS-1:0] rest_left_sent;
  logic [SLOTS-1:0] rest_right_sent;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (retire && i < SLOTS - 1) begin
        rest_valid[i]      = slot_valid[i + 1];
        rest_pos[i]        = slot_pos[i + 1];
        rest_left[i]       = slot_left[i + 1];
        rest_right[i]      = slot_right[i + 1];
        rest_left_sent[i]  = slot_left_sent[i + 1];
        rest_right_sent[i] = slot_right_sent[i + 1];
      end else if (retire) begin
        rest_valid[i]      = 1'b0;
        rest_pos[i]        = slot_pos[i];
        rest_left[i]       = 1'b0;
        rest_right[i]      = 1'b0;
        rest_left_sent[i]  = 1'b0;
        rest_right_sent[i] = 1'b0;
      end else begin
        rest_valid[i]      = slot_valid[i];
        rest_pos[i]        = slot_pos[i];
        rest_left[i]       = slot_left[i];
        rest_right[i]      = slot_right[i];
        rest_left_sent[i]  = slot_left_sent[i];
        rest_right_sent[i] = slot_right_sent[i];
      end
    end
  end

  // TOKEN MATCH
  // A token counts for the oldest barrier without that eye's token, once the
  // eye has been granted the barrier's end beat.
  logic [SLOTS-1:0] left_take;
  logic [SLOTS-1:0] right_take;
  logic             left_counted;
  logic             right_counted;
  logic             left_found;
  logic             right_found;

  always_comb begin
    left_take     = '0;
    right_take    = '0;
    left_found    = 1'b0;
    right_found   = 1'b0;
    left_counted  = 1'b0;
    right_counted = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (rest_valid[i] && !rest_left[i] && !left_found) begin
        left_found    = 1'b1;
        left_counted  = left_token_q & rest_left_sent[i];
        left_take[i]  = left_counted;
      end
      if (rest_valid[i] && !rest_right[i] && !right_found) begin
        right_found   = 1'b1;
        right_counted = right_token_q & rest_right_sent[i];
        right_take[i] = right_counted;
      end
    end
  end

  // QUEUE UPDATE
  logic [SLOTS-1:0] next_valid;
  logic [POS_W-1:0] next_pos   [SLOTS];
  logic [SLOTS-1:0] next_left;
  logic [SLOTS-1:0] next_right;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      next_valid[i] = rest_valid[i];
      next_pos[i]   = rest_pos[i];
      next_left[i]  = rest_left[i] | left_take[i];
      next_right[i] = rest_right[i] | right_take[i];
      if (barrier_valid && !rest_valid[i] && (i == 0 || rest_valid[i - 1])) begin
        next_valid[i] = 1'b1;
        next_pos[i]   = barrier_pos;
        next_left[i]  = 1'b0;
        next_right[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_valid    <= '0;
      slot_left     <= '0;
      slot_right    <= '0;
      release_epoch <= '0;
      retired_pulse <= 1'b0;
      retired       <= '0;
      left_error    <= 1'b0;
      right_error   <= 1'b0;
    end else begin
      slot_valid    <= next_valid;
      slot_left     <= next_left;
      slot_right    <= next_right;
      release_epoch <= release_epoch + EPOCH_W'(retire);
      retired_pulse <= retire;
      retired       <= retired + COUNT_W'(retired_pulse);
      left_error    <= left_error | (left_token_q & ~left_counted);
      right_error   <= right_error | (right_token_q & ~right_counted);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_pos[i] <= next_pos[i];
    end
  end


  always_comb begin
    outstanding = '0;
    for (int i = 0; i < SLOTS; i++) begin
      outstanding = outstanding + 3'(slot_valid[i]);
    end
  end

  // LIMIT
  // The released epoch passes EPOCH_PATH_STAGES registers to the banks, the
  // first being release_epoch here. The limit is held on the retired
  // barrier until the last of them loads, so no beat behind the barrier can
  // reach a bank that still holds the old epoch.
  localparam int HOLD_W = $clog2(EPOCH_PATH_STAGES + 1);

  logic [HOLD_W-1:0] hold;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold        <= '0;
      limit_valid <= 1'b0;
      limit_pos   <= '0;
    end else if (retire) begin
      hold <= HOLD_W'(EPOCH_PATH_STAGES - 2);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end else begin
      limit_valid <= next_valid[0];
      limit_pos   <= next_pos[0];
    end
  end

endmodule
