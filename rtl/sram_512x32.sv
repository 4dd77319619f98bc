// -----------------------------------------------------------------------------
// sram_512x32.sv
// Wrapper of the 512x32 dual-port SRAM macro
// -----------------------------------------------------------------------------

module sram_512x32 (
  input  logic        clock,
  input  logic        enable_0,
  input  logic        write_0,
  input  logic [3:0]  mask_0,
  input  logic [8:0]  address_0,
  input  logic [31:0] write_data_0,
  output logic [31:0] read_data_0,
  input  logic        enable_1,
  input  logic [8:0]  address_1,
  output logic [31:0] read_data_1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (!enable_0),
    .web0   (!write_0),
    .wmask0 (mask_0),
    .addr0  (address_0),
    .din0   (write_data_0),
    .dout0  (read_data_0),
    .clk1   (clock),
    .csb1   (!enable_1),
    .addr1  (address_1),
    .dout1  (read_data_1)
  );

endmodule
