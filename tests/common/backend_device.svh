// -----------------------------------------------------------------------------
// backend_device.svh
// Test device, its ports and its stimulus signals
// -----------------------------------------------------------------------------

// test_mode and scan_en are declared by each test before this file, with the
// value that the test starts in.

  logic         clk_main      = 1'b0;
  logic         clk_cfg       = 1'b0;
  logic         rst_main_n    = 1'b1;
  logic         rst_cfg_n     = 1'b1;
  logic         sync          = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  lane_valid    = '0;
  logic [31:0]  lane_channel  = '0;
  logic [31:0]  lane_phase    = '0;
  logic [191:0] lane_code     = '0;
  logic         rd_ready      = 1'b1;
  logic [15:0]  cfg_in_data   = '0;
  logic         cfg_in_frame  = 1'b0;

  logic [15:0]  scan_out;
  logic [127:0] lane_dither;
  logic         lane_clk;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_clk;
  logic [15:0]  cfg_out_data;
  logic         cfg_out_frame;

  tcspc_backend dut (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_n),
    .sync          (sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_valid    (lane_valid),
    .lane_channel  (lane_channel),
    .lane_phase    (lane_phase),
    .lane_code     (lane_code),
    .lane_dither   (lane_dither),
    .lane_clk      (lane_clk),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .rd_clk        (rd_clk),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_frame  (cfg_in_frame),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_frame (cfg_out_frame)
  );
