package vma_monitor_pkg;

  import vma_ref_pkg::*;

  typedef struct {
    longint cycle;
    int     packet;
    bit     last;
  } sram_read_t;

  int         sram_monitors;            // banks with a monitor bound to their SRAM
  int         gate_monitors;            // clock gates with a monitor bound
  bit         recording;
  sram_read_t reads[NUM_BANKS][$];

  function automatic void start_log();
    recording = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      reads[bank].delete();
  endfunction

  function automatic void stop_log();
    recording = 0;
  endfunction

endpackage

module vma_sram_monitor (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in,
  input logic [127:0] rd_out
);

  import vma_ref_pkg::*;
  import vma_monitor_pkg::*;

  int bank;
  int beats_written;                  // since the last core reset
  int word_beat [2 * BANK_ENTRIES];   // stream position held by each word, -1 if not written since the reset

  // The path holds g_bank[N] in the RTL and in the netlists alike
  function automatic int bank_from_path(string path);
    string key = "g_bank[";
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        int value = 0;
        int j = i + key.len();
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          value = value * 10 + (path[j] - "0");
          j++;
        end
        if (j > i + key.len() && value < NUM_BANKS)
          return value;
      end
    end
    return -1;
  endfunction

  function automatic void clear();
    beats_written = 0;
    foreach (word_beat[word])
      word_beat[word] = -1;
  endfunction

  initial begin
    bank = bank_from_path($sformatf("%m"));
    clear();
    if (bank < 0)
      error($sformatf("SRAM monitor %m: no bank index in the instance path"));
    else
      sram_monitors++;
  end

  // WRITES
  // Packet n goes to bank n mod NUM_BANKS, slot (n / NUM_BANKS) mod 128, header
  // at word 2s and end beat at 2s + 1. A header may only replace a packet that
  // both eyes have taken.
  function automatic void write_beat();
    int packet = beats_written / 2 * NUM_BANKS + bank;
    bit last = beats_written % 2;
    int position = 2 * packet + last;
    int word = 2 * (beats_written / 2 % BANK_ENTRIES) + last;
    int previous = word_beat[word];

    if (addr_in != 8'(word))
      error($sformatf("bank %0d: beat %0d written to SRAM word %0d, expected word %0d",
                      bank, position, addr_in, word));
    if (position >= accepted || position < stream_base)
      error($sformatf("bank %0d: beat %0d written with %0d beats accepted and %0d taken by both eyes",
                      bank, position, accepted, stream_base));
    else if (wd_in !== stream[position - stream_base].data)
      error($sformatf("bank %0d: beat %0d written as %h, accepted as %h",
                      bank, position, wd_in, stream[position - stream_base].data));
    if (!last && previous >= 0) begin
      for (int eye = 0; eye < EYES; eye++)
        if (received[eye] < previous + 2)
          error($sformatf("bank %0d: header of packet %0d written over packet %0d in slot %0d, which the %s eye has not taken",
                          bank, packet, previous / 2, word / 2, eye_name(eye)));
    end
    word_beat[addr_in] = position;
    beats_written++;
  endfunction

  // READS
  // A refill read fetches a written beat that at least one eye still needs.
  function automatic void read_beat();
    int position = word_beat[addr_in];
    if (position < 0) begin
      error($sformatf("bank %0d: SRAM word %0d read before it was written", bank, addr_in));
      return;
    end
    if (received[LEFT] > position && received[RIGHT] > position)
      error($sformatf("bank %0d: SRAM word %0d read for beat %0d, which both eyes have taken",
                      bank, addr_in, position));
    if (recording)
      reads[bank].push_back('{cycle, position / 2, position % 2 == 1});
  endfunction

  // The SRAM inputs are steady at the falling edge, ahead of the rising edge that takes them
  always @(negedge clk) begin
    if (!vma_tb.rst_n)
      clear();
    else if (ce_in && we_in)
      write_beat();
    else if (ce_in)
      read_beat();
  end

endmodule

bind fakeram_256x128 vma_sram_monitor u_sram_monitor (.*);
