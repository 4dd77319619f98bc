// -----------------------------------------------------------------------------
// synchronizer.sv
// Two-flop synchronizer with asynchronous reset
// -----------------------------------------------------------------------------

module synchronizer #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
