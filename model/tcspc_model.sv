// -----------------------------------------------------------------------------
// tcspc_model.sv
// Reference model of the TCSPC digital back end
// -----------------------------------------------------------------------------

package tcspc_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int     STATUS_OK        = 0;
  localparam int     STATUS_NO_SUCH   = 1;
  localparam int     STATUS_REFUSED   = 2;
  localparam int     STATUS_NOT_READY = 3;

  localparam int     LANES            = 16;
  localparam int     CHANNELS         = 64;
  localparam int     QUADRANTS        = 4;
  localparam int     SEGMENTS         = 16;
  localparam int     BINS             = 512;
  localparam int     CODE_LIMIT       = 3839;
  localparam int     DRAIN_WORDS      = 2049;
  localparam int     DRAIN_DELAY      = 32;

  localparam int     IDENTITY_VALUE   = 16'h7C50;
  localparam int     CHANNEL_DEFAULT  = 16'h8000;
  localparam int     PERIOD_DEFAULT   = 8'hFF;
  localparam int     SHIFT_DEFAULT    = 4'hB;

  // Sizing parameter of this design
  localparam int     RATE_COUNTER_WIDTH = 12;

  localparam longint COUNT_MAX        = 64'h0000_0000_FFFF_FFFF;
  localparam longint REGISTER_MAX     = 64'h0000_0000_0000_FFFF;
  localparam longint RATE_MAX         = (64'd1 << RATE_COUNTER_WIDTH) - 1;
  localparam longint NEVER            = 64'h3FFF_FFFF_FFFF_FFFF;

  // Timing margins in clk_main cycles, beyond the figures the specification
  // gives, so that the model calls an outcome certain only where every
  // synchronizer delay allowed by the specification gives the same result
  localparam longint CONFIG_REACH     = 8;
  localparam longint BOUNDARY_WAIT    = 4;
  localparam longint LANE_REACH       = 20;
  localparam longint PIPELINE_DEPTH   = 16;
  localparam longint SWEEP_CYCLES     = 512;
  localparam longint SWEEP_MARGIN     = 96;
  localparam longint RELOAD_MARGIN    = 160;
  localparam longint SYNC_MARGIN      = 3;

  // Event outcome codes: page * 2048 + quadrant * 512 + bin, or below
  localparam int     OUTCOME_NONE     = -1;
  localparam int     OUTCOME_OUTSIDE  = -2;

  function automatic longint saturate(longint value, longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Value with uncertain change windows
  // ---------------------------------------------------------------------------

  // Each entry may take effect from its begin time and has surely taken effect
  // at its end time. A query returns every value that may be in effect at some
  // time of the query window.
  class timeline;
    longint change_begin [$];
    longint change_end   [$];
    longint value        [$];

    function new(longint initial_value);
      change_begin.push_back(-NEVER);
      change_end.push_back(-NEVER);
      value.push_back(initial_value);
    endfunction

    function void change(longint time_begin, longint time_end, longint new_value);
      change_begin.push_back(time_begin);
      change_end.push_back(time_end);
      value.push_back(new_value);
      if (value.size() > 24) begin
        void'(change_begin.pop_front());
        void'(change_end.pop_front());
        void'(value.pop_front());
      end
    endfunction

    // Closes the latest change whose end was left open
    function void set_last_end(longint time_end);
      for (int i = change_end.size() - 1; i >= 0; i--) begin
        if (change_end[i] == NEVER) begin
          change_end[i] = time_end;
          return;
        end
      end
    endfunction

    function void close_all(longint time_end);
      for (int i = 0; i < change_end.size(); i++) begin
        if (change_end[i] == NEVER) begin
          change_end[i] = time_end;
        end
      end
    endfunction

    function longint last_value();
      return value[value.size() - 1];
    endfunction

    function void possible(longint time_from, longint time_to, ref longint values [$]);
      values.delete();
      for (int i = 0; i < value.size(); i++) begin
        longint in_force_until;
        bit     seen;
        in_force_until = (i == value.size() - 1) ? NEVER : change_end[i + 1];
        if ((change_begin[i] <= time_to) && (in_force_until > time_from)) begin
          seen = 0;
          foreach (values[j]) begin
            if (values[j] == value[i]) begin
              seen = 1;
            end
          end
          if (!seen) begin
            values.push_back(value[i]);
          end
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected drain
  // ---------------------------------------------------------------------------

  typedef struct {
    int     page;
    longint frame;
    longint start_cycle;
    longint previous_start;
  } drain_entry_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class tcspc_model;

    // Ring registers
    int      control;
    int      laser_period;
    int      window_low;
    int      window_high;
    int      bin_shift;
    longint  discarded;
    int      channel_register [CHANNELS];

    // Main-domain copies and lane shadows
    timeline acquire_copy;
    timeline sweep_done;
    timeline period_copy;
    timeline window_copy;
    timeline shift_copy;
    timeline channel_copy [CHANNELS];

    // Main reset windows
    longint  reset_assert  [$];
    longint  reset_release [$];
    real     reset_instant [$];

    // Gain tables
    int      gain_value    [CHANNELS][SEGMENTS][2];
    int      gain_other    [CHANNELS][SEGMENTS][2];
    bit      gain_written  [CHANNELS][SEGMENTS][2];
    bit      gain_either   [CHANNELS][SEGMENTS][2];

    // Coarse count and page per cycle
    int      coarse_at     [256];
    bit      coarse_known  [256];
    int      page_at       [256];
    longint  last_cycle;
    bit      sync_pending;
    int      page_now;

    // Histograms and counters
    longint  histogram_low  [2][QUADRANTS][BINS];
    longint  histogram_high [2][QUADRANTS][BINS];
    longint  outside_low    [QUADRANTS];
    longint  outside_high   [QUADRANTS];
    longint  frames;
    longint  skipped_total;
    longint  skip_cycle     [$];
    longint  last_processed;

    // Drains
    drain_entry_t drain_queue [$];
    bit      drain_active;
    longint  drain_end_cycle;
    longint  last_drain_start;
    longint  accepted_during_drain [$];
    longint  skipped_decided       [$];
    int      header_seen;

    // Drain state over time, each change at an instant in clk_main cycles
    real     drain_state_time  [$];
    bit      drain_state_value [$];

    // Rate counters and snapshots
    longint  rate_low       [CHANNELS];
    longint  rate_high      [CHANNELS];
    longint  pending_low    [CHANNELS];
    longint  pending_high   [CHANNELS];
    bit      snapshot_busy  [LANES];
    longint  snapshot_low   [CHANNELS];
    longint  snapshot_high  [CHANNELS];
    bit      snapshot_known [CHANNELS];

    longint  saved_register_max;

    // Fault report of the bench's own use of the model
    string   usage_fault;

    int      cfg_cycles;
    real     cfg_period;

    // Edge c of clk_main is instant c, and cfg_period_cycles is the clk_cfg
    // period on that scale
    function new(int main_cycles_per_cfg, real cfg_period_cycles);
      cfg_cycles   = main_cycles_per_cfg;
      cfg_period   = cfg_period_cycles;
      acquire_copy = new(0);
      sweep_done   = new(0);
      period_copy  = new(PERIOD_DEFAULT + 1);
      window_copy  = new(0);
      shift_copy   = new(SHIFT_DEFAULT);
      for (int h = 0; h < CHANNELS; h++) begin
        channel_copy[h]     = new(CHANNEL_DEFAULT);
        channel_register[h] = CHANNEL_DEFAULT;
        rate_low[h]         = 0;
        rate_high[h]        = 0;
        pending_low[h]      = 0;
        pending_high[h]     = 0;
        snapshot_low[h]     = 0;
        snapshot_high[h]    = 0;
        snapshot_known[h]   = 0;
        for (int g = 0; g < SEGMENTS; g++) begin
          for (int half = 0; half < 2; half++) begin
            gain_value[h][g][half]   = 0;
            gain_other[h][g][half]   = 0;
            gain_written[h][g][half] = 0;
            gain_either[h][g][half]  = 0;
          end
        end
      end
      for (int i = 0; i < LANES; i++) begin
        snapshot_busy[i] = 0;
      end
      for (int c = 0; c < 256; c++) begin
        coarse_at[c]    = 0;
        coarse_known[c] = 0;
        page_at[c]      = 0;
      end
      control          = 0;
      laser_period     = PERIOD_DEFAULT;
      window_low       = 0;
      window_high      = 0;
      bin_shift        = SHIFT_DEFAULT;
      discarded        = 0;
      last_cycle       = 0;
      sync_pending     = 0;
      page_now         = 0;
      usage_fault      = "";
      saved_register_max = 0;
      drain_state_time.push_back(-1.0e18);
      drain_state_value.push_back(1'b0);
      clear_main_state(0);
    endfunction

    // -------------------------------------------------------------------------
    // Main-domain state cleared by the main reset
    // -------------------------------------------------------------------------

    function void clear_main_state(longint cycle);
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < QUADRANTS; q++) begin
          for (int b = 0; b < BINS; b++) begin
            histogram_low[p][q][b]  = 0;
            histogram_high[p][q][b] = 0;
          end
        end
      end
      for (int q = 0; q < QUADRANTS; q++) begin
        outside_low[q]  = 0;
        outside_high[q] = 0;
      end
      frames           = 0;
      skipped_total    = 0;
      skip_cycle.delete();
      drain_queue.delete();
      accepted_during_drain.delete();
      skipped_decided.delete();
      drain_active     = 0;
      drain_end_cycle  = -NEVER;
      last_drain_start = cycle;
      last_processed   = -NEVER;
      header_seen      = 0;
      for (int c = 0; c < 256; c++) begin
        coarse_known[c] = 0;
      end
    endfunction

    function void note_fault(string text);
      if (usage_fault == "") begin
        usage_fault = text;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Main reset
    // -------------------------------------------------------------------------

    // instant is the assertion of rst_main_n, in the cycle that starts at edge cycle
    function void main_reset_assert(longint cycle, real instant);
      reset_assert.push_back(cycle);
      reset_release.push_back(NEVER);
      reset_instant.push_back(instant);
      drain_state_change(instant, 1'b0);
      saved_register_max = maximum(maximum(frames, skipped_total),
                                   maximum(maximum(outside_high[0], outside_high[1]),
                                           maximum(outside_high[2], outside_high[3])));
      clear_main_state(cycle);
      acquire_copy.change(cycle, cycle, 0);
      sweep_done.change(cycle, cycle, 0);
      for (int i = 0; i < LANES; i++) begin
        if (snapshot_busy[i]) begin
          snapshot_lost(i);
        end
      end
      for (int h = 0; h < CHANNELS; h++) begin
        rate_low[h]       = 0;
        rate_high[h]      = 0;
        snapshot_low[h]   = 0;
        snapshot_high[h]  = 0;
        snapshot_known[h] = 1;
      end
    endfunction

    // The main domain reloads the ring's configuration after the release, so
    // the copies may hold their reset values for a while
    function void main_reset_release(longint cycle);
      reset_release[reset_release.size() - 1] = cycle;
      sweep_done.change(cycle + SWEEP_CYCLES, cycle + SWEEP_CYCLES + SWEEP_MARGIN, 1);
      acquire_copy.change(cycle, cycle + RELOAD_MARGIN, control & 1);
      period_copy.change(cycle, cycle, PERIOD_DEFAULT + 1);
      period_copy.change(cycle, cycle + RELOAD_MARGIN, laser_period + 1);
      window_copy.change(cycle, cycle, 0);
      window_copy.change(cycle, cycle + RELOAD_MARGIN, window_start());
      shift_copy.change(cycle, cycle, SHIFT_DEFAULT);
      shift_copy.change(cycle, cycle + RELOAD_MARGIN, bin_shift);
      for (int h = 0; h < CHANNELS; h++) begin
        channel_copy[h].change(cycle, cycle, CHANNEL_DEFAULT);
        channel_copy[h].change(cycle, cycle + RELOAD_MARGIN, channel_register[h]);
      end
    endfunction

    function bit main_reset_touches(longint time_from, longint time_to);
      foreach (reset_assert[i]) begin
        if ((reset_assert[i] <= time_to) && (reset_release[i] + 4 * cfg_cycles >= time_from)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit main_reset_covers(longint time_from, longint time_to);
      foreach (reset_assert[i]) begin
        if ((reset_assert[i] + 4 * cfg_cycles <= time_from) && (reset_release[i] >= time_to)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The ring sees a main reset two to three clk_cfg cycles late, so a reset
    // asserted from the command word to three cycles before the reply's
    // command word leaves NOT_READY as the only answer
    function bit main_reset_in_request(real command_edge, real reply_edge);
      foreach (reset_instant[i]) begin
        if ((reset_instant[i] >= command_edge) && (reset_instant[i] < reply_edge - 3.0 * cfg_period)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Ring reset
    // -------------------------------------------------------------------------

    function void ring_reset_assert(longint cycle);
      control      = 0;
      laser_period = PERIOD_DEFAULT;
      window_low   = 0;
      window_high  = 0;
      bin_shift    = SHIFT_DEFAULT;
      discarded    = 0;
      acquire_copy.change(cycle, cycle + BOUNDARY_WAIT + 4, 0);
      for (int h = 0; h < CHANNELS; h++) begin
        channel_register[h] = CHANNEL_DEFAULT;
        channel_copy[h].change(cycle, NEVER, CHANNEL_DEFAULT);
      end
    endfunction

    // The main domain takes the reset values once the ring reset ends
    function void ring_reset_release(longint cycle);
      acquire_copy.close_all(cycle + RELOAD_MARGIN);
      period_copy.close_all(cycle + RELOAD_MARGIN);
      window_copy.close_all(cycle + RELOAD_MARGIN);
      shift_copy.close_all(cycle + RELOAD_MARGIN);
      for (int h = 0; h < CHANNELS; h++) begin
        channel_copy[h].close_all(cycle + RELOAD_MARGIN);
      end
      period_copy.change(cycle, cycle + RELOAD_MARGIN, PERIOD_DEFAULT + 1);
      window_copy.change(cycle, cycle + RELOAD_MARGIN, 0);
      shift_copy.change(cycle, cycle + RELOAD_MARGIN, SHIFT_DEFAULT);
    endfunction

    function int window_start();
      return ((window_high & 16'h000F) << 16) | (window_low & 16'hFFFF);
    endfunction

    // -------------------------------------------------------------------------
    // Coarse count, page and sync
    // -------------------------------------------------------------------------

    // Called at every clk_main edge c with the sync level sampled there
    function void clock_edge(longint cycle, bit sync_event, bit in_reset);
      longint periods [$];
      int     index;
      int     previous;

      index    = int'(cycle % 256);
      previous = int'((cycle + 255) % 256);
      period_copy.possible(cycle - 1, cycle, periods);

      if (in_reset) begin
        coarse_known[index] = 0;
        coarse_at[index]    = 0;
      end else if (sync_pending) begin
        coarse_known[index] = 1;
        coarse_at[index]    = 0;
      end else if ((periods.size() != 1) || !coarse_known[previous]) begin
        coarse_known[index] = 0;
        coarse_at[index]    = 0;
      end else begin
        coarse_known[index] = 1;
        coarse_at[index]    = int'((coarse_at[previous] + 1) % periods[0]);
      end

      page_at[index] = page_now;
      last_cycle     = cycle;
      sync_pending   = 0;

      if (sync_event && !in_reset) begin
        sync_pending = 1;
        sync_decide(cycle);
      end
    endfunction

    function void sync_decide(longint cycle);
      longint acquiring [$];
      acquisition_possible(cycle - BOUNDARY_WAIT, cycle, acquiring);
      if (acquiring.size() != 1) begin
        note_fault($sformatf("sync at cycle %0d while acquisition is changing", cycle));
        return;
      end
      if (acquiring[0] == 0) begin
        return;
      end
      if (drain_active) begin
        skipped_total = saturate(skipped_total + 1, REGISTER_MAX);
        skip_cycle.push_back(cycle);
        skipped_decided.push_back(cycle);
        return;
      end
      if (cycle <= drain_end_cycle + SYNC_MARGIN) begin
        note_fault($sformatf("sync at cycle %0d too close to the drain end at %0d", cycle, drain_end_cycle));
      end
      frames   = saturate(frames + 1, REGISTER_MAX);
      drain_queue.push_back('{page: page_now, frame: frames, start_cycle: cycle + DRAIN_DELAY,
                              previous_start: last_drain_start});
      last_drain_start = cycle + DRAIN_DELAY;
      page_now         = 1 - page_now;
      drain_active     = 1;
      skipped_decided.delete();
      drain_state_change(real'(cycle + 1), 1'b1);
    endfunction

    function void acquisition_possible(longint time_from, longint time_to, ref longint values [$]);
      longint acquire [$];
      longint sweep   [$];
      bit     can_be_0;
      bit     can_be_1;
      acquire_copy.possible(time_from, time_to, acquire);
      sweep_done.possible(time_from, time_to, sweep);
      can_be_0 = 0;
      can_be_1 = 0;
      foreach (acquire[i]) begin
        foreach (sweep[j]) begin
          if (acquire[i] && sweep[j]) begin
            can_be_1 = 1;
          end else begin
            can_be_0 = 1;
          end
        end
      end
      if (main_reset_touches(time_from, time_to)) begin
        can_be_0 = 1;
      end
      values.delete();
      if (can_be_0) begin
        values.push_back(0);
      end
      if (can_be_1) begin
        values.push_back(1);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Event time and bin
    // -------------------------------------------------------------------------

    function int segment_of(int corrected);
      return (corrected * 2185) >>> 19;
    endfunction

    // Outcome of one kept, processed event under one configuration
    function int bin_outcome(int channel_number, int corrected, int coarse, int page,
                             longint period, longint start, longint shift);
      int     segment;
      longint gain;
      longint offset;
      longint fine;
      longint time_value;
      longint span;
      longint distance;
      int     quadrant;

      quadrant = channel_number / 16;
      segment  = segment_of(corrected);
      if (!gain_written[channel_number][segment][0] || !gain_written[channel_number][segment][1]) begin
        note_fault($sformatf("event on channel %0d segment %0d before its gain word was written",
                             channel_number, segment));
      end
      if (gain_either[channel_number][segment][0] || gain_either[channel_number][segment][1]) begin
        note_fault($sformatf("event on channel %0d segment %0d while its gain word is unresolved",
                             channel_number, segment));
      end
      gain   = longint'(gain_value[channel_number][segment][1] & 16'hFFFF);
      offset = longint'($signed(16'(gain_value[channel_number][segment][0])));
      fine   = ((longint'(corrected) * gain) >>> 15) + offset;
      time_value = longint'(coarse) * 4096 + fine;
      span   = period * 4096;

      if (time_value < 0) begin
        time_value = time_value + span;
      end else if (time_value >= span) begin
        time_value = time_value - span;
      end
      if ((time_value < 0) || (time_value >= span)) begin
        return OUTCOME_OUTSIDE - quadrant;
      end

      distance = time_value - start;
      if ((distance < 0) || ((distance >>> shift) >= BINS)) begin
        return OUTCOME_OUTSIDE - quadrant;
      end
      return page * 2048 + quadrant * 512 + int'(distance >>> shift);
    endfunction

    function bit kept_under(int config_word, bit valid, int corrected, bit history_valid);
      bit enable;
      int low_limit;
      enable    = config_word[15];
      low_limit = config_word & 12'hFFF;
      return valid && history_valid && (corrected >= 0) && (corrected <= CODE_LIMIT) &&
             enable && (corrected >= low_limit);
    endfunction

    // One sampled conversion of one lane. event_cycle is the clk_main cycle
    // that the phase flag names, sample_cycle the lane_clk edge that sampled it.
    function void lane_sample(int lane, bit valid, int channel, int corrected,
                              longint event_cycle, longint sample_cycle, bit history_valid);
      int     channel_number;
      longint configs    [$];
      longint acquiring  [$];
      longint periods    [$];
      longint starts     [$];
      longint shifts     [$];
      int     outcomes   [$];
      bit     kept_some;
      bit     dropped_some;
      int     index;

      channel_number = 4 * lane + channel;
      channel_copy[channel_number].possible(sample_cycle - BOUNDARY_WAIT, sample_cycle + BOUNDARY_WAIT, configs);
      kept_some    = 0;
      dropped_some = 0;
      foreach (configs[i]) begin
        if (kept_under(int'(configs[i]), valid, corrected, history_valid)) begin
          kept_some = 1;
        end else begin
          dropped_some = 1;
        end
      end
      if (!kept_some) begin
        return;
      end

      // Rate counter
      if (snapshot_busy[lane]) begin
        pending_high[channel_number] = saturate(pending_high[channel_number] + 1, RATE_MAX);
        if (!dropped_some) begin
          pending_low[channel_number] = saturate(pending_low[channel_number] + 1, RATE_MAX);
        end
      end else begin
        rate_high[channel_number] = saturate(rate_high[channel_number] + 1, RATE_MAX);
        if (!dropped_some) begin
          rate_low[channel_number] = saturate(rate_low[channel_number] + 1, RATE_MAX);
        end
      end

      // Histogram
      acquisition_possible(sample_cycle - BOUNDARY_WAIT, sample_cycle, acquiring);
      period_copy.possible(sample_cycle, sample_cycle + PIPELINE_DEPTH, periods);
      window_copy.possible(sample_cycle, sample_cycle + PIPELINE_DEPTH, starts);
      shift_copy.possible(sample_cycle, sample_cycle + PIPELINE_DEPTH, shifts);
      index = int'(event_cycle % 256);

      foreach (acquiring[a]) begin
        if (!acquiring[a]) begin
          outcomes.push_back(OUTCOME_NONE);
          continue;
        end
        if (dropped_some) begin
          outcomes.push_back(OUTCOME_NONE);
        end
        if ((sample_cycle - event_cycle > 64) || !coarse_known[index]) begin
          note_fault($sformatf("lane %0d event of cycle %0d has no known coarse count", lane, event_cycle));
          return;
        end
        foreach (periods[p]) begin
          foreach (starts[s]) begin
            foreach (shifts[b]) begin
              outcomes.push_back(bin_outcome(channel_number, corrected, coarse_at[index], page_at[index],
                                             periods[p], starts[s], shifts[b]));
            end
          end
        end
      end
      apply_outcomes(outcomes, sample_cycle);
    endfunction

    function void apply_outcomes(int outcomes [$], longint sample_cycle);
      int  distinct [$];
      bit  seen;
      bit  certain;
      foreach (outcomes[i]) begin
        seen = 0;
        foreach (distinct[j]) begin
          if (distinct[j] == outcomes[i]) begin
            seen = 1;
          end
        end
        if (!seen) begin
          distinct.push_back(outcomes[i]);
        end
      end
      certain = (distinct.size() == 1);
      foreach (distinct[i]) begin
        int outcome;
        outcome = distinct[i];
        if (outcome == OUTCOME_NONE) begin
          continue;
        end
        last_processed = sample_cycle;
        if (outcome <= OUTCOME_OUTSIDE) begin
          int quadrant;
          quadrant = OUTCOME_OUTSIDE - outcome;
          outside_high[quadrant] = saturate(outside_high[quadrant] + 1, REGISTER_MAX);
          if (certain) begin
            outside_low[quadrant] = saturate(outside_low[quadrant] + 1, REGISTER_MAX);
          end
        end else begin
          int page;
          int quadrant;
          int bin;
          page     = outcome / 2048;
          quadrant = (outcome / 512) % 4;
          bin      = outcome % 512;
          histogram_high[page][quadrant][bin] = saturate(histogram_high[page][quadrant][bin] + 1, COUNT_MAX);
          if (certain) begin
            histogram_low[page][quadrant][bin] = saturate(histogram_low[page][quadrant][bin] + 1, COUNT_MAX);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Drain words
    // -------------------------------------------------------------------------

    function bit drain_expected();
      return drain_queue.size() != 0;
    endfunction

    function int skips_between(longint time_from, longint time_to);
      int count;
      count = 0;
      foreach (skip_cycle[i]) begin
        if ((skip_cycle[i] >= time_from) && (skip_cycle[i] < time_to)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Checks one transferred word, index 0 to 2048, and returns a fault text
    function string drain_word(int index, int data, bit last, longint cycle);
      drain_entry_t entry;
      if (drain_queue.size() == 0) begin
        return $sformatf("readout word %0d (0x%08h) with no drain expected", index, data);
      end
      entry = drain_queue[0];
      if (last != (index == DRAIN_WORDS - 1)) begin
        return $sformatf("frame %0d word %0d: rd_last %0b", entry.frame, index, last);
      end
      if (index == 0) begin
        header_seen = data;
        return "";
      end else begin
        int     quadrant;
        int     bin;
        longint low;
        longint high;
        longint seen;
        quadrant = (index - 1) / BINS;
        bin      = (index - 1) % BINS;
        low      = histogram_low[entry.page][quadrant][bin];
        high     = histogram_high[entry.page][quadrant][bin];
        seen     = longint'(unsigned'(data));
        histogram_low[entry.page][quadrant][bin]  = 0;
        histogram_high[entry.page][quadrant][bin] = 0;
        if ((seen < low) || (seen > high)) begin
          if (low == high) begin
            return $sformatf("frame %0d quadrant %0d bin %0d: expected %0d, seen %0d",
                             entry.frame, quadrant, bin, low, seen);
          end
          return $sformatf("frame %0d quadrant %0d bin %0d: expected %0d to %0d, seen %0d",
                           entry.frame, quadrant, bin, low, high, seen);
        end
      end
      if (index == DRAIN_WORDS - 1) begin
        return drain_finish(cycle);
      end
      return "";
    endfunction

    // Header check once every sync that can count in it is known
    function string drain_finish(longint cycle);
      drain_entry_t entry;
      int           frame_seen;
      int           skips_seen;
      int           skips_low;
      int           skips_high;
      entry        = drain_queue.pop_front();
      frame_seen   = (header_seen >> 16) & 16'hFFFF;
      skips_seen   = header_seen & 16'hFFFF;
      skips_low    = skips_between(entry.previous_start + SYNC_MARGIN, entry.start_cycle - SYNC_MARGIN);
      skips_high   = skips_between(entry.previous_start - SYNC_MARGIN, entry.start_cycle + SYNC_MARGIN);
      skips_low    = int'(saturate(skips_low, REGISTER_MAX));
      skips_high   = int'(saturate(skips_high, REGISTER_MAX));
      drain_active    = 0;
      drain_end_cycle = cycle;
      drain_state_change(real'(cycle + 1), 1'b0);
      foreach (skipped_decided[i]) begin
        if (skipped_decided[i] >= cycle - SYNC_MARGIN) begin
          note_fault($sformatf("sync at cycle %0d too close to the drain end at %0d", skipped_decided[i], cycle));
        end
      end
      if (frame_seen != (entry.frame & 16'hFFFF)) begin
        return $sformatf("drain header frame number: expected %0d, seen %0d", entry.frame, frame_seen);
      end
      if ((skips_seen < skips_low) || (skips_seen > skips_high)) begin
        return $sformatf("frame %0d header skipped syncs: expected %0d to %0d, seen %0d",
                         entry.frame, skips_low, skips_high, skips_seen);
      end
      return "";
    endfunction

    // -------------------------------------------------------------------------
    // Drain state
    // -------------------------------------------------------------------------

    // A main reset cancels a change that its assertion comes before
    function void drain_state_change(real instant, bit value);
      while ((drain_state_time.size() > 1) && (drain_state_time[drain_state_time.size() - 1] >= instant)) begin
        void'(drain_state_time.pop_back());
        void'(drain_state_value.pop_back());
      end
      drain_state_time.push_back(instant);
      drain_state_value.push_back(value);
      if (drain_state_time.size() > 16) begin
        void'(drain_state_time.pop_front());
        void'(drain_state_value.pop_front());
      end
    endfunction

    // Window of a STATUS read captured at instant capture. DRAIN_BUSY shows
    // the drain state at the clk_cfg edge two cycles before the capture, or
    // either value where the state changed in the clk_main cycle before it.
    function real drain_window_from(real capture);
      return capture - 2.0 * cfg_period - 1.0;
    endfunction

    function real drain_window_to(real capture);
      return capture - 2.0 * cfg_period;
    endfunction

    // Every value that the drain state takes in the window. A change at
    // time_from is taken as before the window.
    function void drain_state_possible(real time_from, real time_to, ref bit values [$]);
      bit seen_0;
      bit seen_1;
      seen_0 = 0;
      seen_1 = 0;
      for (int i = 0; i < drain_state_time.size(); i++) begin
        real in_force_until;
        in_force_until = (i == drain_state_time.size() - 1) ? 1.0e18 : drain_state_time[i + 1];
        if ((drain_state_time[i] <= time_to) && (in_force_until > time_from)) begin
          if (drain_state_value[i]) begin
            seen_1 = 1;
          end else begin
            seen_0 = 1;
          end
        end
      end
      values.delete();
      if (seen_0) begin
        values.push_back(1'b0);
      end
      if (seen_1) begin
        values.push_back(1'b1);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Rate snapshots
    // -------------------------------------------------------------------------

    function void snapshot_begin(int lane);
      if (snapshot_busy[lane]) begin
        return;
      end
      snapshot_busy[lane] = 1;
      for (int c = 0; c < 4; c++) begin
        pending_low[4 * lane + c]  = 0;
        pending_high[4 * lane + c] = 0;
      end
    endfunction

    // Snapshot taken somewhere in the window, with its value seen on one channel
    function void snapshot_taken(int lane);
      for (int c = 0; c < 4; c++) begin
        int h;
        h = 4 * lane + c;
        snapshot_low[h]   = rate_low[h];
        snapshot_high[h]  = saturate(rate_high[h] + pending_high[h], RATE_MAX);
        snapshot_known[h] = 1;
        rate_low[h]       = 0;
        rate_high[h]      = pending_high[h];
      end
      snapshot_busy[lane] = 0;
    endfunction

    // Snapshot may or may not have been taken
    function void snapshot_lost(int lane);
      for (int c = 0; c < 4; c++) begin
        int h;
        h = 4 * lane + c;
        if (snapshot_known[h]) begin
          snapshot_low[h]  = 0;
          snapshot_high[h] = maximum(snapshot_high[h], saturate(rate_high[h] + pending_high[h], RATE_MAX));
        end
        rate_low[h]     = 0;
        rate_high[h]    = saturate(rate_high[h] + pending_high[h], RATE_MAX);
        pending_low[h]  = 0;
        pending_high[h] = 0;
      end
      snapshot_busy[lane] = 0;
    endfunction

    // A seen snapshot value fixes the register and narrows the counter
    function void snapshot_seen(int channel_number, longint value, longint total_low, longint total_high);
      snapshot_low[channel_number]  = value;
      snapshot_high[channel_number] = value;
      if (total_high < RATE_MAX) begin
        rate_low[channel_number]  = maximum(rate_low[channel_number], total_low - value);
        rate_high[channel_number] = minimum(rate_high[channel_number], total_high - value);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Ring requests
    // -------------------------------------------------------------------------

    // Effects that may start as soon as the packet enters the ring
    function void ring_begin(int command, int address, int data, longint cycle);
      bit write;
      int space;
      write = command & 1;
      space = (address >> 14) & 3;
      if ((space == 0) && write) begin
        case (address)
          16'h0001: acquire_copy.change(cycle, NEVER, data & 1);
          16'h0002: period_copy.change(cycle, NEVER, (data & 16'hFF) + 1);
          16'h0003: window_copy.change(cycle, NEVER, ((window_high & 16'hF) << 16) | (data & 16'hFFFF));
          16'h0004: window_copy.change(cycle, NEVER, ((data & 16'hF) << 16) | (window_low & 16'hFFFF));
          16'h0005: shift_copy.change(cycle, NEVER, data & 16'hF);
          default: ;
        endcase
      end
      if ((space == 3) && lane_address_valid(address, write)) begin
        int kind;
        int h;
        kind = (address >> 4) & 3;
        h    = 4 * ((address >> 8) & 15) + (address & 3);
        if ((kind == 0) && write) begin
          channel_copy[h].change(cycle, NEVER, data & 16'h8FFF);
        end
        if ((kind == 1) && ((address >> 2) & 1)) begin
          snapshot_begin((address >> 8) & 15);
        end
      end
    endfunction

    function bit lane_address_valid(int address, bit write);
      int kind;
      kind = (address >> 4) & 3;
      if ((address & 16'h30C8) != 0) begin
        return 0;
      end
      if (kind == 0) begin
        return ((address >> 2) & 1) == 0;
      end
      if (kind == 1) begin
        return !write;
      end
      return 0;
    endfunction

    // A packet lost to a ring reset
    function void ring_lost(int command, int address, int data, longint cycle);
      int space;
      space = (address >> 14) & 3;
      if ((space == 2) && (command & 1) && ((address & 16'h3800) == 0)) begin
        gain_maybe_written((address >> 5) & 63, (address >> 1) & 15, address & 1, data);
      end
      if ((space == 3) && lane_address_valid(address, command & 1) && (((address >> 4) & 3) == 1) &&
          ((address >> 2) & 1)) begin
        snapshot_lost((address >> 8) & 15);
      end
    endfunction

    function void gain_maybe_written(int h, int g, int half, int data);
      if (!gain_written[h][g][half]) begin
        gain_written[h][g][half] = 1;
        gain_either[h][g][half]  = 1;
        gain_other[h][g][half]   = -1;
        gain_value[h][g][half]   = data & 16'hFFFF;
      end else if (gain_value[h][g][half] != (data & 16'hFFFF)) begin
        gain_either[h][g][half] = 1;
        gain_other[h][g][half]  = data & 16'hFFFF;
      end
    endfunction

    function void gain_preload(int h, int g, int half, int data);
      gain_written[h][g][half] = 1;
      gain_either[h][g][half]  = 0;
      gain_value[h][g][half]   = data & 16'hFFFF;
    endfunction

    // Checks a reply and applies the request. Returns a fault text. capture is
    // the instant of the clk_cfg edge after the one that sampled the data word,
    // reply_edge that of the edge that sent the reply's command word.
    function string ring_end(int command, int address, int data, longint time_sent, longint time_reply,
                             real capture, real reply_edge, int reply_command, int reply_address,
                             int reply_data);
      bit    write;
      int    space;
      int    status;
      bit    allowed [4];
      int    value_low;
      int    value_high;
      bit    value_any;
      string where;

      write  = command & 1;
      space  = (address >> 14) & 3;
      status = (reply_command >> 6) & 3;
      where  = $sformatf("ring %s 0x%04h (data 0x%04h, sent at cycle %0d)", access_name(write),
                         address, data, time_sent);

      if ((reply_command & 16'hFF3F) != (command & 16'hFF3F)) begin
        return $sformatf("%s: reply command 0x%04h, expected 0x%04h with a status", where, reply_command,
                         command);
      end
      if (reply_address != address) begin
        return $sformatf("%s: reply address 0x%04h", where, reply_address);
      end

      for (int s = 0; s < 4; s++) begin
        allowed[s] = 0;
      end
      value_low  = 0;
      value_high = 0;
      value_any  = 0;

      case (space)
        0: ring_global(address, write, data, time_sent, time_reply, allowed, value_low, value_high, value_any);
        1: ring_main(address, write, time_sent, time_reply, allowed, value_low, value_high);
        2: ring_gain(address, write, time_sent, time_reply, allowed, value_low, value_high, value_any);
        default: ring_lane(address, write, time_sent, time_reply, allowed, value_low, value_high);
      endcase

      // Main-domain, gain and RATE requests met by a main reset
      if (allowed[STATUS_NOT_READY] && !allowed[STATUS_NO_SUCH] &&
          main_reset_in_request(capture - 3.0 * cfg_period, reply_edge)) begin
        allowed[STATUS_OK]      = 0;
        allowed[STATUS_REFUSED] = 0;
      end

      if (!allowed[status]) begin
        string names;
        names = "";
        for (int s = 0; s < 4; s++) begin
          if (allowed[s]) begin
            names = {names, " ", status_name(s)};
          end
        end
        return $sformatf("%s: status %s, expected%s", where, status_name(status), names);
      end

      // Reply data and side effects
      if (status != STATUS_OK) begin
        if (reply_data != 0) begin
          return $sformatf("%s: failed with %s but data 0x%04h", where, status_name(status), reply_data);
        end
      end else if (write) begin
        if (reply_data != (data & 16'hFFFF)) begin
          return $sformatf("%s: write reply data 0x%04h", where, reply_data);
        end
      end else if (!value_any && ((reply_data < value_low) || (reply_data > value_high))) begin
        if (value_low == value_high) begin
          return $sformatf("%s: read 0x%04h, expected 0x%04h", where, reply_data, value_low);
        end
        return $sformatf("%s: read 0x%04h, expected 0x%04h to 0x%04h", where, reply_data, value_low, value_high);
      end

      if ((space == 0) && (address == 6) && !write && (status == STATUS_OK)) begin
        string fault;
        fault = status_check(reply_data, time_sent, time_reply, capture);
        if (fault != "") begin
          return {where, ": ", fault};
        end
      end

      return ring_apply(address, write, data, status, reply_data, time_reply, where,
                        main_reset_touches(time_sent - 4 * cfg_cycles, time_reply));
    endfunction

    function string access_name(bit write);
      return write ? "write" : "read";
    endfunction

    function string status_name(int status);
      case (status)
        STATUS_OK:      return "OK";
        STATUS_NO_SUCH: return "NO_SUCH";
        STATUS_REFUSED: return "REFUSED";
        default:        return "NOT_READY";
      endcase
    endfunction

    function void ring_global(int address, bit write, int data, longint time_sent, longint time_reply,
                              ref bit allowed [4], ref int value_low, ref int value_high, ref bit value_any);
      int value;
      if (address > 7) begin
        allowed[STATUS_NO_SUCH] = 1;
        return;
      end
      if (write && ((address == 0) || (address == 6) || (address == 7))) begin
        allowed[STATUS_NO_SUCH] = 1;
        return;
      end
      allowed[STATUS_OK] = 1;
      case (address)
        0:       value = IDENTITY_VALUE;
        1:       value = control & 1;
        2:       value = laser_period & 16'hFF;
        3:       value = window_low & 16'hFFFF;
        4:       value = window_high & 16'hF;
        5:       value = bin_shift & 16'hF;
        7:       value = int'(discarded);
        default: value = 0;
      endcase
      value_low  = value;
      value_high = value;
      if (address == 6) begin
        value_any = 1;
      end
    endfunction

    // Live STATUS bits that may be seen over a read window
    function string status_check(int seen, longint time_sent, longint time_reply, real capture);
      longint from_time;
      longint acquiring [$];
      bit     reset_one;
      bit     reset_zero;
      bit     busy_one;
      bit     busy_zero;
      bit     active_one;
      bit     active_zero;
      real    drain_from;
      real    drain_to;
      bit     draining [$];
      bit     drain_seen;
      bit     drain_allowed;
      from_time  = time_sent - 4 * cfg_cycles;
      reset_one  = main_reset_touches(from_time, time_reply);
      reset_zero = !main_reset_covers(from_time, time_reply);
      busy_one   = 0;
      busy_zero  = 1;
      foreach (reset_assert[i]) begin
        longint busy_end;
        busy_end = (reset_release[i] == NEVER) ? NEVER : reset_release[i] + SWEEP_CYCLES + SWEEP_MARGIN +
                   4 * cfg_cycles;
        if ((reset_assert[i] <= time_reply) && (busy_end >= from_time)) begin
          busy_one = 1;
        end
        if ((reset_release[i] != NEVER) && (reset_release[i] + 4 * cfg_cycles <= from_time) &&
            (reset_release[i] + SWEEP_CYCLES - 8 >= time_reply)) begin
          busy_zero = 0;
        end
      end
      acquisition_possible(from_time - BOUNDARY_WAIT, time_reply, acquiring);
      active_one  = 0;
      active_zero = 0;
      foreach (acquiring[i]) begin
        if (acquiring[i]) begin
          active_one = 1;
        end else begin
          active_zero = 1;
        end
      end
      drain_from = drain_window_from(capture);
      drain_to   = drain_window_to(capture);
      drain_state_possible(drain_from, drain_to, draining);
      drain_seen    = (seen >> 3) & 1;
      drain_allowed = 0;
      foreach (draining[i]) begin
        if (draining[i] == drain_seen) begin
          drain_allowed = 1;
        end
      end
      if ((seen & 16'hFFF0) != 0) begin
        return $sformatf("STATUS 0x%04h has unnamed bits set", seen);
      end
      if ((seen & 1) ? !reset_one : !reset_zero) begin
        return $sformatf("STATUS 0x%04h: main-in-reset bit %0b unexpected", seen, seen & 1);
      end
      if ((seen & 2) ? !busy_one : !busy_zero) begin
        return $sformatf("STATUS 0x%04h: clear-busy bit %0b unexpected", seen, (seen >> 1) & 1);
      end
      if ((seen & 4) ? !active_one : !active_zero) begin
        return $sformatf("STATUS 0x%04h: acquisition-active bit %0b unexpected", seen, (seen >> 2) & 1);
      end
      if (!drain_allowed) begin
        return $sformatf("STATUS 0x%04h: DRAIN_BUSY %0b, drain state %0b from cycle %0.2f to %0.2f, capture at %0.2f",
                         seen, drain_seen, !drain_seen, drain_from, drain_to, capture);
      end
      return "";
    endfunction

    function void main_ready_status(longint time_sent, longint time_reply, ref bit allowed [4],
                                    output bit needs_main);
      needs_main = 1;
      if (main_reset_touches(time_sent - 4 * cfg_cycles, time_reply)) begin
        allowed[STATUS_NOT_READY] = 1;
      end
      if (main_reset_covers(time_sent, time_reply)) begin
        needs_main = 0;
      end
    endfunction

    function void ring_main(int address, bit write, longint time_sent, longint time_reply,
                            ref bit allowed [4], ref int value_low, ref int value_high);
      bit valid;
      bit needs_main;
      valid = !write && ((address == 16'h4000) || (address == 16'h4001) ||
                         ((address >= 16'h4004) && (address <= 16'h4007)));
      if (!valid) begin
        allowed[STATUS_NO_SUCH] = 1;
        if (main_reset_touches(time_sent - 4 * cfg_cycles, time_reply)) begin
          allowed[STATUS_NOT_READY] = 1;
        end
        return;
      end
      main_ready_status(time_sent, time_reply, allowed, needs_main);
      if (!needs_main) begin
        return;
      end
      allowed[STATUS_OK] = 1;
      case (address)
        16'h4000: begin
          value_low  = int'(skipped_total);
          value_high = int'(skipped_total);
        end
        16'h4001: begin
          value_low  = int'(frames);
          value_high = int'(frames);
        end
        default: begin
          value_low  = int'(outside_low[address - 16'h4004]);
          value_high = int'(outside_high[address - 16'h4004]);
        end
      endcase
      // A read that meets a main reset may see the values before it or zero
      if (main_reset_touches(time_sent - 4 * cfg_cycles, time_reply)) begin
        value_low  = 0;
        value_high = int'(maximum(value_high, saved_register_max));
      end
    endfunction

    function void ring_gain(int address, bit write, longint time_sent, longint time_reply,
                            ref bit allowed [4], ref int value_low, ref int value_high, ref bit value_any);
      int     h;
      int     g;
      int     half;
      bit     needs_main;
      longint acquiring [$];
      bit     active_one;
      bit     active_zero;
      if ((address & 16'h3800) != 0) begin
        allowed[STATUS_NO_SUCH] = 1;
        return;
      end
      h    = (address >> 5) & 63;
      g    = (address >> 1) & 15;
      half = address & 1;
      // NOT_READY takes precedence over REFUSED
      main_ready_status(time_sent, time_reply, allowed, needs_main);
      if (!needs_main) begin
        return;
      end
      if (control & 1) begin
        allowed[STATUS_REFUSED] = 1;
        return;
      end
      acquisition_possible(time_sent - PIPELINE_DEPTH - 8, time_reply, acquiring);
      active_one  = 0;
      active_zero = 0;
      foreach (acquiring[i]) begin
        if (acquiring[i]) begin
          active_one = 1;
        end else begin
          active_zero = 1;
        end
      end
      if (active_one || (last_processed >= time_sent - 2 * PIPELINE_DEPTH - 8)) begin
        allowed[STATUS_REFUSED] = 1;
      end
      if (active_zero) begin
        allowed[STATUS_OK] = 1;
      end
      if (!write) begin
        if (!gain_written[h][g][half]) begin
          value_any = 1;
        end else begin
          value_low  = gain_value[h][g][half];
          value_high = gain_value[h][g][half];
          if (gain_either[h][g][half]) begin
            value_any = 1;
          end
        end
      end
    endfunction

    function void ring_lane(int address, bit write, longint time_sent, longint time_reply,
                            ref bit allowed [4], ref int value_low, ref int value_high);
      int kind;
      int h;
      bit needs_main;
      if (!lane_address_valid(address, write)) begin
        allowed[STATUS_NO_SUCH] = 1;
        return;
      end
      kind = (address >> 4) & 3;
      h    = 4 * ((address >> 8) & 15) + (address & 3);
      if (kind == 0) begin
        allowed[STATUS_OK] = 1;
        value_low  = channel_register[h];
        value_high = channel_register[h];
        return;
      end
      main_ready_status(time_sent, time_reply, allowed, needs_main);
      if (!needs_main) begin
        return;
      end
      allowed[STATUS_OK] = 1;
      if (main_reset_touches(time_sent - 4 * cfg_cycles, time_reply)) begin
        value_low  = 0;
        value_high = int'(RATE_MAX);
      end else if ((address >> 2) & 1) begin
        value_low  = int'(rate_low[h]);
        value_high = int'(saturate(rate_high[h] + pending_high[h], RATE_MAX));
      end else begin
        value_low  = int'(snapshot_low[h]);
        value_high = int'(snapshot_high[h]);
        if (!snapshot_known[h]) begin
          value_low  = 0;
          value_high = int'(RATE_MAX);
        end
      end
    endfunction

    function string ring_apply(int address, bit write, int data, int status, int reply_data,
                               longint time_reply, string where, bit reset_met);
      int space;
      space = (address >> 14) & 3;

      // Global registers
      if (space == 0) begin
        if (address == 6) begin
          return "";
        end
        if (write && (status == STATUS_OK)) begin
          case (address)
            1: begin
              control = data & 1;
              acquire_copy.set_last_end(time_reply + CONFIG_REACH);
            end
            2: begin
              laser_period = data & 16'hFF;
              period_copy.set_last_end(time_reply + CONFIG_REACH);
            end
            3: begin
              window_low = data & 16'hFFFF;
              window_copy.set_last_end(time_reply + CONFIG_REACH);
            end
            4: begin
              window_high = data & 16'hF;
              window_copy.set_last_end(time_reply + CONFIG_REACH);
            end
            5: begin
              bin_shift = data & 16'hF;
              shift_copy.set_last_end(time_reply + CONFIG_REACH);
            end
            default: ;
          endcase
        end
        return "";
      end

      // Gain tables
      if (space == 2) begin
        int h;
        int g;
        int half;
        if ((address & 16'h3800) != 0) begin
          return "";
        end
        h    = (address >> 5) & 63;
        g    = (address >> 1) & 15;
        half = address & 1;
        if (write) begin
          if (status == STATUS_OK) begin
            gain_preload(h, g, half, data);
          end else if (status == STATUS_NOT_READY) begin
            gain_maybe_written(h, g, half, data);
          end
        end else if (status == STATUS_OK) begin
          if (gain_either[h][g][half] && (reply_data != gain_value[h][g][half]) &&
              (reply_data != gain_other[h][g][half]) && (gain_other[h][g][half] != -1)) begin
            return $sformatf("%s: read 0x%04h, expected 0x%04h or 0x%04h", where, reply_data,
                             gain_value[h][g][half], gain_other[h][g][half]);
          end
          if (gain_either[h][g][half] && (gain_other[h][g][half] == -1)) begin
            // First write of this half may not have been made; any value stands
            gain_preload(h, g, half, reply_data);
          end else if (gain_written[h][g][half]) begin
            gain_preload(h, g, half, reply_data);
          end
        end
        return "";
      end

      // Lane registers
      if (space == 3) begin
        int kind;
        int h;
        int lane;
        if (!lane_address_valid(address, write)) begin
          return "";
        end
        kind = (address >> 4) & 3;
        h    = 4 * ((address >> 8) & 15) + (address & 3);
        lane = (address >> 8) & 15;
        if ((kind == 0) && write) begin
          channel_register[h] = data & 16'h8FFF;
          channel_copy[h].set_last_end(time_reply + LANE_REACH);
        end
        if ((kind == 1) && ((address >> 2) & 1)) begin
          if ((status == STATUS_OK) && !reset_met) begin
            longint total_low;
            longint total_high;
            total_low  = rate_low[h] + pending_low[h];
            total_high = rate_high[h] + pending_high[h];
            snapshot_taken(lane);
            snapshot_seen(h, reply_data, total_low, total_high);
          end else if (status == STATUS_OK) begin
            snapshot_lost(lane);
            snapshot_low[h]   = reply_data;
            snapshot_high[h]  = reply_data;
            snapshot_known[h] = 1;
          end else begin
            snapshot_lost(lane);
          end
        end
        if ((kind == 1) && !((address >> 2) & 1) && (status == STATUS_OK)) begin
          snapshot_low[h]   = reply_data;
          snapshot_high[h]  = reply_data;
          snapshot_known[h] = 1;
        end
        return "";
      end
      return "";
    endfunction

    // A packet discarded because one was outstanding
    function void packet_discarded();
      discarded = saturate(discarded + 1, REGISTER_MAX);
    endfunction

  endclass

endpackage
