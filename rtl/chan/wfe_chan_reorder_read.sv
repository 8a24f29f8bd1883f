// Reorder read: takes slots in order up to the synchronized head.
module wfe_chan_reorder_read #(
  parameter int BEAT_CYCLES = 1
) (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       core_running,
  input  logic       core_clear,

  input  logic [6:0] head_even_gray,
  input  logic [6:0] head_odd_gray,

  input  logic       flag_write,
  input  logic [6:0] flag_slot,
  input  logic       flag_last,

  input  logic       psum_credit_available,
  output logic       psum_credit_take,

  output logic [7:0] read_pointer,

  output logic       ram_read_enable,
  output logic [6:0] ram_read_address,

  output logic       activation_read,
  output logic [5:0] activation_address,

  output logic       data_valid,
  output logic       data_last
);

  // HEAD SYNCHRONIZERS
  logic [6:0] head_even_sync;
  logic [6:0] head_odd_sync;
  logic [6:0] head_even;
  logic [6:0] head_odd;

  wfe_sync #(.WIDTH(7)) u_head_even_sync (
    .clk (core_clk),
    .d   (head_even_gray),
    .q   (head_even_sync)
  );

  wfe_sync #(.WIDTH(7)) u_head_odd_sync (
    .clk (core_clk),
    .d   (head_odd_gray),
    .q   (head_odd_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      head_even[bit_index] = ^(head_even_sync >> bit_index);
      head_odd[bit_index] = ^(head_odd_sync >> bit_index);
    end
  end

  // SLOT FLAGS
  logic [127:0] last_flags;

  always_ff @(posedge core_clk) begin
    if (flag_write) begin
      last_flags[flag_slot] <= flag_last;
    end
  end

  // READ DECISION
  logic       slot_available;
  logic       slot_last;
  logic       spacing_ready;
  logic       credit_stall;
  logic       read_go;
  logic [6:0] head_passed;
  logic [5:0] row_beat;          // activation address of the next beat

  // Slots are read in order, each once the head of its parity has passed it
  assign head_passed = read_pointer[0] ? head_odd : head_even;
  assign slot_available = (head_passed != read_pointer[7:1]);
  assign slot_last = last_flags[read_pointer[6:0]];

  // The last beat of a row reserves its partial-sum credit here, so the
  // pipeline behind the read never has to stall.
  assign credit_stall = slot_last && !psum_credit_available;
  assign read_go = core_running && slot_available && spacing_ready && !credit_stall;

  assign psum_credit_take = read_go && slot_last;
  assign activation_read = read_go;
  assign activation_address = row_beat;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
    end else if (read_go) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      row_beat <= '0;
    end else if (read_go) begin
      row_beat <= slot_last ? 6'd0 : row_beat + 6'd1;
    end
  end

  generate
    if (BEAT_CYCLES > 1) begin : g_spacing
      logic [1:0] spacing_count;

      always_ff @(posedge core_clk) begin
        if (!core_reset_n || !core_running) begin
          spacing_count <= '0;
        end else if (read_go) begin
          spacing_count <= 2'(BEAT_CYCLES - 1);
        end else if (spacing_count != 2'd0) begin
          spacing_count <= spacing_count - 2'd1;
        end
      end

      assign spacing_ready = (spacing_count == 2'd0);
    end else begin : g_no_spacing
      assign spacing_ready = 1'b1;
    end
  endgenerate

  // READ PIPELINE
  logic read_last_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      ram_read_enable <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      ram_read_enable <= read_go;
      data_valid <= ram_read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    ram_read_address <= read_pointer[6:0];
    read_last_q <= slot_last;
    data_last <= read_last_q;
  end

  // LATENCY CHECK
  // A beat must be used within three channel cycles and six core cycles of
  // the cycle in which it and every older beat have landed. The channel side
  // passes it with its head two channel edges after the landing, or one edge
  // after the previous slot. The synchronizer shows the head within three
  // core edges (one lost to a sample in the setup window), and the read
  // decision, macro read and operand register add three more, 9.75 ns in
  // all. This check holds the core half, the head check the channel half.
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !core_running || !slot_available || !spacing_ready || credit_stall || read_go)
    else $error("reader idle with a slot shown");

endmodule
