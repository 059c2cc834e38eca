module vma_tb;

  import vma_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic clk_reg;
  logic rst_n;
  logic reg_rst_n;
  logic geometry_reset_n;
  logic raster_reset_n;
  logic axi_reset_n;

  // PORTS
  logic         ing_valid, ing_ready, ing_rsvd;
  logic [127:0] ing_data;
  logic         eyl_valid, eyl_last, eyl_rsvd, eyl_link_ready, eyl_credit, eyl_bar;
  logic [127:0] eyl_data;
  logic         eyr_valid, eyr_last, eyr_rsvd, eyr_link_ready, eyr_credit, eyr_bar;
  logic [127:0] eyr_data;
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [11:0]  axi_awaddr, axi_araddr;
  logic [31:0]  axi_wdata, axi_rdata;
  logic [3:0]   axi_wstrb;
  logic [1:0]   axi_bresp, axi_rresp;
  logic                 scan_en;
  logic [NUM_BANKS-1:0] scan_in, scan_out;

  vma dut (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_rsvd       (ing_rsvd),
    .eyl_valid      (eyl_valid),
    .eyl_last       (eyl_last),
    .eyl_data       (eyl_data),
    .eyl_rsvd       (eyl_rsvd),
    .eyl_link_ready (eyl_link_ready),
    .eyl_credit     (eyl_credit),
    .eyl_bar        (eyl_bar),
    .eyr_valid      (eyr_valid),
    .eyr_last       (eyr_last),
    .eyr_data       (eyr_data),
    .eyr_rsvd       (eyr_rsvd),
    .eyr_link_ready (eyr_link_ready),
    .eyr_credit     (eyr_credit),
    .eyr_bar        (eyr_bar),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MODELS
  vma_geometry u_geometry (
    .clk       (clk),
    .reset_n   (geometry_reset_n),
    .ing_ready (ing_ready),
    .ing_valid (ing_valid),
    .ing_data  (ing_data),
    .ing_rsvd  (ing_rsvd)
  );

  vma_raster #(.EYE(LEFT)) u_raster_left (
    .clk        (clk),
    .reset_n    (raster_reset_n),
    .link_valid (eyl_valid),
    .link_last  (eyl_last),
    .link_data  (eyl_data),
    .link_ready (eyl_link_ready),
    .credit     (eyl_credit),
    .bar        (eyl_bar)
  );

  vma_raster #(.EYE(RIGHT)) u_raster_right (
    .clk        (clk),
    .reset_n    (raster_reset_n),
    .link_valid (eyr_valid),
    .link_last  (eyr_last),
    .link_data  (eyr_data),
    .link_ready (eyr_link_ready),
    .credit     (eyr_credit),
    .bar        (eyr_bar)
  );

  vma_scoreboard u_scoreboard (
    .clk            (clk),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .eyl_valid      (eyl_valid),
    .eyl_last       (eyl_last),
    .eyl_data       (eyl_data),
    .eyl_rsvd       (eyl_rsvd),
    .eyl_link_ready (eyl_link_ready),
    .eyr_valid      (eyr_valid),
    .eyr_last       (eyr_last),
    .eyr_data       (eyr_data),
    .eyr_rsvd       (eyr_rsvd),
    .eyr_link_ready (eyr_link_ready)
  );

  vma_axi_master u_axi (
    .clk_reg (clk_reg),
    .reset_n (axi_reset_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  vma_tests u_tests ();

  // CLOCK GENERATION
  // clk_reg toggles on every rising edge of clk, so it rises with every second one.
  real period_ns;
  int  high_ps;
  int  low_ps;

  initial begin
    init();
    clk = 1'b0;
    clk_reg = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    geometry_reset_n = 1'b0;
    raster_reset_n = 1'b0;
    axi_reset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      cycle++;
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

endmodule
