// -----------------------------------------------------------------------------
// reset_crossings_tb.sv
// Held words steady at resets between clock domains
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_crossings_tb;

  localparam real MAIN_PERIOD    = 12.5;
  localparam real ADC_PERIOD     = 50.0;
  localparam real CFG_PERIOD     = 100.4;
  localparam int  MAIN_RESET     = 32;
  localparam int  CFG_RESET      = 4;
  localparam int  SWEEP_CYCLES   = 700;
  localparam int  REPLY_LIMIT    = 600;
  localparam int  GAIN_WRITES    = 32;
  localparam int  RELEASE_STEPS  = 112;
  localparam int  CLEAR_STEPS    = 64;
  localparam real CLEAR_FIRST    = -200.13;
  localparam real CLEAR_STEP     = 4.7;
  localparam real WATCHDOG_NS    = 5_000_000.0;

  localparam int  STATUS_OK        = 0;
  localparam int  STATUS_NOT_READY = 3;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "backend_device.svh"

  always #(MAIN_PERIOD / 2.0) clk_main = !clk_main;

  // clk_cfg starts a quarter period late, and 0.4 ns over 100 ns its edges
  // walk across clk_main's without ever meeting a rising one
  longint  cfg_count = 0;
  realtime cfg_rise  = 0.0;

  initial begin
    #(CFG_PERIOD / 4.0);
    forever begin
      cfg_count = cfg_count + 1;
      cfg_rise  = $realtime;
      clk_cfg   = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg   = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Failure
  // ===========================================================================

  // Errors by kind, the first few of each printed
  localparam int KIND_GAIN     = 0;
  localparam int KIND_RING     = 1;
  localparam int KIND_LANE     = 2;
  localparam int KIND_CLEAR    = 3;
  localparam int KIND_WORD     = 4;
  localparam int KIND_SEQUENCE = 5;
  localparam int SHOWN         = 8;

  int error_count      = 0;
  int kind_errors  [6] = '{0, 0, 0, 0, 0, 0};

  task automatic fail_kind(input int kind, input string message);
    error_count++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= SHOWN) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  task automatic fail(input string message);
    fail_kind(KIND_SEQUENCE, message);
  endtask

  // ===========================================================================
  // Gain macro port 0
  // ===========================================================================

  // Enable, write enable, mask, address and data of each macro's port 0
  wire [63:0] gain_port_0 = {dut.u_gain_0.port_enable_0, dut.u_gain_0.port_write_0, dut.u_gain_0.port_mask_0,
                             dut.u_gain_0.port_address_0, dut.u_gain_0.port_write_data_0};
  wire [63:0] gain_port_1 = {dut.u_gain_1.port_enable_0, dut.u_gain_1.port_write_0, dut.u_gain_1.port_mask_0,
                             dut.u_gain_1.port_address_0, dut.u_gain_1.port_write_data_0};

  wire gain_write_enabled = (dut.u_gain_0.port_enable_0 && dut.u_gain_0.port_write_0) ||
                            (dut.u_gain_1.port_enable_0 && dut.u_gain_1.port_write_0);

  realtime gain_clock_rise  = -1.0;
  bit      gain_written [2] = '{1'b0, 1'b0};

  always @(posedge dut.u_gain_0.clk_main) gain_clock_rise = $realtime;

  // While a write is enabled before or after a change, the port changes only
  // on a rising edge of the macro clock
  task automatic gain_port_change(input int table_number, input bit enable, input bit write);
    bit write_now;
    write_now = (enable === 1'b1) && (write === 1'b1);
    if ((gain_written[table_number] || write_now) && ($realtime != gain_clock_rise)) begin
      fail_kind(KIND_GAIN, $sformatf("gain table %0d port 0 changed %0.3f ns after the clk_main edge with a write enabled (write enable %b before, %b after)",
                                     table_number, $realtime - gain_clock_rise, gain_written[table_number],
                                     write_now));
    end
    gain_written[table_number] = write_now;
  endtask

  always @(gain_port_0) gain_port_change(0, dut.u_gain_0.port_enable_0, dut.u_gain_0.port_write_0);
  always @(gain_port_1) gain_port_change(1, dut.u_gain_1.port_enable_0, dut.u_gain_1.port_write_0);

  // ===========================================================================
  // Ring request words
  // ===========================================================================

  // A zero-delay simulation shows an asynchronous clear of these registers,
  // but not the one that the ring reset can make at their inputs inside the
  // setup window (the load enable and packet words that feed them). The
  // reset path check (scripts/check_reset_paths.tcl) covers that case: no
  // path from a reset port through an asynchronous clear may reach the data
  // input of a crossing register or a gain macro's write port.
  wire [63:0] ring_request_words = {dut.u_register_ring.main_request, dut.u_register_ring.main_request_write,
                                    dut.u_register_ring.main_request_gain,
                                    dut.u_register_ring.main_request_address,
                                    dut.u_register_ring.main_request_data};

  realtime ring_clock_rise = -1.0;

  always @(posedge dut.u_register_ring.clk_ring) ring_clock_rise = $realtime;

  always @(ring_request_words) begin
    if (($realtime > 0.0) && ($realtime != ring_clock_rise)) begin
      fail_kind(KIND_RING, $sformatf("ring request words changed %0.3f ns after the clk_ring edge, to 0x%0h",
                                     $realtime - ring_clock_rise, ring_request_words));
    end
  end

  // ===========================================================================
  // Lane channel settings
  // ===========================================================================

  // Stimulus phases that count near misses
  localparam int PHASE_OTHER   = 0;
  localparam int PHASE_RELEASE = 1;
  localparam int PHASE_CLEAR   = 2;

  int      phase              = PHASE_OTHER;
  int      changed_lane       = -1;
  realtime last_change_time   = 0.0;
  int      channel_changes    = 0;
  int      near_first_edges   = 0;
  int      near_clear         = 0;
  int      lane_loads         = 0;

  // A lane takes its settings only where they have been steady for a whole
  // clk_main cycle before the clk_adc edge
  task automatic lane_edge(input int lane, input int edge_number, input realtime change_time,
                           input bit from_clear, input logic load);
    realtime distance;
    distance = $realtime - change_time;
    if (distance < MAIN_PERIOD) begin
      if ((phase == PHASE_RELEASE) && !from_clear && (edge_number <= 3)) begin
        near_first_edges++;
      end
      if ((phase == PHASE_CLEAR) && from_clear) begin
        near_clear++;
      end
    end
    if (load === 1'b1) begin
      lane_loads++;
      if ((distance < MAIN_PERIOD) && from_clear) begin
        fail_kind(KIND_CLEAR, $sformatf("lane %0d loads its channel settings %0.3f ns after the ring reset cleared them",
                                        lane, distance));
      end else if (distance < MAIN_PERIOD) begin
        fail_kind(KIND_LANE, $sformatf("lane %0d loads its channel settings at clk_adc edge %0d after the main reset, %0.3f ns after they changed",
                                       lane, edge_number, distance));
      end
    end
  endtask

  for (genvar i = 0; i < 16; i++) begin : g_lane_watch
    wire [63:0] settings = {dut.g_lane[i].u_lane.channel_enable, dut.g_lane[i].u_lane.channel_low_limit};

    realtime change_time = -1000.0;
    bit      from_clear  = 1'b0;
    int      edge_number = 0;

    always @(settings) begin
      change_time      = $realtime;
      from_clear       = !rst_cfg_n;
      changed_lane     = i;
      last_change_time = $realtime;
      channel_changes  = channel_changes + 1;
    end

    always @(posedge rst_main_n) edge_number = 0;

    always @(posedge dut.g_lane[i].u_lane.clk_adc) begin
      edge_number = edge_number + 1;
      lane_edge(i, edge_number, change_time, from_clear, dut.g_lane[i].u_lane.config_load);
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  int main_resets_in_write   = 0;
  int ring_resets_in_request = 0;
  int ring_resets            = 0;

  function automatic real fraction();
    return real'($urandom % 900 + 50) / 1000.0;
  endfunction

  task automatic main_reset_assert();
    if (gain_write_enabled) begin
      main_resets_in_write++;
    end
    rst_main_n = 1'b0;
  endtask

  // Released inside a clk_main cycle, never on its edge
  task automatic main_reset_release();
    @(posedge clk_main);
    #(MAIN_PERIOD * fraction());
    rst_main_n = 1'b1;
  endtask

  task automatic main_reset_pulse();
    main_reset_assert();
    repeat (MAIN_RESET + $urandom % 8) @(posedge clk_main);
    main_reset_release();
  endtask

  // The next packet may start four clk_cfg cycles after the release
  task automatic ring_reset_pulse();
    if (dut.u_register_ring.main_request === 1'b1) begin
      ring_resets_in_request++;
    end
    ring_resets++;
    rst_cfg_n = 1'b0;
    #(CFG_RESET * CFG_PERIOD + CFG_PERIOD * fraction());
    rst_cfg_n = 1'b1;
    repeat (CFG_RESET + 1) @(posedge clk_cfg);
  endtask

  task automatic wait_main_running();
    repeat (40) @(posedge clk_main);
    repeat (6) @(posedge clk_cfg);
  endtask

  // ===========================================================================
  // Ring host
  // ===========================================================================

  realtime     command_edge = 0.0;
  realtime     reply_edge   = 0.0;
  logic [15:0] reply_words [3];
  int          last_latency = 0;

  // Three words on consecutive clk_cfg cycles, driven 20 ns after the edge
  task automatic send_packet(input logic [15:0] command, input logic [15:0] address,
                             input logic [15:0] data);
    @(posedge clk_cfg);
    #20.0;
    cfg_in_frame = 1'b1;
    cfg_in_data  = command;
    @(posedge clk_cfg);
    command_edge = $realtime;
    #20.0;
    cfg_in_frame = 1'b0;
    cfg_in_data  = address;
    @(posedge clk_cfg);
    #20.0;
    cfg_in_data  = data;
    @(posedge clk_cfg);
    #20.0;
    cfg_in_data  = '0;
  endtask

  // A packet is lost when the ring reset is asserted before its reply ends
  task automatic access(input int address, input bit write, input int data, output int status,
                        output int value, output bit lost);
    int     resets_before;
    int     index;
    longint sent_cfg;
    resets_before = ring_resets;
    status        = STATUS_NOT_READY;
    value         = 0;
    lost          = 1'b0;
    index         = 0;
    send_packet({8'($urandom), 7'd0, write}, 16'(address), 16'(data));
    sent_cfg = cfg_count;
    while (index < 3) begin
      @(negedge clk_cfg);
      if (ring_resets != resets_before) begin
        lost = 1'b1;
        return;
      end
      if ((index > 0) || (cfg_out_frame === 1'b1)) begin
        if (index == 0) begin
          last_latency = int'(cfg_count - sent_cfg);
          reply_edge   = cfg_rise;
        end
        reply_words[index] = cfg_out_data;
        index++;
      end else if (cfg_count > sent_cfg + REPLY_LIMIT) begin
        fail($sformatf("no reply to 0x%04h within %0d clk_cfg cycles", 16'(address), REPLY_LIMIT));
        lost = 1'b1;
        return;
      end
    end
    status = reply_words[0][7:6];
    value  = reply_words[2];
    @(posedge clk_cfg);
  endtask

  task automatic access_ok(input int address, input bit write, input int data, output int value);
    int status;
    bit lost;
    access(address, write, data, status, value, lost);
    if (lost) begin
      fail($sformatf("access to 0x%04h lost", 16'(address)));
    end else if (status != STATUS_OK) begin
      fail($sformatf("access to 0x%04h answered status %0d", 16'(address), status));
    end
  endtask

  // ===========================================================================
  // Gain words
  // ===========================================================================

  // Low halves at address 0 of both tables, where a cleared request lands
  int sentinel_address [2] = '{16'h8000, 16'h8400};
  int sentinel_value   [2] = '{16'h5A3C, 16'hC3A5};

  function automatic int gain_address(input int channel, input int segment, input int half);
    return 16'h8000 | (channel << 5) | (segment << 1) | half;
  endfunction

  // Any channel and segment but those of the sentinels
  function automatic int random_gain_address();
    int channel;
    channel = $urandom % 64;
    return gain_address(channel, 1 + $urandom % 15, $urandom % 2);
  endfunction

  // Read back as before the write or as written, never a third value
  task automatic check_gain_word(input int address, input int before_value, input int written);
    int value;
    access_ok(address, 1'b0, 0, value);
    if ((value != before_value) && (value != written)) begin
      fail_kind(KIND_WORD, $sformatf("gain word 0x%04h reads 0x%04h, neither 0x%04h before nor 0x%04h written",
                                     16'(address), 16'(value), 16'(before_value), 16'(written)));
    end
    for (int t = 0; t < 2; t++) begin
      access_ok(sentinel_address[t], 1'b0, 0, value);
      if (value != sentinel_value[t]) begin
        fail_kind(KIND_WORD, $sformatf("gain word 0x%04h reads 0x%04h, written 0x%04h and never since",
                                       16'(sentinel_address[t]), 16'(value), 16'(sentinel_value[t])));
      end
    end
  endtask

  // Half of the resets fall inside the clk_main cycle in which the macro
  // writes, the others at random points of the access
  task automatic gain_write_main_reset(input int step);
    int     address;
    int     before_value;
    int     written;
    int     status;
    int     value;
    bit     lost;
    longint give_up;
    address      = random_gain_address();
    before_value = $urandom % 65536;
    written      = before_value ^ (1 + $urandom % 65535);
    access_ok(address, 1'b1, before_value, value);
    fork
      access(address, 1'b1, written, status, value, lost);
      begin
        wait (cfg_in_frame === 1'b1);
        @(posedge clk_cfg);
        if (step % 2 == 0) begin
          give_up = cfg_count + 80;
          wait (gain_write_enabled || (cfg_count >= give_up));
          #(MAIN_PERIOD * fraction());
        end else begin
          repeat ($urandom % (last_latency + 4)) @(posedge clk_cfg);
          #(CFG_PERIOD * fraction());
        end
        main_reset_pulse();
      end
    join
    wait_main_running();
    check_gain_word(address, before_value, written);
  endtask

  task automatic gain_write_ring_reset(input int step);
    int address;
    int before_value;
    int written;
    int status;
    int value;
    bit lost;
    address      = random_gain_address();
    before_value = $urandom % 65536;
    written      = before_value ^ (1 + $urandom % 65535);
    access_ok(address, 1'b1, before_value, value);
    fork
      access(address, 1'b1, written, status, value, lost);
      begin
        wait (cfg_in_frame === 1'b1);
        @(posedge clk_cfg);
        repeat (step % (last_latency + 4)) @(posedge clk_cfg);
        #(CFG_PERIOD * fraction());
        ring_reset_pulse();
      end
    join
    check_gain_word(address, before_value, written);
  endtask

  // ===========================================================================
  // Channel settings
  // ===========================================================================

  int channel_value [64];

  function automatic int channel_address(input int lane, input int channel);
    return 16'hC000 | (lane << 8) | channel;
  endfunction

  // A new value differs from the last in ENABLE and in LOW_LIMIT
  function automatic int next_channel_value(input int number, input int step);
    return (channel_value[number] ^ 16'h8000 ^ ((step * 16'h2A5 + 1) & 16'h0FFF)) & 16'h8FFF;
  endfunction

  // Times from a CHANNEL write's command word to the change at the lane and
  // to the reply's command word, which grow along the ring
  realtime change_latency [16];
  realtime reply_latency  [16];

  // From the clk_main edge that follows the release of rst_main_n to the
  // lanes' first clk_adc edge, which the specification fixes
  realtime first_edge_delay = 0.0;

  function automatic realtime next_main_edge(input realtime at);
    return MAIN_PERIOD / 2.0 + MAIN_PERIOD * $ceil((at - MAIN_PERIOD / 2.0) / MAIN_PERIOD);
  endfunction

  task automatic measure_channel_latency();
    int      value;
    int      changes_before;
    realtime release_time;

    main_reset_pulse();
    release_time = $realtime;
    @(posedge dut.g_lane[0].u_lane.clk_adc);
    first_edge_delay = $realtime - next_main_edge(release_time);
    wait_main_running();

    for (int lane = 0; lane < 16; lane++) begin
      changes_before = channel_changes;
      value          = next_channel_value(4 * lane + 3, lane);
      access_ok(channel_address(lane, 3), 1'b1, value, value);
      channel_value[4 * lane + 3] = value;
      if ((channel_changes == changes_before) || (changed_lane != lane)) begin
        fail($sformatf("CHANNEL write to lane %0d channel 3 never reached the lane", lane));
      end
      change_latency[lane] = last_change_time - command_edge;
      reply_latency[lane]  = reply_edge - command_edge;
    end
    $display("CHANNEL write latency: %0.1f to %0.1f ns to the lane, %0.1f to %0.1f ns to the reply, first clk_adc edge %0.1f ns after the release",
             change_latency[0], change_latency[15], reply_latency[0], reply_latency[15], first_edge_delay);
    repeat (12) @(posedge lane_clk);
  endtask

  // CHANNEL write whose command word is sampled at a planned clk_cfg edge,
  // with the main reset released so that the lane's first clk_adc edge, or
  // in every third step its third, is the first clk_main edge after the
  // change
  task automatic channel_write_at_release(input int step);
    int      lane;
    int      channel;
    int      number;
    int      value;
    int      status;
    int      reply;
    bit      lost;
    realtime planned_edge;
    realtime target_edge;
    realtime release_time;
    lane    = step % 16;
    channel = (step / 16) % 4;
    number  = 4 * lane + channel;
    value   = next_channel_value(number, step);

    @(posedge clk_main);
    #(MAIN_PERIOD * fraction());
    main_reset_assert();
    repeat (8) @(posedge clk_cfg);
    planned_edge = $realtime + 5.0 * CFG_PERIOD;
    target_edge  = next_main_edge(planned_edge + change_latency[lane]);
    if (step % 3 == 2) begin
      target_edge = target_edge - 2.0 * ADC_PERIOD;
    end
    release_time = target_edge - first_edge_delay - MAIN_PERIOD * fraction();
    fork
      begin
        repeat (3) @(posedge clk_cfg);
        access(channel_address(lane, channel), 1'b1, value, status, reply, lost);
      end
      begin
        #(release_time - $realtime);
        rst_main_n = 1'b1;
      end
    join
    if (command_edge != planned_edge) begin
      fail($sformatf("test sequence: command word sampled at %0t, planned at %0t", command_edge, planned_edge));
    end
    if (lost || (status != STATUS_OK)) begin
      fail($sformatf("CHANNEL write 0x%04h answered status %0d", 16'(channel_address(lane, channel)), status));
    end
    channel_value[number] = value;
    repeat (80) @(posedge clk_main);
  endtask

  // CHANNEL write, then the ring reset offset ns from the edge that sends
  // the write's reply, as the write completes and the lane loads it
  task automatic channel_write_then_clear(input int step);
    int      lane;
    int      channel;
    int      number;
    int      value;
    int      status;
    int      reply;
    bit      lost;
    lane    = step % 16;
    channel = (step / 16) % 4;
    number  = 4 * lane + channel;
    value   = next_channel_value(number, step);
    fork
      access(channel_address(lane, channel), 1'b1, value, status, reply, lost);
      begin
        wait (cfg_in_frame === 1'b1);
        @(posedge clk_cfg);
        #(reply_latency[lane] + CLEAR_FIRST + CLEAR_STEP * step);
        ring_reset_pulse();
      end
    join
    for (int h = 0; h < 64; h++) begin
      channel_value[h] = 16'h8000;
    end
    repeat (12) @(posedge lane_clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int value;
    $timeformat(-9, 3, " ns", 0);
    for (int h = 0; h < 64; h++) begin
      channel_value[h] = 16'h8000;
    end

    // Both resets asserted by an edge, released apart
    #(1.0);
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (CFG_RESET + 2) @(posedge clk_cfg);
    #(30.0);
    rst_cfg_n = 1'b1;
    repeat (MAIN_RESET + 8) @(posedge clk_main);
    #(4.0);
    rst_main_n = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge clk_main);

    for (int t = 0; t < 2; t++) begin
      access_ok(sentinel_address[t], 1'b1, sentinel_value[t], value);
    end

    // Gain writes met by the main reset, then by the ring reset
    for (int step = 0; step < GAIN_WRITES; step++) begin
      gain_write_main_reset(step);
    end
    $display("gain writes met by a main reset: %0d, %0d inside the macro's write cycle", GAIN_WRITES,
             main_resets_in_write);
    for (int step = 0; step < GAIN_WRITES; step++) begin
      gain_write_ring_reset(step);
    end
    $display("gain writes met by a ring reset: %0d, %0d while a request was held", GAIN_WRITES,
             ring_resets_in_request);

    // CHANNEL writes across the end of a main reset
    measure_channel_latency();
    phase = PHASE_RELEASE;
    for (int step = 0; step < RELEASE_STEPS; step++) begin
      channel_write_at_release(step);
    end
    $display("CHANNEL writes across a main reset release: %0d, %0d changes within a clk_main cycle before a lane's first three clk_adc edges",
             RELEASE_STEPS, near_first_edges);

    // CHANNEL writes cleared by the ring reset
    phase = PHASE_CLEAR;
    for (int step = 0; step < CLEAR_STEPS; step++) begin
      channel_write_then_clear(step);
    end
    phase = PHASE_OTHER;
    $display("CHANNEL writes cleared by a ring reset: %0d, %0d clears within a clk_main cycle before a clk_adc edge",
             CLEAR_STEPS, near_clear);

    // Every case reached
    if (main_resets_in_write == 0) begin
      fail("no main reset was asserted inside a gain write's cycle");
    end
    if (ring_resets_in_request == 0) begin
      fail("no ring reset was asserted while a request was held");
    end
    if (near_first_edges == 0) begin
      fail("no CHANNEL write reached a lane within a clk_main cycle before its first clk_adc edges");
    end
    if (near_clear == 0) begin
      fail("no ring reset cleared CHANNEL within a clk_main cycle before a clk_adc edge");
    end

    if (error_count == 0) begin
      $display("RESET CROSSINGS PASS: %0d gain writes met by resets, %0d CHANNEL writes across resets, %0d lane loads with steady settings",
               2 * GAIN_WRITES, RELEASE_STEPS + CLEAR_STEPS, lane_loads);
    end else begin
      $display("RESET CROSSINGS FAIL: %0d errors (gain port %0d, ring request words %0d, lane loads after a main reset %0d, lane loads at a ring reset clear %0d, gain words %0d, sequence %0d)",
               error_count, kind_errors[KIND_GAIN], kind_errors[KIND_RING], kind_errors[KIND_LANE],
               kind_errors[KIND_CLEAR], kind_errors[KIND_WORD], kind_errors[KIND_SEQUENCE]);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("RESET CROSSINGS FAIL: watchdog");
    $finish;
  end

endmodule
