// Scan shift bench for the placed top netlist with the partition netlist bound in.
module wfe_scan_tb;

  parameter int LIMIT = 8192;
  parameter int FLOPS = 0;

  logic        scan_clk;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        done;

  // Functional clocks stay low, the muxes give every register scan_clk
  wfe dut (
    .core_clk      (1'b0),
    .cfg_clk       (1'b0),
    .scan_clk      (scan_clk),
    .ch_clk0       (1'b0),
    .ch_clk1       (1'b0),
    .ch_clk2       (1'b0),
    .ch_clk3       (1'b0),
    .ch_clk4       (1'b0),
    .ch_clk5       (1'b0),
    .ch_clk6       (1'b0),
    .ch_clk7       (1'b0),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .ch_rst_n0     (1'b1),
    .ch_rst_n1     (1'b1),
    .ch_rst_n2     (1'b1),
    .ch_rst_n3     (1'b1),
    .ch_rst_n4     (1'b1),
    .ch_rst_n5     (1'b1),
    .ch_rst_n6     (1'b1),
    .ch_rst_n7     (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pc0_rsp_valid (1'b0),
    .pc0_rsp_tag   (7'd0),
    .pc0_rsp_data  (256'd0),
    .pc0_req_valid (),
    .pc0_req_addr  (),
    .pc0_req_tag   (),
    .pc0_req_ready (1'b0),
    .pc1_rsp_valid (1'b0),
    .pc1_rsp_tag   (7'd0),
    .pc1_rsp_data  (256'd0),
    .pc1_req_valid (),
    .pc1_req_addr  (),
    .pc1_req_tag   (),
    .pc1_req_ready (1'b0),
    .pc2_rsp_valid (1'b0),
    .pc2_rsp_tag   (7'd0),
    .pc2_rsp_data  (256'd0),
    .pc2_req_valid (),
    .pc2_req_addr  (),
    .pc2_req_tag   (),
    .pc2_req_ready (1'b0),
    .pc3_rsp_valid (1'b0),
    .pc3_rsp_tag   (7'd0),
    .pc3_rsp_data  (256'd0),
    .pc3_req_valid (),
    .pc3_req_addr  (),
    .pc3_req_tag   (),
    .pc3_req_ready (1'b0),
    .pc4_rsp_valid (1'b0),
    .pc4_rsp_tag   (7'd0),
    .pc4_rsp_data  (256'd0),
    .pc4_req_valid (),
    .pc4_req_addr  (),
    .pc4_req_tag   (),
    .pc4_req_ready (1'b0),
    .pc5_rsp_valid (1'b0),
    .pc5_rsp_tag   (7'd0),
    .pc5_rsp_data  (256'd0),
    .pc5_req_valid (),
    .pc5_req_addr  (),
    .pc5_req_tag   (),
    .pc5_req_ready (1'b0),
    .pc6_rsp_valid (1'b0),
    .pc6_rsp_tag   (7'd0),
    .pc6_rsp_data  (256'd0),
    .pc6_req_valid (),
    .pc6_req_addr  (),
    .pc6_req_tag   (),
    .pc6_req_ready (1'b0),
    .pc7_rsp_valid (1'b0),
    .pc7_rsp_tag   (7'd0),
    .pc7_rsp_data  (256'd0),
    .pc7_req_valid (),
    .pc7_req_addr  (),
    .pc7_req_tag   (),
    .pc7_req_ready (1'b0),
    .act_valid     (1'b0),
    .act_ready     (),
    .act_data      (256'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   (12'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_bvalid   (),
    .axil_bready   (1'b0),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   (12'd0),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .axil_rdata    (),
    .axil_rresp    ()
  );

  scan_flush #(
    .CHAINS (18),
    .LIMIT  (LIMIT),
    .FLOPS  (FLOPS)
  ) u_flush (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
