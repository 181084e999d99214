// EIA review cases

`timescale 1ns/1ps

module review_tb;

  import eia_model_pkg::*;
  import eia_tb_pkg::*;

  localparam int ADDR_CONFIG = 12'h004;
  localparam int ADDR_ANALYSIS = 12'h008;
  localparam int ADDR_RESYNC = 12'h00C;
  localparam real SETTLE_NS = 3000.0;
  localparam real RESET_NS = 160.0;
  localparam real PERIOD_NS = 9.943;
  localparam real DRIVE_SKEW_NS = 1.0;

  // Ports
  logic fft_valid;
  logic fft_ready;
  logic [11:0] fft_i;
  logic [11:0] fft_q;
  logic [12:0] fft_carrier;
  logic fft_symbol_start;
  logic tu_symbol_strobe;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // The bench drives on bench_clk and bench_pclk, 1 ns after the design's edges, and reads the outputs
  // as sampled just before each edge, so no input changes at an edge that the design samples.
  logic bench_clk;
  logic bench_pclk;
  bit core_in_reset;
  logic sampled_rst_n;
  bit sampled_core_in_reset;
  logic sampled_fft_ready;
  logic sampled_res_valid;
  logic [63:0] sampled_res_data;
  logic [31:0] sampled_prdata;
  logic sampled_pready;
  logic sampled_pslverr;

  initial begin
    clk = 1'b0;
    bench_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      sampled_rst_n = rst_n;
      sampled_core_in_reset = core_in_reset;
      sampled_fft_ready = fft_ready;
      sampled_res_valid = res_valid;
      sampled_res_data = res_data;
      clk = 1'b1;
      #(DRIVE_SKEW_NS);
      bench_clk = 1'b1;
      #(PERIOD_NS / 2.0 - DRIVE_SKEW_NS);
      clk = 1'b0;
      bench_clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    bench_pclk = 1'b0;
    #3.7;
    forever begin
      #10.0;
      sampled_prdata = apb_prdata;
      sampled_pready = apb_pready;
      sampled_pslverr = apb_pslverr;
      pclk = 1'b1;
      #(DRIVE_SKEW_NS);
      bench_pclk = 1'b1;
      #(10.0 - DRIVE_SKEW_NS);
      pclk = 1'b0;
      bench_pclk = 1'b0;
    end
  end

  eia_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_carrier(fft_carrier),
    .fft_symbol_start(fft_symbol_start),
    .tu_symbol_strobe(tu_symbol_strobe),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run state
  eia_core_model model;
  eia_stimulus stimulus;
  string case_name;
  longint cycle;
  longint cycle_limit;
  bit failed;
  bit finished;
  bit bad_expect;
  longint stall_cycles;
  int unknown_outputs;
  string first_unknown;

  function automatic void note(string message);
    if (!failed)
      $display("[%s] cycle %0d: %s", case_name, cycle, message);
  endfunction

  // Record a miss and go on, so that one run shows every miss
  int misses;
  int misses_after_recovery;
  longint recovery_cycle;
  string first_miss;

  function automatic void miss(string reason);
    misses++;
    if (cycle > recovery_cycle)
      misses_after_recovery++;
    if (misses == 1)
      first_miss = $sformatf("at cycle %0d, %s", cycle, reason);
    if (misses <= 12)
      $display("[%s] cycle %0d: MISS %s", case_name, cycle, reason);
  endfunction

  function automatic void fail(string reason);
    if (failed || finished)
      return;
    failed = 1;
    $display("review: %s FAIL, %s (cycle %0d)", case_name, reason, cycle);
    $error("review case %s failed", case_name);
    $finish;
  endfunction

  // Cell driver

  typedef struct {
    int cells;
    int idle;
  } plan_entry_t;

  plan_entry_t plan[$];
  bit symbol_active;
  int symbol_cells;
  int next_cell;
  int symbol_index;
  eia_config_t symbol_config;
  eia_derived_t symbol_derived;
  int idle_left;
  bit presenting;
  int presented_carrier;
  int presented_i;
  int presented_q;
  bit presented_start;
  int strobe_count;
  bit first_start_seen;
  bit streaming;
  longint start_log[int];
  bit load_log[int];
  bit averaging_log[int];
  int groups_log[int];

  function automatic plan_entry_t symbol_entry(int cells);
    plan_entry_t entry;
    entry.cells = cells;
    entry.idle = 0;
    return entry;
  endfunction

  function automatic plan_entry_t idle_entry(int cycles);
    plan_entry_t entry;
    entry.cells = 0;
    entry.idle = cycles;
    return entry;
  endfunction

  task automatic present_idle();
    fft_valid <= 1'b0;
    fft_symbol_start <= 1'b0;
    tu_symbol_strobe <= 1'b0;
    presenting = 0;
  endtask

  task automatic produce_cell();
    plan_entry_t entry;
    int n;
    int value_i;
    int value_q;
    bit pilot;
    bit sign;

    if (idle_left > 0) begin
      idle_left--;
      present_idle();
      return;
    end
    if (symbol_active && next_cell >= symbol_cells)
      symbol_active = 0;
    if (!symbol_active) begin
      if (plan.size() == 0 && streaming)
        plan.push_back(symbol_entry(-1));
      if (plan.size() == 0) begin
        present_idle();
        return;
      end
      entry = plan.pop_front();
      if (entry.cells == 0) begin
        idle_left = entry.idle - 1;
        present_idle();
        return;
      end
      model.preview_start(symbol_index, symbol_config);
      symbol_derived = derive(symbol_config);
      stimulus.prepare(symbol_derived);
      symbol_cells = (entry.cells < 0) ? symbol_derived.k_max + 1 : entry.cells;
      next_cell = 0;
      symbol_active = 1;
    end

    // Make the next cell, a pilot or a data cell
    n = next_cell;
    next_cell++;
    pilot = (n % (symbol_derived.dx * symbol_derived.dy) == symbol_derived.dx * (symbol_index % symbol_derived.dy));
    if (pilot) begin
      sign = prbs_table[n & 8191] ^ pn_table[symbol_index & 255];
      stimulus.pilot_cell(n, sign, value_i, value_q);
    end else begin
      stimulus.data_cell(n, symbol_config.qam, value_i, value_q);
    end
    fft_valid <= 1'b1;
    fft_i <= value_i[11:0];
    fft_q <= value_q[11:0];
    fft_carrier <= n[12:0];
    fft_symbol_start <= (n == 0);
    tu_symbol_strobe <= (n == 0);
    presenting = 1;
    presented_carrier = n;
    presented_i = value_i;
    presented_q = value_q;
    presented_start = (n == 0);
  endtask

  always @(posedge bench_clk) begin
    cycle++;
    if (cycle > cycle_limit && !finished)
      fail($sformatf("the run passed its limit of %0d cycles", cycle_limit));

    // End the core reset at the first edge that saw rst_n released
    if (core_in_reset && rst_n && sampled_rst_n)
      core_in_reset = 0;

    // Count strobes and stalls
    if (sampled_fft_ready && !core_in_reset && tu_symbol_strobe)
      strobe_count++;
    if (first_start_seen && fft_valid && !sampled_fft_ready && !core_in_reset)
      stall_cycles++;

    // Hand the accepted cell to the model
    if (presenting && fft_valid && sampled_fft_ready && !core_in_reset) begin
      model.accept_cell(presented_carrier, presented_i, presented_q, presented_start, cycle, strobe_count);
      if (presented_start) begin
        first_start_seen = 1;
        start_log[model.count] = cycle;
        load_log[model.count] = model.error_load;
        averaging_log[model.count] = model.averaging;
        groups_log[model.count] = model.derived.groups;
      end
      presenting = 0;
    end

    if (!presenting)
      produce_cell();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic wait_driver_idle();
    while (plan.size() != 0 || symbol_active || presenting || idle_left != 0)
      @(posedge bench_clk);
    wait_cycles(2);
  endtask

  // Wait until the symbol with a count has started
  task automatic wait_symbol_start(int count);
    while (model.count < count || !start_log.exists(count))
      @(posedge bench_clk);
  endtask

  // Watch the outputs for unknown bits

  always @(posedge bench_clk) begin
    if (!core_in_reset && rst_n) begin
      if ($isunknown(sampled_fft_ready))
        unknown_output("fft_ready");
      if ($isunknown(sampled_res_valid))
        unknown_output("res_valid");
      else if (sampled_res_valid && $isunknown(sampled_res_data))
        unknown_output($sformatf("res_data %h", sampled_res_data));
    end
  end

  always @(posedge bench_pclk) begin
    if (presetn) begin
      if ($isunknown(sampled_pready))
        unknown_output("apb_pready");
      else if (sampled_pready && apb_psel && apb_penable && $isunknown({sampled_pslverr, sampled_prdata}))
        unknown_output("apb_prdata or apb_pslverr");
    end
  end

  function automatic void unknown_output(string what);
    if (unknown_outputs == 0)
      first_unknown = $sformatf("%s at cycle %0d", what, cycle);
    unknown_outputs++;
    if (unknown_outputs <= 4)
      note($sformatf("unknown output %s", what));
  endfunction

  // APB

  task automatic apb_write(int address, logic [31:0] data);
    int waits;
    @(posedge bench_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address[11:0];
    apb_pwdata <= data;
    @(posedge bench_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge bench_pclk);
      waits++;
      if (waits > 2000)
        fail($sformatf("APB write to %h never completed", address));
    end while (!sampled_pready);
    if (sampled_pslverr)
      fail($sformatf("APB write to %h returned pslverr", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic write_config(eia_config_t c);
    logic [31:0] config_word;
    logic [31:0] analysis_word;
    config_word = encode_config(c);
    analysis_word = encode_analysis(c);
    apb_write(ADDR_CONFIG, config_word);
    apb_write(ADDR_ANALYSIS, analysis_word);
    model.post_config(config_word, analysis_word);
  endtask

  task automatic write_resync(int tag, int index);
    apb_write(ADDR_RESYNC, {8'h0, tag[15:0], index[7:0]});
    model.post_resync(tag, index);
  endtask

  function automatic eia_config_t make_config(int fft_size, int pattern, int guard, int qam, int err_shift);
    eia_config_t c;
    c = decode_config(CONFIG_RESET, ANALYSIS_RESET);
    c.fft_size = fft_size;
    c.extended = 0;
    c.pattern = pattern;
    c.guard = guard;
    c.qam = qam;
    c.frame_len = 62;
    c.bin_shift = 1;
    c.err_shift = err_shift;
    c.split = 900;
    return c;
  endfunction

  // Reset both sides, then configure and resynchronize ahead of the first symbol
  task automatic bring_up(eia_config_t c, int index);
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1;
    model.reset_core();
    model.reset_apb();
    strobe_count = 0;
    #(RESET_NS * 2.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    while (core_in_reset)
      @(posedge bench_clk);
    #200.0;
    write_config(c);
    write_resync(1, index);
    #(SETTLE_NS);
  endtask

  // Restart on a new configuration; the cells must be paused
  task automatic reconfigure(eia_config_t c, int index);
    write_config(c);
    write_resync(model.count + 1, index);
    #(SETTLE_NS);
  endtask

  function automatic int index_after(int index, int steps);
    for (int i = 0; i < steps; i++)
      index = next_index(index, model.applied);
    return index;
  endfunction

  // Report and hold state
  logic [63:0] words[$];
  longint word_cycle[$];
  longint report_start;
  bit report_offered;
  int next_report_number;
  int reports_checked;
  int words_compared;
  int error_words_compared;
  int error_words_different;
  int stale_reports;
  bit prior_valid;
  bit prior_ready;
  logic [63:0] prior_data;
  bit hold_armed;
  bit hold_on;
  longint hold_started;
  int held_count;
  int held_bank;
  int held_report;
  bit bad_report_done;
  eia_report_expect cached_expect;
  int cached_context;
  int cached_reports;

  // Error sets at port 0 of the error banks

  typedef struct {
    int count;
    int bank;
    int groups;
    bit in_place;
    bit equal;
    int source;
    int split_from;
    bit early;
    bit judged;
    longint first_cycle;
    longint last_cycle;
  } set_record_t;

  set_record_t sets[$];
  set_record_t writing;
  bit writing_open;
  int writing_next;
  longint writing_value[MAX_GROUPS];
  longint chain_value[MAX_GROUPS];
  bit chain_valid;
  int set_bank[int];
  typedef longint group_values_t[MAX_GROUPS];
  group_values_t written_values[int];
  int split_sets;
  int unknown_writes;
  int early_sets;
  string first_split;
  int mixed_reports;
  typedef struct {
    int number;
    int count;
    int groups;
    longint value[MAX_GROUPS];
  } report_errors_t;
  report_errors_t deferred[$];
  longint last_write_cycle;
  int port0_writes;
  int collisions;
  int held_bank_writes;
  int lenient_from[$];
  int lenient_to[$];

  // Sets of symbols in a window of back-to-back short symbols are recorded, not judged
  function automatic bit judged(int count);
    foreach (lenient_from[i]) begin
      if (count >= lenient_from[i] && count < lenient_to[i])
        return 0;
    end
    return 1;
  endfunction

  function automatic void port0_write(int bank, int address, logic [31:0] data);
    port0_writes++;
    if (last_write_cycle == cycle)
      fail($sformatf("both error banks written in one cycle, bank %0d address %0d", bank, address));
    last_write_cycle = cycle;
    if (hold_on && bank == held_bank)
      held_bank_writes++;

    // Open a set at group 0
    if (address == 0) begin
      if (writing_open)
        fail($sformatf("the set of symbol %0d stopped at group %0d of %0d", writing.count, writing_next, writing.groups));
      writing.count = int'(dut.u_avg.symbol_count);
      if (!groups_log.exists(writing.count)) begin
        fail($sformatf("port 0 opens a set for symbol %0d, which the bench never started", writing.count));
        return;
      end
      writing.bank = bank;
      writing.groups = groups_log[writing.count];
      writing.in_place = (sets.size() > 0 && sets[sets.size() - 1].bank == bank);
      writing.first_cycle = cycle;
      writing.split_from = -1;
      writing_open = 1;
      writing_next = 0;
    end
    if (!writing_open || address != writing_next) begin
      fail($sformatf("port 0 writes bank %0d address %0d, expected bank %0d address %0d", bank, address,
                     writing.bank, writing_next));
      return;
    end

    // Note a set whose later groups go to the other bank
    if (bank != writing.bank && writing.split_from < 0) begin
      writing.split_from = address;
      split_sets++;
      if (split_sets == 1)
        first_split = $sformatf("port 0 wrote group %0d of the set of symbol %0d to bank %0d (err_select0_n[%0d] low) at cycle %0d, after its groups 0 to %0d went to bank %0d",
                                address, writing.count, bank, bank, cycle, address - 1, writing.bank);
      miss($sformatf("the set of symbol %0d goes to bank %0d from group %0d on, after bank %0d", writing.count,
                     bank, address, writing.bank));
    end
    if ($isunknown(data)) begin
      unknown_writes++;
      miss($sformatf("port 0 writes %h, a value with unknown bits, to bank %0d address %0d", data, bank, address));
    end
    writing_value[address] = data;
    writing_next++;
    if (writing_next == writing.groups)
      close_set();
  endfunction

  function automatic void close_set();
    eia_error_set average;
    int first_wrong;

    writing_open = 0;
    writing.early = 0;
    writing.last_cycle = cycle;
    writing.judged = judged(writing.count);
    if (!model.average_sets.exists(writing.count)) begin
      if (writing.judged)
        fail($sformatf("port 0 wrote a set for symbol %0d, which the model did not average", writing.count));
      early_sets++;
      writing.early = 1;
      if (early_sets <= 4)
        note($sformatf("port 0 completed a set named symbol %0d, which has not ended", writing.count));
      writing.equal = 0;
    end else begin

      // Compare with the model's set
      average = model.average_sets[writing.count];
      first_wrong = -1;
      for (int g = 0; g < writing.groups; g++) begin
        if (writing_value[g] != average.value[g] && first_wrong < 0)
          first_wrong = g;
      end
      writing.equal = (first_wrong < 0);
      if (writing.judged && !writing.equal)
        miss($sformatf("the set of symbol %0d in bank %0d, group %0d: expected %0d, got %0d", writing.count,
                       writing.bank, first_wrong, average.value[first_wrong], writing_value[first_wrong]));
    end

    // Find whose group sums the set holds, blended into the previous set written
    writing.source = -1;
    for (int back = 0; back <= 3 && writing.source < 0; back++) begin
      if (blend_matches(writing.count - back))
        writing.source = writing.count - back;
    end
    for (int g = 0; g < writing.groups; g++)
      chain_value[g] = writing_value[g];
    chain_valid = 1;

    set_bank[writing.count] = writing.bank;
    for (int g = 0; g < writing.groups; g++)
      written_values[writing.count][g] = writing_value[g];
    sets.push_back(writing);
  endfunction

  function automatic bit blend_matches(int count);
    eia_error_set sums;
    longint expected;
    if (!model.symbol_sets.exists(count) || !load_log.exists(count))
      return 0;
    sums = model.symbol_sets[count];
    for (int g = 0; g < writing.groups; g++) begin
      if (load_log[count] || !chain_valid)
        expected = sums.value[g];
      else
        expected = chain_value[g] + ((sums.value[g] - chain_value[g]) >>> model.applied.err_shift);
      if (writing_value[g] != expected)
        return 0;
    end
    return 1;
  endfunction

  // Read port 0 as the macro latched it, at the falling edge on which it writes
  for (genvar bank = 0; bank < 2; bank++) begin : watch
    always @(negedge clk) begin
      if (!core_in_reset && rst_n) begin
        if (dut.u_avg.err[bank].u_sram.u_macro.csb0_q === 1'b0 && dut.u_avg.err[bank].u_sram.u_macro.web0_q === 1'b0)
          port0_write(bank, int'(dut.u_avg.err[bank].u_sram.u_macro.addr0_q), dut.u_avg.err[bank].u_sram.u_macro.din0_q);
        if (dut.u_avg.err[bank].u_sram.u_macro.csb1_q === 1'b0 && dut.u_avg.err[bank].u_sram.u_macro.collision_q === 1'b1)
          collisions++;
      end
    end
  end

  // Reports

  always @(posedge bench_clk) begin
    if (!rst_n || core_in_reset) begin
      words.delete();
      word_cycle.delete();
      prior_valid = 0;
      report_offered = 0;
    end else begin

      // Keep the word while it waits
      if (prior_valid && !prior_ready) begin
        if (!sampled_res_valid)
          fail("res_valid fell without a transfer");
        else if (sampled_res_data !== prior_data)
          fail($sformatf("res_data changed while held: %h to %h", prior_data, sampled_res_data));
      end

      if (sampled_res_valid && words.size() == 0 && !report_offered) begin
        report_offered = 1;
        report_start = cycle;
      end

      // Collect the word and check a complete report
      if (sampled_res_valid && res_ready) begin
        words.push_back(sampled_res_data);
        word_cycle.push_back(cycle);
        if (words.size() == 1 && sampled_res_data[63:48] != 16'hE1A5)
          fail($sformatf("report word 0 is %h, not a header", sampled_res_data));
        if (words.size() > 2 && words.size() == 2 + int'(words[1][31:24]) + BINS + 1) begin
          check_report();
          words.delete();
          word_cycle.delete();
          report_offered = 0;
        end
      end
      prior_valid = sampled_res_valid;
      prior_ready = res_ready;
      prior_data = sampled_res_data;
    end

    // Hold the report at its first error word
    if (hold_armed && words.size() == 2) begin
      hold_armed = 0;
      hold_on = 1;
      hold_started = cycle;
      held_count = int'(words[0][31:16]);
      held_report = int'(words[0][47:32]);
      held_bank = set_bank.exists(held_count) ? set_bank[held_count] : -1;
    end
    res_ready <= !hold_on;
  end

  function automatic eia_report_expect current_expect();
    if (!model.history_ready() || !model.history_complete() || model.changed_after_ready)
      return null;
    if (cached_expect == null || cached_context != model.context_id || cached_reports != reports_checked) begin
      cached_expect = model.expect_report();
      cached_context = model.context_id;
      cached_reports = reports_checked;
    end
    return cached_expect;
  endfunction

  function automatic void build_words(eia_report_expect e, int number, eia_error_set set, bit corrupt,
                                      ref logic [63:0] expected[$]);
    logic [63:0] word;
    expected.delete();

    // Header and summary
    word = '0;
    word[63:48] = 16'hE1A5;
    word[47:32] = number[15:0];
    if (set != null) begin
      word[31:16] = set.count[15:0];
      word[15:0] = set.tag[15:0];
    end
    expected.push_back(word);
    word = '0;
    word[63:60] = 4'h1;
    word[59] = e.derived.flags_valid[0];
    word[58] = (set != null);
    word[57:48] = e.main_bin[9:0];
    word[44:32] = e.derived.guard_bins[12:0];
    word[31:24] = e.derived.groups[7:0];
    expected.push_back(word);

    // Error words
    for (int g = 0; g < e.derived.groups; g++) begin
      word = '0;
      word[63:60] = 4'h2;
      word[47:40] = g[7:0];
      if (set != null)
        word[31:0] = set.value[g][31:0];
      if (corrupt && g == 3)
        word[0] = !word[0];
      expected.push_back(word);
    end

    // Bin words and trailer
    for (int b = 0; b < BINS; b++) begin
      word = '0;
      word[63:60] = 4'h3;
      word[49] = e.pre[b];
      word[48] = e.post[b];
      word[41:32] = b[9:0];
      word[31:0] = e.average[b][31:0];
      expected.push_back(word);
    end
    word = '0;
    word[63:60] = 4'hF;
    word[53:43] = e.pre_count[10:0];
    word[42:32] = e.post_count[10:0];
    word[31:0] = e.average[e.main_bin][31:0];
    expected.push_back(word);
  endfunction

  function automatic void check_report();
    int number;
    int count;
    bit report_judged;
    bit corrupt;
    eia_error_set set;
    eia_report_expect candidates[$];
    eia_report_expect e;
    eia_report_expect chosen;
    logic [63:0] expected[$];
    int groups;
    int wrong;
    int first_other;
    int first_error;
    longint newest_end;
    int newest_count;
    longint window;

    number = int'(words[0][47:32]);
    count = int'(words[0][31:16]);
    groups = int'(words[1][31:24]);
    if (number != next_report_number)
      fail($sformatf("report number %0d, expected %0d", number, next_report_number));
    report_judged = judged(count);

    // Find the set that W0 names
    set = null;
    if (words[1][58]) begin
      if (model.average_sets.exists(count)) begin
        set = model.average_sets[count];
        if (set.end_cycle >= report_start && !report_judged)
          note($sformatf("report %0d names the set of symbol %0d, which ended after the report started", number, count));
      end else if (report_judged) begin
        fail($sformatf("report %0d names the set of symbol %0d, which the model did not average", number, count));
        return;
      end else begin

        // Take the named set's header fields, so that only its error words are compared
        note($sformatf("report %0d names the set of symbol %0d, which the model has not averaged", number, count));
        set = new();
        set.count = count;
        set.tag = int'(words[0][15:0]);
        set.end_cycle = -1;
        for (int g = 0; g < MAX_GROUPS; g++)
          set.value[g] = 0;
      end
      if (set.end_cycle >= report_start && report_judged)
        fail($sformatf("report %0d started at cycle %0d names symbol %0d, which ended at cycle %0d", number,
                       report_start, count, set.end_cycle));
    end

    // Check that the set is the latest one complete at the start
    window = model.derived.k_max + 1 + 64;
    newest_end = -1;
    newest_count = -1;
    foreach (model.average_sets[c]) begin
      if (model.average_sets[c].end_cycle + window <= report_start && model.average_sets[c].end_cycle > newest_end) begin
        newest_end = model.average_sets[c].end_cycle;
        newest_count = c;
      end
    end
    if (newest_count >= 0 && (set == null || set.end_cycle < newest_end)) begin
      stale_reports++;
      if (report_judged)
        fail($sformatf("report %0d at cycle %0d names set %0d, older than symbol %0d that ended at cycle %0d",
                       number, report_start, count, newest_count, newest_end));
      else
        note($sformatf("report %0d names set %0d, where the model's latest is symbol %0d", number, count, newest_count));
    end

    // Bins come from the current context or one that a restart ended
    e = current_expect();
    if (e != null)
      candidates.push_back(e);
    foreach (model.previous_contexts[i])
      candidates.push_back(model.previous_contexts[i]);
    if (candidates.size() == 0) begin
      fail($sformatf("report %0d arrived with no complete history in the model", number));
      return;
    end
    corrupt = bad_expect && hold_on == 0 && number == held_report && !bad_report_done;
    chosen = null;
    first_other = -1;
    first_error = -1;
    foreach (candidates[i]) begin
      build_words(candidates[i], number, set, corrupt, expected);
      if (expected.size() != words.size()) begin
        if (i == 0)
          first_other = 0;
        continue;
      end
      wrong = -1;
      for (int w = 0; w < words.size(); w++) begin
        if (words[w] !== expected[w] && (w < 2 || w >= 2 + groups)) begin
          wrong = w;
          break;
        end
      end
      if (wrong < 0) begin
        chosen = candidates[i];
        break;
      end
      if (i == 0)
        first_other = wrong;
    end
    if (chosen == null) begin
      build_words(candidates[0], number, set, corrupt, expected);
      if (expected.size() != words.size())
        fail($sformatf("report %0d has %0d words, expected %0d", number, words.size(), expected.size()));
      else
        fail($sformatf("report %0d word %0d at cycle %0d: expected %h, got %h", number, first_other,
                       word_cycle[first_other], expected[first_other], words[first_other]));
      return;
    end

    // Compare the error words
    wrong = 0;
    for (int g = 0; g < groups; g++) begin
      if (words[2 + g] !== expected[2 + g]) begin
        if (first_error < 0)
          first_error = g;
        wrong++;
      end
    end
    error_words_compared += groups;
    error_words_different += wrong;
    // Compare with what port 0 wrote for that set, later if it is not written yet
    if (set != null) begin
      deferred.push_back('{number: number, count: count, groups: groups, value: '{default: 0}});
      for (int g = 0; g < groups; g++)
        deferred[deferred.size() - 1].value[g] = longint'(words[2 + g][31:0]);
      if (written_values.exists(count))
        compare_written(deferred.pop_back());
    end
    if (wrong > 0 && (report_judged || corrupt))
      miss($sformatf("report %0d error word %0d (group %0d) at cycle %0d: expected %h, got %h, %0d of %0d error words differ",
                     number, 2 + first_error, first_error, word_cycle[2 + first_error], expected[2 + first_error],
                     words[2 + first_error], wrong, groups));

    if (corrupt)
      bad_report_done = 1;

    model.accept_report(chosen);
    words_compared += words.size();
    next_report_number++;
    reports_checked++;
    if (wrong == 0)
      note($sformatf("report %0d matches the model: %0d words, main bin %0d, errors of symbol %0d", number,
                     words.size(), chosen.main_bin, count));
    else
      note($sformatf("report %0d: header and bins match the model, %0d of %0d error words differ from the model's set %0d",
                     number, wrong, groups, count));
  endfunction

  task automatic wait_reports(int target, longint timeout);
    longint start;
    start = cycle;
    while (reports_checked < target) begin
      @(posedge bench_clk);
      if (cycle - start > timeout)
        fail($sformatf("report %0d did not arrive within %0d cycles", target, timeout));
    end
  endtask

  function automatic void compare_written(report_errors_t report);
    if (!written_values.exists(report.count)) begin
      mixed_reports++;
      miss($sformatf("report %0d names the set of symbol %0d, which port 0 never wrote", report.number, report.count));
      return;
    end
    for (int g = 0; g < report.groups; g++) begin
      if (report.value[g] != written_values[report.count][g]) begin
        mixed_reports++;
        miss($sformatf("report %0d error word %0d (group %0d) holds %0d, but port 0 wrote %0d for the set of symbol %0d that W0 names",
                       report.number, 2 + g, g, report.value[g], written_values[report.count][g], report.count));
        if (mixed_reports <= 4)
          note($sformatf("report %0d carries error words that port 0 did not write for the set of symbol %0d, the first in group %0d",
                         report.number, report.count, g));
        return;
      end
    end
  endfunction

  // Check what every case must hold
  function automatic void check_common();
    while (deferred.size() > 0)
      compare_written(deferred.pop_front());
    if (unknown_outputs != 0 && split_sets == 0)
      fail($sformatf("%0d unknown output samples, the first %s", unknown_outputs, first_unknown));
    if (stall_cycles != 0)
      fail($sformatf("fft_ready was low for %0d cycles with a cell waiting", stall_cycles));
    if (collisions != 0)
      fail($sformatf("%0d port 1 reads of an error bank hit the word that port 0 wrote in that cycle", collisions));
    if (writing_open && cycle - writing.first_cycle > 4000)
      fail($sformatf("the set of symbol %0d is still open at group %0d", writing.count, writing_next));
    if (split_sets != 0)
      fail($sformatf("%0d sets split across the error banks, the first: %s; %0d port 0 writes with unknown bits; %0d reports carry error words that port 0 did not write for their set; %0d unknown output samples%s; %0d misses, the first %s",
                     split_sets, first_split, unknown_writes, mixed_reports, unknown_outputs,
                     (unknown_outputs == 0) ? "" : {", the first ", first_unknown}, misses, first_miss));
    if (misses != 0)
  fail($sformatf("%0d misses, the first %s", misses, first_miss));
  endfunction

  function automatic int in_place_sets();
    int total;
    total = 0;
    foreach (sets[i])
      total += int'(sets[i].in_place);
    return total;
  endfunction

  function automatic eia_config_t short_response_config();
    return make_config(0, 5, 1, 2, 2);
  endfunction

  task automatic use_short_response_channel();
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.3);
    stimulus.channel.add(17.0, 0.3, -0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 6.0;
  endtask

  // Restart pulse and symbol ends at the group sums
  longint restart_seen;
  longint last_end;
  longint end_before;
  longint end_after;

  always @(posedge clk) begin
    if (rst_n && dut.u_recon.end_pipe[21] === 1'b1) begin
      last_end = cycle;
      if (restart_seen >= 0 && end_after < 0)
        end_after = cycle;
    end
    if (rst_n && dut.restart === 1'b1) begin
      restart_seen = cycle;
      end_before = last_end;
      end_after = -1;
    end
  end

  // Cycles from the restart pulse to the end marker of the symbol before it, negative when the marker came first
  function automatic int end_lag();
    if (end_after >= 0 && end_after - restart_seen < 100)
      return int'(end_after - restart_seen);
    return int'(end_before - restart_seen);
  endfunction

  // Report held across in-place updates

  task automatic run_bank_hold();
    int release_after[10] = '{1, 8, 16, 24, 32, 45, 60, 300, 845, 870};
    int in_place_symbol;
    int written;
    longint symbol_end;
    longint released;
    bit next_in_place;

    cycle_limit = 400000;
    use_short_response_channel();
    bring_up(short_response_config(), 16);
    note("1K PP6, 1/32 guard, 64-QAM, error shift 2, full symbols back to back");
    streaming = 1;
    wait_reports(2, 60000);

    foreach (release_after[i]) begin

      // Hold the next report at its first error word
      hold_armed = 1;
      while (!hold_on)
        @(posedge bench_clk);
      if (held_bank < 0)
        fail($sformatf("report %0d names set %0d, which port 0 never wrote", held_report, held_count));

      // Find the first set written in place during the hold
      in_place_symbol = -1;
      while (in_place_symbol < 0) begin
        @(posedge bench_clk);
        if (writing_open && writing.first_cycle > hold_started && writing.in_place)
          in_place_symbol = writing.count;
        if (cycle - hold_started > 6000)
          fail("no set was written in place within 6,000 cycles of the hold");
      end

      // Release a set time after that symbol's last cell
      if (start_log[in_place_symbol] <= hold_started)
        fail($sformatf("bench error: symbol %0d started before the hold", in_place_symbol));
      while (!model.symbol_sets.exists(in_place_symbol))
        @(posedge bench_clk);
      symbol_end = model.symbol_sets[in_place_symbol].end_cycle;
      while (cycle < symbol_end + release_after[i])
        @(posedge bench_clk);
      written = (writing_open && writing.count == in_place_symbol) ? writing_next : -1;
      next_in_place = writing_open && writing.count > in_place_symbol && writing.in_place;
      hold_on = 0;
      released = cycle;
      if (written >= 0)
        note($sformatf("report %0d held %0d cycles on set %0d in bank %0d; released %0d cycles after symbol %0d ended, with %0d of its groups written in place",
                       held_report, released - hold_started, held_count, held_bank, release_after[i],
                       in_place_symbol, written));
      else if (next_in_place)
        note($sformatf("report %0d held %0d cycles on set %0d in bank %0d; released %0d cycles after symbol %0d ended, while symbol %0d is written in place",
                       held_report, released - hold_started, held_count, held_bank, release_after[i],
                       in_place_symbol, writing.count));
      else
        note($sformatf("report %0d held %0d cycles on set %0d in bank %0d; released %0d cycles after symbol %0d ended, between in-place updates",
                       held_report, released - hold_started, held_count, held_bank, release_after[i],
                       in_place_symbol));
      if (held_bank_writes != 0)
        fail($sformatf("port 0 wrote the held bank %0d times while report %0d held it", held_bank_writes, held_report));

      // Check the held report
      wait_reports(reports_checked + 1, 20000);
    end
    wait_reports(reports_checked + 2, 20000);
    streaming = 0;
    check_common();
    if (!failed)
      $display("review: bank_hold PASS, %0d reports held across a whole symbol written in place, %0d reports, %0d words compared (%0d error words), %0d sets written (%0d in place), all equal to the model, 0 held-bank writes, %0d cycles",
               $size(release_after), reports_checked, words_compared, error_words_compared, sets.size(),
               in_place_sets(), cycle);
  endtask

  // Restart right after a blending symbol

  task automatic run_restart_end();
    int gaps[$];
    int cells[$];
    int blend_symbol;
    int restart_symbol;
    int trials;
    int blends;
    int loads;
    bit blend_equal;

    cycle_limit = 700000;
    use_short_response_channel();
    bring_up(short_response_config(), 16);
    note("1K PP6, 1/32 guard, 64-QAM, error shift 2");
    streaming = 1;
    wait_reports(1, 60000);
    streaming = 0;
    wait_driver_idle();

    // Full symbols that end 1 to 23 cycles before the restart's first cell, then symbols without their last
    // carriers, which end at the restart's start
    for (int gap = 1; gap <= 23; gap++) begin
      gaps.push_back(gap);
      cells.push_back(-1);
    end
    gaps.push_back(1);
    cells.push_back(600);
    gaps.push_back(6);
    cells.push_back(600);

    foreach (gaps[i]) begin

      // Blend at least once since the last restart
      while (model.error_load || !model.history_ready()) begin
        plan.push_back(symbol_entry(-1));
        wait_driver_idle();
      end

      // Send the blending symbol and name the next count in a resync while it runs
      plan.push_back(symbol_entry(cells[i]));
      blend_symbol = model.count + 1;
      wait_symbol_start(blend_symbol);
      if (!averaging_log[blend_symbol] || load_log[blend_symbol])
        fail($sformatf("symbol %0d does not blend", blend_symbol));
      restart_symbol = blend_symbol + 1;
      write_resync(restart_symbol, index_after(model.index, 1));
      if (!symbol_active || next_cell > symbol_cells - 220)
        fail("the resync could not be written early enough in the blending symbol");
      if (gaps[i] > 1)
        plan.push_back(idle_entry(gaps[i] - 1));
      plan.push_back(symbol_entry(-1));
      wait_symbol_start(restart_symbol);
      if (start_log[restart_symbol] - (model.symbol_sets[blend_symbol].end_cycle) != gaps[i] && cells[i] < 0)
        fail($sformatf("bench error: the restart came %0d cycles after the blending symbol's last cell, not %0d",
                       start_log[restart_symbol] - model.symbol_sets[blend_symbol].end_cycle, gaps[i]));
      if (!load_log[restart_symbol])
        fail("bench error: the model saw no restart");

      // Let the set land and measure how the end marker trailed the restart
      wait_driver_idle();
      if (restart_seen < start_log[restart_symbol])
        fail($sformatf("no restart pulse followed the start of symbol %0d", restart_symbol));
      for (int s = 0; s < 5; s++)
        plan.push_back(symbol_entry(-1));
      while (!set_bank.exists(blend_symbol) && cycle < start_log[restart_symbol] + 3000)
        @(posedge bench_clk);
      if (!set_bank.exists(blend_symbol))
        fail($sformatf("port 0 never wrote the set of the blending symbol %0d", blend_symbol));
      blend_equal = 0;
      foreach (sets[k]) begin
        if (sets[k].count == blend_symbol)
          blend_equal = sets[k].equal;
      end
      note($sformatf("symbol %0d of %0d cells, last cell %0d cycles before the restart; its end reached the group sums %0d cycles from the restart pulse; set written in bank %0d, %s",
                     blend_symbol, (cells[i] < 0) ? model.derived.k_max + 1 : cells[i], gaps[i],
                     end_lag(), set_bank[blend_symbol], blend_equal ? "equal to the model's blend" : "not equal to the model's blend"));
      blends += int'(blend_equal);
      trials++;
      wait_driver_idle();
    end

    // Check the reports that follow
    streaming = 1;
    wait_reports(reports_checked + 2, 60000);
    streaming = 0;
    foreach (sets[i]) begin
      if (load_log[sets[i].count])
        loads++;
    end
    check_common();
    if (!failed)
      $display("review: restart_end PASS, %0d restarts, %0d blending sets before a restart equal to the model, %0d sets that loaded after a restart or the bring-up, %0d sets written, all equal to the model, %0d reports, %0d words compared, %0d cycles",
               trials, blends, loads, sets.size(), reports_checked, words_compared, cycle);
  endtask

  // Short symbols back to back

  typedef struct {
    string name;
    int first;
    int last;
  } burst_t;

  burst_t bursts[$];

  task automatic short_burst(string name, int count, int cells);
    burst_t burst;
    wait_driver_idle();
    burst.name = name;
    burst.first = model.count + 1;
    burst.last = model.count + count;
    lenient_from.push_back(burst.first);
    lenient_to.push_back(1 << 30);
    for (int s = 0; s < count; s++)
      plan.push_back(symbol_entry(cells));
    wait_driver_idle();
    bursts.push_back(burst);
    note($sformatf("%s: %0d symbols of %0d cells back to back, symbols %0d to %0d", name, count, cells,
                   burst.first, burst.last));
  endtask

  // Close the open windows at a restart, whose first averaged symbol loads
  function automatic void close_windows(int restart_count);
    foreach (lenient_to[i]) begin
      if (lenient_to[i] > restart_count)
        lenient_to[i] = restart_count;
    end
  endfunction

  task automatic restart_in_place();
    wait_driver_idle();
    close_windows(model.count + 1);
    write_resync(model.count + 1, index_after(model.index, 1));
    #(SETTLE_NS);
  endtask

  function automatic string burst_figures(burst_t burst);
    int averaged;
    int written;
    int equal;
    int earlier[4];
    int unknown;
    int writes;
    int split;
    int early;
    averaged = 0;
    split = 0;
    early = 0;
    for (int c = burst.first; c <= burst.last; c++)
      averaged += int'(averaging_log.exists(c) && averaging_log[c]);
    written = 0;
    equal = 0;
    writes = 0;
    unknown = 0;
    earlier = '{0, 0, 0, 0};
    foreach (sets[i]) begin
      if (sets[i].count >= burst.first && sets[i].count <= burst.last) begin
        written++;
        equal += int'(sets[i].equal);
        writes += sets[i].groups;
        split += int'(sets[i].split_from >= 0);
        early += int'(sets[i].early);
        if (sets[i].source < 0)
          unknown++;
        else
          earlier[sets[i].count - sets[i].source]++;
      end
    end
    return $sformatf("%s: %0d symbols averaged by the model, %0d sets written by port 0 (%0d writes), %0d dropped, %0d equal to the model; the sums of the named symbol in %0d, of the symbol 1, 2 or 3 before it in %0d, %0d and %0d, of none of these in %0d; %0d complete before their named symbol ended; %0d split across the banks",
                     burst.name, averaged, written, writes, averaged - written, equal, earlier[0], earlier[1],
                     earlier[2], earlier[3], unknown, early, split);
  endfunction

  function automatic int judged_after(longint from);
    int total;
    total = 0;
    foreach (sets[i])
      total += int'(sets[i].judged && sets[i].first_cycle > from);
    return total;
  endfunction

  task automatic run_short_symbols();
    eia_config_t c;
    int judged_sets;
    int reports_at_recovery;

    cycle_limit = 900000;
    use_short_response_channel();
    c = short_response_config();
    c.err_shift = 1;
    bring_up(c, 16);
    note("1K PP6, 27 groups, error shift 1");
    streaming = 1;
    wait_reports(2, 60000);
    streaming = 0;

    // Cells all in group 0
    short_burst("1K, 8 cells", 150, 8);
    short_burst("1K, 20 cells", 100, 20);
    streaming = 1;
    wait_reports(reports_checked + 2, 60000);
    streaming = 0;
    note(burst_figures(bursts[0]));
    note(burst_figures(bursts[1]));

    // Cells in groups 0 and 1 with 54 groups to write
    wait_driver_idle();
    close_windows(model.count + 1);
    c = make_config(1, 5, 1, 2, 1);
    reconfigure(c, 8);
    note("2K PP6, 54 groups, error shift 1");
    streaming = 1;
    wait_reports(reports_checked + 2, 80000);
    streaming = 0;
    short_burst("2K, 40 cells", 120, 40);
    streaming = 1;
    wait_reports(reports_checked + 2, 80000);
    streaming = 0;
    note(burst_figures(bursts[2]));

    // Cells past carrier 32 before the emitter takes the symbol, with 107 groups to write
    wait_driver_idle();
    close_windows(model.count + 1);
    c = make_config(2, 5, 1, 2, 1);
    reconfigure(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    streaming = 1;
    wait_reports(reports_checked + 2, 120000);
    streaming = 0;
    short_burst("4K, 70 cells", 120, 70);
    streaming = 1;
    wait_reports(reports_checked + 2, 120000);
    streaming = 0;
    note(burst_figures(bursts[3]));

    // Restart, after which every set is judged again
    restart_in_place();
    recovery_cycle = cycle;
    reports_at_recovery = reports_checked;
    note("restart in place; every later set is judged");
    streaming = 1;
    wait_reports(reports_checked + 3, 80000);
    streaming = 0;
    judged_sets = 0;
    foreach (sets[i])
      judged_sets += int'(sets[i].judged);
    foreach (bursts[i])
      $display("review: short_symbols %s", burst_figures(bursts[i]));
    $display("review: short_symbols report error words: %0d compared, %0d differ from the model's set that W0 names; %0d reports name an older set than the model's latest",
             error_words_compared, error_words_different, stale_reports);
    $display("review: short_symbols after the restart that closes the last burst: %0d sets and %0d reports judged, %0d misses",
             judged_after(recovery_cycle), reports_checked - reports_at_recovery, misses_after_recovery);
    check_common();
    if (!failed)
      $display("review: short_symbols PASS, no hang, no unknown output, no input stall, no port collision, no set split across the banks, %0d sets written (%0d judged and equal to the model), %0d reports with every bin word equal to the model, %0d words compared, %0d cycles",
               sets.size(), judged_sets, reports_checked, words_compared, cycle);
  endtask

  // A symbol without its last carriers, ended by the start of a full symbol

  task automatic run_cut_symbol();
    eia_config_t c;
    int cut_cells[3] = '{1000, 2000, 3300};
    int first_full;

    cycle_limit = 600000;
    use_short_response_channel();
    c = make_config(2, 5, 1, 2, 1);
    bring_up(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    streaming = 1;
    wait_reports(1, 120000);
    streaming = 0;
    foreach (cut_cells[i]) begin
      wait_driver_idle();
      first_full = model.count + 2;
      note($sformatf("symbol %0d of %0d cells, %0d groups left to write at its end, then full symbols from %0d",
                     first_full - 1, cut_cells[i], model.derived.groups - 1 - (cut_cells[i] - 1) / 32, first_full));
      plan.push_back(symbol_entry(cut_cells[i]));
      for (int s = 0; s < 3; s++)
        plan.push_back(symbol_entry(-1));
      wait_driver_idle();
    end
    streaming = 1;
    wait_reports(reports_checked + 2, 120000);
    streaming = 0;
    check_common();
    if (!failed)
      $display("review: cut_symbol PASS, %0d sets written, all equal to the model, %0d reports, %0d words compared, %0d cycles",
               sets.size(), reports_checked, words_compared, cycle);
  endtask

  task automatic run_cut_few();
    eia_config_t c;
    int cut_cells[2] = '{3, 22};
    int first_full;

    cycle_limit = 600000;
    use_short_response_channel();
    c = make_config(2, 5, 1, 2, 1);
    bring_up(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    streaming = 1;
    wait_reports(1, 120000);
    streaming = 0;

    // Cut one symbol within its first cells
    foreach (cut_cells[i]) begin
      wait_driver_idle();
      first_full = model.count + 3;
      note($sformatf("symbol %0d of %0d cells after a full one, then full symbols from %0d",
                     first_full - 1, cut_cells[i], first_full));
      plan.push_back(symbol_entry(-1));
      plan.push_back(symbol_entry(cut_cells[i]));
      for (int s = 0; s < 3; s++)
        plan.push_back(symbol_entry(-1));
      wait_driver_idle();
    end

    // Cut two symbols in a row
    first_full = model.count + 4;
    note($sformatf("symbols %0d and %0d of 30 cells after a full one, then full symbols from %0d",
                   first_full - 2, first_full - 1, first_full));
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(30));
    plan.push_back(symbol_entry(30));
    for (int s = 0; s < 3; s++)
      plan.push_back(symbol_entry(-1));
    wait_driver_idle();

    streaming = 1;
    wait_reports(reports_checked + 2, 120000);
    streaming = 0;
    check_common();
    if (!failed)
      $display("review: cut_few PASS, %0d sets written, all equal to the model, %0d reports, %0d words compared, %0d cycles",
               sets.size(), reports_checked, words_compared, cycle);
  endtask

  // Main

  initial begin
    failed = 0;
    finished = 0;
    cycle = 0;
    cycle_limit = 1000000;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1;
    fft_valid = 1'b0;
    fft_i = '0;
    fft_q = '0;
    fft_carrier = '0;
    fft_symbol_start = 1'b0;
    tu_symbol_strobe = 1'b0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    next_report_number = 1;
    last_write_cycle = -1;
    recovery_cycle = 1 << 62;
    held_bank = -1;
    restart_seen = -1;
    last_end = -1;
    end_before = -1;
    end_after = -1;
    model = new();
    stimulus = new(32'h5EED_0025);
    bad_expect = $test$plusargs("bad_expect");

    if (!$value$plusargs("case=%s", case_name))
      case_name = "bank_hold";
    note(bad_expect ? "start, with one expected error word inverted" : "start");
    case (case_name)
      "bank_hold": run_bank_hold();
      "restart_end": run_restart_end();
      "short_symbols": run_short_symbols();
      "cut_symbol": run_cut_symbol();
      "cut_few": run_cut_few();
      default: fail($sformatf("no case named %s", case_name));
    endcase
    finished = 1;
    $finish;
  end

endmodule
