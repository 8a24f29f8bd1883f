// Request FIFO from the core clock to the channel clock, with Gray pointers.
module wfe_chan_request_fifo (
  input  logic        core_clk,
  input  logic        core_clear,
  input  logic        push,
  input  logic [34:0] push_data,
  output logic        full,

  input  logic        ch_clk,
  input  logic        channel_clear,
  input  logic        pop,
  output logic [34:0] pop_data,
  output logic        empty
);

  // Pointers take no reset. Each side clears its own during a flush, while
  // the other side is stopped, so neither sees the other's pointer jump.

  logic [34:0] entries [8];
  logic [3:0]  wptr_bin;
  logic [3:0]  wptr_gray;
  logic [3:0]  wptr_next;
  logic [3:0]  wptr_sync;
  logic [3:0]  rptr_bin;
  logic [3:0]  rptr_gray;
  logic [3:0]  rptr_next;
  logic [3:0]  rptr_sync;

  // WRITE SIDE

  assign wptr_next = wptr_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[wptr_bin[2:0]] <= push_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (push) begin
      wptr_bin <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  wfe_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  assign full = (wptr_gray == {~rptr_sync[3:2], rptr_sync[1:0]});

  // READ SIDE
  assign rptr_next = rptr_bin + 4'd1;

  wfe_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (ch_clk),
    .d   (wptr_gray),
    .q   (wptr_sync)
  );

  always_ff @(posedge ch_clk) begin
    if (channel_clear) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (pop) begin
      rptr_bin <= rptr_next;
      rptr_gray <= rptr_next ^ (rptr_next >> 1);
    end
  end

  // Entries are read only once the synchronized write pointer shows them
  assign empty = (rptr_gray == wptr_sync);
  assign pop_data = entries[rptr_bin[2:0]];

endmodule
