// Scan shift bench for the placed partition netlist.
module wfe_chan_scan_tb;

  parameter int LIMIT = 4096;
  parameter int FLOPS = 0;

  logic        scan_clk;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        done;

  // Both clock pins take the scan clock, as the top's muxes give them in shift mode
  wfe_chan dut (
    .core_clk    (scan_clk),
    .ch_clk      (scan_clk),
    .core_rst_n  (1'b1),
    .ch_rst_n    (1'b1),
    .rsp_valid   (1'b0),
    .rsp_tag     (7'd0),
    .rsp_data    (256'd0),
    .req_valid   (),
    .req_addr    (),
    .req_tag     (),
    .req_ready   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_addr    (28'd0),
    .cmd_beats   (7'd0),
    .cmd_credit  (),
    .cmd_flush   (1'b0),
    .actw_valid  (1'b0),
    .actw_addr   (6'd0),
    .actw_data   (256'd0),
    .psum_valid  (),
    .psum_data   (),
    .psum_credit (1'b0),
    .stat_up     (),
    .stat_idle   (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(
    .CHAINS (2),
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
