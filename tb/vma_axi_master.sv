module vma_axi_master (
  input  logic        clk_reg,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import vma_ref_pkg::*;

  // CONTROLS
  int  ready_delay_max;    // cycles before bready or rready rises
  bit  monitor_enable;     // judge the slave's handshakes

  // HANDSHAKE RECORD, at clk_reg edges
  longint reg_cycle;
  longint aw_edge, w_edge, ar_edge, b_edge, r_edge;
  longint write_edge;      // both address and data in
  longint ar_core_cycle;   // clk edge that coincides with the read's acceptance
  longint first_awready, first_wready, first_arready;   // first edge of each ready after reset
  logic [31:0] r_value;
  logic [1:0]  r_resp_value, b_resp_value;
  bit  aw_done, w_done, write_pending, read_pending;
  bit  b_seen, r_seen;

  initial begin
    ready_delay_max = 0;
    monitor_enable = 0;
    reg_cycle = 0;
  end

  // HANDSHAKE MONITOR
  always @(posedge clk_reg or negedge reset_n) begin
    if (!reset_n) begin
      aw_done = 0;
      w_done = 0;
      write_pending = 0;
      read_pending = 0;
      b_seen = 0;
      r_seen = 0;
      first_awready = 0;
      first_wready = 0;
      first_arready = 0;
    end
    else begin
      reg_cycle++;
      if (awready && first_awready == 0) first_awready = reg_cycle;
      if (wready && first_wready == 0) first_wready = reg_cycle;
      if (arready && first_arready == 0) first_arready = reg_cycle;

      if (monitor_enable && write_pending && !b_seen && reg_cycle == write_edge + 1 && !bvalid)
        error($sformatf("AXI: no write response in the cycle after the write was taken"));
      if (monitor_enable && read_pending && !r_seen && reg_cycle == ar_edge + 1 && !rvalid)
        error($sformatf("AXI: no read data in the cycle after the read address"));
      if (monitor_enable && bvalid && !write_pending)
        error("AXI: write response without a write");
      if (monitor_enable && rvalid && !read_pending)
        error("AXI: read data without a read");

      if (bvalid && bready && write_pending) begin
        b_seen = 1;
        b_edge = reg_cycle;
        b_resp_value = bresp;
        write_pending = 0;
      end
      if (rvalid && rready && read_pending) begin
        r_seen = 1;
        r_edge = reg_cycle;
        r_value = rdata;
        r_resp_value = rresp;
        read_pending = 0;
      end

      if (awvalid && awready) begin
        aw_done = 1;
        aw_edge = reg_cycle;
      end
      if (wvalid && wready) begin
        w_done = 1;
        w_edge = reg_cycle;
      end
      if (aw_done && w_done && !write_pending && !b_seen) begin
        write_pending = 1;
        write_edge = reg_cycle;
      end
      if (arvalid && arready) begin
        read_pending = 1;
        ar_edge = reg_cycle;
        ar_core_cycle = cycle;
      end
    end
  end

  initial clear_outputs();
  always @(negedge reset_n) clear_outputs();

  function automatic void clear_outputs();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b0;
    rready <= 1'b0;
    awaddr <= '0;
    wdata <= '0;
    wstrb <= '0;
    araddr <= '0;
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk_reg);
  endtask

  // WRITE
  // Address and data are raised after their own delays, in clk_reg cycles, so
  // that either can come first. Returns with aborted set if a register reset cuts
  // in. A ready_delay of 0 or more replaces the random one, as for a read.
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                       int address_delay, int data_delay,
                       output logic [1:0] resp, output bit aborted, input int ready_delay = -1);
    int  cycles = 0;
    bit  address_up = 0, data_up = 0;
    aborted = 0;
    resp = 2'bxx;
    @(negedge clk_reg);
    aw_done = 0;
    w_done = 0;
    b_seen = 0;
    while (!(aw_done && w_done)) begin
      if (!reset_n) begin aborted = 1; return; end
      if (!address_up && cycles >= address_delay) begin
        awvalid <= 1'b1;
        awaddr <= address;
        address_up = 1;
      end
      if (!data_up && cycles >= data_delay) begin
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= strobe;
        data_up = 1;
      end
      @(negedge clk_reg);
      if (aw_done) awvalid <= 1'b0;
      if (w_done) wvalid <= 1'b0;
      cycles++;
      if (cycles > 64) begin
        error($sformatf("AXI: write to %s not taken in 64 cycles", register_name(address)));
        aborted = 1;
        return;
      end
    end
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    repeat (ready_delay >= 0 ? ready_delay : $urandom_range(ready_delay_max)) begin
      @(negedge clk_reg);
      if (!reset_n) begin aborted = 1; return; end
    end
    bready <= 1'b1;
    cycles = 0;
    while (!b_seen) begin
      @(negedge clk_reg);
      if (!reset_n) begin aborted = 1; return; end
      if (++cycles > 64) begin
        error("AXI: no write response in 64 cycles");
        aborted = 1;
        return;
      end
    end
    bready <= 1'b0;
    resp = b_resp_value;
  endtask

  // READ
  // A ready_delay of 0 or more replaces the random one, and draws nothing, so
  // that reads added to a run leave its random sequence as it was.
  task automatic read(logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] resp, output bit aborted, input int ready_delay = -1);
    int cycles = 0;
    aborted = 0;
    data = 'x;
    resp = 2'bxx;
    @(negedge clk_reg);
    r_seen = 0;
    arvalid <= 1'b1;
    araddr <= address;
    while (!read_pending && !r_seen) begin
      @(negedge clk_reg);
      if (!reset_n) begin aborted = 1; return; end
      if (++cycles > 64) begin
        error($sformatf("AXI: read of %s not taken in 64 cycles", register_name(address)));
        aborted = 1;
        return;
      end
    end
    arvalid <= 1'b0;
    repeat (ready_delay >= 0 ? ready_delay : $urandom_range(ready_delay_max)) begin
      @(negedge clk_reg);
      if (!reset_n) begin aborted = 1; return; end
    end
    rready <= 1'b1;
    cycles = 0;
    while (!r_seen) begin
      @(negedge clk_reg);
      if (!reset_n) begin aborted = 1; return; end
      if (++cycles > 64) begin
        error("AXI: no read data in 64 cycles");
        aborted = 1;
        return;
      end
    end
    rready <= 1'b0;
    data = r_value;
    resp = r_resp_value;
  endtask

  // Response holds until it is taken
  logic        bvalid_held, rvalid_held;
  logic [31:0] rdata_held;
  always @(posedge clk_reg) begin
    if (monitor_enable && reset_n) begin
      if (bvalid_held && !bvalid)
        error("AXI: bvalid fell before bready");
      if (rvalid_held && !rvalid)
        error("AXI: rvalid fell before rready");
      if (rvalid_held && rvalid && rdata !== rdata_held)
        error("AXI: rdata changed while rvalid waited for rready");
    end
    bvalid_held = reset_n && bvalid && !bready;
    rvalid_held = reset_n && rvalid && !rready;
    rdata_held = rdata;
  end

endmodule
