// Write pointer and SRAM port arbiter of the bank.
module vma_bank_arbiter
  import vma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid_q,
  input  logic [BEAT_W-1:0]     wr_data_q,
  output logic [WORD_PTR_W-1:0] wptr,

  input  logic                  outer_request,
  input  logic [WORD_PTR_W-1:0] outer_fptr,
  output logic                  outer_issue,
  input  logic                  inner_request,
  input  logic [WORD_PTR_W-1:0] inner_fptr,
  output logic                  inner_issue,

  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [WORD_AW-1:0]    sram_address,
  output logic [BEAT_W-1:0]     sram_write_data
);

  logic inner_turn;  // inner port wins the next contested read
  logic same_word;
  logic outer_wins;
  logic inner_wins;

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr <= '0;
    end else if (wr_valid_q) begin
      wptr <= wptr + 1'b1;
    end
  end

  // READ ARBITRATION
  assign same_word  = outer_fptr == inner_fptr;
  assign outer_wins = outer_request && (!inner_request || same_word || !inner_turn);
  assign inner_wins = inner_request && (!outer_request || same_word || inner_turn);

  // Writes take the port outright, so a refill read waits for a free cycle.
  assign outer_issue = outer_wins && !wr_valid_q;
  assign inner_issue = inner_wins && !wr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_turn <= 1'b0;
    end else if (outer_issue && !inner_issue) begin
      inner_turn <= 1'b1;
    end else if (inner_issue && !outer_issue) begin
      inner_turn <= 1'b0;
    end
  end

  // SRAM PORT
  always_comb begin
    sram_enable     = wr_valid_q || outer_issue || inner_issue;
    sram_write      = wr_valid_q;
    sram_write_data = wr_data_q;
    if (wr_valid_q) begin
      sram_address = wptr[WORD_AW-1:0];
    end else if (inner_wins && !outer_wins) begin
      sram_address = inner_fptr[WORD_AW-1:0];
    end else begin
      sram_address = outer_fptr[WORD_AW-1:0];
    end
  end

endmodule
