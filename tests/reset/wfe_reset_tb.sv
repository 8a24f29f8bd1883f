// Four-state reset bench that checks the control outputs of the top after reset.
`timescale 1ns / 1ps

module wfe_reset_tb;

  // TIMING
  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime CHANNEL_PERIOD = 1.25ns;
  localparam realtime SCAN_PERIOD = 10.0ns;
  localparam int RUN_IN_CYCLES = 6;         // core cycles before the resets fall
  localparam int HOLD_CYCLES = 12;          // core cycles the resets stay low
  localparam int KNOWN_FROM = 3;            // core cycles after the fall, checked from here on
  localparam int AFTER_CYCLES = 320;        // past the 256-cycle merge sweep
  localparam int AXI_TIMEOUT = 50;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5746_4531;

  // CLOCKS AND RESETS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [7:0]   ch_clk = '0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [7:0]   ch_rst_n = '1;

  // OUTPUTS
  logic [17:0]  scan_out;
  logic [7:0]   req_valid;
  logic [27:0]  req_addr [8];
  logic [6:0]   req_tag [8];
  logic         act_ready;
  logic         res_valid;
  logic [255:0] res_data;

  // AXI4-LITE
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // Every ready input is held high and every valid input low
  wfe dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .ch_clk0       (ch_clk[0]),
    .ch_clk1       (ch_clk[1]),
    .ch_clk2       (ch_clk[2]),
    .ch_clk3       (ch_clk[3]),
    .ch_clk4       (ch_clk[4]),
    .ch_clk5       (ch_clk[5]),
    .ch_clk6       (ch_clk[6]),
    .ch_clk7       (ch_clk[7]),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ch_rst_n0     (ch_rst_n[0]),
    .ch_rst_n1     (ch_rst_n[1]),
    .ch_rst_n2     (ch_rst_n[2]),
    .ch_rst_n3     (ch_rst_n[3]),
    .ch_rst_n4     (ch_rst_n[4]),
    .ch_rst_n5     (ch_rst_n[5]),
    .ch_rst_n6     (ch_rst_n[6]),
    .ch_rst_n7     (ch_rst_n[7]),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out),
    .pc0_rsp_valid (1'b0),
    .pc0_rsp_tag   (7'd0),
    .pc0_rsp_data  (256'd0),
    .pc0_req_valid (req_valid[0]),
    .pc0_req_addr  (req_addr[0]),
    .pc0_req_tag   (req_tag[0]),
    .pc0_req_ready (1'b1),
    .pc1_rsp_valid (1'b0),
    .pc1_rsp_tag   (7'd0),
    .pc1_rsp_data  (256'd0),
    .pc1_req_valid (req_valid[1]),
    .pc1_req_addr  (req_addr[1]),
    .pc1_req_tag   (req_tag[1]),
    .pc1_req_ready (1'b1),
    .pc2_rsp_valid (1'b0),
    .pc2_rsp_tag   (7'd0),
    .pc2_rsp_data  (256'd0),
    .pc2_req_valid (req_valid[2]),
    .pc2_req_addr  (req_addr[2]),
    .pc2_req_tag   (req_tag[2]),
    .pc2_req_ready (1'b1),
    .pc3_rsp_valid (1'b0),
    .pc3_rsp_tag   (7'd0),
    .pc3_rsp_data  (256'd0),
    .pc3_req_valid (req_valid[3]),
    .pc3_req_addr  (req_addr[3]),
    .pc3_req_tag   (req_tag[3]),
    .pc3_req_ready (1'b1),
    .pc4_rsp_valid (1'b0),
    .pc4_rsp_tag   (7'd0),
    .pc4_rsp_data  (256'd0),
    .pc4_req_valid (req_valid[4]),
    .pc4_req_addr  (req_addr[4]),
    .pc4_req_tag   (req_tag[4]),
    .pc4_req_ready (1'b1),
    .pc5_rsp_valid (1'b0),
    .pc5_rsp_tag   (7'd0),
    .pc5_rsp_data  (256'd0),
    .pc5_req_valid (req_valid[5]),
    .pc5_req_addr  (req_addr[5]),
    .pc5_req_tag   (req_tag[5]),
    .pc5_req_ready (1'b1),
    .pc6_rsp_valid (1'b0),
    .pc6_rsp_tag   (7'd0),
    .pc6_rsp_data  (256'd0),
    .pc6_req_valid (req_valid[6]),
    .pc6_req_addr  (req_addr[6]),
    .pc6_req_tag   (req_tag[6]),
    .pc6_req_ready (1'b1),
    .pc7_rsp_valid (1'b0),
    .pc7_rsp_tag   (7'd0),
    .pc7_rsp_data  (256'd0),
    .pc7_req_valid (req_valid[7]),
    .pc7_req_addr  (req_addr[7]),
    .pc7_req_tag   (req_tag[7]),
    .pc7_req_ready (1'b1),
    .act_valid     (1'b0),
    .act_ready     (act_ready),
    .act_data      (256'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (1'b1),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (1'b1),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  // CLOCK GENERATION
  // cfg_clk rises with every second core_clk edge. The channel clocks are
  // skewed against each other and against the core.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel_clock
    initial begin
      #(0.11ns * channel);
      forever #(CHANNEL_PERIOD / 2) ch_clk[channel] = ~ch_clk[channel];
    end
  end

  // OUTPUT CHECK
  int   core_cycle = 0;
  bit   checking = 1'b0;
  int   failures = 0;

  task automatic expect_known(string name, logic [255:0] value, bit known);
    if (known) return;
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("reset: %s is %0h at core cycle %0d", name, value, core_cycle);
    end
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      expect_known("scan_out", 256'(scan_out), !$isunknown(scan_out));
      expect_known("act_ready", 256'(act_ready), !$isunknown(act_ready));
      expect_known("res_valid", 256'(res_valid), !$isunknown(res_valid));
      expect_known("res_data", res_data, res_valid !== 1'b1 || !$isunknown(res_data));
      for (int channel = 0; channel < 8; channel++) begin
        expect_known($sformatf("pc%0d_req_valid", channel), 256'(req_valid[channel]), !$isunknown(req_valid[channel]));
        expect_known($sformatf("pc%0d_req_addr", channel), 256'(req_addr[channel]),
                     req_valid[channel] !== 1'b1 || !$isunknown(req_addr[channel]));
        expect_known($sformatf("pc%0d_req_tag", channel), 256'(req_tag[channel]),
                     req_valid[channel] !== 1'b1 || !$isunknown(req_tag[channel]));
      end
      expect_known("axil_awready", 256'(axil_awready), !$isunknown(axil_awready));
      expect_known("axil_wready", 256'(axil_wready), !$isunknown(axil_wready));
      expect_known("axil_bvalid", 256'(axil_bvalid), !$isunknown(axil_bvalid));
      expect_known("axil_bresp", 256'(axil_bresp), !$isunknown(axil_bresp));
      expect_known("axil_arready", 256'(axil_arready), !$isunknown(axil_arready));
      expect_known("axil_rvalid", 256'(axil_rvalid), !$isunknown(axil_rvalid));
      expect_known("axil_rresp", 256'(axil_rresp), !$isunknown(axil_rresp));
      expect_known("axil_rdata", 256'(axil_rdata), axil_rvalid !== 1'b1 || !$isunknown(axil_rdata));
    end
  end

  // REGISTER ACCESS
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    for (int cycle = 0; cycle < AXI_TIMEOUT && (axil_awvalid || axil_wvalid); cycle++) begin
      @(posedge cfg_clk);
      if (axil_awready === 1'b1) axil_awvalid <= 1'b0;
      if (axil_wready === 1'b1) axil_wvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    for (int cycle = 0; cycle < AXI_TIMEOUT && axil_bvalid !== 1'b1; cycle++) begin
      @(negedge cfg_clk);
    end
    if (axil_awvalid || axil_wvalid || axil_bvalid !== 1'b1) begin
      $error("reset: write of 0x%03h not answered", address);
      failures++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    for (int cycle = 0; cycle < AXI_TIMEOUT && axil_arvalid; cycle++) begin
      @(posedge cfg_clk);
      if (axil_arready === 1'b1) axil_arvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    for (int cycle = 0; cycle < AXI_TIMEOUT && axil_rvalid !== 1'b1; cycle++) begin
      @(negedge cfg_clk);
    end
    data = axil_rdata;
    if (axil_arvalid || axil_rvalid !== 1'b1) begin
      $error("reset: read of 0x%03h not answered", address);
      failures++;
    end
    axil_arvalid = 1'b0;
  endtask

  // SEQUENCE
  // Every reset falls together between clock edges, while all clocks run.
  // The design's assertions are off until then, because the run-in clocks
  // unknown state with the resets released.
  initial begin
    logic [31:0] value;
    int fall_cycle;

    $assertoff(0, dut);
    repeat (RUN_IN_CYCLES) @(posedge core_clk);
    #(0.3ns);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ch_rst_n = '0;
    fall_cycle = core_cycle;
    #(0.1ns);
    $asserton(0, dut);

    repeat (KNOWN_FROM) @(posedge core_clk);
    checking = 1'b1;
    $display("reset: resets fell at core cycle %0d, outputs checked from cycle %0d", fall_cycle, core_cycle + 1);

    repeat (HOLD_CYCLES - KNOWN_FROM) @(posedge core_clk);
    #(0.3ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ch_rst_n = '1;
    $display("reset: resets rose at core cycle %0d", core_cycle);

    repeat (20) @(posedge core_clk);
    axil_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      $error("reset: ID reads %h", value);
      failures++;
    end
    axil_write(REG_ROWS, 32'd3);
    axil_read(REG_ROWS, value);
    if (value !== 32'd3) begin
      $error("reset: ROWS reads %h after a write of 3", value);
      failures++;
    end

    repeat (AFTER_CYCLES) @(posedge core_clk);
    axil_read(REG_STATUS, value);
    $display("reset: STATUS reads %h at core cycle %0d", value, core_cycle);

    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown or wrong values", failures);
    end
    $finish;
  end

endmodule
