// Request generator: splits burst commands into beat requests on reorder slots.
module wfe_chan_request_generator (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_running,
  input  logic        core_clear,

  input  logic        cmd_valid,
  input  logic [27:0] cmd_addr,
  input  logic [6:0]  cmd_beats,
  output logic        cmd_credit,

  input  logic [7:0]  read_pointer,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [34:0] fifo_data,

  output logic        flag_write,
  output logic [6:0]  flag_slot,
  output logic        flag_last
);

  // PORT REGISTERS
  logic        cmd_valid_q;
  logic [27:0] cmd_addr_q;
  logic [6:0]  cmd_beats_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_addr_q <= cmd_addr;
    cmd_beats_q <= cmd_beats;
  end

  // COMMAND QUEUE
  logic [27:0] queue_addr [4];
  logic [6:0]  queue_beats [4];
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        head_valid;

  // Commands that arrive during a flush are dropped, as the scheduler's own
  // credit count is reset by the flush.
  assign queue_push = cmd_valid_q && core_running;
  assign head_valid = (queue_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_addr[queue_write_index] <= cmd_addr_q;
      queue_beats[queue_write_index] <= cmd_beats_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= queue_pop;
    end
  end

  // BURST COUNTERS
  logic        burst_started;
  logic [27:0] address_counter;   // next beat of the burst
  logic [6:0]  beats_remaining;
  logic [27:0] beat_address;
  logic [6:0]  beats_left;
  logic        beat_last;

  assign beat_address = burst_started ? address_counter : queue_addr[queue_read_index];
  assign beats_left = burst_started ? beats_remaining : queue_beats[queue_read_index];
  assign beat_last = (beats_left == 7'd1);

  // SLOT ALLOCATION
  logic [7:0] alloc_pointer;      // next slot, with a wrap bit
  logic       slots_free;
  logic       issue_allowed;
  logic       issue_beat;

  // Fewer than 128 slots are allocated and not yet read
  assign slots_free = (alloc_pointer != {~read_pointer[7], read_pointer[6:0]});
  assign issue_allowed = core_running && slots_free && !fifo_full;
  assign issue_beat = issue_allowed && head_valid;
  assign queue_pop = issue_beat && beat_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      burst_started <= 1'b0;
    end else if (issue_beat) begin
      burst_started <= !beat_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_beat) begin
      address_counter <= beat_address + 28'd1;
      beats_remaining <= beats_left - 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      alloc_pointer <= '0;
    end else if (fifo_push) begin
      alloc_pointer <= alloc_pointer + 8'd1;
    end
  end

  // FIFO AND FLAG WRITES
  assign fifo_push = issue_beat;
  assign fifo_data = {beat_address, alloc_pointer[6:0]};

  assign flag_write = fifo_push;
  assign flag_slot = alloc_pointer[6:0];
  assign flag_last = beat_last;

  // COMMAND CHECKS
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !queue_push || cmd_beats_q != 7'd0 && cmd_beats_q <= 7'd64)
    else $error("burst length outside 1 to 64");

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !queue_push || queue_pop || queue_count != 3'd4)
    else $error("command queue overflow");

endmodule
