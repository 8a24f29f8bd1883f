// One register stage on the core-clock paths of one far partition.
module wfe_retime_stage (
  input  logic         clk,
  input  logic         reset_n,

  // SCHEDULER SIDE
  input  logic         cmd_valid_in,
  input  logic [27:0]  cmd_addr_in,
  input  logic [6:0]   cmd_beats_in,
  input  logic         cmd_flush_in,
  output logic         cmd_credit_out,
  output logic         stat_up_out,
  output logic         stat_idle_out,

  // ACTIVATION BUS
  input  logic         actw_valid_in,
  input  logic [5:0]   actw_addr_in,
  input  logic [255:0] actw_data_in,

  // MERGE SIDE
  output logic         psum_valid_out,
  output logic [31:0]  psum_data_out,
  input  logic         psum_credit_in,

  // PARTITION SIDE
  output logic         cmd_valid,
  output logic [27:0]  cmd_addr,
  output logic [6:0]   cmd_beats,
  output logic         cmd_flush,
  input  logic         cmd_credit,
  input  logic         stat_up,
  input  logic         stat_idle,
  output logic         actw_valid,
  output logic [5:0]   actw_addr,
  output logic [255:0] actw_data,
  input  logic         psum_valid,
  input  logic [31:0]  psum_data,
  output logic         psum_credit
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid      <= 1'b0;
      cmd_flush      <= 1'b1;
      cmd_credit_out <= 1'b0;
      stat_up_out    <= 1'b0;
      stat_idle_out  <= 1'b0;
      actw_valid     <= 1'b0;
      psum_valid_out <= 1'b0;
      psum_credit    <= 1'b0;
    end else begin
      cmd_valid      <= cmd_valid_in;
      cmd_flush      <= cmd_flush_in;
      cmd_credit_out <= cmd_credit;
      stat_up_out    <= stat_up;
      stat_idle_out  <= stat_idle;
      actw_valid     <= actw_valid_in;
      psum_valid_out <= psum_valid;
      psum_credit    <= psum_credit_in;
    end
  end

  // DATA
  // The partition writes its activation RAM only with actw_valid, so each
  // copy of the activation bus loads only for its own partition.
  always_ff @(posedge clk) begin
    cmd_beats <= cmd_beats_in;
    if (actw_valid_in) begin
      actw_addr <= actw_addr_in;
      actw_data <= actw_data_in;
    end
    if (cmd_valid_in) begin
      cmd_addr <= cmd_addr_in;
    end
    if (psum_valid) begin
      psum_data_out <= psum_data;
    end
  end

endmodule
