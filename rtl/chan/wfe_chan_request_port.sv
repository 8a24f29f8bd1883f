// Request port: output registers of the channel request interface.
module wfe_chan_request_port (
  input  logic        ch_clk,
  input  logic        channel_reset_n,
  input  logic        channel_running,

  input  logic        fifo_empty,
  input  logic [34:0] fifo_data,
  output logic        fifo_pop,

  output logic        req_valid,
  output logic [27:0] req_addr,
  output logic [6:0]  req_tag,
  input  logic        req_ready,

  output logic        request_accept
);

  // OUTPUT REGISTERS
  logic output_load;

  // The raw ready enables the output register and the pop in the same
  // cycle, because a request shown while ready falls must stay shown.
  assign output_load = !req_valid || req_ready;
  assign fifo_pop = output_load && channel_running && !fifo_empty;
  assign request_accept = req_valid && req_ready;

  always_ff @(posedge ch_clk) begin
    if (!channel_reset_n) begin
      req_valid <= 1'b0;
    end else if (output_load) begin
      req_valid <= fifo_pop;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (fifo_pop) begin
      req_addr <= fifo_data[34:7];
      req_tag <= fifo_data[6:0];
    end
  end

endmodule
