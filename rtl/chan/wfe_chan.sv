// Channel partition: one pseudo-channel's reorder buffer and dot product.
module wfe_chan #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ch_clk,
  input  logic         ch_rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         rsp_valid,
  input  logic [6:0]   rsp_tag,
  input  logic [255:0] rsp_data,

  output logic         req_valid,
  output logic [27:0]  req_addr,
  output logic [6:0]   req_tag,
  input  logic         req_ready,

  input  logic         cmd_valid,
  input  logic [27:0]  cmd_addr,
  input  logic [6:0]   cmd_beats,
  output logic         cmd_credit,
  input  logic         cmd_flush,

  input  logic         actw_valid,
  input  logic [5:0]   actw_addr,
  input  logic [255:0] actw_data,

  output logic         psum_valid,
  output logic [31:0]  psum_data,
  input  logic         psum_credit,

  output logic         stat_up,
  output logic         stat_idle
);

  localparam int BEAT_CYCLES = (32 + LANES - 1) / LANES;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // RESETS
  logic core_reset_n;
  logic channel_reset_sync_n;
  logic channel_reset_n;

  wfe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  wfe_reset_sync u_channel_reset (
    .clk       (ch_clk),
    .rst_n     (ch_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (channel_reset_sync_n)
  );

  // The channel side stays in reset for 8 more ch_clk cycles after the
  // release, long enough for the core side to see stat_up low and for its
  // dropped flush request to cross back. The AND may feed the stat_up
  // synchronizer because it cannot glitch. The count clears on the first
  // ch_clk edge of every reset, and the synchronized reset rises one edge
  // later at the earliest.
  logic [3:0] release_count;

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_sync_n) begin
      release_count <= '0;
    end else if (!release_count[3]) begin
      release_count <= release_count + 4'd1;
    end
  end

  assign channel_reset_n = channel_reset_sync_n && release_count[3];

  // FLUSH HANDSHAKE
  logic core_running;
  logic core_clear;
  logic channel_running;
  logic channel_clear;
  logic outstanding_zero;

  wfe_chan_flush u_flush (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .cmd_flush        (cmd_flush),
    .core_running     (core_running),
    .core_clear       (core_clear),
    .stat_up          (stat_up),
    .stat_idle        (stat_idle),
    .ch_clk           (ch_clk),
    .channel_reset_n  (channel_reset_n),
    .outstanding_zero (outstanding_zero),
    .request_shown    (req_valid),
    .channel_running  (channel_running),
    .channel_clear    (channel_clear)
  );

  // REQUEST GENERATOR
  logic [7:0]  read_pointer;
  logic        fifo_full;
  logic        fifo_push;
  logic [34:0] fifo_push_data;
  logic        flag_write;
  logic [6:0]  flag_slot;
  logic        flag_last;

  wfe_chan_request_generator u_request_generator (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_running (core_running),
    .core_clear   (core_clear),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_beats    (cmd_beats),
    .cmd_credit   (cmd_credit),
    .read_pointer (read_pointer),
    .fifo_full    (fifo_full),
    .fifo_push    (fifo_push),
    .fifo_data    (fifo_push_data),
    .flag_write   (flag_write),
    .flag_slot    (flag_slot),
    .flag_last    (flag_last)
  );

  // REQUEST FIFO AND PORT
  logic        fifo_pop;
  logic        fifo_empty;
  logic [34:0] fifo_pop_data;
  logic        request_accept;

  wfe_chan_request_fifo u_request_fifo (
    .core_clk      (core_clk),
    .core_clear    (core_clear),
    .push          (fifo_push),
    .push_data     (fifo_push_data),
    .full          (fifo_full),
    .ch_clk        (ch_clk),
    .channel_clear (channel_clear),
    .pop           (fifo_pop),
    .pop_data      (fifo_pop_data),
    .empty         (fifo_empty)
  );

  wfe_chan_request_port u_request_port (
    .ch_clk          (ch_clk),
    .channel_reset_n (channel_reset_n),
    .channel_running (channel_running),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_pop_data),
    .fifo_pop        (fifo_pop),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_ready       (req_ready),
    .request_accept  (request_accept)
  );

  // RESPONSE CAPTURE
  logic         ram_write_enable;
  logic [6:0]   ram_write_address;
  logic [255:0] ram_write_data;
  logic [6:0]   head_even_gray;
  logic [6:0]   head_odd_gray;

  wfe_chan_response u_response (
    .ch_clk            (ch_clk),
    .channel_reset_n   (channel_reset_n),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .request_accept    (request_accept),
    .request_tag       (req_tag),
    .channel_running   (channel_running),
    .channel_clear     (channel_clear),
    .outstanding_zero  (outstanding_zero),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .head_even_gray    (head_even_gray),
    .head_odd_gray     (head_odd_gray)
  );

  // REORDER MEMORY
  logic         ram_read_enable;
  logic [6:0]   ram_read_address;
  logic [255:0] ram_read_data;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_reorder_ram
    wfe_reorder_ram u_reorder_ram (
      .write_clk     (ch_clk),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data[64 * quarter +: 64]),
      .read_clk      (core_clk),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data[64 * quarter +: 64])
    );
  end

  // REORDER READ
  logic       psum_credit_available;
  logic       psum_credit_take;
  logic       activation_read;
  logic [5:0] activation_address;
  logic       data_valid;
  logic       data_last;

  wfe_chan_reorder_read #(
    .BEAT_CYCLES (BEAT_CYCLES)
  ) u_reorder_read (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .core_running          (core_running),
    .core_clear            (core_clear),
    .head_even_gray        (head_even_gray),
    .head_odd_gray         (head_odd_gray),
    .flag_write            (flag_write),
    .flag_slot             (flag_slot),
    .flag_last             (flag_last),
    .psum_credit_available (psum_credit_available),
    .psum_credit_take      (psum_credit_take),
    .read_pointer          (read_pointer),
    .ram_read_enable       (ram_read_enable),
    .ram_read_address      (ram_read_address),
    .activation_read       (activation_read),
    .activation_address    (activation_address),
    .data_valid            (data_valid),
    .data_last             (data_last)
  );

  // ACTIVATION MEMORY
  logic [255:0] activation_data;

  wfe_chan_activation u_activation (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .actw_valid         (actw_valid),
    .actw_addr          (actw_addr),
    .actw_data          (actw_data),
    .activation_read    (activation_read),
    .activation_address (activation_address),
    .activation_data    (activation_data)
  );

  // DOT PRODUCT AND PARTIAL-SUM PORT
  logic        row_done;
  logic [31:0] row_sum;

  wfe_chan_dot_product #(
    .LANES       (LANES),
    .BEAT_CYCLES (BEAT_CYCLES)
  ) u_dot_product (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .core_running    (core_running),
    .data_valid      (data_valid),
    .data_last       (data_last),
    .weight_data     (ram_read_data),
    .activation_data (activation_data),
    .row_done        (row_done),
    .row_sum         (row_sum)
  );

  wfe_chan_psum_port u_psum_port (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_running     (core_running),
    .row_done         (row_done),
    .row_sum          (row_sum),
    .credit_take      (psum_credit_take),
    .credit_available (psum_credit_available),
    .psum_valid       (psum_valid),
    .psum_data        (psum_data),
    .psum_credit      (psum_credit)
  );

endmodule
