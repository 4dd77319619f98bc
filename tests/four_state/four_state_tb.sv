// -----------------------------------------------------------------------------
// four_state_tb.sv
// No unknown control output after both resets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam real MAIN_PERIOD  = 12.5;
  localparam real CFG_PERIOD   = 100.0;
  localparam int  MAIN_RESET   = 40;
  localparam int  CFG_RESET    = 6;
  localparam int  SETTLE       = 8;
  localparam int  IDLE_CYCLES  = 4000;
  localparam int  REPLY_WORDS  = 3;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "backend_device.svh"

  always #(MAIN_PERIOD / 2.0) clk_main = !clk_main;

  // clk_cfg starts a quarter period late, so that its edges never meet clk_main's
  initial begin
    #(CFG_PERIOD / 4.0);
    forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int  error_count   = 0;
  int  main_checked  = 0;
  int  cfg_checked   = 0;
  int  reply_count   = 0;
  int  reply_word    = 0;
  int  valid_words   = 0;
  bit  checking      = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // Main-domain outputs, judged in the low half of clk_main
  always @(negedge clk_main) begin
    if (checking) begin
      main_checked++;
      if ($isunknown(lane_clk))    fail($sformatf("lane_clk is %b", lane_clk));
      if ($isunknown(rd_clk))      fail($sformatf("rd_clk is %b", rd_clk));
      if ($isunknown(rd_valid))    fail($sformatf("rd_valid is %b", rd_valid));
      if ($isunknown(rd_last))     fail($sformatf("rd_last is %b", rd_last));
      if ($isunknown(lane_dither)) fail($sformatf("lane_dither is %h", lane_dither));
      if ($isunknown(scan_out))    fail($sformatf("scan_out is %h", scan_out));
      if (rd_valid === 1'b1) begin
        valid_words++;
        if ($isunknown(rd_data)) fail($sformatf("rd_data is %h while rd_valid is 1", rd_data));
      end
    end
  end

  // Ring outputs, judged in the low half of clk_cfg. Every word of a reply
  // packet carries data, the two after the frame word too.
  always @(negedge clk_cfg) begin
    if (checking) begin
      cfg_checked++;
      if ($isunknown(cfg_out_frame)) begin
        fail($sformatf("cfg_out_frame is %b", cfg_out_frame));
      end
      if (cfg_out_frame === 1'b1) begin
        reply_count++;
        reply_word = REPLY_WORDS;
      end
      if (reply_word > 0) begin
        reply_word--;
        if ($isunknown(cfg_out_data)) begin
          fail($sformatf("cfg_out_data is %h in a reply", cfg_out_data));
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Lane inputs take known random values on every falling clk_main edge.
  // Acquisition stays off and no sync arrives, so the traffic is idle.
  int lane_state = 7;

  always @(negedge clk_main) begin
    lane_valid   <= $random(lane_state);
    lane_channel <= $random(lane_state);
    lane_phase   <= $random(lane_state);
    for (int i = 0; i < 6; i++) begin
      lane_code[32*i +: 32] <= $random(lane_state);
    end
  end

  // One packet of three words, driven after falling clk_cfg edges
  task automatic send_packet(input logic [15:0] command, input logic [15:0] address,
                             input logic [15:0] data);
    @(negedge clk_cfg);
    cfg_in_frame = 1'b1;
    cfg_in_data  = command;
    @(negedge clk_cfg);
    cfg_in_frame = 1'b0;
    cfg_in_data  = address;
    @(negedge clk_cfg);
    cfg_in_data  = data;
    @(negedge clk_cfg);
    cfg_in_data  = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets asserted by an edge, released apart
    #(1.0);
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (CFG_RESET) @(posedge clk_cfg);
    #(30.0);
    rst_cfg_n = 1'b1;
    repeat (MAIN_RESET) @(posedge clk_main);
    #(4.0);
    rst_main_n = 1'b1;

    // Judged from a few cycles after both synchronizers have released
    repeat (SETTLE) @(posedge clk_cfg);
    checking = 1'b1;

    // Two register reads (IDENTITY, then STATUS), then idle
    repeat (200) @(posedge clk_main);
    send_packet(16'h1200, 16'h0000, 16'h0000);
    repeat (80) @(posedge clk_cfg);
    send_packet(16'h3400, 16'h0006, 16'h0000);
    repeat (IDLE_CYCLES) @(posedge clk_main);

    if (reply_count != 2) begin
      fail($sformatf("%0d reply packets for 2 reads", reply_count));
    end

    if (error_count == 0) begin
      $display("FOUR STATE PASS: %0d clk_main and %0d clk_cfg cycles after reset, every control output known, %0d replies known",
               main_checked, cfg_checked, reply_count);
    end else begin
      $display("FOUR STATE FAIL: %0d errors in %0d clk_main cycles after reset", error_count, main_checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
