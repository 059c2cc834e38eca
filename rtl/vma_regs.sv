// AXI4-Lite register slave on clk_reg, reading core-domain status directly.
module vma_regs
  import vma_pkg::*;
(
  input  logic                clk_reg,
  input  logic                rst_n,          // synchronized register reset
  input  logic                rst_n_async,    // register reset at the port

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // core domain, sampled on coinciding edges
  input  logic [CREDIT_W-1:0] left_credits,
  input  logic [CREDIT_W-1:0] right_credits,
  input  logic [2:0]          outstanding,
  input  logic [COUNT_W-1:0]  retired,
  input  logic                bank_error,
  input  logic                left_error,
  input  logic                right_error,
  input  logic [COUNT_W-1:0]  packets,
  input  logic [COUNT_W-1:0]  left_beats,
  input  logic [COUNT_W-1:0]  right_beats
);

  localparam logic [9:0] LAST_WORD = REG_SCRATCH[11:2];

  // RESET
  logic rst_q;

  always_ff @(posedge clk_reg) begin
    rst_q <= rst_n;
  end

  // RESPONSE VALIDS
  // The kit's scan flops have no asynchronous reset, so both valids are gated
  // with the port's reset to be low from the moment it falls, as AXI asks.
  logic bvalid_q;
  logic rvalid_q;

  assign axi_bvalid = bvalid_q & rst_n_async;
  assign axi_rvalid = rvalid_q & rst_n_async;

  // WRITE CHANNEL
  logic        aw_taken;
  logic        w_taken;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [31:0] scratch;

  assign aw_taken   = axi_awvalid & axi_awready;
  assign w_taken    = axi_wvalid & axi_wready;
  assign write_now  = (aw_held | aw_taken) & (w_held | w_taken);
  assign write_word = aw_held ? aw_word : axi_awaddr[11:2];
  assign write_data = w_held ? w_data : axi_wdata;
  assign write_strb = w_held ? w_strb : axi_wstrb;

  assign aw_held_next = ~write_now & (aw_held | aw_taken);
  assign w_held_next  = ~write_now & (w_held | w_taken);
  assign bvalid_next  = write_now | (bvalid_q & ~axi_bready);

  always_ff @(posedge clk_reg) begin
    if (!rst_q) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      bvalid_q    <= 1'b0;
      axi_bresp   <= AXI_OKAY;
      scratch     <= '0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      axi_awready <= ~aw_held_next & ~bvalid_next;
      axi_wready  <= ~w_held_next & ~bvalid_next;
      bvalid_q    <= bvalid_next;
      if (write_now) begin
        axi_bresp <= (write_word > LAST_WORD) ? AXI_SLVERR : AXI_OKAY;
      end
      if (write_now && write_word == LAST_WORD) begin
        for (int i = 0; i < 4; i++) begin
          if (write_strb[i]) begin
            scratch[8*i +: 8] <= write_data[8*i +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_taken) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_taken) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // READ CHANNEL
  // Core-domain registers are sampled without synchronizers. clk_reg rises
  // with every second clk edge, and these paths are timed as one clk period.
  logic        ar_taken;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_taken    = axi_arvalid & axi_arready;
  assign rvalid_next = ar_taken | (rvalid_q & ~axi_rready);

  always_comb begin
    read_value = '0;
    case (axi_araddr[11:2])
      REG_CONFIG[11:2]:      read_value = {16'h0, 8'(BANK_ENTRIES), 8'(NUM_BANKS)};
      REG_STATUS[11:2]:      read_value = {13'h0, outstanding, right_credits, left_credits};
      REG_RETIRED[11:2]:     read_value = retired;
      REG_ERROR[11:2]:       read_value = {29'h0, right_error, left_error, bank_error};
      REG_PACKETS[11:2]:     read_value = packets;
      REG_LEFT_BEATS[11:2]:  read_value = left_beats;
      REG_RIGHT_BEATS[11:2]: read_value = right_beats;
      REG_SCRATCH[11:2]:     read_value = scratch;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_q) begin
      axi_arready <= 1'b0;
      rvalid_q    <= 1'b0;
      axi_rresp   <= AXI_OKAY;
      axi_rdata   <= '0;
    end else begin
      axi_arready <= ~rvalid_next;
      rvalid_q    <= rvalid_next;
      if (ar_taken) begin
        axi_rresp <= (axi_araddr[11:2] > LAST_WORD) ? AXI_SLVERR : AXI_OKAY;
        axi_rdata <= read_value;
      end
    end
  end

endmodule
