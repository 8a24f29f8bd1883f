// Activation memory: holds the partition's K-slice of the activation vector.
module wfe_chan_activation (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         actw_valid,
  input  logic [5:0]   actw_addr,
  input  logic [255:0] actw_data,

  input  logic         activation_read,
  input  logic [5:0]   activation_address,

  output logic [255:0] activation_data
);

  // MACRO PIN REGISTERS
  // The port registers are the macro's pins. Writes come only in the load
  // phase, when no beat is read, and take the address if both meet.
  logic         ram_enable;
  logic         ram_write_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ram_enable <= 1'b0;
      ram_write_enable <= 1'b0;
    end else begin
      ram_enable <= actw_valid || activation_read;
      ram_write_enable <= actw_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ram_address <= actw_valid ? actw_addr : activation_address;
    ram_write_data <= actw_data;
  end

  wfe_activation_ram u_activation_ram (
    .clk          (core_clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (activation_data)
  );

  // LOAD PHASE CHECK
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(actw_valid && activation_read))
    else $error("activation write during a beat read");

endmodule
