// -----------------------------------------------------------------------------
// ring_bridge.sv
// Main-domain side of the register ring
// -----------------------------------------------------------------------------

module ring_bridge (
  input  logic        clk_main,
  input  logic        main_reset_n,
  input  logic        main_running,
  input  logic        ring_running,

  // Configuration held words from the ring
  input  logic        ring_acquire_enable,
  input  logic [7:0]  ring_laser_period_minus_one,
  input  logic [19:0] ring_window_start,
  input  logic [3:0]  ring_bin_shift,
  input  logic        config_update,

  // Main-domain copies
  output logic        acquire_enable,
  output logic [7:0]  laser_period_minus_one,
  output logic [19:0] window_start,
  output logic [3:0]  bin_shift,

  // Request channel
  input  logic        main_request,
  input  logic        main_request_write,
  input  logic        main_request_gain,
  input  logic [10:0] main_request_address,
  input  logic [15:0] main_request_data,
  output logic        main_acknowledge,
  output logic [15:0] main_reply_data,
  output logic [1:0]  main_reply_status,

  // Main-domain state
  input  logic [3:0]  bank_clear_busy,
  output logic        clear_busy_status,
  input  logic        acquisition_active,
  input  logic [3:0]  pipeline_busy,
  input  logic [15:0] skipped_syncs_total,
  input  logic [15:0] frame_number,
  input  logic [63:0] out_of_window_count,

  // Gain table access
  output logic [1:0]  gain_request,
  output logic        gain_write,
  output logic [8:0]  gain_address,
  output logic        gain_half,
  output logic [15:0] gain_data,
  input  logic [1:0]  gain_done,
  input  logic [15:0] gain_read_data_0,
  input  logic [15:0] gain_read_data_1
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_DISPATCH,
    SERVE_GAIN_WAIT,
    SERVE_REPLY
  } serve_state_t;

  serve_state_t state;

  // ---------------------------------------------------------------------------
  // Synchronizers from the ring
  // ---------------------------------------------------------------------------

  logic ring_running_sync;
  logic ring_in_reset;
  logic config_update_sync;
  logic config_update_previous;
  logic config_load;
  logic request_sync;
  logic armed;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_ring_reset (
    .clock    (clk_main),
    .reset_n  (main_reset_n),
    .data_in  (ring_running),
    .data_out (ring_running_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_sync_config_update (
    .clock    (clk_main),
    .reset_n  (main_reset_n),
    .data_in  (config_update),
    .data_out (config_update_sync)
  );

  // Reset to 1, so a request still high from before the main reset is never
  // taken as new: the bridge arms only once it has seen the request low
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clock    (clk_main),
    .reset_n  (main_reset_n),
    .data_in  (main_request),
    .data_out (request_sync)
  );

  assign ring_in_reset = !ring_running_sync;
  assign config_load   = config_update_sync ^ config_update_previous;

  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      config_update_previous <= 1'b0;
      armed                  <= 1'b0;
    end else begin
      config_update_previous <= config_update_sync;
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // One flop ahead of the ring's synchronizer, so the crossing starts at a
  // register and not at the OR of four banks
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      clear_busy_status <= 1'b0;
    end else begin
      clear_busy_status <= (bank_clear_busy != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration copies
  // ---------------------------------------------------------------------------

  // The ring reset stops acquisition here; the other copies stay until the
  // ring sends its reset values after the reset ends
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      acquire_enable         <= 1'b0;
      laser_period_minus_one <= 8'hFF;
      window_start           <= 20'd0;
      bin_shift              <= 4'd11;
    end else begin
      if (ring_in_reset) begin
        acquire_enable <= 1'b0;
      end else if (config_load) begin
        acquire_enable <= ring_acquire_enable;
      end
      if (config_load) begin
        laser_period_minus_one <= ring_laser_period_minus_one;
        window_start           <= ring_window_start;
        bin_shift              <= ring_bin_shift;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request service
  // ---------------------------------------------------------------------------

  logic        request_write;
  logic        request_gain;
  logic [10:0] request_address;
  logic [15:0] request_data;
  logic        request_start;
  logic        gain_refused;
  logic        gain_select;
  logic [15:0] register_value;
  logic [1:0]  result_status;
  logic [15:0] result_data;

  assign request_start = (state == SERVE_IDLE) && armed && request_sync && !main_acknowledge;
  assign gain_refused  = acquire_enable || acquisition_active || (pipeline_busy != 4'd0);
  assign gain_select   = request_address[10];

  always_comb begin
    case (request_address[2:0])
      3'd0:    register_value = skipped_syncs_total;
      3'd1:    register_value = frame_number;
      3'd4:    register_value = out_of_window_count[15:0];
      3'd5:    register_value = out_of_window_count[31:16];
      3'd6:    register_value = out_of_window_count[47:32];
      3'd7:    register_value = out_of_window_count[63:48];
      default: register_value = 16'd0;
    endcase
  end

  // The request words are stable while the request is high, and are taken
  // here only on a synchronized request
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      state         <= SERVE_IDLE;
      result_status <= STATUS_OK;
      result_data   <= 16'd0;
    end else begin
      case (state)
        SERVE_IDLE: begin
          if (request_start) begin
            state <= SERVE_DISPATCH;
          end
        end

        SERVE_DISPATCH: begin
          result_data <= 16'd0;
          if (!request_gain) begin
            result_status <= STATUS_OK;
            result_data   <= register_value;
            state         <= SERVE_REPLY;
          end else if (gain_refused) begin
            result_status <= STATUS_REFUSED;
            state         <= SERVE_REPLY;
          end else begin
            result_status <= STATUS_OK;
            state         <= SERVE_GAIN_WAIT;
          end
        end

        SERVE_GAIN_WAIT: begin
          if (gain_done[gain_select]) begin
            result_data <= gain_select ? gain_read_data_1 : gain_read_data_0;
            state       <= SERVE_REPLY;
          end
        end

        default: begin
          state <= SERVE_IDLE;
        end
      endcase
    end
  end

  // The request copies and the gain request drive port 0 of a gain macro, so
  // a main reset must not change them between clk_main edges. The copies have
  // no reset and load only from the ring's held words, which stay as they are
  // while the request is high. The gain request clears on clk_main edges.
  always_ff @(posedge clk_main) begin
    if (request_start) begin
      request_write   <= main_request_write;
      request_gain    <= main_request_gain;
      request_address <= main_request_address;
      request_data    <= main_request_data;
    end
  end

  always_ff @(posedge clk_main) begin
    if (!main_running || (state != SERVE_DISPATCH)) begin
      gain_request <= 2'd0;
    end else if (request_gain && !gain_refused) begin
      gain_request[gain_select] <= 1'b1;
    end
  end

  assign gain_write   = request_write;
  assign gain_address = {request_address[9:5], request_address[4:1]};
  assign gain_half    = request_address[0];
  assign gain_data    = request_data;

  // ---------------------------------------------------------------------------
  // Acknowledge and reply words
  // ---------------------------------------------------------------------------

  // Acknowledge and reply have no asynchronous reset. The acknowledge is
  // cleared on clk_main edges during the main reset, and the reply words only
  // once the request is seen low with the acknowledge low, so the ring never
  // takes a cleared reply as good data.
  always_ff @(posedge clk_main) begin
    if (!main_running) begin
      main_acknowledge <= 1'b0;
    end else if (state == SERVE_REPLY) begin
      main_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      main_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_main) begin
    if ((state == SERVE_REPLY) && main_running) begin
      main_reply_status <= result_status;
      main_reply_data   <= result_data;
    end else if (!request_sync && !main_acknowledge) begin
      main_reply_status <= STATUS_OK;
      main_reply_data   <= 16'd0;
    end
  end

endmodule
