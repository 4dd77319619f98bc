// -----------------------------------------------------------------------------
// divider_phase_tb.sv
// Divided-clock phase after main resets and scan
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Internal clocks, phase counter and scan state are reached by name. The run
// script sets these for the RTL or for a netlist.
`ifndef ADC_CLOCK
  `define ADC_CLOCK dut.g_lane[0].u_lane.clk_adc
`endif
`ifndef RD_CLOCK
  `define RD_CLOCK dut.u_drain.clk_rd
`endif

module divider_phase_tb;

  localparam real MAIN_PERIOD   = 12.5;
  localparam real CFG_PERIOD    = 100.0;
  localparam real SAMPLE_DELAY  = MAIN_PERIOD / 4.0;
  localparam int  TRACE_CYCLES  = 64;
  localparam int  RESET_COUNT   = 8;
  localparam int  SCAN_COUNT    = 4;
  localparam int  SCAN_CYCLES   = 600;
  localparam int  MINIMUM_RESET = 32;

  // ===========================================================================
  // Reset and scan schedules
  // ===========================================================================

  // Each reset is asserted in one phase, a fraction of a cycle after its edge,
  // held for a whole number of cycles and released at another fraction
  int  reset_phase  [RESET_COUNT] = '{0, 1, 2, 3, 0, 1, 2, 3};
  int  reset_length [RESET_COUNT] = '{32, 33, 34, 35, 40, 47, 64, 101};
  real assert_delay [RESET_COUNT] = '{1.0, 4.0, 7.5, 11.0, 9.0, 2.5, 6.0, 10.5};
  real release_delay[RESET_COUNT] = '{2.0, 5.0, 8.0, 11.5, 0.5, 3.5, 6.5, 9.5};

  // After each scan episode the functional reset has the minimum length
  int  scan_phase   [SCAN_COUNT]  = '{0, 1, 2, 3};
  int  scan_seed    [SCAN_COUNT]  = '{11, 23, 37, 41};
  real scan_release [SCAN_COUNT]  = '{4.0, 7.0, 10.0, 1.5};

  // ===========================================================================
  // Device
  // ===========================================================================

  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "backend_device.svh"

  always #(MAIN_PERIOD / 2.0) clk_main = !clk_main;
  always #(CFG_PERIOD / 2.0)  clk_cfg  = !clk_cfg;

  // ===========================================================================
  // Observation
  // ===========================================================================

  wire adc_clock = `ADC_CLOCK ;
  wire rd_clock  = `RD_CLOCK ;

  int  error_count = 0;
  int  cycle       = 0;

  // One sample a cycle, inside the high half of clk_main, where a gated clock
  // that pulses in this cycle reads 1
  logic [3:0] sample;
  logic [1:0] counter;

  always @(posedge clk_main) begin
    cycle <= cycle + 1;
    #(SAMPLE_DELAY);
    sample = {lane_clk, rd_clk, adc_clock, rd_clock};
`ifdef PHASE_COUNTER
    counter = `PHASE_COUNTER;
`else
    counter = 2'b00;
`endif
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // The four samples of a conversion period, phases 0 to 3
  function automatic logic [3:0] expected_sample(input int phase_value);
    case (phase_value)
      0:       return 4'b1111;
      1:       return 4'b1000;
      2:       return 4'b0101;
      default: return 4'b0000;
    endcase
  endfunction

  // ===========================================================================
  // Forwarded clock pulse widths
  // ===========================================================================

  // A high phase is never shorter than one clk_main cycle, even when a reset
  // cuts it. Pulses that overlap a change of test_mode are not judged, since
  // test_mode gates the ports directly.
  real lane_rise_time = 0.0;
  real rd_rise_time   = 0.0;
  real mode_time      = 0.0;
  real tolerance      = 0.01;

  always @(test_mode) mode_time = $realtime;

  always @(posedge lane_clk) lane_rise_time = $realtime;
  always @(posedge rd_clk)   rd_rise_time   = $realtime;

  always @(negedge lane_clk) begin
    if (lane_rise_time > mode_time && $realtime - lane_rise_time < MAIN_PERIOD - tolerance) begin
      fail($sformatf("lane_clk high for %0.3f ns only", $realtime - lane_rise_time));
    end
  end

  always @(negedge rd_clk) begin
    if (rd_rise_time > mode_time && $realtime - rd_rise_time < MAIN_PERIOD - tolerance) begin
      fail($sformatf("rd_clk high for %0.3f ns only", $realtime - rd_rise_time));
    end
  end

  // The internal clocks never pulse while the main reset is asserted. A
  // pulse is allowed within RESET_PROPAGATION of the assertion, the time the
  // netlist models take through the synchronizer and the enable flops.
  localparam real RESET_PROPAGATION = 3.0;

  real reset_time = 0.0;

  real reset_cycles = 0.0;

  always @(negedge rst_main_n) reset_time = $realtime;
  always @(posedge rst_main_n) reset_cycles = ($realtime - reset_time) / MAIN_PERIOD;

  always @(posedge adc_clock) begin
    if (!rst_main_n && !test_mode && $realtime - reset_time > RESET_PROPAGATION) begin
      fail("clk_adc pulses during the main reset");
    end
  end

  always @(posedge rd_clock) begin
    if (!rst_main_n && !test_mode && $realtime - reset_time > RESET_PROPAGATION) begin
      fail("clk_rd pulses during the main reset");
    end
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_main);
  endtask

  // Waits for the clk_main edge that starts the named phase, decoded from
  // the ports in the cycle before it
  task automatic wait_phase(input int phase_value);
    int guard;
    guard = 0;
    do begin
      @(posedge clk_main);
      #(SAMPLE_DELAY + 0.1);
      guard++;
    end while (sample != expected_sample((phase_value + 3) % 4) && guard < 16);
    if (guard >= 16) begin
      fail($sformatf("phase %0d never seen on the ports", phase_value));
    end
    @(posedge clk_main);
  endtask

  // Holds rst_main_n low from assert_after past one edge to release_after
  // past the edge length cycles later, checking that the clocks stop. A high
  // phase may end one cycle after the assertion.
  task automatic main_reset(input int phase_value, input real assert_after, input int length,
                            input real release_after);
    #(assert_after);
`ifdef PHASE_COUNTER
    if (`PHASE_COUNTER !== phase_value) begin
      fail($sformatf("reset meant for phase %0d asserted in phase %0d", phase_value, `PHASE_COUNTER));
    end
`endif
    rst_main_n = 1'b0;
    @(posedge clk_main);
    repeat (length - 2) begin
      @(posedge clk_main);
      #(SAMPLE_DELAY + 0.1);
      if (sample[3:2] !== 2'b00) begin
        fail($sformatf("forwarded clocks %b during the main reset", sample[3:2]));
      end
`ifdef PHASE_COUNTER
      if (counter !== 2'd0) begin
        fail($sformatf("phase counter %0d during the main reset", counter));
      end
`endif
    end
    @(posedge clk_main);
    #(release_after);
    rst_main_n = 1'b1;
  endtask

  // Samples of the cycles that follow a release, and those of the first one
  logic [5:0] reference   [TRACE_CYCLES];
  logic [5:0] trace       [TRACE_CYCLES];
  int         first_restart;
  int         restart;
  int         restart_edge;

  // Finds the first cycle that shows phase 0 running
  task automatic record_trace;
    restart = -1;
    for (int k = 0; k < TRACE_CYCLES; k++) begin
      @(posedge clk_main);
      #(SAMPLE_DELAY + 0.1);
      trace[k]       = {counter, sample};
      if (restart < 0 && sample == 4'b1111) begin
        restart      = k;
        restart_edge = cycle;
      end
    end
  endtask

  // The trace must follow phases 0 to 3 in turn from its restart, and equal
  // the first reset's trace cycle by cycle
  task automatic check_trace(input string name);
    if (restart < 0) begin
      fail($sformatf("%s: clocks never restart", name));
    end else begin
      for (int k = restart; k < TRACE_CYCLES; k++) begin
        if (trace[k][3:0] !== expected_sample((k - restart) % 4)) begin
          fail($sformatf("%s: cycle %0d after release shows %b, phase %0d expects %b",
                         name, k, trace[k][3:0], (k - restart) % 4, expected_sample((k - restart) % 4)));
        end
      end
    end
    for (int k = 0; k < TRACE_CYCLES; k++) begin
      if (trace[k] !== reference[k]) begin
        fail($sformatf("%s: cycle %0d after release shows %b, the first reset %b",
                       name, k, trace[k], reference[k]));
      end
    end
  endtask

  // Phase offset of the running clocks against the grid of the last release
  function automatic int grid_offset(input logic [3:0] observed, input int cycles_since_restart);
    for (int shift = 0; shift < 4; shift++) begin
      if (observed == expected_sample((cycles_since_restart + shift) % 4)) begin
        return shift;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Scan episode
  // ===========================================================================

  // In the RTL the clock_reset flops are forced to random values every cycle,
  // as shifting would leave them. In a scan netlist random data is shifted
  // through every chain instead.
  logic [1:0] scan_phase_value;
  logic [4:0] scan_flop_value;
  int         scan_state;

  task automatic scan_episode(input int seed);
    scan_state = seed;
    @(negedge clk_main);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SCAN_CYCLES) begin
      scan_in          = $random(scan_state);
      scan_phase_value = $random(scan_state);
      scan_flop_value  = $random(scan_state);
`ifndef SCAN_NETLIST
      // Icarus evaluates a forced value once, so the force is repeated
      force dut.u_clock_reset.phase            = scan_phase_value;
      force dut.u_clock_reset.adc_clock_enable = scan_flop_value[0];
      force dut.u_clock_reset.rd_clock_enable  = scan_flop_value[1];
      force dut.u_clock_reset.lane_clk_flop    = scan_flop_value[2];
      force dut.u_clock_reset.rd_clk_flop      = scan_flop_value[3];
      force dut.u_clock_reset.main_running     = scan_flop_value[4];
`endif
      @(negedge clk_main);
      if (lane_clk !== 1'b0 || rd_clk !== 1'b0) begin
        fail("forwarded clocks not held low in test mode");
      end
    end
`ifndef SCAN_NETLIST
    release dut.u_clock_reset.phase;
    release dut.u_clock_reset.adc_clock_enable;
    release dut.u_clock_reset.rd_clock_enable;
    release dut.u_clock_reset.lane_clk_flop;
    release dut.u_clock_reset.rd_clk_flop;
    release dut.u_clock_reset.main_running;
`endif
    scan_en   = 1'b0;
    scan_in   = '0;
    @(negedge clk_main);
    test_mode = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int         offset;
  int         disturbed_count = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Power-up reset of both domains, asserted by an edge
    #(1.0);
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    wait_cycles(4);
    #(3.0);
    rst_cfg_n = 1'b1;
    wait_cycles(MINIMUM_RESET + 8);
    #(2.0);
    rst_main_n = 1'b1;
    record_trace();
    for (int k = 0; k < TRACE_CYCLES; k++) begin
      reference[k] = trace[k];
    end
    first_restart = restart;
    check_trace("power-up reset");
    $display("power-up reset: clocks restart %0d cycles after the release", first_restart);
    wait_cycles(37);

    // Main resets in every phase and at several lengths
    for (int r = 0; r < RESET_COUNT; r++) begin
      wait_phase(reset_phase[r]);
      main_reset(reset_phase[r], assert_delay[r], reset_length[r], release_delay[r]);
      record_trace();
      check_trace($sformatf("reset %0d", r));
      $display("reset %0d: asserted in phase %0d for %0.2f cycles, clocks restart %0d cycles after the release",
               r, reset_phase[r], reset_cycles, restart);
      wait_cycles(13 + 7 * r);
    end

    // Scan episodes, each followed by a functional reset at the minimum length
    for (int s = 0; s < SCAN_COUNT; s++) begin
      wait_phase(scan_phase[s]);
      scan_episode(scan_seed[s]);
      wait_cycles(8);
      #(SAMPLE_DELAY + 0.1);
      offset = grid_offset(sample, cycle - restart_edge);
      if (offset != 0) begin
        disturbed_count++;
      end
      if (offset < 0) begin
        $display("scan %0d: clocks after scan show no valid phase", s);
      end else begin
        $display("scan %0d: phase after scan shifted by %0d cycles", s, offset);
      end
      wait_phase(scan_phase[s]);
      main_reset(scan_phase[s], scan_release[s], MINIMUM_RESET, scan_release[s]);
      record_trace();
      check_trace($sformatf("reset after scan %0d", s));
      $display("scan %0d: reset for %0.2f cycles, clocks restart %0d cycles after the release",
               s, reset_cycles, restart);
      wait_cycles(21);
    end

    // Scan must have moved the phase at least once, or the test shows nothing
    if (disturbed_count == 0) begin
      fail("no scan episode disturbed the phase");
    end

    if (error_count == 0) begin
      $display("DIVIDER PHASE PASS: %0d resets and %0d scan episodes, clocks restart %0d cycles after every release",
               RESET_COUNT + 1, SCAN_COUNT, first_restart);
    end else begin
      $display("DIVIDER PHASE FAIL: %0d errors", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("DIVIDER PHASE FAIL: watchdog");
    $finish;
  end

endmodule
