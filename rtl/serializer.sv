// -----------------------------------------------------------------------------
// serializer.sv
// Four lanes to one event a cycle
// -----------------------------------------------------------------------------

module serializer (
  input  logic        clk_main,
  input  logic        main_reset_n,
  input  logic        load_enable,
  input  logic        acquisition_active,
  input  logic [31:0] conversion_coarse,
  input  logic [3:0]  conversion_page,

  input  logic [3:0]  slot_valid,
  input  logic [7:0]  slot_channel,
  input  logic [7:0]  slot_phase,
  input  logic [47:0] slot_code,

  output logic        event_valid,
  output logic [3:0]  event_channel,
  output logic [11:0] event_code,
  output logic [7:0]  event_coarse,
  output logic        event_page
);

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  // The lane slots are clk_adc flops, and this register takes them on the
  // clk_main edge that ends phase 0, one clk_main cycle after they changed.
  logic [3:0]  held_valid;
  logic [1:0]  held_channel [4];
  logic [11:0] held_code    [4];
  logic [7:0]  held_coarse  [4];
  logic        held_page    [4];

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic [1:0] lane_phase;

    assign lane_phase = slot_phase[2*j +: 2];

    always_ff @(posedge clk_main or negedge main_reset_n) begin
      if (!main_reset_n) begin
        held_valid[j] <= 1'b0;
      end else if (load_enable) begin
        held_valid[j] <= slot_valid[j] && acquisition_active;
      end
    end

    always_ff @(posedge clk_main) begin
      if (load_enable) begin
        held_channel[j] <= slot_channel[2*j +: 2];
        held_code[j]    <= slot_code[12*j +: 12];
        held_coarse[j]  <= conversion_coarse[8*lane_phase +: 8];
        held_page[j]    <= conversion_page[lane_phase];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot select
  // ---------------------------------------------------------------------------

  logic [1:0] slot_index;

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      slot_index <= '0;
    end else if (load_enable) begin
      slot_index <= '0;
    end else begin
      slot_index <= slot_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= held_valid[slot_index];
    end
  end

  always_ff @(posedge clk_main) begin
    event_channel <= {slot_index, held_channel[slot_index]};
    event_code    <= held_code[slot_index];
    event_coarse  <= held_coarse[slot_index];
    event_page    <= held_page[slot_index];
  end

endmodule
