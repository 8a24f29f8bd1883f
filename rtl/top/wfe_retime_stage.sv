// One register stage on the core-clock paths to the four far partitions.
module wfe_retime_stage (
  input  logic             clk,
  input  logic             reset_n,

  // SCHEDULER SIDE
  input  logic [3:0]       cmd_valid_in,
  input  logic [3:0][27:0] cmd_addr_in,
  input  logic [6:0]       cmd_beats_in,
  input  logic             cmd_flush_in,
  output logic [3:0]       cmd_credit_out,
  output logic [3:0]       stat_up_out,
  output logic [3:0]       stat_idle_out,

  // ACTIVATION BUS
  input  logic [3:0]       actw_valid_in,
  input  logic [5:0]       actw_addr_in,
  input  logic [255:0]     actw_data_in,

  // MERGE SIDE
  output logic [3:0]       psum_valid_out,
  output logic [3:0][31:0] psum_data_out,
  input  logic [3:0]       psum_credit_in,

  // PARTITION SIDE
  output logic [3:0]       cmd_valid,
  output logic [3:0][27:0] cmd_addr,
  output logic [6:0]       cmd_beats,
  output logic             cmd_flush,
  input  logic [3:0]       cmd_credit,
  input  logic [3:0]       stat_up,
  input  logic [3:0]       stat_idle,
  output logic [3:0]       actw_valid,
  output logic [5:0]       actw_addr,
  output logic [255:0]     actw_data,
  input  logic [3:0]       psum_valid,
  input  logic [3:0][31:0] psum_data,
  output logic [3:0]       psum_credit
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid      <= '0;
      cmd_flush      <= 1'b1;
      cmd_credit_out <= '0;
      stat_up_out    <= '0;
      stat_idle_out  <= '0;
      actw_valid     <= '0;
      psum_valid_out <= '0;
      psum_credit    <= '0;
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
  always_ff @(posedge clk) begin
    cmd_beats <= cmd_beats_in;
    if (|actw_valid_in) begin
      actw_addr <= actw_addr_in;
      actw_data <= actw_data_in;
    end
    for (int p = 0; p < 4; p++) begin
      if (cmd_valid_in[p]) begin
        cmd_addr[p] <= cmd_addr_in[p];
      end
      if (psum_valid[p]) begin
        psum_data_out[p] <= psum_data[p];
      end
    end
  end

endmodule
