`timescale 1ns / 1ps

module wfe_tb;

  // REGISTER MAP

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00c;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [11:0] REG_SLICE = 12'h014;
  localparam logic [11:0] REG_WBASE = 12'h018;
  localparam logic [11:0] REG_JOB_CYCLES = 12'h01c;
  localparam logic [11:0] REG_JOB_BEATS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5746_4531;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_FLUSH = 32'h4;
  localparam logic [31:0] STATUS_CH_UP = 32'hff00;
  localparam logic [31:0] STATUS_IDLE = 32'hff01;     // ready, every channel up
  localparam logic [31:0] EVENTS_DONE = 32'h1;
  localparam logic [31:0] EVENTS_ABORTED = 32'h2;
  localparam logic [31:0] EVENTS_REJECTED = 32'h4;
  localparam logic [31:0] EVENTS_ALL = 32'hff07;

  // BENCH LIMITS

  localparam int CHANNELS = 8;
  localparam int WINDOW_ROWS = 512;
  localparam int RESULT_BUFFER_ROWS = 16;       // beat being packed and beat held on the port
  localparam longint JOB_CYCLES_TOLERANCE = 8;
  localparam int AXI_TIMEOUT = 200;
  localparam int POLL_LIMIT = 2000;
  localparam int JOB_TIMEOUT = 15000;
  localparam real FAST_LATENCY = 80.0;
  localparam real SLOW_LATENCY = 120.0;
  localparam int SLOW_CHANNEL = 6;
  localparam int SPREAD = 16;
  localparam real REQUIRED_GBPS = 194.56;
  localparam real WATCHDOG_NS = 25000.0;
  localparam real LONG_WATCHDOG_NS = 150000.0;
  localparam int STATUS_STEPS = 12;
  localparam int SWEEP_CYCLES = 256;            // merge zero sweep after every abort
  localparam int RELEASE_MARGIN = 40;
  localparam int DRAIN_LEFT = 4;                // held beats left when an offset sweep starts
  localparam logic [31:0] CH_RESET3 = 32'h800;
  localparam int PACKER_STOP_ROWS = 10;         // merge selects only below this
  localparam int MERGE_QUEUE = 4;
  localparam int REORDER_SLOTS = 128;
  localparam int LATE_EVERY = 113;
  localparam int STRAY_EVERY = 5;
  localparam int RELEASE_EDGES = 10;            // channel side leaves reset on this edge
  localparam int STALL_CYCLES = 200;
  localparam int OFFERED_STEPS = 12;            // STATUS reads spanning more than a flush and sweep
  localparam int CORE_RESET_CYCLES = 24;
  localparam int SYNCHRONIZER_EDGES = 2;
  localparam int HELD_WRITE_EDGES = 8;          // held write answered within this many edges of the release
  localparam int FALL_OFFSETS = 8;              // core reset falls at this many edges around a START
  localparam int LATE_SLOT_CYCLES = 16;

  localparam int MODE_IDLE = 0;
  localparam int MODE_JOB = 1;
  localparam int MODE_FREE = 2;

  localparam int LOAD_CLOSED = 0;
  localparam int LOAD_OPEN = 1;
  localparam int LOAD_UNKNOWN = 2;
  localparam int LOAD_WAITING = 3;              // START written, not yet taken

  localparam int RES_HIGH = 0;
  localparam int RES_LOW = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_AT_CYCLE = 3;
  localparam int RES_UNTIL = 4;

  // CLOCKS AND RESETS

  real         period;
  real         skew;
  bit          setup_done = 0;                  // clocks wait for the plusargs
  logic        core_clk;
  logic        cfg_clk;
  logic        scan_clk;
  logic        ch_clk [CHANNELS];
  logic        ch_strobe [CHANNELS];
  logic        ch_run [CHANNELS];
  logic        core_run;
  logic        shift_clocking;                  // scan_clk paces the AXI4-Lite driver
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        ch_rst_n [CHANNELS];
  longint      core_cycle;                      // number of the coming or latest core edge
  event        core_drive;
  event        core_sample;
  event        cfg_drive;
  event        cfg_sample;

  // PORTS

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
  logic         scan_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  // CHANNEL MODELS

  real         channel_latency [CHANNELS];
  logic        channel_random_ready [CHANNELS];
  logic        channel_hold [CHANNELS];
  logic        channel_hold_response [CHANNELS];
  logic        channel_stray [CHANNELS];
  int          channel_late_every [CHANNELS];
  int          channel_stray_every [CHANNELS];
  int          channel_spread [CHANNELS];
  int          channel_late_slots [CHANNELS];
  logic [31:0] random_seed;
  int          channel_mode;
  int          job_number;
  int          active_job [CHANNELS];
  int          rows_landed [CHANNELS];
  int          beats_landed [CHANNELS];
  int          max_row [CHANNELS];
  int          beats_requested [CHANNELS];
  int          requests [CHANNELS];
  int          outstanding [CHANNELS];
  int          ready_drops [CHANNELS];
  real         first_landing [CHANNELS];
  real         last_landing [CHANNELS];
  real         channel_cycle [CHANNELS];

  // JOB AND STREAM STATE

  string        test_name;
  logic [255:0] case_memory [1024];
  logic [255:0] next_memory [1024];
  logic [255:0] act_memory [512];
  logic [255:0] res_memory [128];
  string        case_name;
  string        job_name;
  string        configured_case;                // case in ROWS, SLICE and WBASE
  int           case_rows;
  int           case_slice;
  logic [27:0]  case_wbase;
  logic [31:0]  case_seed;
  int           job_rows;
  int           job_slice;
  logic [27:0]  job_wbase;
  logic [31:0]  job_seed;
  int           act_count;
  int           act_next;
  int           act_taken;
  logic         act_enabled;
  logic         act_gaps;
  logic         job_loaded;
  int           load_state;
  logic         start_pending;
  longint       start_handshake_edge;
  int           res_count;
  int           res_taken;
  int           res_policy;
  longint       res_release_cycle;
  int           res_limit;
  int           res_drops;
  logic         results_open;
  logic         stopping;                       // job stopped, its landings no longer counted
  longint       write_edge;
  longint       response_edge;
  longint       core_release_edge;
  longint       read_edge;
  longint       start_edge;
  longint       last_result_edge;
  longint       abort_edge;
  longint       trigger_edge;
  int           flush_distance;                 // drain trigger to READY seen
  int           stall_channel;
  logic [27:0]  stalled_address;
  logic [6:0]   stalled_tag;
  logic         watch_reuse;
  logic         reuse_seen [CHANNELS];
  real          watchdog_ns;
  logic [31:0]  random_state;

  // DESIGN

  wfe dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .ch_clk0        (ch_clk[0]),
    .ch_clk1        (ch_clk[1]),
    .ch_clk2        (ch_clk[2]),
    .ch_clk3        (ch_clk[3]),
    .ch_clk4        (ch_clk[4]),
    .ch_clk5        (ch_clk[5]),
    .ch_clk6        (ch_clk[6]),
    .ch_clk7        (ch_clk[7]),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ch_rst_n0      (ch_rst_n[0]),
    .ch_rst_n1      (ch_rst_n[1]),
    .ch_rst_n2      (ch_rst_n[2]),
    .ch_rst_n3      (ch_rst_n[3]),
    .ch_rst_n4      (ch_rst_n[4]),
    .ch_rst_n5      (ch_rst_n[5]),
    .ch_rst_n6      (ch_rst_n[6]),
    .ch_rst_n7      (ch_rst_n[7]),
    .pc0_rsp_valid  (rsp_valid[0]),
    .pc0_rsp_tag    (rsp_tag[0]),
    .pc0_rsp_data   (rsp_data[0]),
    .pc0_req_valid  (req_valid[0]),
    .pc0_req_addr   (req_addr[0]),
    .pc0_req_tag    (req_tag[0]),
    .pc0_req_ready  (req_ready[0]),
    .pc1_rsp_valid  (rsp_valid[1]),
    .pc1_rsp_tag    (rsp_tag[1]),
    .pc1_rsp_data   (rsp_data[1]),
    .pc1_req_valid  (req_valid[1]),
    .pc1_req_addr   (req_addr[1]),
    .pc1_req_tag    (req_tag[1]),
    .pc1_req_ready  (req_ready[1]),
    .pc2_rsp_valid  (rsp_valid[2]),
    .pc2_rsp_tag    (rsp_tag[2]),
    .pc2_rsp_data   (rsp_data[2]),
    .pc2_req_valid  (req_valid[2]),
    .pc2_req_addr   (req_addr[2]),
    .pc2_req_tag    (req_tag[2]),
    .pc2_req_ready  (req_ready[2]),
    .pc3_rsp_valid  (rsp_valid[3]),
    .pc3_rsp_tag    (rsp_tag[3]),
    .pc3_rsp_data   (rsp_data[3]),
    .pc3_req_valid  (req_valid[3]),
    .pc3_req_addr   (req_addr[3]),
    .pc3_req_tag    (req_tag[3]),
    .pc3_req_ready  (req_ready[3]),
    .pc4_rsp_valid  (rsp_valid[4]),
    .pc4_rsp_tag    (rsp_tag[4]),
    .pc4_rsp_data   (rsp_data[4]),
    .pc4_req_valid  (req_valid[4]),
    .pc4_req_addr   (req_addr[4]),
    .pc4_req_tag    (req_tag[4]),
    .pc4_req_ready  (req_ready[4]),
    .pc5_rsp_valid  (rsp_valid[5]),
    .pc5_rsp_tag    (rsp_tag[5]),
    .pc5_rsp_data   (rsp_data[5]),
    .pc5_req_valid  (req_valid[5]),
    .pc5_req_addr   (req_addr[5]),
    .pc5_req_tag    (req_tag[5]),
    .pc5_req_ready  (req_ready[5]),
    .pc6_rsp_valid  (rsp_valid[6]),
    .pc6_rsp_tag    (rsp_tag[6]),
    .pc6_rsp_data   (rsp_data[6]),
    .pc6_req_valid  (req_valid[6]),
    .pc6_req_addr   (req_addr[6]),
    .pc6_req_tag    (req_tag[6]),
    .pc6_req_ready  (req_ready[6]),
    .pc7_rsp_valid  (rsp_valid[7]),
    .pc7_rsp_tag    (rsp_tag[7]),
    .pc7_rsp_data   (rsp_data[7]),
    .pc7_req_valid  (req_valid[7]),
    .pc7_req_addr   (req_addr[7]),
    .pc7_req_tag    (req_tag[7]),
    .pc7_req_ready  (req_ready[7]),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_slot
    wfe_tb_channel u_channel (
      .clock             (ch_clk[channel]),
      .strobe            (ch_strobe[channel]),
      .reset_n           (ch_rst_n[channel]),
      .req_valid         (req_valid[channel]),
      .req_addr          (req_addr[channel]),
      .req_tag           (req_tag[channel]),
      .req_ready         (req_ready[channel]),
      .rsp_valid         (rsp_valid[channel]),
      .rsp_tag           (rsp_tag[channel]),
      .rsp_data          (rsp_data[channel]),
      .index             (channel),
      .skew              (skew),
      .cycle             (channel_cycle[channel]),
      .latency           (channel_latency[channel]),
      .spread            (channel_spread[channel]),
      .random_ready      (channel_random_ready[channel]),
      .hold_ready        (channel_hold[channel]),
      .hold_response     (channel_hold_response[channel]),
      .stray_after_reset (channel_stray[channel]),
      .late_every        (channel_late_every[channel]),
      .stray_every       (channel_stray_every[channel]),
      .late_slots        (channel_late_slots[channel]),
      .random_seed       (random_seed),
      .mode              (channel_mode),
      .job_number        (job_number),
      .job_wbase         (job_wbase),
      .job_slice         (job_slice),
      .job_rows          (job_rows),
      .job_seed          (job_seed),
      .active_job        (active_job[channel]),
      .rows_landed       (rows_landed[channel]),
      .beats_landed      (beats_landed[channel]),
      .max_row           (max_row[channel]),
      .beats_requested   (beats_requested[channel]),
      .requests          (requests[channel]),
      .outstanding       (outstanding[channel]),
      .ready_drops       (ready_drops[channel]),
      .first_landing     (first_landing[channel]),
      .last_landing      (last_landing[channel])
    );

    always @(posedge ch_strobe[channel]) begin
      if (watch_reuse && channel == stall_channel && req_valid[channel] && req_ready[channel] && req_tag[channel] == stalled_tag) begin
        reuse_seen[channel] = 1;
      end
    end

    // Edges are placed on an absolute grid so that the small frequency offset
    // between channels is kept exactly. The strobe leads each edge by one skew.
    initial begin
      real next_rise;
      ch_clk[channel] = 0;
      ch_strobe[channel] = 0;
      wait (setup_done);
      channel_cycle[channel] = 1.25 * period * (1.0 + (channel - 3.5) * 0.0004);
      next_rise = 0.37 * period + 0.151 * period * channel;
      forever begin
        #(next_rise - skew - $realtime);
        if (ch_run[channel]) begin
          ch_strobe[channel] = 1;
          #(next_rise - $realtime);
          ch_clk[channel] = 1;
          ch_strobe[channel] = 0;
          #(next_rise + channel_cycle[channel] / 2.0 - $realtime);
          ch_clk[channel] = 0;
        end
        next_rise += channel_cycle[channel];
      end
    end
  end

  // CORE AND CFG CLOCKS

  // cfg_clk rises with every even core edge. Drive points follow each edge by
  // one skew and sample points lead it by one skew, which keeps the bench
  // clear of zero-delay races in gate-level runs.
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    core_cycle = 0;
    wait (setup_done);
    #(period - skew);
    forever begin
      if (!core_run) begin
        #(period);
      end else begin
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
  end

  // In shift mode the cfg sample and drive points follow scan_clk
  initial begin
    real next_edge;
    scan_clk = 0;
    wait (setup_done);
    next_edge = 5.0 * period;
    forever begin
      #(next_edge - skew - $realtime);
      if (!scan_clk && shift_clocking) ->cfg_sample;
      #(next_edge - $realtime);
      scan_clk = ~scan_clk;
      if (scan_clk && shift_clocking) begin
        #(skew);
        ->cfg_drive;
      end
      next_edge += 5.0 * period;
    end
  end

  // UTILITIES

  task automatic fail(input string reason);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    $finish;
  endtask

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state >> 1);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_drive);
  endtask

  // AXI4-LITE DRIVER

  // Each access starts at the current drive point and returns at a cfg drive
  // point, so an access can be placed in a chosen cycle.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    logic address_done;
    logic data_done;
    logic response_done;
    logic address_fire;
    logic data_fire;
    logic response_fire;
    int   waited;
    axil_awvalid = 1;
    axil_awaddr = address;
    axil_wvalid = 1;
    axil_wdata = data;
    axil_wstrb = strobe;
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
      if (response_fire && !(address_done && data_done)) fail($sformatf("write response to %h before the write was taken", address));
      if (response_fire && axil_bresp != 2'b00) fail($sformatf("write to %h answered %0d, not OKAY", address, axil_bresp));
      if ((address_fire || data_fire) && (address_done || address_fire) && (data_done || data_fire)) begin
        write_edge = core_cycle;
        if (start_pending) begin
          start_handshake_edge = core_cycle;
          load_state = LOAD_OPEN;
          start_pending = 0;
        end
      end
      if (response_fire) response_edge = core_cycle;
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
      if (response_fire && !address_done) fail($sformatf("read data from %h before the address was taken", address));
      if (response_fire && axil_rresp != 2'b00) fail($sformatf("read of %h answered %0d, not OKAY", address, axil_rresp));
      if (response_fire) data = axil_rdata;
      if (address_fire) read_edge = core_cycle;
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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      axil_read(address, data);
      if ((data & mask) == (value & mask)) return;
    end
    fail($sformatf("%s: register %h still reads %h, waiting for %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic clear_events(input logic [31:0] expected, input string what);
    logic [31:0] data;
    axil_read(REG_EVENTS, data);
    if ((data & EVENTS_ALL) != expected) fail($sformatf("%s: EVENTS reads %h, expected %h", what, data, expected));
    axil_write(REG_EVENTS, data);
    expect_register(REG_EVENTS, EVENTS_ALL, 0, {what, ", after the clear"});
  endtask

  // JOBS

  task automatic load_case(input string name);
    logic [255:0] header;
    case_name = name;
    for (int line = 0; line < 1024; line++) case_memory[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    header = case_memory[0];
    if ($isunknown(header) || header[15:0] == 0 || header[31:16] == 0) fail({"tests/cases/", name, ".hex is missing or empty"});
    case_rows = int'(header[15:0]);
    case_slice = int'(header[31:16]);
    case_wbase = header[59:32];
    case_seed = header[95:64];
    act_count = 8 * case_slice;
    act_next = 0;
    act_taken = 0;
    for (int beat = 0; beat < act_count; beat++) act_memory[beat] = case_memory[1 + beat];
    act_enabled = 1;
  endtask

  task automatic configure_job();
    axil_write(REG_ROWS, case_rows);
    axil_write(REG_SLICE, case_slice);
    axil_write(REG_WBASE, {4'h0, case_wbase});
    configured_case = case_name;
  endtask

  task automatic start_job(input logic configure = 1);
    if (configure) configure_job();
    job_name = case_name;
    job_rows = case_rows;
    job_slice = case_slice;
    job_wbase = case_wbase;
    job_seed = case_seed;
    res_count = (job_rows + 7) / 8;
    for (int beat = 0; beat < res_count; beat++) res_memory[beat] = case_memory[1 + 8 * job_slice + beat];
    res_taken = 0;
    results_open = 1;
    stopping = 0;
    job_loaded = 0;
    load_state = LOAD_WAITING;
    start_pending = 1;
    channel_mode = MODE_JOB;
    job_number++;
    axil_write(REG_CTRL, CTRL_START);
    start_edge = write_edge;
  endtask

  // Streams stop as software would stop them on an abort or a reset. A
  // result beat offered before the abort stays and is still checked, so
  // results stay open until READY or a core reset.
  task automatic stop_streams();
    act_valid = 0;
    act_enabled = 0;
    load_state = LOAD_UNKNOWN;
    stopping = 1;
    channel_mode = MODE_FREE;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 0;
    results_open = 0;
  endtask

  // Once FLUSH is seen, it must read high on every poll until READY. At
  // READY no request may be shown or unanswered, and none may follow
  // before the next START.
  task automatic wait_ready(input string what);
    logic [31:0] data;
    logic        flush_seen;
    flush_seen = 0;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      axil_read(REG_STATUS, data);
      if ((data & (STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH)) == STATUS_IDLE) begin
        if (load_state == LOAD_UNKNOWN) load_state = LOAD_CLOSED;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (req_valid[channel] || outstanding[channel] != 0) begin
            fail($sformatf("%s: READY with channel %0d showing %0d and %0d requests unanswered", what, channel, req_valid[channel], outstanding[channel]));
          end
        end
        results_open = 0;
        channel_mode = MODE_IDLE;
        return;
      end
      if (flush_seen && (data & (STATUS_READY | STATUS_FLUSH)) == 0) fail($sformatf("%s: STATUS reads %h, FLUSH fell before READY rose", what, data));
      if ((data & STATUS_FLUSH) != 0) flush_seen = 1;
    end
    fail($sformatf("%s: register %h still reads %h, waiting for %h under mask %h", what, REG_STATUS, data, STATUS_IDLE, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH));
  endtask

  task automatic wait_traffic(input int least_outstanding, input int least_results);
    logic busy_everywhere;
    for (int cycle = 0; cycle < JOB_TIMEOUT; cycle++) begin
      @(core_drive);
      busy_everywhere = res_taken >= least_results;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (outstanding[channel] < least_outstanding) busy_everywhere = 0;
      end
      if (busy_everywhere) return;
    end
    fail($sformatf("%s: traffic never reached %0d requests outstanding on every channel", job_name, least_outstanding));
  endtask

  task automatic wait_results();
    for (int cycle = 0; cycle < JOB_TIMEOUT; cycle++) begin
      if (res_taken == res_count) return;
      @(core_drive);
    end
    fail($sformatf("%s: %0d of %0d result beats taken", job_name, res_taken, res_count));
  endtask

  task automatic finish_job(input logic check_done = 1);
    logic [31:0] data;
    longint      cycles;
    wait_results();
    if (check_done) poll(REG_EVENTS, EVENTS_DONE, EVENTS_DONE, {job_name, ": DONE"});
    wait_ready({job_name, ": READY after the job"});
    results_open = 0;
    channel_mode = MODE_IDLE;
    if (!job_loaded) fail($sformatf("%s: job ended with %0d of %0d activation beats taken", job_name, act_taken, act_count));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (beats_requested[channel] != job_rows * job_slice || requests[channel] != beats_requested[channel] || rows_landed[channel] != job_rows || outstanding[channel] != 0) begin
        fail($sformatf("%s: channel %0d beats_requested %0d beats in %0d requests, %0d rows landed, %0d outstanding", job_name, channel, beats_requested[channel], requests[channel], rows_landed[channel], outstanding[channel]));
      end
    end
    expect_register(REG_JOB_BEATS, 32'hffff_ffff, CHANNELS * job_rows * job_slice, {job_name, ": JOB_BEATS"});
    axil_read(REG_JOB_CYCLES, data);
    cycles = last_result_edge - start_edge;
    if (longint'(data) < cycles - JOB_CYCLES_TOLERANCE || longint'(data) > cycles + JOB_CYCLES_TOLERANCE) begin
      fail($sformatf("%s: JOB_CYCLES reads %0d, bench counted %0d", job_name, data, cycles));
    end
    $display("%0.3f ns: %s done, %0d rows, JOB_CYCLES %0d against %0d counted", $realtime, job_name, job_rows, data, cycles);
  endtask

  // The resets rise before they fall so that a two-state run with random
  // start values still sees each reset asserted by an edge.
  task automatic reset_all();
    core_rst_n = 1;
    cfg_rst_n = 1;
    for (int channel = 0; channel < CHANNELS; channel++) ch_rst_n[channel] = 1;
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
    configured_case = "none";
    wait_ready("READY after the first reset");
  endtask

  // Returns on a core drive point, where an AXI4-Lite access may start.
  task automatic release_channel(input int channel);
    @(posedge ch_clk[channel]);
    #(skew);
    ch_rst_n[channel] = 1;
    @(core_drive);
  endtask

  // CORE-SIDE MONITOR

  logic         act_fire;
  logic         res_fire;
  logic         res_held;
  logic [255:0] res_held_data;
  logic         res_valid_before;
  int           core_reset_edges;
  int           cfg_reset_edges;
  int           rows_needed;
  int           fewest_landed;

  always begin
    @(core_sample);
    act_fire = act_valid && act_ready;
    res_fire = res_valid && res_ready;

    if (!core_rst_n && core_reset_edges > 0 && (act_ready || res_valid)) fail("act_ready or res_valid high during the core reset");
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;

    // The load phase opens in the cycle after the START write is taken
    if (act_ready && core_rst_n && (load_state == LOAD_CLOSED || load_state == LOAD_WAITING || (load_state == LOAD_OPEN && (act_taken >= act_count || core_cycle <= start_handshake_edge)))) begin
      fail($sformatf("act_ready high outside the load phase (%0d of %0d beats taken)", act_taken, act_count));
    end
    if (act_fire) begin
      if (load_state == LOAD_WAITING || (load_state == LOAD_OPEN && core_cycle <= start_handshake_edge)) fail("activation beat taken before the START write");
      if (load_state != LOAD_OPEN) fail("activation beat taken outside the load phase");
      act_taken++;
      if (act_taken == act_count) begin
        load_state = LOAD_CLOSED;
        job_loaded = 1;
      end
    end

    // Only a core reset may withdraw an offered beat
    if (res_held && core_rst_n && !(res_valid && res_data == res_held_data)) fail("result beat withdrawn or changed before it was taken");
    res_held = res_valid && !res_ready && core_rst_n;
    res_held_data = res_data;
    if (res_valid && core_rst_n && !results_open) fail("result beat offered with no job running");

    // No beat may leave before every weight beat of its rows has landed.
    if (res_valid && results_open && !stopping) begin
      rows_needed = 8 * res_taken + 8 < job_rows ? 8 * res_taken + 8 : job_rows;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rows_landed[channel] < rows_needed) begin
          fail($sformatf("%s: result beat %0d presented with only %0d rows landed on channel %0d", job_name, res_taken, rows_landed[channel], channel));
        end
      end
    end

    // Row r + 512 may only be requested once row r is released, which needs
    // every beat of row r landed and, with the result path full, row r - 16
    // returned.
    if (results_open) begin
      fewest_landed = rows_landed[0];
      for (int channel = 1; channel < CHANNELS; channel++) begin
        if (rows_landed[channel] < fewest_landed) fewest_landed = rows_landed[channel];
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (active_job[channel] == job_number && max_row[channel] > fewest_landed + WINDOW_ROWS - 1) begin
          fail($sformatf("%s: channel %0d requested row %0d with only %0d rows landed everywhere", job_name, channel, max_row[channel], fewest_landed));
        end
        if (active_job[channel] == job_number && max_row[channel] > 8 * res_taken + RESULT_BUFFER_ROWS + WINDOW_ROWS - 1) begin
          fail($sformatf("%s: channel %0d requested row %0d with %0d rows returned", job_name, channel, max_row[channel], 8 * res_taken));
        end
      end
    end

    if (res_fire) begin
      if (!results_open) fail("result beat taken with no job running");
      if (res_taken >= res_count) fail($sformatf("%s: more than %0d result beats", job_name, res_count));
      if (res_data !== res_memory[res_taken]) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (res_data[32*lane +: 32] !== res_memory[res_taken][32*lane +: 32]) begin
            $display("row %0d: result %h, expected %h", 8 * res_taken + lane, res_data[32*lane +: 32], res_memory[res_taken][32*lane +: 32]);
          end
        end
        fail($sformatf("%s: result beat %0d mismatch", job_name, res_taken));
      end
      res_taken++;
      last_result_edge = core_cycle;
    end
    res_valid_before = res_valid;

    @(core_drive);
    if (act_fire) act_valid = 0;
    if (act_enabled && !act_valid && act_next < act_count && (!act_gaps || next_random() % 3 != 0)) begin
      act_data = act_memory[act_next];
      act_valid = 1;
      act_next++;
    end

    case (res_policy)
      RES_HIGH: res_ready = 1;
      RES_LOW: res_ready = 0;
      RES_AT_CYCLE: res_ready = core_cycle >= res_release_cycle;
      RES_UNTIL: res_ready = res_taken < res_limit;
      default: begin
        if (res_valid && !res_valid_before && res_ready && next_random() % 4 != 0) begin
          res_ready = 0;
          res_drops++;
        end else begin
          res_ready = next_random() % 4 != 0;
        end
      end
    endcase
  end

  // CFG-SIDE MONITOR

  always begin
    @(cfg_sample);
    if (!cfg_rst_n && cfg_reset_edges > 0 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
      fail("AXI4-Lite ready or valid high during the cfg reset");
    end
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
  end

  // RUNS

  task automatic test_workload();
    real first;
    real last;
    real bytes;
    real gbps;
    channel_latency[SLOW_CHANNEL] = SLOW_LATENCY;
    reset_all();
    load_case("workload");
    start_job();
    finish_job();

    first = first_landing[0];
    last = last_landing[0];
    bytes = 0.0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (first_landing[channel] < first) first = first_landing[channel];
      if (last_landing[channel] > last) last = last_landing[channel];
      bytes += 32.0 * beats_landed[channel];
    end
    gbps = bytes / (last - first);
    $display("streaming from %0.3f ns to %0.3f ns, %0.0f weight bytes", first, last, bytes);
    $display("FIGURE weight_gbps %0.1f", gbps);
    if (gbps < REQUIRED_GBPS) fail($sformatf("weight rate %0.1f GB/s is below %0.2f GB/s", gbps, REQUIRED_GBPS));
  endtask

  task automatic test_registers();
    logic [31:0] read_data;
    reset_all();

    // Identity and reset values
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'hffff_ffff, 0, "CTRL reads zero");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_IDLE, "STATUS after reset");
    expect_register(REG_EVENTS, 32'hffff_ffff, 0, "EVENTS after reset");
    expect_register(REG_ROWS, 32'hffff_ffff, 0, "ROWS after reset");
    expect_register(REG_SLICE, 32'hffff_ffff, 0, "SLICE after reset");
    expect_register(REG_WBASE, 32'hffff_ffff, 0, "WBASE after reset");
    expect_register(REG_JOB_CYCLES, 32'hffff_ffff, 0, "JOB_CYCLES after reset");
    expect_register(REG_JOB_BEATS, 32'hffff_ffff, 0, "JOB_BEATS after reset");

    // Field widths
    axil_write(REG_ROWS, 32'hffff_ffff);
    axil_write(REG_SLICE, 32'hffff_ffff);
    axil_write(REG_WBASE, 32'hffff_ffff);
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0000_ffff, "ROWS width");
    expect_register(REG_SLICE, 32'hffff_ffff, 32'h0000_007f, "SLICE width");
    expect_register(REG_WBASE, 32'hffff_ffff, 32'h0fff_ffff, "WBASE width");

    // Byte strobes
    axil_write(REG_ROWS, 32'h0000_1234);
    axil_write(REG_ROWS, 32'h0000_abcd, 4'b0010);
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0000_ab34, "ROWS with byte 1 written");
    axil_write(REG_WBASE, 32'h0000_0000);
    axil_write(REG_WBASE, 32'hf5a5_c3e1, 4'b1010);
    expect_register(REG_WBASE, 32'hffff_ffff, 32'h0500_c300, "WBASE with bytes 1 and 3 written");
    axil_write(REG_WBASE, 32'h1122_3344, 4'b0101);
    expect_register(REG_WBASE, 32'hffff_ffff, 32'h0522_c344, "WBASE with bytes 0 and 2 written");
    axil_write(REG_SLICE, 32'h0000_0005);
    axil_write(REG_SLICE, 32'h0000_0009, 4'b0000);
    expect_register(REG_SLICE, 32'hffff_ffff, 32'h0000_0005, "SLICE with no byte written");

    // Unmapped and read-only
    axil_write(12'h024, 32'hffff_ffff);
    axil_write(12'h100, 32'hffff_ffff);
    axil_write(12'hffc, 32'hffff_ffff);
    expect_register(12'h024, 32'hffff_ffff, 0, "unmapped 024");
    expect_register(12'h100, 32'hffff_ffff, 0, "unmapped 100");
    expect_register(12'h800, 32'hffff_ffff, 0, "unmapped 800");
    expect_register(12'hffc, 32'hffff_ffff, 0, "unmapped ffc");
    axil_write(REG_ID, 32'h0000_0000);
    axil_write(REG_STATUS, 32'h0000_0000);
    axil_write(REG_JOB_CYCLES, 32'h1234_5678);
    axil_write(REG_JOB_BEATS, 32'h1234_5678);
    axil_write(REG_EVENTS, 32'hffff_ffff);
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_IDLE, "STATUS after a write");
    expect_register(REG_JOB_CYCLES, 32'hffff_ffff, 0, "JOB_CYCLES after a write");
    expect_register(REG_JOB_BEATS, 32'hffff_ffff, 0, "JOB_BEATS after a write");
    expect_register(REG_EVENTS, 32'hffff_ffff, 0, "EVENTS after clearing nothing");
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0000_ab34, "ROWS after unmapped writes");

    // Read and write in one cycle
    axil_write(REG_ROWS, 32'h0000_1111);
    fork
      axil_write(REG_ROWS, 32'h0000_2222);
      axil_read(REG_ROWS, read_data);
    join
    if (read_edge <= write_edge && read_data != 32'h0000_1111) fail($sformatf("ROWS read with its write returned %h, not the old value", read_data));
    if (read_edge > write_edge && read_data != 32'h0000_2222) fail($sformatf("ROWS read after its write returned %h", read_data));
    $display("ROWS read at core edge %0d, written at %0d, returned %h", read_edge, write_edge, read_data);

    // Ignored control writes
    axil_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    axil_write(REG_CTRL, CTRL_ABORT);
    wait_core(40);
    expect_register(REG_EVENTS, 32'hffff_ffff, 0, "CTRL with ABORT while idle");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_IDLE, "STATUS after ABORT while idle");

    // Rejected starts
    axil_write(REG_ROWS, 0);
    axil_write(REG_SLICE, 4);
    axil_write(REG_CTRL, CTRL_START);
    wait_core(20);
    clear_events(EVENTS_REJECTED, "START with ROWS zero");
    axil_write(REG_ROWS, 8);
    axil_write(REG_SLICE, 0);
    axil_write(REG_CTRL, CTRL_START);
    wait_core(20);
    clear_events(EVENTS_REJECTED, "START with SLICE zero");
    axil_write(REG_SLICE, 65);
    axil_write(REG_CTRL, CTRL_START);
    wait_core(20);
    clear_events(EVENTS_REJECTED, "START with SLICE 65");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_IDLE, "STATUS after rejected starts");

    // Job with writes while busy
    load_case("registers");
    start_job();
    expect_register(REG_STATUS, STATUS_READY | STATUS_BUSY, STATUS_BUSY, "STATUS while busy");
    axil_write(REG_CTRL, CTRL_START);
    axil_write(REG_ROWS, 5);
    axil_write(REG_SLICE, 2);
    poll(REG_EVENTS, EVENTS_REJECTED, EVENTS_REJECTED, "START while busy");
    finish_job();
    clear_events(EVENTS_DONE | EVENTS_REJECTED, "after the job");
    expect_register(REG_ROWS, 32'hffff_ffff, 5, "ROWS written while busy");
    expect_register(REG_SLICE, 32'hffff_ffff, 2, "SLICE written while busy");

    check_shift_mode();
  endtask

  // In shift mode every register runs on scan_clk. The functional clocks
  // stop low first, so that switching the clock muxes makes no edge.
  task automatic check_shift_mode();
    @(cfg_drive);
    wait_core(1);
    core_run = 0;
    for (int channel = 0; channel < CHANNELS; channel++) ch_run[channel] = 0;
    @(negedge scan_clk);
    scan_mode = 1;
    shift_clocking = 1;
    axil_write(REG_ROWS, 32'h0000_0000);
    axil_write(REG_SLICE, 32'h0000_0003);
    expect_register(REG_ROWS, 32'hffff_ffff, 0, "ROWS in shift mode");
    expect_register(REG_SLICE, 32'hffff_ffff, 3, "SLICE in shift mode");
    axil_write(REG_CTRL, CTRL_START);
    repeat (4) @(cfg_drive);
    clear_events(EVENTS_REJECTED, "START with ROWS zero in shift mode");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_IDLE, "STATUS in shift mode");
  endtask

  // Each step moves the last result transfer by one core cycle against an
  // EVENTS clear, so jobs end on both cfg_clk phases and one step sets DONE
  // in the cycle of the clear. DONE must read back as a single step from
  // cleared to set.
  task automatic test_status();
    int      outcome [STATUS_STEPS];
    int      delta;
    longint  base;
    logic [31:0] data;
    reset_all();
    for (int step = 0; step < STATUS_STEPS; step++) begin
      delta = step - 4;
      load_case(step % 2 == 0 ? "status_even" : "status_odd");
      res_policy = RES_LOW;
      start_job();
      while (!res_valid) @(core_drive);
      @(cfg_drive);
      base = core_cycle;
      res_release_cycle = base + 8 + longint'(delta);
      res_policy = RES_AT_CYCLE;
      repeat (4) @(cfg_drive);
      axil_write(REG_EVENTS, EVENTS_DONE);
      wait_results();
      poll(REG_STATUS, STATUS_BUSY, 0, "BUSY after the job");
      axil_read(REG_EVENTS, data);
      outcome[step] = int'(data[0]);
      $display("clear at core edge %0d, last result at core edge %0d, DONE reads %0d", write_edge, last_result_edge, data[0]);
      finish_job(0);
    end
    if (outcome[0] != 0 || outcome[STATUS_STEPS - 1] != 1) fail("the sweep did not span the cycle in which DONE is set");
    for (int step = 1; step < STATUS_STEPS; step++) begin
      if (outcome[step] < outcome[step - 1]) fail($sformatf("DONE lost at step %0d of the clear sweep", step));
    end
    clear_events(EVENTS_DONE, "after the sweep");

    check_partial_last_beat();
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    int total;
    int previous;
    quiet = 0;
    previous = -1;
    for (int cycle = 0; cycle < JOB_TIMEOUT; cycle++) begin
      @(core_drive);
      total = 0;
      for (int channel = 0; channel < CHANNELS; channel++) total += requests[channel];
      quiet = total == previous ? quiet + 1 : 0;
      previous = total;
      if (quiet == cycles) return;
    end
    fail("requests never stopped");
  endtask

  function automatic int highest_row();
    int highest;
    highest = -1;
    for (int channel = 0; channel < CHANNELS; channel++) if (max_row[channel] > highest) highest = max_row[channel];
    return highest;
  endfunction

  // Channel 0 takes no request at first, so no row can be released and the
  // other channels must stop at the window. Results are then held back.
  task automatic test_window();
    reset_all();
    load_case("window");
    res_policy = RES_LOW;
    channel_hold[0] = 1;
    start_job();
    wait_quiet(400);
    $display("with channel 0 held, requests stopped at row %0d", highest_row());
    if (highest_row() < WINDOW_ROWS - RESULT_BUFFER_ROWS) fail("requests stopped short of the window, so its limit went unchecked");

    channel_hold[0] = 0;
    wait_quiet(400);
    $display("with no result taken, requests stopped at row %0d", highest_row());
    if (!res_valid) fail("no result beat offered while results were held");
    res_policy = RES_RANDOM;
    finish_job();

    check_merge_stall();
  endtask

  // With results held the merge stops once the packer holds 10 rows. Every
  // partition then fills its merge queue, reads all but the last beat of
  // the next row and keeps all reorder slots requested. Channel 0 is the
  // slowest, so its partition stops at exactly that bound.
  task automatic check_merge_stall();
    int least;
    load_case("merge_stall");
    res_policy = RES_LOW;
    channel_random_ready[0] = 1;
    start_job();
    wait_quiet(400);
    least = (PACKER_STOP_ROWS + MERGE_QUEUE + 1) * job_slice - 1 + REORDER_SLOTS;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("with results held, channel %0d stopped after %0d beats", channel, beats_requested[channel]);
      if (beats_requested[channel] < least) fail($sformatf("%s: channel %0d stopped after %0d beats, fewer than %0d", job_name, channel, beats_requested[channel], least));
    end
    channel_random_ready[0] = 0;
    res_policy = RES_RANDOM;
    finish_job();
  endtask

  // Besides random readies, some beats come 200 cycles late, long enough
  // for the reorder memory to fill behind them and for the slots read just
  // before them to be requested and answered again. Copies of answered
  // beats with other data follow some answers.
  task automatic test_handshake();
    int drops;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_random_ready[channel] = 1;
      channel_late_every[channel] = LATE_EVERY;
      channel_stray_every[channel] = STRAY_EVERY;
    end
    res_policy = RES_RANDOM;
    act_gaps = 1;
    reset_all();
    load_case("handshake");
    start_job();
    finish_job();
    load_case("slice_odd");
    start_job();
    finish_job();
    drops = 0;
    for (int channel = 0; channel < CHANNELS; channel++) drops += ready_drops[channel];
    $display("req_ready fell as valid rose %0d times, res_ready %0d times", drops, res_drops);
    if (drops == 0 || res_drops == 0) fail("ready never fell in the cycle valid rose");

    check_late_slots();
  endtask

  // With no reorder spread, one slot in 16 of every lap after the first
  // lands LATE_SLOT_CYCLES after the younger beats around it. Over 17 laps
  // every slot of every channel is held back once while the beat of its
  // previous lap is still in the memory, which a slot flag left set would
  // pass on to the dot product.
  task automatic check_late_slots();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_random_ready[channel] = 0;
      channel_late_every[channel] = 0;
      channel_stray_every[channel] = 0;
      channel_spread[channel] = 0;
      channel_late_slots[channel] = LATE_SLOT_CYCLES;
    end
    res_policy = RES_HIGH;
    act_gaps = 0;
    load_case("late_slots");
    start_job();
    finish_job();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_spread[channel] = SPREAD;
      channel_late_slots[channel] = 0;
    end
  endtask

  // The next job's first activation beat and registers are offered while
  // the current job streams, and must wait for its START. SLICE changes
  // from 64 to 16 in the first load phase, which must still take 512 beats.
  task automatic test_slices();
    reset_all();
    load_case("slice_wide");
    wait_core(20);
    start_job();
    while (act_taken < 64) @(core_drive);
    configure_from("slice_sixteen");
    while (load_state != LOAD_CLOSED) @(core_drive);
    load_case("slice_sixteen");
    finish_job();
    start_job(0);
    while (load_state != LOAD_CLOSED) @(core_drive);
    load_case("slice_narrow");
    configure_job();
    finish_job();
    start_job(0);
    while (load_state != LOAD_CLOSED) @(core_drive);
    load_case("slice_odd");
    configure_job();
    finish_job();
    start_job(0);
    finish_job();
  endtask

  // The reset ends two core edges after the pin rises, and an EVENTS read
  // and a START follow in the first cfg cycle after that. The flush and
  // sweep still hold READY low, so the START is rejected and no job starts,
  // although the next vector waits on the activation port.
  task automatic test_reset_core();
    reset_all();
    load_case("core_first");
    start_job();
    wait_traffic(16, 2);

    stop_streams();
    @(core_drive);
    #(0.3 * period);
    assert_core_reset();
    load_case("core_second");
    wait_core(8);
    @(cfg_drive);
    core_rst_n = 1;
    load_state = LOAD_CLOSED;
    @(cfg_drive);
    expect_register(REG_EVENTS, 32'hffff_ffff, 0, "EVENTS in the first cycle after the core reset");
    axil_write(REG_CTRL, CTRL_START);
    expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_REJECTED, "EVENTS after START in the flush");
    expect_register(REG_STATUS, STATUS_READY | STATUS_BUSY, 0, "STATUS after the core reset");
    expect_register(REG_JOB_CYCLES, 32'hffff_ffff, 0, "JOB_CYCLES after the core reset");
    expect_register(REG_JOB_BEATS, 32'hffff_ffff, 0, "JOB_BEATS after the core reset");
    wait_ready("READY after the core reset");
    clear_events(EVENTS_REJECTED, "after the core reset");

    start_job();
    finish_job();
    clear_events(EVENTS_DONE, "after the first core reset");
    check_start_in_core_reset();
    check_events_in_core_reset();
    sweep_start_at_core_reset();

    measure_flush_end();
    sweep_channel_in_core_flush();
    sweep_at_flush_end(1);
  endtask

  task automatic test_reset_cfg();
    reset_all();
    load_case("cfg_first");
    start_job();
    wait_traffic(8, 1);

    @(cfg_drive);
    #(0.7 * period);
    cfg_rst_n = 0;
    repeat (5) @(cfg_drive);
    cfg_rst_n = 1;
    configured_case = "none";
    repeat (2) @(cfg_drive);
    expect_register(REG_ROWS, 32'hffff_ffff, 0, "ROWS read in the first cycle after the cfg reset");
    expect_register(REG_SLICE, 32'hffff_ffff, 0, "SLICE after the cfg reset");
    expect_register(REG_WBASE, 32'hffff_ffff, 0, "WBASE after the cfg reset");
    expect_register(REG_STATUS, STATUS_READY | STATUS_BUSY, STATUS_BUSY, "STATUS after the cfg reset");
    finish_job();
    clear_events(EVENTS_DONE, "after the cfg reset");

    load_case("cfg_second");
    start_job();
    finish_job();
  endtask

  // Every channel in turn is reset alone in the middle of a job. The next
  // job's requests are checked from row 0, so a command or credit left over
  // from the aborted job shows up there.
  task automatic test_reset_channel();
    logic [31:0] channel_bit;
    reset_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_bit = 32'h100 << channel;
      load_case("channel_first");
      start_job();
      wait_traffic(16, 1);

      stop_streams();
      @(core_drive);
      #(0.45 * period);
      ch_rst_n[channel] = 0;
      poll(REG_STATUS, STATUS_BUSY, 0, "BUSY after the channel reset");
      expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_ABORTED | channel_bit, "EVENTS after the channel reset");
      wait_core(300);
      expect_register(REG_STATUS, STATUS_IDLE | STATUS_FLUSH, STATUS_FLUSH | (STATUS_CH_UP & ~channel_bit), "STATUS while the channel is held in reset");
      channel_stray[channel] = 1;
      release_channel(channel);
      wait_core(16);
      channel_stray[channel] = 0;
      wait_ready("READY after the channel reset");
      clear_events(EVENTS_ABORTED | channel_bit, "after the channel reset");
    end

    @(core_drive);
    #(0.2 * period);
    ch_rst_n[5] = 0;
    wait_core(60);
    expect_register(REG_EVENTS, EVENTS_ALL, 32'h2000, "EVENTS after an idle channel reset");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_FLUSH | 32'hdf00, "STATUS while channel 5 is held in reset");
    release_channel(5);
    wait_ready("READY after the idle channel reset");
    clear_events(32'h2000, "after the idle channel reset");

    load_case("channel_second");
    start_job();
    finish_job();
    clear_events(EVENTS_DONE, "before the sweeps");

    sweep_channel_while_issuing();
  endtask

  // Channel 2 enters reset and its clock stops before the next edge, so its
  // channel side sees no edge until the reset has ended. Channel 6 stops its
  // clock in the middle of its reset.
  task automatic test_clock_stop();
    reset_all();
    load_case("stop_first");
    start_job();
    wait_traffic(16, 2);

    stop_streams();
    @(posedge ch_clk[2]);
    #(0.3 * period);
    ch_rst_n[2] = 0;
    ch_run[2] = 0;
    wait_core(3);
    ch_rst_n[6] = 0;
    wait_core(20);
    ch_run[6] = 0;
    poll(REG_STATUS, STATUS_BUSY, 0, "BUSY after the channel resets");
    expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_ABORTED | 32'h4400, "EVENTS after the channel resets");
    wait_core(100);
    ch_rst_n[2] = 1;
    wait_core(300);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_FLUSH, STATUS_FLUSH | 32'hbb00, "STATUS with both clocks stopped");

    ch_run[6] = 1;
    wait_core(50);
    ch_run[2] = 1;
    poll(REG_STATUS, STATUS_IDLE, 32'hbf00, "channel 2 up after its clock restarts");
    wait_core(100);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_FLUSH, STATUS_FLUSH | 32'hbf00, "STATUS while channel 6 is held in reset");
    release_channel(6);
    wait_ready("READY after the clock stop");
    clear_events(EVENTS_ABORTED | 32'h4400, "after the clock stop");

    load_case("stop_second");
    start_job();
    finish_job();
    clear_events(EVENTS_DONE, "before the sweeps");

    sweep_short_pulse();
    stop_before_reset_end(0);
    stop_before_reset_end(7);
  endtask

  // With the clock stopped after the ninth edge, the channel is still in reset
  task automatic stop_before_reset_end(input int channel);
    logic [31:0] channel_bit;
    channel_bit = 32'h100 << channel;
    @(core_drive);
    #(0.3 * period);
    ch_rst_n[channel] = 0;
    repeat (4) @(posedge ch_clk[channel]);
    #(skew);
    ch_rst_n[channel] = 1;
    repeat (RELEASE_EDGES - 1) @(posedge ch_clk[channel]);
    ch_run[channel] = 0;
    wait_core(40);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH, STATUS_FLUSH | (STATUS_CH_UP & ~channel_bit), $sformatf("STATUS with channel %0d stopped before its reset ends", channel));
    ch_run[channel] = 1;
    wait_ready($sformatf("READY after channel %0d restarts", channel));
    clear_events(channel_bit, "after the stopped channel reset");
  endtask

  task automatic test_abort();
    reset_all();
    load_case("abort_first");
    start_job();
    wait_traffic(16, 2);

    // Abort while streaming
    stop_streams();
    axil_write(REG_CTRL, CTRL_ABORT);
    expect_register(REG_STATUS, STATUS_READY | STATUS_FLUSH, STATUS_FLUSH, "STATUS after ABORT");
    wait_ready("READY after ABORT");
    clear_events(EVENTS_ABORTED, "after ABORT");

    // START with ABORT
    load_case("abort_second");
    start_job();
    wait_traffic(8, 1);
    stop_streams();
    axil_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    wait_ready("READY after START with ABORT");
    clear_events(EVENTS_ABORTED, "after START with ABORT");

    // Abort in the load phase
    act_gaps = 1;
    load_case("abort_third");
    start_job();
    while (act_taken < 3) @(core_drive);
    stop_streams();
    axil_write(REG_CTRL, CTRL_ABORT);
    wait_ready("READY after ABORT in the load phase");
    clear_events(EVENTS_ABORTED, "after ABORT in the load phase");
    act_gaps = 0;

    // Full jobs after the aborts
    load_case("abort_third");
    start_job();
    finish_job();
    load_case("abort_second");
    start_job();
    finish_job();
    clear_events(EVENTS_DONE, "after the full jobs");

    check_stalled_request(5, 0, "abort_third");
    check_stalled_request(2, 1, "stall_reuse");
    check_abort_with_result_offered();

    measure_flush_end();
    sweep_double_abort();
    sweep_channel_in_flush();
    sweep_at_flush_end(0);
  endtask

  // HELD WRITES, STALLED REQUESTS AND OFFERED RESULTS

  // CTRL written in a core reset gets no response until the reset has
  // ended, and its START then acts and is rejected. ROWS, SLICE and WBASE
  // are answered in the reset and serve the next job.
  task automatic check_start_in_core_reset();
    load_case("core_second");
    @(core_drive);
    #(0.3 * period);
    assert_core_reset();
    wait_core(4);
    configure_job();
    fork
      axil_write(REG_CTRL, CTRL_START);
      begin
        wait_core(CORE_RESET_CYCLES);
        @(cfg_drive);
        core_rst_n = 1;
        core_release_edge = core_cycle;
      end
    join
    if (response_edge <= core_release_edge + SYNCHRONIZER_EDGES) begin
      fail($sformatf("START written in the core reset answered at core edge %0d, before the reset ended (pin released after edge %0d)", response_edge, core_release_edge));
    end
    expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_REJECTED, "EVENTS after a START held through the core reset");
    expect_register(REG_STATUS, STATUS_READY | STATUS_BUSY, 0, "STATUS after a START held through the core reset");
    wait_ready("READY after the core reset with a START held");
    clear_events(EVENTS_REJECTED, "after the START held through the core reset");

    start_job(0);
    finish_job();
    clear_events(EVENTS_DONE, "after the START held through the core reset");
  endtask

  // An EVENTS clear written in a core reset is held like CTRL and answered
  // only after the reset. It then acts on the empty register, and a START
  // written next is rejected in the flush, so REJECTED must read set.
  task automatic check_events_in_core_reset();
    @(core_drive);
    #(0.3 * period);
    assert_core_reset();
    wait_core(4);
    expect_register(REG_EVENTS, 32'hffff_ffff, 0, "EVENTS read in the core reset");
    fork
      axil_write(REG_EVENTS, EVENTS_ALL);
      begin
        wait_core(CORE_RESET_CYCLES);
        @(cfg_drive);
        core_rst_n = 1;
        core_release_edge = core_cycle;
      end
    join
    load_state = LOAD_CLOSED;
    if (response_edge <= core_release_edge + SYNCHRONIZER_EDGES) begin
      fail($sformatf("EVENTS written in the core reset answered at core edge %0d, before the reset ended (pin released after edge %0d)", response_edge, core_release_edge));
    end
    if (response_edge > core_release_edge + HELD_WRITE_EDGES) begin
      fail($sformatf("EVENTS written in the core reset answered at core edge %0d, pin released after edge %0d", response_edge, core_release_edge));
    end
    $display("EVENTS held through the core reset, answered %0d core edges after the release", response_edge - core_release_edge);
    axil_write(REG_CTRL, CTRL_START);
    expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_REJECTED, "EVENTS after a held clear and a START");
    wait_ready("READY after the core reset with a clear held");
    clear_events(EVENTS_REJECTED, "after the clear held through the core reset");
  endtask

  // The core reset falls at each core edge around the one at which a START
  // acts. A START that acts up to the first core edge after the fall is
  // answered and lost with the core state, so EVENTS reads zero after the
  // reset. A later one is held and rejected. Every step must end in one of
  // these two ways, and the sweep must see both, with a lost START at the
  // very first edge after the fall.
  task automatic sweep_start_at_core_reset();
    longint fall_edge;
    longint act_edge;
    int     held;
    int     lost_at_fall;
    held = 0;
    lost_at_fall = 0;
    configure_from("core_second");
    for (int offset = 0; offset < FALL_OFFSETS; offset++) begin
      stop_streams();
      @(cfg_drive);
      fork
        axil_write(REG_CTRL, CTRL_START);
        begin
          wait_core(offset);
          #(0.3 * period);
          fall_edge = core_cycle + 1;
          assert_core_reset();
          wait_core(CORE_RESET_CYCLES);
          @(cfg_drive);
          core_rst_n = 1;
          core_release_edge = core_cycle;
        end
      join
      load_state = LOAD_CLOSED;

      // bvalid rises at the cfg edge that performs the write, one cfg cycle
      // before the bench samples the response
      act_edge = response_edge - 2;
      if (response_edge > core_release_edge) begin
        if (response_edge <= core_release_edge + SYNCHRONIZER_EDGES) fail($sformatf("START held in the core reset answered at core edge %0d, before the reset ended", response_edge));
        expect_register(REG_EVENTS, EVENTS_ALL, EVENTS_REJECTED, $sformatf("EVENTS after a START held with the reset falling before edge %0d", fall_edge));
        held++;
      end else begin
        if (act_edge > fall_edge) fail($sformatf("START acted at core edge %0d in the core reset, which fell before edge %0d", act_edge, fall_edge));
        expect_register(REG_EVENTS, EVENTS_ALL, 0, $sformatf("EVENTS after a START that acted at edge %0d with the reset falling before edge %0d", act_edge, fall_edge));
        if (act_edge == fall_edge) lost_at_fall++;
      end
      $display("START acted at core edge %0d, reset fell before edge %0d, %s", act_edge, fall_edge, response_edge > core_release_edge ? "held and rejected" : "answered and lost");
      wait_ready("READY after a START around the core reset fall");
      clear_events(response_edge > core_release_edge ? EVENTS_REJECTED : 0, "after a START around the core reset fall");
    end
    if (held == 0 || lost_at_fall == 0) fail("the core reset sweep did not span the edge at which a START is lost");

    load_case("core_second");
    start_job(0);
    finish_job();
    clear_events(EVENTS_DONE, "after the core reset sweep");
  endtask

  task automatic wait_offered(input int beat);
    for (int cycle = 0; cycle < JOB_TIMEOUT; cycle++) begin
      if (res_valid && res_taken == beat) return;
      @(core_drive);
    end
    fail($sformatf("%s: result beat %0d never offered", job_name, beat));
  endtask

  task automatic wait_landed();
    logic complete;
    for (int cycle = 0; cycle < JOB_TIMEOUT; cycle++) begin
      complete = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rows_landed[channel] < job_rows) complete = 0;
      end
      if (complete) return;
      @(core_drive);
    end
    fail($sformatf("%s: weight beats never all landed", job_name));
  endtask

  // Writes the registers of a case without touching the activation stream,
  // so they can change in the load phase of the running job.
  task automatic configure_from(input string name);
    logic [255:0] header;
    for (int line = 0; line < 1024; line++) next_memory[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, next_memory);
    header = next_memory[0];
    if ($isunknown(header) || header[15:0] == 0 || header[31:16] == 0) fail({"tests/cases/", name, ".hex is missing or empty"});
    axil_write(REG_ROWS, {16'h0, header[15:0]});
    axil_write(REG_SLICE, {16'h0, header[31:16]});
    axil_write(REG_WBASE, {4'h0, header[59:32]});
    configured_case = name;
  endtask

  // Channel N stops taking requests until everything it took is answered,
  // so ABORT finds one request shown with none outstanding. The request
  // must stay unchanged through 200 cycles of stall and its beat must land
  // before READY. With hold_answer the beat is kept back past the merge sweep. The
  // next job is long enough to reuse every tag, the stalled one included.
  task automatic check_stalled_request(input int channel, input logic hold_answer, input string next_case);
    int waited;
    load_case("abort_first");
    res_policy = RES_HIGH;
    start_job();
    wait_traffic(8, 0);
    channel_hold[channel] = 1;
    waited = 0;
    while (!(req_valid[channel] && outstanding[channel] == 0)) begin
      @(core_drive);
      waited++;
      if (waited > JOB_TIMEOUT) fail($sformatf("channel %0d never showed a request with none outstanding", channel));
    end
    stall_channel = channel;
    stalled_address = req_addr[channel];
    stalled_tag = req_tag[channel];
    $display("%0.3f ns: channel %0d stalled on request %h tag %0d", $realtime, channel, stalled_address, stalled_tag);

    stop_streams();
    axil_write(REG_CTRL, CTRL_ABORT);
    wait_core(STALL_CYCLES);
    expect_register(REG_STATUS, STATUS_READY | STATUS_FLUSH, STATUS_FLUSH, "STATUS with a request stalled in the abort");
    if (!(req_valid[channel] && req_addr[channel] == stalled_address && req_tag[channel] == stalled_tag)) begin
      fail($sformatf("channel %0d request %h tag %0d not shown after the stall", channel, stalled_address, stalled_tag));
    end
    channel_hold_response[channel] = hold_answer;
    channel_hold[channel] = 0;
    waited = 0;
    while (outstanding[channel] == 0) begin
      @(core_drive);
      waited++;
      if (waited > JOB_TIMEOUT) fail($sformatf("channel %0d request never taken after the stall", channel));
    end
    if (hold_answer) begin
      wait_core(SWEEP_CYCLES + RELEASE_MARGIN + 100);
      expect_register(REG_STATUS, STATUS_READY | STATUS_FLUSH, STATUS_FLUSH, "STATUS with the stalled request unanswered");
      channel_hold_response[channel] = 0;
    end
    wait_ready($sformatf("READY after the stall on channel %0d", channel));
    clear_events(EVENTS_ABORTED, "after ABORT with a request stalled");

    load_case(next_case);
    reuse_seen[channel] = 0;
    watch_reuse = 1;
    start_job();
    finish_job();
    watch_reuse = 0;
    if (!reuse_seen[channel]) fail($sformatf("%s never reused tag %0d on channel %0d, so a stale beat went unchecked", job_name, stalled_tag, channel));
    clear_events(EVENTS_DONE, "after the job behind the stall");
  endtask

  // The last beat of a 12-row job carries rows 8 to 11 and four zero lanes.
  // It is held on the port, and DONE must wait for its transfer. The next
  // job is written meanwhile and starts as soon as READY is seen.
  task automatic check_partial_last_beat();
    load_case("pack_twelve");
    res_limit = (case_rows + 7) / 8 - 1;
    res_policy = RES_UNTIL;
    start_job();
    wait_offered(res_limit);
    wait_core(40);
    if (res_data[255:128] != '0) fail($sformatf("%s: lanes beyond the last row offered as %h", job_name, res_data[255:128]));
    expect_register(REG_EVENTS, EVENTS_DONE, 0, "DONE with the last beat offered and not taken");
    expect_register(REG_STATUS, STATUS_READY | STATUS_BUSY, STATUS_BUSY, "STATUS with the last beat offered");
    load_case("pack_next");
    configure_job();
    res_policy = RES_HIGH;
    finish_job();
    start_job(0);
    finish_job();
    clear_events(EVENTS_DONE, "after the partial last beat");
  endtask

  // An 11-row job is aborted with beat 0 offered and rows 8 to 10 in the
  // packer. Beat 0 must stay, unchanged, through more than a flush and
  // sweep, and READY must wait for its transfer. The packed rows are
  // dropped, so no beat may follow it, and the next job's first beat holds
  // its own rows alone.
  task automatic check_abort_with_result_offered();
    int waited;
    load_case("pack_abort");
    res_policy = RES_LOW;
    start_job();
    wait_offered(0);
    wait_landed();
    wait_core(100);
    stop_streams();
    axil_write(REG_CTRL, CTRL_ABORT);
    for (int step = 0; step < OFFERED_STEPS; step++) begin
      expect_register(REG_STATUS, STATUS_READY | STATUS_FLUSH, STATUS_FLUSH, "STATUS with a result beat offered after ABORT");
      wait_core(50);
    end
    res_policy = RES_HIGH;
    waited = 0;
    while (res_taken == 0) begin
      @(core_drive);
      waited++;
      if (waited > JOB_TIMEOUT) fail("result beat offered at ABORT never taken");
    end
    results_open = 0;
    wait_ready("READY after the offered beat was taken");
    clear_events(EVENTS_ABORTED, "after ABORT with a result beat offered");

    load_case("pack_eight");
    start_job();
    finish_job();
    clear_events(EVENTS_DONE, "after the job behind the offered beat");
  endtask

  // FLUSH AND RESET SWEEPS

  // Each sweep step runs a short job, writing the registers only when they
  // hold another case, and stops it with traffic outstanding on every channel.
  task automatic start_sweep_job(input int least_outstanding);
    load_case("sweep");
    res_policy = RES_HIGH;
    start_job(configured_case != "sweep");
    wait_traffic(least_outstanding, 0);
  endtask

  task automatic abort_sweep_job(input int held_channel);
    stop_streams();
    res_policy = RES_RANDOM;
    if (held_channel >= 0) channel_hold_response[held_channel] = 1;
    axil_write(REG_CTRL, CTRL_ABORT);
    abort_edge = write_edge;
  endtask

  // The held beats of a channel land back to back once released, so its
  // drain ends DRAIN_LEFT channel cycles after the trigger edge. That edge
  // stands in for the partition's flush report, which the ports do not show.
  task automatic drain_held(input int channel, input longint release_edge);
    while (core_cycle < release_edge) @(core_drive);
    channel_hold_response[channel] = 0;
    for (int cycle = 0; cycle < JOB_TIMEOUT && outstanding[channel] > DRAIN_LEFT; cycle++) @(core_drive);
    if (outstanding[channel] > DRAIN_LEFT) fail($sformatf("channel %0d still has %0d beats to answer", channel, outstanding[channel]));
    trigger_edge = core_cycle;
  endtask

  function automatic longint due_cycles(input int channel);
    return longint'((FAST_LATENCY + (SPREAD + 16) * channel_cycle[channel]) / period);
  endfunction

  task automatic wait_until(input longint target);
    while (core_cycle < target) @(core_drive);
  endtask

  function automatic real sweep_phase(input int step);
    return 0.2 + 0.15 * (step % 5);
  endfunction

  // Shortest legal pulse with the clock running: low across four edges.
  task automatic pulse_channel(input int channel, input real phase);
    @(core_drive);
    #(phase * period);
    ch_rst_n[channel] = 0;
    repeat (3) @(posedge ch_clk[channel]);
    release_channel(channel);
  endtask

  task automatic pulse_core(input real phase);
    @(core_drive);
    #(phase * period);
    assert_core_reset();
    wait_core(4);
    @(cfg_drive);
    core_rst_n = 1;
    load_state = LOAD_CLOSED;
  endtask

  // Channel 3 is drained only after the merge sweep, so the end of the flush
  // follows its drain by the handshake latency alone. One abort without a
  // reset measures that distance, which sizes the offset sweeps.
  task automatic measure_flush_end();
    logic [31:0] data;
    start_sweep_job(16);
    abort_sweep_job(3);
    drain_held(3, abort_edge + SWEEP_CYCLES + RELEASE_MARGIN);
    flush_distance = -1;
    for (int attempt = 0; attempt < POLL_LIMIT && flush_distance < 0; attempt++) begin
      axil_read(REG_STATUS, data);
      if ((data & (STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH)) == STATUS_IDLE) flush_distance = int'(read_edge - trigger_edge);
    end
    if (flush_distance < 0) fail("READY never rose after the held channel drained");
    clear_events(EVENTS_ABORTED, "after the calibration abort");
    $display("READY seen %0d core cycles after the drain trigger", flush_distance);
  endtask

  function automatic int last_drain_offset();
    return flush_distance - 2 < 32 ? flush_distance - 2 : 32;
  endfunction

  task automatic finish_sweep(input string name);
    load_case(name);
    res_policy = RES_HIGH;
    start_job();
    finish_job();
    clear_events(EVENTS_DONE, {name, ": after the job"});
  endtask

  // Partition 3 finishes its flush long before the sweep ends, and channel 3
  // is reset around that moment while cmd_flush is still high.
  task automatic sweep_channel_in_flush();
    for (int offset = 4; offset <= last_drain_offset(); offset++) begin
      start_sweep_job(12 + 4 * (offset % 4));
      abort_sweep_job(3);
      drain_held(3, abort_edge + due_cycles(3));
      wait_until(trigger_edge + offset);
      pulse_channel(3, sweep_phase(offset));
      wait_ready($sformatf("READY after a channel reset %0d cycles into the drain", offset));
      clear_events(EVENTS_ABORTED | CH_RESET3, "after a channel reset in the abort flush");
    end
    finish_sweep("recovery");
  endtask

  // The reset sweeps across the end of the flush: report, completion, the
  // fall of cmd_flush and the resume phase.
  task automatic sweep_at_flush_end(input logic core);
    for (int offset = 8; offset <= flush_distance; offset++) begin
      if (offset >= 24 && offset < flush_distance - 24) continue;
      start_sweep_job(12 + 4 * (offset % 4));
      abort_sweep_job(3);
      drain_held(3, abort_edge + SWEEP_CYCLES + RELEASE_MARGIN);
      wait_until(trigger_edge + offset);
      if (core) begin
        pulse_core(sweep_phase(offset));
        wait_ready($sformatf("READY after a core reset %0d cycles after the drain trigger", offset));
        clear_events(0, "after a core reset at the end of the abort flush");
      end else begin
        pulse_channel(3, sweep_phase(offset));
        wait_ready($sformatf("READY after a channel reset %0d cycles after the drain trigger", offset));
        clear_events(EVENTS_ABORTED | CH_RESET3, "after a channel reset at the end of the abort flush");
      end
    end
    finish_sweep(core ? "core_second" : "recovery");
  endtask

  // A core reset flushes a running job, and channel 3 is reset around the
  // moment its partition reports that flush done.
  task automatic sweep_channel_in_core_flush();
    for (int offset = 4; offset <= last_drain_offset(); offset++) begin
      start_sweep_job(12 + 4 * (offset % 4));
      stop_streams();
      res_policy = RES_LOW;
      channel_hold_response[3] = 1;
      pulse_core(sweep_phase(offset));
      drain_held(3, core_cycle + due_cycles(3));
      wait_until(trigger_edge + offset);
      pulse_channel(3, sweep_phase(offset + 2));
      wait_ready($sformatf("READY after a channel reset %0d cycles into the core reset flush", offset));
      clear_events(CH_RESET3, "after a channel reset in the core reset flush");
    end
    finish_sweep("recovery");
  endtask

  // The shortest legal channel 3 reset in the middle of a job, first with its
  // clock running and then with the clock stopped for the whole pulse. The
  // pulse starts at eight phases of the channel cycle.
  task automatic sweep_short_pulse();
    real phase;
    for (int step = 0; step < 16; step++) begin
      start_sweep_job(8 + 4 * (step % 8));
      stop_streams();
      res_policy = RES_RANDOM;
      phase = skew + (step % 8) * (channel_cycle[3] - 2.0 * skew) / 8.0;
      @(posedge ch_clk[3]);
      #(phase);
      ch_rst_n[3] = 0;
      if (step < 8) begin
        repeat (3) @(posedge ch_clk[3]);
        release_channel(3);
      end else begin
        ch_run[3] = 0;
        #(4.0 * channel_cycle[3]);
        ch_rst_n[3] = 1;
        #(channel_cycle[3]);
        ch_run[3] = 1;
        @(core_drive);
      end
      poll(REG_STATUS, STATUS_BUSY, 0, "BUSY after a short channel reset");
      wait_ready($sformatf("READY after short channel reset %0d", step));
      clear_events(EVENTS_ABORTED | CH_RESET3, "after a short channel reset");
    end

    start_sweep_job(16);
    abort_sweep_job(-1);
    wait_ready("READY after the abort behind the short resets");
    clear_events(EVENTS_ABORTED, "after the abort behind the short resets");
    finish_sweep("recovery");
  endtask

  // The second job starts as soon as READY is seen and is aborted within a
  // few cycles. Some steps write ABORT twice in a row.
  task automatic sweep_double_abort();
    logic [31:0] data;
    int          first_accepted;
    for (int step = 0; step < 6; step++) begin
      start_sweep_job(8);
      abort_sweep_job(-1);
      if (step % 3 == 2) axil_write(REG_CTRL, CTRL_ABORT);
      wait_core(step);
      wait_ready("READY after the first abort");
      load_case("sweep");
      res_policy = RES_HIGH;
      start_job(0);
      wait_core(2 * (step % 3));
      abort_sweep_job(-1);
      wait_ready($sformatf("READY after back-to-back abort %0d", step));
      clear_events(EVENTS_ABORTED, "after back-to-back aborts");
    end

    // START is written blind across the end of the flush and followed by
    // ABORT. The first accepted START must come from inside the sweep, which
    // places the second flush request in the first cycle the top allows.
    first_accepted = -1;
    for (int offset = flush_distance - 14; offset <= flush_distance - 2; offset++) begin
      start_sweep_job(12);
      abort_sweep_job(3);
      drain_held(3, abort_edge + SWEEP_CYCLES + RELEASE_MARGIN);
      wait_until(trigger_edge + offset);
      load_case("sweep");
      res_policy = RES_HIGH;
      start_job(0);
      abort_sweep_job(-1);
      wait_ready($sformatf("READY after START %0d cycles after the drain trigger and ABORT", offset));
      axil_read(REG_EVENTS, data);
      if (!data[2] && first_accepted < 0) first_accepted = offset;
      clear_events(data[2] ? EVENTS_ABORTED | EVENTS_REJECTED : EVENTS_ABORTED, "after START and ABORT at the end of a flush");
    end
    if (first_accepted <= flush_distance - 14) fail("the START sweep did not span the end of the flush");
    $display("first START accepted %0d core cycles after the drain trigger", first_accepted);
    finish_sweep("recovery");
  endtask

  // Channel 3 is reset from the START write on, through the load phase and
  // the first commands of the streaming phase. The next job's requests are
  // checked from row 0, so a command that outlives the reset shows there.
  task automatic sweep_channel_while_issuing();
    int offset;
    for (int step = 0; step < 27; step++) begin
      offset = step < 24 ? 2 * step : 64 + 32 * (step - 24);
      load_case("sweep");
      res_policy = RES_HIGH;
      start_job(configured_case != "sweep");
      wait_until(start_edge + offset);
      stop_streams();
      res_policy = RES_RANDOM;
      pulse_channel(3, sweep_phase(step));
      poll(REG_STATUS, STATUS_BUSY, 0, "BUSY after a channel reset while issuing");
      wait_ready($sformatf("READY after a channel reset %0d cycles after START", offset));
      clear_events(EVENTS_ABORTED | CH_RESET3, "after a channel reset while issuing");
    end
    finish_sweep("recovery");
  endtask

`ifdef WFE_PROBES
  // PROBES
  // Only our own make targets define WFE_PROBES. The sign-off runs build the
  // bench against flat netlists, where none of these names exist.

  logic [CHANNELS-1:0]  probe_data_valid;
  logic [CHANNELS-1:0]  probe_credit_stall;
  logic [CHANNELS-1:0]  probe_read_go;
  logic [CHANNELS-1:0]  probe_core_reset_n;
  logic [255:0]         probe_weight [CHANNELS];
  real                  use_limit_ns;
  int                   beats_checked [CHANNELS];
  int                   beats_held [CHANNELS];
  int                   beats_unqueued [CHANNELS];
  real                  worst_use [CHANNELS];
  int                   worst_beat [CHANNELS];

  `define WFE_TB_PROBE(index) \
    assign probe_data_valid[index] = dut.u_chan``index.u_dot_product.data_valid; \
    assign probe_credit_stall[index] = dut.u_chan``index.u_reorder_read.credit_stall; \
    assign probe_read_go[index] = dut.u_chan``index.u_reorder_read.read_go; \
    assign probe_core_reset_n[index] = dut.u_chan``index.core_reset_n; \
    assign probe_weight[index] = dut.u_chan``index.u_dot_product.weight_data;

  `WFE_TB_PROBE(0)
  `WFE_TB_PROBE(1)
  `WFE_TB_PROBE(2)
  `WFE_TB_PROBE(3)
  `WFE_TB_PROBE(4)
  `WFE_TB_PROBE(5)
  `WFE_TB_PROBE(6)
  `WFE_TB_PROBE(7)

  initial begin
    wait (setup_done);
    if (!$value$plusargs("use_limit_ns=%f", use_limit_ns)) use_limit_ns = 0.0;
  end

  // Every partition leaves the core reset at the same edge as the top
  always begin
    @(core_sample);
    if (probe_core_reset_n !== {CHANNELS{dut.core_reset_n}}) begin
      fail($sformatf("partition core resets read %b with the top's at %b", probe_core_reset_n, dut.core_reset_n));
    end
  end

  // Landing to use. A beat is used at the core edge at which the dot
  // product's operand register takes it. Beats are used in request order,
  // so the k-th use of a job is its k-th request. The limit counts from
  // ready(k), the edge at which beat k and every older beat have landed,
  // but a beat may also follow the previous use by one core cycle. The
  // worst time is taken over beats that did not queue behind the previous
  // one, since a queued beat meets the rule through the second term. A beat
  // whose read waited on the partial-sum credit is counted apart, and its
  // mark follows it from the read decision to the use.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : use_probe
    int   used;
    int   job;
    real  ready;
    real  last_use;
    real  landed;
    real  use_time;
    real  bound;
    real  limit;
    logic credit_held;
    logic credit_waited;
    logic waited_reads [$];

    initial begin
      used = 0;
      job = 0;
      credit_waited = 0;
      beats_checked[channel] = 0;
      beats_held[channel] = 0;
      beats_unqueued[channel] = 0;
      worst_use[channel] = 0.0;
      worst_beat[channel] = -1;
    end

    always begin
      @(core_sample);
      if (job != job_number) begin
        job = job_number;
        used = 0;
        ready = 0.0;
        credit_waited = 0;
        waited_reads.delete();
      end
      if (probe_credit_stall[channel]) credit_waited = 1;
      if (probe_read_go[channel]) begin
        waited_reads.push_back(credit_waited);
        credit_waited = 0;
      end
      if (probe_data_valid[channel] && core_rst_n) begin
        credit_held = waited_reads.size() > 0 ? waited_reads.pop_front() : 1'b0;
        use_time = $realtime + skew;
        landed = used < 8192 ? channel_slot[channel].u_channel.landed_at[used] : 0.0;
        if (landed == 0.0) fail($sformatf("channel %0d beat %0d of job %0d used before it landed", channel, used, job));
        if (probe_weight[channel] !== channel_slot[channel].u_channel.weight_beat(job_seed, 4'(channel), job_wbase + 28'(used))) begin
          fail($sformatf("channel %0d beat %0d of job %0d used with other weights", channel, used, job));
        end
        limit = use_limit_ns > 0.0 ? use_limit_ns : 3.0 * channel_cycle[channel] + 6.0 * period;
        if (landed > ready) ready = landed;
        bound = ready + limit;
        if (used > 0 && last_use + period > bound) bound = last_use + period;
        if (credit_held) begin
          beats_held[channel]++;
        end else begin
          beats_checked[channel]++;
          if (used == 0 || use_time > last_use + period + 0.001) begin
            beats_unqueued[channel]++;
            if (use_time - ready > worst_use[channel]) begin
              worst_use[channel] = use_time - ready;
              worst_beat[channel] = used;
            end
          end
          if (use_time > bound + 0.001) begin
            fail($sformatf("channel %0d beat %0d used %0.3f ns after it and every older beat landed, limit %0.3f ns", channel, used, use_time - ready, limit));
          end
        end
        last_use = use_time;
        used++;
      end
    end
  end

  task automatic report_probes();
    int  checked;
    int  held;
    int  unqueued;
    int  worst_channel;
    checked = 0;
    held = 0;
    unqueued = 0;
    worst_channel = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      checked += beats_checked[channel];
      held += beats_held[channel];
      unqueued += beats_unqueued[channel];
      if (worst_use[channel] > worst_use[worst_channel]) worst_channel = channel;
      $display("landing to use, channel %0d: %0d beats, worst %0.3f ns", channel, beats_checked[channel], worst_use[channel]);
    end
    $display("landing to use: %0d beats checked, %0d not queued, %0d held by the partial-sum credit, worst %0.3f ns (%0.2f core cycles) on channel %0d beat %0d, limit %0.3f ns",
             checked, unqueued, held, worst_use[worst_channel], worst_use[worst_channel] / period, worst_channel, worst_beat[worst_channel],
             use_limit_ns > 0.0 ? use_limit_ns : 3.0 * channel_cycle[worst_channel] + 6.0 * period);
    if (checked == 0) fail("landing to use: no beat was used");
  endtask
`endif

  // RUN SELECTION

  initial begin
    logic [31:0] seed;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case (test_name)
      "abort", "reset_core", "reset_channel", "clock_stop": watchdog_ns = LONG_WATCHDOG_NS;
      default: watchdog_ns = WATCHDOG_NS;
    endcase
    skew = 0.1 * period;
    random_seed = seed;
    random_state = seed * 32'h9e37_79b1 | 32'h1;

    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    act_valid = 0;
    act_data = '0;
    res_ready = 0;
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
      ch_rst_n[channel] = 0;
      ch_run[channel] = 1;
      channel_latency[channel] = FAST_LATENCY;
      channel_random_ready[channel] = 0;
      channel_hold[channel] = 0;
      channel_hold_response[channel] = 0;
      channel_stray[channel] = 0;
      channel_late_every[channel] = 0;
      channel_stray_every[channel] = 0;
      channel_spread[channel] = SPREAD;
      channel_late_slots[channel] = 0;
      reuse_seen[channel] = 0;
    end
    core_run = 1;
    shift_clocking = 0;
    channel_mode = MODE_IDLE;
    job_number = 0;
    job_rows = 0;
    job_slice = 1;
    job_wbase = '0;
    job_seed = '0;
    act_count = 0;
    act_next = 0;
    act_taken = 0;
    act_enabled = 0;
    act_gaps = 0;
    job_loaded = 0;
    job_name = "none";
    configured_case = "none";
    load_state = LOAD_CLOSED;
    res_count = 0;
    res_taken = 0;
    res_policy = RES_HIGH;
    res_release_cycle = 0;
    res_drops = 0;
    res_limit = 0;
    results_open = 0;
    stopping = 0;
    start_pending = 0;
    start_handshake_edge = 0;
    response_edge = 0;
    core_release_edge = 0;
    stall_channel = -1;
    stalled_address = '0;
    stalled_tag = '0;
    watch_reuse = 0;
    res_held = 0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    setup_done = 1;

    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "status": test_status();
      "window": test_window();
      "handshake": test_handshake();
      "slices": test_slices();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_channel": test_reset_channel();
      "clock_stop": test_clock_stop();
      "abort": test_abort();
      default: fail({"no run named ", test_name});
    endcase
`ifdef WFE_PROBES
    report_probes();
`endif
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (setup_done);
    #(watchdog_ns * period);
    fail("watchdog expired");
  end

endmodule
