`timescale 1ns / 1ps

module wfe_reset_sync_tb;

  localparam real PERIOD = 10.0;
  localparam int SYNCHRONIZER_EDGES = 2;

  logic clk;
  logic rst_n;
  logic scan_mode;
  logic rst_out_n;
  int   failures;

  wfe_reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

  initial begin
    clk = 0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    failures++;
  endtask

  // After the release the output must stay low through exactly
  // SYNCHRONIZER_EDGES - 1 edges and rise on the next one.
  task automatic expect_release(input string what);
    int edges;
    edges = 0;
    while (!rst_out_n && edges <= SYNCHRONIZER_EDGES + 2) begin
      @(posedge clk);
      #(1);
      edges++;
    end
    if (edges != SYNCHRONIZER_EDGES) fail($sformatf("%s: output rose %0d edges after the release, expected %0d", what, edges, SYNCHRONIZER_EDGES));
    else $display("%s: output rose %0d edges after the release", what, edges);
  endtask

  // The pulse starts and ends between two edges, so only the asynchronous
  // clear of both stages can hold the output low afterwards.
  task automatic short_pulse(input real phase, input string what);
    @(posedge clk);
    #(phase);
    rst_n = 0;
    #(1);
    if (rst_out_n !== 1'b0) fail({what, ": output not low during the pulse"});
    #(1);
    rst_n = 1;
    #(0.5);
    if (rst_out_n !== 1'b0) fail({what, ": output high right after the pulse"});
    expect_release(what);
  endtask

  task automatic long_pulse(input int edges, input string what);
    @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(PERIOD / 4.0);
    if (rst_out_n !== 1'b0) fail({what, ": output not low during the reset"});
    rst_n = 1;
    expect_release(what);
  endtask

  initial begin
    failures = 0;
    scan_mode = 0;
    rst_n = 1;
    #(PERIOD / 4.0);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1;
    expect_release("first reset");
    repeat (4) @(posedge clk);

    short_pulse(2.0, "pulse between edges, early");
    repeat (3) @(posedge clk);
    short_pulse(6.0, "pulse between edges, late");
    repeat (3) @(posedge clk);
    long_pulse(1, "pulse across one edge");
    long_pulse(5, "pulse across five edges");

    // Shift mode holds the output high, and the stages follow the pin
    @(posedge clk);
    #(PERIOD / 4.0);
    scan_mode = 1;
    rst_n = 0;
    #(1);
    if (rst_out_n !== 1'b1) fail("output low in shift mode");
    @(posedge clk);
    #(PERIOD / 4.0);
    scan_mode = 0;
    #(1);
    if (rst_out_n !== 1'b0) fail("output high with the pin low after shift mode");
    rst_n = 1;
    expect_release("release after shift mode");

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(1000.0 * PERIOD);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
