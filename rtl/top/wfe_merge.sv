// Split-K merge of the eight partial sums of each row into two SRAM banks.
module wfe_merge (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             job_start,
  input  logic             flush_start,
  input  logic             flushing,
  output logic             sweep_busy,

  // PARTIAL SUMS
  input  logic [7:0]       psum_valid,
  input  logic [7:0][31:0] psum_data,
  output logic [7:0]       psum_credit,

  // RELEASED ROWS
  input  logic             room,
  output logic             release_valid,
  output logic [30:0]      release_sum
);

  // INPUT QUEUES
  logic [30:0]     queue_data [8][4];
  logic [7:0][1:0] write_pointer;
  logic [7:0][1:0] read_pointer;
  logic [7:0][2:0] occupancy;
  logic [7:0][8:0] row;            // next row of each partition, modulo 512
  logic [7:0]      push;

  // SELECT
  logic [7:0]      parity;
  logic [1:0]      blocked;
  logic [7:0]      request;
  logic [7:0]      masked;
  logic [7:0]      candidates;
  logic [7:0]      grant;
  logic [7:0]      priority_mask;

  // GATHER
  logic            gather_valid;
  logic [7:0]      gather_grant;
  logic            gather_bank;
  logic [30:0]     gather_psum;
  logic [8:0]      gather_row;

  // READ
  logic            read_valid;
  logic            read_bank;
  logic [7:0]      read_entry;
  logic [30:0]     read_psum;

  // OUTPUT
  logic            output_valid;
  logic            output_bank;
  logic [7:0]      output_entry;
  logic [30:0]     output_psum;
  logic            output_match;

  // WRITE
  logic            write_valid;
  logic            write_bank;
  logic [7:0]      write_entry;
  logic [30:0]     write_psum;
  logic            take_forward;
  logic            take_bank0;
  logic            take_bank1;
  logic [33:0]     forward_word;
  logic [33:0]     operand;
  logic [30:0]     sum;
  logic [2:0]      count;
  logic            release_now;
  logic [33:0]     written_word;

  // LAST WRITE
  logic            recent_valid;
  logic            recent_bank;
  logic [7:0]      recent_entry;
  logic [33:0]     recent_word;

  // SRAM PINS
  logic [1:0]      ram_enable;
  logic [1:0]      ram_write;
  logic [7:0]      ram_address [2];
  logic [33:0]     ram_data [2];
  logic [33:0]     ram_read [2];
  logic [33:0]     bank_word [2];

  // ZERO SWEEP
  logic [7:0]      sweep_address;

  // QUEUE WRITE SIDE
  assign push = psum_valid & {8{~flushing}};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (push[p]) begin
        queue_data[p][write_pointer[p]] <= psum_data[p][30:0];
      end
    end
  end

  // QUEUE POINTERS
  // Occupancy falls at the grant, so the next select sees it, while the read pointer and row
  // advance one cycle later, after the gather stage has read the entry.
  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      row           <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (push[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        if (gather_grant[p]) begin
          read_pointer[p] <= read_pointer[p] + 2'd1;
        end
        occupancy[p] <= occupancy[p] + {2'b00, push[p]} - {2'b00, grant[p]};
        if (job_start) begin
          row[p] <= '0;
        end else if (gather_grant[p]) begin
          row[p] <= row[p] + 9'd1;
        end
      end
    end
  end

  assign psum_credit = gather_grant;

  // SELECT STAGE
  // A bank takes a new operation unless it took one in either of the two cycles at which
  // that operation's write-back would meet it: one cycle ago (the forwarding distance)
  // or three cycles ago (the write slot on the single port).
  assign blocked[0] = (gather_valid & ~gather_bank) | (output_valid & ~output_bank);
  assign blocked[1] = (gather_valid & gather_bank) | (output_valid & output_bank);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      parity[p]  = row[p][0] ^ gather_grant[p];
      request[p] = (occupancy[p] != 3'd0) & ~blocked[parity[p]] & room & ~flushing;
    end
  end

  assign masked     = request & priority_mask;
  assign candidates = (|masked) ? masked : request;
  assign grant      = candidates & (~candidates + 8'd1);

  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      gather_valid  <= 1'b0;
      gather_grant  <= '0;
      gather_bank   <= 1'b0;
      priority_mask <= '1;
    end else begin
      gather_valid <= |grant;
      gather_grant <= grant;
      gather_bank  <= |(grant & parity);
      if (|grant) begin
        priority_mask <= ~((grant << 1) - 8'd1);
      end
    end
  end

  // GATHER STAGE
  always_comb begin
    gather_psum = '0;
    gather_row  = '0;
    for (int p = 0; p < 8; p++) begin
      gather_psum = gather_psum | (queue_data[p][read_pointer[p]] & {31{gather_grant[p]}});
      gather_row  = gather_row | (row[p] & {9{gather_grant[p]}});
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      read_valid    <= 1'b0;
      output_valid  <= 1'b0;
      write_valid   <= 1'b0;
      recent_valid  <= 1'b0;
      take_forward  <= 1'b0;
      take_bank0    <= 1'b0;
      take_bank1    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid    <= gather_valid;
      output_valid  <= read_valid;
      write_valid   <= output_valid;
      recent_valid  <= write_valid;
      take_forward  <= output_valid & output_match;
      take_bank0    <= output_valid & ~output_match & ~output_bank;
      take_bank1    <= output_valid & ~output_match & output_bank;
      release_valid <= release_now;
    end
  end

  // PIPELINE DATA
  always_ff @(posedge clk) begin
    read_bank    <= gather_bank;
    read_entry   <= gather_row[8:1];
    read_psum    <= gather_psum;
    output_bank  <= read_bank;
    output_entry <= read_entry;
    output_psum  <= read_psum;
    write_bank   <= output_bank;
    write_entry  <= output_entry;
    write_psum   <= output_psum;
    forward_word <= recent_word;
    recent_bank  <= write_bank;
    recent_entry <= write_entry;
    recent_word  <= written_word;
    release_sum  <= sum;
  end

  // OUTPUT STAGE
  // The operation two cycles ahead on the same entry has not written its SRAM word yet, so
  // its result is taken from the last-write registers instead.
  assign output_match = recent_valid & (recent_bank == output_bank) & (recent_entry == output_entry);

  // WRITE STAGE
  assign operand      = (forward_word & {34{take_forward}}) | (bank_word[0] & {34{take_bank0}}) | (bank_word[1] & {34{take_bank1}});
  assign sum          = operand[30:0] + write_psum;
  assign count        = operand[33:31] + 3'd1;
  assign release_now  = write_valid & (operand[33:31] == 3'd7);
  assign written_word = {count, sum} & {34{~release_now}};

  // ZERO SWEEP
  // Bank contents survive a reset and start at any value, so every core reset and every
  // flush clears all 256 entries of both banks before a job can start.
  always_ff @(posedge clk) begin
    if (!reset_n | flush_start) begin
      sweep_busy    <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // SRAM PIN REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_n) begin
        ram_enable[b] <= 1'b0;
        ram_write[b]  <= 1'b0;
      end else if (sweep_busy) begin
        ram_enable[b] <= 1'b1;
        ram_write[b]  <= 1'b1;
      end else if (write_valid & (write_bank == b[0])) begin
        ram_enable[b] <= 1'b1;
        ram_write[b]  <= 1'b1;
      end else if (gather_valid & (gather_bank == b[0])) begin
        ram_enable[b] <= 1'b1;
        ram_write[b]  <= 1'b0;
      end else begin
        ram_enable[b] <= 1'b0;
        ram_write[b]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (sweep_busy) begin
        ram_address[b] <= sweep_address;
      end else if (write_valid & (write_bank == b[0])) begin
        ram_address[b] <= write_entry;
      end else begin
        ram_address[b] <= gather_row[8:1];
      end
      ram_data[b] <= written_word & {34{~sweep_busy}};
    end
  end

  // BANKS
  wfe_merge_ram u_bank0 (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_data[0]),
    .read_data    (ram_read[0])
  );

  wfe_merge_ram u_bank1 (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_data[1]),
    .read_data    (ram_read[1])
  );

  // SRAM OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    bank_word[0] <= ram_read[0];
    bank_word[1] <= ram_read[1];
  end

  // CHECKS
  for (genvar p = 0; p < 8; p++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!reset_n)
      !push[p] || occupancy[p] != 3'd4)
      else $error("partial-sum queue overflow");
  end

endmodule
