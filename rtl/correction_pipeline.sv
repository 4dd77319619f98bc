// -----------------------------------------------------------------------------
// correction_pipeline.sv
// Gain, offset, time fold and bin of one quadrant
// -----------------------------------------------------------------------------

module correction_pipeline #(
  parameter int QUADRANT = 0
) (
  input  logic        clk_main,
  input  logic        main_reset_n,
  input  logic        test_mode,

  input  logic        event_valid,
  input  logic [3:0]  event_channel,
  input  logic [11:0] event_code,
  input  logic [7:0]  event_coarse,
  input  logic        event_page,

  output logic        gain_read_enable,
  output logic [8:0]  gain_read_address,
  input  logic [31:0] gain_read_data,

  input  logic [7:0]  laser_period_minus_one,
  input  logic [19:0] window_start,
  input  logic [3:0]  bin_shift,

  output logic        bin_valid,
  output logic        bin_page,
  output logic [8:0]  bin_index,
  output logic        pipeline_busy,
  output logic [15:0] out_of_window_count
);

  localparam logic [23:0] SEGMENT_FACTOR = 24'd2185;

  logic lookup_valid;
  logic gain_valid;
  logic product_valid;
  logic time_valid;
  logic fold_valid;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The gate stays open for one edge after the last stage holds an event, so
  // every valid bit is 0 when it closes.
  logic clk_pipeline;

  assign pipeline_busy = event_valid
                      || lookup_valid
                      || gain_valid
                      || product_valid
                      || time_valid
                      || fold_valid
                      || bin_valid;

  clock_gate u_clock_gate (
    .clock       (clk_main),
    .enable      (pipeline_busy),
    .test_enable (test_mode),
    .gated_clock (clk_pipeline)
  );

  // ---------------------------------------------------------------------------
  // Segment and gain address
  // ---------------------------------------------------------------------------

  // Segment is code / 240, exact for every kept code (0 to 3839). The gain
  // macro samples the address at the end of the serializer output cycle.
  logic [3:0] segment;

  assign segment           = 4'((24'(event_code) * SEGMENT_FACTOR) >> 19);
  assign gain_read_enable  = event_valid;
  assign gain_read_address = {1'(QUADRANT), event_channel, segment};

  // ---------------------------------------------------------------------------
  // Lookup stage: gain macro read in progress
  // ---------------------------------------------------------------------------

  logic [11:0] lookup_code;
  logic [7:0]  lookup_coarse;
  logic        lookup_page;

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= event_valid;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    lookup_code   <= event_code;
    lookup_coarse <= event_coarse;
    lookup_page   <= event_page;
  end

  // ---------------------------------------------------------------------------
  // Gain stage: gain word captured
  // ---------------------------------------------------------------------------

  logic [15:0] gain_value;
  logic [15:0] gain_offset;
  logic [11:0] gain_code;
  logic [7:0]  gain_coarse;
  logic        gain_page;

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    gain_value  <= gain_read_data[31:16];
    gain_offset <= gain_read_data[15:0];
    gain_code   <= lookup_code;
    gain_coarse <= lookup_coarse;
    gain_page   <= lookup_page;
  end

  // ---------------------------------------------------------------------------
  // Product stage: two 16 x 6 partial products
  // ---------------------------------------------------------------------------

  logic [21:0] product_low;
  logic [21:0] product_high;
  logic [15:0] product_offset;
  logic [7:0]  product_coarse;
  logic        product_page;

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    product_low    <= gain_value * gain_code[5:0];
    product_high   <= gain_value * gain_code[11:6];
    product_offset <= gain_offset;
    product_coarse <= gain_coarse;
    product_page   <= gain_page;
  end

  // ---------------------------------------------------------------------------
  // Time stage: T = coarse * 4096 + ((code * gain) >> 15) + offset
  // ---------------------------------------------------------------------------

  // The offset and coarse time enter the sum above bit 15, so one arithmetic
  // shift of the whole sum gives the floor of the product plus both terms.
  logic [36:0] time_sum;
  logic [21:0] time_value;
  logic        time_page;

  assign time_sum = 37'(product_low)
                  + (37'(product_high) << 6)
                  + {{6{product_offset[15]}}, product_offset, 15'b0}
                  + {2'b0, product_coarse, 27'b0};

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    time_value <= 22'(time_sum >> 15);
    time_page  <= product_page;
  end

  // ---------------------------------------------------------------------------
  // Fold stage: one fold into the laser period
  // ---------------------------------------------------------------------------

  // The period is a whole number of cycles, so the fold only touches the
  // coarse part (bits 21:12) of the time.
  logic signed [10:0] time_cycles;
  logic signed [10:0] period_cycles;
  logic signed [10:0] raised_cycles;
  logic signed [10:0] lowered_cycles;
  logic signed [10:0] folded_cycles;
  logic               folded_in_period;
  logic [19:0]        fold_time;
  logic               fold_in_period;
  logic               fold_page;

  assign time_cycles    = 11'(signed'(time_value[21:12]));
  assign period_cycles  = signed'({3'b000, laser_period_minus_one}) + 11'sd1;
  assign raised_cycles  = time_cycles + period_cycles;
  assign lowered_cycles = time_cycles - period_cycles;

  always_comb begin
    if (time_cycles < 0) begin
      folded_cycles = raised_cycles;
    end else if (time_cycles >= period_cycles) begin
      folded_cycles = lowered_cycles;
    end else begin
      folded_cycles = time_cycles;
    end
  end

  assign folded_in_period = (folded_cycles >= 0) && (folded_cycles < period_cycles);

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= time_valid;
    end
  end

  always_ff @(posedge clk_pipeline) begin
    fold_time      <= {folded_cycles[7:0], time_value[11:0]};
    fold_in_period <= folded_in_period;
    fold_page      <= time_page;
  end

  // ---------------------------------------------------------------------------
  // Bin stage: window and bin range
  // ---------------------------------------------------------------------------

  logic [20:0] window_offset;
  logic [19:0] shifted_offset;
  logic        in_window;

  assign window_offset  = {1'b0, fold_time} - {1'b0, window_start};
  assign shifted_offset = window_offset[19:0] >> bin_shift;
  assign in_window      = fold_in_period && !window_offset[20] && (shifted_offset[19:9] == '0);

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      bin_valid <= 1'b0;
      bin_page  <= 1'b0;
      bin_index <= '0;
    end else begin
      bin_valid <= fold_valid && in_window;
      bin_page  <= fold_page;
      bin_index <= shifted_offset[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Out-of-window counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_pipeline or negedge main_reset_n) begin
    if (!main_reset_n) begin
      out_of_window_count <= '0;
    end else if (fold_valid && !in_window && !(&out_of_window_count)) begin
      out_of_window_count <= out_of_window_count + 16'd1;
    end
  end

endmodule
