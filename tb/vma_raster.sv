module vma_raster #(
  parameter int EYE = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         link_valid,
  input  logic         link_last,
  input  logic [127:0] link_data,
  input  logic         link_ready,
  output logic         credit,
  output logic         bar
);

  import vma_ref_pkg::*;

  // CONTROLS
  int buffer_beats;        // credits handed over after link ready
  int stall_percent;       // cycles in which a due credit is held back
  bit hold;                // hold back every credit
  int hold_release;        // credits still let through while held
  bit early_pulses;        // pulse credit while the link is not ready
  bit token_hold;          // hold back tokens
  int token_delay_max;     // cycles from a barrier's end beat to its token
  int manual_tokens;       // extra tokens asked for by the test
  longint forced_cycle[$]; // edges at which the block samples tokens the test placed
  token_fate_t forced_fate[$];

  // STATE
  bit     seen_ready;
  int     credits_due;
  int     buffer_given;    // buffer handed over since link start
  bit     in_barrier;
  longint token_due[$];
  bit     credit_next;
  bit     bar_next;
  token_fate_t fate;
  token_fate_t fate_next;

  initial begin
    buffer_beats = 10;
    stall_percent = 0;
    hold = 0;
    hold_release = 0;
    early_pulses = 0;
    token_hold = 0;
    token_delay_max = 0;
    manual_tokens = 0;
    credit = 1'b0;
    bar = 1'b0;
  end

  function automatic bit tokens_pending();
    return token_due.size() > 0 || manual_tokens > 0;
  endfunction

  function automatic void force_token(longint sample_cycle, token_fate_t expected);
    forced_cycle.push_back(sample_cycle);
    forced_fate.push_back(expected);
  endfunction

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen_ready = 0;
      credits_due = 0;
      buffer_given = 0;
      in_barrier = 0;
      token_due.delete();
      forced_cycle.delete();
      forced_fate.delete();
      credit_next = 0;
      bar_next = 0;
      fate = TOKEN_UNKNOWN;
    end
    else begin

      // Pulses the block sampled at this edge
      if (credit && link_ready)
        credits[EYE]++;
      if (bar && link_ready)
        token(EYE, fate);

      // Link start
      if (!link_ready) begin
        seen_ready = 0;
        credits[EYE] = 0;
      end
      else if (!seen_ready) begin
        seen_ready = 1;
        credits_due = buffer_beats - credits[EYE];
        buffer_given = buffer_beats;
      end
      else if (buffer_beats > buffer_given) begin
        credits_due += buffer_beats - buffer_given;
        buffer_given = buffer_beats;
      end

      // Incoming beat, consumed at once
      if (link_valid && seen_ready) begin
        credits_due++;
        if (!link_last)
          in_barrier = link_data[3:0] == TYPE_BARRIER;
        else if (in_barrier)
          token_due.push_back(cycle + longint'($urandom_range(token_delay_max)));
      end

      // Next credit pulse
      credit_next = 0;
      if (!seen_ready)
        credit_next = early_pulses;
      else if (credits_due > 0 && hold && hold_release > 0) begin
        credit_next = 1;
        credits_due--;
        hold_release--;
      end
      else if (credits_due > 0 && !hold && !(stall_percent > 0 && $urandom_range(99) < stall_percent)) begin
        credit_next = 1;
        credits_due--;
      end

      // Next token, sent only once its fate is known
      bar_next = 0;
      if (seen_ready && forced_cycle.size() > 0 && forced_cycle[0] == cycle + 1) begin
        bar_next = 1;
        fate_next = forced_fate.pop_front();
        void'(forced_cycle.pop_front());
      end
      else if (seen_ready && !token_hold) begin
        if (manual_tokens > 0) begin
          fate_next = token_fate(EYE);
          if (fate_next != TOKEN_UNKNOWN) begin
            bar_next = 1;
            manual_tokens--;
          end
        end
        else if (token_due.size() > 0 && token_due[0] <= cycle) begin
          fate_next = token_fate(EYE);
          if (fate_next != TOKEN_UNKNOWN) begin
            bar_next = 1;
            void'(token_due.pop_front());
          end
        end
      end
      if (bar_next)
        fate = fate_next;
    end
  end

  always @(negedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit <= 1'b0;
      bar <= 1'b0;
    end
    else begin
      credit <= credit_next;
      bar <= bar_next;
    end
  end

endmodule
