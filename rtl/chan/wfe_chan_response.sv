// Response capture: lands beats in the reorder memory and walks the pair head.
module wfe_chan_response (
  input  logic         ch_clk,
  input  logic         channel_reset_n,

  input  logic         rsp_valid,
  input  logic [6:0]   rsp_tag,
  input  logic [255:0] rsp_data,

  input  logic         request_accept,
  input  logic [6:0]   request_tag,

  input  logic         channel_running,
  input  logic         channel_clear,
  output logic         outstanding_zero,

  output logic         ram_write_enable,
  output logic [6:0]   ram_write_address,
  output logic [255:0] ram_write_data,

  output logic [6:0]   head_gray
);

  // PORT REGISTERS
  logic         rsp_valid_q;
  logic [6:0]   rsp_tag_q;
  logic [255:0] rsp_data_q;

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge ch_clk) begin
    rsp_tag_q <= rsp_tag;
    rsp_data_q <= rsp_data;
  end

  // TAG CHECK
  logic [127:0] issued;        // request taken by the controller, beat not landed
  logic [7:0]   outstanding;
  logic         beat_accept;
  logic         beat_write;

  assign beat_accept = rsp_valid_q & issued[rsp_tag_q];
  assign beat_write = beat_accept & channel_running;

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      issued <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (beat_accept && rsp_tag_q == 7'(slot)) begin
          issued[slot] <= 1'b0;
        end else if (request_accept && request_tag == 7'(slot)) begin
          issued[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      outstanding <= '0;
    end else if (request_accept && !beat_accept) begin
      outstanding <= outstanding + 8'd1;
    end else if (beat_accept && !request_accept) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  assign outstanding_zero = (outstanding == 8'd0);

  // REORDER WRITE PORT
  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= beat_write;
    end
  end

  always_ff @(posedge ch_clk) begin
    ram_write_address <= rsp_tag_q;
    ram_write_data <= rsp_data_q;
  end

  // SLOT FLAGS AND PAIR HEAD
  logic [127:0] slot_valid;
  logic [63:0]  pair_complete;
  logic [6:0]   head_pairs;      // pairs passed, with a wrap bit
  logic [6:0]   head_next;
  logic         head_advance;

  always_comb begin
    for (int pair = 0; pair < 64; pair++) begin
      pair_complete[pair] = slot_valid[2 * pair] & slot_valid[2 * pair + 1];
    end
  end

  // The head holds still outside a run
  assign head_advance = channel_running && pair_complete[head_pairs[5:0]];
  assign head_next = head_pairs + 7'd1;

  // The flag is set at the same edge that loads the macro's write pins, and
  // the head can pass it one edge later, when the macro has taken the write.
  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n || channel_clear) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (beat_write && rsp_tag_q == 7'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (head_advance && head_pairs[5:0] == 6'(slot / 2)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Head and its Gray copy take no reset. The core side watches head_gray
  // while it runs, so only a flush, with the core side stopped, may move it
  // by more than one step.
  always_ff @(posedge ch_clk) begin
    if (channel_clear) begin
      head_pairs <= '0;
      head_gray <= '0;
    end else if (head_advance) begin
      head_pairs <= head_next;
      head_gray <= head_next ^ (head_next >> 1);
    end
  end

  // LANDING CHECK
  assert property (@(posedge ch_clk) disable iff (!channel_reset_n)
    !ram_write_enable || slot_valid[ram_write_address])
    else $error("landed beat not flagged");

endmodule
