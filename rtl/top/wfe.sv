// Top level of the weight-streaming GEMV front end.
module wfe (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         ch_clk0,
  input  logic         ch_clk1,
  input  logic         ch_clk2,
  input  logic         ch_clk3,
  input  logic         ch_clk4,
  input  logic         ch_clk5,
  input  logic         ch_clk6,
  input  logic         ch_clk7,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         ch_rst_n0,
  input  logic         ch_rst_n1,
  input  logic         ch_rst_n2,
  input  logic         ch_rst_n3,
  input  logic         ch_rst_n4,
  input  logic         ch_rst_n5,
  input  logic         ch_rst_n6,
  input  logic         ch_rst_n7,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // PSEUDO-CHANNEL 0
  input  logic         pc0_rsp_valid,
  input  logic [6:0]   pc0_rsp_tag,
  input  logic [255:0] pc0_rsp_data,
  output logic         pc0_req_valid,
  output logic [27:0]  pc0_req_addr,
  output logic [6:0]   pc0_req_tag,
  input  logic         pc0_req_ready,

  // PSEUDO-CHANNEL 1
  input  logic         pc1_rsp_valid,
  input  logic [6:0]   pc1_rsp_tag,
  input  logic [255:0] pc1_rsp_data,
  output logic         pc1_req_valid,
  output logic [27:0]  pc1_req_addr,
  output logic [6:0]   pc1_req_tag,
  input  logic         pc1_req_ready,

  // PSEUDO-CHANNEL 2
  input  logic         pc2_rsp_valid,
  input  logic [6:0]   pc2_rsp_tag,
  input  logic [255:0] pc2_rsp_data,
  output logic         pc2_req_valid,
  output logic [27:0]  pc2_req_addr,
  output logic [6:0]   pc2_req_tag,
  input  logic         pc2_req_ready,

  // PSEUDO-CHANNEL 3
  input  logic         pc3_rsp_valid,
  input  logic [6:0]   pc3_rsp_tag,
  input  logic [255:0] pc3_rsp_data,
  output logic         pc3_req_valid,
  output logic [27:0]  pc3_req_addr,
  output logic [6:0]   pc3_req_tag,
  input  logic         pc3_req_ready,

  // PSEUDO-CHANNEL 4
  input  logic         pc4_rsp_valid,
  input  logic [6:0]   pc4_rsp_tag,
  input  logic [255:0] pc4_rsp_data,
  output logic         pc4_req_valid,
  output logic [27:0]  pc4_req_addr,
  output logic [6:0]   pc4_req_tag,
  input  logic         pc4_req_ready,

  // PSEUDO-CHANNEL 5
  input  logic         pc5_rsp_valid,
  input  logic [6:0]   pc5_rsp_tag,
  input  logic [255:0] pc5_rsp_data,
  output logic         pc5_req_valid,
  output logic [27:0]  pc5_req_addr,
  output logic [6:0]   pc5_req_tag,
  input  logic         pc5_req_ready,

  // PSEUDO-CHANNEL 6
  input  logic         pc6_rsp_valid,
  input  logic [6:0]   pc6_rsp_tag,
  input  logic [255:0] pc6_rsp_data,
  output logic         pc6_req_valid,
  output logic [27:0]  pc6_req_addr,
  output logic [6:0]   pc6_req_tag,
  input  logic         pc6_req_ready,

  // PSEUDO-CHANNEL 7
  input  logic         pc7_rsp_valid,
  input  logic [6:0]   pc7_rsp_tag,
  input  logic [255:0] pc7_rsp_data,
  output logic         pc7_req_valid,
  output logic [27:0]  pc7_req_addr,
  output logic [6:0]   pc7_req_tag,
  input  logic         pc7_req_ready,

  // ACTIVATION STREAM
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,

  // RESULT STREAM
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  // AXI4-LITE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // CLOCK ROOTS
  logic             core_clock;
  logic             cfg_clock;
  logic [7:0]       channel_clock;

  // RESETS
  logic             core_reset_n;
  logic             cfg_reset_n;

  // REGISTER FILE TO SCHEDULER
  logic [15:0]      job_rows;
  logic [6:0]       job_slice;
  logic [27:0]      job_base;
  logic             start_request;
  logic             abort_request;
  logic [10:0]      events_clear;
  logic             core_up;
  logic             status_ready;
  logic             status_busy;
  logic             status_flush;
  logic [7:0]       channel_up;
  logic [10:0]      events;
  logic [31:0]      job_cycles;
  logic [31:0]      job_beats;

  // JOB CONTROL
  logic             job_start;
  logic [15:0]      rows;
  logic [6:0]       slice;
  logic             flush_start;
  logic             flushing;
  logic             load_done;
  logic             sweep_busy;
  logic             release_valid;
  logic [30:0]      release_sum;
  logic             room;
  logic             job_done;

  // SCHEDULER SIDE OF THE PARTITION PORTS
  logic [7:0]       cmd_valid;
  logic [7:0][27:0] cmd_addr;
  logic             cmd_flush;
  logic [7:0]       cmd_credit_in;
  logic [7:0]       stat_up_in;
  logic [7:0]       stat_idle_in;
  logic [7:0]       actw_valid;
  logic [5:0]       actw_addr;
  logic [255:0]     actw_data;
  logic [7:0]       psum_valid_in;
  logic [7:0][31:0] psum_data_in;
  logic [7:0]       psum_credit;

  // PARTITION OUTPUTS
  logic [7:0]       cmd_credit;
  logic [7:0]       stat_up;
  logic [7:0]       stat_idle;
  logic [7:0]       psum_valid;
  logic [7:0][31:0] psum_data;

  // FAR PARTITION INPUTS
  logic [3:0]        far_cmd_valid;
  logic [3:0][27:0]  far_cmd_addr;
  logic [3:0][6:0]   far_cmd_beats;
  logic [3:0]        far_cmd_flush;
  logic [3:0]        far_actw_valid;
  logic [3:0][5:0]   far_actw_addr;
  logic [3:0][255:0] far_actw_data;
  logic [3:0]        far_psum_credit;

  // CLOCK MUXES
  wfe_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  wfe_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clock)
  );

  wfe_clock_mux u_ch_clock_mux0 (
    .functional_clk (ch_clk0),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[0])
  );

  wfe_clock_mux u_ch_clock_mux1 (
    .functional_clk (ch_clk1),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[1])
  );

  wfe_clock_mux u_ch_clock_mux2 (
    .functional_clk (ch_clk2),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[2])
  );

  wfe_clock_mux u_ch_clock_mux3 (
    .functional_clk (ch_clk3),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[3])
  );

  wfe_clock_mux u_ch_clock_mux4 (
    .functional_clk (ch_clk4),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[4])
  );

  wfe_clock_mux u_ch_clock_mux5 (
    .functional_clk (ch_clk5),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[5])
  );

  wfe_clock_mux u_ch_clock_mux6 (
    .functional_clk (ch_clk6),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[6])
  );

  wfe_clock_mux u_ch_clock_mux7 (
    .functional_clk (ch_clk7),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (channel_clock[7])
  );

  // RESET SYNCHRONIZERS
  // Channel resets go straight to the partitions, which synchronize them.
  wfe_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  wfe_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_reset_n)
  );

  // TOP SCAN CHAINS
  // Chains 16 and 17 are stitched by the flow.
  assign scan_out[16] = 1'b0;
  assign scan_out[17] = 1'b0;

  // REGISTER FILE
  wfe_register_file u_register_file (
    .clk           (cfg_clock),
    .reset_n       (cfg_reset_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .job_rows      (job_rows),
    .job_slice     (job_slice),
    .job_base      (job_base),
    .start_request (start_request),
    .abort_request (abort_request),
    .events_clear  (events_clear),
    .core_up       (core_up),
    .status_ready  (status_ready),
    .status_busy   (status_busy),
    .status_flush  (status_flush),
    .channel_up    (channel_up),
    .events        (events),
    .job_cycles    (job_cycles),
    .job_beats     (job_beats)
  );

  // WEIGHT SCHEDULER
  wfe_scheduler u_scheduler (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .job_rows      (job_rows),
    .job_slice     (job_slice),
    .job_base      (job_base),
    .start_request (start_request),
    .abort_request (abort_request),
    .events_clear  (events_clear),
    .core_up       (core_up),
    .status_ready  (status_ready),
    .status_busy   (status_busy),
    .status_flush  (status_flush),
    .channel_up    (channel_up),
    .events        (events),
    .job_cycles    (job_cycles),
    .job_beats     (job_beats),
    .cmd_valid     (cmd_valid),
    .cmd_addr      (cmd_addr),
    .cmd_flush     (cmd_flush),
    .cmd_credit    (cmd_credit_in),
    .stat_up       (stat_up_in),
    .stat_idle     (stat_idle_in),
    .job_start     (job_start),
    .rows          (rows),
    .slice         (slice),
    .flush_start   (flush_start),
    .flushing      (flushing),
    .load_done     (load_done),
    .sweep_busy    (sweep_busy),
    .result_pending (res_valid),
    .release_valid (release_valid),
    .job_done      (job_done)
  );

  // ACTIVATION DISTRIBUTOR
  wfe_activation_distributor u_activation_distributor (
    .clk         (core_clock),
    .reset_n     (core_reset_n),
    .job_start   (job_start),
    .flush_start (flush_start),
    .slice       (slice[5:0]),
    .load_done   (load_done),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .actw_valid  (actw_valid),
    .actw_addr   (actw_addr),
    .actw_data   (actw_data)
  );

  // SPLIT-K MERGE
  wfe_merge u_merge (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .job_start     (job_start),
    .flush_start   (flush_start),
    .flushing      (flushing),
    .sweep_busy    (sweep_busy),
    .psum_valid    (psum_valid_in),
    .psum_data     (psum_data_in),
    .psum_credit   (psum_credit),
    .room          (room),
    .release_valid (release_valid),
    .release_sum   (release_sum)
  );

  // RESULT PACKER
  wfe_result_packer u_result_packer (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .job_start     (job_start),
    .flush_start   (flush_start),
    .rows          (rows),
    .job_done      (job_done),
    .release_valid (release_valid),
    .release_sum   (release_sum),
    .room          (room),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // FAR PARTITION STAGES
  // Each far partition has its own stage, which the layout places beside the
  // partition's core-side pins. A full core cycle then covers the run along
  // the strip, and the partition's pins see a short path.
  wfe_retime_stage u_far_stage4 (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .cmd_valid_in   (cmd_valid[4]),
    .cmd_addr_in    (cmd_addr[4]),
    .cmd_beats_in   (slice),
    .cmd_flush_in   (cmd_flush),
    .cmd_credit_out (cmd_credit_in[4]),
    .stat_up_out    (stat_up_in[4]),
    .stat_idle_out  (stat_idle_in[4]),
    .actw_valid_in  (actw_valid[4]),
    .actw_addr_in   (actw_addr),
    .actw_data_in   (actw_data),
    .psum_valid_out (psum_valid_in[4]),
    .psum_data_out  (psum_data_in[4]),
    .psum_credit_in (psum_credit[4]),
    .cmd_valid      (far_cmd_valid[0]),
    .cmd_addr       (far_cmd_addr[0]),
    .cmd_beats      (far_cmd_beats[0]),
    .cmd_flush      (far_cmd_flush[0]),
    .cmd_credit     (cmd_credit[4]),
    .stat_up        (stat_up[4]),
    .stat_idle      (stat_idle[4]),
    .actw_valid     (far_actw_valid[0]),
    .actw_addr      (far_actw_addr[0]),
    .actw_data      (far_actw_data[0]),
    .psum_valid     (psum_valid[4]),
    .psum_data      (psum_data[4]),
    .psum_credit    (far_psum_credit[0])
  );

  wfe_retime_stage u_far_stage5 (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .cmd_valid_in   (cmd_valid[5]),
    .cmd_addr_in    (cmd_addr[5]),
    .cmd_beats_in   (slice),
    .cmd_flush_in   (cmd_flush),
    .cmd_credit_out (cmd_credit_in[5]),
    .stat_up_out    (stat_up_in[5]),
    .stat_idle_out  (stat_idle_in[5]),
    .actw_valid_in  (actw_valid[5]),
    .actw_addr_in   (actw_addr),
    .actw_data_in   (actw_data),
    .psum_valid_out (psum_valid_in[5]),
    .psum_data_out  (psum_data_in[5]),
    .psum_credit_in (psum_credit[5]),
    .cmd_valid      (far_cmd_valid[1]),
    .cmd_addr       (far_cmd_addr[1]),
    .cmd_beats      (far_cmd_beats[1]),
    .cmd_flush      (far_cmd_flush[1]),
    .cmd_credit     (cmd_credit[5]),
    .stat_up        (stat_up[5]),
    .stat_idle      (stat_idle[5]),
    .actw_valid     (far_actw_valid[1]),
    .actw_addr      (far_actw_addr[1]),
    .actw_data      (far_actw_data[1]),
    .psum_valid     (psum_valid[5]),
    .psum_data      (psum_data[5]),
    .psum_credit    (far_psum_credit[1])
  );

  wfe_retime_stage u_far_stage6 (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .cmd_valid_in   (cmd_valid[6]),
    .cmd_addr_in    (cmd_addr[6]),
    .cmd_beats_in   (slice),
    .cmd_flush_in   (cmd_flush),
    .cmd_credit_out (cmd_credit_in[6]),
    .stat_up_out    (stat_up_in[6]),
    .stat_idle_out  (stat_idle_in[6]),
    .actw_valid_in  (actw_valid[6]),
    .actw_addr_in   (actw_addr),
    .actw_data_in   (actw_data),
    .psum_valid_out (psum_valid_in[6]),
    .psum_data_out  (psum_data_in[6]),
    .psum_credit_in (psum_credit[6]),
    .cmd_valid      (far_cmd_valid[2]),
    .cmd_addr       (far_cmd_addr[2]),
    .cmd_beats      (far_cmd_beats[2]),
    .cmd_flush      (far_cmd_flush[2]),
    .cmd_credit     (cmd_credit[6]),
    .stat_up        (stat_up[6]),
    .stat_idle      (stat_idle[6]),
    .actw_valid     (far_actw_valid[2]),
    .actw_addr      (far_actw_addr[2]),
    .actw_data      (far_actw_data[2]),
    .psum_valid     (psum_valid[6]),
    .psum_data      (psum_data[6]),
    .psum_credit    (far_psum_credit[2])
  );

  wfe_retime_stage u_far_stage7 (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .cmd_valid_in   (cmd_valid[7]),
    .cmd_addr_in    (cmd_addr[7]),
    .cmd_beats_in   (slice),
    .cmd_flush_in   (cmd_flush),
    .cmd_credit_out (cmd_credit_in[7]),
    .stat_up_out    (stat_up_in[7]),
    .stat_idle_out  (stat_idle_in[7]),
    .actw_valid_in  (actw_valid[7]),
    .actw_addr_in   (actw_addr),
    .actw_data_in   (actw_data),
    .psum_valid_out (psum_valid_in[7]),
    .psum_data_out  (psum_data_in[7]),
    .psum_credit_in (psum_credit[7]),
    .cmd_valid      (far_cmd_valid[3]),
    .cmd_addr       (far_cmd_addr[3]),
    .cmd_beats      (far_cmd_beats[3]),
    .cmd_flush      (far_cmd_flush[3]),
    .cmd_credit     (cmd_credit[7]),
    .stat_up        (stat_up[7]),
    .stat_idle      (stat_idle[7]),
    .actw_valid     (far_actw_valid[3]),
    .actw_addr      (far_actw_addr[3]),
    .actw_data      (far_actw_data[3]),
    .psum_valid     (psum_valid[7]),
    .psum_data      (psum_data[7]),
    .psum_credit    (far_psum_credit[3])
  );

  // NEAR PARTITION PATHS
  assign cmd_credit_in[3:0] = cmd_credit[3:0];
  assign stat_up_in[3:0]    = stat_up[3:0];
  assign stat_idle_in[3:0]  = stat_idle[3:0];
  assign psum_valid_in[3:0] = psum_valid[3:0];
  assign psum_data_in[3:0]  = psum_data[3:0];

  // PARTITIONS
  wfe_chan u_chan0 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[0]),
    .ch_rst_n    (ch_rst_n0),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .rsp_valid   (pc0_rsp_valid),
    .rsp_tag     (pc0_rsp_tag),
    .rsp_data    (pc0_rsp_data),
    .req_valid   (pc0_req_valid),
    .req_addr    (pc0_req_addr),
    .req_tag     (pc0_req_tag),
    .req_ready   (pc0_req_ready),
    .cmd_valid   (cmd_valid[0]),
    .cmd_addr    (cmd_addr[0]),
    .cmd_beats   (slice),
    .cmd_credit  (cmd_credit[0]),
    .cmd_flush   (cmd_flush),
    .actw_valid  (actw_valid[0]),
    .actw_addr   (actw_addr),
    .actw_data   (actw_data),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0]),
    .psum_credit (psum_credit[0]),
    .stat_up     (stat_up[0]),
    .stat_idle   (stat_idle[0])
  );

  wfe_chan u_chan1 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[1]),
    .ch_rst_n    (ch_rst_n1),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .rsp_valid   (pc1_rsp_valid),
    .rsp_tag     (pc1_rsp_tag),
    .rsp_data    (pc1_rsp_data),
    .req_valid   (pc1_req_valid),
    .req_addr    (pc1_req_addr),
    .req_tag     (pc1_req_tag),
    .req_ready   (pc1_req_ready),
    .cmd_valid   (cmd_valid[1]),
    .cmd_addr    (cmd_addr[1]),
    .cmd_beats   (slice),
    .cmd_credit  (cmd_credit[1]),
    .cmd_flush   (cmd_flush),
    .actw_valid  (actw_valid[1]),
    .actw_addr   (actw_addr),
    .actw_data   (actw_data),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1]),
    .psum_credit (psum_credit[1]),
    .stat_up     (stat_up[1]),
    .stat_idle   (stat_idle[1])
  );

  wfe_chan u_chan2 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[2]),
    .ch_rst_n    (ch_rst_n2),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .rsp_valid   (pc2_rsp_valid),
    .rsp_tag     (pc2_rsp_tag),
    .rsp_data    (pc2_rsp_data),
    .req_valid   (pc2_req_valid),
    .req_addr    (pc2_req_addr),
    .req_tag     (pc2_req_tag),
    .req_ready   (pc2_req_ready),
    .cmd_valid   (cmd_valid[2]),
    .cmd_addr    (cmd_addr[2]),
    .cmd_beats   (slice),
    .cmd_credit  (cmd_credit[2]),
    .cmd_flush   (cmd_flush),
    .actw_valid  (actw_valid[2]),
    .actw_addr   (actw_addr),
    .actw_data   (actw_data),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2]),
    .psum_credit (psum_credit[2]),
    .stat_up     (stat_up[2]),
    .stat_idle   (stat_idle[2])
  );

  wfe_chan u_chan3 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[3]),
    .ch_rst_n    (ch_rst_n3),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .rsp_valid   (pc3_rsp_valid),
    .rsp_tag     (pc3_rsp_tag),
    .rsp_data    (pc3_rsp_data),
    .req_valid   (pc3_req_valid),
    .req_addr    (pc3_req_addr),
    .req_tag     (pc3_req_tag),
    .req_ready   (pc3_req_ready),
    .cmd_valid   (cmd_valid[3]),
    .cmd_addr    (cmd_addr[3]),
    .cmd_beats   (slice),
    .cmd_credit  (cmd_credit[3]),
    .cmd_flush   (cmd_flush),
    .actw_valid  (actw_valid[3]),
    .actw_addr   (actw_addr),
    .actw_data   (actw_data),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3]),
    .psum_credit (psum_credit[3]),
    .stat_up     (stat_up[3]),
    .stat_idle   (stat_idle[3])
  );

  wfe_chan u_chan4 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[4]),
    .ch_rst_n    (ch_rst_n4),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .rsp_valid   (pc4_rsp_valid),
    .rsp_tag     (pc4_rsp_tag),
    .rsp_data    (pc4_rsp_data),
    .req_valid   (pc4_req_valid),
    .req_addr    (pc4_req_addr),
    .req_tag     (pc4_req_tag),
    .req_ready   (pc4_req_ready),
    .cmd_valid   (far_cmd_valid[0]),
    .cmd_addr    (far_cmd_addr[0]),
    .cmd_beats   (far_cmd_beats[0]),
    .cmd_credit  (cmd_credit[4]),
    .cmd_flush   (far_cmd_flush[0]),
    .actw_valid  (far_actw_valid[0]),
    .actw_addr   (far_actw_addr[0]),
    .actw_data   (far_actw_data[0]),
    .psum_valid  (psum_valid[4]),
    .psum_data   (psum_data[4]),
    .psum_credit (far_psum_credit[0]),
    .stat_up     (stat_up[4]),
    .stat_idle   (stat_idle[4])
  );

  wfe_chan u_chan5 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[5]),
    .ch_rst_n    (ch_rst_n5),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .rsp_valid   (pc5_rsp_valid),
    .rsp_tag     (pc5_rsp_tag),
    .rsp_data    (pc5_rsp_data),
    .req_valid   (pc5_req_valid),
    .req_addr    (pc5_req_addr),
    .req_tag     (pc5_req_tag),
    .req_ready   (pc5_req_ready),
    .cmd_valid   (far_cmd_valid[1]),
    .cmd_addr    (far_cmd_addr[1]),
    .cmd_beats   (far_cmd_beats[1]),
    .cmd_credit  (cmd_credit[5]),
    .cmd_flush   (far_cmd_flush[1]),
    .actw_valid  (far_actw_valid[1]),
    .actw_addr   (far_actw_addr[1]),
    .actw_data   (far_actw_data[1]),
    .psum_valid  (psum_valid[5]),
    .psum_data   (psum_data[5]),
    .psum_credit (far_psum_credit[1]),
    .stat_up     (stat_up[5]),
    .stat_idle   (stat_idle[5])
  );

  wfe_chan u_chan6 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[6]),
    .ch_rst_n    (ch_rst_n6),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .rsp_valid   (pc6_rsp_valid),
    .rsp_tag     (pc6_rsp_tag),
    .rsp_data    (pc6_rsp_data),
    .req_valid   (pc6_req_valid),
    .req_addr    (pc6_req_addr),
    .req_tag     (pc6_req_tag),
    .req_ready   (pc6_req_ready),
    .cmd_valid   (far_cmd_valid[2]),
    .cmd_addr    (far_cmd_addr[2]),
    .cmd_beats   (far_cmd_beats[2]),
    .cmd_credit  (cmd_credit[6]),
    .cmd_flush   (far_cmd_flush[2]),
    .actw_valid  (far_actw_valid[2]),
    .actw_addr   (far_actw_addr[2]),
    .actw_data   (far_actw_data[2]),
    .psum_valid  (psum_valid[6]),
    .psum_data   (psum_data[6]),
    .psum_credit (far_psum_credit[2]),
    .stat_up     (stat_up[6]),
    .stat_idle   (stat_idle[6])
  );

  wfe_chan u_chan7 (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .ch_clk      (channel_clock[7]),
    .ch_rst_n    (ch_rst_n7),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .rsp_valid   (pc7_rsp_valid),
    .rsp_tag     (pc7_rsp_tag),
    .rsp_data    (pc7_rsp_data),
    .req_valid   (pc7_req_valid),
    .req_addr    (pc7_req_addr),
    .req_tag     (pc7_req_tag),
    .req_ready   (pc7_req_ready),
    .cmd_valid   (far_cmd_valid[3]),
    .cmd_addr    (far_cmd_addr[3]),
    .cmd_beats   (far_cmd_beats[3]),
    .cmd_credit  (cmd_credit[7]),
    .cmd_flush   (far_cmd_flush[3]),
    .actw_valid  (far_actw_valid[3]),
    .actw_addr   (far_actw_addr[3]),
    .actw_data   (far_actw_data[3]),
    .psum_valid  (psum_valid[7]),
    .psum_data   (psum_data[7]),
    .psum_credit (far_psum_credit[3]),
    .stat_up     (stat_up[7]),
    .stat_idle   (stat_idle[7])
  );

endmodule
