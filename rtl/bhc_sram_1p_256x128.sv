// Single-port 256x128 SRAM built from two fakeram_256x64 halves
// The halves stand upright in the 72 um die, where a turned fakeram_256x128
// would leave its M4 pins under its own blockage with no router access.
module bhc_sram_1p_256x128 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write_enable,
  input  logic [7:0]    address,
  input  logic [127:0]  write_data,
  output logic [127:0]  read_data
);

  fakeram_256x64 low_half (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data[63:0]),
    .rd_out (read_data[63:0])
  );

  fakeram_256x64 high_half (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data[127:64]),
    .rd_out (read_data[127:64])
  );

endmodule
