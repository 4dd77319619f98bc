// -----------------------------------------------------------------------------
// clock_reset.sv
// Phase counter, forwarded clocks and reset synchronizers
// -----------------------------------------------------------------------------

module clock_reset (
  input  logic       clk_main,
  input  logic       rst_main_n,
  input  logic       clk_cfg,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       clk_ring,
  output logic       main_reset_n,
  output logic       ring_reset_n,
  output logic       main_running,
  output logic       ring_running,
  output logic [1:0] phase,
  output logic       adc_clock_enable,
  output logic       rd_clock_enable,
  output logic       lane_clk,
  output logic       rd_clk
);

  logic main_reset_sync_n;
  logic ring_reset_sync_n;
  logic lane_clk_flop;
  logic rd_clk_flop;

  // ---------------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------------

  // Scan shifts every chain on clk_main, so the ring network takes it in test mode
  clock_mux u_clock_mux_ring (
    .clock_0 (clk_cfg),
    .clock_1 (clk_main),
    .select  (test_mode),
    .clock   (clk_ring)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_main_reset (
    .clock    (clk_main),
    .reset_n  (rst_main_n),
    .data_in  (1'b1),
    .data_out (main_reset_sync_n)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_ring_reset (
    .clock    (clk_ring),
    .reset_n  (rst_cfg_n),
    .data_in  (1'b1),
    .data_out (ring_reset_sync_n)
  );

  // Test mode overrides after the last stage, so shifting through the
  // synchronizer flops never toggles a reset net
  assign main_reset_n = main_reset_sync_n | test_mode;
  assign ring_reset_n = ring_reset_sync_n | test_mode;

  // Reset state flops, the sources of each domain's reset status crossing
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      main_running <= 1'b0;
    end else begin
      main_running <= 1'b1;
    end
  end

  // The ring's flag samples its reset net and has no asynchronous clear, so it
  // changes only on clk_ring edges. The ring's state machines clear on it, and
  // a ring reset then never changes the next value of a word that the main
  // domain or a lane samples between two clk_ring edges.
  always_ff @(posedge clk_ring) begin
    ring_running <= ring_reset_n;
  end

  // ---------------------------------------------------------------------------
  // Phase counter and clock-gate enables
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Enable flops hold the value for the phase that follows
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      adc_clock_enable <= 1'b0;
      rd_clock_enable  <= 1'b0;
    end else begin
      adc_clock_enable <= (phase == 2'd2);
      rd_clock_enable  <= !phase[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded clocks
  // ---------------------------------------------------------------------------

  // These flops have no asynchronous clear: the reset clears them on the next
  // clk_main edge, so a high phase is never cut below one clk_main cycle.
  // lane_clk rises only from phase 3, so the first conversion after a reset
  // never gives a one-cycle high phase.
  always_ff @(posedge clk_main) begin
    lane_clk_flop <= main_running && ((phase == 2'd3) || ((phase == 2'd0) && lane_clk_flop));
    rd_clk_flop   <= main_running && phase[0];
  end

  assign lane_clk = lane_clk_flop && !test_mode;
  assign rd_clk   = rd_clk_flop && !test_mode;

endmodule
