// Per-entry pending ports and epoch, free pulse and barrier-order error of the bank.
module vma_bank_scoreboard
  import vma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  header_write,
  input  logic [ENTRY_AW-1:0]   write_entry,
  input  logic [EPOCH_W-1:0]    write_epoch,

  input  logic                  outer_grant,
  input  logic [WORD_AW-1:0]    outer_word,
  input  logic                  inner_grant,
  input  logic [WORD_AW-1:0]    inner_word,

  input  logic [EPOCH_W-1:0]    ep_release,
  output logic                  fr_valid,
  output logic                  ep_error
);

  logic [BANK_ENTRIES-1:0] outer_pending;
  logic [BANK_ENTRIES-1:0] inner_pending;
  logic [EPOCH_W-1:0]      entry_epoch [BANK_ENTRIES];

  logic                    outer_end;
  logic                    inner_end;
  logic                    outer_driven;  // follows po_valid
  logic                    inner_driven;
  logic                    outer_end_driven;
  logic                    inner_end_driven;
  logic [ENTRY_AW-1:0]     outer_entry;
  logic [ENTRY_AW-1:0]     inner_entry;
  logic [EPOCH_W-1:0]      outer_epoch;
  logic [EPOCH_W-1:0]      inner_epoch;
  logic                    outer_mismatch;
  logic                    inner_mismatch;
  logic                    entry_freed;

  // ENTRY TABLE
  assign outer_end = outer_grant && outer_word[0];
  assign inner_end = inner_grant && inner_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_pending <= '0;
      inner_pending <= '0;
    end else begin
      for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
        if (header_write && write_entry == ENTRY_AW'(entry)) begin
          outer_pending[entry] <= 1'b1;
          inner_pending[entry] <= 1'b1;
        end else begin
          if (outer_end && outer_word[WORD_AW-1:1] == ENTRY_AW'(entry)) begin
            outer_pending[entry] <= 1'b0;
          end
          if (inner_end && inner_word[WORD_AW-1:1] == ENTRY_AW'(entry)) begin
            inner_pending[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      entry_epoch[write_entry] <= write_epoch;
    end
  end

  // DRIVEN BEATS
  // Each 128:1 lookup has a cycle of its own, apart from the grant and arbiter
  // paths. The epoch is read in the grant cycle and compared in the next one,
  // and the pending bits are read one cycle after the grant has cleared them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_driven     <= 1'b0;
      inner_driven     <= 1'b0;
      outer_end_driven <= 1'b0;
      inner_end_driven <= 1'b0;
    end else begin
      outer_driven     <= outer_grant;
      inner_driven     <= inner_grant;
      outer_end_driven <= outer_end;
      inner_end_driven <= inner_end;
    end
  end

  always_ff @(posedge clk) begin
    outer_entry <= outer_word[WORD_AW-1:1];
    inner_entry <= inner_word[WORD_AW-1:1];
    outer_epoch <= entry_epoch[outer_word[WORD_AW-1:1]];
    inner_epoch <= entry_epoch[inner_word[WORD_AW-1:1]];
  end

  // FREE PULSE
  // Each port has cleared its own pending bit by now, so an end beat frees the
  // entry when the other port's bit is clear too. Two different entries never
  // free in one cycle: each would need the other port to be past it already.
  assign entry_freed = (outer_end_driven && !inner_pending[outer_entry]) ||
                       (inner_end_driven && !outer_pending[inner_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= entry_freed;
    end
  end

  // EPOCH CHECK
  assign outer_mismatch = outer_driven && outer_epoch != ep_release;
  assign inner_mismatch = inner_driven && inner_epoch != ep_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_error <= 1'b0;
    end else if (outer_mismatch || inner_mismatch) begin
      ep_error <= 1'b1;
    end
  end

endmodule
