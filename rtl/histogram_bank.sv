// -----------------------------------------------------------------------------
// histogram_bank.sv
// Two-page histogram bank with read-modify-write
// -----------------------------------------------------------------------------

module histogram_bank (
  input  logic        clk_main,
  input  logic        main_reset_n,
  input  logic        test_mode,
  input  logic        bin_valid,
  input  logic        bin_page,
  input  logic [8:0]  bin_index,
  input  logic        drain_read,
  input  logic        drain_page,
  input  logic [8:0]  drain_address,
  output logic [31:0] drain_data,
  output logic        clear_busy
);

  logic        bank_clock;
  logic        bank_active;

  logic        read_valid;
  logic        read_page;
  logic [8:0]  read_bin;
  logic        match_read;
  logic        match_capture;
  logic        match_write;
  logic        read_match_1;
  logic        read_match_2;
  logic        read_match_3;

  logic        capture_valid;
  logic        capture_page;
  logic [8:0]  capture_bin;
  logic [31:0] capture_count;
  logic        source_write;
  logic        source_copy_1;
  logic        source_copy_2;
  logic        source_memory;

  logic        write_valid;
  logic        write_page;
  logic [8:0]  write_bin;
  logic [31:0] write_count;
  logic [31:0] count_before;
  logic [32:0] count_sum;
  logic [31:0] count_after;
  logic [31:0] copy_1_count;
  logic [31:0] copy_2_count;

  logic        drain_pending;
  logic        drain_pending_page;
  logic [8:0]  drain_pending_address;

  logic [8:0]  clear_address;

  logic        read_enable_a;
  logic        read_enable_b;
  logic [8:0]  read_address_a;
  logic [8:0]  read_address_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic        event_write_a;
  logic        event_write_b;
  logic        write_enable_a;
  logic        write_enable_b;
  logic [8:0]  write_address_a;
  logic [8:0]  write_address_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic [8:0]  idle_write_address;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign bank_active = bin_valid
                    || read_valid
                    || capture_valid
                    || write_valid
                    || drain_read
                    || drain_pending
                    || clear_busy;

  clock_gate u_clock_gate (
    .clock       (clk_main),
    .enable      (bank_active),
    .test_enable (test_mode),
    .gated_clock (bank_clock)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // The incoming event is compared with the three events ahead of it. The
  // results are registered and turned into one-hot selects a stage later, so
  // the increment path starts from ready selects.
  assign match_read    = bin_valid
                      && read_valid
                      && (bin_page == read_page)
                      && (bin_index == read_bin);
  assign match_capture = bin_valid
                      && capture_valid
                      && (bin_page == capture_page)
                      && (bin_index == capture_bin);
  assign match_write   = bin_valid
                      && write_valid
                      && (bin_page == write_page)
                      && (bin_index == write_bin);

  always_ff @(posedge bank_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      read_valid    <= bin_valid;
      capture_valid <= read_valid;
      write_valid   <= capture_valid;
    end
  end

  always_ff @(posedge bank_clock) begin
    read_page    <= bin_page;
    read_bin     <= bin_index;
    read_match_1 <= match_read;
    read_match_2 <= match_capture;
    read_match_3 <= match_write;
  end

  // ---------------------------------------------------------------------------
  // Capture stage
  // ---------------------------------------------------------------------------

  // The read word follows the macro's falling edge, so it is registered
  // before the increment to give that path a full cycle
  always_ff @(posedge bank_clock) begin
    capture_page  <= read_page;
    capture_bin   <= read_bin;
    capture_count <= read_page ? read_data_b : read_data_a;
    source_write  <= read_match_1;
    source_copy_1 <= read_match_2 && !read_match_1;
    source_copy_2 <= read_match_3 && !read_match_2 && !read_match_1;
    source_memory <= !read_match_3 && !read_match_2 && !read_match_1;
  end

  // ---------------------------------------------------------------------------
  // Increment and write stage
  // ---------------------------------------------------------------------------

  // The newest matching count wins. The write register holds the event one
  // cycle ahead and its two copies the events two and three cycles ahead.
  // Their writes reach the array after this event's read, or on the same edge
  // for the third, where the read word is undefined.
  assign count_before = ({32{source_write}}  & write_count)
                      | ({32{source_copy_1}} & copy_1_count)
                      | ({32{source_copy_2}} & copy_2_count)
                      | ({32{source_memory}} & capture_count);

  // Saturate at all ones: the carry out is set only for an all-ones count
  assign count_sum   = {1'b0, count_before} + 33'd1;
  assign count_after = count_sum[31:0] | {32{count_sum[32]}};

  // The copies need no valid bit, because each compare was made against a
  // stage that has one before its count moved into a copy
  always_ff @(posedge bank_clock) begin
    write_page   <= capture_page;
    write_bin    <= capture_bin;
    write_count  <= count_after;
    copy_1_count <= write_count;
    copy_2_count <= copy_1_count;
  end

  // ---------------------------------------------------------------------------
  // Drain read and clear
  // ---------------------------------------------------------------------------

  // A drain read is cleared on the next edge through port 0 of the same page
  always_ff @(posedge bank_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= drain_read;
    end
  end

  always_ff @(posedge bank_clock) begin
    drain_pending_page    <= drain_page;
    drain_pending_address <= drain_address;
  end

  // The word stays here until the next drain read of this bank
  always_ff @(posedge bank_clock) begin
    if (drain_pending) begin
      drain_data <= drain_pending_page ? read_data_b : read_data_a;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

  always_ff @(posedge bank_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      clear_busy    <= 1'b1;
      clear_address <= 9'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port steering
  // ---------------------------------------------------------------------------

  // Events take the ports of the page named by their own tag. The drain and
  // the clear use what is left, which by the frame timing is the idle page.
  assign read_enable_a  = (bin_valid && !bin_page) || (drain_read && !drain_page);
  assign read_enable_b  = (bin_valid && bin_page) || (drain_read && drain_page);
  assign read_address_a = (bin_valid && !bin_page) ? bin_index : drain_address;
  assign read_address_b = (bin_valid && bin_page) ? bin_index : drain_address;

  assign event_write_a      = write_valid && !write_page;
  assign event_write_b      = write_valid && write_page;
  assign idle_write_address = clear_busy ? clear_address : drain_pending_address;

  assign write_enable_a  = event_write_a || clear_busy || (drain_pending && !drain_pending_page);
  assign write_enable_b  = event_write_b || clear_busy || (drain_pending && drain_pending_page);
  assign write_address_a = event_write_a ? write_bin : idle_write_address;
  assign write_address_b = event_write_b ? write_bin : idle_write_address;
  assign write_data_a    = {32{event_write_a}} & write_count;
  assign write_data_b    = {32{event_write_b}} & write_count;

  // ---------------------------------------------------------------------------
  // Pages
  // ---------------------------------------------------------------------------

  sram_512x32 u_page_a (
    .clock        (clk_main),
    .enable_0     (write_enable_a),
    .write_0      (1'b1),
    .mask_0       (4'b1111),
    .address_0    (write_address_a),
    .write_data_0 (write_data_a),
    .read_data_0  (),
    .enable_1     (read_enable_a),
    .address_1    (read_address_a),
    .read_data_1  (read_data_a)
  );

  sram_512x32 u_page_b (
    .clock        (clk_main),
    .enable_0     (write_enable_b),
    .write_0      (1'b1),
    .mask_0       (4'b1111),
    .address_0    (write_address_b),
    .write_data_0 (write_data_b),
    .read_data_0  (),
    .enable_1     (read_enable_b),
    .address_1    (read_address_b),
    .read_data_1  (read_data_b)
  );

endmodule
