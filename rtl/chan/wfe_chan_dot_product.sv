// Dot product: INT8 weight beat times activation row, summed into a row total.
module wfe_chan_dot_product #(
  parameter int LANES = 32,
  parameter int BEAT_CYCLES = 1
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_running,

  input  logic         data_valid,
  input  logic         data_last,
  input  logic [255:0] weight_data,
  input  logic [255:0] activation_data,

  output logic         row_done,
  output logic [31:0]  row_sum
);

  localparam int GROUPS_FIRST = (LANES + 3) / 4;
  localparam int GROUPS_SECOND = (GROUPS_FIRST + 3) / 4;

  // OPERAND REGISTERS
  // Both memories' outputs are registered here with no logic in front.
  logic [255:0] weight_q;
  logic [255:0] activation_q;
  logic         use_valid;
  logic         use_last;
  logic [1:0]   phase;             // lane group within the beat

  generate
    if (BEAT_CYCLES > 1) begin : g_multi_cycle
      always_ff @(posedge core_clk) begin
        if (data_valid) begin
          weight_q <= weight_data;
          activation_q <= activation_data;
        end
      end

      always_ff @(posedge core_clk) begin
        if (!core_reset_n || !core_running) begin
          use_valid <= 1'b0;
          phase <= '0;
        end else if (data_valid) begin
          use_valid <= 1'b1;
          phase <= '0;
        end else if (use_valid && phase != 2'(BEAT_CYCLES - 1)) begin
          phase <= phase + 2'd1;
        end else begin
          use_valid <= 1'b0;
        end
      end

      always_ff @(posedge core_clk) begin
        if (data_valid) begin
          use_last <= data_last;
        end
      end
    end else begin : g_single_cycle
      always_ff @(posedge core_clk) begin
        weight_q <= weight_data;
        activation_q <= activation_data;
        use_last <= data_last;
      end

      always_ff @(posedge core_clk) begin
        if (!core_reset_n || !core_running) begin
          use_valid <= 1'b0;
        end else begin
          use_valid <= data_valid;
        end
      end

      assign phase = '0;
    end
  endgenerate

  // MULTIPLY
  logic signed [7:0]  weight_bytes [LANES];
  logic signed [7:0]  activation_bytes [LANES];
  logic signed [15:0] products [LANES];
  logic               product_valid;
  logic               product_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(phase) * LANES + lane < 32) begin
        weight_bytes[lane] = weight_q[8 * (int'(phase) * LANES + lane) +: 8];
        activation_bytes[lane] = activation_q[8 * (int'(phase) * LANES + lane) +: 8];
      end else begin
        weight_bytes[lane] = '0;
        activation_bytes[lane] = '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      products[lane] <= weight_bytes[lane] * activation_bytes[lane];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= use_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_last <= use_last && phase == 2'(BEAT_CYCLES - 1);
  end

  // ADDER TREE
  logic signed [17:0] group_next [GROUPS_FIRST];
  logic signed [17:0] group_sums [GROUPS_FIRST];
  logic signed [19:0] tree_next [GROUPS_SECOND];
  logic signed [19:0] tree_sums [GROUPS_SECOND];
  logic               group_valid;
  logic               group_last;
  logic               tree_valid;
  logic               tree_last;

  always_comb begin
    for (int group = 0; group < GROUPS_FIRST; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < LANES) begin
          group_next[group] = group_next[group] + 18'(products[4 * group + member]);
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS_SECOND; group++) begin
      tree_next[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < GROUPS_FIRST) begin
          tree_next[group] = tree_next[group] + 20'(group_sums[4 * group + member]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    group_sums <= group_next;
    tree_sums <= tree_next;
    group_last <= product_last;
    tree_last <= group_last;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      group_valid <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
      tree_valid <= group_valid;
    end
  end

  // ROW ACCUMULATOR
  logic signed [31:0] beat_sum;
  logic signed [31:0] accumulator;
  logic               row_start;   // next beat opens a row

  always_comb begin
    beat_sum = '0;
    for (int group = 0; group < GROUPS_SECOND; group++) begin
      beat_sum = beat_sum + 32'(tree_sums[group]);
    end
  end

  assign row_sum = (row_start ? 32'sd0 : accumulator) + beat_sum;
  assign row_done = tree_valid && tree_last;

  always_ff @(posedge core_clk) begin
    if (tree_valid) begin
      accumulator <= row_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_running) begin
      row_start <= 1'b1;
    end else if (tree_valid) begin
      row_start <= tree_last;
    end
  end

endmodule
