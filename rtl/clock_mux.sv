// -----------------------------------------------------------------------------
// clock_mux.sv
// Two-input clock multiplexer cell
// -----------------------------------------------------------------------------

module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clock_0),
    .A1 (clock_1),
    .S  (select),
    .X  (clock)
  );

endmodule
