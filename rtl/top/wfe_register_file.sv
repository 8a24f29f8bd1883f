// AXI4-Lite register file on cfg_clk.
module wfe_register_file (
  input  logic        clk,
  input  logic        reset_n,

  // AXI4-LITE SLAVE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // JOB REGISTERS
  output logic [15:0] job_rows,
  output logic [6:0]  job_slice,
  output logic [27:0] job_base,
  output logic        start_request,    // one cfg cycle
  output logic        abort_request,    // one cfg cycle
  output logic [10:0] events_clear,     // one cfg cycle, {CH_RESET, REJECTED, ABORTED, DONE}

  // SCHEDULER STATUS, core_clk flops
  input  logic        core_up,
  input  logic        status_ready,
  input  logic        status_busy,
  input  logic        status_flush,
  input  logic [7:0]  channel_up,
  input  logic [10:0] events,
  input  logic [31:0] job_cycles,
  input  logic [31:0] job_beats
);

  localparam logic [31:0] IDENTITY = 32'h5746_4531;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_EVENTS     = 10'h003;
  localparam logic [9:0] WORD_ROWS       = 10'h004;
  localparam logic [9:0] WORD_SLICE      = 10'h005;
  localparam logic [9:0] WORD_BASE       = 10'h006;
  localparam logic [9:0] WORD_JOB_CYCLES = 10'h007;
  localparam logic [9:0] WORD_JOB_BEATS  = 10'h008;

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_word;
  logic [27:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        core_word;
  logic [27:0] byte_mask;
  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  // HANDSHAKES
  assign address_taken  = axil_awvalid & axil_awready;
  assign data_taken     = axil_wvalid & axil_wready;
  assign read_taken     = axil_arvalid & axil_arready;

  // A write is performed only from held address and data, and only with no response pending.
  // This keeps the CTRL and EVENTS pulses at least one cfg cycle apart, so the scheduler can
  // find each one by its rising edge. A CTRL or EVENTS write waits while the core is in reset,
  // so a START is rejected after it rather than lost in it.
  assign core_word = (write_word == WORD_CTRL) | (write_word == WORD_EVENTS);
  assign write_now = address_held & data_held & ~axil_bvalid & (core_up | ~core_word);

  assign address_held_next = write_now ? 1'b0 : (address_held | address_taken);
  assign data_held_next    = write_now ? 1'b0 : (data_held | data_taken);
  assign bvalid_next       = write_now | (axil_bvalid & ~axil_bready);
  assign rvalid_next       = read_taken | (axil_rvalid & ~axil_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      axil_awready <= ~address_held_next & ~bvalid_next;
      axil_wready  <= ~data_held_next & ~bvalid_next;
      axil_bvalid  <= bvalid_next;
      axil_arready <= ~rvalid_next;
      axil_rvalid  <= rvalid_next;
    end
  end

  // WRITE CHANNEL CAPTURE
  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_word <= axil_awaddr[11:2];
    end
    if (data_taken) begin
      write_data   <= axil_wdata[27:0];
      write_strobe <= axil_wstrb;
    end
  end

  assign byte_mask = {{4{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // JOB REGISTERS AND PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_rows      <= '0;
      job_slice     <= '0;
      job_base      <= '0;
      start_request <= 1'b0;
      abort_request <= 1'b0;
      events_clear  <= '0;
    end else begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
      events_clear  <= '0;
      if (write_now) begin
        case (write_word)
          WORD_CTRL: begin
            start_request <= write_strobe[0] & write_data[0] & ~write_data[1];
            abort_request <= write_strobe[0] & write_data[1];
          end
          WORD_EVENTS: begin
            events_clear <= {write_data[15:8] & byte_mask[15:8], write_data[2:0] & byte_mask[2:0]};
          end
          WORD_ROWS: begin
            job_rows <= (write_data[15:0] & byte_mask[15:0]) | (job_rows & ~byte_mask[15:0]);
          end
          WORD_SLICE: begin
            job_slice <= (write_data[6:0] & byte_mask[6:0]) | (job_slice & ~byte_mask[6:0]);
          end
          WORD_BASE: begin
            job_base <= (write_data[27:0] & byte_mask[27:0]) | (job_base & ~byte_mask[27:0]);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // READ CHANNEL
  always_comb begin
    case (axil_araddr[11:2])
      WORD_ID:         read_value = IDENTITY;
      WORD_STATUS:     read_value = {16'h0000, channel_up, 5'b00000, status_flush, status_busy, status_ready};
      WORD_EVENTS:     read_value = {16'h0000, events[10:3], 5'b00000, events[2:0]};
      WORD_ROWS:       read_value = {16'h0000, job_rows};
      WORD_SLICE:      read_value = {25'h0000000, job_slice};
      WORD_BASE:       read_value = {4'h0, job_base};
      WORD_JOB_CYCLES: read_value = job_cycles;
      WORD_JOB_BEATS:  read_value = job_beats;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      axil_rdata <= read_value;
    end
  end

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

endmodule
