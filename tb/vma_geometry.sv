module vma_geometry (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ing_ready,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_rsvd
);

  // CONTROLS
  int packets_left;        // headers still to offer
  int gap_percent;         // idle cycle before a header
  int pause_percent;       // pause between header and end beat
  int pause_max;
  int barrier_percent;
  bit barrier_script[$];   // types of the next headers, ahead of the random ones

  // STATE
  bit header_next;
  bit taken;
  int pause;
  int packets_sent;        // headers offered since reset

  initial begin
    packets_left = 0;
    gap_percent = 0;
    pause_percent = 0;
    pause_max = 1;
    barrier_percent = 0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_rsvd = 1'b0;
  end

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] header_beat();
    logic [127:0] beat = random_beat();
    bit barrier = $urandom_range(99) < barrier_percent;
    if (barrier_script.size() > 0) barrier = barrier_script.pop_front();
    if (barrier) beat[3:0] = 4'h1;
    else if (beat[3:0] == 4'h1) beat[3:0] = 4'h0;
    return beat;
  endfunction

  // Queues packets with the given barrier pattern, 1 for a barrier.
  function automatic void script(string pattern);
    for (int i = 0; i < pattern.len(); i++)
      barrier_script.push_back(pattern[i] == "1");
    packets_left += pattern.len();
  endfunction

  function automatic bit idle();
    return packets_left == 0 && header_next && !ing_valid;
  endfunction

  // The first header after a reset waits only for ing_ready
  bit ready_seen;

  always @(posedge clk)
    taken <= reset_n && ing_valid && ing_ready;

  // BEAT SEQUENCE
  always @(negedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ing_valid <= 1'b0;
      ing_data <= '0;
      ing_rsvd <= 1'b0;
      header_next = 1'b1;
      pause = 0;
      packets_sent = 0;
      ready_seen = 1'b0;
    end
    else begin
      if (ing_ready)
        ready_seen = 1'b1;

      if (ing_valid && taken) begin
        ing_valid <= 1'b0;
        ing_data <= '0;
        if (!header_next && pause_percent > 0 && $urandom_range(99) < pause_percent)
          pause = $urandom_range(pause_max, 1);
      end

      if (!ing_valid || taken) begin
        if (header_next) begin
          if (ready_seen && packets_left > 0 && (packets_sent == 0 || !(gap_percent > 0 && $urandom_range(99) < gap_percent))) begin
            ing_valid <= 1'b1;
            ing_data <= header_beat();
            packets_left--;
            packets_sent++;
            header_next = 1'b0;
          end
        end
        else if (pause > 0) begin
          pause--;
        end
        else begin
          ing_valid <= 1'b1;
          ing_data <= random_beat();
          header_next = 1'b1;
        end
      end
    end
  end

endmodule
