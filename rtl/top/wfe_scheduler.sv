// Job state machine and row burst scheduler for the eight partitions.
module wfe_scheduler (
  input  logic             clk,
  input  logic             reset_n,

  // REGISTER FILE, cfg_clk flops
  input  logic [15:0]      job_rows,
  input  logic [6:0]       job_slice,
  input  logic [27:0]      job_base,
  input  logic             start_request,
  input  logic             abort_request,
  input  logic [10:0]      events_clear,

  // STATUS
  output logic             core_up,
  output logic             status_ready,
  output logic             status_busy,
  output logic             status_flush,
  output logic [7:0]       channel_up,
  output logic [10:0]      events,          // {CH_RESET, REJECTED, ABORTED, DONE}
  output logic [31:0]      job_cycles,
  output logic [31:0]      job_beats,

  // PARTITION COMMANDS
  output logic [7:0]       cmd_valid,
  output logic [7:0][27:0] cmd_addr,
  output logic             cmd_flush,
  input  logic [7:0]       cmd_credit,
  input  logic [7:0]       stat_up,
  input  logic [7:0]       stat_idle,

  // JOB CONTROL
  output logic             job_start,       // first cycle of the load phase
  output logic [15:0]      rows,            // job copy
  output logic [6:0]       slice,           // job copy
  output logic             flush_start,     // first cycle of a flush
  output logic             flushing,
  input  logic             load_done,
  input  logic             sweep_busy,
  input  logic             result_pending,
  input  logic             release_valid,
  input  logic             job_done
);

  localparam logic [2:0] CREDITS = 3'd4;
  localparam logic [9:0] WINDOW  = 10'd512;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STREAM,
    DRAIN,
    FLUSH,
    FLUSH_EXIT
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        start_seen;
  logic        abort_seen;
  logic [10:0] clear_seen;
  logic        start_edge;
  logic        abort_edge;
  logic [10:0] clear_edge;

  logic [7:0]  channel_fall;
  logic        busy;
  logic        abort_job;
  logic        rows_valid;
  logic        slice_valid;
  logic        start_accept;
  logic        start_reject;
  logic        finish_job;
  logic        flush_again;
  logic        all_idle;
  logic        none_idle;
  logic        streaming;
  logic        all_sent;

  logic [7:0]       dispatch;
  logic [7:0][2:0]  credit;
  logic [7:0][9:0]  window;
  logic [7:0][15:0] rows_left;
  logic [7:0]       more_rows;
  logic [7:0][27:0] next_addr;

  // CFG PULSE EDGES
  // The register file holds each pulse for one cfg cycle, which is two core cycles. Only the
  // first core cycle counts, so the previous value is kept and the rising edge used.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
      clear_seen <= '0;
    end else begin
      start_seen <= start_request;
      abort_seen <= abort_request;
      clear_seen <= events_clear;
    end
  end

  assign start_edge = start_request & ~start_seen;
  assign abort_edge = abort_request & ~abort_seen;
  assign clear_edge = events_clear & ~clear_seen;

  // ABORT AND START DECISIONS
  assign channel_fall = channel_up & ~stat_up;
  assign busy         = (state == LOAD) | (state == STREAM) | (state == DRAIN);
  assign finish_job   = (state == DRAIN) & job_done;
  assign abort_job    = busy & (abort_edge | (|channel_fall)) & ~finish_job;
  assign rows_valid   = |job_rows;
  assign slice_valid  = job_slice[6] ? (job_slice[5:0] == 6'd0) : (|job_slice[5:0]);
  assign start_accept = start_edge & ~abort_edge & status_ready & ~(|channel_fall) & rows_valid & slice_valid;
  assign start_reject = start_edge & ~abort_edge & ~start_accept;
  assign all_idle     = &stat_idle;
  assign none_idle    = ~(|stat_idle);
  assign all_sent   = ~(|more_rows);

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (|channel_fall) begin
          state_next = FLUSH;
        end else if (start_accept) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (abort_job) begin
          state_next = FLUSH;
        end else if (load_done) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (abort_job) begin
          state_next = FLUSH;
        end else if (all_sent) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abort_job | (finish_job & (|channel_fall))) begin
          state_next = FLUSH;
        end else if (finish_job) begin
          state_next = IDLE;
        end
      end
      FLUSH: begin
        if (all_idle & ~sweep_busy & ~result_pending & ~flush_start) begin
          state_next = FLUSH_EXIT;
        end
      end
      FLUSH_EXIT: begin
        if (none_idle) begin
          state_next = (flush_again | (|channel_fall)) ? FLUSH : IDLE;
        end
      end
      default: begin
        state_next = FLUSH;
      end
    endcase
  end

  // A core reset is flushed like an abort: the partitions' core sides come out of reset in
  // their flush state and the merge sweeps its banks.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= FLUSH;
      flush_start  <= 1'b0;
      flushing     <= 1'b1;
      cmd_flush    <= 1'b1;
      flush_again  <= 1'b0;
      job_start    <= 1'b0;
      streaming    <= 1'b0;
      status_ready <= 1'b0;
      status_busy  <= 1'b0;
      channel_up   <= '0;
    end else begin
      state        <= state_next;
      flush_start  <= (state_next == FLUSH) & (state != FLUSH);
      flushing     <= (state_next == FLUSH) | (state_next == FLUSH_EXIT);
      cmd_flush    <= (state_next == FLUSH);
      job_start    <= start_accept;
      streaming    <= (state_next == STREAM);
      status_busy  <= (state_next == LOAD) | (state_next == STREAM) | (state_next == DRAIN);
      status_ready <= (state_next == IDLE) & (&stat_up);
      channel_up   <= stat_up;

      // A stat_idle seen around a channel's fall may predate it, so a fall during a flush is
      // followed by one more complete handshake with a rise of cmd_flush after the fall.
      if ((state == FLUSH_EXIT) & (state_next == FLUSH)) begin
        flush_again <= 1'b0;
      end else if (((state == FLUSH) | (state == FLUSH_EXIT)) & (|channel_fall)) begin
        flush_again <= 1'b1;
      end
    end
  end

  assign status_flush = flushing;

  // CORE UP
  // Tells the register file that a start or clear can act
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // JOB COPY
  always_ff @(posedge clk) begin
    if (start_accept) begin
      rows  <= job_rows;
      slice <= job_slice;
    end
  end

  // PER-PARTITION DISPATCH
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      dispatch[p] = streaming & more_rows[p] & (|credit[p]) & (|window[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= '0;
      more_rows <= '0;
      for (int p = 0; p < 8; p++) begin
        credit[p] <= CREDITS;
        window[p] <= WINDOW;
      end
    end else begin
      // A command decided in the cycle of an abort would reach its partition with cmd_flush
      // already high, so it is not sent. The counts it moved are reset by the flush and START.
      cmd_valid <= abort_job ? '0 : dispatch;
      for (int p = 0; p < 8; p++) begin

        // command credits
        if (state == FLUSH_EXIT) begin
          credit[p] <= CREDITS;
        end else if (flushing) begin
          credit[p] <= credit[p];
        end else if (cmd_credit[p] & ~dispatch[p]) begin
          credit[p] <= credit[p] + 3'd1;
        end else if (~cmd_credit[p] & dispatch[p]) begin
          credit[p] <= credit[p] - 3'd1;
        end

        // row window
        if (start_accept) begin
          window[p] <= WINDOW;
        end else if (release_valid & ~dispatch[p]) begin
          window[p] <= window[p] + 10'd1;
        end else if (~release_valid & dispatch[p]) begin
          window[p] <= window[p] - 10'd1;
        end

        // rows still to send
        if (start_accept) begin
          more_rows[p] <= 1'b1;
        end else if (flush_start | (dispatch[p] & (rows_left[p] == 16'd1))) begin
          more_rows[p] <= 1'b0;
        end
      end
    end
  end

  // ROW COUNTERS AND ADDRESSES
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (start_accept) begin
        rows_left[p] <= job_rows;
        next_addr[p] <= job_base;
      end else if (dispatch[p]) begin
        rows_left[p] <= rows_left[p] - 16'd1;
        next_addr[p] <= next_addr[p] + {21'd0, slice};
        cmd_addr[p]  <= next_addr[p];
      end
    end
  end

  // EVENTS
  // A set wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events[0]    <= finish_job | (events[0] & ~clear_edge[0]);
      events[1]    <= abort_job | (events[1] & ~clear_edge[1]);
      events[2]    <= start_reject | (events[2] & ~clear_edge[2]);
      events[10:3] <= channel_fall | (events[10:3] & ~clear_edge[10:3]);
    end
  end

  // JOB COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_cycles <= '0;
      job_beats  <= '0;
    end else if (start_accept) begin
      job_cycles <= '0;
      job_beats  <= '0;
    end else begin
      if (status_busy & ~(&job_cycles)) begin
        job_cycles <= job_cycles + 32'd1;
      end
      if (status_busy & release_valid) begin
        job_beats <= job_beats + {22'd0, slice, 3'b000};
      end
    end
  end

  // CHECKS
  // These see stat_idle as the scheduler does, one stage late for the far partitions.
  assert property (@(posedge clk) disable iff (!reset_n)
    $rose(cmd_flush) |-> $past(none_idle))
    else $error("cmd_flush raised while a stat_idle was high");

  assert property (@(posedge clk) disable iff (!reset_n)
    $fell(cmd_flush) |-> $past(all_idle))
    else $error("cmd_flush dropped before every stat_idle rose");

  assert property (@(posedge clk) disable iff (!reset_n)
    !(cmd_flush && (|cmd_valid)))
    else $error("command sent with cmd_flush high");

endmodule
