// -----------------------------------------------------------------------------
// scan_flush_tb.sv
// Scan flush through every chain of a stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam real CFG_PERIOD   = 100.0;
  localparam int  CHAIN_COUNT  = 16;
  localparam int  STEP_CYCLES  = 64;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;

  `include "backend_device.svh"

  // Chain lengths, polarities and reset nets traced from the netlist
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = 2 * MAXIMUM_LENGTH + STEP_CYCLES;

  // The shift clock is clk_main at 20 MHz; clk_cfg runs but clocks nothing
  always #(SHIFT_PERIOD / 2.0) clk_main = !clk_main;

  initial begin
    #(CFG_PERIOD / 3.0);
    forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  end

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // ===========================================================================
  // Reset nets
  // ===========================================================================

  // Every net on a reset or set pin, and both reset outputs of clock_reset,
  // must stay inactive (1) for the whole shift
  logic [RESET_NET_COUNT-1:0] reset_nets_before;
  bit                         watching = 1'b0;
  int                         reset_toggles = 0;
  int                         reset_misses  = 0;

  always @(reset_nets) begin
    if (watching && scan_en) begin
      for (int index = 0; index < RESET_NET_COUNT; index++) begin
        if (reset_nets[index] !== reset_nets_before[index]) begin
          reset_toggles++;
          fail($sformatf("reset net %s goes %b while scan_en is 1", reset_net_name(index), reset_nets[index]));
        end
      end
    end
    reset_nets_before = reset_nets;
  end

  always @(negedge clk_main) begin
    if (watching && reset_nets !== {RESET_NET_COUNT{1'b1}}) begin
      for (int index = 0; index < RESET_NET_COUNT; index++) begin
        if (reset_nets[index] !== 1'b1) begin
          reset_misses++;
          fail($sformatf("reset net %s is %b in the shift", reset_net_name(index), reset_nets[index]));
        end
      end
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // scan_in changes and scan_out is sampled on falling edges, so the word
  // shifted in at cycle s leaves a chain of length L at cycle s + L
  logic [15:0] stream_in  [SHIFT_CYCLES];
  logic [15:0] stream_out [SHIFT_CYCLES];
  int          pattern_state = 5;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(1.0);
    reset_nets_before = reset_nets;
    watching          = 1'b1;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_main);
      stream_out[cycle] = scan_out;

      // 0011 on every chain first, the pattern that would clear flops if a
      // reset net followed a synchronizer flop, then random words
      if (cycle < STEP_CYCLES) begin
        stream_in[cycle] = {16{cycle[1]}};
      end else begin
        stream_in[cycle] = $random(pattern_state);
      end
      scan_in = stream_in[cycle];
    end
    @(negedge clk_main);
    watching = 1'b0;
    check_chains();
  end

  // ===========================================================================
  // Chain checks
  // ===========================================================================

  // The measured length is the one lag at which the whole output stream
  // repeats the input stream; it must equal the length traced in the netlist
  function automatic bit follows(input int chain, input int lag);
    for (int cycle = lag; cycle < SHIFT_CYCLES; cycle++) begin
      if (stream_out[cycle][chain] !== (stream_in[cycle - lag][chain] ^ chain_inverted(chain))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains;
    int measured;
    int shortest;
    int longest;
    int total;
    int broken;
    shortest = SHIFT_CYCLES;
    broken   = 0;
    longest  = 0;
    total    = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured = -1;
      for (int lag = 1; lag <= MAXIMUM_LENGTH + STEP_CYCLES && measured < 0; lag++) begin
        if (follows(chain, lag)) begin
          measured = lag;
        end
      end
      if (measured < 0) begin
        broken++;
        $display("chain %2d: the pattern never comes out intact (%0d flops in the netlist)",
                 chain, chain_length(chain));
      end else if (measured != chain_length(chain)) begin
        broken++;
        $display("chain %2d: %0d cycles from scan_in to scan_out, %0d flops in the netlist",
                 chain, measured, chain_length(chain));
      end else begin
        $display("chain %2d: %4d flops, pattern intact", chain, measured);
        total += measured;
        shortest = (measured < shortest) ? measured : shortest;
        longest  = (measured > longest) ? measured : longest;
      end
    end
    if (broken == 0 && total != SCAN_FLOPS) begin
      fail($sformatf("chains hold %0d flops of %0d", total, SCAN_FLOPS));
    end

    if (error_count == 0 && broken == 0) begin
      $display("SCAN FLUSH PASS: %0d chains of %0d to %0d flops (%0d in all) shift intact in %0d cycles, %0d reset nets steady, main_reset_n is %s, ring_reset_n is %s",
               CHAIN_COUNT, shortest, longest, total, SHIFT_CYCLES, RESET_NET_COUNT, MAIN_RESET_NET, RING_RESET_NET);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains broken, %0d reset net toggles and %0d samples of a reset net not at 1 while scan_en is 1",
               broken, CHAIN_COUNT, reset_toggles, reset_misses);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(SHIFT_PERIOD * (SHIFT_CYCLES + 100));
    $display("SCAN FLUSH FAIL: watchdog");
    $finish;
  end

endmodule
