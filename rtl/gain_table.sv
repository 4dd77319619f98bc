// -----------------------------------------------------------------------------
// gain_table.sv
// Gain macro shared by two pipelines and the ring
// -----------------------------------------------------------------------------

module gain_table (
  input  logic        clk_main,
  input  logic        main_reset_n,

  input  logic        read_enable_0,
  input  logic [8:0]  read_address_0,
  output logic [31:0] read_data_0,

  input  logic        read_enable_1,
  input  logic [8:0]  read_address_1,
  output logic [31:0] read_data_1,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic        ring_half,
  input  logic [15:0] ring_data,
  output logic        ring_done,
  output logic [15:0] ring_read_data
);

  // ---------------------------------------------------------------------------
  // Port 0 select
  // ---------------------------------------------------------------------------

  // Ring accesses are issued only while acquisition is off and the pipelines
  // are empty, so the ring takes port 0 without arbitration.
  logic        port_enable_0;
  logic        port_write_0;
  logic [3:0]  port_mask_0;
  logic [8:0]  port_address_0;
  logic [31:0] port_write_data_0;

  assign port_enable_0     = ring_request || read_enable_0;
  assign port_write_0      = ring_request && ring_write;
  assign port_mask_0       = ring_half ? 4'b1100 : 4'b0011;
  assign port_address_0    = ring_request ? ring_address : read_address_0;
  assign port_write_data_0 = {ring_data, ring_data};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  sram_512x32 u_sram (
    .clock        (clk_main),
    .enable_0     (port_enable_0),
    .write_0      (port_write_0),
    .mask_0       (port_mask_0),
    .address_0    (port_address_0),
    .write_data_0 (port_write_data_0),
    .read_data_0  (read_data_0),
    .enable_1     (read_enable_1),
    .address_1    (read_address_1),
    .read_data_1  (read_data_1)
  );

  // ---------------------------------------------------------------------------
  // Ring reply
  // ---------------------------------------------------------------------------

  // The macro takes the access at the end of the request cycle and gives read
  // data after the next falling edge, which is captured one edge later.
  logic access_pending;
  logic access_write;
  logic access_half;

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      access_pending <= 1'b0;
      ring_done      <= 1'b0;
    end else begin
      access_pending <= ring_request;
      ring_done      <= access_pending;
    end
  end

  always_ff @(posedge clk_main) begin
    if (ring_request) begin
      access_write <= ring_write;
      access_half  <= ring_half;
    end
  end

  always_ff @(posedge clk_main) begin
    if (access_pending && !access_write) begin
      ring_read_data <= access_half ? read_data_0[31:16] : read_data_0[15:0];
    end
  end

endmodule
