`timescale 1ns / 1ps

module wfe_job_cycles_tb;

  localparam real PERIOD = 1.0;
  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  logic             clk;
  logic             reset_n;
  logic             start_request;
  logic             core_up;
  logic             status_ready;
  logic             status_busy;
  logic             status_flush;
  logic [7:0]       channel_up;
  logic [10:0]      events;
  logic [31:0]      job_cycles;
  logic [31:0]      job_beats;
  logic [7:0]       cmd_valid;
  logic [7:0][27:0] cmd_addr;
  logic             cmd_flush;
  logic [7:0]       stat_idle;
  logic             job_start;
  logic [15:0]      rows;
  logic [6:0]       slice;
  logic             flush_start;
  logic             flushing;
  int               failures;

  wfe_scheduler dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .job_rows       (16'd4),
    .job_slice      (7'd2),
    .job_base       (28'h0),
    .start_request  (start_request),
    .abort_request  (1'b0),
    .events_clear   (11'h0),
    .core_up        (core_up),
    .status_ready   (status_ready),
    .status_busy    (status_busy),
    .status_flush   (status_flush),
    .channel_up     (channel_up),
    .events         (events),
    .job_cycles     (job_cycles),
    .job_beats      (job_beats),
    .cmd_valid      (cmd_valid),
    .cmd_addr       (cmd_addr),
    .cmd_flush      (cmd_flush),
    .cmd_credit     (8'h00),
    .stat_up        (8'hff),
    .stat_idle      (stat_idle),
    .job_start      (job_start),
    .rows           (rows),
    .slice          (slice),
    .flush_start    (flush_start),
    .flushing       (flushing),
    .load_done      (1'b0),
    .sweep_busy     (1'b0),
    .result_pending (1'b0),
    .release_valid  (1'b0),
    .job_done       (1'b0)
  );

  initial begin
    clk = 0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Partitions report idle one cycle after the flush request rises and
  // drop the report one cycle after it falls
  always_ff @(posedge clk) stat_idle <= {8{cmd_flush}};

  task automatic fail(input string reason);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    failures++;
  endtask

  // Drive and check points sit a quarter period after each rising edge
  task automatic step();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  // The count register is loaded between edges. Release leaves the loaded
  // value in place until the next edge.
  task automatic preset(input logic [31:0] value);
    force dut.job_cycles = value;
    #(PERIOD / 8.0);
    release dut.job_cycles;
    if (job_cycles !== value) fail($sformatf("count preset to %h reads %h", value, job_cycles));
  endtask

  // The count must step by one up to all ones and then hold
  task automatic count_from(input logic [31:0] value, input int edges);
    logic [31:0] expected;
    preset(value);
    expected = value;
    repeat (edges) begin
      step();
      if (expected != ALL_ONES) expected++;
      if (job_cycles !== expected) begin
        fail($sformatf("JOB_CYCLES from %h reads %h, expected %h", value, job_cycles, expected));
        return;
      end
    end
  endtask

  initial begin
    failures = 0;
    reset_n = 0;
    start_request = 0;
    stat_idle = '0;
    repeat (4) step();
    reset_n = 1;
    for (int cycle = 0; cycle < 50 && !status_ready; cycle++) step();
    if (!status_ready) fail("READY never rose after the reset");

    start_request = 1;
    repeat (2) step();
    start_request = 0;
    step();
    if (!status_busy) fail("BUSY did not rise after START");
    if (job_cycles > 32'd4) fail($sformatf("JOB_CYCLES reads %0d right after START", job_cycles));

    // Every value with one bit clear is passed, all ones is held
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count_from(~(32'h1 << bit_index) - 32'd1, 3);
    end
    count_from(32'h7fff_fff0, 40);
    count_from(ALL_ONES - 32'd2, 6);
    count_from(ALL_ONES, 4);
    if (!status_busy) fail("BUSY fell during the count checks");
    $display("JOB_CYCLES counted through all 32 values with one bit clear and held at %h", job_cycles);

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2000.0 * PERIOD);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
