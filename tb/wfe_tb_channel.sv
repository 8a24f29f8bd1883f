`timescale 1ns / 1ps

module wfe_tb_channel (
  input  logic         clock,
  input  logic         strobe,           // rises one skew before each clock edge
  input  logic         reset_n,
  input  logic         req_valid,
  input  logic [27:0]  req_addr,
  input  logic [6:0]   req_tag,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [6:0]   rsp_tag,
  output logic [255:0] rsp_data,
  input  int           index,
  input  var real      skew,
  input  var real      cycle,
  input  var real      latency,
  input  int           spread,           // younger beats that may overtake one beat
  input  logic         random_ready,
  input  logic         hold_ready,
  input  logic         hold_response,    // due beats wait until it falls
  input  logic         stray_after_reset,
  input  int           late_every,       // every Nth request answered LATE_CYCLES late
  input  int           stray_every,      // one beat in N sent twice, the copy inverted
  input  int           late_slots,       // cycles added to one slot in 16 after the first lap
  input  logic [31:0]  random_seed,
  input  int           mode,
  input  int           job_number,
  input  logic [27:0]  job_wbase,
  input  int           job_slice,
  input  int           job_rows,
  input  logic [31:0]  job_seed,
  output int           active_job,
  output int           rows_landed,      // leading rows with every beat landed
  output int           beats_landed,
  output int           max_row,
  output int           beats_requested,
  output int           requests,
  output int           outstanding,
  output int           ready_drops,
  output real          first_landing,
  output real          last_landing
);

  localparam int MODE_IDLE = 0;
  localparam int MODE_JOB = 1;
  localparam int ROW_LIMIT = 2048;
  localparam int SCAN_LIMIT = 17;
  localparam int LATE_CYCLES = 200;
  localparam int COPY_CYCLES = 2;               // copy follows its beat by this many cycles
  localparam int SLOTS = 128;
  localparam int LATE_SLOT_STRIDE = 16;
  localparam int BEAT_LIMIT = 8192;

  typedef struct {
    logic [27:0] address;
    logic [6:0]  tag;
    logic [31:0] seed;
    real         due;
    int          row;                    // -1 for a beat of no job
    int          number;                 // request of the job, from 0
    int          job;
  } request_t;

  request_t    pending[$];
  logic        tag_busy [128];
  int          row_beats [ROW_LIMIT];
  int          current_job;
  logic [31:0] random_state;
  logic [27:0] last_address;
  logic        taken;
  logic        landing;
  logic        valid_before;
  logic        ready_before;
  logic        held;
  logic [27:0] held_address;
  logic [6:0]  held_tag;
  int          reset_edges;
  int          release_edges;
  logic        presented;
  logic [27:0] taken_address;
  logic [6:0]  taken_tag;
  request_t    incoming;
  request_t    answered;
  int          accepted;
  int          answers;
  logic        copy_due;
  int          copy_wait;
  logic [6:0]  copy_tag;
  logic [255:0] copy_data;
  real          landed_at [BEAT_LIMIT];  // edge that took each job beat, 0 before it lands

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_tag = 0;
    rsp_data = 0;
    rows_landed = 0;
    beats_landed = 0;
    max_row = -1;
    beats_requested = 0;
    requests = 0;
    outstanding = 0;
    ready_drops = 0;
    first_landing = 0.0;
    last_landing = 0.0;
    current_job = 0;
    active_job = 0;
    random_state = 0;
    held = 0;
    reset_edges = 0;
    release_edges = 11;
    presented = 0;
    valid_before = 0;
    ready_before = 0;
    accepted = 0;
    answers = 0;
    copy_due = 0;
    foreach (tag_busy[tag]) tag_busy[tag] = 0;
  end

  // WEIGHT DATA

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] weight_beat(input logic [31:0] seed, input logic [3:0] channel, input logic [27:0] address);
    logic [31:0] base;
    logic [255:0] beat;
    base = mix(seed ^ {channel, address});
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = mix(base + word * 32'h9e3779b9);
    end
    return beat;
  endfunction

  function automatic int next_random();
    if (random_state == 0) begin
      random_state = mix(random_seed ^ (32'h51ed270b * (index + 1))) | 32'h1;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state >> 1);
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %0.3f ns: channel %0d: %s", $realtime, index, reason);
    $finish;
  endtask

  // JOB BOOKKEEPING

  task automatic start_job();
    current_job = job_number;
    active_job = job_number;
    for (int row = 0; row < ROW_LIMIT; row++) row_beats[row] = 0;
    rows_landed = 0;
    beats_landed = 0;
    max_row = -1;
    beats_requested = 0;
    requests = 0;
    first_landing = 0.0;
    last_landing = 0.0;
    for (int beat = 0; beat < BEAT_LIMIT; beat++) landed_at[beat] = 0.0;
  endtask

  task automatic forget();
    pending.delete();
    foreach (tag_busy[tag]) tag_busy[tag] = 0;
    outstanding = 0;
    rsp_valid = 0;
    presented = 0;
    req_ready = 0;
    held = 0;
    copy_due = 0;
  endtask

  // Every request of a job is the next weight beat of its rows, so an
  // address repeated within a burst is an error.
  task automatic accept(input logic [27:0] address, input logic [6:0] tag);
    logic [27:0] expected;
    int          row;
    int          number;
    if (tag_busy[tag]) fail($sformatf("request tag %0d reused while outstanding", tag));
    if (pending.size() >= 128) fail("more than 128 requests outstanding");
    row = -1;
    number = -1;
    if (mode == MODE_IDLE) begin
      fail($sformatf("request for %h with no job running", address));
    end else if (mode == MODE_JOB) begin
      expected = job_wbase + 28'(beats_requested);
      if (requests > 0 && address == last_address) begin
        fail($sformatf("request %0d of the job repeats address %h", requests, address));
      end else if (beats_requested >= job_rows * job_slice) begin
        fail($sformatf("request for %h after the last beat of the job", address));
      end else if (address != expected) begin
        fail($sformatf("request for %h, expected %h (request %0d of the job)", address, expected, requests));
      end
      row = beats_requested / job_slice;
      number = beats_requested;
      if (row > max_row) max_row = row;
      beats_requested++;
      requests++;
      last_address = address;
    end
    incoming.address = address;
    incoming.tag = tag;
    incoming.seed = job_seed;
    incoming.row = row;
    incoming.number = number;
    incoming.job = current_job;
    incoming.due = $realtime - skew + latency;
    if (spread > 0 && next_random() % 4 == 0) begin
      incoming.due += cycle * (1 + next_random() % spread);
    end
    accepted++;
    if (late_every > 0 && accepted % late_every == 0) incoming.due += cycle * LATE_CYCLES;

    // From the second lap on, each lap holds back another sixteenth of the
    // slots, so every slot is answered late once while its old beat is
    // still in the memory.
    if (late_slots > 0 && number >= SLOTS && tag % LATE_SLOT_STRIDE == (number / SLOTS) % LATE_SLOT_STRIDE) begin
      incoming.due += cycle * late_slots;
    end
    pending.push_back(incoming);
    tag_busy[tag] = 1;
    outstanding = pending.size();
  endtask

  task automatic land(input request_t beat);
    if (beat.job != current_job || mode != MODE_JOB) return;
    if (first_landing == 0.0) first_landing = $realtime;
    last_landing = $realtime;
    if (beat.row < 0) return;
    if (beat.number < BEAT_LIMIT) landed_at[beat.number] = $realtime - skew;
    beats_landed++;
    if (beat.row < ROW_LIMIT) row_beats[beat.row]++;
    while (rows_landed < ROW_LIMIT && rows_landed < job_rows && row_beats[rows_landed] == job_slice) begin
      rows_landed++;
    end
  endtask

  // A copy of an answered beat has no request outstanding and must be
  // dropped. It is not sent while a request with its tag is on the port,
  // because a beat landing as its request is taken answers that request.
  // The copy lands two cycles after its beat, once the landing has been
  // taken in full.
  task automatic send_copy();
    copy_due = 0;
    rsp_valid = 1;
    rsp_tag = copy_tag;
    rsp_data = ~copy_data;
    presented = 0;
  endtask

  // Answer the earliest due beat. A beat due later by up to spread cycles
  // lets younger beats overtake it, and requests arrive at most one a cycle,
  // so only the first entries can be the earliest. Late beats widen that.
  task automatic answer();
    int   choice;
    int   scan_limit;
    real  limit;
    limit = $realtime - skew + cycle;
    choice = -1;
    scan_limit = late_every > 0 || late_slots > 0 ? SLOTS : SCAN_LIMIT;
    if (hold_response) begin
      rsp_valid = 0;
      presented = 0;
      return;
    end
    if (copy_due) begin
      copy_wait--;
      if (copy_wait == 0) begin
        if (!tag_busy[copy_tag] && !(req_valid && req_tag == copy_tag)) begin
          send_copy();
          return;
        end
        copy_due = 0;
      end
    end
    for (int entry = 0; entry < pending.size() && entry < scan_limit; entry++) begin
      if (pending[entry].due <= limit && (choice < 0 || pending[entry].due < pending[choice].due)) begin
        choice = entry;
      end
    end
    // Data is left meaningless while valid is low
    if (choice < 0) begin
      rsp_valid = 0;
      presented = 0;
      if (stray_every > 0) rsp_data = ~weight_beat(answered.seed, 4'(index), answered.address);
      return;
    end
    answered = pending[choice];
    pending.delete(choice);
    tag_busy[answered.tag] = 0;
    outstanding = pending.size();
    rsp_valid = 1;
    presented = 1;
    rsp_tag = answered.tag;
    rsp_data = weight_beat(answered.seed, 4'(index), answered.address);
    answers++;
    // The copied tag residue moves on every 128 answers, so every tag is copied
    if (stray_every > 0 && !copy_due && answered.tag % stray_every == (answers / 128) % stray_every) begin
      copy_due = 1;
      copy_wait = COPY_CYCLES;
      copy_tag = answered.tag;
      copy_data = rsp_data;
    end
  endtask

  // CYCLE

  always begin
    @(posedge strobe or negedge reset_n or posedge reset_n);
    if (job_number != current_job && mode == MODE_JOB) start_job();

    if (!reset_n) begin
      if (strobe) begin
        if (reset_edges > 0 && req_valid) fail("request presented during the channel reset");
        reset_edges++;
      end
      forget();
    end else if (!strobe) begin
      reset_edges = 0;
      release_edges = 0;
      req_ready = hold_ready ? 1'b0 : random_ready ? next_random() % 4 != 0 : 1'b1;
    end else begin
      taken = req_valid && req_ready;
      taken_address = req_addr;
      taken_tag = req_tag;
      landing = rsp_valid && presented;
      if (held && !(req_valid && req_addr == held_address && req_tag == held_tag)) begin
        fail($sformatf("request %h tag %0d withdrawn before it was taken", held_address, held_tag));
      end
      held = req_valid && !req_ready;
      held_address = req_addr;
      held_tag = req_tag;
      valid_before = req_valid;
      ready_before = req_ready;

      @(posedge clock);
      #(skew);
      if (!reset_n) begin
        forget();
      end else begin
        if (taken) accept(taken_address, taken_tag);
        if (landing) land(answered);
        answer();

        // The channel side leaves its reset on the tenth edge after the
        // release, so this beat lands in its first normal cycle. No request
        // is outstanding, and the beat must be dropped.
        if (release_edges < 11) release_edges++;
        if (release_edges == 10 && stray_after_reset && !rsp_valid) begin
          rsp_valid = 1;
          rsp_tag = 0;
          rsp_data = {8{32'hdead_beef}};
          presented = 0;
        end
        // Late slots take a request every other cycle, so that the reader
        // catches up between two late beats and waits at the next one.
        if (hold_ready) begin
          req_ready = 0;
        end else if (late_slots > 0) begin
          req_ready = !req_ready;
        end else if (!random_ready) begin
          req_ready = 1;
        end else if (req_valid && !valid_before && ready_before && next_random() % 4 != 0) begin
          req_ready = 0;
          ready_drops++;
        end else begin
          req_ready = next_random() % 4 != 0;
        end
      end
    end
  end

endmodule
