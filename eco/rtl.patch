--- a/rtl/vma_bank.sv
+++ b/rtl/vma_bank.sv
@@ -52,6 +52,7 @@
   logic [WORD_PTR_W-1:0] inner_fptr;
   logic [WORD_AW-1:0]    inner_drive_word;
   logic                  inner_rsvd;
+  logic [BANK_ENTRIES-1:0] kill;  // late kill of each slot's end beat
 
   logic                  sram_enable;
   logic                  sram_write;
@@ -132,10 +133,17 @@
     .read_data    (sram_read_data)
   );
 
-  // RESERVED BITS
-  // Both ports read 0 until the reserved bit array is placed beside the SRAM.
-  assign outer_rsvd = 1'b0;
-  assign inner_rsvd = 1'b0;
+  // KILL BITS
+  // One bit a slot beside the SRAM, written with the end beat. A header's
+  // reserved bit is not stored. The bit is read only with the end beat, which
+  // is always written before either port can be granted it.
+  always_ff @(posedge clk) begin
+    if (wr_valid_q && wr_end_q)
+      kill[wptr[WORD_AW-1:1]] <= wr_rsvd_q;
+  end
+
+  assign outer_rsvd = outer_drive_word[0] && kill[outer_drive_word[WORD_AW-1:1]];
+  assign inner_rsvd = inner_drive_word[0] && kill[inner_drive_word[WORD_AW-1:1]];
 
   // OUTER PORT
   vma_bank_staging u_stage_outer (
