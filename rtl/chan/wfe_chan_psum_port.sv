// Partial-sum port: output registers and the merge queue credit.
module wfe_chan_psum_port (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_running,

  input  logic        row_done,
  input  logic [31:0] row_sum,

  input  logic        credit_take,
  output logic        credit_available,

  output logic        psum_valid,
  output logic [31:0] psum_data,
  input  logic        psum_credit
);

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= row_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (row_done) begin
      psum_data <= row_sum;
    end
  end

  // CREDIT COUNTER
  logic       psum_credit_q;
  logic [2:0] credit_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      psum_credit_q <= 1'b0;
    end else begin
      psum_credit_q <= psum_credit;
    end
  end

  // The merge queue is emptied by every flush, so the count returns to four
  // and pulses seen outside a run are ignored.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      credit_count <= 3'd4;
    end else if (psum_credit_q && !credit_take) begin
      credit_count <= credit_count + 3'd1;
    end else if (credit_take && !psum_credit_q) begin
      credit_count <= credit_count - 3'd1;
    end
  end

  assign credit_available = (credit_count != 3'd0);

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !core_running || credit_count <= 3'd4)
    else $error("partial-sum credit above four");

endmodule
