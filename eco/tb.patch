diff -ruN a/model/vma_ref_pkg.sv b/model/vma_ref_pkg.sv
--- a/model/vma_ref_pkg.sv
+++ b/model/vma_ref_pkg.sv
@@ -40,6 +40,7 @@
   typedef struct {
     logic [127:0] data;
     bit           last;
+    bit           kill;          // end beat of a killed packet
     int           epoch;         // barriers ahead of the packet since core reset
     longint       accept_cycle;
   } beat_t;
@@ -59,9 +60,12 @@
   int           barrier_end[$];  // position of each barrier's end beat
   bit           in_barrier;      // packet in progress is a barrier
   int           packet_epoch;
+  int           kills;           // killed end beats accepted
+  int           header_rsvd;     // headers accepted with the reserved bit high
 
   // EYE STATE
   int           received[EYES];
+  int           kills_received[EYES];
   int           credits[EYES];           // credit pulses the block has sampled with the link ready
   int           tokens[EYES];            // tokens that count, matched to barriers in order
   int           tokens_dropped[EYES];
@@ -70,6 +74,7 @@
   int           latency_best;
   int           latency_count;
   bit           latency_exact;           // each header must follow exactly LATENCY_CYCLES after acceptance
+  bit           beat_latency_exact;      // end beats too
 
   // REGISTER DOMAIN
   logic [31:0]  scratch;
@@ -101,8 +106,11 @@
     barrier_taken.delete();
     in_barrier = 0;
     packet_epoch = 0;
+    kills = 0;
+    header_rsvd = 0;
     for (int eye = 0; eye < EYES; eye++) begin
       received[eye] = 0;
+      kills_received[eye] = 0;
       credits[eye] = 0;
       tokens[eye] = 0;
       tokens_dropped[eye] = 0;
@@ -121,6 +129,7 @@
     latency_best = 1 << 30;
     latency_count = 0;
     latency_exact = 0;
+    beat_latency_exact = 0;
     core_reset();
     register_reset();
   endfunction
@@ -130,10 +139,16 @@
     return position % 2 == 0;
   endfunction
 
-  function automatic void accept(logic [127:0] data);
+  // The reserved bit is the kill on an end beat and is ignored on a header.
+  function automatic void accept(logic [127:0] data, logic rsvd);
     beat_t beat;
     beat.data = data;
     beat.last = !is_header(accepted);
+    beat.kill = beat.last && rsvd === 1'b1;
+    if (beat.kill)
+      kills++;
+    if (!beat.last && rsvd === 1'b1)
+      header_rsvd++;
     beat.accept_cycle = cycle;
     if (is_header(accepted)) begin
       in_barrier = data[3:0] == TYPE_BARRIER;
@@ -199,7 +214,7 @@
 
   // EYE LINKS
   // Checks one beat seen on an eye link and moves that eye on.
-  function automatic void eye_beat(int eye, logic [127:0] data, bit last);
+  function automatic void eye_beat(int eye, logic [127:0] data, bit last, logic rsvd);
     int    index;
     beat_t beat;
     string name = eye_name(eye);
@@ -221,6 +236,13 @@
       error($sformatf("%s eye: beat %0d data %h, expected %h", name, received[eye], data, beat.data));
     if (last !== beat.last)
       error($sformatf("%s eye: beat %0d last %0d, expected %0d", name, received[eye], last, beat.last));
+    if (rsvd !== beat.kill)
+      error($sformatf("%s eye: beat %0d reserved bit %b on %s", name, received[eye], rsvd,
+                      !beat.last ? string'("a header")
+                      : beat.kill ? string'("the end beat of a killed packet")
+                      : string'("the end beat of a packet not killed")));
+    if (rsvd === 1'b1 && beat.kill)
+      kills_received[eye]++;
 
     // Barrier release
     if (beat.epoch > 0) begin
@@ -231,9 +253,12 @@
                           eye_name(side)));
     end
 
-    // Latency of headers
+    // Latency of headers, and of end beats where asked
+    latency = int'(cycle - 1 - beat.accept_cycle);
+    if (beat.last && beat_latency_exact && latency != LATENCY_CYCLES)
+      error($sformatf("%s eye: end beat %0d took %0d cycles on an idle block, expected %0d",
+                      name, received[eye], latency, LATENCY_CYCLES));
     if (!beat.last) begin
-      latency = int'(cycle - 1 - beat.accept_cycle);
       latency_count++;
       if (latency > latency_worst) latency_worst = latency;
       if (latency < latency_best) latency_best = latency;
diff -ruN a/tb/vma_geometry.sv b/tb/vma_geometry.sv
--- a/tb/vma_geometry.sv
+++ b/tb/vma_geometry.sv
@@ -14,12 +14,18 @@
   int pause_max;
   int barrier_percent;
   bit barrier_script[$];   // types of the next headers, ahead of the random ones
+  int kill_percent;        // end beats offered with ing_rsvd high
+  int header_rsvd_percent; // headers offered with ing_rsvd high, which the block ignores
+  int idle_rsvd_percent;   // cycles without a beat with ing_rsvd high
+  bit kill_script[$];      // kills of the next end beats, ahead of the random ones
+  bit hold_end;            // end beat held back until cleared
 
   // STATE
   bit header_next;
   bit taken;
   int pause;
   int packets_sent;        // headers offered since reset
+  bit offered;             // a beat offered at this edge
 
   initial begin
     packets_left = 0;
@@ -27,6 +33,10 @@
     pause_percent = 0;
     pause_max = 1;
     barrier_percent = 0;
+    kill_percent = 0;
+    header_rsvd_percent = 0;
+    idle_rsvd_percent = 0;
+    hold_end = 0;
     ing_valid = 1'b0;
     ing_data = '0;
     ing_rsvd = 1'b0;
@@ -52,6 +62,22 @@
     packets_left += pattern.len();
   endfunction
 
+  // Queues kills for the next end beats, 1 for a kill.
+  function automatic void script_kills(string pattern);
+    for (int i = 0; i < pattern.len(); i++)
+      kill_script.push_back(pattern[i] == "1");
+  endfunction
+
+  // The random draws are skipped at 0%, so runs without kills keep their sequences
+  function automatic bit chance(int percent);
+    return percent > 0 && $urandom_range(99) < percent;
+  endfunction
+
+  function automatic bit end_rsvd();
+    if (kill_script.size() > 0) return kill_script.pop_front();
+    return chance(kill_percent);
+  endfunction
+
   function automatic bit idle();
     return packets_left == 0 && header_next && !ing_valid;
   endfunction
@@ -68,12 +94,15 @@
       ing_valid <= 1'b0;
       ing_data <= '0;
       ing_rsvd <= 1'b0;
+      kill_script.delete();
+      hold_end = 0;
       header_next = 1'b1;
       pause = 0;
       packets_sent = 0;
       ready_seen = 1'b0;
     end
     else begin
+      offered = 0;
       if (ing_ready)
         ready_seen = 1'b1;
 
@@ -89,6 +118,8 @@
           if (ready_seen && packets_left > 0 && (packets_sent == 0 || !(gap_percent > 0 && $urandom_range(99) < gap_percent))) begin
             ing_valid <= 1'b1;
             ing_data <= header_beat();
+            ing_rsvd <= chance(header_rsvd_percent);
+            offered = 1;
             packets_left--;
             packets_sent++;
             header_next = 1'b0;
@@ -97,11 +128,17 @@
         else if (pause > 0) begin
           pause--;
         end
-        else begin
+        else if (!hold_end) begin
           ing_valid <= 1'b1;
           ing_data <= random_beat();
+          ing_rsvd <= end_rsvd();
+          offered = 1;
           header_next = 1'b1;
         end
+
+        // Noise on the reserved bit between beats, which the block must not sample
+        if (!offered)
+          ing_rsvd <= chance(idle_rsvd_percent);
       end
     end
   end
diff -ruN a/tb/vma_kill_tests.sv b/tb/vma_kill_tests.sv
--- a/tb/vma_kill_tests.sv
+++ b/tb/vma_kill_tests.sv
@@ -0,0 +1,281 @@
+module vma_kill_tests;
+
+  import vma_ref_pkg::*;
+
+  // CONTROLS
+  // The bit is also driven high on some headers and between beats, where the
+  // block must ignore it.
+  function automatic void random_kills(int kill_percent, int header_percent = 10, int idle_percent = 10);
+    vma_tb.u_geometry.kill_percent = kill_percent;
+    vma_tb.u_geometry.header_rsvd_percent = header_percent;
+    vma_tb.u_geometry.idle_rsvd_percent = idle_percent;
+  endfunction
+
+  task automatic wait_delivered(int position, int timeout = 400);
+    int waited = 0;
+    while (received[LEFT] <= position || received[RIGHT] <= position) begin
+      @(posedge vma_tb.clk);
+      if (++waited > timeout) begin
+        error($sformatf("bench: beat %0d not on both links in %0d cycles (left %0d, right %0d)",
+                        position, timeout, received[LEFT], received[RIGHT]));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_accepted(int count, int timeout = 400);
+    int waited = 0;
+    while (accepted < count) begin
+      @(posedge vma_tb.clk);
+      if (++waited > timeout) begin
+        error($sformatf("bench: %0d beats accepted after %0d cycles, expected %0d", accepted, timeout, count));
+        return;
+      end
+    end
+  endtask
+
+  // Every kill accepted since the last core reset must have reached both
+  // eyes, and the phase must have made at least the given number.
+  int kills_before;
+
+  task automatic check_kills(string phase, int at_least = 1);
+    vma_tb.u_tests.settle();
+    info($sformatf("%s: %0d kills accepted, %0d and %0d delivered left and right, %0d headers with the bit high",
+                   phase, kills, kills_received[LEFT], kills_received[RIGHT], header_rsvd));
+    if (kills - kills_before < at_least)
+      error($sformatf("bench: %0d kills accepted in %s, expected at least %0d", kills - kills_before, phase, at_least));
+    kills_before = kills;
+    for (int eye = 0; eye < EYES; eye++)
+      if (kills_received[eye] != kills)
+        error($sformatf("%s eye: %0d kills delivered, %0d accepted", eye_name(eye), kills_received[eye], kills));
+    vma_tb.u_tests.check_registers();
+  endtask
+
+  // HEADER ON BOTH LINKS BEFORE THE END BEAT
+  // Each end beat is held back until both eyes have the header, so the kill
+  // arrives after the packet has left. Every beat must still take exactly the
+  // idle latency.
+  task automatic kill_after_header();
+    info("end beats killed after their headers reached both eyes");
+    vma_tb.u_tests.eye_profile(LEFT, 32, 0, 4);
+    vma_tb.u_tests.eye_profile(RIGHT, 32, 0, 4);
+    random_kills(0, 0, 50);
+    vma_tb.u_tests.traffic(0, 0, 0, 1, 0);
+    latency_exact = 1;
+    beat_latency_exact = 1;
+    for (int packet = 0; packet < 3 * NUM_BANKS; packet++) begin
+      int header = accepted;
+      vma_tb.u_geometry.header_rsvd_percent = packet % 2 == 0 ? 100 : 0;
+      vma_tb.u_geometry.hold_end = 1;
+      vma_tb.u_geometry.script(string'(packet == 9 ? "1" : "0"));
+      vma_tb.u_geometry.script_kills(string'(packet % 3 == 2 ? "0" : "1"));
+      wait_delivered(header);
+      vma_tb.u_tests.clocks($urandom_range(16));
+      vma_tb.u_geometry.hold_end = 0;
+      vma_tb.u_tests.settle(30);
+    end
+    latency_exact = 0;
+    beat_latency_exact = 0;
+    check_kills("kills after the header", 2 * NUM_BANKS);
+  endtask
+
+  // ONE EYE FAR BEHIND
+  // The lagging eye stops until every bank entry is taken, so each kill waits
+  // in its bank while ingress refills the entries that both eyes have left.
+  task automatic kill_lagging(int lag);
+    int lead = 1 - lag;
+    info($sformatf("kills with the %s eye stopped until the banks fill", eye_name(lag)));
+    vma_tb.u_tests.eye_profile(lag, 64, 20, 10);
+    vma_tb.u_tests.eye_profile(lead, 20, 10, 10);
+    random_kills(50, 20, 20);
+    vma_tb.u_tests.hold_credits(lag, 1);
+    vma_tb.u_tests.traffic(NUM_BANKS * BANK_ENTRIES + 4 * NUM_BANKS, 0, 10, 3, 0);
+    vma_tb.u_tests.check_full(lag);
+    vma_tb.u_tests.traffic(NUM_BANKS * BANK_ENTRIES / 2, 0, 10, 3, 0);
+    vma_tb.u_tests.hold_credits(lag, 0);
+    vma_tb.u_tests.wait_geometry(12000);
+    check_kills($sformatf("%s eye far behind", eye_name(lag)), NUM_BANKS * BANK_ENTRIES / 2);
+  endtask
+
+  // PAUSES INSIDE PACKETS
+  // A register reset comes in the middle and must leave the kills alone.
+  task automatic kill_pauses();
+    info("kills with long pauses inside packets and credit stalls on both eyes");
+    vma_tb.u_tests.eye_profile(LEFT, 24, 30, 20);
+    vma_tb.u_tests.eye_profile(RIGHT, 12, 40, 20);
+    random_kills(40, 20, 30);
+    vma_tb.u_tests.traffic(500, 20, 60, 20, 5);
+    vma_tb.u_tests.watch_registers($urandom_range(300, 100));
+    info("register reset alone in the middle of the kills");
+    vma_tb.u_tests.pulse_register_reset(REG_RESET_CYCLES, $urandom_range(2 * (vma_tb.low_ps + vma_tb.high_ps) - 50, 50));
+    while (!vma_tb.u_geometry.idle()) begin
+      int eye = $urandom_range(1);
+      vma_tb.u_tests.watch_registers($urandom_range(120, 20));
+      vma_tb.u_tests.hold_credits(eye, 1);
+      vma_tb.u_tests.watch_registers($urandom_range(40, 8));
+      vma_tb.u_tests.hold_credits(eye, 0);
+    end
+    check_kills("pauses inside packets", 100);
+  endtask
+
+  // BARRIERS
+  task automatic kill_barriers();
+    int first;
+
+    info("kills on barriers and on the packets around them");
+    vma_tb.u_tests.eye_profile(LEFT, 20, 0, 6);
+    vma_tb.u_tests.eye_profile(RIGHT, 20, 0, 6);
+    random_kills(0, 30, 20);
+    vma_tb.u_geometry.script("01100100110");
+    vma_tb.u_geometry.script_kills("11010111001");
+    check_kills("kills around barriers", 7);
+
+    // Eyes stopped on a killed barrier end beat until the tokens come
+    info("both eyes held at a killed barrier end beat");
+    first = barriers;
+    vma_tb.u_tests.hold_tokens(LEFT, 1);
+    vma_tb.u_tests.hold_tokens(RIGHT, 1);
+    vma_tb.u_geometry.script("0010000");
+    vma_tb.u_geometry.script_kills("0110100");
+    vma_tb.u_tests.settle(50, 2000, 0);
+    for (int eye = 0; eye < EYES; eye++)
+      if (received[eye] != barrier_end[first] + 1)
+        error($sformatf("%s eye at beat %0d with barrier %0d outstanding, expected %0d",
+                        eye_name(eye), received[eye], first, barrier_end[first] + 1));
+    vma_tb.u_tests.hold_tokens(LEFT, 0);
+    vma_tb.u_tests.hold_tokens(RIGHT, 0);
+    check_kills("eyes held at a killed barrier", 3);
+
+    // Four killed barriers outstanding, and a fifth waiting at ingress with its
+    // killed end beat in the skid buffer
+    info("four killed barriers outstanding and a fifth waiting, every token held back");
+    first = barriers;
+    vma_tb.u_tests.hold_tokens(LEFT, 1);
+    vma_tb.u_tests.hold_tokens(RIGHT, 1);
+    vma_tb.u_geometry.script({"0100101001", "1000"});
+    vma_tb.u_geometry.script_kills({"0100101001", "1110"});
+    vma_tb.u_tests.settle(50, 2000, 0);
+    if (barriers != first + 5 || accepted != barrier_end[first + 4] + 1 || barrier_taken[first + 4] >= 0)
+      error($sformatf("bench: killed end beat of barrier %0d not waiting in the skid buffer", first + 4));
+    if (vma_tb.ing_ready)
+      error("ing_ready high with four barriers outstanding and a barrier's end beat waiting");
+    vma_tb.u_tests.check_registers();
+    vma_tb.u_tests.hold_tokens(LEFT, 0);
+    vma_tb.u_tests.hold_tokens(RIGHT, 0);
+    check_kills("four killed barriers", 7);
+
+    // Barrier end beat killed after its header reached both eyes
+    info("barrier end beat killed after the header reached both eyes");
+    first = accepted;
+    vma_tb.u_geometry.hold_end = 1;
+    vma_tb.u_geometry.script("1");
+    vma_tb.u_geometry.script_kills("1");
+    wait_delivered(first);
+    vma_tb.u_tests.clocks($urandom_range(12, 4));
+    vma_tb.u_geometry.hold_end = 0;
+    vma_tb.u_geometry.script("00");
+    check_kills("barrier killed late", 1);
+  endtask
+
+  // CORE RESET INSIDE A KILLED PACKET
+  // The partial packet is dropped, so its kill must not show on the packets
+  // that follow, which start again at slot 0 of bank 0.
+  task automatic after_reset(string phase);
+    random_kills(0, 100, 20);
+    vma_tb.u_tests.traffic(3 * NUM_BANKS, 0, 20, 4, 10);
+    vma_tb.u_tests.wait_geometry();
+    vma_tb.u_tests.settle();
+    if (kills != 0 || kills_received[LEFT] != 0 || kills_received[RIGHT] != 0)
+      error($sformatf("bench: kills counted after the reset %s", phase));
+    kills_before = 0;
+    random_kills(40, 20, 20);
+    vma_tb.u_tests.traffic(6 * NUM_BANKS, 10, 30, 6, 10);
+    vma_tb.u_tests.wait_geometry();
+    check_kills($sformatf("traffic after the reset %s", phase));
+  endtask
+
+  task automatic kill_reset();
+    int header;
+
+    vma_tb.u_tests.eye_profile(LEFT, 32, 10, 8);
+    vma_tb.u_tests.eye_profile(RIGHT, 24, 10, 8);
+
+    // Killed end beat still held back, with the header on both links, then
+    // with the right eye out of credits and the header on the left link only
+    for (int round = 0; round < 2; round++) begin
+      info($sformatf("core reset before a killed end beat, header on %s",
+                     string'(round == 0 ? "both links" : "the left link")));
+      random_kills(100, 0, 0);
+      vma_tb.u_tests.hold_credits(RIGHT, round == 1);
+      vma_tb.u_tests.traffic(2 * NUM_BANKS, 0, 0, 1, 0);
+      vma_tb.u_tests.wait_geometry();
+      vma_tb.u_tests.settle();
+      header = accepted;
+      vma_tb.u_geometry.hold_end = 1;
+      vma_tb.u_geometry.idle_rsvd_percent = 100;
+      vma_tb.u_tests.traffic(1, 0, 0, 1, 0);
+      if (round == 0) begin
+        wait_delivered(header);
+      end
+      else begin
+        wait_accepted(header + 1);
+        vma_tb.u_tests.clocks(20);
+        if (received[LEFT] <= header || received[RIGHT] > header)
+          error($sformatf("bench: header %0d not on the left link alone (left %0d, right %0d)",
+                          header, received[LEFT], received[RIGHT]));
+      end
+      vma_tb.u_tests.pulse_core_reset(CORE_RESET_CYCLES, 1, 0, 0);
+      vma_tb.u_tests.hold_credits(RIGHT, 0);
+      after_reset("before a killed end beat");
+    end
+
+    // Killed end beat accepted, with the reset at each point of its way to the links
+    for (int delay = 0; delay <= 12; delay += 3) begin
+      info($sformatf("core reset %0d cycles after a killed end beat was accepted", delay));
+      random_kills(0, 0, 0);
+      header = accepted;
+      vma_tb.u_geometry.hold_end = 1;
+      vma_tb.u_tests.traffic(1, 0, 0, 1, 0);
+      vma_tb.u_geometry.script_kills("1");
+      wait_delivered(header);
+      vma_tb.u_geometry.hold_end = 0;
+      wait_accepted(header + 2);
+      vma_tb.u_tests.clocks(delay);
+      vma_tb.u_tests.pulse_core_reset(CORE_RESET_CYCLES, 1, 0, 0);
+      after_reset($sformatf("%0d cycles after a kill", delay));
+    end
+
+    // Banks full of kills, a killed beat waiting at the port
+    info("core reset with the banks full of killed packets and ingress stalled");
+    random_kills(100, 100, 0);
+    vma_tb.u_tests.hold_credits(LEFT, 1);
+    vma_tb.u_tests.traffic(NUM_BANKS * BANK_ENTRIES + 4 * NUM_BANKS, 0, 0, 1, 0);
+    vma_tb.u_tests.check_full(LEFT);
+    if (!vma_tb.ing_valid || vma_tb.ing_ready || !vma_tb.ing_rsvd)
+      error("bench: no beat with the reserved bit high waiting at the stalled port");
+    vma_tb.u_geometry.packets_left = 0;
+    random_kills(0, 100, 20);
+    vma_tb.u_tests.pulse_core_reset(CORE_RESET_CYCLES, 1, 0, 0);
+    vma_tb.u_tests.hold_credits(LEFT, 0);
+    vma_tb.u_tests.traffic(NUM_BANKS * BANK_ENTRIES + NUM_BANKS, 0, 0, 1, 0);
+    vma_tb.u_tests.wait_geometry(4000);
+    vma_tb.u_tests.settle();
+    if (kills != 0)
+      error("bench: kills counted after the reset with the banks full");
+    after_reset("with the banks full");
+  endtask
+
+  // The idle run comes first because the sign-off tool takes twelve runs at
+  // most, and the ECO's list replaces the idle run with this one.
+  task automatic test_kill();
+    vma_tb.u_tests.test_idle();
+    kills_before = 0;
+    kill_after_header();
+    kill_lagging(LEFT);
+    kill_lagging(RIGHT);
+    kill_pauses();
+    kill_barriers();
+    kill_reset();
+  endtask
+
+endmodule
diff -ruN a/tb/vma_scoreboard.sv b/tb/vma_scoreboard.sv
--- a/tb/vma_scoreboard.sv
+++ b/tb/vma_scoreboard.sv
@@ -1,8 +1,10 @@
 module vma_scoreboard (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic         ing_valid,
   input  logic         ing_ready,
   input  logic [127:0] ing_data,
+  input  logic         ing_rsvd,
   input  logic         eyl_valid,
   input  logic         eyl_last,
   input  logic [127:0] eyl_data,
@@ -48,6 +50,10 @@
 
   bit link_was_ready[EYES];
 
+  // Edges since rst_n changed, from 1 while low and from 0 once high
+  int reset_low_edges;
+  int reset_high_edges;
+
   initial begin
     ingress_enable = 0;
     link_enable = 0;
@@ -63,6 +69,8 @@
     status_reads_retired = 0;
     retired_reads = 0;
     retired_reads_near = 0;
+    reset_low_edges = 0;
+    reset_high_edges = 1 << 30;
   end
 
   function automatic void arm_window();
@@ -76,10 +84,8 @@
   function automatic void link(int eye, logic valid, logic last, logic [127:0] data,
                                logic rsvd, logic ready);
     string name = eye_name(eye);
-    if (rsvd !== 1'b0)
-      error($sformatf("%s eye: reserved bit high", name));
     if (valid) begin
-      eye_beat(eye, data, last);
+      eye_beat(eye, data, last, rsvd);
       if (window_armed && !window_open[eye]) begin
         window_open[eye] = 1;
         window_start[eye] = cycle;
@@ -87,8 +93,8 @@
       if (window_open[eye] && cycle < window_start[eye] + WINDOW_CYCLES)
         window_beats[eye]++;
     end
-    else if (last !== 1'b0 || data !== '0) begin
-      error($sformatf("%s eye: last %0d data %h while valid is low", name, last, data));
+    else if (last !== 1'b0 || data !== '0 || rsvd !== 1'b0) begin
+      error($sformatf("%s eye: last %0d reserved %0d data %h while valid is low", name, last, rsvd, data));
     end
     if (link_was_ready[eye] && !ready)
       error($sformatf("%s eye: link ready fell without a core reset", name));
@@ -96,8 +102,23 @@
   endfunction
 
   always @(posedge clk) begin
+    // Reserved bits in a core reset
+    // They are judged from the seventh edge with rst_n low, since the reset
+    // takes six edges to reach the link outputs, to the fourth edge after it rises.
+    if (!rst_n) begin
+      reset_low_edges++;
+      reset_high_edges = -1;
+    end
+    else begin
+      reset_low_edges = 0;
+      reset_high_edges++;
+    end
+    if ((reset_low_edges >= 7 || (reset_high_edges >= 0 && reset_high_edges <= 4))
+        && (eyl_rsvd !== 1'b0 || eyr_rsvd !== 1'b0))
+      error($sformatf("reserved bits left %b right %b during a core reset", eyl_rsvd, eyr_rsvd));
+
     if (ingress_enable && ing_valid && ing_ready)
-      accept(ing_data);
+      accept(ing_data, ing_rsvd);
 
     if (link_enable) begin
       link(LEFT, eyl_valid, eyl_last, eyl_data, eyl_rsvd, eyl_link_ready);
diff -ruN a/tb/vma_tb.sv b/tb/vma_tb.sv
--- a/tb/vma_tb.sv
+++ b/tb/vma_tb.sv
@@ -106,9 +106,11 @@
 
   vma_scoreboard u_scoreboard (
     .clk            (clk),
+    .rst_n          (rst_n),
     .ing_valid      (ing_valid),
     .ing_ready      (ing_ready),
     .ing_data       (ing_data),
+    .ing_rsvd       (ing_rsvd),
     .eyl_valid      (eyl_valid),
     .eyl_last       (eyl_last),
     .eyl_data       (eyl_data),
@@ -144,6 +146,7 @@
   );
 
   vma_tests u_tests ();
+  vma_kill_tests u_kill_tests ();
 
   // CLOCK GENERATION
   // clk_reg toggles on every rising edge of clk, so it rises with every second one.
diff -ruN a/tb/vma_tests.sv b/tb/vma_tests.sv
--- a/tb/vma_tests.sv
+++ b/tb/vma_tests.sv
@@ -456,6 +456,7 @@
     // beats in the window x 1000 / 4096, to one decimal
     $display("FIGURE left_beats_per_kcycle %0.1f", vma_tb.u_scoreboard.window_beats[LEFT] * 1000.0 / 4096.0);
     $display("FIGURE right_beats_per_kcycle %0.1f", vma_tb.u_scoreboard.window_beats[RIGHT] * 1000.0 / 4096.0);
+    $display("FIGURE latency_cycles %0d", latency_worst);
     check_registers();
   endtask
 
@@ -1420,6 +1421,7 @@
     case (test)
       "workload":   watchdog_cycles = 9000;
       "random":     watchdog_cycles = 40000;
+      "kill":       watchdog_cycles = 40000;
       default:      watchdog_cycles = 12000;
     endcase
 
@@ -1430,7 +1432,12 @@
     release_register_reset();
     release_core(0, 0);
 
+    // Late kill in the traffic runs
+    if (test == "workload" || test == "random")
+      vma_tb.u_kill_tests.random_kills(30);
+
     case (test)
+      "kill":       vma_tb.u_kill_tests.test_kill();
       "workload":   test_workload();
       "idle":       test_idle();
       "random":     test_random();
