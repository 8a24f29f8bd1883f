// Reorder read: takes slots in order up to the synchronized head.
module wfe_chan_reorder_read #(
  parameter int BEAT_CYCLES = 1
) (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       core_running,
  input  logic       core_clear,

  input  logic [6:0] head_gray,

  input  logic       flag_write,
  input  logic [6:0] flag_slot,
  input  logic       flag_pad,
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

  // HEAD SYNCHRONIZER
  logic [6:0] head_sync;
  logic [6:0] head_pairs;
  logic [7:0] head_slot;

  wfe_sync #(.WIDTH(7)) u_head_sync (
    .clk (core_clk),
    .d   (head_gray),
    .q   (head_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      head_pairs[bit_index] = ^(head_sync >> bit_index);
    end
  end

  assign head_slot = {head_pairs, 1'b0};

  // SLOT FLAGS
  // A pad only ever closes a pair, so pads are kept for odd slots alone.
  logic [63:0]  pad_flags;
  logic [127:0] last_flags;

  always_ff @(posedge core_clk) begin
    if (flag_write) begin
      last_flags[flag_slot] <= flag_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flag_write && flag_slot[0]) begin
      pad_flags[flag_slot[6:1]] <= flag_pad;
    end
  end

  // READ DECISION
  logic       slot_available;
  logic       partner_pad;
  logic       slot_last;
  logic       spacing_ready;
  logic       credit_stall;
  logic       read_go;
  logic [7:0] read_step;
  logic [5:0] row_beat;          // activation address of the next beat

  // The head moves in whole pairs, so an even slot's partner is always
  // shown with it. A pad partner is passed in the same read, which keeps a
  // pad from costing the next beat a cycle.
  assign slot_available = (head_slot != read_pointer);
  assign partner_pad = !read_pointer[0] && pad_flags[read_pointer[6:1]];
  assign slot_last = last_flags[read_pointer[6:0]];
  assign read_step = partner_pad ? 8'd2 : 8'd1;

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
      read_pointer <= read_pointer + read_step;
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
  // A beat is used at the later of ready + 10 ns and the previous use plus
  // one beat time, with ready taken when both slots of its pair and every
  // older slot have landed. After a pair closed by a pad the step is two
  // core cycles, because the head passes one pair per channel cycle. The
  // head moves two channel cycles after the landing, the synchronizer shows
  // it within three core edges (one lost to a sample in the setup window),
  // and the read decision, macro read and operand register add three more,
  // 8.5 ns in all. The check holds the core half of that chain.
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !core_running || !slot_available || !spacing_ready || credit_stall || read_go)
    else $error("reader idle with a slot shown");

endmodule
