// -----------------------------------------------------------------------------
// frame_control.sv
// Coarse counter, page swap and acquisition state
// -----------------------------------------------------------------------------

module frame_control (
  input  logic        clk_main,
  input  logic        main_reset_n,
  input  logic        sync,
  input  logic [1:0]  phase,
  input  logic        acquire_enable,
  input  logic [7:0]  laser_period_minus_one,
  input  logic        clear_busy,
  input  logic        drain_busy,
  input  logic        drain_done,

  output logic        load_enable,
  output logic        acquisition_active,
  output logic [31:0] conversion_coarse,
  output logic [3:0]  conversion_page,

  output logic        drain_start,
  output logic        drain_page,
  output logic        drain_status,
  output logic [15:0] frame_number,
  output logic [15:0] skipped_syncs,
  output logic [15:0] skipped_syncs_total
);

  // The serializers load at the end of phase 0 of the period whose first edge
  // sampled the lanes. That conversion was made in the period that began 12
  // cycles earlier, whose phase p cycle sits 11 - p entries back.
  localparam int HISTORY_DEPTH = 12;
  localparam int DRAIN_DELAY   = 32;

  // ---------------------------------------------------------------------------
  // Sync capture
  // ---------------------------------------------------------------------------

  logic sync_sample;
  logic sync_previous;
  logic sync_event;

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      sync_sample   <= 1'b0;
      sync_previous <= 1'b0;
    end else begin
      sync_sample   <= sync;
      sync_previous <= sync_sample;
    end
  end

  assign sync_event = sync_sample && !sync_previous;

  // ---------------------------------------------------------------------------
  // Acquisition state
  // ---------------------------------------------------------------------------

  assign load_enable = (phase == 2'd0);

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      acquisition_active <= 1'b0;
    end else if (phase == 2'd3) begin
      acquisition_active <= acquire_enable && !clear_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Swap decision
  // ---------------------------------------------------------------------------

  logic [5:0] drain_delay;
  logic       drain_in_progress;
  logic       sync_accepted;
  logic       sync_skipped;

  assign drain_in_progress = (drain_delay != '0) || drain_start || drain_busy;
  assign sync_accepted     = sync_event && acquisition_active && !drain_in_progress;
  assign sync_skipped      = sync_event && acquisition_active && drain_in_progress;

  // ---------------------------------------------------------------------------
  // Coarse counter and page
  // ---------------------------------------------------------------------------

  logic [7:0] coarse;
  logic       page;

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      coarse <= '0;
    end else if (sync_event || (coarse >= laser_period_minus_one)) begin
      coarse <= '0;
    end else begin
      coarse <= coarse + 8'd1;
    end
  end

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      page <= 1'b0;
    end else if (sync_accepted) begin
      page <= !page;
    end
  end

  assign drain_page = !page;

  // ---------------------------------------------------------------------------
  // Coarse and page history
  // ---------------------------------------------------------------------------

  logic [7:0] coarse_history [HISTORY_DEPTH];
  logic       page_history   [HISTORY_DEPTH];

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        coarse_history[i] <= '0;
        page_history[i]   <= 1'b0;
      end
    end else begin
      coarse_history[0] <= coarse;
      page_history[0]   <= page;
      for (int i = 1; i < HISTORY_DEPTH; i++) begin
        coarse_history[i] <= coarse_history[i-1];
        page_history[i]   <= page_history[i-1];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign conversion_coarse[8*p +: 8] = coarse_history[HISTORY_DEPTH-1-p];
    assign conversion_page[p]          = page_history[HISTORY_DEPTH-1-p];
  end

  // ---------------------------------------------------------------------------
  // Drain start
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      drain_delay <= '0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= (drain_delay == 6'd1);
      if (sync_accepted) begin
        drain_delay <= 6'(DRAIN_DELAY);
      end else if (drain_delay != '0) begin
        drain_delay <= drain_delay - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain status
  // ---------------------------------------------------------------------------

  // Registered for the ring's STATUS synchronizer: 1 from the swap until the
  // edge at which the drain clears its busy flag, as drain_in_progress is
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      drain_status <= 1'b0;
    end else begin
      drain_status <= sync_accepted
                   || (drain_delay != '0)
                   || drain_start
                   || (drain_busy && !drain_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and skipped-sync counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      frame_number <= '0;
    end else if (sync_accepted && !(&frame_number)) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  // The drain takes the header count in its start cycle, and a skip in that
  // same cycle opens the next interval.
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      skipped_syncs <= '0;
    end else if (drain_start) begin
      skipped_syncs <= 16'(sync_skipped);
    end else if (sync_skipped && !(&skipped_syncs)) begin
      skipped_syncs <= skipped_syncs + 16'd1;
    end
  end

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      skipped_syncs_total <= '0;
    end else if (sync_skipped && !(&skipped_syncs_total)) begin
      skipped_syncs_total <= skipped_syncs_total + 16'd1;
    end
  end

endmodule
