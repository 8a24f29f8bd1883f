// Packs released rows eight to a result beat.
module wfe_result_packer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         job_start,
  input  logic         flush_start,
  input  logic [15:0]  rows,
  output logic         job_done,

  // RELEASED ROWS
  input  logic         release_valid,
  input  logic [30:0]  release_sum,
  output logic         room,

  // RESULT STREAM
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data
);

  // The merge may still release rows it selected up to six cycles before it sees room fall,
  // and room itself is one cycle old. Room therefore asks for seven free rows.
  localparam logic [4:0] ROOM_ROWS = 5'd7;

  logic [30:0] lane [8];
  logic [3:0]  filled;          // lanes holding rows of the open beat
  logic        full;            // open beat complete, waiting for the output register
  logic        full_last;
  logic        res_last;
  logic [15:0] rows_left;
  logic        last_row;
  logic        move;
  logic        take;
  logic [3:0]  base;
  logic [2:0]  lane_index;
  logic [4:0]  rows_held;
  logic [255:0] beat;

  assign take       = res_valid & res_ready;
  assign move       = full & (~res_valid | res_ready);
  assign last_row   = (rows_left == 16'd1);
  assign base       = full ? 4'd0 : filled;
  assign lane_index = base[2:0];

  // OPEN BEAT
  always_ff @(posedge clk) begin
    if (release_valid) begin
      lane[lane_index] <= release_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      filled    <= '0;
      full      <= 1'b0;
      full_last <= 1'b0;
    end else begin
      if (release_valid) begin
        filled <= base + 4'd1;
      end else if (move) begin
        filled <= '0;
      end
      if (release_valid & ((base == 4'd7) | last_row)) begin
        full      <= 1'b1;
        full_last <= last_row;
      end else if (move) begin
        full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      rows_left <= '0;
    end else if (job_start) begin
      rows_left <= rows;
    end else if (release_valid) begin
      rows_left <= rows_left - 16'd1;
    end
  end

  // OUTPUT REGISTER
  // res_ready enables the output register in the cycle it is sampled.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat[32*k +: 32] = (k < filled) ? {lane[k][30], lane[k]} : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      res_data <= beat;
    end
  end

  // An abort discards the open beat but never withdraws an offered one. That
  // beat stays until it is taken, and it ends no job.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      job_done  <= 1'b0;
    end else if (flush_start) begin
      res_last <= 1'b0;
      job_done <= 1'b0;
      if (take) begin
        res_valid <= 1'b0;
      end
    end else begin
      job_done <= take & res_last;
      if (move) begin
        res_valid <= 1'b1;
        res_last  <= full_last;
      end else if (take) begin
        res_valid <= 1'b0;
      end
    end
  end

  // ROOM FOR THE MERGE
  assign rows_held = (res_valid ? 5'd8 : 5'd0) + (full ? 5'd8 : {1'b0, filled});

  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      room <= 1'b0;
    end else begin
      room <= (rows_held <= 5'd16 - ROOM_ROWS);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    !release_valid || !full || move)
    else $error("released row with no room in the packer");

endmodule
