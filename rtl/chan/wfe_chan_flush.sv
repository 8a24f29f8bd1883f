// Flush and reset handshake between the core side and the channel side.
module wfe_chan_flush (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic cmd_flush,
  output logic core_running,
  output logic core_clear,
  output logic stat_up,
  output logic stat_idle,

  input  logic ch_clk,
  input  logic channel_reset_n,
  input  logic outstanding_zero,
  input  logic request_shown,
  output logic channel_running,
  output logic channel_clear
);

  logic flush_request;
  logic flush_request_sync;
  logic channel_flushed;
  logic channel_flushed_sync;
  logic channel_up_sync;

  // CORE SIDE
  typedef enum logic [2:0] {
    CORE_RUN,
    CORE_FLUSH,
    CORE_SETTLE,
    CORE_IDLE,
    CORE_RESUME
  } core_state_t;

  core_state_t core_state;
  core_state_t core_next;
  logic        cmd_flush_q;
  logic        flush_cause;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cmd_flush_q <= 1'b0;
    end else begin
      cmd_flush_q <= cmd_flush;
    end
  end

  wfe_sync u_flushed_sync (
    .clk (core_clk),
    .d   (channel_flushed),
    .q   (channel_flushed_sync)
  );

  // The channel's reset asserts without a clock, so stat_up falls even while
  // ch_clk is stopped. It rises only once the channel side has left its
  // stretched reset.
  wfe_sync u_channel_up_sync (
    .clk (core_clk),
    .d   (channel_reset_n),
    .q   (channel_up_sync)
  );

  assign flush_cause = cmd_flush_q || !channel_up_sync;

  // A fall of stat_up restarts the flush from any state
  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (flush_cause) begin
          core_next = CORE_FLUSH;
        end
      end
      CORE_FLUSH: begin
        if (flush_request && channel_flushed_sync && channel_up_sync) begin
          core_next = CORE_SETTLE;
        end
      end
      CORE_SETTLE: begin
        if (!channel_up_sync) begin
          core_next = CORE_FLUSH;
        end else begin
          core_next = CORE_IDLE;
        end
      end
      CORE_IDLE: begin
        if (!channel_up_sync) begin
          core_next = CORE_FLUSH;
        end else if (!cmd_flush_q) begin
          core_next = CORE_RESUME;
        end
      end
      default: begin
        if (!channel_up_sync) begin
          core_next = CORE_FLUSH;
        end else if (!channel_flushed_sync) begin
          core_next = CORE_RUN;
        end
      end
    endcase
  end

  // Pointers are cleared on the edge that leaves CORE_FLUSH. The request
  // falls two edges later at the earliest, so the channel side sees the
  // cleared write pointer before it leaves its flush.
  assign core_clear = (core_state == CORE_FLUSH) && (core_next == CORE_SETTLE);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_FLUSH;
      core_running <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      core_state <= core_next;
      core_running <= (core_next == CORE_RUN);
      stat_idle <= (core_next == CORE_IDLE && cmd_flush_q) || (core_next == CORE_RESUME && stat_idle);
    end
  end

  // Reports the channel side, so no core reset
  always_ff @(posedge core_clk) begin
    stat_up <= channel_up_sync;
  end

  // FLUSH REQUEST
  // The request rises only once the last report has fallen, so a stale
  // report is never taken for a fresh one. It is kept through a core reset
  // and dropped while stat_up is low, so a channel side leaving its reset
  // never sees a request raised before it went down.
  logic request_raise;
  logic request_drop;

  assign request_raise = core_reset_n && (core_state == CORE_FLUSH) && !channel_flushed_sync;
  assign request_drop = core_reset_n && (core_state == CORE_IDLE) && (core_next == CORE_RESUME);

  always_ff @(posedge core_clk) begin
    if (!channel_up_sync) begin
      flush_request <= 1'b0;
    end else if (request_raise) begin
      flush_request <= 1'b1;
    end else if (request_drop) begin
      flush_request <= 1'b0;
    end
  end

  // CHANNEL SIDE
  typedef enum logic [2:0] {
    CHANNEL_HOLD,
    CHANNEL_RUN,
    CHANNEL_DRAIN,
    CHANNEL_CLEAR,
    CHANNEL_DONE
  } channel_state_t;

  channel_state_t channel_state;
  channel_state_t channel_next;

  wfe_sync u_request_sync (
    .clk (ch_clk),
    .d   (flush_request),
    .q   (flush_request_sync)
  );

  always_comb begin
    channel_next = channel_state;
    case (channel_state)
      CHANNEL_RUN, CHANNEL_HOLD: begin
        if (flush_request_sync) begin
          channel_next = CHANNEL_DRAIN;
        end
      end
      CHANNEL_DRAIN: begin
        if (outstanding_zero && !request_shown) begin
          channel_next = CHANNEL_CLEAR;
        end
      end
      CHANNEL_CLEAR: begin
        channel_next = CHANNEL_DONE;
      end
      default: begin
        if (!flush_request_sync) begin
          channel_next = CHANNEL_RUN;
        end
      end
    endcase
  end

  // The head and read pointer are cleared one ch_clk edge before the flushed
  // flag rises, so the core side sees them settled first.
  assign channel_clear = (channel_state == CHANNEL_DRAIN) && (channel_next == CHANNEL_CLEAR);

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      channel_state <= CHANNEL_HOLD;
      channel_running <= 1'b0;
      channel_flushed <= 1'b0;
    end else begin
      channel_state <= channel_next;
      channel_running <= (channel_next == CHANNEL_RUN);
      channel_flushed <= (channel_next == CHANNEL_DONE);
    end
  end

endmodule
