// -----------------------------------------------------------------------------
// register_ring.sv
// Ring entry and exit, global registers, main-domain requests
// -----------------------------------------------------------------------------

module register_ring (
  input  logic        clk_ring,
  input  logic        ring_reset_n,
  input  logic        ring_running,

  // Ring port
  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_frame,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_frame,

  // Node chain
  output logic [15:0] chain_out_data,
  output logic        chain_out_frame,
  input  logic [15:0] chain_in_data,
  input  logic        chain_in_frame,

  // Main-domain status
  input  logic        main_running,
  output logic        main_in_reset,
  input  logic        clear_busy,
  input  logic        acquisition_active,
  input  logic        drain_busy,

  // Configuration held words
  output logic        acquire_enable,
  output logic [7:0]  laser_period_minus_one,
  output logic [19:0] window_start,
  output logic [3:0]  bin_shift,
  output logic        config_update,

  // Main-domain request channel
  output logic        main_request,
  output logic        main_request_write,
  output logic        main_request_gain,
  output logic [10:0] main_request_address,
  output logic [15:0] main_request_data,
  input  logic        main_acknowledge,
  input  logic [15:0] main_reply_data,
  input  logic [1:0]  main_reply_status
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  STATUS_OK        = 2'd0;
  localparam logic [1:0]  STATUS_NO_SUCH   = 2'd1;
  localparam logic [1:0]  STATUS_REFUSED   = 2'd2;
  localparam logic [1:0]  STATUS_NOT_READY = 2'd3;

  localparam logic [1:0]  SPACE_GLOBAL     = 2'd0;
  localparam logic [1:0]  SPACE_MAIN       = 2'd1;
  localparam logic [1:0]  SPACE_GAIN       = 2'd2;
  localparam logic [1:0]  SPACE_LANE       = 2'd3;

  localparam logic [11:0] BLOCK_IDENTITY   = 12'h7C5;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_ADDRESS,
    STATE_DATA,
    STATE_DECODE,
    STATE_MAIN_START,
    STATE_MAIN_WAIT,
    STATE_CHAIN_COMMAND,
    STATE_CHAIN_DATA,
    STATE_CHAIN_WAIT,
    STATE_CHAIN_REPLY,
    STATE_REPLY_COMMAND,
    STATE_REPLY_ADDRESS,
    STATE_REPLY_DATA
  } ring_state_t;

  ring_state_t state;

  logic [15:0] packet_command;
  logic [15:0] packet_address;
  logic [15:0] packet_data;
  logic [1:0]  reply_status;
  logic [15:0] reply_value;
  logic [15:0] discarded;
  logic        main_access;
  logic        main_reset_met;
  logic [1:0]  status_out;

  // ---------------------------------------------------------------------------
  // Metal revision
  // ---------------------------------------------------------------------------

  // Each revision bit comes from its own tie cell, which synthesis and the
  // layout keep. A metal change moves a bit's wire from LO to the cell's
  // unused HI output, so the revision counts without new base layers.
  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    (* keep *) sky130_fd_sc_hd__conb_1 u_tie (
      .HI (),
      .LO (metal_revision[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Synchronizers from the main domain
  // ---------------------------------------------------------------------------

  logic main_running_sync;
  logic main_in_reset_previous;
  logic main_acknowledge_sync;
  logic clear_busy_sync;
  logic acquisition_active_sync;
  logic drain_busy_sync;

  // The handshake synchronizers have no reset, so a ring reset never makes a
  // request in flight look acknowledged or the main domain look running
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_main_reset (
    .clock    (clk_ring),
    .reset_n  (1'b1),
    .data_in  (main_running),
    .data_out (main_running_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_main_acknowledge (
    .clock    (clk_ring),
    .reset_n  (1'b1),
    .data_in  (main_acknowledge),
    .data_out (main_acknowledge_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_clear_busy (
    .clock    (clk_ring),
    .reset_n  (ring_reset_n),
    .data_in  (clear_busy),
    .data_out (clear_busy_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_acquisition_active (
    .clock    (clk_ring),
    .reset_n  (ring_reset_n),
    .data_in  (acquisition_active),
    .data_out (acquisition_active_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_drain_busy (
    .clock    (clk_ring),
    .reset_n  (ring_reset_n),
    .data_in  (drain_busy),
    .data_out (drain_busy_sync)
  );

  assign main_in_reset = !main_running_sync;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [1:0] space;
  logic       packet_write;
  logic       global_valid;
  logic       global_writable;
  logic       main_valid;
  logic       gain_valid;
  logic       lane_valid;
  logic       lane_channel_write;
  logic [15:0] global_value;

  assign space        = packet_address[15:14];
  assign packet_write = packet_command[0];

  assign global_valid    = (packet_address[13:3] == 11'd0);
  assign global_writable = (packet_address[2:0] >= 3'd1) && (packet_address[2:0] <= 3'd5);

  assign main_valid = !packet_write
                   && (packet_address[13:3] == 11'd0)
                   && ((packet_address[2:1] == 2'd0) || packet_address[2]);

  assign gain_valid = (packet_address[13:11] == 3'd0);

  // Lane space: kind 0 is CHANNEL (read and write), kind 1 is RATE (read only,
  // bit 2 requests a snapshot)
  always_comb begin
    lane_valid = (packet_address[13:12] == 2'd0)
              && (packet_address[7:6] == 2'd0)
              && !packet_address[3];
    if (packet_address[5:4] == 2'd0) begin
      lane_valid = lane_valid && !packet_address[2];
    end else if (packet_address[5:4] == 2'd1) begin
      lane_valid = lane_valid && !packet_write;
    end else begin
      lane_valid = 1'b0;
    end
  end

  assign lane_channel_write = packet_write && (packet_address[5:4] == 2'd0);

  always_comb begin
    case (packet_address[2:0])
      3'd0:    global_value = {BLOCK_IDENTITY, metal_revision};
      3'd1:    global_value = {15'd0, acquire_enable};
      3'd2:    global_value = {8'd0, laser_period_minus_one};
      3'd3:    global_value = window_start[15:0];
      3'd4:    global_value = {12'd0, window_start[19:16]};
      3'd5:    global_value = {12'd0, bin_shift};
      3'd6:    global_value = {12'd0, drain_busy_sync, acquisition_active_sync, clear_busy_sync, main_in_reset};
      default: global_value = discarded;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Packet control
  // ---------------------------------------------------------------------------


  logic global_write;
  logic main_start;
  logic lane_write_done;

  assign global_write = ring_running
                     && (state == STATE_DECODE)
                     && (space == SPACE_GLOBAL)
                     && global_valid
                     && packet_write
                     && global_writable;

  assign main_start = ring_running
                   && (state == STATE_MAIN_START)
                   && !main_in_reset
                   && !main_request
                   && !main_acknowledge_sync;

  assign lane_write_done = ring_running
                        && (state == STATE_CHAIN_WAIT)
                        && chain_in_frame
                        && (chain_in_data[1:0] == STATUS_OK)
                        && lane_channel_write;

  // The packet state clears on clk_ring edges while the ring is held, never
  // asynchronously, since it selects and feeds the words that the main domain
  // and the lanes sample
  always_ff @(posedge clk_ring) begin
    if (!ring_running) begin
      state          <= STATE_IDLE;
      packet_command <= 16'd0;
      packet_address <= 16'd0;
      packet_data    <= 16'd0;
      reply_status   <= STATUS_OK;
      reply_value    <= 16'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cfg_in_frame) begin
            packet_command <= cfg_in_data;
            state          <= STATE_ADDRESS;
          end
        end

        STATE_ADDRESS: begin
          packet_address <= cfg_in_data;
          state          <= STATE_DATA;
        end

        STATE_DATA: begin
          packet_data <= cfg_in_data;
          state       <= STATE_DECODE;
        end

        STATE_DECODE: begin
          reply_value <= 16'd0;
          case (space)
            SPACE_GLOBAL: begin
              if (!global_valid || (packet_write && !global_writable)) begin
                reply_status <= STATUS_NO_SUCH;
              end else begin
                reply_status <= STATUS_OK;
                reply_value  <= global_value;
              end
              state <= STATE_REPLY_COMMAND;
            end

            SPACE_MAIN, SPACE_GAIN: begin
              if ((space == SPACE_MAIN) ? !main_valid : !gain_valid) begin
                reply_status <= STATUS_NO_SUCH;
                state        <= STATE_REPLY_COMMAND;
              end else if (main_in_reset) begin
                reply_status <= STATUS_NOT_READY;
                state        <= STATE_REPLY_COMMAND;
              end else if ((space == SPACE_GAIN) && acquire_enable) begin
                reply_status <= STATUS_REFUSED;
                state        <= STATE_REPLY_COMMAND;
              end else begin
                state <= STATE_MAIN_START;
              end
            end

            default: begin
              if (!lane_valid) begin
                reply_status <= STATUS_NO_SUCH;
                state        <= STATE_REPLY_COMMAND;
              end else begin
                state <= STATE_CHAIN_COMMAND;
              end
            end
          endcase
        end

        // A previous handshake may still be releasing after a ring reset
        STATE_MAIN_START: begin
          if (main_in_reset) begin
            reply_status <= STATUS_NOT_READY;
            state        <= STATE_REPLY_COMMAND;
          end else if (main_start) begin
            state <= STATE_MAIN_WAIT;
          end
        end

        STATE_MAIN_WAIT: begin
          if (main_in_reset) begin
            reply_status <= STATUS_NOT_READY;
            state        <= STATE_REPLY_COMMAND;
          end else if (main_acknowledge_sync) begin
            reply_status <= main_reply_status;
            reply_value  <= main_reply_data;
            state        <= STATE_REPLY_COMMAND;
          end
        end

        STATE_CHAIN_COMMAND: begin
          state <= STATE_CHAIN_DATA;
        end

        STATE_CHAIN_DATA: begin
          state <= STATE_CHAIN_WAIT;
        end

        STATE_CHAIN_WAIT: begin
          if (chain_in_frame) begin
            reply_status <= chain_in_data[1:0];
            state        <= STATE_CHAIN_REPLY;
          end
        end

        STATE_CHAIN_REPLY: begin
          reply_value <= chain_in_data;
          state       <= STATE_REPLY_COMMAND;
        end

        STATE_REPLY_COMMAND: begin
          reply_status <= status_out;
          state        <= STATE_REPLY_ADDRESS;
        end

        STATE_REPLY_ADDRESS: begin
          state <= STATE_REPLY_DATA;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Main reset during an access
  // ---------------------------------------------------------------------------

  // A main-domain, gain or RATE reply can be produced before the ring sees a
  // main reset that met the access, and a RATE reply then still passes the
  // nodes behind its lane. Any sight of the reset from decode to the reply
  // turns the reply into NOT_READY.
  assign main_access = (space == SPACE_MAIN)
                    || (space == SPACE_GAIN)
                    || ((space == SPACE_LANE) && (packet_address[5:4] == 2'd1));

  always_ff @(posedge clk_ring) begin
    if (!ring_running || (state == STATE_IDLE)) begin
      main_reset_met <= 1'b0;
    end else if (main_in_reset && (state != STATE_ADDRESS) && (state != STATE_DATA)) begin
      main_reset_met <= 1'b1;
    end
  end

  assign status_out = (main_access && (main_reset_met || main_in_reset) && (reply_status != STATUS_NO_SUCH))
                    ? STATUS_NOT_READY
                    : reply_status;

  // ---------------------------------------------------------------------------
  // Discard counter
  // ---------------------------------------------------------------------------

  // A command word is discarded whenever a packet is outstanding, including
  // one that arrives in the address or data slot of the packet being taken
  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      discarded <= 16'd0;
    end else if (cfg_in_frame && (state != STATE_IDLE) && (discarded != 16'hFFFF)) begin
      discarded <= discarded + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  logic [15:0] reply_data;

  // Failed requests return 0 and writes return the request's data word
  always_comb begin
    if (reply_status != STATUS_OK) begin
      reply_data = 16'd0;
    end else if (packet_write) begin
      reply_data = packet_data;
    end else begin
      reply_data = reply_value;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      cfg_out_data  <= 16'd0;
      cfg_out_frame <= 1'b0;
    end else begin
      case (state)
        STATE_REPLY_COMMAND: begin
          cfg_out_data  <= {packet_command[15:8], status_out, packet_command[5:0]};
          cfg_out_frame <= 1'b1;
        end
        STATE_REPLY_ADDRESS: begin
          cfg_out_data  <= packet_address;
          cfg_out_frame <= 1'b0;
        end
        STATE_REPLY_DATA: begin
          cfg_out_data  <= reply_data;
          cfg_out_frame <= 1'b0;
        end
        default: begin
          cfg_out_data  <= 16'd0;
          cfg_out_frame <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Chain output
  // ---------------------------------------------------------------------------

  // Nodes see the address first, so a node can absorb a packet from its first
  // word and still pass every other packet with one cycle of delay
  always_ff @(posedge clk_ring) begin
    if (!ring_running) begin
      chain_out_data  <= 16'd0;
      chain_out_frame <= 1'b0;
    end else if ((state == STATE_DECODE) && (space == SPACE_LANE) && lane_valid) begin
      chain_out_data  <= packet_address;
      chain_out_frame <= 1'b1;
    end else if (state == STATE_CHAIN_COMMAND) begin
      chain_out_data  <= packet_command;
      chain_out_frame <= 1'b0;
    end else if (state == STATE_CHAIN_DATA) begin
      chain_out_data  <= packet_data;
      chain_out_frame <= 1'b0;
    end else begin
      chain_out_data  <= 16'd0;
      chain_out_frame <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // These are held words of the main domain. They are cleared on clk_ring
  // edges while the ring is held, never asynchronously, so they cannot change
  // inside the main domain's capture window after a config_update toggle.
  always_ff @(posedge clk_ring) begin
    if (!ring_running) begin
      acquire_enable         <= 1'b0;
      laser_period_minus_one <= 8'hFF;
      window_start           <= 20'd0;
      bin_shift              <= 4'd11;
    end else if (global_write) begin
      case (packet_address[2:0])
        3'd1:    acquire_enable          <= packet_data[0];
        3'd2:    laser_period_minus_one  <= packet_data[7:0];
        3'd3:    window_start[15:0]      <= packet_data;
        3'd4:    window_start[19:16]     <= packet_data[3:0];
        default: bin_shift               <= packet_data[3:0];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration update strobe
  // ---------------------------------------------------------------------------

  logic ring_started;
  logic config_toggle;

  always_ff @(posedge clk_ring) begin
    ring_started           <= ring_running;
    main_in_reset_previous <= main_in_reset;
  end

  // Toggle after every configuration write, once after the ring reset and
  // once when the main reset ends, so the main domain reloads every copy
  assign config_toggle = global_write
                      || lane_write_done
                      || (ring_running && !ring_started)
                      || (main_in_reset_previous && !main_in_reset);

  // Cleared only while both domains are held, which defines it after power-up.
  // A ring reset alone leaves it, so the main domain keeps its copies until
  // the toggle that follows the reset.
  always_ff @(posedge clk_ring) begin
    if (!ring_running && main_in_reset) begin
      config_update <= 1'b0;
    end else if (config_toggle) begin
      config_update <= !config_update;
    end
  end

  // ---------------------------------------------------------------------------
  // Main-domain request channel
  // ---------------------------------------------------------------------------

  // Request and held words have no asynchronous reset. A request ends on the
  // acknowledge or when the main domain is seen in reset, and the held words
  // change only when a new request starts or, in a ring reset, once the
  // handshake is idle. A ring reset therefore lets a request in flight finish
  // with the words it was started with.
  always_ff @(posedge clk_ring) begin
    if (main_in_reset || (main_request && main_acknowledge_sync)) begin
      main_request <= 1'b0;
    end else if (main_start) begin
      main_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (main_start) begin
      main_request_write   <= packet_write;
      main_request_gain    <= (space == SPACE_GAIN);
      main_request_address <= packet_address[10:0];
      main_request_data    <= packet_data;
    end else if (!ring_running && !main_request && !main_acknowledge_sync) begin
      main_request_write   <= 1'b0;
      main_request_gain    <= 1'b0;
      main_request_address <= 11'd0;
      main_request_data    <= 16'd0;
    end
  end

endmodule
