module vma_tests;

  import vma_ref_pkg::*;

  localparam int MAX_ERRORS = 20;

  string  test;
  int     seed;
  longint watchdog_cycles;
  longint release_cycle;      // last clk edge before rst_n rose
  bit     finished;
  int     reads_judging;      // STATUS and RETIRED reads not judged yet

  // RUN CONTROL
  task automatic finish_run();
    if (finished) return;
    finished = 1;
    wait (reads_judging == 0);
    info($sformatf("test %s: %0d beats accepted, %0d left and %0d right delivered since the last core reset",
                   test, accepted, received[LEFT], received[RIGHT]));
    info($sformatf("longest ing_ready low without a cause: %0d cycles", unexplained_worst));
    info($sformatf("STATUS reads: %0d, %0d within two edges of a barrier reaching the matcher, %0d of one retiring",
                   vma_tb.u_scoreboard.status_reads, vma_tb.u_scoreboard.status_reads_taken,
                   vma_tb.u_scoreboard.status_reads_retired));
    info($sformatf("RETIRED reads: %0d, %0d within two edges of a retirement reaching RETIRED",
                   vma_tb.u_scoreboard.retired_reads, vma_tb.u_scoreboard.retired_reads_near));
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge vma_tb.clk) begin
    if (!finished && cycle >= watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_run();
    end
    if (!finished && errors >= MAX_ERRORS)
      finish_run();
  end

  // INGRESS STALLS
  // ing_ready may stay low only while four barriers are outstanding or a header
  // waits for a free entry. The skid buffer takes up to two beats behind a
  // waiting header, so the header that waits is one of the last two accepted.
  // A free pulse or a retirement takes a few cycles to reach the skid buffer,
  // hence the allowance.
  localparam int STALL_ALLOWANCE = 8;

  int unexplained_low;
  int unexplained_worst;

  function automatic bit bank_full_for(int header);
    int previous = header - NUM_BANKS * BANK_ENTRIES;
    return previous >= 0 && (received[LEFT] < 2 * previous + 2 || received[RIGHT] < 2 * previous + 2);
  endfunction

  function automatic bit stall_explained();
    return outstanding() >= MAX_BARRIERS || bank_full_for(packets - 1) || bank_full_for(packets - 2);
  endfunction

  // Judged at the falling edge, once the bench has counted the rising one
  always @(negedge vma_tb.clk) begin
    if (!vma_tb.u_scoreboard.ingress_enable || cycle < release_cycle + 9 || vma_tb.ing_ready || stall_explained()) begin
      unexplained_low = 0;
    end
    else begin
      unexplained_low++;
      if (unexplained_low > unexplained_worst)
        unexplained_worst = unexplained_low;
      if (unexplained_low == STALL_ALLOWANCE)
        error($sformatf("ing_ready low for %0d cycles with %0d barriers outstanding and a free entry for headers %0d and %0d",
                        STALL_ALLOWANCE, outstanding(), packets - 2, packets - 1));
    end
  end

  task automatic clocks(int count);
    repeat (count) @(posedge vma_tb.clk);
  endtask

  task automatic settle(int quiet_cycles = 40, int timeout = 6000, bit need_idle = 1);
    longint signature, last = -1;
    int quiet = 0;
    int waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge vma_tb.clk);
      signature = accepted + 7 * received[LEFT] + 13 * received[RIGHT] + 17 * credits[LEFT]
                + 19 * credits[RIGHT] + 23 * tokens[LEFT] + 29 * tokens[RIGHT]
                + 31 * tokens_dropped[LEFT] + 37 * tokens_dropped[RIGHT];
      if (signature == last && (vma_tb.u_geometry.idle() || !need_idle) && !vma_tb.eyl_valid && !vma_tb.eyr_valid)
        quiet++;
      else
        quiet = 0;
      last = signature;
      if (++waited > timeout) begin
        error($sformatf("traffic did not settle in %0d cycles (%0d accepted, %0d left, %0d right)",
                        timeout, accepted, received[LEFT], received[RIGHT]));
        return;
      end
    end
  endtask

  task automatic wait_geometry(int timeout = 8000);
    int waited = 0;
    while (!vma_tb.u_geometry.idle()) begin
      @(posedge vma_tb.clk);
      if (++waited > timeout) begin
        error($sformatf("geometry engine still has %0d packets to offer after %0d cycles",
                        vma_tb.u_geometry.packets_left, timeout));
        return;
      end
    end
  endtask

  // PROFILES
  task automatic eye_profile(int eye, int buffer, int stall, int token_delay);
    if (eye == LEFT) begin
      vma_tb.u_raster_left.buffer_beats = buffer;
      vma_tb.u_raster_left.stall_percent = stall;
      vma_tb.u_raster_left.token_delay_max = token_delay;
    end
    else begin
      vma_tb.u_raster_right.buffer_beats = buffer;
      vma_tb.u_raster_right.stall_percent = stall;
      vma_tb.u_raster_right.token_delay_max = token_delay;
    end
  endtask

  task automatic traffic(int packets, int gap, int pause, int pause_max, int barrier);
    vma_tb.u_geometry.gap_percent = gap;
    vma_tb.u_geometry.pause_percent = pause;
    vma_tb.u_geometry.pause_max = pause_max;
    vma_tb.u_geometry.barrier_percent = barrier;
    vma_tb.u_geometry.packets_left += packets;
  endtask

  task automatic hold_credits(int eye, bit hold);
    if (eye == LEFT) vma_tb.u_raster_left.hold = hold;
    else vma_tb.u_raster_right.hold = hold;
  endtask

  task automatic hold_tokens(int eye, bit hold);
    if (eye == LEFT) vma_tb.u_raster_left.token_hold = hold;
    else vma_tb.u_raster_right.token_hold = hold;
  endtask

  // CORE RESET
  // The block, the geometry engine and both raster cores go down together at a
  // random point of a clk cycle. raster_lead > 0 releases the raster cores that
  // many cycles before the block, raster_lead < 0 that many cycles after it.
  task automatic pulse_core_reset(int length, int raster_lead, bit early, bit read_in_reset);
    int offset_ps;
    @(posedge vma_tb.clk);
    offset_ps = $urandom_range(vma_tb.low_ps + vma_tb.high_ps - 50, 50);
    #(offset_ps * 1ps);
    vma_tb.rst_n = 1'b0;
    vma_tb.geometry_reset_n = 1'b0;
    vma_tb.raster_reset_n = 1'b0;
    vma_tb.u_scoreboard.ingress_enable = 0;
    vma_tb.u_scoreboard.link_enable = 0;
    core_reset();
    vma_tb.u_raster_left.early_pulses = early;
    vma_tb.u_raster_right.early_pulses = early;
    info($sformatf("core reset for %0d cycles, raster cores released %0d cycles %s the block, %0s early credit pulses",
                   length, raster_lead < 0 ? -raster_lead : raster_lead,
                   string'(raster_lead < 0 ? "after" : "before"), string'(early ? "with" : "without")));

    if (raster_lead > 0) begin
      #((length - raster_lead) * (vma_tb.low_ps + vma_tb.high_ps) * 1ps);
      vma_tb.raster_reset_n = 1'b1;
      #(raster_lead * (vma_tb.low_ps + vma_tb.high_ps) * 1ps);
    end
    else begin
      #(length * (vma_tb.low_ps + vma_tb.high_ps) * 1ps);
    end
    release_core(raster_lead < 0 ? -raster_lead : 0, read_in_reset);
    vma_tb.u_raster_left.early_pulses = 0;
    vma_tb.u_raster_right.early_pulses = 0;
  endtask

  function automatic void check_core_readies_low();
    if (vma_tb.ing_ready)
      error("ing_ready high when a core reset of the minimum length ended");
    if (vma_tb.eyl_link_ready || vma_tb.eyr_link_ready)
      error($sformatf("link ready high (left %b, right %b) when a core reset of the minimum length ended",
                      vma_tb.eyl_link_ready, vma_tb.eyr_link_ready));
  endfunction

  // Releases rst_n now and judges the ports while the reset tree drains.
  // The side processes are joined through flags rather than fork...join,
  // because the line-coverage build of Verilator 5.046 can split a fork's
  // setup from its join in the emitted C++, which then does not compile.
  bit rasters_released;
  bit reset_read_done;

  task automatic release_core(int raster_delay, bit read_in_reset);
    check_core_readies_low();
    vma_tb.rst_n = 1'b1;
    vma_tb.geometry_reset_n = 1'b1;
    release_cycle = cycle;
    vma_tb.u_scoreboard.ingress_enable = 1;
    rasters_released = 0;
    reset_read_done = !read_in_reset;
    fork
      begin
        if (raster_delay > 0) begin
          clocks(raster_delay);
          #(vma_tb.low_ps * 1ps);
        end
        vma_tb.raster_reset_n = 1'b1;
        rasters_released = 1;
      end
    join_none
    if (read_in_reset)
      fork
        begin
          read_during_reset();
          reset_read_done = 1;
        end
      join_none
    begin
      string ready_edges = "";
      string link_edges = "";
      string quiet_edges = "";
      for (int edge_index = 0; edge_index < 5; edge_index++) begin
        @(posedge vma_tb.clk);
        // Edges 2 to 4 lie inside the reset whichever way the tree asserts it
        if (edge_index >= 2 && (vma_tb.eyl_valid || vma_tb.eyl_last || vma_tb.eyl_data != '0
                                || vma_tb.eyr_valid || vma_tb.eyr_last || vma_tb.eyr_data != '0))
          quiet_edges = {quiet_edges, $sformatf(" %0d", edge_index)};
        if (vma_tb.ing_ready)
          ready_edges = {ready_edges, $sformatf(" %0d", edge_index)};
        if (vma_tb.eyl_link_ready || vma_tb.eyr_link_ready)
          link_edges = {link_edges, $sformatf(" %0d", edge_index)};
      end
      if (ready_edges != "")
        error($sformatf("ing_ready high after rst_n rose, after edge%s of 5 in which the core is still in reset",
                        ready_edges));
      if (link_edges != "")
        error($sformatf("link ready high after rst_n rose, after edge%s of 5 in which the core is still in reset",
                        link_edges));
      if (quiet_edges != "")
        error($sformatf("eye link driven after rst_n rose, after edge%s, while the core is in reset", quiet_edges));
      vma_tb.u_scoreboard.link_enable = 1;

      // First cycle of ing_ready, which must take the beat on offer
      for (int edge_index = 5; edge_index < 9 && !vma_tb.ing_ready; edge_index++)
        @(posedge vma_tb.clk);
      if (!vma_tb.ing_ready)
        error("ing_ready still low 8 cycles after rst_n rose");
      else if (vma_tb.u_geometry.packets_left > 0 && !vma_tb.ing_valid)
        error("bench: no beat on offer in the first cycle of ing_ready after the reset");
      while (cycle < release_cycle + 9) @(posedge vma_tb.clk);
      if (!vma_tb.eyl_link_ready || !vma_tb.eyr_link_ready)
        error("link ready still low 8 cycles after rst_n rose");
    end
    wait (rasters_released && reset_read_done);
  endtask

  // A read whose address is taken while the core domain is still in reset
  // must return the reset value. Edges 3 to 6 after rst_n rises hold the
  // cleared value whether the reset tree asserts at once or through its stages.
  task automatic read_during_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    while (cycle < release_cycle + 2) @(posedge vma_tb.clk);
    vma_tb.u_axi.read(ADDR_PACKETS, data, resp, aborted);
    if (aborted) return;
    if (vma_tb.u_axi.ar_core_cycle >= release_cycle + 3 && vma_tb.u_axi.ar_core_cycle <= release_cycle + 6) begin
      if (data !== 32'h0)
        error($sformatf("PACKETS read %0d edges after rst_n rose returned %0d, expected the reset value 0",
                        vma_tb.u_axi.ar_core_cycle - release_cycle, data));
    end
    else begin
      info($sformatf("PACKETS read taken %0d edges after rst_n rose, outside the reset window, not judged",
                     vma_tb.u_axi.ar_core_cycle - release_cycle));
    end
  endtask

  // REGISTER RESET
  // Asserted phase_ps after a rising edge of clk_reg, for length clk_reg cycles.
  task automatic pulse_register_reset(int length, int phase_ps);
    @(posedge vma_tb.clk_reg);
    #(phase_ps * 1ps);
    assert_register_reset();
    #(length * 2 * (vma_tb.low_ps + vma_tb.high_ps) * 1ps);
    release_register_reset();
  endtask

  task automatic assert_register_reset();
    vma_tb.reg_rst_n = 1'b0;
    vma_tb.axi_reset_n = 1'b0;
    vma_tb.u_axi.monitor_enable = 0;
    register_reset();
  endtask

  task automatic release_register_reset();
    if (vma_tb.axi_awready || vma_tb.axi_wready || vma_tb.axi_arready)
      error($sformatf("AXI ready high (aw %b, w %b, ar %b) when a register reset of the minimum length ended",
                      vma_tb.axi_awready, vma_tb.axi_wready, vma_tb.axi_arready));
    vma_tb.reg_rst_n = 1'b1;
    vma_tb.axi_reset_n = 1'b1;
    fork
      begin
        for (int edge_index = 1; edge_index <= 2; edge_index++) begin
          @(posedge vma_tb.clk_reg);
          if (vma_tb.axi_awready || vma_tb.axi_wready || vma_tb.axi_arready)
            error($sformatf("AXI ready high %0d clk_reg edges after reg_rst_n rose", edge_index - 1));
        end
        vma_tb.u_axi.monitor_enable = 1;
      end
    join_none
  endtask

  // The first request after a register reset must be taken in the first cycle of its ready.
  task automatic check_first_read();
    if (vma_tb.u_axi.ar_edge != vma_tb.u_axi.first_arready)
      error($sformatf("first read after a register reset taken at clk_reg edge %0d, arready first high at %0d",
                      vma_tb.u_axi.ar_edge, vma_tb.u_axi.first_arready));
  endtask

  task automatic check_first_write();
    if (vma_tb.u_axi.aw_edge != vma_tb.u_axi.first_awready || vma_tb.u_axi.w_edge != vma_tb.u_axi.first_wready)
      error($sformatf("first write after a register reset taken at clk_reg edges %0d and %0d, readies first high at %0d and %0d",
                      vma_tb.u_axi.aw_edge, vma_tb.u_axi.w_edge, vma_tb.u_axi.first_awready, vma_tb.u_axi.first_wready));
  endtask

  // REGISTER ACCESS
  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_resp = RESP_OKAY,
                               input int ready_delay = -1);
    logic [1:0] resp;
    bit         aborted;
    vma_tb.u_axi.read(address, data, resp, aborted, ready_delay);
    if (aborted)
      error($sformatf("read of %s cut short", register_name(address)));
    else if (resp !== expected_resp)
      error($sformatf("read of %s answered %b, expected %b", register_name(address), resp, expected_resp));
    else if ({address[11:2], 2'b00} == ADDR_STATUS || {address[11:2], 2'b00} == ADDR_RETIRED) begin
      longint      edge_cycle = vma_tb.u_axi.ar_core_cycle;
      logic [31:0] value = data;
      reads_judging++;
      fork
        judge_read(address, edge_cycle, value);
      join_none
    end
  endtask

  // STATUS and RETIRED are judged on every read, once the bench has counted
  // the beats launched up to seven edges after it. The judgement runs on its
  // own so that the test keeps its timing. A core reset in that span clears
  // the counts, so a read that close to one is a bench error.
  task automatic judge_read(logic [11:0] address, longint edge_cycle, logic [31:0] data);
    while (cycle < edge_cycle + 8) @(posedge vma_tb.clk);
    if (release_cycle < reset_cycle || edge_cycle < release_cycle + 9 || reset_cycle >= edge_cycle - 2)
      error($sformatf("bench: %s read at edge %0d too close to the core reset at edge %0d",
                      register_name(address), edge_cycle, reset_cycle));
    else if ({address[11:2], 2'b00} == ADDR_STATUS)
      vma_tb.u_scoreboard.check_status(edge_cycle, data);
    else
      vma_tb.u_scoreboard.check_retired(edge_cycle, data);
    reads_judging--;
  endtask

  // Reads STATUS and RETIRED in turn, back to back, for `cycles` cycles, and
  // returns at the edge at which clocks(cycles) would, with every read judged.
  localparam int WATCH_READ_CYCLES = 16;

  bit watch_retired;          // next watched read is of RETIRED

  task automatic watch_registers(int cycles);
    logic [31:0] data;
    longint stop = cycle + cycles;
    while (cycle + WATCH_READ_CYCLES <= stop) begin
      read_register(watch_retired ? ADDR_RETIRED : ADDR_STATUS, data, RESP_OKAY, 0);
      watch_retired = !watch_retired;
    end
    while (cycle < stop) @(posedge vma_tb.clk);
  endtask

  // Reads a register with its address taken at clk edge `edge_cycle`. clk_reg
  // rises with the odd edges of clk, so the edge must be odd.
  task automatic read_at(logic [11:0] address, longint edge_cycle);
    logic [31:0] data;
    if (edge_cycle % 2 == 0 || cycle > edge_cycle - 2)
      error($sformatf("bench: %s read can't be aimed at edge %0d from edge %0d",
                      register_name(address), edge_cycle, cycle));
    while (cycle < edge_cycle - 2) @(posedge vma_tb.clk);
    read_register(address, data, RESP_OKAY, 0);
    if (vma_tb.u_axi.ar_core_cycle != edge_cycle)
      error($sformatf("bench: %s read taken at edge %0d, aimed at %0d",
                      register_name(address), vma_tb.u_axi.ar_core_cycle, edge_cycle));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                int address_delay = 0, int data_delay = 0);
    logic [1:0] resp;
    bit         aborted;
    vma_tb.u_axi.write(address, data, strobe, address_delay, data_delay, resp, aborted);
    if (aborted) begin
      error($sformatf("write to %s cut short", register_name(address)));
      return;
    end
    if (resp !== (address_decoded(address) ? RESP_OKAY : RESP_SLVERR))
      error($sformatf("write to %s answered %b", register_name(address), resp));
    if ({address[11:2], 2'b00} == ADDR_SCRATCH)
      scratch = merge(scratch, data, strobe);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      error($sformatf("%s read %h, expected %h", register_name(address), data, expected));
  endtask

  // Compares every register with the reference once traffic has settled.
  task automatic check_registers();
    logic [31:0] data;
    for (int address = 0; address <= ADDR_SCRATCH; address += 4)
      if (address == ADDR_STATUS || address == ADDR_RETIRED)
        read_register(12'(address), data);
      else
        expect_register(12'(address), settled_value(12'(address)));
  endtask

  // A counter read in mid-traffic must lie between the counts around its edge.
  task automatic check_counter_live(logic [11:0] address);
    logic [31:0] data;
    int low, high;
    read_register(address, data);
    vma_tb.u_scoreboard.counter_bounds(address, vma_tb.u_axi.ar_core_cycle, low, high);
    if (int'(data) < low || int'(data) > high)
      error($sformatf("%s read %0d in mid-traffic, expected %0d to %0d", register_name(address), data, low, high));
  endtask

  // TESTS
  task automatic test_workload();
    eye_profile(LEFT, ROUND_TRIP_BLOCK + 1, 0, 0);
    eye_profile(RIGHT, ROUND_TRIP_BLOCK + 1, 0, 0);
    vma_tb.u_scoreboard.arm_window();
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    traffic(2200, 0, 0, 1, 0);
    watch_registers(4000);
    wait_geometry();
    settle();
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    for (int eye = 0; eye < EYES; eye++) begin
      if (!vma_tb.u_scoreboard.window_open[eye] || cycle < vma_tb.u_scoreboard.window_start[eye] + 4096)
        error($sformatf("%s eye: throughput window did not complete", eye_name(eye)));
    end
    // beats in the window x 1000 / 4096, to one decimal
    $display("FIGURE left_beats_per_kcycle %0.1f", vma_tb.u_scoreboard.window_beats[LEFT] * 1000.0 / 4096.0);
    $display("FIGURE right_beats_per_kcycle %0.1f", vma_tb.u_scoreboard.window_beats[RIGHT] * 1000.0 / 4096.0);
    check_registers();
  endtask

  task automatic test_idle();
    eye_profile(LEFT, 32, 0, 4);
    eye_profile(RIGHT, 32, 0, 4);
    latency_exact = 1;
    for (int packet = 0; packet < 12; packet++) begin
      vma_tb.u_geometry.script(string'(packet == 5 ? "1" : "0"));
      wait_geometry();
      settle(30);
      clocks($urandom_range(20));
    end
    latency_exact = 0;
    if (latency_count != 24)
      error($sformatf("%0d headers measured on the links, expected 24", latency_count));
    $display("FIGURE latency_cycles %0d", latency_worst);
    check_registers();
  endtask

  // Waits for ingress to stall with one eye held, and checks that every bank
  // entry is then taken.
  task automatic check_full(int eye);
    int in_flight;
    int low_cycles = 0;
    for (int waited = 0; waited < 3000 && low_cycles < 200; waited++) begin
      @(posedge vma_tb.clk);
      low_cycles = vma_tb.ing_ready ? 0 : low_cycles + 1;
    end
    in_flight = packets - received[eye] / 2;
    if (vma_tb.u_geometry.packets_left == 0)
      error("bench: geometry engine ran out of packets before the banks filled");
    else if (in_flight < NUM_BANKS * BANK_ENTRIES || in_flight > NUM_BANKS * BANK_ENTRIES + 1)
      error($sformatf("ingress stalled with %0d packets in flight, expected %0d (one more may wait in the skid buffer)",
                      in_flight, NUM_BANKS * BANK_ENTRIES));
    else
      info($sformatf("ingress full with %0d packets in flight", in_flight));
  endtask

  task automatic release_credit(int eye);
    if (eye == LEFT) vma_tb.u_raster_left.hold_release = 1;
    else vma_tb.u_raster_right.hold_release = 1;
    clocks(30);
  endtask

  // Both eyes drain a backlog at full rate with the lead eye one beat ahead,
  // so that it takes every end beat between the other eye's header and end beat.
  task automatic one_beat_apart(int lead);
    int lag = 1 - lead;
    int apart = 0;
    int start;
    info($sformatf("both eyes at full rate from a backlog, %s eye one beat ahead", eye_name(lead)));
    eye_profile(LEFT, ROUND_TRIP_BLOCK + 1, 0, 10);
    eye_profile(RIGHT, ROUND_TRIP_BLOCK + 1, 0, 10);
    hold_credits(LEFT, 1);
    hold_credits(RIGHT, 1);
    traffic(NUM_BANKS * BANK_ENTRIES + 4 * NUM_BANKS, 0, 0, 1, 0);
    watch_registers(2 * NUM_BANKS * BANK_ENTRIES + 100);
    if (received[lead] != received[lag])
      error($sformatf("bench: eyes at beats %0d and %0d before the backlog drains", received[LEFT], received[RIGHT]));
    start = received[lag];
    @(negedge vma_tb.clk);
    hold_credits(lead, 0);
    @(negedge vma_tb.clk);
    hold_credits(lag, 0);
    while (received[lag] < start + 2 * NUM_BANKS * BANK_ENTRIES) begin
      @(negedge vma_tb.clk);
      if (received[lead] == received[lag] + 1) apart++;
    end
    if (apart < 2 * NUM_BANKS * BANK_ENTRIES - 64)
      error($sformatf("bench: eyes one beat apart in only %0d cycles of the backlog", apart));
    wait_geometry();
    settle();
  endtask

  // Lagging eye one beat at a time, so that every bank sees a packet taken by
  // one eye and half taken by the other
  task automatic step_full(int lag);
    info($sformatf("%s eye moved one beat at a time with the banks full", eye_name(lag)));
    if (received[lag] % 2 == 1)
      release_credit(lag);
    for (int step = 0; step < 2 * NUM_BANKS; step++) begin
      int before_header = packets;
      int before_end;
      release_credit(lag);
      if (packets != before_header)
        error($sformatf("ingress took a header after the %s eye had only the header of packet %0d",
                        eye_name(lag), received[lag] / 2));
      before_end = packets;
      release_credit(lag);
      if (packets != before_end + 1)
        error($sformatf("ingress took %0d headers after the %s eye finished packet %0d, expected 1",
                        packets - before_end, eye_name(lag), received[lag] / 2 - 1));
    end
  endtask

  // Lagging eye slow through every entry while ingress keeps the banks full
  task automatic sweep_full(int lag, int stall);
    int start = received[lag];
    int waited = 0;
    info($sformatf("%s eye slow through every entry with the banks full", eye_name(lag)));
    vma_tb.u_geometry.packets_left = NUM_BANKS * BANK_ENTRIES + 4 * NUM_BANKS;
    eye_profile(lag, 64, stall, 10);
    hold_credits(lag, 0);
    while (received[lag] < start + 2 * NUM_BANKS * BANK_ENTRIES + 4) begin
      @(posedge vma_tb.clk);
      if (++waited > 12000) begin
        error($sformatf("%s eye took %0d beats in %0d cycles of the sweep", eye_name(lag), received[lag] - start, waited));
        break;
      end
    end
    hold_credits(lag, 1);
    check_full(lag);
  endtask

  // Odd seeds hold back the left eye, even seeds the right eye. Either way the
  // lagging eye is the outer port of one bank row and the inner port of the other.
  task automatic test_random();
    int lag = seed % 2 == 1 ? LEFT : RIGHT;
    int lead = 1 - lag;

    one_beat_apart(lead);

    // Lagging eye at half rate, so that frees and writes meet at the banks,
    // then stopped until every bank is full
    info($sformatf("profile: %s eye slow, then stopped until the banks fill", eye_name(lag)));
    eye_profile(lag, 64, 50, 10);
    eye_profile(lead, $urandom_range(40, 10), 20, 10);
    traffic(1750, 0, 10, 3, 0);
    watch_registers(1500);
    hold_credits(lag, 1);
    check_full(lag);
    step_full(lag);

    if (lag == LEFT) begin
      // Lagging eye slow with the banks full
      sweep_full(LEFT, 60);
      step_full(LEFT);
      hold_credits(LEFT, 0);
      eye_profile(LEFT, 64, 15, 10);
      traffic(300, 10, 30, 6, 5);
    end
    else begin
      sweep_full(RIGHT, 30);
      step_full(RIGHT);
      info("random stalls on both eyes, pauses inside packets, barriers");
      hold_credits(RIGHT, 0);
      eye_profile(LEFT, MAX_CREDITS, 30, 25);
      eye_profile(RIGHT, $urandom_range(20, 10), 40, 25);
      vma_tb.u_geometry.packets_left = 0;
      traffic(400, 20, 40, 20, 8);
    end

    // One eye held back at random, so that it lags the other by a few packets
    while (!vma_tb.u_geometry.idle()) begin
      int eye = $urandom_range(1);
      watch_registers($urandom_range(120, 20));
      hold_credits(eye, 1);
      watch_registers($urandom_range(40, 8));
      hold_credits(eye, 0);
    end
    settle();
    check_registers();
  endtask

  task automatic test_barrier();
    int end_fourth;
    int stop;

    eye_profile(LEFT, 20, 0, 0);
    eye_profile(RIGHT, 20, 0, 0);

    // Four outstanding, tokens held back
    info("four barriers outstanding with every token held back");
    hold_tokens(LEFT, 1);
    hold_tokens(RIGHT, 1);
    vma_tb.u_geometry.script({"00100100100", "100000000000000000000"});
    settle(50, 2000, 0);
    if (barriers != 4) begin
      error($sformatf("%0d barrier headers accepted, expected 4", barriers));
    end
    else begin
      end_fourth = barrier_end[3];
      if (accepted < end_fourth + 1)
        error($sformatf("the fourth barrier's end beat (beat %0d) was not accepted, %0d beats accepted",
                        end_fourth, accepted));
      if (accepted > end_fourth + 3)
        error($sformatf("ingress took %0d beats past the fourth outstanding barrier, at most one packet may wait",
                        accepted - end_fourth - 1));
      info($sformatf("ingress stopped %0d beats past the fourth barrier's end beat", accepted - end_fourth - 1));
      for (int eye = 0; eye < EYES; eye++)
        if (received[eye] != barrier_end[0] + 1)
          error($sformatf("%s eye stopped at beat %0d, expected the first barrier's end beat %0d",
                          eye_name(eye), received[eye], barrier_end[0]));
    end
    if (vma_tb.ing_ready)
      error("ing_ready high with four barriers outstanding and a header waiting");
    check_registers();

    // One token alone releases nothing
    hold_tokens(LEFT, 0);
    watch_registers(60);
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] != barrier_end[0] + 1)
        error($sformatf("%s eye moved past the first barrier with only the left token",
                        eye_name(eye)));
    hold_tokens(RIGHT, 0);
    settle();
    check_registers();

    // Spurious token with no barrier outstanding
    info("left token with no barrier outstanding");
    vma_tb.u_raster_left.manual_tokens = 1;
    settle();
    check_registers();
    hold_tokens(LEFT, 1);
    vma_tb.u_geometry.script("10000000000");
    watch_registers(120);
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] != barrier_end[4] + 1)
        error($sformatf("%s eye at beat %0d with the left token of barrier 4 held back, expected %0d",
                        eye_name(eye), received[eye], barrier_end[4] + 1));
    hold_tokens(LEFT, 0);
    settle();

    // Early token, before the right eye has the end beat
    info("right token before the right eye has received the barrier's end beat");
    hold_credits(RIGHT, 1);
    vma_tb.u_geometry.script({"00000000000000000000", "1", "0000000000"});
    watch_registers(80);
    if (token_fate(RIGHT) != TOKEN_DROPPED)
      error("bench: right eye not far enough behind for an early token");
    vma_tb.u_raster_right.manual_tokens = 1;
    clocks(10);
    hold_credits(RIGHT, 0);
    settle();
    hold_tokens(RIGHT, 1);
    vma_tb.u_geometry.script("10000000000");
    watch_registers(120);
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] != barrier_end[6] + 1)
        error($sformatf("%s eye at beat %0d with the right token of barrier 6 held back, expected %0d",
                        eye_name(eye), received[eye], barrier_end[6] + 1));
    hold_tokens(RIGHT, 0);
    settle();
    check_registers();

    // Tokens around a retirement
    info("left tokens in the cycles around a retirement");
    hold_tokens(LEFT, 1);
    hold_tokens(RIGHT, 1);
    vma_tb.u_geometry.script({"1000000000", "1000000000000000"});
    settle();
    hold_tokens(LEFT, 0);
    watch_registers(20);
    vma_tb.u_raster_left.manual_tokens = 6;
    hold_tokens(RIGHT, 0);
    clocks(8);
    hold_tokens(LEFT, 1);
    watch_registers(100);
    stop = barrier_end[8] + 1;
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] > stop)
        error($sformatf("%s eye at beat %0d with the left token of barrier 8 held back, expected at most %0d",
                        eye_name(eye), received[eye], stop));
    hold_tokens(LEFT, 0);
    settle();
    check_registers();

    status_edges();
    status_skid();
    retired_edges();

    // Token errors last until a core reset
    pulse_core_reset(CORE_RESET_CYCLES, 1, 0, 0);
    settle();
    check_registers();
  endtask

  // Both tokens of the oldest outstanding barrier, sampled at edge
  // `sample_cycle`. Each eye must already hold that barrier's end beat.
  task automatic retire_at(longint sample_cycle);
    if (vma_tb.u_raster_left.token_due.size() != 1 || vma_tb.u_raster_right.token_due.size() != 1)
      error($sformatf("bench: %0d left and %0d right tokens due, expected one each",
                      vma_tb.u_raster_left.token_due.size(), vma_tb.u_raster_right.token_due.size()));
    void'(vma_tb.u_raster_left.token_due.pop_front());
    void'(vma_tb.u_raster_right.token_due.pop_front());
    force_token(LEFT, sample_cycle, TOKEN_COUNTS);
    force_token(RIGHT, sample_cycle, TOKEN_COUNTS);
  endtask

  // STATUS EDGES
  // One barrier at a time on an idle block. STATUS is read 2 to 6 edges after
  // the end beat is accepted and 0 to 4 edges after the edge that samples both
  // tokens, so both edges at which the count changes are read on either side.
  task automatic status_edges();
    longint end_accepted;
    longint retire_token;
    int     barrier;

    info("STATUS read at the edges around a barrier's end beat and around its retirement");
    for (int offset = 0; offset < 5; offset++) begin
      barrier = barriers;
      hold_tokens(LEFT, 1);
      hold_tokens(RIGHT, 1);
      do @(posedge vma_tb.clk); while ((cycle + offset) % 2 == 0);

      // An idle block takes the header at the next edge and the end beat at the one after
      end_accepted = cycle + 2;
      vma_tb.u_geometry.script("1");
      read_at(ADDR_STATUS, end_accepted + 2 + offset);
      settle();
      if (barriers != barrier + 1 || barrier_taken[barrier] != end_accepted + MATCHER_CYCLES)
        error($sformatf("bench: end beat of barrier %0d not accepted at edge %0d", barrier, end_accepted));

      retire_token = cycle + 3;
      if ((retire_token + offset) % 2 == 0) retire_token++;
      retire_at(retire_token);
      read_at(ADDR_STATUS, retire_token + offset);
      hold_tokens(LEFT, 0);
      hold_tokens(RIGHT, 0);
      settle();
    end
    check_registers();
  endtask

  // A fifth barrier waits at ingress behind four outstanding ones, with its end
  // beat in the skid buffer. The oldest barrier then retires, and STATUS is read
  // on either side of its retirement (2 and 3 edges after the edge that
  // samples its tokens) and of the matcher taking the waiting end beat (6 and 7).
  task automatic status_skid();
    int     offsets[4] = '{2, 3, 6, 7};
    longint retire_token;
    int     first;

    info("fifth barrier's end beat in the skid buffer, STATUS read as the oldest barrier retires");
    foreach (offsets[index]) begin
      int offset = offsets[index];
      first = barriers;
      hold_tokens(LEFT, 1);
      hold_tokens(RIGHT, 1);
      vma_tb.u_geometry.script({"1001001001", "10"});
      settle(50, 2000, 0);
      if (barriers != first + 5 || accepted != barrier_end[first + 4] + 1 || barrier_taken[first + 4] >= 0)
        error($sformatf("bench: end beat of barrier %0d not waiting in the skid buffer", first + 4));
      if (vma_tb.ing_ready)
        error("ing_ready high with a barrier's end beat waiting behind four outstanding barriers");
      if (index == 0)
        check_registers();

      retire_token = cycle + 3;
      if ((retire_token + offset) % 2 == 0) retire_token++;
      retire_at(retire_token);
      read_at(ADDR_STATUS, retire_token + offset);
      hold_tokens(LEFT, 0);
      hold_tokens(RIGHT, 0);
      settle();
    end
    check_registers();
  endtask

  // RETIRED EDGES
  // One barrier at a time on an idle block, with RETIRED read 0 to 5 edges
  // after the edge that samples both tokens. A read 3 edges after finds the
  // barrier gone from STATUS and not yet in RETIRED.
  task automatic retired_edges();
    longint retire_token;

    info("RETIRED read at the edges around a retirement");
    for (int offset = 0; offset < 6; offset++) begin
      hold_tokens(LEFT, 1);
      hold_tokens(RIGHT, 1);
      vma_tb.u_geometry.script("1");
      settle();

      retire_token = cycle + 3;
      if ((retire_token + offset) % 2 == 0) retire_token++;
      retire_at(retire_token);
      read_at(ADDR_RETIRED, retire_token + offset);
      hold_tokens(LEFT, 0);
      hold_tokens(RIGHT, 0);
      settle();
    end
    check_registers();
  endtask

  task automatic force_token(int eye, longint sample_cycle, token_fate_t expected);
    if (eye == LEFT) vma_tb.u_raster_left.force_token(sample_cycle, expected);
    else vma_tb.u_raster_right.force_token(sample_cycle, expected);
  endtask

  // Returns once the end beat of barrier `index` has been accepted.
  task automatic wait_barrier_end(int index, int timeout = 400);
    int waited = 0;
    while (!(barriers > index && accepted > barrier_end[index])) begin
      @(posedge vma_tb.clk);
      if (++waited > timeout) begin
        error($sformatf("bench: end beat of barrier %0d not accepted in %0d cycles", index, timeout));
        return;
      end
    end
  endtask

  task automatic test_token_timing();
    logic [31:0] data;
    longint retire_token;
    longint end_accepted;
    int first;

    eye_profile(LEFT, 24, 0, 0);
    eye_profile(RIGHT, 24, 0, 0);
    clocks(40);

    // Tokens in the cycle of a retirement
    info("left and right tokens sampled in the cycle in which barrier 0 retires");
    hold_tokens(LEFT, 1);
    hold_tokens(RIGHT, 1);
    vma_tb.u_geometry.script({"0001", "000000000000", "1", "0000"});
    settle();
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] != barrier_end[0] + 1)
        error($sformatf("%s eye at beat %0d with barrier 0 outstanding, expected %0d",
                        eye_name(eye), received[eye], barrier_end[0] + 1));
    hold_tokens(LEFT, 0);
    clocks(10);
    if (tokens[LEFT] != 1)
      error("bench: left token of barrier 0 not sent");
    void'(vma_tb.u_raster_right.token_due.pop_front());
    retire_token = cycle + 4;
    force_token(RIGHT, retire_token, TOKEN_COUNTS);
    force_token(RIGHT, retire_token + 1, TOKEN_DROPPED);
    force_token(LEFT, retire_token + 1, TOKEN_DROPPED);
    hold_tokens(RIGHT, 0);
    clocks(8);
    hold_tokens(LEFT, 1);
    watch_registers(100);
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] != barrier_end[1] + 1)
        error($sformatf("%s eye at beat %0d with the left token of barrier 1 held back, expected %0d",
                        eye_name(eye), received[eye], barrier_end[1] + 1));
    hold_tokens(LEFT, 0);
    settle();
    if (tokens_dropped[LEFT] != 1 || tokens_dropped[RIGHT] != 1)
      error($sformatf("bench: %0d left and %0d right tokens dropped, expected 1 each",
                      tokens_dropped[LEFT], tokens_dropped[RIGHT]));
    check_registers();

    // Spurious tokens in the first cycle in which they count
    pulse_core_reset(CORE_RESET_CYCLES, 1, 0, 0);
    settle();
    check_registers();
    for (int round = 0; round < 2; round++) begin
      info($sformatf("both tokens of barrier %0d sampled %0d edges after its end beat was accepted",
                     barriers, GRANT_CYCLES + 1));
      first = barriers;
      vma_tb.u_geometry.script(round == 0 ? "1000" : "000001000000");
      wait_barrier_end(first);
      end_accepted = stream[barrier_end[first] - stream_base].accept_cycle;
      for (int eye = 0; eye < EYES; eye++)
        force_token(eye, end_accepted + GRANT_CYCLES + 1, TOKEN_COUNTS);
      while (cycle < end_accepted + GRANT_CYCLES + 1) @(posedge vma_tb.clk);
      for (int eye = 0; eye < EYES; eye++)
        if (received[eye] > barrier_end[first])
          error($sformatf("bench: %s eye already has the end beat of barrier %0d", eye_name(eye), first));
      settle();
      read_register(ADDR_ERROR, data);
      if (data[0] !== 1'b0)
        error($sformatf("ERROR read %h, barrier-order error set by tokens that counted before the barrier's beats were driven", data));
      if (data[2:1] !== 2'b11)
        error($sformatf("ERROR read %h, the real tokens after counted spurious ones must set both token errors", data));
      check_registers();
    end
  endtask

  task automatic test_credits();
    logic [31:0] data;
    int start[EYES];

    // Full buffers, nothing sent
    info($sformatf("both raster cores hand over %0d credits", MAX_CREDITS));
    eye_profile(LEFT, MAX_CREDITS, 0, 0);
    eye_profile(RIGHT, MAX_CREDITS, 0, 0);
    settle();
    check_registers();

    // Every held credit spent once, then no more
    hold_credits(LEFT, 1);
    hold_credits(RIGHT, 1);
    clocks(20);
    start = received;
    traffic(200, 0, 0, 1, 0);
    watch_registers(700);
    for (int eye = 0; eye < EYES; eye++)
      if (received[eye] - start[eye] != MAX_CREDITS)
        error($sformatf("%s eye took %0d beats on %0d credits", eye_name(eye), received[eye] - start[eye], MAX_CREDITS));
    check_registers();

    // One eye refilled to the limit while the other drains
    hold_credits(LEFT, 0);
    settle();
    check_registers();
    hold_credits(RIGHT, 0);
    traffic(300, 30, 20, 4, 5);
    settle();
    check_registers();
  endtask

  task automatic test_core_reset();
    eye_profile(LEFT, 48, 20, 30);
    eye_profile(RIGHT, 16, 20, 30);
    write_register(ADDR_SCRATCH, 32'hC0DE_5EED);
    for (int iteration = 0; iteration < 4; iteration++) begin
      int lead = iteration % 2 == 0 ? 1 : -3;
      bit early = iteration < 2 || iteration == 3;
      traffic(100000, 10, 30, 4, 10);
      watch_registers($urandom_range(300, 100));
      case (iteration)
        0: begin
          // Left raster core full, the block holding no left credit
          hold_credits(LEFT, 1);
          watch_registers(100);
        end
        1: begin
          // Between a header and its end beat
          while (!(accepted % 2 == 1 && vma_tb.u_geometry.pause >= 3)) @(posedge vma_tb.clk);
        end
        2: begin
          // Barrier outstanding with its tokens on the way
          while (outstanding() == 0) @(posedge vma_tb.clk);
          clocks($urandom_range(12));
        end
        default: ;
      endcase
      pulse_core_reset(CORE_RESET_CYCLES, lead, early, 1);
      hold_credits(LEFT, 0);

      // Traffic after the reset, with every credit spent once
      watch_registers($urandom_range(200, 100));
      hold_credits(LEFT, 1);
      hold_credits(RIGHT, 1);
      watch_registers(60);
      hold_credits(LEFT, 0);
      hold_credits(RIGHT, 0);
      watch_registers(50);
      vma_tb.u_geometry.packets_left = 0;
      settle();
      check_registers();
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] packets_before;
    logic [1:0]  resp;
    bit          aborted;
    int          phase_ps;
    int          period_ps = vma_tb.low_ps + vma_tb.high_ps;

    eye_profile(LEFT, 24, 20, 10);
    eye_profile(RIGHT, 12, 20, 10);
    traffic(100000, 10, 20, 4, 5);
    for (int iteration = 0; iteration < 4; iteration++) begin
      watch_registers($urandom_range(200, 60));
      write_register(ADDR_SCRATCH, $urandom | 32'h1);
      expect_register(ADDR_SCRATCH, scratch);
      read_register(ADDR_PACKETS, packets_before);

      // A write in flight when the reset comes
      phase_ps = iteration < 2 ? iteration * period_ps + $urandom_range(period_ps - 50, 50)
                               : $urandom_range(2 * period_ps - 50, 50);
      info($sformatf("register reset %0d ps after a rising edge of clk_reg", phase_ps));
      fork
        vma_tb.u_axi.write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'hF, 0, 6, resp, aborted);
        pulse_register_reset(REG_RESET_CYCLES, phase_ps);
      join

      // First access after the reset
      if (iteration % 2 == 0) begin
        read_register(ADDR_SCRATCH, data);
        check_first_read();
        if (data !== 32'h0)
          error($sformatf("SCRATCH read %h after a register reset, expected 0", data));
      end
      else begin
        write_register(ADDR_SCRATCH, 32'hA5C3_0F96, 4'b1011);
        check_first_write();
        expect_register(ADDR_SCRATCH, scratch);
      end
      read_register(ADDR_PACKETS, data);
      if (data < packets_before || data > packets)
        error($sformatf("PACKETS read %0d after a register reset, %0d before it, %0d accepted",
                        data, packets_before, packets));
    end
    vma_tb.u_geometry.packets_left = 0;
    settle();
    check_registers();
  endtask

  task automatic test_both_reset();
    logic [31:0] data;
    int period_ps = vma_tb.low_ps + vma_tb.high_ps;

    eye_profile(LEFT, 20, 20, 10);
    eye_profile(RIGHT, 14, 20, 10);
    traffic(100000, 10, 20, 4, 5);
    for (int iteration = 0; iteration < 4; iteration++) begin
      int  phase = iteration % 2;            // clk cycle of the clk_reg period
      int  both_cycles = 2 * REG_RESET_CYCLES;
      int  core_cycles = iteration == 3 ? both_cycles + 4 : both_cycles;
      int  reg_cycles = iteration == 2 ? both_cycles + 4 : both_cycles;
      int  offset_ps;
      watch_registers($urandom_range(200, 60));
      write_register(ADDR_SCRATCH, $urandom | 32'h1);

      @(posedge vma_tb.clk_reg);
      if (phase == 1) @(posedge vma_tb.clk);
      offset_ps = $urandom_range(period_ps - 50, 50);
      #(offset_ps * 1ps);
      info($sformatf("both resets in clk cycle %0d of the clk_reg period, rst_n for %0d and reg_rst_n for %0d clk cycles",
                     phase, core_cycles, reg_cycles));
      vma_tb.rst_n = 1'b0;
      vma_tb.geometry_reset_n = 1'b0;
      vma_tb.raster_reset_n = 1'b0;
      vma_tb.u_scoreboard.ingress_enable = 0;
      vma_tb.u_scoreboard.link_enable = 0;
      core_reset();
      assert_register_reset();
      fork
        begin
          #(core_cycles * period_ps * 1ps);
          release_core(0, 0);
        end
        begin
          #(reg_cycles * period_ps * 1ps);
          release_register_reset();
          read_register(ADDR_SCRATCH, data);
          check_first_read();
          if (data !== 32'h0)
            error($sformatf("SCRATCH read %h after both resets, expected 0", data));
        end
      join
      read_register(ADDR_ERROR, data);
      if (data !== 32'h0)
        error($sformatf("ERROR read %h after both resets, expected 0", data));
    end
    vma_tb.u_geometry.packets_left = 0;
    settle();
    check_registers();
  endtask

  // Judged 1 ps after each event, once the zero-delay logic has settled
  function automatic void check_valids_low(string moment);
    if (vma_tb.axi_bvalid || vma_tb.axi_rvalid)
      error($sformatf("AXI response valid high (b %b, r %b) %s", vma_tb.axi_bvalid, vma_tb.axi_rvalid, moment));
  endfunction

  // Register reset phase_ps after the clk_reg edge that takes a read and a
  // write. AXI asks for both valids low while the reset is asserted, from the
  // moment it falls, so the responses that wait on their readies must drop.
  task automatic reset_under_responses(int phase_ps);
    @(posedge vma_tb.clk_reg);
    #(phase_ps * 1ps);
    if (!vma_tb.axi_bvalid || !vma_tb.axi_rvalid)
      error($sformatf("read and write responses not both waiting (b %b, r %b) when reg_rst_n fell",
                      vma_tb.axi_bvalid, vma_tb.axi_rvalid));
    assert_register_reset();
    #1ps;
    check_valids_low("just after reg_rst_n fell");
    for (int edge_index = 1; edge_index <= REG_RESET_CYCLES; edge_index++) begin
      @(posedge vma_tb.clk_reg);
      #1ps;
      check_valids_low($sformatf("after clk_reg edge %0d, which samples reg_rst_n low", edge_index));
    end
    #((phase_ps - 1) * 1ps);
    release_register_reset();
  endtask

  task automatic test_reg_reset_pending();
    logic [31:0] data;
    logic [1:0]  read_resp, write_resp;
    bit          read_aborted, write_aborted;
    int          phase_ps;
    int          period_ps = vma_tb.low_ps + vma_tb.high_ps;

    eye_profile(LEFT, 24, 20, 10);
    eye_profile(RIGHT, 16, 20, 10);
    traffic(100000, 10, 20, 4, 5);
    for (int iteration = 0; iteration < 2; iteration++) begin
      watch_registers($urandom_range(200, 60));
      write_register(ADDR_SCRATCH, $urandom | 32'h1);
      phase_ps = iteration * period_ps + $urandom_range(period_ps - 50, 50);
      info($sformatf("register reset %0d ps after the edge that takes a read and a write", phase_ps));

      // Both readies held low well past the reset
      fork
        vma_tb.u_axi.read(ADDR_PACKETS, data, read_resp, read_aborted, 4 * REG_RESET_CYCLES);
        vma_tb.u_axi.write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'hF, 0, 0, write_resp, write_aborted, 4 * REG_RESET_CYCLES);
        begin
          @(negedge vma_tb.clk_reg);
          reset_under_responses(phase_ps);
        end
      join
      if (!read_aborted || !write_aborted)
        error("bench: a response was taken across the register reset");

      // First access after the reset
      if (iteration == 0) begin
        read_register(ADDR_SCRATCH, data);
        check_first_read();
        if (data !== 32'h0)
          error($sformatf("SCRATCH read %h after a register reset, expected 0", data));
      end
      else begin
        write_register(ADDR_SCRATCH, 32'h5A3C_96E1);
        check_first_write();
        expect_register(ADDR_SCRATCH, scratch);
      end
    end
    vma_tb.u_geometry.packets_left = 0;
    settle();
    check_registers();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] written;
    logic [11:0] address;
    logic [3:0]  strobe;
    logic [1:0]  read_resp, write_resp;
    bit          aborted;

    eye_profile(LEFT, 16, 10, 10);
    eye_profile(RIGHT, 12, 10, 10);
    vma_tb.u_axi.ready_delay_max = 3;
    traffic(1200, 5, 10, 3, 4);

    // Constants and counters in mid-traffic
    expect_register(ADDR_CONFIG, config_value());
    expect_register(ADDR_CONFIG | 12'h3, config_value());
    for (int i = 0; i < 12; i++) begin
      check_counter_live(i % 3 == 0 ? ADDR_PACKETS : i % 3 == 1 ? ADDR_LEFT_BEATS : ADDR_RIGHT_BEATS);
      clocks($urandom_range(30));
    end
    check_counter_live(ADDR_PACKETS | 12'h1);
    for (int i = 0; i < 4; i++) begin
      read_register(ADDR_RETIRED | 12'(i), data);
      clocks($urandom_range(30));
    end

    // SCRATCH by byte
    write_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    expect_register(ADDR_SCRATCH, scratch);
    for (int i = 0; i < 10; i++) begin
      strobe = i < 4 ? 4'(1 << i) : 4'($urandom);
      write_register(ADDR_SCRATCH | 12'(i % 4), $urandom, strobe);
      expect_register(ADDR_SCRATCH, scratch);
    end

    // Address and data in either order
    write_register(ADDR_SCRATCH, 32'h1234_5678, 4'hF, 0, 3);
    expect_register(ADDR_SCRATCH, scratch);
    write_register(ADDR_SCRATCH, 32'h9ABC_DEF0, 4'hF, 3, 0);
    expect_register(ADDR_SCRATCH, scratch);
    write_register(ADDR_SCRATCH, 32'h0F1E_2D3C, 4'b0110, 2, 1);
    expect_register(ADDR_SCRATCH, scratch);
    write_register(ADDR_SCRATCH | 12'h2, 32'h4B5A_6978, 4'hF, 0, 1);
    expect_register(ADDR_SCRATCH | 12'h3, scratch);
    write_register(ADDR_SCRATCH | 12'h1, 32'h8796_A5B4, 4'b1001, 1, 0);
    expect_register(ADDR_SCRATCH | 12'h1, scratch);
    write_register(12'h020, 32'hFFFF_FFFF, 4'hF, 2, 0);
    write_register(12'h023, 32'hFFFF_FFFF, 4'hF, 0, 2);
    expect_register(ADDR_SCRATCH | 12'h2, scratch);

    // Writes to read-only registers
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
    write_register(ADDR_PACKETS, 32'h0);
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, config_value());

    // Addresses above SCRATCH
    for (int i = 0; i < 7; i++) begin
      address = i == 0 ? 12'h020 : i == 1 ? 12'hFFC : i == 2 ? 12'h024 : i == 3 ? 12'h023
              : 12'($urandom_range(12'hFFF, 12'h020));
      read_register(address, data, RESP_SLVERR);
      if (data !== 32'h0)
        error($sformatf("read of %s returned %h, expected 0", register_name(address), data));
      write_register(address, $urandom);
      expect_register(ADDR_SCRATCH, scratch);
    end

    // Read and write of SCRATCH in one cycle
    old = scratch;
    written = $urandom;
    fork
      vma_tb.u_axi.read(ADDR_SCRATCH, data, read_resp, aborted);
      write_register(ADDR_SCRATCH, written);
    join
    if (aborted || read_resp !== RESP_OKAY)
      error("SCRATCH read in the cycle of a write failed");
    if (vma_tb.u_axi.ar_edge != vma_tb.u_axi.write_edge)
      info($sformatf("read taken %0d clk_reg cycles after the write", vma_tb.u_axi.ar_edge - vma_tb.u_axi.write_edge));
    if (vma_tb.u_axi.ar_edge <= vma_tb.u_axi.write_edge && data !== old)
      error($sformatf("SCRATCH read in the cycle of a write returned %h, expected the old value %h", data, old));
    if (vma_tb.u_axi.ar_edge > vma_tb.u_axi.write_edge && data !== scratch)
      error($sformatf("SCRATCH read after a write returned %h, expected %h", data, scratch));
    expect_register(ADDR_SCRATCH, scratch);

    // Settled, then with two barriers outstanding
    wait_geometry();
    settle();
    check_registers();
    hold_tokens(RIGHT, 1);
    vma_tb.u_geometry.script("0100100");
    settle();
    check_registers();
    hold_tokens(RIGHT, 0);
    settle();
    check_registers();
  endtask

  // SRAM PORT
  // Needs the SRAM and clock-gate monitors, which bind into the banks, so it is
  // built only with VMA_SRAM_MONITOR defined.
`ifdef VMA_SRAM_MONITOR
  // Banks 0 to 3 serve the left eye on the outer port, banks 4 to 7 the right eye.
  function automatic int outer_eye(int bank);
    return bank < NUM_BANKS / 2 ? LEFT : RIGHT;
  endfunction

  // Both eyes take their next beat in the same cycle from here on.
  task automatic release_both();
    @(negedge vma_tb.clk);
    hold_credits(LEFT, 0);
    hold_credits(RIGHT, 0);
  endtask

  function automatic string read_text(vma_monitor_pkg::sram_read_t read);
    return $sformatf("packet %0d %s at cycle %0d", read.packet, string'(read.last ? "end beat" : "header"), read.cycle);
  endfunction

  // Both eyes stopped NUM_BANKS x 4 packets apart with their next words in the
  // SRAM, then released together, so that both ports of every bank ask for
  // different words in the same cycles. No read has been made since the reset,
  // so the outer port wins the first contest and the ports then alternate.
  task automatic contested_reads();
    int start[EYES];
    int next_packet[EYES];

    info("eyes 32 packets apart released together, first refill reads of every bank");
    settle();
    vma_monitor_pkg::start_log();
    hold_credits(RIGHT, 1);
    traffic(4 * NUM_BANKS, 0, 0, 1, 0);
    wait_geometry();
    settle();
    hold_credits(LEFT, 1);
    traffic(3 * NUM_BANKS, 0, 0, 1, 0);
    wait_geometry();
    settle();
    start = received;
    if (start[LEFT] - start[RIGHT] != 8 * NUM_BANKS || start[LEFT] % 2 != 0)
      error($sformatf("bench: eyes stopped at beats %0d and %0d, expected %0d apart at packet boundaries",
                      start[LEFT], start[RIGHT], 8 * NUM_BANKS));
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (vma_monitor_pkg::reads[bank].size() != 0)
        error($sformatf("bench: bank %0d read its SRAM %0d times before the eyes were released together",
                        bank, vma_monitor_pkg::reads[bank].size()));

    vma_monitor_pkg::start_log();
    release_both();
    clocks(4 * NUM_BANKS + 20);
    vma_monitor_pkg::stop_log();

    // Each port holds its next packet in the bank, and reads the one after it
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int outer = outer_eye(bank);
      int order[4] = '{outer, 1 - outer, outer, 1 - outer};
      for (int eye = 0; eye < EYES; eye++) begin
        next_packet[eye] = start[eye] / 2;
        while (next_packet[eye] % NUM_BANKS != bank) next_packet[eye]++;
        next_packet[eye] += NUM_BANKS;
      end
      if (vma_monitor_pkg::reads[bank].size() < 4) begin
        error($sformatf("bank %0d: %0d SRAM reads after the eyes were released together, expected at least 4",
                        bank, vma_monitor_pkg::reads[bank].size()));
        continue;
      end
      for (int index = 0; index < 4; index++) begin
        vma_monitor_pkg::sram_read_t read = vma_monitor_pkg::reads[bank][index];
        int eye = order[index];
        if (read.packet != next_packet[eye] || read.last != (index >= 2))
          error($sformatf("bank %0d: read %0d after the release fetched %s, expected the %s of packet %0d for the %s port (%s eye)",
                          bank, index, read_text(read), string'(index >= 2 ? "end beat" : "header"),
                          next_packet[eye], string'(eye == outer ? "outer" : "inner"), eye_name(eye)));
      end
    end
    settle();
  endtask

  // Both eyes at the same beat with their next words in the SRAM, released
  // together: one read fills both stagings, so no word is read twice.
  task automatic shared_reads();
    int first_read[int];

    info("eyes at the same beat released together, every refill word read once");
    hold_credits(LEFT, 1);
    hold_credits(RIGHT, 1);
    traffic(6 * NUM_BANKS, 0, 0, 1, 0);
    wait_geometry();
    settle();
    if (received[LEFT] != received[RIGHT])
      error($sformatf("bench: eyes stopped at beats %0d and %0d, expected the same beat", received[LEFT], received[RIGHT]));

    vma_monitor_pkg::start_log();
    release_both();
    settle();
    vma_monitor_pkg::stop_log();

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first_read.delete();
      if (vma_monitor_pkg::reads[bank].size() < 4)
        error($sformatf("bank %0d: %0d SRAM reads with both eyes in step, expected at least 4",
                        bank, vma_monitor_pkg::reads[bank].size()));
      foreach (vma_monitor_pkg::reads[bank][index]) begin
        vma_monitor_pkg::sram_read_t read = vma_monitor_pkg::reads[bank][index];
        int position = 2 * read.packet + read.last;
        if (first_read.exists(position))
          error($sformatf("bank %0d: %s read again with both eyes in step, first read at cycle %0d",
                          bank, read_text(read), first_read[position]));
        else
          first_read[position] = int'(read.cycle);
      end
    end
  endtask

  task automatic test_sram_port();
    if (vma_monitor_pkg::sram_monitors != NUM_BANKS)
      error($sformatf("SRAM monitor bound in %0d of %0d banks", vma_monitor_pkg::sram_monitors, NUM_BANKS));
    if (vma_monitor_pkg::gate_monitors < 2 * vma_pkg::STAGE_SLOTS * NUM_BANKS)
      error($sformatf("clock-gate monitor bound to %0d cells, fewer than the %0d staging slots",
                      vma_monitor_pkg::gate_monitors, 2 * vma_pkg::STAGE_SLOTS * NUM_BANKS));
    eye_profile(LEFT, ROUND_TRIP_BLOCK + 1, 0, 0);
    eye_profile(RIGHT, ROUND_TRIP_BLOCK + 1, 0, 0);
    contested_reads();
    shared_reads();
    check_registers();
  endtask
`endif

  // MAIN
  initial begin
    finished = 0;
    release_cycle = 0;
    reads_judging = 0;
    watch_retired = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test)
      "workload":   watchdog_cycles = 9000;
      "random":     watchdog_cycles = 40000;
      default:      watchdog_cycles = 12000;
    endcase

    // Power-on reset of both domains, for the longer minimum
    #(2 * REG_RESET_CYCLES * (vma_tb.low_ps + vma_tb.high_ps) * 1ps);
    vma_tb.u_raster_left.early_pulses = 0;
    vma_tb.u_raster_right.early_pulses = 0;
    release_register_reset();
    release_core(0, 0);

    case (test)
      "workload":   test_workload();
      "idle":       test_idle();
      "random":     test_random();
      "barrier":    test_barrier();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "both_reset": test_both_reset();
      "reg_reset_pending": test_reg_reset_pending();
      "registers":  test_registers();
      "token_timing": test_token_timing();
      "credits":    test_credits();
`ifdef VMA_SRAM_MONITOR
      "sram_port":  test_sram_port();
`endif
      default:      error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
