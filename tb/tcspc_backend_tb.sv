// -----------------------------------------------------------------------------
// tcspc_backend_tb.sv
// Self-checking top-level testbench of the TCSPC back end
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcspc_backend_tb;

  import tcspc_model_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk_main      = 1'b0;
  logic         rst_main_n    = 1'b1;
  logic         sync          = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;
  logic [15:0]  lane_valid    = '0;
  logic [31:0]  lane_channel  = '0;
  logic [31:0]  lane_phase    = '0;
  logic [191:0] lane_code     = '0;
  logic [127:0] lane_dither;
  logic         lane_clk;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_ready      = 1'b1;
  logic         rd_clk;
  logic         clk_cfg       = 1'b0;
  logic         rst_cfg_n     = 1'b1;
  logic [15:0]  cfg_in_data   = '0;
  logic         cfg_in_frame  = 1'b0;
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

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct {
    bit     valid;
    int     channel;
    int     phase;
    int     corrected;
    longint period;
  } conversion_t;

  localparam longint HOT_FRAME_CYCLES = 9200;

  tcspc_model  model;

  real         period_ns         = 12.5;
  real         cfg_period_ns     = 100.0;
  real         cfg_offset_ns     = 37.3;
  int          cfg_ratio         = 8;
  string       test_name         = "workload";
  int          seed              = 1;
  bit          bench_ready       = 1'b0;
  bit          verbose           = 1'b0;

  longint      cycle             = 0;
  longint      cfg_count         = 0;
  realtime     main_rise_time    = 0;
  realtime     cfg_rise_time     = 0;

  // Main reset bookkeeping
  longint      release_cycle      = 0;
  realtime     main_assert_time   = 0;
  int          release_to_phase   = -1;
  longint      ring_release_cfg   = 0;

  // Lane front end
  conversion_t scheduled [longint];
  conversion_t on_port [16];
  int          dither_seen [16][64];
  longint      edge_cycle [64];
  longint      lane_edge          = 0;
  int          edges_after_reset  = 0;
  int          background         = 0;
  longint      traffic_start      = 0;
  int          valid_percent      = 100;
  int          segment_mask [64];
  int          hot_phase [4];
  int          lfsr_words [16][10];
  logic [15:0] lfsr_state [16];
  bit          lfsr_known [16];
  longint      dithers_checked    = 0;

  // Sync
  bit          sync_before        = 1'b0;

  // Readout sink
  int          ready_mode         = 0;
  int          ready_percent      = 50;
  int          stall_left         = 0;
  bit          rd_pending         = 1'b0;
  logic [31:0] rd_pending_data    = '0;
  bit          rd_pending_last    = 1'b0;
  bit          rd_hold            = 1'b0;
  logic [31:0] rd_hold_data       = '0;
  bit          rd_hold_last       = 1'b0;
  int          word_index         = 0;
  longint      drains_done        = 0;
  longint      frame_total [longint];
  longint      frame_peak [longint][4];
  longint      current_peak [4];
  longint      current_total      = 0;
  int          current_frame      = 0;
  longint      last_word_cycle    = 0;
  longint      word_cycle         = 0;
  longint      words_done         = 0;

  // Port waveform checks
  realtime     rd_change_time     = -1;
  realtime     dither_change_time = -1;
  realtime     lane_rise_time     = -1;
  realtime     rd_rise_time       = -1;
  bit          lane_mid_before    = 1'b0;
  bit          rd_mid_before      = 1'b0;
  int          clock_phase        = -1;
  int          reset_mid_cycles   = 0;

  // Ring host
  bit          expect_reply       = 1'b0;
  bit          reply_ready        = 1'b0;
  bit          ring_aborted       = 1'b0;
  bit          host_busy          = 1'b0;
  int          collect_index      = 0;
  int          collect_words [3];
  int          reply_words [3];
  longint      reply_cycle        = 0;
  longint      reply_first_cfg    = 0;
  longint      request_last_cfg   = 0;
  longint      ring_accesses      = 0;
  int          last_duration      = 0;

  typedef struct {
    int     address;
    bit     write;
    int     data;
    longint ticket;
    bit     lost;
  } ring_request_t;

  ring_request_t ring_requests [$];
  ring_request_t ring_results [longint];
  longint      ring_posted        = 0;
  int          outstanding_command = 0;
  int          outstanding_address = 0;
  int          outstanding_data    = 0;
  longint      outstanding_sent    = 0;
  real         outstanding_capture = 0.0;
  longint      ring_served        = 0;

  // DRAIN_BUSY reads by change (swap, end, main reset) and by the change's
  // place against the read's window
  int          window_hits [3][4];

  // ===========================================================================
  // Failure
  // ===========================================================================

  task automatic fail(string text);
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", text, test_name, cycle, $realtime);
    $fatal(1, "bench stopped");
  endtask

  task automatic check_model();
    if (model.usage_fault != "") begin
      fail({"bench sequence: ", model.usage_fault});
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_main_clock();
    forever begin
      #(period_ns / 2.0);
      cycle          = cycle + 1;
      main_rise_time = $realtime;
      clk_main       = 1'b1;
      #(period_ns / 2.0);
      clk_main       = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_offset_ns);
    forever begin
      cfg_count     = cfg_count + 1;
      cfg_rise_time = $realtime;
      clk_cfg       = 1'b1;
      #(cfg_period_ns / 2.0);
      clk_cfg   = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_main);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  // Time on the model's scale, on which clk_main edge c is instant c
  function automatic real model_time(realtime at);
    return at / period_ns + 0.5;
  endfunction

  function automatic realtime cfg_edge_time(longint edge_number);
    return cfg_rise_time + (edge_number - cfg_count) * cfg_period_ns;
  endfunction

  function automatic bit main_running();
    return rst_main_n && (cycle > release_cycle + 3);
  endfunction

  // ===========================================================================
  // Lane front end
  // ===========================================================================

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  function automatic longint edge_of(longint period);
    return edge_cycle[lane_edge % 64] + 4 * (period - lane_edge);
  endfunction

  function automatic conversion_t plan(int lane, longint period);
    conversion_t result;
    longint      key;
    int          h;
    int          choices [$];
    int          segments [$];
    key              = period * 16 + lane;
    result.valid     = 1'b0;
    result.channel   = $urandom % 4;
    result.phase     = $urandom % 4;
    result.corrected = int'($urandom % 4096) - 128;
    result.period    = period;
    if (scheduled.exists(key)) begin
      result        = scheduled[key];
      result.period = period;
      scheduled.delete(key);
      return result;
    end
    if (edge_cycle[period % 64] < traffic_start) begin
      return result;
    end
    case (background)
      1, 2: begin
        for (int c = 0; c < 4; c++) begin
          if (segment_mask[4 * lane + c] != 0) begin
            choices.push_back(c);
          end
        end
        if (choices.size() != 0) begin
          result.channel = choices[$urandom % choices.size()];
          h              = 4 * lane + result.channel;
          for (int g = 0; g < 16; g++) begin
            if (segment_mask[h][g]) begin
              segments.push_back(g);
            end
          end
          result.valid     = (background == 1) || (($urandom % 100) < valid_percent);
          result.corrected = 240 * segments[$urandom % segments.size()] + int'($urandom % 240);
        end
      end
      3: begin
        // Codes at both ends of the kept range show a wrong dither either way
        result.valid     = 1'b1;
        result.channel   = int'(period % 2);
        result.corrected = (result.channel == 0) ? int'($urandom % 3) : 3837 + int'($urandom % 3);
      end
      4: begin
        // Channel 0 of every lane at its quadrant's one phase, so a single bin
        // a quadrant. Every 16th period goes to another bin, which makes the
        // next event read the hot count back from the page instead of the
        // forwarding path.
        result.valid     = 1'b1;
        result.channel   = 0;
        result.phase     = (period % 16 == 15) ? (hot_phase[lane / 4] + 2) % 4 : hot_phase[lane / 4];
        result.corrected = 1000 + int'($urandom % 40);
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic conversion_t event_of(int channel, int phase, int corrected);
    conversion_t result;
    result.valid     = 1'b1;
    result.channel   = channel;
    result.phase     = phase;
    result.corrected = corrected;
    result.period    = 0;
    return result;
  endfunction

  function automatic conversion_t idle_of();
    conversion_t result;
    result           = event_of($urandom % 4, $urandom % 4, int'($urandom % 4096));
    result.valid     = 1'b0;
    return result;
  endfunction

  task automatic schedule(int lane, longint period, conversion_t conversion);
    scheduled[period * 16 + lane] = conversion;
  endtask

  // The result of period n leaves the front end after edge n+2
  task automatic drive_lanes(longint period);
    #(period_ns / 2.0);
    for (int i = 0; i < 16; i++) begin
      conversion_t c;
      int          code;
      int          dither;
      if (period >= 1) begin
        c      = plan(i, period);
        dither = dither_seen[i][period % 64];
      end else begin
        c      = idle_of();
        dither = 0;
      end
      // A code clipped at 0 with a zero dither would land inside the kept
      // range, so a margin code is sent at the top end instead
      code = c.corrected + dither;
      if (code < 0) begin
        code = (dither == 0) ? 4095 : 0;
      end
      if (code > 4095) begin
        code = 4095;
      end
      c.corrected               = code - dither;
      c.period                  = period;
      on_port[i]                = c;
      lane_valid[i]             = c.valid;
      lane_channel[2 * i +: 2]  = 2'(c.channel);
      lane_phase[2 * i +: 2]    = 2'(c.phase);
      lane_code[12 * i +: 12]   = 12'(code);
    end
  endtask

  always @(posedge lane_clk) begin
    if (bench_ready) begin
      lane_rise_time = $realtime;
      lane_edge      = lane_edge + 1;
      edge_cycle[lane_edge % 64] = cycle;
      edges_after_reset = edges_after_reset + 1;
      if (verbose && (edges_after_reset <= 16)) begin
        $display("cycle %0d: edge %0d after reset samples lane 0 period %0d: valid %0b channel %0d code %0d corrected %0d",
                 cycle, edges_after_reset, on_port[0].period, on_port[0].valid, on_port[0].channel,
                 on_port[0].corrected + dither_seen[0][on_port[0].period % 64], on_port[0].corrected);
      end
      for (int i = 0; i < 16; i++) begin
        if (on_port[i].period >= 1) begin
          model.lane_sample(i, on_port[i].valid, on_port[i].channel, on_port[i].corrected,
                            edge_cycle[on_port[i].period % 64] + on_port[i].phase, cycle,
                            edges_after_reset >= 4);
        end
      end
      check_model();
      fork
        drive_lanes(lane_edge - 2);
      join_none
    end
  end

  // Dither sampled mid-period, and checked against the LFSR it must come from
  always @(negedge lane_clk) begin
    if (bench_ready) begin
      if ((lane_rise_time >= 0) && (($realtime - lane_rise_time) < period_ns * 0.99)) begin
        fail($sformatf("lane_clk high for %0.2f ns", $realtime - lane_rise_time));
      end
      for (int i = 0; i < 16; i++) begin
        dither_seen[i][lane_edge % 64] = lane_dither[8 * i +: 8];
      end
      if (verbose && (edges_after_reset <= 12)) begin
        $display("cycle %0d: lane_clk period %0d after reset, dither 0x%032h", cycle, edges_after_reset,
                 lane_dither);
      end
      if (rst_main_n && (edges_after_reset >= 1)) begin
        for (int i = 0; i < 16; i++) begin
          check_dither(i, edges_after_reset, lane_dither[8 * i +: 8]);
        end
        if (edges_after_reset == 9) begin
          for (int i = 0; i < 16; i++) begin
            for (int j = 0; j < i; j++) begin
              if (lfsr_state[i] == lfsr_state[j]) begin
                fail($sformatf("lanes %0d and %0d have the same dither sequence", j, i));
              end
            end
          end
        end
      end
    end
  end

  task automatic check_dither(int lane, int index, int dither);
    logic [15:0] state;
    if (index <= 9) begin
      lfsr_words[lane][index] = dither;
    end
    if ((index >= 2) && (index <= 9)) begin
      if (dither[7:1] != lfsr_words[lane][index - 1][6:0]) begin
        fail($sformatf("lane %0d dither %0d (0x%02h) is not a shift of 0x%02h", lane, index, dither,
                       lfsr_words[lane][index - 1]));
      end
    end
    if (index == 9) begin
      state = {8'(lfsr_words[lane][1]), 8'(dither)};
      for (int k = 2; k <= 9; k++) begin
        state = lfsr_step(state);
      end
      if (state == 16'h0000) begin
        fail($sformatf("lane %0d dither LFSR is all zero", lane));
      end
      lfsr_state[lane] = state;
      lfsr_known[lane] = 1'b1;
    end
    if ((index > 9) && lfsr_known[lane]) begin
      state = lfsr_step(lfsr_state[lane]);
      if (state[15:8] != dither[7:0]) begin
        fail($sformatf("lane %0d dither %0d: expected 0x%02h from the LFSR, seen 0x%02h", lane, index,
                       state[15:8], dither));
      end
      lfsr_state[lane] = state;
      dithers_checked  = dithers_checked + 1;
    end
  endtask

  // ===========================================================================
  // Sync
  // ===========================================================================

  always @(posedge clk_main) begin
    if (bench_ready) begin
      bit level;
      level = sync;
      model.clock_edge(cycle, level && !sync_before, !main_running());
      sync_before = level && rst_main_n;
      check_model();
    end
  end

  // Sync sampled 1 at edges at_cycle to at_cycle + length - 1
  task automatic sync_pulse(longint at_cycle, int length);
    if (cycle >= at_cycle - 1) begin
      fail($sformatf("bench sequence: sync for cycle %0d asked at cycle %0d", at_cycle, cycle));
    end
    while (cycle < at_cycle - 1) begin
      @(posedge clk_main);
    end
    #(period_ns * 0.2);
    sync = 1'b1;
    while (cycle < at_cycle + length - 1) begin
      @(posedge clk_main);
    end
    #(period_ns * 0.2);
    sync = 1'b0;
  endtask

  // Sync whose swap falls on a conversion boundary, a few periods ahead
  function automatic longint aligned_sync(int periods_ahead);
    return edge_of(lane_edge + periods_ahead) - 1;
  endfunction

  task automatic frame_sync_aligned();
    sync_pulse(aligned_sync(3), 1 + ($urandom % 3));
  endtask

  task automatic wait_drain_idle();
    while (model.drain_active) begin
      @(posedge clk_main);
    end
    wait_cycles(8);
  endtask

  // ===========================================================================
  // Readout sink
  // ===========================================================================

  always @(posedge rd_clk) begin
    if (bench_ready) begin
      rd_rise_time = $realtime;
      if (rd_pending) begin
        rd_pending = 1'b0;
        accept_word(rd_pending_data, rd_pending_last);
      end
      #(period_ns * 0.2);
      rd_ready = next_ready();
    end
  end

  always @(negedge rd_clk) begin
    if (bench_ready) begin
      if ((rd_rise_time >= 0) && (($realtime - rd_rise_time) < period_ns * 0.99)) begin
        fail($sformatf("rd_clk high for %0.2f ns", $realtime - rd_rise_time));
      end
      if (rst_main_n) begin
        if (rd_hold && (!rd_valid || (rd_data !== rd_hold_data) || (rd_last !== rd_hold_last))) begin
          fail($sformatf("readout word 0x%08h changed before it was taken", rd_hold_data));
        end
        rd_hold = 1'b0;
        if (rd_valid) begin
          if (rd_ready) begin
            rd_pending      = 1'b1;
            rd_pending_data = rd_data;
            rd_pending_last = rd_last;
          end else begin
            rd_hold      = 1'b1;
            rd_hold_data = rd_data;
            rd_hold_last = rd_last;
          end
        end
      end
    end
  end

  function automatic bit next_ready();
    case (ready_mode)
      1: return ($urandom % 100) < ready_percent;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (($urandom % 400) == 0) begin
          stall_left = 50 + $urandom % 250;
        end
        return ($urandom % 100) < 80;
      end
      3: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic accept_word(logic [31:0] data, bit last);
    string fault;
    fault = model.drain_word(word_index, data, last, cycle);
    if (fault != "") begin
      fail(fault);
    end
    if (word_index == 0) begin
      current_frame = data[31:16];
      current_total = 0;
      current_peak  = '{0, 0, 0, 0};
    end else begin
      current_total = current_total + data;
      current_peak[(word_index - 1) / BINS] = maximum(current_peak[(word_index - 1) / BINS], longint'(data));
    end
    words_done = words_done + 1;
    word_index = word_index + 1;
    word_cycle = cycle;
    if (word_index == DRAIN_WORDS) begin
      word_index      = 0;
      drains_done     = drains_done + 1;
      last_word_cycle = cycle;
      frame_total[current_frame] = current_total;
      frame_peak[current_frame]  = current_peak;
    end
  endtask

  // ===========================================================================
  // Port waveform checks
  // ===========================================================================

  always @(rd_data or rd_valid or rd_last) begin
    if (bench_ready) begin
      rd_change_time = $realtime;
    end
  end

  always @(lane_dither) begin
    if (bench_ready) begin
      dither_change_time = $realtime;
    end
  end

  // Forwarded clocks follow the phase, and the readout and dither outputs
  // change only on the clk_main edge that raises their clock
  always @(negedge clk_main) begin
    if (bench_ready) begin
      bit lane_rose;
      bit rd_rose;
      lane_rose = lane_clk && !lane_mid_before;
      rd_rose   = rd_clk && !rd_mid_before;

      if (!rst_main_n) begin
        reset_mid_cycles = reset_mid_cycles + 1;
        clock_phase      = -1;
        if ((reset_mid_cycles >= 2) && (lane_clk || rd_clk)) begin
          fail("lane_clk or rd_clk high during the main reset");
        end
        if ((reset_mid_cycles >= 1) && rd_valid) begin
          fail("rd_valid high during the main reset");
        end
      end else begin
        reset_mid_cycles = 0;
        if (clock_phase < 0) begin
          if (lane_clk && rd_clk) begin
            clock_phase = 0;
            if (release_to_phase < 0) begin
              release_to_phase = int'(cycle - release_cycle);
            end else if (release_to_phase != int'(cycle - release_cycle)) begin
              fail($sformatf("clocks restarted %0d cycles after the reset release, earlier %0d",
                             cycle - release_cycle, release_to_phase));
            end
          end else if (lane_clk && !rd_clk) begin
            fail("lane_clk restarted without rd_clk after the main reset");
          end
        end else begin
          clock_phase = (clock_phase + 1) % 4;
          if ((lane_clk != (clock_phase < 2)) || (rd_clk != (clock_phase % 2 == 0))) begin
            fail($sformatf("phase %0d: lane_clk %0b rd_clk %0b", clock_phase, lane_clk, rd_clk));
          end
        end
      end

      if ((rd_change_time >= 0) && rst_main_n && (rd_change_time != main_assert_time)) begin
        if ((rd_change_time != main_rise_time) || !rd_rose) begin
          fail($sformatf("readout outputs changed at %0t, not on an rd_clk rising edge", rd_change_time));
        end
      end
      if ((dither_change_time >= 0) && rst_main_n && (dither_change_time != main_assert_time)) begin
        if ((dither_change_time != main_rise_time) || !lane_rose) begin
          fail($sformatf("lane_dither changed at %0t, not on a lane_clk rising edge", dither_change_time));
        end
      end
      rd_change_time     = -1;
      dither_change_time = -1;
      lane_mid_before    = lane_clk;
      rd_mid_before      = rd_clk;
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic main_reset_assert_now();
    rst_main_n        = 1'b0;
    main_assert_time  = $realtime;
    model.main_reset_assert(cycle, model_time($realtime));
    rd_pending        = 1'b0;
    rd_hold           = 1'b0;
    word_index        = 0;
    sync_before       = 1'b0;
  endtask

  task automatic main_reset_release_now();
    rst_main_n        = 1'b1;
    release_cycle     = cycle;
    model.main_reset_release(cycle);
    edges_after_reset = 0;
    for (int i = 0; i < 16; i++) begin
      lfsr_known[i] = 1'b0;
    end
  endtask

  // Asserted in the cycle that starts phase_offset cycles after a phase 0 edge
  task automatic main_reset_pulse(int length, int phase_offset);
    @(posedge lane_clk);
    repeat (phase_offset) @(posedge clk_main);
    #(period_ns * 0.37);
    main_reset_assert_now();
    repeat (length) @(posedge clk_main);
    #(period_ns * 0.37);
    main_reset_release_now();
  endtask

  task automatic ring_reset_assert_now();
    rst_cfg_n = 1'b0;
    model.ring_reset_assert(cycle);
    if (expect_reply) begin
      if (verbose) begin
        $display("cycle %0d: ring %s 0x%04h sent at cycle %0d lost to the ring reset", cycle,
                 model.access_name(outstanding_command & 1), outstanding_address, outstanding_sent);
      end
      model.ring_lost(outstanding_command, outstanding_address, outstanding_data, outstanding_sent);
      ring_aborted = 1'b1;
      expect_reply = 1'b0;
    end
    collect_index = 0;
  endtask

  task automatic ring_reset_release_now();
    rst_cfg_n        = 1'b1;
    ring_release_cfg = cfg_count;
    model.ring_reset_release(cycle);
  endtask

  task automatic ring_reset_pulse();
    ring_reset_assert_now();
    #(4.0 * cfg_period_ns);
    ring_reset_release_now();
  endtask

  // Both resets from a state of the bench's choosing, each at its minimum length
  task automatic both_resets_pulse();
    #(period_ns * 0.37);
    main_reset_assert_now();
    ring_reset_assert_now();
    if (verbose) begin
      $display("cycle %0d: both resets asserted", cycle);
    end
    repeat (32) @(posedge clk_main);
    #(period_ns * 0.37);
    main_reset_release_now();
    if (!rst_cfg_n) begin
      ring_reset_release_now();
    end
  endtask

  // The clocks run before both resets are asserted, so that every reset net
  // falls once: a reset held low from time zero gives the simulator no edge
  // to clear the flip-flops on gated clocks with
  task automatic start_up();
    while (cfg_count < 3) begin
      @(posedge clk_main);
    end
    #(period_ns * 0.37);
    main_reset_assert_now();
    ring_reset_assert_now();
    bench_ready = 1'b1;
    repeat (33) @(posedge clk_main);
    #(period_ns * 0.37);
    main_reset_release_now();
    ring_reset_release_now();
    wait_cycles(SWEEP_CYCLES + SWEEP_MARGIN + 64);

    // A sync while acquisition is off only restarts the coarse count
    sync_pulse(cycle + 4, 1);
  endtask

  // ===========================================================================
  // Ring host
  // ===========================================================================

  always @(negedge clk_cfg) begin
    if (bench_ready) begin
      if (!rst_cfg_n) begin
        if (cfg_out_frame) begin
          fail("cfg_out_frame high during the ring reset");
        end
        collect_index = 0;
      end else if (collect_index == 0) begin
        if (cfg_out_frame) begin
          collect_words[0] = cfg_out_data;
          collect_index    = 1;
          reply_first_cfg  = cfg_count;
        end
      end else begin
        if (cfg_out_frame) begin
          fail($sformatf("cfg_out_frame high on word %0d of a reply", collect_index));
        end
        collect_words[collect_index] = cfg_out_data;
        collect_index                = collect_index + 1;
        if (collect_index == 3) begin
          collect_index = 0;
          if (!expect_reply) begin
            fail($sformatf("reply 0x%04h 0x%04h 0x%04h with no packet outstanding", collect_words[0],
                           collect_words[1], collect_words[2]));
          end
          reply_words  = collect_words;
          reply_cycle  = cycle;
          expect_reply = 1'b0;
          check_reply();
          reply_ready  = 1'b1;
        end
      end
    end
  end

  // The model sees the reply in the cycle it ends, before any later reset
  task automatic check_reply();
    string fault;
    if (verbose) begin
      $display("cycle %0d: ring %s 0x%04h sent at cycle %0d: reply 0x%04h 0x%04h 0x%04h", cycle,
               model.access_name(outstanding_command & 1), outstanding_address, outstanding_sent,
               reply_words[0], reply_words[1], reply_words[2]);
    end
    fault = model.ring_end(outstanding_command, outstanding_address, outstanding_data, outstanding_sent,
                           reply_cycle, outstanding_capture, model_time(cfg_edge_time(reply_first_cfg)),
                           reply_words[0], reply_words[1], reply_words[2]);
    if (fault != "") begin
      fail(fault);
    end
  endtask

  // Three words on consecutive clk_cfg cycles, driven 20 ns after the edge
  task automatic ring_drive(int word_0, int word_1, int word_2);
    while (cfg_count < ring_release_cfg + 2) begin
      @(posedge clk_cfg);
    end
    @(posedge clk_cfg);
    #20.0;
    cfg_in_frame = 1'b1;
    cfg_in_data  = 16'(word_0);
    @(posedge clk_cfg);
    #20.0;
    cfg_in_frame = 1'b0;
    cfg_in_data  = 16'(word_1);
    @(posedge clk_cfg);
    #20.0;
    cfg_in_data  = 16'(word_2);
    @(posedge clk_cfg);
    request_last_cfg    = cfg_count;
    outstanding_capture = model_time(cfg_edge_time(cfg_count + 1));
    #20.0;
    cfg_in_data  = 16'($urandom);
  endtask

  // The host serves one request at a time, in the order they were posted
  task automatic ring_serve(input int address, input bit write, input int data,
                            output int status, output int reply_data, output bit lost);
    int     command;
    longint time_sent;
    longint sent_cfg;
    int     limit;

    host_busy    = 1'b1;
    command      = (int'($urandom % 256) << 8) | int'(write);
    status       = STATUS_NOT_READY;
    reply_data   = 0;
    lost         = 1'b0;
    time_sent    = cycle;
    sent_cfg     = cfg_count;
    outstanding_command = command;
    outstanding_address = address;
    outstanding_data    = data;
    outstanding_sent    = time_sent;
    model.ring_begin(command, address, data, time_sent);
    ring_aborted = 1'b0;
    reply_ready  = 1'b0;
    expect_reply = 1'b1;
    ring_drive(command, address, data);

    forever begin
      if (reply_ready || ring_aborted) begin
        break;
      end
      limit = model.main_reset_touches(time_sent, cycle) ? 512 : 64;
      if (cfg_count > request_last_cfg + limit + 3) begin
        fail($sformatf("no reply to ring %s 0x%04h within %0d clk_cfg cycles", model.access_name(write),
                       address, limit));
      end
      @(negedge clk_cfg);
    end

    if (ring_aborted && !reply_ready) begin
      lost      = 1'b1;
      host_busy = 1'b0;
      return;
    end

    if (!model.main_reset_touches(time_sent, cycle) && (reply_first_cfg - request_last_cfg > 64)) begin
      fail($sformatf("ring reply to 0x%04h after %0d clk_cfg cycles", address, reply_first_cfg - request_last_cfg));
    end

    // A global read replies on the edge after its capture edge
    if (!write && (address <= 7) && (reply_first_cfg != request_last_cfg + 2)) begin
      fail($sformatf("global read of 0x%04h: reply command word %0d clk_cfg cycles after the data word",
                     address, reply_first_cfg - request_last_cfg));
    end
    last_duration = int'(cfg_count - sent_cfg);
    status        = (reply_words[0] >> 6) & 3;
    reply_data    = reply_words[2];
    ring_accesses = ring_accesses + 1;
    // The next packet may follow the end of the reply by one idle cycle or more
    repeat ($urandom % 3) @(posedge clk_cfg);
    host_busy = 1'b0;
  endtask

  initial begin : ring_host
    ring_request_t request;
    int            status;
    int            reply_data;
    bit            lost;
    wait (bench_ready);
    forever begin
      while (ring_requests.size() == 0) begin
        @(posedge clk_cfg);
      end
      request = ring_requests.pop_front();
      ring_serve(request.address, request.write, request.data, status, reply_data, lost);
      ring_results[request.ticket] = '{address: request.address, write: request.write, data: reply_data,
                                       ticket: status, lost: lost};
      ring_served = request.ticket;
    end
  end

  task automatic ring_access(input int address, input bit write, input int data,
                             output int status, output int reply_data, output bit lost);
    ring_request_t request;
    ring_posted     = ring_posted + 1;
    request.address = address;
    request.write   = write;
    request.data    = data;
    request.ticket  = ring_posted;
    request.lost    = 1'b0;
    ring_requests.push_back(request);
    while (ring_served < request.ticket) begin
      @(negedge clk_cfg);
    end
    status     = int'(ring_results[request.ticket].ticket);
    reply_data = ring_results[request.ticket].data;
    lost       = ring_results[request.ticket].lost;
    ring_results.delete(request.ticket);
  endtask

  task automatic ring_write(int address, int data);
    int status;
    int reply_data;
    bit lost;
    ring_access(address, 1'b1, data, status, reply_data, lost);
  endtask

  task automatic ring_read(int address, output int value);
    int status;
    bit lost;
    ring_access(address, 1'b0, 0, status, value, lost);
  endtask

  task automatic ring_check(int address);
    int value;
    ring_read(address, value);
  endtask

  task automatic ring_write_ok(int address, int data);
    int status;
    int reply_data;
    bit lost;
    ring_access(address, 1'b1, data, status, reply_data, lost);
    if (status != STATUS_OK) begin
      fail($sformatf("bench sequence: write 0x%04h answered %s", address, model.status_name(status)));
    end
  endtask

  function automatic int gain_address(int h, int g, int half);
    return 16'h8000 | (h << 5) | (g << 1) | half;
  endfunction

  function automatic int lane_address(int lane, int kind, int channel, bit take);
    return 16'hC000 | (lane << 8) | (kind << 4) | (int'(take) << 2) | channel;
  endfunction

  task automatic gain_write(int h, int g, int gain, int offset);
    ring_write_ok(gain_address(h, g, 1), gain);
    ring_write_ok(gain_address(h, g, 0), offset);
  endtask

  task automatic set_config(int period_minus_one, int start, int shift);
    ring_write_ok(16'h0002, period_minus_one);
    ring_write_ok(16'h0003, start & 16'hFFFF);
    ring_write_ok(16'h0004, start >> 16);
    ring_write_ok(16'h0005, shift);
    wait_cycles(2 * CONFIG_REACH);
    if (!(model.control & 1)) begin
      sync_pulse(cycle + 4, 1);
      wait_cycles(2 * PIPELINE_DEPTH);
    end
  endtask

  task automatic set_acquire(bit on);
    ring_write_ok(16'h0001, on);
    wait_cycles(CONFIG_REACH + 2 * BOUNDARY_WAIT + 8);
  endtask

  // Snapshot of one lane, then its four channels read back
  task automatic rate_check(int lane);
    int value;
    ring_read(lane_address(lane, 1, $urandom % 4, 1'b1), value);
    for (int c = 0; c < 4; c++) begin
      ring_read(lane_address(lane, 1, c, 1'b0), value);
    end
  endtask

  // Bounds on the model's count, so that a test reaches the counter bits it means to
  task automatic rate_count_within(int h, longint count_low, longint count_high);
    if ((model.rate_low[h] < count_low) || (model.rate_high[h] > count_high)) begin
      fail($sformatf("bench sequence: channel %0d rate count %0d to %0d, outside %0d to %0d", h,
                     model.rate_low[h], model.rate_high[h], count_low, count_high));
    end
  endtask

  // One snapshot a lane, taken through a random channel, and every channel read back
  task automatic rate_check_all();
    for (int i = 0; i < 16; i++) begin
      int first;
      int value;
      first = $urandom % 4;
      ring_read(lane_address(i, 1, first, 1'b1), value);
      for (int c = 1; c < 4; c++) begin
        ring_read(lane_address(i, 1, (first + c) % 4, 1'b0), value);
      end
    end
  endtask

  // Background traffic from the periods that start from now on
  task automatic start_traffic(int mode, int percent);
    traffic_start = cycle;
    valid_percent = percent;
    background    = mode;
  endtask

  task automatic quiet_lanes();
    background = 0;
    wait_cycles(80);
  endtask

  task automatic read_main_registers();
    ring_check(16'h4000);
    ring_check(16'h4001);
    for (int q = 0; q < 4; q++) begin
      ring_check(16'h4004 + q);
    end
  endtask

  // ===========================================================================
  // Test: sustained workload
  // ===========================================================================

  task automatic test_workload();
    longint first_sync;
    longint last_sync;
    longint events;
    real    figure;

    start_up();
    for (int h = 0; h < 64; h++) begin
      segment_mask[h] = 1 << (h % 16);
      gain_write(h, h % 16, 29000 + int'($urandom % 3769), int'($urandom % 201));
    end
    set_acquire(1'b1);
    start_traffic(1, 100);
    wait_cycles(64);

    first_sync = 0;
    last_sync  = 0;
    for (int k = 0; k < 5; k++) begin
      longint at;
      if (k > 0) begin
        wait_drain_idle();
        while (cycle < last_sync + 4200) begin
          @(posedge clk_main);
        end
      end
      at = aligned_sync(3);
      sync_pulse(at, 1 + ($urandom % 3));
      if (k == 0) begin
        first_sync = at;
      end
      last_sync = at;
      $display("workload: sync %0d at cycle %0d", k, at);
    end

    // Frames 2 to 5 hold every event between the first and last sync
    wait_cycles(300);
    background = 0;
    wait_drain_idle();
    wait_cycles(100);
    frame_sync_aligned();
    wait_drain_idle();

    events = 0;
    for (int f = 2; f <= 5; f++) begin
      if (!frame_total.exists(f)) begin
        fail($sformatf("frame %0d was not drained", f));
      end
      events = events + frame_total[f];
    end
    figure = real'(events) / real'(last_sync - first_sync);
    read_main_registers();
    ring_check(16'h0006);

    // Every rate counter well past 512 and short of saturation
    for (int h = 0; h < 64; h++) begin
      rate_count_within(h, 768, RATE_MAX - 256);
    end
    rate_check_all();
    $display("workload: %0d events in %0d cycles, %0d drains, %0d dither words checked", events,
             last_sync - first_sync, drains_done, dithers_checked);
    $display("FIGURE events_per_cycle %0.3f", figure);
    $display("FIGURE workload_start_ns %0.1f", real'(first_sync) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(last_sync) * period_ns);
    if (figure < 3.999) begin
      fail($sformatf("sustained throughput %0.3f events per cycle, 4.0 expected", figure));
    end
  endtask

  // ===========================================================================
  // Test: coarse time of every lane slot
  // ===========================================================================

  // With a gain of 1.0, no offset and a bin shift of 12 the bin is the coarse
  // count, so every slot's coarse time is read back directly
  task automatic test_coarse();
    start_up();
    ring_write_ok(16'h0005, 12);
    for (int i = 0; i < 16; i++) begin
      segment_mask[4 * i + i % 4] = 1 << 8;
      gain_write(4 * i + i % 4, 8, 16'h8000, 0);
    end
    set_acquire(1'b1);

    for (int round = 0; round < 3; round++) begin
      longint at;
      longint base;
      wait_drain_idle();
      at = edge_of(lane_edge + 3) + round - 1;
      sync_pulse(at, 1);
      base = lane_edge + 3 + round;

      // One photon on every lane and phase, each in a period of its own
      for (int i = 0; i < 16; i++) begin
        for (int p = 0; p < 4; p++) begin
          schedule(i, base + 4 * (i % 4) + p + round, event_of(i % 4, p, 1920 + int'($urandom % 240)));
        end
      end

      // Then all four slots of every group in one period
      for (int i = 0; i < 16; i++) begin
        schedule(i, base + 24, event_of(i % 4, (i % 4 + i / 4) % 4, 1920 + int'($urandom % 240)));
      end
      while (lane_edge < base + 30) begin
        @(posedge clk_main);
      end
      $display("coarse: round %0d, sync at cycle %0d", round, at);
    end
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: sync in every cycle of a conversion, and the 32 cycles after it
  // ===========================================================================

  task automatic test_sync_page();
    start_up();
    ring_write_ok(16'h0005, 12);
    for (int i = 0; i < 16; i++) begin
      gain_write(4 * i + i % 4, 8, 16'h8000, 0);
    end
    set_acquire(1'b1);
    frame_sync_aligned();

    // Sync at each cycle of period N, and in the cycle before it
    for (int offset = -1; offset < 4; offset++) begin
      longint target;
      wait_drain_idle();
      target = lane_edge + 6;
      for (int m = -2; m <= 2; m++) begin
        for (int i = 0; i < 16; i++) begin
          schedule(i, target + m, event_of(i % 4, (i % 4 + i / 4 + m + 4) % 4, 1920 + int'($urandom % 240)));
        end
      end
      sync_pulse(edge_of(target) + offset, 1);
      while (lane_edge < target + 6) begin
        @(posedge clk_main);
      end
      $display("sync_page: sync at offset %0d of a conversion", offset);
    end

    // Period of four cycles and a bin shift of 14 send every event to bin 0
    quiet_lanes();
    wait_drain_idle();
    set_config(3, 0, 14);
    frame_sync_aligned();
    for (int round = 0; round < 2; round++) begin
      longint target;
      wait_drain_idle();
      target = lane_edge + 12;
      for (int m = -9; m <= 10; m++) begin
        for (int i = 0; i < 16; i++) begin
          schedule(i, target + m, event_of(i % 4, (i % 4 + m + 16) % 4, 1920 + int'($urandom % 240)));
        end
      end
      sync_pulse(edge_of(target) + 1 + round, 1);
      while (lane_edge < target + 14) begin
        @(posedge clk_main);
      end
      $display("sync_page: bin 0 events around a sync, round %0d", round);
    end
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: same-bin forwarding
  // ===========================================================================

  // Stream tokens: A and B are two bins, C a third, D a dropped slot
  function automatic conversion_t token_event(byte token, int phase_a);
    conversion_t result;
    int          kind;
    case (token)
      "A": result = event_of(0, phase_a, 1000 + int'($urandom % 40));
      "B": result = event_of(0, phase_a, 3000 + int'($urandom % 40));
      "C": result = event_of(2, (phase_a + 1) % 4, 3000 + int'($urandom % 40));
      default: begin
        kind = $urandom % 5;
        case (kind)
          0: result = idle_of();
          1: result = event_of(0, phase_a, -3);
          2: result = event_of(0, phase_a, 3842);
          3: result = event_of(1, phase_a, 1000);
          default: result = event_of(2, phase_a, 1000);
        endcase
      end
    endcase
    return result;
  endfunction

  task automatic schedule_stream(string stream, longint first_period, int phase_a [4]);
    for (int q = 0; q < 4; q++) begin
      for (int t = 0; t < stream.len(); t++) begin
        int lane;
        lane = 4 * q + t % 4;
        schedule(lane, first_period + t / 4, token_event(stream[t], phase_a[q]));
      end
    end
  endtask

  task automatic test_forwarding();
    string  patterns [$];
    string  stream;
    int     phase_a [4];
    longint hot_frames [$];

    start_up();
    for (int i = 0; i < 16; i++) begin
      gain_write(4 * i + 0, 4, 16'h8000, 0);
      gain_write(4 * i + 0, 12, 16'h8000, 0);
      gain_write(4 * i + 2, 4, 16'h8000, -30000);
      gain_write(4 * i + 2, 12, 16'h8000, 0);
      ring_write_ok(lane_address(i, 0, 1, 1'b0), 16'h8000 | 1500);
    end
    set_config(3, 0, 11);
    set_acquire(1'b1);
    frame_sync_aligned();
    wait_drain_idle();

    patterns = '{"AAAAAAAA", "ADAD", "ADDA", "ADDADDAD", "ABAB", "ABBA", "AADAA", "ACAC", "DADDAADA",
                 "BBBBDBBB", "ADADDADDDA"};
    for (int round = 0; round < 2; round++) begin
      longint start;
      for (int q = 0; q < 4; q++) begin
        phase_a[q] = (q + round) % 4;
      end
      stream = "";
      foreach (patterns[i]) begin
        stream = {stream, patterns[i], "DDDD"};
      end
      for (int t = 0; t < 1600; t++) begin
        int    pick;
        string token;
        pick = $urandom % 10;
        token = (pick < 4) ? "A" : (pick < 6) ? "B" : (pick < 7) ? "C" : "D";
        stream = {stream, token};
      end
      start = lane_edge + 4;
      schedule_stream(stream, start, phase_a);

      // Page swap in the middle of the random part
      while (lane_edge < start + stream.len() / 8) begin
        @(posedge clk_main);
      end
      wait_drain_idle();
      if (lane_edge < start + stream.len() / 4 - 20) begin
        sync_pulse(edge_of(lane_edge + 3) + round, 1);
      end
      while (lane_edge < start + stream.len() / 4 + 4) begin
        @(posedge clk_main);
      end
      $display("forwarding: round %0d, %0d slots a quadrant", round, stream.len());
      wait_drain_idle();
      frame_sync_aligned();
    end

    // Hot bin: two frames of nearly one event a cycle to one bin of every
    // quadrant, so that a bin of each page passes 8,192 counts
    wait_drain_idle();
    for (int q = 0; q < 4; q++) begin
      hot_phase[q] = $urandom % 4;
    end
    start_traffic(4, 100);
    wait_cycles(40);
    for (int k = 0; k < 3; k++) begin
      longint at;
      if (k == 2) begin
        quiet_lanes();
      end
      wait_drain_idle();
      at = aligned_sync(3);
      sync_pulse(at, 1);
      if (k > 0) begin
        hot_frames.push_back(model.frames);
      end
      if (k < 2) begin
        while (cycle < at + HOT_FRAME_CYCLES) begin
          @(posedge clk_main);
        end
      end
      $display("forwarding: hot-bin sync %0d at cycle %0d", k, at);
    end
    wait_drain_idle();
    foreach (hot_frames[f]) begin
      for (int q = 0; q < 4; q++) begin
        if (!frame_peak.exists(hot_frames[f]) || (frame_peak[hot_frames[f]][q] <= 8192)) begin
          fail($sformatf("bench sequence: hot frame %0d has no bin past 8192 in quadrant %0d", hot_frames[f], q));
        end
      end
    end
    read_main_registers();

    // Channel 0 of every lane saturated
    for (int i = 0; i < 16; i++) begin
      rate_count_within(4 * i, RATE_MAX, RATE_MAX);
    end
    rate_check_all();
  endtask

  // ===========================================================================
  // Test: gain segments, margins, LOW_LIMIT and ENABLE
  // ===========================================================================

  task automatic test_segments();
    int     lanes [4];
    longint period;

    start_up();
    for (int q = 0; q < 4; q++) begin
      lanes[q] = 5 * q;
      for (int g = 0; g < 16; g++) begin
        gain_write(19 * q + 3, g, 32768 - 1024 * g, (g - 8) * 4096 + 37 * g);
      end
    end
    gain_write(4, 5, 30000, 500);
    gain_write(9, 5, 31000, 700);
    gain_write(14, 0, 32000, 100);
    gain_write(14, 15, 32500, 200);
    ring_write_ok(lane_address(1, 0, 0, 1'b0), 16'h8000 | 1234);
    ring_write_ok(lane_address(2, 0, 1, 1'b0), 16'h0000);
    set_acquire(1'b1);
    frame_sync_aligned();

    // Both sides of every segment boundary, on one channel of each quadrant
    period = lane_edge + 4;
    for (int g = 0; g < 16; g++) begin
      for (int q = 0; q < 4; q++) begin
        int lane;
        int channel;
        lane    = lanes[q];
        channel = 3 - q;
        if (g > 0) begin
          schedule(lane, period + 4 * g, event_of(channel, $urandom % 4, 240 * g - 1));
          schedule(lane, period + 4 * g + 1, event_of(channel, $urandom % 4, 240 * g));
        end
        schedule(lane, period + 4 * g + 2, event_of(channel, $urandom % 4, (g == 0) ? 0 : 240 * g + 239));
        schedule(lane, period + 4 * g + 3, event_of(channel, $urandom % 4, 240 * g + int'($urandom % 240)));
      end
    end

    // LOW_LIMIT 1234, ENABLE 0 and the margins
    for (int k = 0; k < 64; k++) begin
      int margin [10];
      margin = '{-3, -2, -1, 0, 1, 3838, 3839, 3840, 3841, 3842};
      schedule(1, period + k, event_of(0, $urandom % 4, 1230 + k % 8));
      schedule(2, period + k, event_of(1, $urandom % 4, 1200 + int'($urandom % 200)));
      schedule(3, period + k, event_of(2, $urandom % 4, margin[k % 10]));
    end
    while (lane_edge < period + 70) begin
      @(posedge clk_main);
    end

    // ENABLE back to 1 while the lane keeps sending
    background = 0;
    for (int k = 0; k < 40; k++) begin
      schedule(2, lane_edge + 3 + k, event_of(1, $urandom % 4, 1200 + int'($urandom % 200)));
    end
    ring_write_ok(lane_address(2, 0, 1, 1'b0), 16'h8000);
    wait_cycles(200);
    for (int k = 0; k < 20; k++) begin
      schedule(2, lane_edge + 3 + k, event_of(1, $urandom % 4, 1200 + int'($urandom % 200)));
    end
    wait_cycles(120);

    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    for (int i = 0; i < 16; i++) begin
      if ((i < 4) || (i % 5 == 0)) begin
        rate_check(i);
      end
    end
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: fold, window start and bin shift
  // ===========================================================================

  task automatic test_fold_window();
    int lanes [4];
    int periods [6];
    int starts [6];
    int shifts [6];

    start_up();
    lanes = '{3, 6, 9, 12};
    foreach (lanes[q]) begin
      int h;
      h = 4 * lanes[q];
      gain_write(h + 0, 8, 16'h8000, 0);
      gain_write(h + 0, 15, 16'h8000, 0);
      gain_write(h + 1, 8, 16'h8000, 3000);
      gain_write(h + 1, 15, 16'h8000, 3000);
      gain_write(h + 2, 8, 16'h8000, -3000);
      gain_write(h + 2, 15, 16'h8000, -3000);
      gain_write(h + 3, 8, 16'h8000, 32767);
      gain_write(h + 3, 15, 16'h8000, -32768);
      for (int c = 0; c < 4; c++) begin
        segment_mask[h + c] = (1 << 8) | (1 << 15);
      end
    end
    periods = '{0, 1, 99, 254, 255, 199};
    starts  = '{0, 0, 5000, 20'h12345, 20'hF0000, 800000};
    shifts  = '{3, 4, 9, 10, 15, 0};
    set_acquire(1'b1);

    foreach (periods[k]) begin
      quiet_lanes();
      wait_drain_idle();
      set_config(periods[k], starts[k], shifts[k]);
      frame_sync_aligned();
      start_traffic(2, 90);
      wait_cycles(4300);
      quiet_lanes();
      for (int q = 0; q < 4; q++) begin
        ring_check(16'h4004 + q);
      end
      $display("fold_window: period %0d, window start %0d, bin shift %0d", periods[k] + 1, starts[k], shifts[k]);
    end
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: readout backpressure and overrun
  // ===========================================================================

  task automatic wait_words(longint count);
    while (words_done < count) begin
      @(posedge clk_main);
    end
  endtask

  task automatic test_drain();
    start_up();
    for (int i = 0; i < 16; i++) begin
      segment_mask[4 * i + i % 4] = (1 << 8) | (1 << 3);
      gain_write(4 * i + i % 4, 8, 30000 + 100 * i, 50 * i);
      gain_write(4 * i + i % 4, 3, 31000 + 100 * i, -20 * i);
    end
    set_acquire(1'b1);
    start_traffic(2, 60);
    wait_cycles(100);

    for (int round = 0; round < 4; round++) begin
      longint at;
      longint base;
      ready_mode = (round == 0) ? 0 : (round == 3) ? 2 : 1;
      ready_percent = (round == 1) ? 50 : 20;
      wait_drain_idle();
      at   = aligned_sync(3) + (round % 2);
      base = words_done;
      sync_pulse(at, 1);

      // A second sync before the drain starts is skipped
      sync_pulse(at + 10 + round, 1);

      // Syncs in mid-drain, one long pulse and two close together
      wait_words(base + 100);
      sync_pulse(cycle + 3, 1);
      wait_words(base + 500);
      sync_pulse(cycle + 3, 5);
      wait_words(base + 800);
      sync_pulse(cycle + 3, 1);
      sync_pulse(cycle + 4, 2);
      wait_words(base + 1200);
      ring_check(16'h4000);

      // The first sync after the drain ends is taken
      while (words_done < base + DRAIN_WORDS) begin
        @(posedge clk_main);
      end
      $display("drain: round %0d, ready mode %0d, %0d drains", round, ready_mode, drains_done);
    end
    ready_mode = 2;
    while (model.drain_active) begin
      @(posedge clk_main);
    end
    sync_pulse(last_word_cycle + SYNC_MARGIN + 4, 1);
    quiet_lanes();
    wait_drain_idle();
    ready_mode = 0;
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: register ring
  // ===========================================================================

  task automatic discard_case(int first_address, bit first_write, int second_address, int second_data);
    int     status;
    int     reply_data;
    bit     lost;
    fork
      ring_access(first_address, first_write, 16'h5A5A, status, reply_data, lost);
      begin
        // The second packet starts right after the first one's data word
        @(posedge clk_cfg);
        while (!host_busy) begin
          @(posedge clk_cfg);
        end
        wait_cfg(3);
        #25.0;
        if (reply_ready) begin
          fail("bench sequence: first reply ended before the discarded packet");
        end
        cfg_in_frame = 1'b1;
        cfg_in_data  = 16'h0001;
        @(posedge clk_cfg);
        #20.0;
        cfg_in_frame = 1'b0;
        cfg_in_data  = 16'(second_address);
        @(posedge clk_cfg);
        #20.0;
        cfg_in_data  = 16'(second_data);
        @(posedge clk_cfg);
        #20.0;
        cfg_in_data  = 16'h0000;
        model.packet_discarded();
      end
    join
    wait_cfg(80);
  endtask

  task automatic test_ring();
    int no_such [$];
    int words [$];
    int half_channels [$];

    start_up();

    // Global registers
    ring_check(16'h0000);
    ring_check(16'h0006);
    ring_check(16'h0007);
    ring_write(16'h0000, 16'hFFFF);
    ring_write(16'h0006, 16'hFFFF);
    ring_write(16'h0007, 16'hFFFF);
    for (int k = 0; k < 4; k++) begin
      for (int address = 1; address <= 5; address++) begin
        ring_write_ok(address, (k == 0) ? 16'hFFFF : (k == 1) ? 16'h0000 : int'($urandom % 65536));
        ring_check(address);
      end
    end
    ring_write_ok(16'h0001, 16'hFFFE);
    ring_check(16'h0001);
    for (int address = 0; address <= 7; address++) begin
      ring_check(address);
    end

    // Addresses with no register
    no_such = '{16'h0008, 16'h000F, 16'h0100, 16'h3FFF, 16'h4002, 16'h4003, 16'h4008, 16'h4010, 16'h7FFF,
                16'h8800, 16'h9000, 16'hA000, 16'hB7FF, 16'hC020, 16'hC030, 16'hC004, 16'hC008, 16'hC040,
                16'hC080, 16'hD000, 16'hE000, 16'hF0FF, 16'hC0C0, 16'hC11B};
    foreach (no_such[i]) begin
      ring_check(no_such[i]);
      ring_write(no_such[i], $urandom % 65536);
    end
    ring_write(16'h4000, 16'h1234);
    ring_write(16'h4004, 16'h1234);
    ring_write(lane_address(4, 1, 2, 1'b0), 16'h1234);
    ring_write(lane_address(4, 1, 2, 1'b1), 16'h1234);
    read_main_registers();

    // Channel registers of every lane
    for (int h = 0; h < 64; h++) begin
      ring_write_ok(lane_address(h / 4, 0, h % 4, 1'b0), $urandom % 65536);
    end
    for (int h = 0; h < 64; h++) begin
      ring_check(lane_address(h / 4, 0, h % 4, 1'b0));
    end

    // Gain words in both tables, read back at once and again later
    for (int k = 0; k < 96; k++) begin
      int address;
      address = gain_address($urandom % 64, $urandom % 16, $urandom % 2);
      ring_write_ok(address, $urandom % 65536);
      ring_check(address);
      words.push_back(address);
    end
    words.shuffle();
    foreach (words[i]) begin
      ring_check(words[i]);
    end

    // One half written alone and the other half read back unchanged, at both
    // ends of both tables
    half_channels = '{0, 31, 32, 63, 7, 45};
    foreach (half_channels[k]) begin
      int h;
      int g;
      h = half_channels[k];
      g = (k < 4) ? 15 * (k % 2) : int'($urandom % 16);
      for (int step = 0; step < 4; step++) begin
        int half;
        half = (step + k) % 2;
        ring_write_ok(gain_address(h, g, half), $urandom % 65536);
        ring_check(gain_address(h, g, 1 - half));
        ring_check(gain_address(h, g, half));
      end
    end

    // Traffic, with channel registers back to defaults
    set_config(255, 0, 11);
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 4; c++) begin
        ring_write_ok(lane_address(i, 0, c, 1'b0), 16'h8000);
      end
      segment_mask[4 * i + i % 4] = 1 << 6;
      gain_write(4 * i + i % 4, 6, 31000 + 50 * i, 30 * i);
    end
    set_acquire(1'b1);
    start_traffic(2, 70);
    wait_cycles(100);
    frame_sync_aligned();
    ring_check(16'h0006);

    // Gain access refused while ACQUIRE is 1
    ring_check(gain_address(5, 6, 1));
    ring_write(gain_address(5, 6, 1), 16'h1111);
    ring_write(words[0], 16'h2222);
    ring_check(words[0]);

    // Rate snapshots under traffic, and reads of the last snapshot
    for (int k = 0; k < 24; k++) begin
      int lane;
      lane = $urandom % 16;
      ring_check(lane_address(lane, 1, $urandom % 4, ($urandom % 3) != 0));
    end

    // Packets sent before the previous reply
    discard_case(lane_address(7, 1, 3, 1'b1), 1'b0, 16'h0001, 16'h0000);
    discard_case(16'h4001, 1'b0, gain_address(0, 0, 0), 16'hDEAD);
    discard_case(lane_address(2, 1, 0, 1'b1), 1'b0, 16'h0002, 16'h0011);
    ring_check(16'h0001);
    ring_check(16'h0002);
    ring_check(16'h0007);
    read_main_registers();

    // Gain access just after ACQUIRE falls may be refused or made
    wait_drain_idle();
    ring_write_ok(16'h0001, 0);
    ring_write(words[1], 16'h3333);
    ring_check(words[1]);
    quiet_lanes();
    wait_cycles(100);
    ring_check(gain_address(0, 0, 0));
    ring_check(words[0]);
    ring_check(words[1]);
    ring_check(16'h0006);
    for (int i = 0; i < 16; i += 3) begin
      rate_check(i);
    end
    ring_check(16'h0007);

    // One half of each used gain word rewritten just before acquisition
    // resumes, and used at once
    for (int i = 0; i < 16; i++) begin
      ring_write_ok(gain_address(4 * i + i % 4, 6, i % 2), (i % 2) ? 29000 + 257 * i : 16'hFFFF & (90 - 25 * i));
    end
    set_acquire(1'b1);
    start_traffic(2, 70);
    wait_cycles(600);
    quiet_lanes();
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    $display("ring: %0d accesses", ring_accesses);
  endtask

  // ===========================================================================
  // Test: main reset alone
  // ===========================================================================

  // Counted snapshots ahead of the main reset
  task automatic snapshots_held(int first_lane);
    for (int i = first_lane; i < 16; i += 4) begin
      longint held;
      held = 0;
      for (int c = 0; c < 4; c++) begin
        held = held + model.snapshot_low[4 * i + c];
      end
      if (held == 0) begin
        fail($sformatf("bench sequence: lane %0d holds no counted snapshot before the main reset", i));
      end
    end
  endtask

  // A request met by a main reset delay_cfg clk_cfg cycles after the edge
  // that samples its command word. Odd delays hold the reset at its minimum
  // length, even ones until the reply has ended.
  task automatic reset_met_access(int address, bit write, int data, int delay_cfg, real delay_ns);
    int status;
    int value;
    bit lost;
    fork
      ring_access(address, write, data, status, value, lost);
      begin
        wait (cfg_in_frame === 1'b1);
        @(posedge clk_cfg);
        wait_cfg(delay_cfg);
        #(delay_ns);
        main_reset_assert_now();
        repeat (32) @(posedge clk_main);
        if (delay_cfg % 2 == 0) begin
          while (expect_reply) begin
            @(posedge clk_main);
          end
        end
        #(period_ns * 0.37);
        main_reset_release_now();
      end
    join
  endtask

  // The same request met by a main reset in each clk_cfg cycle from its
  // command word to one cycle past its reply, with the lanes counting
  task automatic reset_sweep(int address, bit write);
    int latency;
    int value;
    if (write) begin
      ring_write_ok(address, $urandom % 65536);
    end else begin
      ring_read(address, value);
    end
    latency = int'(reply_first_cfg - request_last_cfg) + 2;
    for (int k = 0; k <= latency + 1; k++) begin
      // A RATE read without a snapshot returns the one taken just before
      if ((address >= 16'hC000) && !(address & 4)) begin
        ring_read(address | 4, value);
      end
      if (verbose) begin
        $display("cycle %0d: main reset %0d clk_cfg cycles after the command word of 0x%04h", cycle, k, address);
      end
      reset_met_access(address, write, write ? int'($urandom % 65536) : 0, k, 3.0 + 13.1 * (k % 7));
      while (edges_after_reset < 10) begin
        @(posedge clk_main);
      end
      if (write) begin
        ring_check(address);
        check_gain_sentinels();
      end
    end
    $display("main_reset: %s 0x%04h met by a main reset in %0d cycles", model.access_name(write), address,
             latency + 2);
  endtask

  task automatic test_main_reset();
    start_up();
    for (int i = 0; i < 16; i++) begin
      segment_mask[4 * i + i % 4] = (1 << 8) | (1 << 2);
      gain_write(4 * i + i % 4, 8, 30500, 10 * i);
      gain_write(4 * i + i % 4, 2, 32000, 40 * i);
    end

    // Requests met by a main reset, acquisition off and lane 0 counting
    gain_write(0, 0, 16'h4321, 16'h1234);
    gain_write(63, 15, 16'h7777, 16'h0777);
    start_traffic(2, 60);
    reset_sweep(lane_address(0, 1, 0, 1'b1), 1'b0);
    reset_sweep(lane_address(0, 1, 0, 1'b0), 1'b0);
    reset_sweep(16'h4001, 1'b0);
    reset_sweep(gain_address(41, 11, 0), 1'b1);

    // Every lane sends in the first conversions after a main reset, and the
    // first three of them are dropped
    start_traffic(1, 100);
    wait_cycles(40);
    main_reset_pulse(32, 2);
    while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 60) begin
      @(posedge clk_main);
    end
    quiet_lanes();
    rate_check_all();

    set_config(199, 1000, 10);
    set_acquire(1'b1);
    start_traffic(2, 60);
    wait_cycles(100);
    frame_sync_aligned();

    for (int j = 0; j < 4; j++) begin
      int status;
      int value;
      bit lost;

      // Mid-traffic: in a drain, just after a swap, in a ring read, in a snapshot
      case (j)
        0: wait_words(words_done + 300);
        1: begin
          wait_drain_idle();
          frame_sync_aligned();
          wait_cycles(6);
        end
        default: ;
      endcase
      if (j >= 1) begin
        snapshots_held(j - 1);
      end
      if (j >= 2) begin
        fork
          ring_access((j == 2) ? 16'h4001 : lane_address(j, 1, 1, 1'b1), 1'b0, 0, status, value, lost);
        join_none
        wait_cfg(5 + j);
      end
      main_reset_pulse(32, j);

      // First cycle after the release: ring reads of the main domain
      start_traffic(3, 100);
      fork
        begin
          ring_check(16'h4001);
          ring_check(16'h0006);
        end
      join_none
      while (edges_after_reset < 14) begin
        @(posedge clk_main);
      end
      quiet_lanes();
      while (host_busy) begin
        @(posedge clk_main);
      end

      // Previous round's snapshots read back cleared
      if (j >= 1) begin
        for (int i = j - 1; i < 16; i += 4) begin
          for (int c = 0; c < 4; c++) begin
            ring_read(lane_address(i, 1, c, 1'b0), value);
          end
        end
      end
      for (int i = j; i < 16; i += 4) begin
        rate_check(i);
      end
      $display("main_reset: reset at phase %0d, rates checked", j);

      // Acquisition resumes with the kept configuration and no ring write. A
      // sync during the clear sweep restarts the coarse count only.
      sync_pulse(cycle + 4, 1);
      while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 60) begin
        @(posedge clk_main);
      end
      ring_check(16'h0006);
      start_traffic(2, valid_percent);
      wait_cycles(40);
      frame_sync_aligned();
      wait_cycles(600);
      ring_check(16'h4001);
    end

    // Requests that need the main domain while it is held in reset, each
    // decoded after the ring has seen the reset
    #(period_ns * 0.37);
    main_reset_assert_now();
    wait_cfg(4);
    ring_check(16'h4001);
    ring_check(gain_address(6, 2, 1));
    ring_check(lane_address(6, 1, 2, 1'b1));
    ring_check(lane_address(6, 1, 3, 1'b0));
    ring_check(16'h0006);
    wait_cycles(4);
    #(period_ns * 0.37);
    main_reset_release_now();
    $display("main_reset: held for %0d cycles with ring requests", cycle - model.reset_assert[$]);
    sync_pulse(release_cycle + RELOAD_MARGIN + 8, 1);
    while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 60) begin
      @(posedge clk_main);
    end

    wait_drain_idle();
    frame_sync_aligned();
    wait_cycles(200);
    quiet_lanes();
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: ring reset alone
  // ===========================================================================

  // A request interrupted by a ring reset k clk_cfg cycles after it starts
  task automatic interrupted_access(int address, bit write, int data, int delay_cfg, real delay_ns);
    int status;
    int value;
    bit lost;
    fork
      ring_access(address, write, data, status, value, lost);
      begin
        @(posedge clk_cfg);
        wait_cfg(delay_cfg);
        #(delay_ns);
        ring_reset_pulse();
      end
    join
  endtask

  task automatic check_gain_sentinels();
    ring_check(gain_address(0, 0, 0));
    ring_check(gain_address(0, 0, 1));
    ring_check(gain_address(63, 15, 1));
  endtask

  task automatic test_ring_reset();
    int duration;

    start_up();
    gain_write(0, 0, 16'h4321, 16'h1234);
    gain_write(63, 15, 16'h7777, 16'h0777);
    for (int i = 0; i < 16; i++) begin
      segment_mask[4 * i + i % 4] = 1 << 8;
      gain_write(4 * i + i % 4, 8, 31500, 20 * i);
    end
    ring_write_ok(lane_address(0, 0, 0, 1'b0), 16'h8000 | 100);
    ring_write_ok(lane_address(5, 0, 2, 1'b0), 16'h0000);
    set_config(255, 4096, 11);
    set_acquire(1'b1);
    start_traffic(2, 60);
    wait_cycles(100);
    frame_sync_aligned();

    // Reset in mid-drain, with traffic: the drain completes, acquisition stops
    for (int round = 0; round < 2; round++) begin
      wait_words(words_done + 400 + 300 * round);
      ring_reset_pulse();
      for (int address = 0; address <= 7; address++) begin
        ring_check(address);
      end
      ring_check(lane_address(0, 0, 0, 1'b0));
      ring_check(lane_address(5, 0, 2, 1'b0));
      wait_drain_idle();
      set_config(255, 4096, 11);
      set_acquire(1'b1);
      wait_cycles(100);
      frame_sync_aligned();
      $display("ring_reset: reset in mid-drain, round %0d", round);
    end
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    ring_write_ok(16'h0001, 0);
    wait_cycles(100);

    // Reset in every cycle of a gain write
    ring_write_ok(gain_address(17, 9, 1), 16'h0101);
    duration = last_duration + 2;
    for (int k = 0; k <= duration; k++) begin
      interrupted_access(gain_address(17, 9, k % 2), 1'b1, $urandom % 65536, k, 13.0 * (k % 7));
      ring_check(gain_address(17, 9, k % 2));
      check_gain_sentinels();
    end
    $display("ring_reset: gain write interrupted in %0d cycles", duration + 1);

    // Reset in every cycle of a gain read-back
    ring_check(gain_address(40, 3, 0));
    duration = last_duration + 2;
    for (int k = 0; k <= duration; k++) begin
      interrupted_access(gain_address(63, 15, k % 2), 1'b0, 0, k, 11.0 * (k % 9));
      check_gain_sentinels();
    end
    $display("ring_reset: gain read interrupted in %0d cycles", duration + 1);

    // Reset in every cycle of a snapshot, with the lane sending
    ring_check(lane_address(6, 1, 2, 1'b1));
    duration = last_duration + 2;
    for (int k = 0; k <= duration; k++) begin
      int lane;
      lane = k % 16;
      interrupted_access(lane_address(lane, 1, k % 4, 1'b1), 1'b0, 0, k, 17.0 * (k % 5));
      ring_check(lane_address(lane, 1, (k + 1) % 4, 1'b0));
    end
    quiet_lanes();
    for (int i = 0; i < 16; i++) begin
      rate_check(i);
    end
    $display("ring_reset: snapshot interrupted in %0d cycles", duration + 1);

    // Reset in every cycle of a main-domain read, each followed by reads of
    // two other main-domain registers
    ring_check(16'h4005);
    duration = last_duration + 2;
    for (int k = 0; k <= duration; k++) begin
      interrupted_access(16'h4004 + k % 4, 1'b0, 0, k, 19.0 * (k % 5));
      ring_check(16'h4004 + (k + 1) % 4);
      ring_check((k % 2) ? 16'h4001 : 16'h4000);
    end
    $display("ring_reset: main-domain read interrupted in %0d cycles", duration + 1);

    // Reset during a channel register write
    for (int k = 0; k < 8; k++) begin
      interrupted_access(lane_address(k, 0, k % 4, 1'b0), 1'b1, 16'h8ABC, k, 7.0 * k);
      ring_check(lane_address(k, 0, k % 4, 1'b0));
    end
    ring_check(16'h0007);
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: both resets together
  // ===========================================================================

  task automatic test_both_resets();
    int duration_write;
    int duration_rate;

    // From the power-up state, which the plusargs may randomize
    start_up();
    for (int address = 0; address <= 7; address++) begin
      ring_check(address);
    end
    read_main_registers();
    gain_write(0, 0, 16'h4321, 16'h1234);
    gain_write(63, 15, 16'h7777, 16'h0777);
    for (int i = 0; i < 16; i++) begin
      segment_mask[4 * i + i % 4] = 1 << 10;
      gain_write(4 * i + i % 4, 10, 32000, 15 * i);
    end
    ring_write_ok(gain_address(22, 4, 1), 16'h0202);
    duration_write = last_duration + 2;
    ring_check(lane_address(3, 1, 0, 1'b1));
    duration_rate = last_duration + 2;

    // In each cycle of a gain write and of a snapshot, with the lanes sending
    start_traffic(2, 50);
    for (int kind = 0; kind < 2; kind++) begin
      int limit;
      limit = (kind == 0) ? duration_write : duration_rate;
      for (int k = 0; k <= limit; k++) begin
        int status;
        int value;
        bit lost;
        int address;
        address = (kind == 0) ? gain_address(22, 4, k % 2) : lane_address(k % 16, 1, k % 4, 1'b1);
        wait_cycles($urandom % 50);
        fork
          ring_access(address, kind == 0, $urandom % 65536, status, value, lost);
          begin
            @(posedge clk_cfg);
            wait_cfg(k);
            #(9.0 * (k % 11));
            both_resets_pulse();
          end
        join
        wait_cycles(80);
        if (kind == 0) begin
          ring_check(gain_address(22, 4, k % 2));
        end else begin
          ring_check(lane_address(k % 16, 1, (k + 2) % 4, 1'b0));
        end
        check_gain_sentinels();
        ring_check(16'h0001);
      end
      $display("both_resets: kind %0d interrupted in %0d cycles", kind, limit + 1);
    end

    // In each cycle of a drain word crossing and of a lane capture
    for (int j = 0; j < 4; j++) begin
      while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 40) begin
        @(posedge clk_main);
      end
      set_config(255, 0, 11);
      set_acquire(1'b1);
      start_traffic(2, valid_percent);
      wait_cycles(60);
      frame_sync_aligned();
      if (j < 2) begin
        wait_drain_idle();
        frame_sync_aligned();
        wait_drain_idle();
      end
      frame_sync_aligned();
      wait_words(words_done + 200 + 100 * j);
      @(posedge lane_clk);
      repeat (j) @(posedge clk_main);
      both_resets_pulse();
      wait_cycles(40);
      for (int address = 0; address <= 7; address++) begin
        ring_check(address);
      end
      $display("both_resets: drain interrupted at phase %0d", j);
    end
    while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 40) begin
      @(posedge clk_main);
    end
    read_main_registers();
    set_config(255, 0, 11);
    set_acquire(1'b1);
    wait_cycles(60);
    frame_sync_aligned();
    wait_cycles(500);
    quiet_lanes();
    wait_drain_idle();
    frame_sync_aligned();
    wait_drain_idle();
    read_main_registers();
  endtask

  // ===========================================================================
  // Test: DRAIN_BUSY at the swap, the drain end and a main reset
  // ===========================================================================

  // Place of a change against the window of a read captured at capture. The
  // window holds one clk_main edge: 0 is the edge before it, 1 the edge in it,
  // 2 and 3 the first and second edges after it, and -1 is elsewhere.
  function automatic int window_place(real instant, real capture);
    real window_from;
    real window_to;
    window_from = model.drain_window_from(capture);
    window_to   = model.drain_window_to(capture);
    for (int place = 0; place < 4; place++) begin
      if ((instant > window_from + real'(place - 1)) && (instant <= window_to + real'(place - 1))) begin
        return place;
      end
    end
    return -1;
  endfunction

  function automatic real capture_instant(longint capture_edge);
    return model_time(cfg_edge_time(capture_edge));
  endfunction

  // clk_main edge c such that instant c + fraction is at place, or -1
  function automatic longint edge_at_place(real capture, int place, real fraction);
    longint first;
    first = longint'($floor(model.drain_window_from(capture))) - 2;
    for (longint edge_number = first; edge_number < first + 8; edge_number++) begin
      if (window_place(real'(edge_number) + fraction, capture) == place) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  task automatic count_place(int kind, real instant, real capture);
    int place;
    place = window_place(instant, capture);
    if (place >= 0) begin
      window_hits[kind][place]++;
    end
    if (verbose) begin
      $display("cycle %0d: change %0d at %0.2f, read captured at %0.2f, place %0d", cycle, kind, instant,
               capture, place);
    end
  endtask

  task automatic ring_idle();
    while (host_busy || (ring_requests.size() != 0)) begin
      @(posedge clk_cfg);
    end
  endtask

  // The idle host takes a request at the next clk_cfg edge and sends the
  // command word at the edge after it, four edges ahead of the capture edge
  task automatic status_read_at(longint capture_edge);
    ring_idle();
    if (cfg_count >= capture_edge - 5) begin
      fail($sformatf("bench sequence: STATUS read for clk_cfg edge %0d asked at edge %0d", capture_edge,
                     cfg_count));
    end
    while (cfg_count < capture_edge - 6) begin
      @(posedge clk_cfg);
    end
    #(cfg_period_ns * 0.3);
    ring_check(16'h0006);
    if (request_last_cfg + 1 != capture_edge) begin
      fail($sformatf("bench sequence: STATUS read captured at clk_cfg edge %0d, planned %0d",
                     request_last_cfg + 1, capture_edge));
    end
  endtask

  // Accepted sync whose swap is at place in the window of a STATUS read
  task automatic swap_read(int place);
    longint capture_edge;
    real    capture;
    longint swap;

    wait_drain_idle();
    ring_idle();
    capture_edge = cfg_count + 12;
    capture      = capture_instant(capture_edge);
    swap         = edge_at_place(capture, place, 0.0);
    fork
      status_read_at(capture_edge);
      sync_pulse(swap - 1, 1);
    join
    count_place(0, real'(swap), capture);
  endtask

  // Accepted sync whose drain start, 32 cycles after the swap, is offset
  // clk_main edges before the edge in the window of a STATUS read
  task automatic start_read(int offset);
    longint capture_edge;
    longint swap;

    wait_drain_idle();
    ring_idle();
    capture_edge = cfg_count + 16;
    swap         = edge_at_place(capture_instant(capture_edge), 1, 0.0) - offset - DRAIN_DELAY;
    fork
      status_read_at(capture_edge);
      sync_pulse(swap - 1, 1);
    join
  endtask

  // With rd_ready at 1 the last words leave one per rd_clk cycle, so the end
  // is known well ahead, and a stall of n rd_clk cycles moves it by 2n. The
  // read goes to the first edge that puts the end at place; if none does,
  // the next place is tried.
  task automatic end_read(int place, longint base);
    longint predicted;
    longint capture_edge;
    int     stall;
    int     wanted;
    bit     found;

    wait_words(base + DRAIN_WORDS - 200);
    predicted    = word_cycle + 2 * (base + DRAIN_WORDS - words_done) + 1;

    // Read edge and stall
    found        = 1'b0;
    capture_edge = 0;
    stall        = 0;
    for (int attempt = 0; (attempt < 4) && !found; attempt++) begin
      wanted = (place + attempt) % 4;
      for (int stall_cycles = 0; (stall_cycles < 4) && !found; stall_cycles++) begin
        for (longint edge_number = cfg_count + 8; (edge_number < cfg_count + 80) && !found; edge_number++) begin
          if (window_place(real'(predicted + 2 * stall_cycles), capture_instant(edge_number)) == wanted) begin
            found        = 1'b1;
            capture_edge = edge_number;
            stall        = stall_cycles;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("bench sequence: no STATUS read puts the drain end at %0d near its window", predicted));
    end

    ready_mode = 3;
    stall_left = stall;
    status_read_at(capture_edge);
    while (model.drain_active) begin
      @(posedge clk_main);
    end
    ready_mode = 0;
    count_place(1, real'(model.drain_end_cycle + 1), capture_instant(capture_edge));
  endtask

  // Main reset in mid-drain, asserted at place in the window of a STATUS
  // read, and released on a clk_main edge of the given parity, which sets
  // the phase of rd_clk from then on
  task automatic reset_read(int place, int parity);
    longint capture_edge;
    real    capture;
    longint assertion;
    longint base;

    wait_drain_idle();
    base = words_done;
    start_read(place - 4);
    wait_words(base + 100 + 40 * place);

    // Reset against a read
    ring_idle();
    capture_edge = cfg_count + 12;
    capture      = capture_instant(capture_edge);
    assertion    = edge_at_place(capture, place, 0.37);
    fork
      status_read_at(capture_edge);
      begin
        while (cycle < assertion) begin
          @(posedge clk_main);
        end
        #(period_ns * 0.37);
        main_reset_assert_now();
        repeat (32) @(posedge clk_main);
        if ((cycle % 2) != parity) begin
          @(posedge clk_main);
        end
        #(period_ns * 0.37);
        main_reset_release_now();
      end
    join
    count_place(2, real'(assertion) + 0.37, capture);

    // Idle after the release and the clear sweep
    ring_check(16'h0006);
    while (cycle < release_cycle + SWEEP_CYCLES + SWEEP_MARGIN + 60) begin
      @(posedge clk_main);
    end
    ring_check(16'h0006);
  endtask

  task automatic test_drain_status();
    string  changes [3];
    int     parity;

    for (int kind = 0; kind < 3; kind++) begin
      window_hits[kind] = '{0, 0, 0, 0};
    end
    start_up();
    set_acquire(1'b1);
    ring_check(16'h0006);

    // Swap and end at each place, with rd_clk in the phase after start-up.
    // The drain end falls only on every other clk_main edge, so this phase
    // reaches two of the four end places.
    for (int round = 0; round < 4; round++) begin
      longint base;
      wait_drain_idle();
      base = words_done;
      swap_read(round);
      ring_check(16'h0006);
      wait_words(base + 1000);
      ring_check(16'h0006);
      end_read(round, base);
      ring_check(16'h0006);
      $display("drain_status: round %0d, drain ended at cycle %0d", round, model.drain_end_cycle + 1);
    end

    // Main reset at each place, released in the other rd_clk phase
    parity = int'((release_cycle + 1) % 2);
    for (int place = 0; place < 4; place++) begin
      reset_read(place, parity);
      $display("drain_status: main reset at place %0d, released at cycle %0d", place, release_cycle);
    end

    // Drain start and end, with the end on the other edges. With the drain
    // starts of the main reset rounds, the window's edge takes each of the
    // eight edges from four before the drain start to three after it.
    for (int round = 0; round < 4; round++) begin
      longint base;
      wait_drain_idle();
      base = words_done;
      start_read(round);
      wait_words(base + 1000);
      ring_check(16'h0006);
      end_read(round + 1, base);
      $display("drain_status: round %0d, drain ended at cycle %0d", round + 4, model.drain_end_cycle + 1);
    end
    wait_drain_idle();
    ring_check(16'h0006);

    // Every place reached
    changes = '{"swap", "drain end", "main reset"};
    for (int kind = 0; kind < 3; kind++) begin
      $display("drain_status: reads at the %s: %0d before, %0d inside, %0d and %0d after the window",
               changes[kind], window_hits[kind][0], window_hits[kind][1], window_hits[kind][2],
               window_hits[kind][3]);
      for (int place = 0; place < 4; place++) begin
        if (window_hits[kind][place] == 0) begin
          fail($sformatf("bench sequence: no read with the %s at place %0d of its window", changes[kind], place));
        end
      end
    end
    read_main_registers();
  endtask

  // ===========================================================================
  // Watchdog and sequence
  // ===========================================================================

  initial begin
    real watchdog_ms;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cfg_ratio     = int'(cfg_period_ns / period_ns + 0.999);
    cfg_offset_ns = 37.3 + 1.1 * (seed % 7);
    model         = new(cfg_ratio, cfg_period_ns / period_ns);
    for (int h = 0; h < 64; h++) begin
      segment_mask[h] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      on_port[i]    = idle_of();
      lfsr_known[i] = 1'b0;
      for (int k = 0; k < 64; k++) begin
        dither_seen[i][k] = 0;
      end
    end
    for (int k = 0; k < 64; k++) begin
      edge_cycle[k] = 0;
    end

    watchdog_ms = 40.0;
    fork
      run_main_clock();
      run_cfg_clock();
      begin
        #(watchdog_ms * 1.0e6);
        fail("watchdog: the run did not finish");
      end
    join_none

    $display("test %s, seed %0d, clk_main period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "coarse":       test_coarse();
      "sync_page":    test_sync_page();
      "forwarding":   test_forwarding();
      "segments":     test_segments();
      "fold_window":  test_fold_window();
      "drain":        test_drain();
      "ring":         test_ring();
      "main_reset":   test_main_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "drain_status": test_drain_status();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_model();
    if (model.drain_expected()) begin
      fail("a drain was still expected at the end of the run");
    end
    if (drains_done == 0) begin
      fail("no drain was checked");
    end
    $display("%0d drains, %0d readout words, %0d ring accesses, %0d dither words checked", drains_done,
             words_done, ring_accesses, dithers_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
