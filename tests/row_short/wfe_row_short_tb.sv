`timescale 1ns / 1ps

// Rows one partial sum short at an abort or a core reset.
//
// One channel holds back every weight beat, so the other seven partitions'
// partial sums of the first rows reach the merge and each of those rows
// waits for its eighth. The job is then stopped, by CTRL.ABORT (+stop=abort)
// or by a core reset (+stop=core_reset); +stop=both, the default, runs the
// two in turn. The stop clears every accumulator
// and sweeps both merge banks, so no row may be released by it: the next
// job's first result beat must hold that job's own eight rows alone.
//
// The bench drives the ports alone. It uses the main bench's channel model
// and the cases of tests/cases, whose result beats follow the activation
// beats in each case file.
module wfe_row_short_tb;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00c;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [11:0] REG_SLICE = 12'h014;
  localparam logic [11:0] REG_WBASE = 12'h018;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_MASK = 32'hff07;       // CH_UP, FLUSH, BUSY, READY
  localparam logic [31:0] STATUS_IDLE = 32'hff01;       // READY, every channel up
  localparam logic [31:0] EVENTS_DONE = 32'h1;

  localparam int CHANNELS = 8;
  localparam int MODE_IDLE = 0;
  localparam int MODE_JOB = 1;
  localparam int MODE_FREE = 2;                          // requests of a stopped job
  localparam real LATENCY = 80.0;                        // ns, every channel
  localparam int SPREAD = 16;
  localparam int SHORT_CHANNEL = 3;                      // holds every beat of the first job
  localparam int SHORT_ROWS = 4;                         // rows the others land before the stop
  localparam int SETTLE_CYCLES = 100;                    // their partial sums reach the merge
  localparam int CORE_RESET_CYCLES = 24;
  localparam int AXI_TIMEOUT = 200;
  localparam int POLL_LIMIT = 2000;
  localparam int WAIT_LIMIT = 15000;
  localparam real WATCHDOG_PERIODS = 40000.0;

  // CLOCKS, RESETS AND PORTS

  real          period;
  real          skew;
  bit           setup_done = 0;
  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         scan_clk = 0;
  logic         ch_clk [CHANNELS];
  logic         ch_strobe [CHANNELS];
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         ch_rst_n [CHANNELS];
  longint       core_cycle = 0;
  event         core_drive;
  event         core_sample;
  event         cfg_drive;
  event         cfg_sample;

  logic         rsp_valid [CHANNELS];
  logic [6:0]   rsp_tag [CHANNELS];
  logic [255:0] rsp_data [CHANNELS];
  logic         req_valid [CHANNELS];
  logic [27:0]  req_addr [CHANNELS];
  logic [6:0]   req_tag [CHANNELS];
  logic         req_ready [CHANNELS];
  logic         act_valid;
  logic         act_ready;
  logic [255:0] act_data;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [17:0]  scan_out;

  // CHANNEL MODELS AND JOB STATE

  real          channel_cycle [CHANNELS];
  real          channel_latency [CHANNELS];
  int           channel_spread [CHANNELS];
  logic         channel_hold_response [CHANNELS];
  int           channel_mode;
  int           job_number;
  logic [27:0]  job_wbase;
  int           job_slice;
  int           job_rows;
  logic [31:0]  job_seed;
  int           active_job [CHANNELS];
  int           rows_landed [CHANNELS];
  int           beats_landed [CHANNELS];
  int           max_row [CHANNELS];
  int           beats_requested [CHANNELS];
  int           requests [CHANNELS];
  int           outstanding [CHANNELS];
  int           ready_drops [CHANNELS];
  real          first_landing [CHANNELS];
  real          last_landing [CHANNELS];

  string        stop_name;
  string        job_name;
  logic [255:0] case_memory [1024];
  int           act_count;
  int           act_next;
  logic         act_enabled;
  int           res_count;
  int           res_taken;
  logic         results_open;

  wfe dut (
    .core_clk (core_clk), .cfg_clk (cfg_clk), .scan_clk (scan_clk),
    .ch_clk0 (ch_clk[0]), .ch_clk1 (ch_clk[1]), .ch_clk2 (ch_clk[2]), .ch_clk3 (ch_clk[3]),
    .ch_clk4 (ch_clk[4]), .ch_clk5 (ch_clk[5]), .ch_clk6 (ch_clk[6]), .ch_clk7 (ch_clk[7]),
    .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n),
    .ch_rst_n0 (ch_rst_n[0]), .ch_rst_n1 (ch_rst_n[1]), .ch_rst_n2 (ch_rst_n[2]), .ch_rst_n3 (ch_rst_n[3]),
    .ch_rst_n4 (ch_rst_n[4]), .ch_rst_n5 (ch_rst_n[5]), .ch_rst_n6 (ch_rst_n[6]), .ch_rst_n7 (ch_rst_n[7]),
    .pc0_rsp_valid (rsp_valid[0]), .pc0_rsp_tag (rsp_tag[0]), .pc0_rsp_data (rsp_data[0]),
    .pc0_req_valid (req_valid[0]), .pc0_req_addr (req_addr[0]), .pc0_req_tag (req_tag[0]), .pc0_req_ready (req_ready[0]),
    .pc1_rsp_valid (rsp_valid[1]), .pc1_rsp_tag (rsp_tag[1]), .pc1_rsp_data (rsp_data[1]),
    .pc1_req_valid (req_valid[1]), .pc1_req_addr (req_addr[1]), .pc1_req_tag (req_tag[1]), .pc1_req_ready (req_ready[1]),
    .pc2_rsp_valid (rsp_valid[2]), .pc2_rsp_tag (rsp_tag[2]), .pc2_rsp_data (rsp_data[2]),
    .pc2_req_valid (req_valid[2]), .pc2_req_addr (req_addr[2]), .pc2_req_tag (req_tag[2]), .pc2_req_ready (req_ready[2]),
    .pc3_rsp_valid (rsp_valid[3]), .pc3_rsp_tag (rsp_tag[3]), .pc3_rsp_data (rsp_data[3]),
    .pc3_req_valid (req_valid[3]), .pc3_req_addr (req_addr[3]), .pc3_req_tag (req_tag[3]), .pc3_req_ready (req_ready[3]),
    .pc4_rsp_valid (rsp_valid[4]), .pc4_rsp_tag (rsp_tag[4]), .pc4_rsp_data (rsp_data[4]),
    .pc4_req_valid (req_valid[4]), .pc4_req_addr (req_addr[4]), .pc4_req_tag (req_tag[4]), .pc4_req_ready (req_ready[4]),
    .pc5_rsp_valid (rsp_valid[5]), .pc5_rsp_tag (rsp_tag[5]), .pc5_rsp_data (rsp_data[5]),
    .pc5_req_valid (req_valid[5]), .pc5_req_addr (req_addr[5]), .pc5_req_tag (req_tag[5]), .pc5_req_ready (req_ready[5]),
    .pc6_rsp_valid (rsp_valid[6]), .pc6_rsp_tag (rsp_tag[6]), .pc6_rsp_data (rsp_data[6]),
    .pc6_req_valid (req_valid[6]), .pc6_req_addr (req_addr[6]), .pc6_req_tag (req_tag[6]), .pc6_req_ready (req_ready[6]),
    .pc7_rsp_valid (rsp_valid[7]), .pc7_rsp_tag (rsp_tag[7]), .pc7_rsp_data (rsp_data[7]),
    .pc7_req_valid (req_valid[7]), .pc7_req_addr (req_addr[7]), .pc7_req_tag (req_tag[7]), .pc7_req_ready (req_ready[7]),
    .act_valid (act_valid), .act_ready (act_ready), .act_data (act_data),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .axil_awvalid (axil_awvalid), .axil_awready (axil_awready), .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid), .axil_wready (axil_wready), .axil_wdata (axil_wdata), .axil_wstrb (axil_wstrb),
    .axil_bvalid (axil_bvalid), .axil_bready (axil_bready), .axil_bresp (axil_bresp),
    .axil_arvalid (axil_arvalid), .axil_arready (axil_arready), .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid), .axil_rready (axil_rready), .axil_rdata (axil_rdata), .axil_rresp (axil_rresp),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (18'h0), .scan_out (scan_out)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_slot
    wfe_tb_channel u_channel (
      .clock (ch_clk[channel]), .strobe (ch_strobe[channel]), .reset_n (ch_rst_n[channel]),
      .req_valid (req_valid[channel]), .req_addr (req_addr[channel]), .req_tag (req_tag[channel]),
      .req_ready (req_ready[channel]),
      .rsp_valid (rsp_valid[channel]), .rsp_tag (rsp_tag[channel]), .rsp_data (rsp_data[channel]),
      .index (channel), .skew (skew), .cycle (channel_cycle[channel]), .latency (channel_latency[channel]),
      .spread (channel_spread[channel]), .random_ready (1'b0), .hold_ready (1'b0),
      .hold_response (channel_hold_response[channel]), .stray_after_reset (1'b0),
      .late_every (0), .stray_every (0), .late_slots (0), .random_seed (32'h1),
      .mode (channel_mode), .job_number (job_number), .job_wbase (job_wbase), .job_slice (job_slice),
      .job_rows (job_rows), .job_seed (job_seed),
      .active_job (active_job[channel]), .rows_landed (rows_landed[channel]),
      .beats_landed (beats_landed[channel]), .max_row (max_row[channel]),
      .beats_requested (beats_requested[channel]), .requests (requests[channel]),
      .outstanding (outstanding[channel]), .ready_drops (ready_drops[channel]),
      .first_landing (first_landing[channel]), .last_landing (last_landing[channel])
    );

    // 1.25 core periods, each channel in its own phase; the strobe leads
    // each edge by one skew.
    initial begin
      real next_rise;
      ch_clk[channel] = 0;
      ch_strobe[channel] = 0;
      wait (setup_done);
      channel_cycle[channel] = 1.25 * period;
      next_rise = 0.37 * period + 0.151 * period * channel;
      forever begin
        #(next_rise - skew - $realtime);
        ch_strobe[channel] = 1;
        #(next_rise - $realtime);
        ch_clk[channel] = 1;
        ch_strobe[channel] = 0;
        #(next_rise + channel_cycle[channel] / 2.0 - $realtime);
        ch_clk[channel] = 0;
        next_rise += channel_cycle[channel];
      end
    end
  end

  // cfg_clk rises with every even core edge. Sample points lead each edge
  // by one skew and drive points follow it by one skew.
  initial begin
    wait (setup_done);
    #(period - skew);
    forever begin
      core_cycle++;
      ->core_sample;
      if (core_cycle % 2 == 0) ->cfg_sample;
      #(skew);
      core_clk = 1;
      cfg_clk = core_cycle % 2 == 0;
      #(skew);
      ->core_drive;
      if (core_cycle % 2 == 0) ->cfg_drive;
      #(period / 2.0 - skew);
      core_clk = 0;
      #(period / 2.0 - skew);
    end
  end

  initial begin
    wait (setup_done);
    forever begin
      #(5.0 * period);
      scan_clk = ~scan_clk;
    end
  end

  // UTILITIES

  task automatic fail(input string reason);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    $finish;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_drive);
  endtask

  // Each access starts and returns at a cfg drive point.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic response_done;
    logic address_fire;
    logic data_fire;
    logic response_fire;
    int   waited;
    @(cfg_drive);
    axil_awvalid = 1;
    axil_awaddr = address;
    axil_wvalid = 1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_bready = 1;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    waited = 0;
    while (!response_done) begin
      @(cfg_sample);
      address_fire = axil_awvalid && axil_awready;
      data_fire = axil_wvalid && axil_wready;
      response_fire = axil_bvalid && axil_bready;
      if (response_fire && axil_bresp != 2'b00) fail($sformatf("write to %h answered %0d", address, axil_bresp));
      @(cfg_drive);
      if (address_fire) begin
        axil_awvalid = 0;
        address_done = 1;
      end
      if (data_fire) begin
        axil_wvalid = 0;
        data_done = 1;
      end
      if (response_fire) begin
        if (!(address_done && data_done)) fail($sformatf("write response to %h before the write was taken", address));
        axil_bready = 0;
        response_done = 1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("write to %h not completed", address));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic address_done;
    logic response_done;
    logic address_fire;
    logic response_fire;
    int   waited;
    @(cfg_drive);
    axil_arvalid = 1;
    axil_araddr = address;
    axil_rready = 1;
    address_done = 0;
    response_done = 0;
    waited = 0;
    data = 'x;
    while (!response_done) begin
      @(cfg_sample);
      address_fire = axil_arvalid && axil_arready;
      response_fire = axil_rvalid && axil_rready;
      if (response_fire) data = axil_rdata;
      @(cfg_drive);
      if (address_fire) begin
        axil_arvalid = 0;
        address_done = 1;
      end
      if (response_fire) begin
        axil_rready = 0;
        response_done = 1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of %h not completed", address));
    end
    if ($isunknown(data)) fail($sformatf("read of %h returned %h", address, data));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      axil_read(address, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: register %h reads %h, waiting for %h under mask %h", what, address, data, value, mask));
  endtask

  // At READY no channel may show a request or have one unanswered.
  task automatic wait_ready(input string what);
    poll(REG_STATUS, STATUS_MASK, STATUS_IDLE, what);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (req_valid[channel] || outstanding[channel] != 0) begin
        fail($sformatf("%s: READY with channel %0d showing %0d and %0d requests unanswered", what, channel, req_valid[channel], outstanding[channel]));
      end
    end
    results_open = 0;
    channel_mode = MODE_IDLE;
  endtask

  // JOBS

  task automatic start_job(input string name);
    logic [255:0] header;
    for (int line = 0; line < 1024; line++) case_memory[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    header = case_memory[0];
    if ($isunknown(header) || header[15:0] == 0 || header[31:16] == 0) fail({"tests/cases/", name, ".hex is missing or empty"});
    job_name = name;
    job_rows = int'(header[15:0]);
    job_slice = int'(header[31:16]);
    job_wbase = header[59:32];
    job_seed = header[95:64];
    axil_write(REG_ROWS, job_rows);
    axil_write(REG_SLICE, job_slice);
    axil_write(REG_WBASE, {4'h0, job_wbase});
    act_count = 8 * job_slice;
    act_next = 0;
    res_count = (job_rows + 7) / 8;
    res_taken = 0;
    results_open = 1;
    channel_mode = MODE_JOB;
    job_number++;
    axil_write(REG_CTRL, CTRL_START);
    act_enabled = 1;
  endtask

  task automatic stop_streams();
    act_enabled = 0;
    act_valid = 0;
    channel_mode = MODE_FREE;
  endtask

  // Activation beats while enabled; results taken at once and compared
  // with the case's beats. No beat may be offered with no job open.
  logic act_fire;

  always begin
    @(core_sample);
    act_fire = act_valid && act_ready;
    if (core_rst_n && res_valid && !results_open) fail("result beat offered with no job running");
    if (core_rst_n && res_valid && res_ready) begin
      if (res_taken >= res_count) fail($sformatf("%s: more than %0d result beats", job_name, res_count));
      if (res_data !== case_memory[1 + 8 * job_slice + res_taken]) begin
        for (int lane = 0; lane < 8; lane++) begin
          $display("row %0d: result %h, expected %h", 8 * res_taken + lane, res_data[32*lane +: 32],
                   case_memory[1 + 8 * job_slice + res_taken][32*lane +: 32]);
        end
        fail($sformatf("%s: result beat %0d mismatch", job_name, res_taken));
      end
      res_taken++;
    end
    @(core_drive);
    if (act_fire) begin
      act_next++;
      act_valid = 0;
    end
    res_ready = 1;
    if (act_enabled && !act_valid && act_next < act_count) begin
      act_data = case_memory[1 + act_next];
      act_valid = 1;
    end
  end

  // One job stopped with its first rows one partial sum short, then a job
  // of eight rows.
  task automatic row_short(input string stop);
    int waited;
    logic landed;
    // The first job, with one channel holding every beat back
    channel_hold_response[SHORT_CHANNEL] = 1;
    start_job("sweep");
    waited = 0;
    do begin
      @(core_drive);
      waited++;
      if (waited > WAIT_LIMIT) fail("the other channels never landed the first rows");
      landed = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel != SHORT_CHANNEL && rows_landed[channel] < SHORT_ROWS) landed = 0;
      end
    end while (!landed);
    wait_core(SETTLE_CYCLES);
    if (rows_landed[SHORT_CHANNEL] != 0 || res_valid || res_taken != 0) fail("a row completed while one channel held every beat");

    // The stop, and the held beats let go so that the flush can end
    stop_streams();
    if (stop == "abort") begin
      axil_write(REG_CTRL, CTRL_ABORT);
    end else begin
      @(core_drive);
      #(0.3 * period);
      core_rst_n = 0;
      results_open = 0;
      wait_core(CORE_RESET_CYCLES);
      @(cfg_drive);
      core_rst_n = 1;
    end
    channel_hold_response[SHORT_CHANNEL] = 0;
    wait_ready({"READY after the ", stop});
    axil_write(REG_EVENTS, 32'hffff_ffff);

    // The next job's first beat holds its own rows alone
    start_job("pack_eight");
    waited = 0;
    while (res_taken < res_count) begin
      @(core_drive);
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("%s: %0d of %0d result beats taken", job_name, res_taken, res_count));
    end
    poll(REG_EVENTS, EVENTS_DONE, EVENTS_DONE, {job_name, ": DONE"});
    wait_ready({job_name, ": READY after the job"});
    $display("%0.3f ns: %s done after rows one partial sum short and a stop by %s", $realtime, job_name, stop);
  endtask

  // RUN

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("stop=%s", stop_name)) stop_name = "both";
    skew = 0.1 * period;
    core_rst_n = 1;
    cfg_rst_n = 1;
    act_valid = 0;
    act_data = '0;
    act_enabled = 0;
    res_ready = 0;
    results_open = 0;
    res_count = 0;
    res_taken = 0;
    job_slice = 1;
    job_rows = 0;
    job_wbase = '0;
    job_seed = '0;
    job_number = 0;
    job_name = "none";
    channel_mode = MODE_IDLE;
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ch_rst_n[channel] = 1;
      channel_latency[channel] = LATENCY;
      channel_spread[channel] = SPREAD;
      channel_hold_response[channel] = 0;
    end
    if (stop_name != "abort" && stop_name != "core_reset" && stop_name != "both") fail({"no stop named ", stop_name});
    $display("run row_short, stop by %s, core period %0.3f ns", stop_name, period);
    setup_done = 1;

    // Resets rise before they fall, so each is asserted by an edge
    #(skew / 2.0);
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int channel = 0; channel < CHANNELS; channel++) ch_rst_n[channel] = 0;
    wait_core(20);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      @(posedge ch_clk[channel]);
      #(skew);
      ch_rst_n[channel] = 1;
    end
    @(cfg_drive);
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_ready("READY after the first reset");

    if (stop_name == "abort" || stop_name == "both") row_short("abort");
    if (stop_name == "core_reset" || stop_name == "both") row_short("core_reset");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (setup_done);
    #(WATCHDOG_PERIODS * period);
    fail("watchdog expired");
  end

endmodule
