// -----------------------------------------------------------------------------
// drain.sv
// Page read-out, clear and readout port
// -----------------------------------------------------------------------------

module drain (
  input  logic         clk_main,
  input  logic         main_reset_n,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic         rd_clock_enable,
  input  logic         drain_start,
  input  logic         drain_page,
  input  logic [15:0]  frame_number,
  input  logic [15:0]  skipped_syncs,
  output logic         drain_busy,
  output logic         drain_done,
  output logic [3:0]   bank_read,
  output logic         bank_page,
  output logic [8:0]   bank_address,
  input  logic [127:0] bank_data,
  output logic [31:0]  rd_data,
  output logic         rd_valid,
  output logic         rd_last,
  input  logic         rd_ready
);

  logic             core_clock;
  logic             core_active;
  logic             clk_rd;

  logic             launch_edge;
  logic             start;
  logic             done;

  logic [31:0]      header;
  logic             header_pending;

  logic [11:0]      read_count;
  logic             request;
  logic             returning;
  logic [1:0]       returning_quadrant;
  logic             returning_last;
  logic             staged;
  logic [1:0]       staged_quadrant;
  logic             staged_last;
  logic             slot_free;
  logic             issue;
  logic [31:0]      staged_word;

  logic [1:0][31:0] entry_data;
  logic [1:0][31:0] entry_data_next;
  logic [1:0]       entry_last;
  logic [1:0]       entry_last_next;
  logic [1:0]       write_pointer;
  logic [1:0]       write_pointer_next;
  logic [1:0]       read_pointer;
  logic [1:0]       buffer_count;
  logic             buffer_space;
  logic             launch;
  logic             launch_0;
  logic             launch_1;
  logic [31:0]      launch_word;
  logic             launch_last;
  logic             buffer_available;
  logic             output_take;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  assign core_active = drain_busy || drain_start;

  clock_gate u_clock_gate (
    .clock       (clk_main),
    .enable      (core_active),
    .test_enable (test_mode),
    .gated_clock (core_clock)
  );

  clock_gate u_clock_gate_rd (
    .clock       (clk_main),
    .enable      (rd_clock_enable),
    .test_enable (test_mode),
    .gated_clock (clk_rd)
  );

  // Phases 1 and 3 end on the clk_main edges that clk_rd shares
  assign launch_edge = (phase == 2'd1) || (phase == 2'd3);

  // ---------------------------------------------------------------------------
  // Start and busy
  // ---------------------------------------------------------------------------

  // Frame control never starts a drain while one is in progress
  assign start = drain_start && !drain_busy;

  // The last word has been accepted once nothing is left to read, stage or
  // launch and the output register is empty
  assign done = !header_pending
             && read_count[11]
             && !request
             && !returning
             && !staged
             && (write_pointer == read_pointer)
             && !rd_valid;

  assign drain_done = done;

  always_ff @(posedge core_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      drain_busy     <= 1'b0;
      header_pending <= 1'b0;
    end else if (start) begin
      drain_busy     <= 1'b1;
      header_pending <= 1'b1;
    end else begin
      if (drain_busy && done) begin
        drain_busy <= 1'b0;
      end
      if (launch) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (start) begin
      header    <= {frame_number, skipped_syncs};
      bank_page <= drain_page;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  // Reads are issued on the edges between launches. A read lands in the
  // bank's capture register two edges later and is launched on the edge after
  // that, so a new read is issued only if the word ahead of it leaves on the
  // coming launch edge. Both buffer pointers change only on launch edges, so
  // their values here are the ones that edge will see.
  assign slot_free = !(staged || returning) || (buffer_space && !header_pending);
  assign issue     = !launch_edge && drain_busy && !read_count[11] && slot_free;

  always_ff @(posedge core_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      read_count <= 12'd0;
      request    <= 1'b0;
      returning  <= 1'b0;
      staged     <= 1'b0;
    end else if (start) begin
      read_count <= 12'd0;
    end else begin
      request   <= issue;
      returning <= request;
      if (request) begin
        read_count <= read_count + 12'd1;
      end
      if (returning) begin
        staged <= 1'b1;
      end else if (launch && !header_pending) begin
        staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (request) begin
      returning_quadrant <= read_count[10:9];
      returning_last     <= (read_count[10:0] == 11'h7FF);
    end
    if (returning) begin
      staged_quadrant <= returning_quadrant;
      staged_last     <= returning_last;
    end
  end

  assign bank_read = {4{request}} & (4'b0001 << read_count[10:9]);

  assign bank_address = read_count[8:0];
  assign staged_word  = bank_data[32*staged_quadrant +: 32];

  // ---------------------------------------------------------------------------
  // Launch buffer
  // ---------------------------------------------------------------------------

  // Two entries in clk_main, written only on launch edges and read by clk_rd
  // two clk_main cycles later at the earliest. The header waits for the first
  // bin read, so that no gap follows it.
  assign buffer_count = write_pointer - read_pointer;
  assign buffer_space = (buffer_count != 2'd2);
  assign launch       = launch_edge && drain_busy && buffer_space && (staged || (header_pending && request));

  assign launch_word = header_pending ? header : staged_word;
  assign launch_last = !header_pending && staged_last;
  assign launch_0    = launch && !write_pointer[0];
  assign launch_1    = launch && write_pointer[0];

  assign write_pointer_next = write_pointer + {1'b0, launch};
  assign entry_data_next[0] = launch_0 ? launch_word : entry_data[0];
  assign entry_data_next[1] = launch_1 ? launch_word : entry_data[1];
  assign entry_last_next[0] = launch_0 ? launch_last : entry_last[0];
  assign entry_last_next[1] = launch_1 ? launch_last : entry_last[1];

  always_ff @(posedge core_clock or negedge main_reset_n) begin
    if (!main_reset_n) begin
      write_pointer <= 2'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge core_clock) begin
    entry_data <= entry_data_next;
    entry_last <= entry_last_next;
  end

  // The two-cycle setup of the crossing rests on this: on a clk_main edge that
  // clk_rd does not share, no launch register may take a new value. The check
  // decodes the phase itself rather than trusting launch_edge.
  always @(posedge clk_main) begin
    if (main_reset_n && !phase[0]) begin
      launch_phase : assert ({write_pointer_next, entry_last_next, entry_data_next}
                          === {write_pointer, entry_last, entry_data});
    end
  end

  // ---------------------------------------------------------------------------
  // Readout port
  // ---------------------------------------------------------------------------

  // The core reads read_pointer and rd_valid straight from these clk_rd
  // registers, a single-cycle path to the next clk_main edge. The pointer
  // shows that a word has moved into the output register, and rd_valid low
  // with an empty buffer shows that the last word has been accepted.
  assign buffer_available = (write_pointer != read_pointer);
  assign output_take      = buffer_available && (!rd_valid || rd_ready);

  always_ff @(posedge clk_rd or negedge main_reset_n) begin
    if (!main_reset_n) begin
      read_pointer <= 2'd0;
      rd_valid     <= 1'b0;
      rd_data      <= 32'd0;
      rd_last      <= 1'b0;
    end else if (output_take) begin
      read_pointer <= read_pointer + 2'd1;
      rd_valid     <= 1'b1;
      rd_data      <= entry_data[read_pointer[0]];
      rd_last      <= entry_last[read_pointer[0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

endmodule
