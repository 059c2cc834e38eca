// Shared sizes and header format of the viewport multicast arbiter.
package vma_pkg;

  // SIZES
  localparam int NUM_BANKS    = 8;     // 6 to 8
  localparam int BANK_ENTRIES = 128;   // packets held by one bank
  localparam int BANK_WORDS   = 2 * BANK_ENTRIES;
  localparam int BEAT_W       = 128;
  localparam int EPOCH_W      = 3;     // released epoch is the retired barrier count mod 8
  localparam int MAX_BARRIERS = 4;
  localparam int POS_W        = 16;    // stream position of a beat, compared modulo 2**POS_W
  localparam int CREDIT_W     = 8;     // credits held per eye, at most 255
  localparam int COUNT_W      = 32;    // event counters read over AXI

  localparam int WORD_AW      = $clog2(BANK_WORDS);
  localparam int ENTRY_AW     = $clog2(BANK_ENTRIES);
  localparam int BANK_IW      = $clog2(NUM_BANKS);
  localparam int FREE_W       = $clog2(BANK_ENTRIES + 1);

  // HEADER FORMAT
  localparam int         TYPE_LSB     = 0;
  localparam int         TYPE_W       = 4;
  localparam logic [3:0] TYPE_BARRIER = 4'h1;

  // RESET TREE
  localparam int RESET_SYNC_STAGES = 2;
  localparam int CORE_TREE_STAGES  = 2;  // trunk and branch registers after the synchronizer

  // RELEASED EPOCH PATH
  // Registers from the matcher's released epoch to the bank's pin register.
  localparam int EPOCH_PATH_STAGES = 3;

  // BANK
  localparam int WORD_PTR_W = WORD_AW + 1;  // word pointers wrap at twice the SRAM depth
  localparam int STAGE_SLOTS = 2;           // header slot and end beat slot per port

  // AXI REGISTER MAP
  localparam logic [11:0] REG_CONFIG      = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_RETIRED     = 12'h008;
  localparam logic [11:0] REG_ERROR       = 12'h00C;
  localparam logic [11:0] REG_PACKETS     = 12'h010;
  localparam logic [11:0] REG_LEFT_BEATS  = 12'h014;
  localparam logic [11:0] REG_RIGHT_BEATS = 12'h018;
  localparam logic [11:0] REG_SCRATCH     = 12'h01C;

  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // TOP
  localparam int NORTH_BANKS    = NUM_BANKS / 2;          // north row, outer port to the left eye
  localparam int RETURN_COLUMNS = NUM_BANKS - NORTH_BANKS; // one column per south bank

endpackage
