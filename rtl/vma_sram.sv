// Single-port 256x128 SRAM wrapper.
module vma_sram
  import vma_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write_enable,
  input  logic [WORD_AW-1:0] address,
  input  logic [BEAT_W-1:0]  write_data,
  output logic [BEAT_W-1:0]  read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
