// -----------------------------------------------------------------------------
// lane.sv
// TAC-ADC lane with dither, correction and rate counters
// -----------------------------------------------------------------------------

module lane #(
  parameter int LANE               = 0,
  parameter int RATE_COUNTER_WIDTH = 16
) (
  input  logic                            clk_main,
  input  logic                            adc_clock_enable,
  input  logic                            test_mode,
  input  logic                            main_reset_n,

  input  logic                            lane_valid,
  input  logic [1:0]                      lane_channel,
  input  logic [1:0]                      lane_phase,
  input  logic [11:0]                     lane_code,
  output logic [7:0]                      lane_dither,

  output logic                            slot_valid,
  output logic [1:0]                      slot_channel,
  output logic [1:0]                      slot_phase,
  output logic [11:0]                     slot_code,

  input  logic [3:0]                      channel_enable,
  input  logic [47:0]                     channel_low_limit,
  input  logic                            channel_busy,
  input  logic                            config_update,
  input  logic                            snap_request,
  input  logic                            snap_take,
  output logic                            snap_acknowledge,
  output logic [4*RATE_COUNTER_WIDTH-1:0] snapshot_value
);

  localparam logic [15:0] SEED       = 16'hACE1 ^ 16'(LANE * 16'h1357);
  localparam logic [11:0] CODE_LIMIT = 12'd3839;

  // ---------------------------------------------------------------------------
  // Conversion clock
  // ---------------------------------------------------------------------------

  logic clk_adc;

  clock_gate u_clock_gate (
    .clock       (clk_main),
    .enable      (adc_clock_enable),
    .test_enable (test_mode),
    .gated_clock (clk_adc)
  );

  // ---------------------------------------------------------------------------
  // Dither source and history
  // ---------------------------------------------------------------------------

  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [7:0]  dither;
  logic [7:0]  dither_history_1;
  logic [7:0]  dither_history_2;
  logic [1:0]  warmup_count;
  logic        history_valid;

  assign lfsr_next     = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
  assign history_valid = (warmup_count == 2'd3);

  always_ff @(posedge clk_adc or negedge main_reset_n) begin
    if (!main_reset_n) begin
      lfsr             <= SEED;
      dither           <= '0;
      dither_history_1 <= '0;
      dither_history_2 <= '0;
      warmup_count     <= '0;
    end else begin
      lfsr             <= lfsr_next;
      dither           <= lfsr_next[15:8];
      dither_history_1 <= dither;
      dither_history_2 <= dither_history_1;
      if (!history_valid) begin
        warmup_count <= warmup_count + 2'd1;
      end
    end
  end

  assign lane_dither = dither;

  // ---------------------------------------------------------------------------
  // Channel configuration shadows
  // ---------------------------------------------------------------------------

  logic        channel_busy_synced;
  logic        config_update_synced;
  logic        config_update_seen;
  logic        config_toggled;
  logic        config_pending;
  logic        config_load;
  logic        config_taken;
  logic [3:0]  shadow_enable;
  logic [47:0] shadow_low_limit;

  // On clk_main, so the flag is seen two to three clk_main cycles after it
  // rises, well inside the clk_ring period by which it leads a change
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_sync_channel_busy (
    .clock    (clk_main),
    .reset_n  (main_reset_n),
    .data_in  (channel_busy),
    .data_out (channel_busy_synced)
  );

  synchronizer u_sync_config_update (
    .clock    (clk_adc),
    .reset_n  (main_reset_n),
    .data_in  (config_update),
    .data_out (config_update_synced)
  );

  assign config_toggled = (config_update_synced != config_update_seen);
  assign config_load    = (config_pending || config_toggled) && !channel_busy_synced;

  // A load is pending from the main reset and from each toggle, and is made
  // at the first clk_adc edge at which the node's words are not about to
  // change. Without a change under way that is the first edge after a main
  // reset, three conversions before the first one that can be kept.
  always_ff @(posedge clk_adc or negedge main_reset_n) begin
    if (!main_reset_n) begin
      config_update_seen <= 1'b0;
      config_pending     <= 1'b1;
      config_taken       <= 1'b0;
      shadow_enable      <= 4'b1111;
      shadow_low_limit   <= '0;
    end else begin
      config_update_seen <= config_update_synced;
      config_pending     <= (config_pending || config_toggled) && !config_load;
      if (config_load) begin
        config_taken     <= 1'b1;
        shadow_enable    <= channel_enable;
        shadow_low_limit <= channel_low_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code correction
  // ---------------------------------------------------------------------------

  // The code sampled at this edge belongs to the conversion of three periods
  // ago, whose dither is in the second history register until the edge. The
  // correction sits ahead of the capture register, where the lane input budget
  // leaves room, so the slot outputs leave from flops.
  logic [12:0] corrected;
  logic [11:0] low_limit;
  logic        in_range;
  logic        kept;

  assign corrected = {1'b0, lane_code} - {5'b0, dither_history_2};
  assign low_limit = shadow_low_limit[12*lane_channel +: 12];
  assign in_range  = !corrected[12] && (corrected[11:0] <= CODE_LIMIT);

  assign kept = lane_valid
              && history_valid
              && config_taken
              && in_range
              && shadow_enable[lane_channel]
              && (corrected[11:0] >= low_limit);

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_adc or negedge main_reset_n) begin
    if (!main_reset_n) begin
      slot_valid   <= 1'b0;
      slot_channel <= '0;
      slot_phase   <= '0;
      slot_code    <= '0;
    end else begin
      slot_valid   <= kept;
      slot_channel <= lane_channel;
      slot_phase   <= lane_phase;
      slot_code    <= corrected[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------

  logic snap_request_synced;
  logic snap_armed;
  logic snap_start;
  logic snapshot_load;
  logic snapshot_clear;

  // The request synchronizer resets to 1, so only a low level that came
  // through it from the node can arm the handshake after a main reset.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_sync_snap_request (
    .clock    (clk_adc),
    .reset_n  (main_reset_n),
    .data_in  (snap_request),
    .data_out (snap_request_synced)
  );

  assign snap_start     = snap_armed && snap_request_synced && !snap_acknowledge;
  assign snapshot_load  = snap_start && snap_take;
  assign snapshot_clear = !snap_armed && !snap_request_synced;

  // A request that is already high when the main reset ends belongs to an
  // access that the node abandons, so it is ignored until it has been seen low.
  always_ff @(posedge clk_adc or negedge main_reset_n) begin
    if (!main_reset_n) begin
      snap_armed <= 1'b0;
    end else if (!snap_request_synced) begin
      snap_armed <= 1'b1;
    end
  end

  // The acknowledge has no asynchronous reset, so a main reset in mid-handshake
  // cannot drop it while the node still reads the snapshot.
  always_ff @(posedge clk_adc) begin
    if (!snap_request_synced) begin
      snap_acknowledge <= 1'b0;
    end else if (snap_start) begin
      snap_acknowledge <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rate counters and snapshots
  // ---------------------------------------------------------------------------

  // The snapshots are cleared on the edge that arms the handshake after a main
  // reset, while no request is high, and are never touched by a reset net.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [RATE_COUNTER_WIDTH-1:0] rate_count;
    logic [RATE_COUNTER_WIDTH-1:0] snapshot;
    logic                          count_event;

    assign count_event = kept && (lane_channel == c);

    always_ff @(posedge clk_adc or negedge main_reset_n) begin
      if (!main_reset_n) begin
        rate_count <= '0;
      end else if (snapshot_load) begin
        rate_count <= RATE_COUNTER_WIDTH'(count_event);
      end else if (count_event && !(&rate_count)) begin
        rate_count <= rate_count + 1'b1;
      end
    end

    always_ff @(posedge clk_adc) begin
      if (snapshot_clear) begin
        snapshot <= '0;
      end else if (snapshot_load) begin
        snapshot <= rate_count;
      end
    end

    assign snapshot_value[RATE_COUNTER_WIDTH*c +: RATE_COUNTER_WIDTH] = snapshot;
  end

endmodule
