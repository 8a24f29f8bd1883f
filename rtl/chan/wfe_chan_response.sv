// Response capture: lands beats in the reorder memory and walks the slot heads.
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

  output logic [6:0]   head_even_gray,
  output logic [6:0]   head_odd_gray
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

  // SLOT FLAGS AND HEADS
  // One head walks the even slots and one the odd slots, so a landed beat
  // never waits for its neighbour. Each passes at most one slot per cycle,
  // so its Gray copy steps one code at a time.
  logic [127:0] slot_valid;
  logic [6:0]   head_even;       // even slots passed, with a wrap bit
  logic [6:0]   head_odd;        // odd slots passed, with a wrap bit
  logic [6:0]   head_even_next;
  logic [6:0]   head_odd_next;
  logic [6:0]   head_even_slot;
  logic [6:0]   head_odd_slot;
  logic         even_advance;
  logic         odd_advance;

  assign head_even_slot = {head_even[5:0], 1'b0};
  assign head_odd_slot = {head_odd[5:0], 1'b1};

  // The heads hold still outside a run
  assign even_advance = channel_running && slot_valid[head_even_slot];
  assign odd_advance = channel_running && slot_valid[head_odd_slot];
  assign head_even_next = head_even + 7'd1;
  assign head_odd_next = head_odd + 7'd1;

  // The flag is set at the same edge that loads the macro's write pins, and
  // a head can pass it one edge later, when the macro has taken the write.
  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n || channel_clear) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (beat_write && rsp_tag_q == 7'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (even_advance && head_even_slot == 7'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end else if (odd_advance && head_odd_slot == 7'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Heads and their Gray copies take no reset. The core side watches the
  // Gray copies while it runs, so only a flush, with the core side stopped,
  // may move them by more than one step.
  always_ff @(posedge ch_clk) begin
    if (channel_clear) begin
      head_even <= '0;
      head_even_gray <= '0;
    end else if (even_advance) begin
      head_even <= head_even_next;
      head_even_gray <= head_even_next ^ (head_even_next >> 1);
    end
  end

  always_ff @(posedge ch_clk) begin
    if (channel_clear) begin
      head_odd <= '0;
      head_odd_gray <= '0;
    end else if (odd_advance) begin
      head_odd <= head_odd_next;
      head_odd_gray <= head_odd_next ^ (head_odd_next >> 1);
    end
  end

  // HEAD CHECK
  // A landed slot at either head is passed on the next edge, which keeps the
  // channel half of the landing-to-use limit at three cycles.
  assert property (@(posedge ch_clk) disable iff (!channel_reset_n)
    channel_running && !channel_clear && slot_valid[head_even_slot] |=> head_even != $past(head_even))
    else $error("landed even slot at the head not passed");

  assert property (@(posedge ch_clk) disable iff (!channel_reset_n)
    channel_running && !channel_clear && slot_valid[head_odd_slot] |=> head_odd != $past(head_odd))
    else $error("landed odd slot at the head not passed");

  // LANDING CHECK
  assert property (@(posedge ch_clk) disable iff (!channel_reset_n)
    !ram_write_enable || slot_valid[ram_write_address])
    else $error("landed beat not flagged");

endmodule
