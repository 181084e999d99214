// EIA reference model

package eia_model_pkg;

  localparam int BINS = 1024;
  localparam int MAX_GROUPS = 217;
  localparam int MAX_POSITIONS = 2305;
  localparam int LANES = 12;
  localparam int PASSES = (BINS + LANES - 1) / LANES;

  localparam logic [31:0] CONFIG_RESET = 32'h003E3603;
  localparam logic [31:0] ANALYSIS_RESET = 32'h04080033;
  localparam logic [31:0] CONFIG_MASK = 32'h00FF7777;
  localparam logic [31:0] ANALYSIS_MASK = 32'h0F0FFC77;

  // Chips pn_0 to pn_255 of the frame-level PN sequence, pn_0 in the top bit
  localparam logic [255:0] FRAME_PN =
    256'h4DC2AF7B_D8C3C9A1_E76C9A09_0AF1C311_4F07FCA2_808E9462_E9AD7B71_2D6F4AC8;
  localparam int PRBS_PERIOD = 2047;

  typedef struct {
    int fft_size;
    int extended;
    int pattern;
    int guard;
    int qam;
    int closing;
    int frame_len;
    int bin_shift;
    int err_shift;
    int split;
    int threshold;
  } eia_config_t;

  typedef struct {
    int dx;
    int dy;
    int boost;
    int k_max;
    int last;
    int groups;
    int g0;
    int guard_bins;
    int lobe_bins;
    int carrier_offset;
    int half_guard;
    int offset;
    int flags_valid;
    int p2_symbols;
    int c_q;
    int levels;
  } eia_derived_t;

  // Tables built from their formulas
  int cos_table[BINS];
  int sin_table[BINS];
  int window_table[513];
  int kernel_table[24][8];
  bit prbs_table[8192];
  bit pn_table[256];
  bit tables_built = 0;

  function automatic longint round_away(real x);
    if (x >= 0.0)
      return longint'($floor(x + 0.5));
    return -longint'($floor(-x + 0.5));
  endfunction

  function automatic real sinc(real x);
    real pi;
    pi = 3.14159265358979323846;
    if (x == 0.0)
      return 1.0;
    return $sin(pi * x) / (pi * x);
  endfunction

  function automatic real magnitude(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  // Least-squares kernel row over the band of +-0.4 cycles per position
  function automatic void kernel_weights(int u, output real weight[8]);
    real rows[8][9];
    real factor;
    real total;
    real swap;
    int pivot;

    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 8; s++)
        rows[t][s] = sinc(0.8 * real'(t - s));
      rows[t][8] = sinc(0.8 * (real'(t) - 3.0 - real'(u) / 24.0));
    end

    // Eliminate with partial pivoting
    for (int column = 0; column < 8; column++) begin
      pivot = column;
      for (int row = column + 1; row < 8; row++)
        if (magnitude(rows[row][column]) > magnitude(rows[pivot][column]))
          pivot = row;
      for (int index = 0; index < 9; index++) begin
        swap = rows[column][index];
        rows[column][index] = rows[pivot][index];
        rows[pivot][index] = swap;
      end
      for (int row = column + 1; row < 8; row++) begin
        factor = rows[row][column] / rows[column][column];
        for (int index = column; index < 9; index++)
          rows[row][index] -= factor * rows[column][index];
      end
    end

    // Substitute back
    for (int row = 7; row >= 0; row--) begin
      total = rows[row][8];
      for (int index = row + 1; index < 8; index++)
        total -= rows[row][index] * weight[index];
      weight[row] = total / rows[row][row];
    end
  endfunction

  function automatic void build_tables();
    real pi;
    real angle;
    real weight[8];
    logic [10:0] prbs;
    logic feedback;

    if (tables_built)
      return;
    pi = 3.14159265358979323846;

    // Twiddles
    for (int theta = 0; theta < BINS; theta++) begin
      angle = 2.0 * pi * real'(theta) / 1024.0;
      cos_table[theta] = int'(round_away(16384.0 * $cos(angle)));
      sin_table[theta] = int'(round_away(16384.0 * $sin(angle)));
    end

    // Window
    for (int i = 0; i <= 512; i++) begin
      angle = 2.0 * pi * real'(i) / 1024.0;
      window_table[i] = int'(round_away(32767.0 * (0.35875 - 0.48829 * $cos(angle)
                                                  + 0.14128 * $cos(2.0 * angle)
                                                  - 0.01168 * $cos(3.0 * angle))));
    end

    // Interpolation kernel
    for (int u = 0; u < 24; u++) begin
      kernel_weights(u, weight);
      for (int t = 0; t < 8; t++)
        kernel_table[u][t] = int'(round_away(16384.0 * weight[t]));
    end

    // Carrier PRBS outputs w_0 to w_8191
    prbs = 11'h7FF;
    for (int n = 0; n < 8192; n++) begin
      prbs_table[n] = prbs[0];
      feedback = prbs[0] ^ prbs[2];
      prbs = {feedback, prbs[10:1]};
    end

    // Frame PN
    for (int l = 0; l < 256; l++)
      pn_table[l] = FRAME_PN[255 - l];

    tables_built = 1;
  endfunction

  function automatic longint sat16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic longint sat32u(longint x);
    if (x < 0)
      return 0;
    if (x > 64'sd4294967295)
      return 64'sd4294967295;
    return x;
  endfunction

  function automatic longint round14(longint x);
    return (x + 8192) >>> 14;
  endfunction

  function automatic eia_config_t decode_config(logic [31:0] config_word, logic [31:0] analysis_word);
    eia_config_t c;
    c.fft_size = int'(config_word[1:0]);
    c.extended = int'(config_word[2]);
    c.pattern = int'(config_word[6:4]);
    c.guard = int'(config_word[10:8]);
    c.qam = int'(config_word[13:12]);
    c.closing = int'(config_word[14]);
    c.frame_len = int'(config_word[23:16]);
    c.bin_shift = int'(analysis_word[2:0]);
    c.err_shift = int'(analysis_word[6:4]);
    c.split = int'(analysis_word[19:10]);
    c.threshold = int'(analysis_word[27:24]);
    return c;
  endfunction

  function automatic logic [31:0] encode_config(eia_config_t c);
    logic [31:0] word;
    word = '0;
    word[1:0] = c.fft_size[1:0];
    word[2] = c.extended[0];
    word[6:4] = c.pattern[2:0];
    word[10:8] = c.guard[2:0];
    word[13:12] = c.qam[1:0];
    word[14] = c.closing[0];
    word[23:16] = c.frame_len[7:0];
    return word;
  endfunction

  function automatic logic [31:0] encode_analysis(eia_config_t c);
    logic [31:0] word;
    word = '0;
    word[2:0] = c.bin_shift[2:0];
    word[6:4] = c.err_shift[2:0];
    word[19:10] = c.split[9:0];
    word[27:24] = c.threshold[3:0];
    return word;
  endfunction

  function automatic eia_derived_t derive(eia_config_t c);
    eia_derived_t d;
    int dx_table[8] = '{3, 6, 6, 12, 12, 24, 24, 6};
    int dy_table[8] = '{4, 2, 4, 2, 4, 2, 4, 16};
    int boost_table[8] = '{3072, 3072, 2341, 2341, 1755, 1755, 1755, 1755};
    int kmax_table[4] = '{852, 1704, 3408, 6816};
    int g0_table[8] = '{8, 32, 64, 76, 128, 152, 256, 256};
    int p2_table[4] = '{16, 8, 4, 2};
    int cq_table[4] = '{23170, 10362, 5056, 2513};
    int levels_table[4] = '{2, 4, 8, 16};

    d.dx = dx_table[c.pattern];
    d.dy = dy_table[c.pattern];
    d.boost = boost_table[c.pattern];
    d.k_max = kmax_table[c.fft_size];
    if (c.fft_size == 3 && c.extended != 0)
      d.k_max = 6912;
    d.last = d.k_max / d.dx;
    d.groups = d.k_max / 32 + 1;
    d.g0 = g0_table[c.guard];
    d.guard_bins = d.dx * d.g0;
    d.lobe_bins = (3584 + d.last) / (d.last + 1);
    d.carrier_offset = (c.fft_size == 3 && c.extended == 0) ? 48 : 0;
    d.half_guard = d.g0 / 2;
    d.offset = (d.dx * d.half_guard) % 1024;
    d.flags_valid = (d.guard_bins < 1024) ? 1 : 0;
    d.p2_symbols = p2_table[c.fft_size];
    d.c_q = cq_table[c.qam];
    d.levels = levels_table[c.qam];
    return d;
  endfunction

  // Reference sign of cell n of a symbol with index l
  function automatic bit pilot_sign(int n, int index, eia_derived_t d);
    return prbs_table[(n + d.carrier_offset) % PRBS_PERIOD] ^ pn_table[index & 255];
  endfunction

  function automatic bit restart_fields_differ(eia_config_t a, eia_config_t b);
    eia_derived_t da;
    eia_derived_t db;

    // Guard codes 6 and 7 behave alike, so compare what they select
    da = derive(a);
    db = derive(b);
    return (a.fft_size != b.fft_size) || (da.k_max != db.k_max) || (a.pattern != b.pattern) ||
           (da.g0 != db.g0);
  endfunction

  function automatic int next_index(int index, eia_config_t c);
    eia_derived_t d;
    d = derive(c);
    if (index + 1 >= c.frame_len)
      return d.p2_symbols;
    return index + 1;
  endfunction

  // One symbol's error result: its group sums or a complete average set
  class eia_error_set;
    int count;
    int tag;
    int groups;
    longint value[MAX_GROUPS];
    longint end_cycle;
    longint latest_cycle;
    longint dropped_cycle = -1;
    int epoch;
    bit known;
  endclass

  // What the bench saw of the report's bank at a symbol's choice point
  typedef enum int {CHOICE_OLDER_HELD, CHOICE_FREE, CHOICE_UNKNOWN} choice_state_t;

  // Expected bins and flags of one response
  class eia_report_expect;
    int context_id;
    eia_config_t config_used;
    eia_derived_t derived;
    longint power[BINS];
    longint average[BINS];
    int main_bin;
    bit pre[BINS];
    bit post[BINS];
    int pre_count;
    int post_count;

    function void finish_flags();
      longint strongest;
      longint floor_value;
      int distance;
      bit outside;
      bit is_strong;

      // Main path
      main_bin = 0;
      strongest = average[0];
      for (int b = 1; b < BINS; b++) begin
        if (average[b] > strongest) begin
          strongest = average[b];
          main_bin = b;
        end
      end

      // Echo flags
      floor_value = strongest >> config_used.threshold;
      pre_count = 0;
      post_count = 0;
      for (int b = 0; b < BINS; b++) begin
        distance = (b - main_bin) & 1023;
        outside = (derived.flags_valid != 0) && (distance > derived.guard_bins) &&
                  (distance < BINS - derived.lobe_bins);
        is_strong = average[b] >= floor_value;
        post[b] = outside && is_strong && (distance <= config_used.split);
        pre[b] = outside && is_strong && (distance > config_used.split);
        pre_count += int'(pre[b]);
        post_count += int'(post[b]);
      end
    endfunction
  endclass

  // Transaction-level model of the core
  class eia_core_model;
    eia_config_t applied;
    eia_derived_t derived;
    bit pending_valid;
    eia_config_t pending;
    bit resync_held;
    int resync_tag;
    int resync_index;

    int count;
    int index;
    bit discarding;
    bit config_seen;
    bit resync_seen;
    bit started;
    bit carrier_error;
    bit index_ambiguous;

    // Current symbol
    bit in_symbol;
    int cell_number;
    int phase;
    bit closing_symbol;
    bit processing;
    bit averaging;
    int symbol_epoch;
    int symbol_tag;
    bit symbol_known;
    longint group_sum[MAX_GROUPS];

    // Pilot history per position
    int history_i[4096];
    int history_q[4096];
    bit history_known[4096];
    int written_mask;
    int restart_epoch;
    bit changed_after_ready;
    longint last_change_cycle;
    longint ready_cycle;

    // Error averages
    longint error_average[MAX_GROUPS];
    bit error_load;
    eia_error_set average_sets[int];
    eia_error_set symbol_sets[int];
    int latest_average_count;
    int averaged_symbols;
    int skipped_symbols;
    int dropped_sets;
    int blocked_choices;

    // Skip state of the current symbol
    bit symbol_complete;
    bit symbol_skipped;
    bit choice_passed;
    longint choice_accept;

    // Choice points by symbol count, for the bench to judge the report's bank
    int choice_count[$];
    longint choice_at[$];
    choice_state_t choice_state[int];
    int choice_held[int];
    bit skipped_after_choice[int];

    // Bin averages of the current context
    int context_id;
    bit context_loaded;
    longint context_average[BINS];
    eia_report_expect previous_contexts[$];

    function new();
      build_tables();
      for (int j = 0; j < 4096; j++) begin
        history_i[j] = 0;
        history_q[j] = 0;
        history_known[j] = 0;
      end
      context_id = 0;
      reset_core();
      reset_apb(0);
    endfunction

    function void reset_core();
      applied = decode_config(CONFIG_RESET, ANALYSIS_RESET);
      derived = derive(applied);
      pending_valid = 0;
      resync_held = 0;
      count = 0;
      index = derived.p2_symbols;
      discarding = 1;
      config_seen = 0;
      resync_seen = 0;
      started = 0;
      carrier_error = 0;
      in_symbol = 0;
      written_mask = 0;
      restart_epoch++;
      ready_cycle = -1;
      index_ambiguous = 0;
      changed_after_ready = 0;
      error_load = 1;
      average_sets.delete();
      symbol_sets.delete();
      latest_average_count = -1;
      averaged_symbols = 0;
      skipped_symbols = 0;
      dropped_sets = 0;
      symbol_skipped = 0;
      choice_passed = 0;
      choice_count.delete();
      choice_at.delete();
      choice_state.delete();
      choice_held.delete();
      skipped_after_choice.delete();
      new_context(0);
    endfunction

    function void reset_apb(longint cycle);

      // The core stops processing a few cycles after the reset lands, so the symbol in progress is unknown
      if (in_symbol)
        skip_symbol(cycle);
      if (in_symbol && processing) begin
        processing = 0;
        averaging = 0;
        symbol_known = 0;
      end
      pending_valid = 0;
      resync_held = 0;
      discarding = 1;
      config_seen = 0;
      resync_seen = 0;
    endfunction

    function void post_config(logic [31:0] config_word, logic [31:0] analysis_word);
      pending = decode_config(config_word, analysis_word);
      pending_valid = 1;
    endfunction

    // Step a tag that is behind, as the core does one step per cycle
    function void post_resync(int tag, int resync_to);
      int target;
      tag = tag & 16'hFFFF;
      target = (count + 1) & 16'hFFFF;
      while (tag != target && (((target - tag) & 16'hFFFF) < 32768)) begin
        resync_to = next_index(resync_to, applied);
        tag = (tag + 1) & 16'hFFFF;
      end
      resync_held = 1;
      resync_tag = tag;
      resync_index = resync_to;
    endfunction

    function bit history_ready();
      return written_mask == ((1 << derived.dy) - 1);
    endfunction

    // Index and configuration that the next symbol start will apply
    function void preview_start(output int next_l, output eia_config_t next_config);
      int next_count;
      next_count = (count + 1) & 16'hFFFF;
      next_config = pending_valid ? pending : applied;
      if (resync_held && resync_tag == next_count)
        next_l = resync_index;
      else
        next_l = next_index(index, applied);
    endfunction

    function void new_context(bit keep_previous);
      eia_report_expect snapshot;
      if (keep_previous && history_ready() && history_complete()) begin
        snapshot = expect_report();
        previous_contexts.push_back(snapshot);
      end
      if (!keep_previous)
        previous_contexts.delete();
      context_id++;
      context_loaded = 0;
      changed_after_ready = 0;
    endfunction

    function bit history_complete();
      for (int j = 0; j <= derived.last; j++) begin
        if (!history_known[j])
          return 0;
      end
      return 1;
    endfunction

    function void begin_symbol(longint cycle, int strobe_count);
      bit restart;
      int old_next;

      if (in_symbol)
        end_symbol(cycle, 1);
      started = 1;
      count = (count + 1) & 16'hFFFF;
      old_next = next_index(index, applied);

      // Keep the expected bins of the context that this start may end
      restart = (pending_valid && restart_fields_differ(pending, applied)) ||
                (resync_held && resync_tag == count);
      if (restart)
        new_context(1);

      // Apply the received configuration
      if (pending_valid) begin
        applied = pending;
        derived = derive(applied);
        pending_valid = 0;
        config_seen = 1;
      end

      // Apply a held resync or advance the index
      if (resync_held && resync_tag == count) begin
        index = resync_index;
        resync_held = 0;
        resync_seen = 1;
      end else begin
        if (next_index(index, applied) != old_next)
          index_ambiguous = 1;
        index = old_next;
      end

      if (restart) begin
        written_mask = 0;
        restart_epoch++;
        error_load = 1;
        ready_cycle = -1;
      end

      if (discarding && config_seen && resync_seen)
        discarding = 0;

      phase = index % derived.dy;
      closing_symbol = (applied.closing != 0) && (index == applied.frame_len - 1);
      processing = !discarding && !closing_symbol;
      averaging = processing && history_ready();
      symbol_epoch = restart_epoch;
      symbol_tag = strobe_count & 16'hFFFF;
      symbol_known = 1;
      for (int g = 0; g < MAX_GROUPS; g++)
        group_sum[g] = 0;
      cell_number = 0;
      symbol_complete = 1;
      symbol_skipped = 0;
      choice_passed = 0;
      in_symbol = 1;
    endfunction

    // Skip the current symbol, and drop the latest set if the symbol had started to update it in place
    function void skip_symbol(longint cycle);
      if (!in_symbol || !averaging || symbol_skipped)
        return;
      symbol_skipped = 1;
      skipped_symbols = (skipped_symbols + 1) & 16'hFFFF;
      if (choice_passed && cycle >= choice_accept + 2) begin
        skipped_after_choice[count] = 1;
        settle_choice(count, cycle);
      end
    endfunction

    // The bench's reading of the report's bank at the choice point of symbol symbol_count, and the set
    // that the report holds
    function void judge_choice(int symbol_count, choice_state_t state, int held_count, longint cycle);
      choice_state[symbol_count] = state;
      choice_held[symbol_count] = held_count;
      settle_choice(symbol_count, cycle);
    endfunction

    function void settle_choice(int symbol_count, longint cycle);
      if (!skipped_after_choice.exists(symbol_count) || !choice_state.exists(symbol_count))
        return;
      if (choice_state[symbol_count] == CHOICE_OLDER_HELD)
        drop_latest(choice_held[symbol_count], cycle);
      else if (choice_state[symbol_count] == CHOICE_UNKNOWN)
        blocked_choices++;
    endfunction

    // The latest set was overwritten in place, so the set that the report held is the latest again
    function void drop_latest(int held_count, longint cycle);
      eia_error_set held;
      if (latest_average_count < 0 || !average_sets.exists(held_count))
        return;
      held = average_sets[held_count];

      // Every set since the held one went to the other bank, which the dropped update has overwritten
      foreach (average_sets[c]) begin
        if (average_sets[c].latest_cycle > held.latest_cycle && average_sets[c].dropped_cycle < 0)
          average_sets[c].dropped_cycle = cycle;
      end
      latest_average_count = held_count;
      for (int g = 0; g < held.groups; g++)
        error_average[g] = held.value[g];
      error_load = (held.epoch != restart_epoch);
      dropped_sets++;
    endfunction

    function void end_symbol(longint cycle, bit cut);
      eia_error_set result;
      eia_error_set average;

      if (cut) begin
        symbol_complete = 0;
        skip_symbol(cycle);
      end
      in_symbol = 0;
      if (!processing)
        return;
      if (symbol_epoch == restart_epoch && symbol_complete)
        written_mask |= (1 << phase);
      if (history_ready() && ready_cycle < 0)
        ready_cycle = cycle;

      // Group sums of this symbol
      result = new();
      result.count = count;
      result.tag = symbol_tag;
      result.groups = derived.groups;
      result.end_cycle = cycle;
      result.known = symbol_known;
      for (int g = 0; g < derived.groups; g++)
        result.value[g] = sat32u(group_sum[g]);
      symbol_sets[count] = result;

      // Error averages of a complete symbol only
      if (!averaging || symbol_skipped)
        return;
      for (int g = 0; g < derived.groups; g++) begin
        if (error_load)
          error_average[g] = result.value[g];
        else
          error_average[g] = error_average[g] + ((result.value[g] - error_average[g]) >>> applied.err_shift);
      end
      error_load = 0;
      average = new();
      average.count = count;
      average.tag = symbol_tag;
      average.groups = derived.groups;
      average.end_cycle = cycle;
      average.epoch = restart_epoch;
      average.known = symbol_known;

      // The set is the latest for a report that starts 30 cycles after the last cell, or 31 when the last
      // group holds a pilot alone
      average.latest_cycle = cycle + 30;
      if (derived.k_max % 32 == 0 && derived.k_max % (derived.dx * derived.dy) == derived.dx * phase)
        average.latest_cycle++;
      for (int g = 0; g < derived.groups; g++)
        average.value[g] = error_average[g];
      average_sets[count] = average;
      latest_average_count = count;
      averaged_symbols = (averaged_symbols + 1) & 16'hFFFF;
    endfunction

    // Process one accepted cell
    function void accept_cell(int carrier, int value_i, int value_q, bit symbol_start, longint cycle, int strobe_count);
      int n;
      bit sign;

      if (symbol_start)
        begin_symbol(cycle, strobe_count);
      if (!started)
        return;

      // Check the carrier sequence, and count every cell after the symbol's end as an error
      n = cell_number;
      cell_number++;
      sign = pilot_sign(n, index, derived);
      if (carrier != n || carrier > derived.k_max || !in_symbol) begin
        carrier_error = 1;
        if (in_symbol)
          symbol_complete = 0;
        skip_symbol(cycle);
      end
      if (carrier > derived.k_max)
        return;
      if (!in_symbol)
        return;

      if (processing) begin
        if (carrier % (derived.dx * derived.dy) == derived.dx * phase) begin
          pilot(carrier, value_i, value_q, sign, cycle);
        end else begin
          data(carrier, value_i, value_q);

          // The averager takes the first group sum 27 cycles after the first data cell past group 0
          if (carrier >= 32 && averaging && !symbol_skipped && !choice_passed) begin
            choice_passed = 1;
            choice_accept = cycle;
            choice_count.push_back(count);
            choice_at.push_back(cycle + 27);
          end
        end
      end

      if (carrier == derived.k_max)
        end_symbol(cycle, 0);
    endfunction

    function void pilot(int carrier, int value_i, int value_q, bit sign, longint cycle);
      longint rounded_i;
      longint rounded_q;
      longint stripped_i;
      longint stripped_q;
      longint cos_value;
      longint sin_value;
      int theta;
      int position;
      int h_i;
      int h_q;

      // Strip sign and boost
      rounded_i = (longint'(value_i) * derived.boost + 128) >>> 8;
      rounded_q = (longint'(value_q) * derived.boost + 128) >>> 8;
      stripped_i = sign ? -rounded_i : rounded_i;
      stripped_q = sign ? -rounded_q : rounded_q;

      // De-rotate by the half guard
      theta = (carrier * derived.half_guard) % 1024;
      cos_value = cos_table[theta];
      sin_value = sin_table[theta];
      h_i = int'(sat16(round14(stripped_i * cos_value - stripped_q * sin_value)));
      h_q = int'(sat16(round14(stripped_i * sin_value + stripped_q * cos_value)));

      // Write the history
      position = carrier / derived.dx;
      if (!history_known[position] || history_i[position] != h_i || history_q[position] != h_q) begin
        if (history_ready())
          changed_after_ready = 1;
        last_change_cycle = cycle;
      end
      history_i[position] = h_i;
      history_q[position] = h_q;
      history_known[position] = 1;
    endfunction

    function int slice_level(longint z, longint step);
      longint magnitude;
      int level;
      magnitude = (z < 0) ? -z : z;
      level = 0;
      for (int i = 1; i < derived.levels / 2; i++) begin
        if (magnitude >= longint'(i) * step)
          level++;
      end
      return (z >= 0) ? (2 * level + 1) : -(2 * level + 1);
    endfunction

    function void data(int carrier, int value_i, int value_q);
      int base;
      int fraction;
      int row;
      int position;
      longint sum_i;
      longint sum_q;
      longint interp_i;
      longint interp_q;
      longint cos_value;
      longint sin_value;
      longint chan_i;
      longint chan_q;
      longint z_i;
      longint z_q;
      longint energy;
      longint step;
      longint level_i;
      longint level_q;
      longint rebuilt_i;
      longint rebuilt_q;
      longint error_i;
      longint error_q;
      int theta;

      // Interpolate in frequency
      base = carrier / derived.dx;
      fraction = carrier % derived.dx;
      row = fraction * (24 / derived.dx);
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < 8; t++) begin
        position = base - 3 + t;
        if (position < 0)
          position = 0;
        if (position > derived.last)
          position = derived.last;
        if (!history_known[position])
          symbol_known = 0;
        sum_i += longint'(kernel_table[row][t]) * history_i[position];
        sum_q += longint'(kernel_table[row][t]) * history_q[position];
      end
      interp_i = sat16((sum_i + 8192) >>> 14);
      interp_q = sat16((sum_q + 8192) >>> 14);

      // Re-rotate
      theta = (carrier * derived.half_guard) % 1024;
      cos_value = cos_table[theta];
      sin_value = sin_table[theta];
      chan_i = sat16(round14(interp_i * cos_value + interp_q * sin_value));
      chan_q = sat16(round14(interp_q * cos_value - interp_i * sin_value));

      // Equalize and slice
      z_i = longint'(value_i) * chan_i + longint'(value_q) * chan_q;
      z_q = longint'(value_q) * chan_i - longint'(value_i) * chan_q;
      energy = chan_i * chan_i + chan_q * chan_q;
      step = (energy * derived.c_q) >> 18;
      level_i = slice_level(z_i, step);
      level_q = slice_level(z_q, step);

      // Rebuild and measure the error
      rebuilt_i = (((chan_i * level_i - chan_q * level_q) * derived.c_q) + (64'sd1 << 18)) >>> 19;
      rebuilt_q = (((chan_i * level_q + chan_q * level_i) * derived.c_q) + (64'sd1 << 18)) >>> 19;
      error_i = sat16(longint'(value_i) - rebuilt_i);
      error_q = sat16(longint'(value_q) - rebuilt_q);
      group_sum[carrier >> 5] += error_i * error_i + error_q * error_q;
    endfunction

    // Windowed samples x of every position of the current history
    function void window_history(output int windowed_i[], output int windowed_q[]);
      longint step;
      longint window_index;
      int weight;
      int last;

      last = derived.last;
      windowed_i = new[last + 1];
      windowed_q = new[last + 1];
      step = (last == 0) ? 0 : ((64'sd1 << 26) / last);
      for (int j = 0; j <= last; j++) begin
        window_index = (longint'(j) * step) >> 16;
        if (1024 - window_index < window_index)
          window_index = 1024 - window_index;
        weight = window_table[window_index];
        windowed_i[j] = int'((longint'(history_i[j]) * weight + 16384) >>> 15);
        windowed_q[j] = int'((longint'(history_q[j]) * weight + 16384) >>> 15);
      end
    endfunction

    // Power of one bin over windowed samples
    function longint bin_power(int b, ref int windowed_i[], ref int windowed_q[]);
      int sigma;
      int phi;
      longint acc_i;
      longint acc_q;
      longint x_i;
      longint x_q;
      longint cos_value;
      longint sin_value;

      sigma = (b - derived.offset) & 1023;
      phi = 0;
      acc_i = 0;
      acc_q = 0;
      foreach (windowed_i[j]) begin
        x_i = windowed_i[j];
        x_q = windowed_q[j];
        cos_value = cos_table[phi];
        sin_value = sin_table[phi];
        acc_i += round14(x_i * cos_value - x_q * sin_value);
        acc_q += round14(x_i * sin_value + x_q * cos_value);
        phi = (phi + sigma) & 1023;
      end
      return sat32u((acc_i * acc_i + acc_q * acc_q) >> 22);
    endfunction

    // Bin power of a response over the current history
    function void response_power(ref longint power[BINS]);
      int windowed_i[];
      int windowed_q[];
      window_history(windowed_i, windowed_q);
      for (int b = 0; b < BINS; b++)
        power[b] = bin_power(b, windowed_i, windowed_q);
    endfunction

    // Expected report bins of the current context
    function eia_report_expect expect_report();
      eia_report_expect e;
      e = new();
      e.context_id = context_id;
      e.config_used = applied;
      e.derived = derived;
      response_power(e.power);
      for (int b = 0; b < BINS; b++) begin
        if (context_loaded)
          e.average[b] = context_average[b] + ((e.power[b] - context_average[b]) >>> applied.bin_shift);
        else
          e.average[b] = e.power[b];
      end
      e.finish_flags();
      return e;
    endfunction

    // Record the averages that a checked report carried
    function void accept_report(eia_report_expect e);
      if (e.context_id == context_id) begin
        context_loaded = 1;
        for (int b = 0; b < BINS; b++)
          context_average[b] = e.average[b];
        previous_contexts.delete();
      end else begin
        while (previous_contexts.size() > 0 && previous_contexts[0].context_id < e.context_id)
          void'(previous_contexts.pop_front());
      end
    endfunction
  endclass

endpackage
