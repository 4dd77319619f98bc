// -----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Behavioral model of the 512x32 dual-port SRAM
// -----------------------------------------------------------------------------

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        select_0;
  logic        write_0;
  logic [3:0]  mask_0;
  logic [8:0]  address_0;
  logic [31:0] data_0;
  logic        select_1;
  logic [8:0]  address_1;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk0) begin
    select_0  <= !csb0;
    write_0   <= !web0;
    mask_0    <= wmask0;
    address_0 <= addr0;
    data_0    <= din0;
  end

  always_ff @(posedge clk1) begin
    select_1  <= !csb1;
    address_1 <= addr1;
  end

  // ---------------------------------------------------------------------------
  // Array access at the falling edge
  // ---------------------------------------------------------------------------

  // Port 0 write by byte mask, or read
  always_ff @(negedge clk0) begin
    if (select_0 && write_0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask_0[b]) begin
          memory[address_0][8*b +: 8] <= data_0[8*b +: 8];
        end
      end
    end
    if (select_0 && !write_0) begin
      dout0 <= memory[address_0];
    end
  end

  // Port 1 read. The macro gives no defined word when port 0 writes the same
  // address on the same edge, so the model returns unknown bits there.
  always_ff @(negedge clk1) begin
    if (select_1) begin
      if (select_0 && write_0 && (address_0 == address_1)) begin
        dout1 <= 'x;
      end else begin
        dout1 <= memory[address_1];
      end
    end
  end

endmodule
