// -----------------------------------------------------------------------------
// tcspc_backend.sv
// TCSPC digital back end top level
// -----------------------------------------------------------------------------

module tcspc_backend #(
  parameter int RATE_COUNTER_WIDTH = 12
) (
  // West edge
  input  logic         clk_main,
  input  logic         rst_main_n,
  input  logic         sync,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // South edge
  input  logic [15:0]  lane_valid,
  input  logic [31:0]  lane_channel,
  input  logic [31:0]  lane_phase,
  input  logic [191:0] lane_code,
  output logic [127:0] lane_dither,
  output logic         lane_clk,

  // East edge
  output logic [31:0]  rd_data,
  output logic         rd_valid,
  output logic         rd_last,
  input  logic         rd_ready,
  output logic         rd_clk,

  // North edge
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_frame,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_frame
);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The flow inserts the chains and rewires these ports
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_ring;
  logic       main_reset_n;
  logic       ring_reset_n;
  logic       main_running;
  logic       ring_running;
  logic [1:0] phase;
  logic       adc_clock_enable;
  logic       rd_clock_enable;

  clock_reset u_clock_reset (
    .clk_main         (clk_main),
    .rst_main_n       (rst_main_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .test_mode        (test_mode),
    .clk_ring         (clk_ring),
    .main_reset_n     (main_reset_n),
    .ring_reset_n     (ring_reset_n),
    .main_running     (main_running),
    .ring_running     (ring_running),
    .phase            (phase),
    .adc_clock_enable (adc_clock_enable),
    .rd_clock_enable  (rd_clock_enable),
    .lane_clk         (lane_clk),
    .rd_clk           (rd_clk)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic [15:0] chain_data  [17];
  logic        chain_frame [17];
  logic        main_in_reset;
  logic        config_update;
  logic        clear_busy;
  logic        clear_busy_status;
  logic [3:0]  bank_clear_busy;
  logic        acquisition_active;
  logic        drain_status;

  logic        ring_acquire_enable;
  logic [7:0]  ring_laser_period_minus_one;
  logic [19:0] ring_window_start;
  logic [3:0]  ring_bin_shift;

  logic        main_request;
  logic        main_request_write;
  logic        main_request_gain;
  logic [10:0] main_request_address;
  logic [15:0] main_request_data;
  logic        main_acknowledge;
  logic [15:0] main_reply_data;
  logic [1:0]  main_reply_status;

  assign clear_busy = |bank_clear_busy;

  register_ring u_register_ring (
    .clk_ring               (clk_ring),
    .ring_reset_n           (ring_reset_n),
    .ring_running           (ring_running),
    .cfg_in_data            (cfg_in_data),
    .cfg_in_frame           (cfg_in_frame),
    .cfg_out_data           (cfg_out_data),
    .cfg_out_frame          (cfg_out_frame),
    .chain_out_data         (chain_data[0]),
    .chain_out_frame        (chain_frame[0]),
    .chain_in_data          (chain_data[16]),
    .chain_in_frame         (chain_frame[16]),
    .main_running           (main_running),
    .main_in_reset          (main_in_reset),
    .clear_busy             (clear_busy_status),
    .acquisition_active     (acquisition_active),
    .drain_busy             (drain_status),
    .acquire_enable         (ring_acquire_enable),
    .laser_period_minus_one (ring_laser_period_minus_one),
    .window_start           (ring_window_start),
    .bin_shift              (ring_bin_shift),
    .config_update          (config_update),
    .main_request           (main_request),
    .main_request_write     (main_request_write),
    .main_request_gain      (main_request_gain),
    .main_request_address   (main_request_address),
    .main_request_data      (main_request_data),
    .main_acknowledge       (main_acknowledge),
    .main_reply_data        (main_reply_data),
    .main_reply_status      (main_reply_status)
  );

  // ---------------------------------------------------------------------------
  // Ring bridge
  // ---------------------------------------------------------------------------

  logic        acquire_enable;
  logic [7:0]  laser_period_minus_one;
  logic [19:0] window_start;
  logic [3:0]  bin_shift;
  logic [3:0]  pipeline_busy;
  logic [15:0] frame_number;
  logic [15:0] skipped_syncs;
  logic [15:0] skipped_syncs_total;
  logic [63:0] out_of_window_count;

  logic [1:0]  gain_request;
  logic        gain_write;
  logic [8:0]  gain_address;
  logic        gain_half;
  logic [15:0] gain_data;
  logic [1:0]  gain_done;
  logic [15:0] gain_read_data_0;
  logic [15:0] gain_read_data_1;

  ring_bridge u_ring_bridge (
    .clk_main                    (clk_main),
    .main_reset_n                (main_reset_n),
    .main_running                (main_running),
    .ring_running                (ring_running),
    .ring_acquire_enable         (ring_acquire_enable),
    .ring_laser_period_minus_one (ring_laser_period_minus_one),
    .ring_window_start           (ring_window_start),
    .ring_bin_shift              (ring_bin_shift),
    .config_update               (config_update),
    .acquire_enable              (acquire_enable),
    .laser_period_minus_one      (laser_period_minus_one),
    .window_start                (window_start),
    .bin_shift                   (bin_shift),
    .main_request                (main_request),
    .main_request_write          (main_request_write),
    .main_request_gain           (main_request_gain),
    .main_request_address        (main_request_address),
    .main_request_data           (main_request_data),
    .main_acknowledge            (main_acknowledge),
    .main_reply_data             (main_reply_data),
    .main_reply_status           (main_reply_status),
    .bank_clear_busy             (bank_clear_busy),
    .clear_busy_status           (clear_busy_status),
    .acquisition_active          (acquisition_active),
    .pipeline_busy               (pipeline_busy),
    .skipped_syncs_total         (skipped_syncs_total),
    .frame_number                (frame_number),
    .out_of_window_count         (out_of_window_count),
    .gain_request                (gain_request),
    .gain_write                  (gain_write),
    .gain_address                (gain_address),
    .gain_half                   (gain_half),
    .gain_data                   (gain_data),
    .gain_done                   (gain_done),
    .gain_read_data_0            (gain_read_data_0),
    .gain_read_data_1            (gain_read_data_1)
  );

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic        load_enable;
  logic [31:0] conversion_coarse;
  logic [3:0]  conversion_page;
  logic        drain_start;
  logic        drain_page;
  logic        drain_busy;
  logic        drain_done;

  frame_control u_frame_control (
    .clk_main               (clk_main),
    .main_reset_n           (main_reset_n),
    .sync                   (sync),
    .phase                  (phase),
    .acquire_enable         (acquire_enable),
    .laser_period_minus_one (laser_period_minus_one),
    .clear_busy             (clear_busy),
    .drain_busy             (drain_busy),
    .drain_done             (drain_done),
    .load_enable            (load_enable),
    .acquisition_active     (acquisition_active),
    .conversion_coarse      (conversion_coarse),
    .conversion_page        (conversion_page),
    .drain_start            (drain_start),
    .drain_page             (drain_page),
    .drain_status           (drain_status),
    .frame_number           (frame_number),
    .skipped_syncs          (skipped_syncs),
    .skipped_syncs_total    (skipped_syncs_total)
  );

  // ---------------------------------------------------------------------------
  // Lanes and their ring nodes
  // ---------------------------------------------------------------------------

  logic [15:0] slot_valid;
  logic [31:0] slot_channel;
  logic [31:0] slot_phase;
  logic [191:0] slot_code;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic [3:0]                      channel_enable;
    logic [47:0]                     channel_low_limit;
    logic                            channel_busy;
    logic                            snap_request;
    logic                            snap_take;
    logic                            snap_acknowledge;
    logic [4*RATE_COUNTER_WIDTH-1:0] snapshot_value;

    lane #(
      .LANE               (i),
      .RATE_COUNTER_WIDTH (RATE_COUNTER_WIDTH)
    ) u_lane (
      .clk_main          (clk_main),
      .adc_clock_enable  (adc_clock_enable),
      .test_mode         (test_mode),
      .main_reset_n      (main_reset_n),
      .lane_valid        (lane_valid[i]),
      .lane_channel      (lane_channel[2*i +: 2]),
      .lane_phase        (lane_phase[2*i +: 2]),
      .lane_code         (lane_code[12*i +: 12]),
      .lane_dither       (lane_dither[8*i +: 8]),
      .slot_valid        (slot_valid[i]),
      .slot_channel      (slot_channel[2*i +: 2]),
      .slot_phase        (slot_phase[2*i +: 2]),
      .slot_code         (slot_code[12*i +: 12]),
      .channel_enable    (channel_enable),
      .channel_low_limit (channel_low_limit),
      .channel_busy      (channel_busy),
      .config_update     (config_update),
      .snap_request      (snap_request),
      .snap_take         (snap_take),
      .snap_acknowledge  (snap_acknowledge),
      .snapshot_value    (snapshot_value)
    );

    ring_node #(
      .LANE               (i),
      .RATE_COUNTER_WIDTH (RATE_COUNTER_WIDTH)
    ) u_node (
      .clk_ring          (clk_ring),
      .ring_running      (ring_running),
      .in_data           (chain_data[i]),
      .in_frame          (chain_frame[i]),
      .out_data          (chain_data[i+1]),
      .out_frame         (chain_frame[i+1]),
      .main_in_reset     (main_in_reset),
      .channel_enable    (channel_enable),
      .channel_low_limit (channel_low_limit),
      .channel_busy      (channel_busy),
      .snap_request      (snap_request),
      .snap_take         (snap_take),
      .snap_acknowledge  (snap_acknowledge),
      .snapshot_value    (snapshot_value)
    );
  end

  // ---------------------------------------------------------------------------
  // Quadrant groups
  // ---------------------------------------------------------------------------

  logic [3:0]   gain_read_enable;
  logic [35:0]  gain_read_address;
  logic [127:0] gain_read_data;
  logic [3:0]   bank_read;
  logic         bank_page;
  logic [8:0]   bank_address;
  logic [127:0] bank_data;

  for (genvar q = 0; q < 4; q++) begin : g_group
    logic        event_valid;
    logic [3:0]  event_channel;
    logic [11:0] event_code;
    logic [7:0]  event_coarse;
    logic        event_page;
    logic        bin_valid;
    logic        bin_page;
    logic [8:0]  bin_index;

    serializer u_serializer (
      .clk_main           (clk_main),
      .main_reset_n       (main_reset_n),
      .load_enable        (load_enable),
      .acquisition_active (acquisition_active),
      .conversion_coarse  (conversion_coarse),
      .conversion_page    (conversion_page),
      .slot_valid         (slot_valid[4*q +: 4]),
      .slot_channel       (slot_channel[8*q +: 8]),
      .slot_phase         (slot_phase[8*q +: 8]),
      .slot_code          (slot_code[48*q +: 48]),
      .event_valid        (event_valid),
      .event_channel      (event_channel),
      .event_code         (event_code),
      .event_coarse       (event_coarse),
      .event_page         (event_page)
    );

    correction_pipeline #(
      .QUADRANT (q)
    ) u_pipeline (
      .clk_main               (clk_main),
      .main_reset_n           (main_reset_n),
      .test_mode              (test_mode),
      .event_valid            (event_valid),
      .event_channel          (event_channel),
      .event_code             (event_code),
      .event_coarse           (event_coarse),
      .event_page             (event_page),
      .gain_read_enable       (gain_read_enable[q]),
      .gain_read_address      (gain_read_address[9*q +: 9]),
      .gain_read_data         (gain_read_data[32*q +: 32]),
      .laser_period_minus_one (laser_period_minus_one),
      .window_start           (window_start),
      .bin_shift              (bin_shift),
      .bin_valid              (bin_valid),
      .bin_page               (bin_page),
      .bin_index              (bin_index),
      .pipeline_busy          (pipeline_busy[q]),
      .out_of_window_count    (out_of_window_count[16*q +: 16])
    );

    histogram_bank u_bank (
      .clk_main      (clk_main),
      .main_reset_n  (main_reset_n),
      .test_mode     (test_mode),
      .bin_valid     (bin_valid),
      .bin_page      (bin_page),
      .bin_index     (bin_index),
      .drain_read    (bank_read[q]),
      .drain_page    (bank_page),
      .drain_address (bank_address),
      .drain_data    (bank_data[32*q +: 32]),
      .clear_busy    (bank_clear_busy[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Gain tables
  // ---------------------------------------------------------------------------

  // Gain 0 serves quadrants 0 and 1, gain 1 quadrants 2 and 3; port 0 of each
  // is shared between its even quadrant and the ring
  gain_table u_gain_0 (
    .clk_main       (clk_main),
    .main_reset_n   (main_reset_n),
    .read_enable_0  (gain_read_enable[0]),
    .read_address_0 (gain_read_address[8:0]),
    .read_data_0    (gain_read_data[31:0]),
    .read_enable_1  (gain_read_enable[1]),
    .read_address_1 (gain_read_address[17:9]),
    .read_data_1    (gain_read_data[63:32]),
    .ring_request   (gain_request[0]),
    .ring_write     (gain_write),
    .ring_address   (gain_address),
    .ring_half      (gain_half),
    .ring_data      (gain_data),
    .ring_done      (gain_done[0]),
    .ring_read_data (gain_read_data_0)
  );

  gain_table u_gain_1 (
    .clk_main       (clk_main),
    .main_reset_n   (main_reset_n),
    .read_enable_0  (gain_read_enable[2]),
    .read_address_0 (gain_read_address[26:18]),
    .read_data_0    (gain_read_data[95:64]),
    .read_enable_1  (gain_read_enable[3]),
    .read_address_1 (gain_read_address[35:27]),
    .read_data_1    (gain_read_data[127:96]),
    .ring_request   (gain_request[1]),
    .ring_write     (gain_write),
    .ring_address   (gain_address),
    .ring_half      (gain_half),
    .ring_data      (gain_data),
    .ring_done      (gain_done[1]),
    .ring_read_data (gain_read_data_1)
  );

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  drain u_drain (
    .clk_main        (clk_main),
    .main_reset_n    (main_reset_n),
    .test_mode       (test_mode),
    .phase           (phase),
    .rd_clock_enable (rd_clock_enable),
    .drain_start     (drain_start),
    .drain_page      (drain_page),
    .frame_number    (frame_number),
    .skipped_syncs   (skipped_syncs),
    .drain_busy      (drain_busy),
    .drain_done      (drain_done),
    .bank_read       (bank_read),
    .bank_page       (bank_page),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready)
  );

endmodule
