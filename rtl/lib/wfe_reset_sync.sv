// Reset synchronizer with asynchronous assertion and synchronous release.
module wfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Shift mode holds every reset inactive
  assign rst_out_n = scan_mode ? 1'b1 : stage_second;

endmodule
