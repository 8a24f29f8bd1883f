// Load-phase activation stream onto the partitions' activation write bus.
module wfe_activation_distributor (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         job_start,
  input  logic         flush_start,
  input  logic [5:0]   slice,         // 64 reads as zero
  output logic         load_done,

  // ACTIVATION STREAM
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,

  // WRITE BUS
  output logic [7:0]   actw_valid,
  output logic [5:0]   actw_addr,
  output logic [255:0] actw_data
);

  logic       take;
  logic [5:0] address;
  logic [5:0] address_last;   // slice - 1
  logic [2:0] partition;
  logic       slice_end;
  logic       final_beat;

  assign take       = act_valid & act_ready;
  assign slice_end  = (address == address_last);
  assign final_beat = slice_end & (partition == 3'd7);

  // BEAT COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_ready  <= 1'b0;
      actw_valid <= '0;
      load_done  <= 1'b0;
      address    <= '0;
      partition  <= '0;
    end else begin
      actw_valid <= '0;
      load_done  <= 1'b0;
      if (flush_start) begin
        act_ready <= 1'b0;
      end else if (job_start) begin
        act_ready <= 1'b1;
        address   <= '0;
        partition <= '0;
      end else if (take) begin
        actw_valid[partition] <= 1'b1;
        if (final_beat) begin
          act_ready <= 1'b0;
          load_done <= 1'b1;
        end
        if (slice_end) begin
          address   <= '0;
          partition <= partition + 3'd1;
        end else begin
          address <= address + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      address_last <= slice - 6'd1;
    end
  end

  // BROADCAST DATA
  always_ff @(posedge clk) begin
    if (take) begin
      actw_addr <= address;
      actw_data <= act_data;
    end
  end

endmodule
