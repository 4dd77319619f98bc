// -----------------------------------------------------------------------------
// ring_node.sv
// Ring stage with one lane's channel registers
// -----------------------------------------------------------------------------

module ring_node #(
  parameter int LANE               = 0,
  parameter int RATE_COUNTER_WIDTH = 16
) (
  input  logic                            clk_ring,
  input  logic                            ring_running,

  // Chain
  input  logic [15:0]                     in_data,
  input  logic                            in_frame,
  output logic [15:0]                     out_data,
  output logic                            out_frame,

  input  logic                            main_in_reset,

  // Lane configuration held words
  output logic [3:0]                      channel_enable,
  output logic [47:0]                     channel_low_limit,
  output logic                            channel_busy,

  // Snapshot handshake
  output logic                            snap_request,
  output logic                            snap_take,
  input  logic                            snap_acknowledge,
  input  logic [4*RATE_COUNTER_WIDTH-1:0] snapshot_value
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd3;
  localparam logic [3:0] LANE_ADDRESS     = 4'(LANE);

  typedef enum logic [2:0] {
    NODE_PASS,
    NODE_COMMAND,
    NODE_DATA,
    NODE_EXECUTE,
    NODE_SNAP_START,
    NODE_SNAP_WAIT,
    NODE_REPLY_STATUS,
    NODE_REPLY_DATA
  } node_state_t;

  node_state_t state;

  logic        rate_access;
  logic [1:0]  channel;
  logic        take;
  logic        write;
  logic        write_enable;
  logic [11:0] write_limit;
  logic [1:0]  reply_status;
  logic [15:0] reply_data;
  logic        snap_acknowledge_sync;
  logic        snap_start;
  logic        absorb;

  // ---------------------------------------------------------------------------
  // Snapshot acknowledge synchronizer
  // ---------------------------------------------------------------------------

  // No reset: a ring reset must not make a snapshot in flight look acknowledged
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_snap_acknowledge (
    .clock    (clk_ring),
    .reset_n  (1'b1),
    .data_in  (snap_acknowledge),
    .data_out (snap_acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Packet control
  // ---------------------------------------------------------------------------

  // The entry sends the address word first and only well-formed lane packets
  assign absorb = in_frame
               && (in_data[15:14] == 2'b11)
               && (in_data[11:8] == LANE_ADDRESS);

  assign snap_start = ring_running
                   && (state == NODE_SNAP_START)
                   && !main_in_reset
                   && !snap_request
                   && !snap_acknowledge_sync;

  // The node clears on clk_ring edges while the ring is held, never
  // asynchronously, since its state and fields feed the lane's held words
  always_ff @(posedge clk_ring) begin
    if (!ring_running) begin
      state        <= NODE_PASS;
      rate_access  <= 1'b0;
      channel      <= 2'd0;
      take         <= 1'b0;
      write        <= 1'b0;
      write_enable <= 1'b0;
      write_limit  <= 12'd0;
      reply_status <= STATUS_OK;
      reply_data   <= 16'd0;
    end else begin
      case (state)
        NODE_PASS: begin
          if (absorb) begin
            rate_access <= in_data[4];
            channel     <= in_data[1:0];
            take        <= in_data[2];
            state       <= NODE_COMMAND;
          end
        end

        NODE_COMMAND: begin
          write <= in_data[0];
          state <= NODE_DATA;
        end

        NODE_DATA: begin
          write_enable <= in_data[15];
          write_limit  <= in_data[11:0];
          state        <= NODE_EXECUTE;
        end

        NODE_EXECUTE: begin
          reply_data <= 16'd0;
          if (!rate_access) begin
            reply_status <= STATUS_OK;
            reply_data   <= {channel_enable[channel], 3'd0, channel_low_limit[12*channel +: 12]};
            state        <= NODE_REPLY_STATUS;
          end else if (main_in_reset) begin
            reply_status <= STATUS_NOT_READY;
            state        <= NODE_REPLY_STATUS;
          end else begin
            state <= NODE_SNAP_START;
          end
        end

        // A previous snapshot may still be releasing after a ring reset
        NODE_SNAP_START: begin
          if (main_in_reset) begin
            reply_status <= STATUS_NOT_READY;
            state        <= NODE_REPLY_STATUS;
          end else if (snap_start) begin
            state <= NODE_SNAP_WAIT;
          end
        end

        NODE_SNAP_WAIT: begin
          if (main_in_reset) begin
            reply_status <= STATUS_NOT_READY;
            state        <= NODE_REPLY_STATUS;
          end else if (snap_acknowledge_sync) begin
            reply_status <= STATUS_OK;
            reply_data   <= 16'(snapshot_value[RATE_COUNTER_WIDTH*channel +: RATE_COUNTER_WIDTH]);
            state        <= NODE_REPLY_STATUS;
          end
        end

        NODE_REPLY_STATUS: begin
          state <= NODE_REPLY_DATA;
        end

        default: begin
          state <= NODE_PASS;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Chain output
  // ---------------------------------------------------------------------------

  // Replies are two words: the status with the frame bit, then the data
  always_ff @(posedge clk_ring) begin
    if (!ring_running) begin
      out_data  <= 16'd0;
      out_frame <= 1'b0;
    end else begin
      case (state)
        NODE_PASS: begin
          out_data  <= absorb ? 16'd0 : in_data;
          out_frame <= in_frame && !absorb;
        end
        NODE_REPLY_STATUS: begin
          out_data  <= {14'd0, reply_status};
          out_frame <= 1'b1;
        end
        NODE_REPLY_DATA: begin
          out_data  <= reply_data;
          out_frame <= 1'b0;
        end
        default: begin
          out_data  <= 16'd0;
          out_frame <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Channel registers
  // ---------------------------------------------------------------------------

  // Held words of the lane. A lane takes them only at an edge where the
  // synchronized busy flag is low, and busy rises one clk_ring period before
  // every change: the cycle before a write, and the first held cycle of a ring
  // reset, whose clear follows one period later.
  logic ring_was_running;
  logic channel_write;
  logic channel_clear;

  assign channel_write = ring_running && (state == NODE_EXECUTE) && !rate_access && write;
  assign channel_clear = !ring_running && !ring_was_running;

  always_ff @(posedge clk_ring) begin
    ring_was_running <= ring_running;
    channel_busy     <= (ring_running && (state == NODE_DATA) && !rate_access && write)
                     || (!ring_running && ring_was_running);
  end

  always_ff @(posedge clk_ring) begin
    if (channel_clear) begin
      channel_enable    <= 4'b1111;
      channel_low_limit <= 48'd0;
    end else if (channel_write) begin
      // The channel is decoded into constant field selects, because Yosys
      // writes a variable part-select on the left as a select that starts
      // below bit 0, which Verilator misreads for channels 1 to 3
      for (int c = 0; c < 4; c++) begin
        if (channel == 2'(c)) begin
          channel_enable[c]             <= write_enable;
          channel_low_limit[12*c +: 12] <= write_limit;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot request
  // ---------------------------------------------------------------------------

  // Request and take have no asynchronous reset. A request ends on the
  // acknowledge or when the main domain is seen in reset, so a ring reset lets
  // a snapshot in flight finish with the take bit it was started with.
  always_ff @(posedge clk_ring) begin
    if (main_in_reset || (snap_request && snap_acknowledge_sync)) begin
      snap_request <= 1'b0;
    end else if (snap_start) begin
      snap_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (snap_start) begin
      snap_take <= take;
    end else if (!ring_running && !snap_request && !snap_acknowledge_sync) begin
      snap_take <= 1'b0;
    end
  end

endmodule
