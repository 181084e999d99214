// EIA top-level testbench

`timescale 1ns/1ps

module eia_tb;

  import eia_model_pkg::*;
  import eia_tb_pkg::*;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CONFIG = 12'h004;
  localparam int ADDR_ANALYSIS = 12'h008;
  localparam int ADDR_RESYNC = 12'h00C;
  localparam int ADDR_STATUS = 12'h010;
  localparam int ADDR_SYMBOL = 12'h014;
  localparam int ADDR_COUNTS = 12'h018;
  localparam int ADDR_ERROR = 12'h01C;
  localparam int ADDR_SETS = 12'h020;
  localparam logic [23:0] ID_BLOCK = 24'h454941;
  localparam logic [3:0] ALL_LAYER_REVISION = 4'd2;
  localparam logic [3:0] METAL_REVISION = 4'd0;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ALL_LAYER_REVISION, METAL_REVISION};

  // A status snapshot is at most 2 us old, so reads wait this long after a change
  localparam real SETTLE_NS = 3000.0;
  localparam real RESET_NS = 160.0;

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
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Clocks
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // The bench acts on bench_clk and bench_pclk, which rise DRIVE_SKEW_NS after clk and pclk, and reads the
  // outputs as sampled just before the rising edge. The design thus never sees an input change at the edge
  // that the bench reacts to, whatever order the simulator runs the processes of one time step in.
  localparam real DRIVE_SKEW_NS = 1.0;
  logic bench_clk;
  logic bench_pclk;
  logic sampled_rst_n;
  bit sampled_core_in_reset;
  logic sampled_fft_ready;
  logic sampled_res_valid;
  logic [63:0] sampled_res_data;
  logic [31:0] sampled_prdata;
  logic sampled_pready;
  logic sampled_pslverr;

  initial begin
    period_ns = 9.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    bench_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);

      // Sample the core outputs and the reset before the edge
      sampled_rst_n = rst_n;
      sampled_core_in_reset = core_in_reset;
      sampled_fft_ready = fft_ready;
      sampled_res_valid = res_valid;
      sampled_res_data = res_data;
      clk = 1'b1;
      #(DRIVE_SKEW_NS);
      bench_clk = 1'b1;
      #(period_ns / 2.0 - DRIVE_SKEW_NS);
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

      // Sample the APB outputs before the edge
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  eia_core_model model;
  eia_stimulus stimulus;
  string test_name;
  longint cycle;
  longint cycle_limit;
  longint test_start_cycle;
  bit bad_expect;
  bit bad_expect_done;
  bit failed;
  bit finished;
  logic [31:0] reg_config;
  logic [31:0] reg_analysis;

  function automatic void note(string message);
    if (failed)
      return;
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void fail(string reason);
    if (failed || finished)
      return;
    failed = 1;
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("test %s failed", test_name);
    $finish;
  endfunction

  // Cell driver

  typedef struct {
    int cells;
    int idle;
    int strobe_cell;
    int error_from;
    int error_value;
    int wrong_carrier_cell;
    bit skip_planned;
    int start_carrier;
    int early_end_cell;
    longint start_cycle;
  } plan_entry_t;

  plan_entry_t plan[$];
  plan_entry_t current;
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
  longint stall_cycles;
  bit first_start_seen;
  bit core_in_reset;
  longint core_release_cycle;
  int index_log[int];
  longint start_log[int];
  int default_strobe_cell;
  bit strobe_vary;
  bit streaming;
  int pause_cell;
  int pause_cycles;
  bit level_draw;
  real level_nominal;
  eia_random level_random;

  function automatic plan_entry_t symbol_entry(int cells);
    plan_entry_t e;
    e.cells = cells;
    e.idle = 0;
    e.strobe_cell = default_strobe_cell;
    e.error_from = -1;
    e.error_value = 0;
    e.wrong_carrier_cell = -1;
    e.skip_planned = 0;
    e.start_carrier = 0;
    e.early_end_cell = -1;
    e.start_cycle = 0;
    return e;
  endfunction

  function automatic plan_entry_t idle_entry(int cycles);
    plan_entry_t e;
    e = symbol_entry(0);
    e.idle = cycles;
    return e;
  endfunction

  task automatic present_idle();
    fft_valid <= 1'b0;
    fft_symbol_start <= 1'b0;
    tu_symbol_strobe <= 1'b0;
    presenting = 0;
  endtask

  task automatic produce_cell();
    int n;
    int carrier;
    int value_i;
    int value_q;
    bit pilot;
    bit sign;
    int strobe_at;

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
      current = plan[0];
      if (current.cells == 0) begin
        void'(plan.pop_front());
        idle_left = current.idle - 1;
        present_idle();
        return;
      end

      // Hold a placed symbol until its first cell is accepted in its start cycle
      if (current.start_cycle > 0 && cycle + 1 < current.start_cycle) begin
        present_idle();
        return;
      end
      model.preview_start(symbol_index, symbol_config);
      symbol_derived = derive(symbol_config);

      // Start a symbol that will be skipped past its choice point only where the report's bank is known. A
      // symbol whose start carrier is wrong is skipped at its first cell and writes nothing.
      if (current.start_carrier == 0 && skip_may_drop(current, symbol_derived)) begin
        guard_wanted = 1;
        if (!bank_state_settled()) begin
          guard_waits++;
          present_idle();
          return;
        end
        guard_symbol = model.count + 1;
        guard_until = cycle + 80;
      end
      void'(plan.pop_front());

      // Draw the level of the symbol's path
      if (level_draw) begin
        stimulus.amplitude = level_nominal * ((level_random.below(2) == 0) ? 0.5 : 1.4);
        stimulus.prepared_version = -1;
      end
      stimulus.prepare(symbol_derived);
      symbol_cells = (current.cells < 0) ? symbol_derived.k_max + 1 : current.cells;
      next_cell = 0;
      symbol_active = 1;
    end

    // Stop in mid-symbol for a while, then go on with the same symbol
    if (next_cell == pause_cell) begin
      pause_cell = -1;
      idle_left = pause_cycles - 1;
      present_idle();
      return;
    end

    // Make the next cell of the symbol
    n = next_cell;
    next_cell++;
    carrier = n + current.start_carrier;
    if (n == current.wrong_carrier_cell)
      carrier = n + 1;
    if (n == current.early_end_cell)
      carrier = symbol_derived.k_max;
    pilot = (carrier <= symbol_derived.k_max) &&
            (carrier % (symbol_derived.dx * symbol_derived.dy) ==
             symbol_derived.dx * (symbol_index % symbol_derived.dy));
    if (pilot) begin
      if (standard_signs)
        sign = standard_sign(carrier, symbol_index, symbol_config);
      else
        sign = pilot_sign(n, symbol_index, symbol_derived);
      stimulus.pilot_cell(carrier, sign, value_i, value_q);
    end else begin
      stimulus.data_cell((carrier <= symbol_derived.k_max) ? carrier : 0, symbol_config.qam, value_i, value_q);
      if (current.error_from >= 0 && n >= current.error_from) begin
        value_i = stimulus.clamp12(real'(value_i + current.error_value));
        value_q = stimulus.clamp12(real'(value_q - current.error_value));
      end
    end

    strobe_at = current.strobe_cell;
    if (strobe_vary)
      strobe_at = (symbol_index * 37) % symbol_cells;
    fft_valid <= 1'b1;
    fft_i <= value_i[11:0];
    fft_q <= value_q[11:0];
    fft_carrier <= carrier[12:0];
    fft_symbol_start <= (n == 0);
    tu_symbol_strobe <= (n == strobe_at);
    presenting = 1;
    presented_carrier = carrier;
    presented_i = value_i;
    presented_q = value_q;
    presented_start = (n == 0);
  endtask

  // A planned skip needs the report's bank settled at its choice point

  bit guard_wanted;
  bit hold_at_error;
  int guard_symbol;
  longint guard_until;
  int guard_waits;

  function automatic bit skip_may_drop(plan_entry_t e, eia_derived_t d);
    int cells;
    cells = (e.cells < 0) ? d.k_max + 1 : e.cells;
    if (cells <= 32 && e.wrong_carrier_cell < 0 && !e.skip_planned)
      return 0;
    return cells <= d.k_max || e.wrong_carrier_cell >= 0 || e.skip_planned;
  endfunction

  // The bank of a report in progress is certain when it is held before its error words or done with them
  function automatic bit bank_state_settled();
    int groups;
    if (!report_offered)
      return 1;
    if (words.size() == 0 && hold_before_next)
      return 1;
    if (words.size() == 2 && guard_wanted)
      return 1;
    groups = (words.size() >= 2) ? int'(words[1][31:24]) : model.derived.groups;
    return words.size() >= 2 + groups && word_cycle[1 + groups] + 16 <= cycle;
  endfunction

  // Release the guard once the symbol's choice is judged, or some time after it ended without one
  always @(posedge bench_clk) begin
    if (guard_wanted && guard_symbol > 0) begin
      if (model.choice_state.exists(guard_symbol)) begin
        guard_wanted = 0;
        guard_symbol = 0;
      end else if (model.count == guard_symbol && model.in_symbol && !model.symbol_skipped) begin
        guard_until = cycle + 80;
      end else if (cycle > guard_until) begin
        guard_wanted = 0;
        guard_symbol = 0;
      end
    end
  end

  always @(posedge bench_clk) begin
    cycle++;
    if (cycle - test_start_cycle > cycle_limit && !finished)
      fail($sformatf("watchdog: the test passed %0d cycles", cycle_limit));

    // End the core reset at the first edge that saw rst_n released
    if (core_in_reset && rst_n && sampled_rst_n) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end

    // Count strobes that the core sees
    if (sampled_fft_ready && !core_in_reset && tu_symbol_strobe)
      strobe_count++;
    if (first_start_seen && fft_valid && !sampled_fft_ready && !core_in_reset && cycle > core_release_cycle + 5)
      stall_cycles++;
    if (!core_in_reset && rst_n && cycle == core_release_cycle + 6 && !sampled_fft_ready)
      fail($sformatf("fft_ready is still low six cycles after the core reset ended (release at cycle %0d)",
                     core_release_cycle));
    if (sampled_fft_ready && sampled_core_in_reset)
      fail("fft_ready is high while the core is in reset");

    // Accept the presented cell, unless a reset has struck since the edge
    if (presenting && fft_valid && sampled_fft_ready && !core_in_reset) begin
      model.accept_cell(presented_carrier, presented_i, presented_q, presented_start, cycle, strobe_count);
      if (history_trace && model.last_change_cycle == cycle)
        trace_history();
      if (presented_start) begin
        first_start_seen = 1;
        index_log[model.count] = model.index;
        start_log[model.count] = cycle;
        if (model.index_ambiguous)
          fail("bench error: a start applied a frame length change without a resync");
      end
      presenting = 0;
    end

    if (!presenting)
      produce_cell();
  end

  function automatic bit driver_idle();
    return plan.size() == 0 && !symbol_active && !presenting && idle_left == 0;
  endfunction

  task automatic wait_driver_idle();
    longint start;
    start = cycle;
    while (!driver_idle() || (symbol_active && next_cell < symbol_cells)) begin
      @(posedge bench_clk);
      if (cycle - start > 400000)
        fail("the cell driver did not drain");
    end
    @(posedge bench_clk);
    @(posedge bench_clk);
  endtask

  task automatic queue_symbols(int count, int cells);
    for (int i = 0; i < count; i++)
      plan.push_back(symbol_entry(cells));
  endtask

  task automatic send_symbols(int count, int cells);
    queue_symbols(count, cells);
    wait_driver_idle();
  endtask

  task automatic send_idle(int cycles);
    plan.push_back(idle_entry(cycles));
    wait_driver_idle();
  endtask

  // Stream full symbols back to back until a number of reports is checked
  task automatic stream_until_reports(int target, int max_symbols);
    int sent;
    sent = 0;
    while (reports_checked < target) begin
      if (plan.size() < 2) begin
        plan.push_back(symbol_entry(-1));
        sent++;
        if (sent > max_symbols)
          fail($sformatf("no report %0d after %0d symbols", target, max_symbols));
      end
      @(posedge bench_clk);
    end
  endtask

  // Stream until the symbol start at a given cycle, padding with idle cycles
  task automatic stream_until_cycle(longint when, int cells);
    int length;
    length = (cells < 0) ? model.derived.k_max + 1 : cells;
    while (1) begin
      wait_plan_below(1);
      if (cycle + 2 * length + 8 >= when)
        break;
      plan.push_back(symbol_entry(cells));
    end
    wait_driver_idle();
    if (cycle + 4 < when)
      send_idle(int'(when - cycle) - 2);
  endtask

  task automatic wait_plan_below(int size);
    while (plan.size() >= size || (symbol_active && next_cell < symbol_cells - 4))
      @(posedge bench_clk);
  endtask

  // APB

  task automatic apb_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    @(posedge bench_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address[11:0];
    apb_pwdata <= data;
    @(posedge bench_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge bench_pclk);
      waits++;
      if (waits > 2000)
        fail($sformatf("APB access to %h never completed", address));
    end while (!sampled_pready);
    read_data = sampled_prdata;
    error = sampled_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(int address, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(int address, output logic [31:0] data, input bit expect_error);
    bit error;
    apb_access(0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data, 0);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // Write the configuration; the caller keeps cells away until it has arrived
  task automatic write_config(eia_config_t c);
    reg_config = encode_config(c);
    reg_analysis = encode_analysis(c);
    apb_write(ADDR_CONFIG, reg_config, 0);
    apb_write(ADDR_ANALYSIS, reg_analysis, 0);
    model.post_config(reg_config, reg_analysis);
  endtask

  task automatic write_resync(int tag, int index);
    apb_write(ADDR_RESYNC, {8'h0, tag[15:0], index[7:0]}, 0);
    model.post_resync(tag, index);
  endtask

  function automatic eia_config_t make_config(int fft_size, int extended, int pattern, int guard, int qam,
                                              int frame_len);
    eia_config_t c;
    c = decode_config(CONFIG_RESET, ANALYSIS_RESET);
    c.fft_size = fft_size;
    c.extended = extended;
    c.pattern = pattern;
    c.guard = guard;
    c.qam = qam;
    c.frame_len = frame_len;
    return c;
  endfunction

  // Check the index of the current symbol against the tag rule
  task automatic check_symbol_register(string what);
    logic [31:0] data;
    int count;
    int index;
    apb_read(ADDR_SYMBOL, data, 0);
    count = int'(data[15:0]);
    index = int'(data[23:16]);
    if (count == 0)
      return;
    if (!index_log.exists(count))
      fail($sformatf("%s: SYMBOL reads count %0d, which the bench never started", what, count));
    else if (index_log[count] != index)
      fail($sformatf("%s: SYMBOL reads count %0d index %0d, expected index %0d", what, count, index,
                     index_log[count]));
  endtask

  // Report collector and checker

  logic [63:0] offered_header;
  longint previous_word_cycle[$];
  logic [63:0] words[$];
  longint word_cycle[$];
  longint report_start;
  bit report_offered;
  int report_total;
  int reports_checked;
  int next_report_number;
  longint report_starts[$];
  longint report_ends[$];
  int report_contexts[$];
  int report_sets[$];
  longint last_set_end;
  bit prior_valid;
  bit prior_ready;
  logic [63:0] prior_data;
  int hold_word;
  int hold_cycles;
  int second_hold_word;
  int second_hold_cycles;
  int hold_left;
  int open_hold_word;
  bit hold_before_next;
  bit ready_random;
  eia_random ready_random_source;
  int ready_period;
  bit reports_forbidden;
  bit allow_symbol_sets;
  int stale_slack;
  bit mixed_next;
  eia_report_expect forced_next;
  eia_report_expect mixed_first;
  eia_report_expect mixed_second;
  int mixed_switch_bin;
  eia_report_expect cached_expect;
  int cached_context;
  longint cached_change;
  int cached_reports;
  eia_report_expect last_chosen;
  logic [63:0] last_summary;
  logic [63:0] last_trailer;
  logic [63:0] last_words[$];
  bit port_only;

  function automatic void collector_reset();
    words.delete();
    word_cycle.delete();
    prior_valid = 0;
    next_report_number = 1;
    last_set_end = -1;
    previous_word_cycle.delete();
    cached_context = -1;
  endfunction

  always @(posedge bench_clk) begin
    if (!rst_n || core_in_reset) begin
      if (sampled_res_valid && sampled_core_in_reset)
        fail("res_valid is high while the core is in reset");
      words.delete();
      word_cycle.delete();
      prior_valid = 0;
      report_offered = 0;
    end else begin

      // Hold the word stable while it waits
      if (prior_valid && !prior_ready) begin
        if (!sampled_res_valid)
          fail("res_valid fell without a transfer");
        else if (sampled_res_data !== prior_data)
          fail($sformatf("res_data changed while held: %h to %h", prior_data, sampled_res_data));
      end

      // A report starts when its header is first offered
      if (sampled_res_valid && words.size() == 0 && !report_offered) begin
        report_offered = 1;
        report_start = cycle;
        offered_header = sampled_res_data;
        if (reports_forbidden)
          fail("a report started while the core should be discarding");
      end

      if (sampled_res_valid && res_ready) begin
        words.push_back(sampled_res_data);
        word_cycle.push_back(cycle);
        if (words.size() == 1 && sampled_res_data[63:48] != 16'hE1A5)
          fail($sformatf("report word 0 is %h, not a header", sampled_res_data));
        if (words.size() == 2)
          report_total = 2 + int'(sampled_res_data[31:24]) + BINS + 1;
        if (words.size() > 2 && words.size() == report_total) begin
          if (port_only)
            check_report_ports();
          else
            check_report();
          last_words = words;
          previous_word_cycle = word_cycle;
          words.delete();
          word_cycle.delete();
          report_offered = 0;
        end
      end
      prior_valid = sampled_res_valid;
      prior_ready = res_ready;
      prior_data = sampled_res_data;
    end

    // Drive res_ready
    if (guard_wanted && report_offered && words.size() == 2) begin
      res_ready <= 1'b0;
    end else if (hold_left > 0) begin
      hold_left--;
      res_ready <= 1'b0;
    end else if (hold_before_next && words.size() == 0) begin
      res_ready <= 1'b0;
    end else if (hold_at_error && report_offered && words.size() == 2) begin
      res_ready <= 1'b0;
    end else if (hold_word >= 0 && words.size() == hold_word && sampled_res_valid) begin
      note($sformatf("holding res_ready for %0d cycles at report word %0d", hold_cycles, hold_word));
      hold_left = hold_cycles - 1;
      hold_word = second_hold_word;
      hold_cycles = second_hold_cycles;
      second_hold_word = -1;
      res_ready <= 1'b0;
    end else if (open_hold_word >= 0 && words.size() == open_hold_word) begin
      res_ready <= 1'b0;
    end else if (ready_period > 0) begin
      res_ready <= (cycle % ready_period == 0);
    end else if (ready_random) begin
      res_ready <= (ready_random_source.below(4) != 0);
    end else begin
      res_ready <= 1'b1;
    end
  end

  function automatic eia_report_expect current_expect();
    if (!model.history_ready() || !model.history_complete())
      return null;
    if (cached_context != model.context_id || cached_change != model.last_change_cycle ||
        cached_reports != reports_checked || cached_expect == null) begin
      cached_expect = model.expect_report();
      cached_context = model.context_id;
      cached_change = model.last_change_cycle;
      cached_reports = reports_checked;
    end
    return cached_expect;
  endfunction

  // NG of a report is that of its error set, which may come from before a restart
  function automatic void build_words(eia_report_expect e, int number, eia_error_set set,
                                      ref logic [63:0] expected[$]);
    logic [63:0] word;
    int groups;
    groups = (set != null) ? set.groups : e.derived.groups;
    expected.delete();

    // Header
    word = '0;
    word[63:48] = 16'hE1A5;
    word[47:32] = number[15:0];
    if (set != null) begin
      word[31:16] = set.count[15:0];
      word[15:0] = set.tag[15:0];
    end
    expected.push_back(word);

    // Summary
    word = '0;
    word[63:60] = 4'h1;
    word[59] = e.derived.flags_valid[0];
    word[58] = (set != null);
    word[57:48] = e.main_bin[9:0];
    word[44:32] = e.derived.guard_bins[12:0];
    word[31:24] = groups[7:0];
    expected.push_back(word);

    // Error section
    for (int g = 0; g < groups; g++) begin
      word = '0;
      word[63:60] = 4'h2;
      word[47:40] = g[7:0];
      if (set != null)
        word[31:0] = set.value[g][31:0];
      if (bad_expect && !bad_expect_done && set != null && g == 3)
        word[0] = !word[0];
      expected.push_back(word);
    end

    // Bins
    for (int b = 0; b < BINS; b++) begin
      word = '0;
      word[63:60] = 4'h3;
      word[49] = e.pre[b];
      word[48] = e.post[b];
      word[41:32] = b[9:0];
      word[31:0] = e.average[b][31:0];
      expected.push_back(word);
    end

    // Trailer
    word = '0;
    word[63:60] = 4'hF;
    word[53:43] = e.pre_count[10:0];
    word[42:32] = e.post_count[10:0];
    word[31:0] = e.average[e.main_bin][31:0];
    expected.push_back(word);
  endfunction

  function automatic int first_difference(ref logic [63:0] expected[$]);
    if (expected.size() != words.size())
      return -2;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i] !== expected[i])
        return i;
    end
    return -1;
  endfunction

  // The error set that the report names, checked against the model
  function automatic eia_error_set report_set(int number);
    logic [63:0] header;
    logic [63:0] summary;
    int count;
    eia_error_set set;
    longint newest_end;
    int newest_count;
    longint bound;

    header = words[0];
    summary = words[1];
    count = int'(header[31:16]);
    set = null;
    if (summary[58]) begin
      if (model.average_sets.exists(count))
        set = model.average_sets[count];
      else if (allow_symbol_sets && model.symbol_sets.exists(count))
        set = model.symbol_sets[count];
      else
        fail($sformatf("report %0d carries the error set of symbol %0d, which was not averaged", number, count));
      if (set != null && !set.known)
        fail($sformatf("report %0d carries the error set of symbol %0d, whose history the bench cannot know",
                       number, count));
      if (set != null && set.end_cycle >= report_start)
        fail($sformatf("report %0d at cycle %0d carries symbol %0d, which ended at cycle %0d", number,
                       report_start, count, set.end_cycle));
      if (set != null && set.end_cycle < last_set_end)
        fail($sformatf("report %0d carries symbol %0d, older than the previous report's set", number, count));
    end else if (header[31:0] != 0) begin
      fail($sformatf("report %0d has no valid errors but names symbol %0d tag %0d", number, count,
                     header[15:0]));
    end
    if (!allow_symbol_sets) begin
      check_latest(number, set);
      if (set != null)
        last_set_end = set.end_cycle;
      return set;
    end

    // Where the model cannot time the sets, the averager must finish one within a symbol at the full cell rate
    bound = model.derived.k_max + 1 + 64 + longint'(stale_slack);
    newest_end = -1;
    newest_count = -1;
    foreach (model.average_sets[c]) begin
      if (model.average_sets[c].end_cycle + bound <= report_start &&
          model.average_sets[c].end_cycle > newest_end) begin
        newest_end = model.average_sets[c].end_cycle;
        newest_count = c;
      end
    end
    if (newest_count >= 0 && (set == null || set.end_cycle < newest_end))
      fail($sformatf("report %0d at cycle %0d carries set %0d, older than symbol %0d that ended at cycle %0d",
                     number, report_start, set == null ? 0 : set.count, newest_count, newest_end));
    if (set != null)
      last_set_end = set.end_cycle;
    return set;
  endfunction

  // The latest set at a cycle, by the cycle from which each set is the latest and leaving out dropped sets
  function automatic int latest_at(longint when);
    int best;
    longint best_cycle;
    best = -1;
    best_cycle = -1;
    foreach (model.average_sets[c]) begin
      if (model.average_sets[c].latest_cycle > when || model.average_sets[c].latest_cycle <= best_cycle)
        continue;
      if (model.average_sets[c].dropped_cycle >= 0 && model.average_sets[c].dropped_cycle <= when)
        continue;
      best = c;
      best_cycle = model.average_sets[c].latest_cycle;
    end
    return best;
  endfunction

  // A report starts 7 cycles before its W0 is first valid, or earlier while the report before it still had
  // words to send, though not before that report issued its last word
  function automatic void check_latest(int number, eia_error_set set);
    longint latest_start;
    longint earliest_start;
    int carried;
    int expected[$];
    string names;
    latest_start = report_start - 7;
    earliest_start = latest_start;
    if (previous_word_cycle.size() >= 10 && previous_word_cycle[previous_word_cycle.size() - 1] + 1 >= latest_start)
      earliest_start = previous_word_cycle[previous_word_cycle.size() - 10];
    expected.push_back(latest_at(earliest_start));
    foreach (model.average_sets[c]) begin
      if (model.average_sets[c].latest_cycle > earliest_start && model.average_sets[c].latest_cycle <= latest_start)
        expected.push_back(c);
    end
    carried = (set == null) ? -1 : set.count;
    foreach (expected[i]) begin
      if (expected[i] == carried)
        return;
      names = {names, (i == 0) ? "" : " or ", (expected[i] < 0) ? "none" : $sformatf("%0d", expected[i])};
    end
    fail($sformatf("report %0d, W0 first valid at cycle %0d, carries the set of symbol %0d where the latest at its start is %s",
                   number, report_start, carried, names));
  endfunction

  // Check the framing of a report from the ports alone, for tests whose stimulus the model does not follow
  function automatic void check_report_ports();
    int number;
    int groups;
    int main_bin;
    int pre_count;
    int post_count;
    logic [63:0] word;
    logic [31:0] strongest;
    number = int'(words[0][47:32]);
    groups = int'(words[1][31:24]);
    if (number != next_report_number)
      fail($sformatf("report number %0d, expected %0d", number, next_report_number));
    if (words[1][63:60] != 4'h1)
      fail($sformatf("report %0d word 1 is %h, not a summary", number, words[1]));
    if (!words[1][58] && words[0][31:0] != 0)
      fail($sformatf("report %0d has no valid errors but names symbol %0d", number, words[0][31:16]));
    for (int g = 0; g < groups; g++) begin
      word = words[2 + g];
      if (word[63:60] != 4'h2 || word[47:40] != g[7:0] || (!words[1][58] && word[31:0] != 0))
        fail($sformatf("report %0d word %0d is %h, not the error word of group %0d", number, 2 + g, word, g));
    end

    // Bins, main path and flag counts
    main_bin = 0;
    strongest = 0;
    pre_count = 0;
    post_count = 0;
    for (int b = 0; b < BINS; b++) begin
      word = words[2 + groups + b];
      if (word[63:60] != 4'h3 || word[41:32] != b[9:0])
        fail($sformatf("report %0d word %0d is %h, not the word of bin %0d", number, 2 + groups + b, word, b));
      if (b == 0 || word[31:0] > strongest) begin
        strongest = word[31:0];
        main_bin = b;
      end
      pre_count += int'(word[49]);
      post_count += int'(word[48]);
    end
    word = words[words.size() - 1];
    if (int'(words[1][57:48]) != main_bin)
      fail($sformatf("report %0d names main path %0d, but bin %0d holds the largest average", number,
                     words[1][57:48], main_bin));
    if (word[63:60] != 4'hF || int'(word[53:43]) != pre_count || int'(word[42:32]) != post_count ||
        word[31:0] != strongest)
      fail($sformatf("report %0d trailer %h, expected %0d pre and %0d post flags and A_m %0d", number, word,
                     pre_count, post_count, strongest));
    if (failed)
      return;

    last_summary = words[1];
    last_trailer = word;
    next_report_number++;
    reports_checked++;
    report_starts.push_back(report_start);
    report_ends.push_back(cycle);
    report_contexts.push_back(-1);
    report_sets.push_back(words[1][58] ? int'(words[0][31:16]) : 0);
    note($sformatf("report %0d framed correctly: main bin %0d, %0d pre and %0d post flags, errors of symbol %0d",
                   number, main_bin, pre_count, post_count, report_sets[report_sets.size() - 1]));
  endfunction

  // Flags of the last report as seen at the ports
  function automatic int port_flags(output string flag_list);
    int flagged;
    int groups;
    string kind;
    logic [63:0] word;
    flagged = 0;
    flag_list = "";
    groups = int'(last_words[1][31:24]);
    for (int b = 0; b < BINS; b++) begin
      word = last_words[2 + groups + b];
      if (!word[49] && !word[48])
        continue;
      flagged++;
      if (word[49])
        kind = "pre";
      else
        kind = "post";
      if (flagged == 1)
        flag_list = $sformatf("bin %0d %s", b, kind);
      else if (flagged <= 12)
        flag_list = $sformatf("%s, bin %0d %s", flag_list, b, kind);
    end
    return flagged;
  endfunction

  function automatic void check_report();
    int number;
    eia_error_set set;
    eia_report_expect candidates[$];
    eia_report_expect e;
    eia_report_expect chosen;
    logic [63:0] expected[$];
    int difference;
    int best_difference;
    logic [63:0] best_expected;
    logic [63:0] best_got;
    int groups;
    int main_bin;

    number = int'(words[0][47:32]);
    if (number != next_report_number)
      fail($sformatf("report number %0d, expected %0d", number, next_report_number));

    // The trailer carries the average that the report's own bin word of its main path carries
    groups = int'(words[1][31:24]);
    main_bin = int'(words[1][57:48]);
    if (words[words.size() - 1][31:0] !== words[2 + groups + main_bin][31:0])
      fail($sformatf("report %0d (started cycle %0d) trailer at cycle %0d carries A_m %0d, but bin word %0d of its main path holds %0d",
                     number, report_start, word_cycle[words.size() - 1], words[words.size() - 1][31:0], main_bin,
                     words[2 + groups + main_bin][31:0]));
    set = report_set(number);
    if (failed)
      return;

    // Candidates: the current context, then contexts that a restart ended
    if (forced_next != null) begin
      candidates.push_back(forced_next);
      forced_next = null;
    end else if (mixed_next) begin
      e = mixed_expect();
      if (e != null)
        candidates.push_back(e);
    end else if (history_trace) begin
      candidates.push_back(traced_expect());
    end else begin
      e = current_expect();
      if (e != null && !model.changed_after_ready)
        candidates.push_back(e);
      foreach (model.previous_contexts[i])
        candidates.push_back(model.previous_contexts[i]);
    end
    if (candidates.size() == 0)
      fail($sformatf("report %0d arrived at cycle %0d with no complete history in the model", number, report_start));

    chosen = null;
    best_difference = -3;
    foreach (candidates[i]) begin
      build_words(candidates[i], number, set, expected);
      difference = first_difference(expected);
      if (difference == -1) begin
        chosen = candidates[i];
        break;
      end
      if (i == 0) begin
        best_difference = difference;
        if (difference >= 0) begin
          best_expected = expected[difference];
          best_got = words[difference];
        end
      end
    end
    if (chosen == null) begin
      if (bad_expect && !bad_expect_done && set != null)
        note("the report was checked against one inverted expected error word");
      if (best_difference == -2)
        fail($sformatf("report %0d has %0d words, expected %0d", number, words.size(), expected.size()));
      else
        fail($sformatf("report %0d (started cycle %0d) word %0d at cycle %0d: expected %h, got %h", number,
                       report_start, best_difference, word_cycle[best_difference], best_expected, best_got));
      return;
    end

    if (set != null)
      bad_expect_done = 1;
    if (!mixed_next)
      model.accept_report(chosen);
    last_chosen = chosen;
    last_summary = words[1];
    last_trailer = words[words.size() - 1];
    mixed_next = 0;
    next_report_number++;
    reports_checked++;
    report_starts.push_back(report_start);
    report_ends.push_back(cycle);
    report_contexts.push_back(chosen.context_id);
    report_sets.push_back(set == null ? 0 : set.count);
    note($sformatf("report %0d matches the model: context %0d, main bin %0d, %0d pre and %0d post flags, errors of symbol %0d",
                   number, chosen.context_id, chosen.main_bin, chosen.pre_count, chosen.post_count,
                   set == null ? 0 : set.count));
  endfunction

  // Bins of a response that ran partly before and partly after a history change
  function automatic eia_report_expect mixed_expect();
    eia_report_expect e;
    longint first_value;
    longint second_value;
    longint got;
    bit switched;
    e = new();
    e.context_id = model.context_id;
    e.config_used = model.applied;
    e.derived = model.derived;
    switched = 0;
    mixed_switch_bin = BINS;
    for (int b = 0; b < BINS; b++) begin
      first_value = model.context_average[b] + ((mixed_first.power[b] - model.context_average[b]) >>> model.applied.bin_shift);
      second_value = model.context_average[b] + ((mixed_second.power[b] - model.context_average[b]) >>> model.applied.bin_shift);
      got = longint'(words[2 + model.derived.groups + b][31:0]);
      if (!switched && got == first_value) begin
        e.average[b] = first_value;
      end else begin
        if (!switched)
          mixed_switch_bin = b;
        switched = 1;
        e.average[b] = second_value;
      end
      e.power[b] = e.average[b];
    end
    e.finish_flags();
    if (mixed_switch_bin == 0 || mixed_switch_bin == BINS)
      fail($sformatf("the held response used one history throughout (switch at bin %0d)", mixed_switch_bin));
    note($sformatf("held response switched history at bin %0d", mixed_switch_bin));
    model.context_loaded = 1;
    for (int b = 0; b < BINS; b++)
      model.context_average[b] = e.average[b];
    return e;
  endfunction

  // Responses that read a history changing under them

  bit history_trace;
  eia_history_state history_states[$];
  int traced_state;

  function automatic void trace_history();
    eia_history_state state;
    state = new();
    state.cycle = cycle;
    model.window_history(state.windowed_i, state.windowed_q);
    history_states.push_back(state);
  endfunction

  // Take each bin from the first traced state that gives its average, no older than the state of the bin
  // before it and written before its word was taken. A pass reads its positions in consecutive cycles,
  // so its bins all come from one state, and a later pass reads a later one. Where no state fits, the
  // last one stands, so that the word check names the bin.
  function automatic eia_report_expect traced_expect();
    eia_report_expect e;
    int groups;
    int word;
    int state;
    int misses;
    bit found;
    longint got;
    longint power;
    e = new();
    e.context_id = model.context_id;
    e.config_used = model.applied;
    e.derived = model.derived;
    if (model.applied.bin_shift != 0)
      fail("bench error: a traced history needs alpha_b 0");
    if (history_states.size() == 0)
      fail("bench error: no history state was traced");
    if (failed)
      return e;
    groups = int'(words[1][31:24]);
    misses = 0;
    for (int b = 0; b < BINS; b++) begin
      word = 2 + groups + b;
      got = longint'(words[word][31:0]);
      found = 0;
      for (state = traced_state; state < history_states.size() && history_states[state].cycle <= word_cycle[word];
           state++) begin
        power = model.bin_power(b, history_states[state].windowed_i, history_states[state].windowed_q);
        if (power == got) begin
          found = 1;
          break;
        end
      end
      if (found) begin
        traced_state = state;
      end else begin
        power = model.bin_power(b, history_states[traced_state].windowed_i, history_states[traced_state].windowed_q);
        misses++;
      end
      e.power[b] = power;
      e.average[b] = power;
    end
    e.finish_flags();
    if (misses > 0)
      note($sformatf("%0d bins of report %0d fit no traced history state", misses, int'(words[0][47:32])));

    // Drop the states that no later bin can take
    repeat (traced_state)
      void'(history_states.pop_front());
    traced_state = 0;
    return e;
  endfunction

  // Judge the report's bank at each choice point from what the ports showed, once the header is surely out
  int held_choices;
  int last_held_symbol;
  string unknown_choice;

  always @(posedge bench_clk) begin
    while (model.choice_at.size() > 0 && cycle >= model.choice_at[0] + 40)
      judge_choice(model.choice_count.pop_front(), model.choice_at.pop_front());
    if (model.blocked_choices != 0)
      fail($sformatf("bench error: a symbol was skipped past its choice point while the bench could not tell the report's bank (%s)",
                     unknown_choice));
  end

  function automatic void judge_choice(int symbol_count, longint choice);
    choice_state_t state;
    state = bank_at(choice);
    if (state == CHOICE_OLDER_HELD) begin
      held_choices++;
      last_held_symbol = symbol_count;
      note($sformatf("symbol %0d is written in place: report %0d holds the set of symbol %0d, the latest is symbol %0d",
                     symbol_count, int'(offered_header[47:32]), int'(offered_header[31:16]), model.latest_average_count));
    end else if (state == CHOICE_UNKNOWN) begin
      unknown_choice = $sformatf("symbol %0d, choice point at cycle %0d, report %0d offered at cycle %0d with the set of symbol %0d and %0d words taken, latest set %0d",
                                 symbol_count, choice, int'(offered_header[47:32]), report_start,
                                 int'(offered_header[31:16]), words.size(), model.latest_average_count);
    end
    model.judge_choice(symbol_count, state, int'(offered_header[31:16]), cycle);
  endfunction

  // A report holds its bank from its start, at least 7 cycles before W0, until it issues the read of its
  // last error word, which runs at most 8 words ahead of the transfers (12 taken here)
  function automatic choice_state_t bank_at(longint choice);
    int latest;
    int carried;
    int groups;
    int transferred;
    latest = model.latest_average_count;
    if (latest < 0 || !report_offered)
      return CHOICE_FREE;
    carried = (offered_header[31:0] != 0) ? int'(offered_header[31:16]) : -1;
    if (carried == latest)
      return CHOICE_FREE;
    if (carried >= 0 && !model.average_sets.exists(carried)) begin
      if (!allow_symbol_sets)
        fail($sformatf("report %0d offered at cycle %0d names the set of symbol %0d, which was not averaged",
                       int'(offered_header[47:32]), report_start, carried));
      return CHOICE_UNKNOWN;
    end
    if (report_start - 7 > choice || carried < 0)
      return CHOICE_UNKNOWN;
    groups = (words.size() >= 2) ? int'(words[1][31:24]) : model.derived.groups;
    if (word_cycle.size() > 1 + groups && word_cycle[1 + groups] + 16 <= choice)
      return CHOICE_FREE;
    transferred = 0;
    foreach (word_cycle[i])
      transferred += int'(word_cycle[i] <= choice + 2);
    if (transferred + 12 < 2 + groups)
      return CHOICE_OLDER_HELD;
    return CHOICE_UNKNOWN;
  endfunction

  // Compare SETS with the model's counts, once the caller has let the last symbol settle
  task automatic check_sets(string what);
    read_expect(ADDR_SETS, {model.skipped_symbols[15:0], model.averaged_symbols[15:0]}, 32'hFFFFFFFF, what);
    note($sformatf("%s: SETS reads %0d averaged and %0d skipped", what, model.averaged_symbols, model.skipped_symbols));
  endtask

  task automatic wait_reports(int target, longint timeout);
    longint start;
    start = cycle;
    while (reports_checked < target) begin
      @(posedge bench_clk);
      if (cycle - start > timeout)
        fail($sformatf("report %0d did not arrive within %0d cycles", target, timeout));
    end
  endtask

  // Resets

  // Resets land between clock edges, as an asynchronous assert does
  task automatic assert_core_reset();
    #1.3;
    rst_n = 1'b0;
    core_in_reset = 1;
    model.reset_core();
    strobe_count = 0;
    collector_reset();
    index_log.delete();
    start_log.delete();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    while (core_in_reset)
      @(posedge bench_clk);
  endtask

  task automatic assert_apb_reset();
    #0.7;
    presetn = 1'b0;
    model.reset_apb(cycle);
    reg_config = CONFIG_RESET;
    reg_analysis = ANALYSIS_RESET;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

  // Both resets, then the configuration and a resync ahead of the first symbol
  task automatic bring_up(eia_config_t c, int index);
    assert_core_reset();
    assert_apb_reset();
    wait_ns(RESET_NS * 2.0);
    release_apb_reset();
    release_core_reset();
    wait_ns(200.0);
    write_config(c);
    write_resync(1, index);
    wait_ns(SETTLE_NS);
  endtask

  // Restart on a new configuration at the next start; cells must be paused
  task automatic reconfigure(eia_config_t c, int index);
    write_config(c);
    write_resync(model.count + 1, index);
    wait_ns(SETTLE_NS);
  endtask

  // Restart on the same configuration with the index that counting gives anyway
  task automatic restart_in_place();
    int next_l;
    eia_config_t next_config;
    model.preview_start(next_l, next_config);
    write_resync(model.count + 1, next_l);
    wait_ns(SETTLE_NS);
  endtask

  // Runs

  task automatic run_workload(bit extended);
    eia_config_t c;
    longint response_cycles;
    c = make_config(3, extended, 0, 6, 3, 62);
    c.split = 900;
    stimulus.channel.clear();
    if (extended) begin

      // Pilots of 1931 + 1931j under the slowest de-rotation, so that values of magnitude 32,770 sweep
      // through the 16-bit limits many times a symbol
      c.guard = 0;
      stimulus.channel.add(0.0, 1.0, 1.0);
      stimulus.amplitude = 1448.25;
      stimulus.noise = 0.0;
    end else begin
      stimulus.channel.add(0.0, 0.9, 0.1);
      stimulus.channel.add(120.0, 0.25, -0.1);
      stimulus.channel.add(-60.0, 0.3, 0.1);
      stimulus.channel.add(250.0 * 3.0 * 1024.0 / 896.0, 0.25, 0.1);
      stimulus.amplitude = 520.0;
      stimulus.noise = 6.0;
    end
    cycle_limit = 900000;
    bring_up(c, 2);
    note(extended ? "8K extended PP1 1/128 256-QAM with pilots at full scale, cells back to back" :
                    "8K PP1 1/4 256-QAM, cells back to back");
    if (extended) begin
      stream_until_reports(1, 200);
      note("a symbol of 3,000 cells, cut by the next start");
      plan.push_back(symbol_entry(3000));
    end
    stream_until_reports(2, 200);
    response_cycles = report_starts[1] - report_starts[0];
    if (extended) begin
      $display("FIGURE extended_response_cycles %0d", response_cycles);
      if (response_cycles > 225280)
        fail($sformatf("8K extended response takes %0d cycles, over 225280", response_cycles));
    end else begin
      $display("FIGURE response_cycles %0d", response_cycles);
      $display("FIGURE input_stall_cycles %0d", stall_cycles);

      // The echo at +250 us lies in bin 250 * 3 * 1024 / 896 = 857.1
      check_echo_flag(857, "+250 us");
    end
    if (stall_cycles != 0)
      fail($sformatf("fft_ready was low for %0d cycles with a cell waiting", stall_cycles));
    if (extended) begin
      wait_driver_idle();
      wait_ns(SETTLE_NS);
      check_sets("SETS after the cut symbol");
    end
  endtask

  task automatic run_patterns();
    eia_config_t c;
    int pairs[$];
    int guards[9];
    int pattern;
    int fft_size;
    cycle_limit = 2000000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.8, 0.2);
    stimulus.channel.add(37.0, 0.3, 0.1);
    stimulus.channel.add(-21.0, 0.1, -0.05);
    stimulus.channel.add(450.0, 0.25, 0.1);
    stimulus.amplitude = 450.0;
    stimulus.noise = 4.0;

    // Every pattern and every size, then 8K extended; pairs are pattern * 4 + size
    pairs = '{0 * 4 + 0, 1 * 4 + 1, 2 * 4 + 2, 3 * 4 + 3, 4 * 4 + 1, 5 * 4 + 3, 6 * 4 + 0, 7 * 4 + 1,
              6 * 4 + 3};

    // Guard 1/16 where the echo at bin 450 must lie outside it, the other codes where it lies inside anyway
    guards = '{2, 2, 2, 2, 3, 7, 5, 2, 2};
    if ($test$plusargs("all_pairs")) begin
      pairs.delete();
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 4; s++)
          pairs.push_back(p * 4 + s);
    end

    foreach (pairs[i]) begin
      pattern = pairs[i] / 4;
      fft_size = pairs[i] % 4;
      c = make_config(fft_size, (i == 8) ? 1 : 0, pattern, (i < 9) ? guards[i] : 2, 2, 40);
      if (i == 0)
        bring_up(c, derive(c).p2_symbols);
      else begin
        wait_driver_idle();
        reconfigure(c, derive(c).p2_symbols + 1);
      end
      if (i == 8)
        note($sformatf("PP%0d at %0dK extended, guard code %0d", pattern + 1, 1 << fft_size, c.guard));
      else
        note($sformatf("PP%0d at %0dK, guard code %0d", pattern + 1, 1 << fft_size, c.guard));
      stream_until_context_report(400);
    end
  endtask

  task automatic run_qam();
    eia_config_t c;
    real noise_levels[4] = '{60.0, 25.0, 10.0, 4.0};
    int target;
    cycle_limit = 600000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, -0.2);
    stimulus.channel.add(55.0, 0.35, 0.2);
    stimulus.amplitude = 500.0;
    c = make_config(0, 0, 3, 1, 0, 40);
    c.err_shift = 1;
    bring_up(c, 16);
    for (int q = 0; q < 4; q++) begin
      wait_driver_idle();
      c.qam = q;
      stimulus.noise = noise_levels[q];
      stimulus.outlier_rate = (q == 2) ? 0.01 : 0.0;
      write_config(c);
      wait_ns(SETTLE_NS);
      note($sformatf("%0d-QAM with noise %0.1f", 4 << (2 * q), noise_levels[q]));
      target = reports_checked + 2;
      stream_until_reports(target, 400);
    end

    // Noise far above the decision distance
    wait_driver_idle();
    stimulus.noise = 300.0;
    stimulus.outlier_rate = 0.05;
    note("256-QAM with noise beyond the decision distance and clipped cells");
    stream_until_reports(reports_checked + 2, 400);

    // Change the error shift while full symbols run back to back, so that the last groups of the symbol
    // before the change are summed after the next start has applied it
    c.err_shift = 3;
    write_config_in_stream(c);
    note("error shift changed from 1 to 3 in mid-stream");
    stream_until_reports(reports_checked + 2, 400);
  endtask

  // Write the configuration early in a full symbol that another follows, so that it arrives long before
  // the next start; only fields that need no restart may change this way
  task automatic write_config_in_stream(eia_config_t c);
    while (!(symbol_active && next_cell >= 40 && next_cell < 60 && plan.size() > 0)) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    if (restart_fields_differ(c, model.applied))
      fail("bench error: a restart field changed in mid-stream");
    write_config(c);
    if (!symbol_active || next_cell > symbol_cells / 2)
      fail("bench error: the configuration write ran into the second half of the symbol");
  endtask

  task automatic backpressure_at(eia_config_t c);
    int groups;
    int symbol_cycles;
    groups = derive(c).groups;
    symbol_cycles = derive(c).k_max + 1;

    // Hold at the first error word for 2,000 cycles, then at the last for 1.5 symbols
    hold_word = 2;
    hold_cycles = 2000;
    second_hold_word = 1 + groups;
    second_hold_cycles = symbol_cycles * 3 / 2;
    stream_until_reports(reports_checked + 1, 400);
    note("report held at its first error word for 2,000 cycles and at its last for 1.5 symbols matched");

    // Hold at the first error word for 1.5 symbols, then at the last for 2,000 cycles
    hold_word = 2;
    hold_cycles = symbol_cycles * 3 / 2;
    second_hold_word = 1 + groups;
    second_hold_cycles = 2000;
    stream_until_reports(reports_checked + 1, 400);
    note("report held at its first error word for 1.5 symbols and at its last for 2,000 cycles matched");
  endtask

  task automatic run_backpressure();
    eia_config_t c;
    longint held_at;
    cycle_limit = 1200000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.85, 0.15);
    stimulus.channel.add(90.0, 0.3, 0.0);
    stimulus.amplitude = 500.0;
    stimulus.noise = 20.0;

    // 1K
    c = make_config(0, 0, 1, 2, 2, 40);
    c.err_shift = 2;
    bring_up(c, 16);
    note("1K PP2 with held reports");
    backpressure_at(c);

    // Random res_ready
    ready_random = 1;
    stream_until_reports(reports_checked + 1, 400);
    ready_random = 0;
    note("report under random res_ready matched");

    // Hold a report long enough to stall the correlator, then change the channel under it
    c.bin_shift = 2;
    wait_driver_idle();
    write_config(c);
    wait_ns(SETTLE_NS);
    stream_until_reports(reports_checked + 1, 400);
    hold_before_next = 1;
    while (!sampled_res_valid) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    held_at = cycle;
    wait_driver_idle();
    mixed_first = model.expect_report();
    note("correlator held behind a report; changing the channel");
    repeat (4000) @(posedge bench_clk);
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.6, -0.3);
    stimulus.channel.add(300.0, 0.4, 0.1);
    send_symbols(4, -1);
    mixed_second = model.expect_report();
    model.changed_after_ready = 0;
    model.previous_contexts.delete();
    forced_next = mixed_first;
    hold_before_next = 0;
    note($sformatf("released after %0d cycles", cycle - held_at));
    stream_until_reports(reports_checked + 1, 400);
    mixed_next = 1;
    stream_until_reports(reports_checked + 1, 400);
    stream_until_reports(reports_checked + 1, 400);
    note("blended averages after the channel change matched");

    // Stall a short pass at its last position. With only 36 positions the window still weighs the
    // position before the last, so a lane that adds anything while it waits changes its bin.
    wait_driver_idle();
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.3);
    stimulus.channel.add(17.0, 0.3, -0.1);
    stimulus.noise = 6.0;
    c = make_config(0, 0, 5, 1, 2, 40);
    c.bin_shift = 1;
    reconfigure(c, 16);
    note("1K PP6, correlator held at a pass end behind a report");
    stream_until_context_report(200);
    hold_before_next = 1;
    while (!sampled_res_valid) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    held_at = cycle;
    wait_driver_idle();
    repeat (3000) @(posedge bench_clk);
    hold_before_next = 0;
    note($sformatf("released after %0d cycles", cycle - held_at));
    stream_until_reports(reports_checked + 2, 400);
    note("reports after the stall at a pass end matched");

    // 8K
    wait_driver_idle();
    c = make_config(3, 0, 6, 1, 2, 40);
    c.err_shift = 2;
    reconfigure(c, 2);
    note("8K PP7 with held reports");
    backpressure_at(c);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    eia_config_t c;
    int unmapped[5] = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC};
    cycle_limit = 300000;

    // Reset values
    bring_up_registers();
    note("reset values");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    read_expect(ADDR_ID, {24'd0, ALL_LAYER_REVISION, 4'd0}, 32'h000000F0, "ID all-layer revision");
    read_expect(ADDR_ID, {28'd0, METAL_REVISION}, 32'h0000000F, "ID metal revision");
    read_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "CONFIG reset");
    read_expect(ADDR_ANALYSIS, ANALYSIS_RESET, 32'hFFFFFFFF, "ANALYSIS reset");
    read_expect(ADDR_RESYNC, 32'h0, 32'hFFFFFFFF, "RESYNC");
    read_expect(ADDR_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR reset");
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFFFFFF, "STATUS after reset");
    read_expect(ADDR_SYMBOL, 32'h0002_0000, 32'hFFFFFFFF, "SYMBOL after reset");
    read_expect(ADDR_COUNTS, 32'h0, 32'hFFFFFFFF, "COUNTS after reset");
    read_expect(ADDR_SETS, 32'h0, 32'hFFFFFFFF, "SETS after reset");

    // Readback and unused bits
    note("readback");
    apb_write(ADDR_CONFIG, 32'hFFFFFFFF, 0);
    read_expect(ADDR_CONFIG, CONFIG_MASK, 32'hFFFFFFFF, "CONFIG all ones");
    apb_write(ADDR_ANALYSIS, 32'hFFFFFFFF, 0);
    read_expect(ADDR_ANALYSIS, ANALYSIS_MASK, 32'hFFFFFFFF, "ANALYSIS all ones");
    apb_write(ADDR_CONFIG | 3, 32'h0012_5431, 0);
    read_expect(ADDR_CONFIG | 2, 32'h0012_5431, 32'hFFFFFFFF, "CONFIG through low address bits");
    apb_write(ADDR_ANALYSIS | 1, 32'h0A05_5C25, 0);
    read_expect(ADDR_ANALYSIS, 32'h0A05_5C25 & ANALYSIS_MASK, 32'hFFFFFFFF, "ANALYSIS pattern");
    apb_write(ADDR_CONFIG, 32'h0000_0000, 0);
    read_expect(ADDR_CONFIG, 32'h0, 32'hFFFFFFFF, "CONFIG zero");

    // Errors
    note("pslverr cases");
    apb_write(ADDR_ID, 32'h1234_5678, 1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_SYMBOL, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_COUNTS, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_SETS, 32'hFFFF_FFFF, 1);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data != 0)
        fail($sformatf("unmapped read of %h returned %h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    read_expect(ADDR_CONFIG, 32'h0, 32'hFFFFFFFF, "CONFIG after unmapped writes");

    // Access while the core is in reset
    note("core held in reset");
    assert_core_reset();
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "STATUS core_in_reset");
    c = make_config(0, 0, 5, 2, 1, 30);
    write_config(c);
    read_expect(ADDR_CONFIG, encode_config(c), 32'hFFFFFFFF, "CONFIG written in core reset");
    read_expect(ADDR_ANALYSIS, encode_analysis(c), 32'hFFFFFFFF, "ANALYSIS written in core reset");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID in core reset");
    apb_write(ADDR_STATUS, 32'h0, 1);
    apb_write(ADDR_RESYNC, {8'h0, 16'd1, 8'd16}, 0);
    repeat (20) @(posedge bench_clk);
    if (sampled_fft_ready || sampled_res_valid)
      fail("fft_ready or res_valid high in core reset");
    release_core_reset();
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_000F, "STATUS after core reset: discarding, no core_in_reset");

    // Carrier errors while discarding
    note("carrier errors");
    send_symbols(1, 20);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after clean cells");
    plan.push_back(symbol_entry(40));
    plan[plan.size() - 1].wrong_carrier_cell = 17;
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a carrier out of sequence");
    read_expect(ADDR_STATUS, 32'h0000_0011, 32'h0000_0011,
                "STATUS carrier_error, and discarding because a RESYNC written in core reset is dropped");
    assert_core_reset();
    wait_ns(RESET_NS);
    release_core_reset();
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after rst_n alone");
    apb_write(ADDR_ERROR, 32'h0, 0);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after writing 0");
    apb_write(ADDR_ERROR, 32'h1, 0);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after writing 1");
    read_expect(ADDR_STATUS, 32'h0, 32'h0000_0010, "STATUS carrier_error cleared");
    send_symbols(1, derive(c).k_max + 5);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a carrier above K_max");
    assert_apb_reset();
    wait_ns(RESET_NS);
    release_apb_reset();
    read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after presetn alone");
    read_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "CONFIG after presetn alone");
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after the first snapshot that follows presetn");

    // Status of a running configuration
    note("status and counters over two reports");
    c = make_config(0, 0, 5, 2, 1, 30);
    reconfigure(c, 16);
    send_symbols(1, -1);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0007, "STATUS with G >= 1024 before the history fills");
    check_symbol_register("SYMBOL after one symbol");
    stream_until_reports(2, 200);

    // Hold the third report so that the counts stand still
    hold_before_next = 1;
    while (!sampled_res_valid) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_001F, "STATUS running");
    read_expect(ADDR_COUNTS, 32'h0002_0003, 32'hFFFF_FFFF, "COUNTS with three responses and two reports sent");
    check_sets("SETS while running");
    hold_before_next = 0;
    wait_reports(3, 20000);
    check_symbol_register("SYMBOL while running");
    read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR with clean cells");
    c.guard = 0;
    write_config(c);
    wait_ns(SETTLE_NS);
    send_symbols(1, 30);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0007, "STATUS flags_valid after a guard change");
    read_expect(ADDR_CONFIG, encode_config(c), 32'hFFFFFFFF, "CONFIG readback while running");

    // Poll STATUS across the start that ends discarding and applies a guard of 1,536 bins, from several
    // phases of the status handshake; every snapshot must show both fields from one cycle
    c = make_config(0, 0, 5, 2, 1, 30);
    for (int trial = 0; trial < 8; trial++) begin
      bring_up(c, 16);
      read_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_001F, "STATUS before the first start");
      status_watch_on = 1;
      fork
        watch_status(32'h0000_0003, 32'h0000_0000, 32'h0000_001F);
        begin
          send_idle(trial * 4 + 1);
          send_symbols(1, 64);
          wait_ns(1000.0);
          status_watch_on = 0;
        end
      join
      read_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_001F, "STATUS after the first start");
    end
    note("STATUS snapshots across the first start matched");
  endtask

  bit status_watch_on;

  // Read STATUS back to back; it must read the old value, then the new one for good
  task automatic watch_status(logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask);
    logic [31:0] data;
    bit changed;
    int reads;
    changed = 0;
    reads = 0;
    while (status_watch_on) begin
      apb_read(ADDR_STATUS, data, 0);
      reads++;
      if ((data & mask) == (new_value & mask))
        changed = 1;
      else if (changed || (data & mask) != (old_value & mask))
        fail($sformatf("STATUS read %0d reads %h, expected %h and then %h under mask %h", reads, data,
                       old_value, new_value, mask));
    end
    if (!changed)
      fail("STATUS never changed across the start");
  endtask

  task automatic bring_up_registers();
    assert_core_reset();
    assert_apb_reset();
    wait_ns(RESET_NS * 2.0);
    release_apb_reset();
    release_core_reset();
    wait_ns(200.0);
    model.post_config(reg_config, reg_analysis);
  endtask

  // Symbols with all carriers around the frame wraps and a few carriers elsewhere
  task automatic send_frames(int frames, int lead_in, int lead_out, int short_cells);
    int wraps;
    int l;
    eia_config_t next_config;
    wraps = 0;
    while (wraps < frames) begin
      model.preview_start(l, next_config);
      if (l == derive(next_config).p2_symbols)
        wraps++;
      if (l >= next_config.frame_len - lead_in || l < derive(next_config).p2_symbols + lead_out)
        send_symbols(1, -1);
      else begin
        plan.push_back(symbol_entry(short_cells));
        plan.push_back(idle_entry(120));
        wait_driver_idle();
      end
    end
  endtask

  bit symbol_reader_on;

  task automatic symbol_reader();
    while (symbol_reader_on) begin
      check_symbol_register("frame index");
      wait_ns(400.0);
    end
  endtask

  task automatic run_frames();
    eia_config_t c;
    logic [31:0] data;
    int l;
    eia_config_t next_config;
    cycle_limit = 1200000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.0);
    stimulus.channel.add(45.0, 0.3, 0.2);
    stimulus.amplitude = 500.0;
    stimulus.noise = 5.0;

    // 8K PP1, L_F = 60
    c = make_config(3, 0, 0, 6, 2, 60);
    c.err_shift = 0;
    bring_up(c, 2);
    note("8K PP1, L_F = 60, three frames");
    send_symbols(4, -1);
    symbol_reader_on = 1;
    fork
      symbol_reader();
    join_none
    send_frames(2, 3, 4, 48);
    symbol_reader_on = 0;
    note("frames sent; waiting for the report");
    wait_reports(reports_checked + 1, 250000);
    if (report_sets[report_sets.size() - 1] != model.latest_average_count)
      fail("the report after the frames does not carry the last symbol's errors");

    // 4K PP8 with a closing symbol
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    c = make_config(2, 0, 7, 2, 2, 60);
    c.closing = 1;
    c.err_shift = 0;
    reconfigure(c, 4);
    note("4K PP8, L_F = 60 with closing symbols, three frames");
    send_symbols(16, -1);
    symbol_reader_on = 1;
    fork
      symbol_reader();
    join_none
    send_frames(2, 3, 3, 48);
    symbol_reader_on = 0;
    wait_reports(reports_checked + 1, 250000);

    // 1K PP2 to PP1 at l = 59 with L_F = 61
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    c = make_config(0, 0, 1, 6, 2, 61);
    c.err_shift = 1;
    reconfigure(c, 50);
    note("1K PP2, L_F = 61; PP1 applied at l = 59");
    send_symbols(4, -1);
    while (1) begin
      model.preview_start(l, next_config);
      if (l == 59)
        break;
      send_symbols(1, -1);
    end
    c.pattern = 0;
    write_config(c);
    wait_ns(SETTLE_NS);
    for (int s = 0; s < 7; s++) begin
      send_symbols(1, -1);
      wait_ns(SETTLE_NS);
      apb_read(ADDR_STATUS, data, 0);
      note($sformatf("l = %0d, written phases %b, history_ready %0d", model.index, model.written_mask[3:0],
                     data[2]));
      if (data[2] != model.history_ready())
        fail($sformatf("history_ready %0d after the symbol with l = %0d, expected %0d", data[2], model.index,
                       model.history_ready()));
    end
    stream_until_context_report(200);
    settle_sets("SETS after the frames, whose short symbols are skipped");
  endtask

  // Stream until a report of the current context has been checked
  task automatic stream_until_context_report(int max_symbols);
    int target;
    target = reports_checked + 1;
    while (1) begin
      stream_until_reports(target, max_symbols);
      if (report_contexts[report_contexts.size() - 1] == model.context_id)
        break;
      note("report of the previous configuration");
      target++;
    end
  endtask

  // Time the next symbol start for a pass and position of the running response
  task automatic restart_at(longint ready, int pass_cycles, int pass, int position, eia_config_t c, int index,
                            string what);
    longint when;
    when = ready + longint'(pass) * pass_cycles + position;
    note($sformatf("%s: restart timed for cycle %0d (pass %0d, position %0d)", what, when, pass, position));
    stream_until_cycle(when - 400, -1);
    write_config(c);
    if (index >= 0)
      write_resync(model.count + 1, index);
    wait_ns(SETTLE_NS);
    if (cycle >= when)
      fail("bench error: the restart could not be timed");
    send_idle(int'(when - cycle) - 1);
    send_symbols(1, -1);
  endtask

  task automatic run_restart();
    eia_config_t c;
    longint response;
    int overhead;
    int pass_cycles;
    int target;
    cycle_limit = 1000000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.1);
    stimulus.channel.add(70.0, 0.3, -0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 5.0;

    // Measure a response
    c = make_config(0, 0, 0, 6, 2, 62);
    bring_up(c, 16);
    stream_until_reports(1, 200);
    response = report_starts[0] - model.ready_cycle;
    overhead = int'(response / PASSES) - (model.derived.last + 1);
    if (overhead < 0)
      overhead = 0;
    note($sformatf("first response after %0d cycles, about %0d cycles of overhead a pass", response, overhead));

    // 8K PP1, then PP2 at pass 40 position 1,500
    wait_driver_idle();
    c = make_config(3, 0, 0, 6, 2, 62);
    reconfigure(c, 2);
    send_symbols(4, -1);
    pass_cycles = 2273 + overhead;
    c.pattern = 1;
    restart_at(model.ready_cycle, pass_cycles, 40, 1500, c, -1, "8K PP1 to PP2");

    // FFT size at the first position of a pass
    send_symbols(1, -1);
    pass_cycles = 1137 + overhead;
    c = make_config(2, 0, 2, 6, 2, 62);
    restart_at(model.ready_cycle, pass_cycles, 3, 1, c, 5, "8K PP2 to 4K PP3");

    // Near the last position of a pass
    send_symbols(3, -1);
    pass_cycles = 569 + overhead;
    c = make_config(1, 0, 4, 6, 2, 62);
    restart_at(model.ready_cycle, pass_cycles, 5, 566, c, 9, "4K PP3 to 2K PP5");

    // In the last pass
    send_symbols(3, -1);
    pass_cycles = 143 + overhead;
    c = make_config(0, 0, 0, 6, 2, 62);
    restart_at(model.ready_cycle, pass_cycles, PASSES - 1, 70, c, 17, "2K PP5 to 1K PP1");

    // The next reports come from the new configuration
    target = reports_checked + 2;
    stream_until_reports(target, 400);
    if (report_contexts[report_contexts.size() - 2] != model.context_id)
      fail("the first report after the restarts is not from the last configuration");

    // A restart while a report is held
    hold_word = 2 + model.derived.groups + 500;
    hold_cycles = 4000;
    while (hold_word >= 0) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    wait_driver_idle();
    c.pattern = 1;
    note("PP1 to PP2 while a report is held");
    write_config(c);
    wait_ns(SETTLE_NS);
    target = reports_checked + 2;
    stream_until_reports(target, 400);
    if (report_contexts[report_contexts.size() - 1] != model.context_id)
      fail("the report after the restart is not from the new pattern");
  endtask

  // Restart while a report is held before its bins, long enough for the new response to run several passes
  task automatic run_restart_held_bins();
    eia_config_t c;
    longint response;
    longint held_at;
    longint release_cycle;
    int overhead;
    int pass_cycles;
    int held_passes;
    int held_report;
    int old_context;
    int restart_symbol;
    cycle_limit = 100000;
    use_short_response_channel();

    // Measure a response
    c = short_response_config(0, 2);
    bring_up(c, 16);
    note("1K PP6 1/32, alpha_b 1, cells back to back");
    stream_until_reports(1, 100);
    response = report_starts[0] - model.ready_cycle;
    overhead = int'(response / PASSES) - (model.derived.last + 1);
    if (overhead < 0)
      overhead = 0;
    note($sformatf("first response after %0d cycles, about %0d cycles of overhead a pass", response, overhead));

    // Hold the next report at its first bin word
    open_hold_word = 2 + model.derived.groups;
    while (words.size() != open_hold_word) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    held_at = cycle;
    held_report = next_report_number;
    old_context = model.context_id;
    note($sformatf("holding report %0d at word %0d, its first bin word", held_report, open_hold_word));

    // Change the pattern while the report is held
    wait_driver_idle();
    c.pattern = 3;
    note("PP6 to PP4 while the report is held");
    write_config(c);
    wait_ns(SETTLE_NS);
    restart_symbol = model.count + 1;

    // Send symbols until the history of the new pattern is ready
    while (model.context_id == old_context || model.ready_cycle < 0) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    note($sformatf("restart at cycle %0d, history ready again at cycle %0d", start_log[restart_symbol],
                   model.ready_cycle));

    // The held report belongs to the response that was done before the restart
    forced_next = null;
    foreach (model.previous_contexts[i]) begin
      if (model.previous_contexts[i].context_id == old_context)
        forced_next = model.previous_contexts[i];
    end
    if (forced_next == null)
      fail("bench error: the model kept no bins of the context before the restart");

    // Keep the hold while the new response could run several passes
    held_passes = 6;
    pass_cycles = model.derived.last + 1 + overhead;
    release_cycle = model.ready_cycle + longint'(held_passes) * pass_cycles;
    while (cycle < release_cycle) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    note($sformatf("releasing report %0d after %0d cycles, %0d passes of %0d cycles after the history was ready",
                   held_report, cycle - held_at, held_passes, pass_cycles));
    open_hold_word = -1;

    // Check the held report and the one after it
    stream_until_reports(reports_checked + 2, 100);
    if (report_contexts[report_contexts.size() - 2] != old_context)
      fail($sformatf("held report %0d is not from the pattern before the restart", held_report));
    if (report_contexts[report_contexts.size() - 1] != model.context_id)
      fail("the report after the held one is not from the new pattern");
  endtask

  // Bound on a group's error sum from the interpolation error of an ideal channel, with the largest noise
  // that the stimulus can add to an axis of a cell
  function automatic real interpolation_bound(int group, eia_derived_t d, int qam, real noise_peak);
    real bound;
    real est_re;
    real est_im;
    real h_re;
    real h_im;
    real tap_re;
    real tap_im;
    real weight;
    real shape[8];
    real largest;
    int base;
    int fraction;
    int position;
    real level;
    bound = 0.0;
    level = real'((2 << qam) - 1) / $sqrt(2.0 * real'((2 << qam) * (2 << qam) - 1) / 3.0);
    for (int k = group * 32; k < group * 32 + 32 && k <= d.k_max; k++) begin
      base = k / d.dx;
      fraction = k % d.dx;
      kernel_weights(fraction * 24 / d.dx, shape);
      est_re = 0.0;
      est_im = 0.0;
      for (int t = 0; t < 8; t++) begin
        position = base - 3 + t;
        if (position < 0)
          position = 0;
        if (position > d.last)
          position = d.last;
        weight = shape[t];
        stimulus.channel.at(position * d.dx, d.dx, tap_re, tap_im);
        rotate(tap_re, tap_im, position * d.dx, d.half_guard, 1);
        est_re += weight * tap_re;
        est_im += weight * tap_im;
      end
      rotate(est_re, est_im, k, d.half_guard, -1);
      stimulus.channel.at(k, d.dx, h_re, h_im);
      largest = stimulus.amplitude * level * $sqrt(2.0) * $sqrt((h_re - est_re) ** 2 + (h_im - est_im) ** 2) + 3.0 +
                $sqrt(2.0) * noise_peak;
      bound += largest * largest;
    end
    return bound;
  endfunction

  function automatic void rotate(ref real re, ref real im, input int carrier, input int half_guard, input int direction);
    real angle;
    real new_re;
    angle = real'(direction) * 2.0 * PI * real'((carrier * half_guard) % 1024) / 1024.0;
    new_re = re * $cos(angle) - im * $sin(angle);
    im = re * $sin(angle) + im * $cos(angle);
    re = new_re;
  endfunction

  task automatic run_echo();
    eia_config_t c;
    eia_report_expect e;
    eia_error_set set;
    real bound;
    int m;
    cycle_limit = 1500000;
    stimulus.amplitude = 500.0;
    stimulus.noise = 3.0;

    // The workload run carries the echo at +250 us; -48.7 us lands in the same bin 1024 - 167
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 1.0, 0.0);
    stimulus.channel.add(-48.7 * 3.0 * 1024.0 / 896.0, 0.25, -0.1);
    c = make_config(3, 0, 0, 6, 3, 62);
    c.split = 900;
    bring_up(c, 2);
    note("8K PP1 1/4 with an echo at -48.7 us");
    stream_until_reports(1, 200);
    check_echo_flag(857, "-48.7 us");

    // Guard of 1,024 bins or more
    wait_driver_idle();
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 1.0, 0.0);
    stimulus.channel.add(20.0, 0.3, 0.0);
    c = make_config(0, 0, 5, 2, 2, 62);
    reconfigure(c, 16);
    note("1K PP6 1/16, G = 1536");
    stream_until_context_report(200);
    if (last_summary[59] != 0 || last_trailer[53:32] != 0)
      fail("flags are valid with G >= 1024");
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0, 32'h2, "STATUS flags_valid with G >= 1024");

    // Main path at a half bin and a -10 dB echo
    wait_driver_idle();
    stimulus.channel.clear();
    stimulus.channel.add(100.5, 1.0, 0.0);
    stimulus.channel.add(300.0, 0.316, 0.0);
    c = make_config(0, 0, 0, 6, 2, 62);
    reconfigure(c, 16);
    note("1K PP1, main path at bin 100.5, -10 dB echo at bin 300");
    stream_until_context_report(200);
    m = int'(last_summary[57:48]);
    if (m != 100 && m != 101)
      fail($sformatf("main path found at bin %0d, not 100 or 101", m));

    // Echo of 0.5 at Tu/8 inside the guard, no noise
    wait_driver_idle();
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 1.0, 0.0);
    stimulus.channel.add(384.0, 0.5, 0.0);
    stimulus.noise = 0.0;
    c = make_config(0, 0, 0, 6, 3, 62);
    reconfigure(c, 16);
    note("1K PP1 1/4 256-QAM, echo of 0.5 at Tu/8, no noise");
    stream_until_context_report(200);
    set = model.average_sets[report_sets[report_sets.size() - 1]];
    for (int g = 0; g < model.derived.groups; g++) begin
      bound = interpolation_bound(g, model.derived, 3, 0.0);
      if (real'(set.value[g]) > bound)
        fail($sformatf("error average of group %0d is %0d, above the bound %0.0f", g, set.value[g], bound));
      if (g % 8 == 0)
        note($sformatf("group %0d error average %0d, bound %0.0f", g, set.value[g], bound));
    end
  endtask

  task automatic check_echo_flag(int bin, string what);
    eia_report_expect e;
    string kind;
    e = last_chosen;
    if (e.main_bin != 0)
      fail($sformatf("%s: main path at bin %0d, not 0", what, e.main_bin));
    if (!e.pre[bin] && !e.post[bin])
      fail($sformatf("%s: bin %0d is not flagged", what, bin));
    kind = e.pre[bin] ? "pre" : "post";
    note($sformatf("%s: main path 0, bin %0d flagged %s, %0d pre and %0d post flags", what, bin, kind,
                   e.pre_count, e.post_count));
  endtask

  task automatic run_resync();
    eia_config_t c;
    int offset;
    int period;
    int tag;
    int index;
    longint written_at;
    cycle_limit = 800000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.1);
    stimulus.channel.add(33.0, 0.3, 0.0);
    stimulus.amplitude = 500.0;
    stimulus.noise = 5.0;
    allow_symbol_sets = 1;
    stale_slack = 1000;
    c = make_config(0, 0, 0, 6, 2, 40);
    c.err_shift = 0;

    // Configuration without a resync keeps the core discarding
    bring_up_registers();
    write_config(c);
    wait_ns(SETTLE_NS);
    reports_forbidden = 1;
    note("configured without a resync");
    send_symbols(6, -1);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h1, 32'h5, "STATUS discarding without a resync");
    check_symbol_register("SYMBOL while discarding");

    // Resync applies at the next start
    write_resync(model.count + 1, 20);
    wait_ns(SETTLE_NS);
    send_symbols(1, 64);
    reports_forbidden = 0;
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS discarding after the resync");
    check_symbol_register("SYMBOL after the resync");
    send_symbols(4, -1);

    // Sweep the landing over a symbol start; the index is the one counting gives
    period = 700;
    for (offset = -60; offset <= 20; offset += 4) begin
      wait_driver_idle();
      tag = model.count + 2;
      index = index_after(model.index, 2);
      fork
        begin
          repeat (period + offset - 7) @(posedge bench_clk);
          write_resync(tag, index);
          written_at = cycle;
        end
      join_none
      for (int s = 0; s < 3; s++) begin
        plan.push_back(symbol_entry(96));
        plan.push_back(idle_entry(period - 96));
      end
      wait_driver_idle();
      wait_ns(SETTLE_NS);
      check_symbol_register($sformatf("resync written %0d cycles from the start of its symbol",
                                      written_at - start_log[tag]));
      note($sformatf("resync for count %0d written %0d cycles from that symbol's start; index follows the tag",
                     tag, written_at - start_log[tag]));
    end
    note("landing sweep done");

    // Tags behind, at and ahead of the next count, with indices that counting does not give
    send_symbols(1, 64);
    write_resync(model.count + 1, 33);
    wait_ns(SETTLE_NS);
    send_symbols(3, 64);
    wait_ns(SETTLE_NS);
    check_symbol_register("tag of the next symbol");
    write_resync(model.count - 4, 36);
    wait_ns(SETTLE_NS);
    send_symbols(2, 64);
    wait_ns(SETTLE_NS);
    check_symbol_register("tag behind, stepping across the frame end");
    write_resync(model.count + 4, 25);
    wait_ns(SETTLE_NS);
    for (int s = 0; s < 6; s++) begin
      send_symbols(1, 64);
      wait_ns(SETTLE_NS);
      check_symbol_register("tag ahead");
    end

    // Processing follows the resynced index
    note("report after the resyncs");
    stream_until_context_report(200);
  endtask

  function automatic int index_after(int index, int steps);
    for (int i = 0; i < steps; i++)
      index = next_index(index, model.applied);
    return index;
  endfunction

  // A reset pulse that starts a set number of clock cycles after a configuration write
  task automatic reset_in_transfer(int which, int delay, eia_config_t c);
    logic [31:0] expected_config;
    eia_config_t applied;
    write_config_timed(c, which, delay);
    expected_config = (which == 0) ? encode_config(c) : CONFIG_RESET;
    read_expect(ADDR_CONFIG, expected_config, 32'hFFFFFFFF, $sformatf("CONFIG after reset %0d at %0d", which, delay));
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_STATUS, 32'h1, (which == 1) ? 32'h1 : 32'h5, "STATUS discarding after the reset");
    reports_forbidden = 1;
    send_symbols(1, 32);
    write_resync(model.count + 1, derive(model.pending_valid ? model.pending : model.applied).p2_symbols + 1);
    wait_ns(SETTLE_NS);
    send_symbols(2, 32);
    reports_forbidden = 0;
    wait_ns(SETTLE_NS);
    applied = model.applied;
    read_expect(ADDR_STATUS, {30'h0, derive(applied).flags_valid[0], 1'b0}, 32'h3,
                $sformatf("STATUS of the applied configuration after reset %0d at %0d", which, delay));
    check_symbol_register("SYMBOL after the reset");
  endtask

  task automatic write_config_timed(eia_config_t c, int which, int delay);
    logic [31:0] unused;
    bit error;
    reg_config = encode_config(c);
    apb_access(1, ADDR_CONFIG, reg_config, unused, error);
    if (error)
      fail("write to CONFIG returned pslverr");
    model.post_config(reg_config, reg_analysis);
    repeat (delay) @(posedge bench_clk);
    #(period_ns * 0.3);
    if (which != 1)
      assert_core_reset();
    if (which != 0)
      assert_apb_reset();
    wait_ns(RESET_NS);
    if (which != 1)
      release_core_reset_async();
    if (which != 0)
      release_apb_reset();
    wait_ns(400.0);
  endtask

  // The cell driver's clock process ends the reset at the first edge that sees the release
  task automatic release_core_reset_async();
    rst_n = 1'b1;
  endtask

  task automatic run_resets();
    eia_config_t c;
    eia_config_t wide;
    logic [31:0] data;
    cycle_limit = 1500000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, -0.1);
    stimulus.channel.add(40.0, 0.3, 0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 8.0;
    c = make_config(0, 0, 5, 1, 2, 40);
    bring_up(c, 16);

    // Stop after the symbols that fill the history, so that the first report finds no error set
    send_symbols(derive(c).dy, -1);
    wait_reports(1, 100000);
    if (last_summary[58] != 0)
      fail("report 1 carries an error set, though no symbol was averaged");
    note("report 1 without an error set matched");

    // Core reset alone in mid-traffic and mid-report, a cell in its first cycle after
    note("rst_n alone for 160 ns during a report");
    while (!sampled_res_valid || words.size() < 100) begin
      if (plan.size() < 2)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    #(period_ns * 0.37);
    assert_core_reset();
    wait_ns(RESET_NS);
    plan.delete();
    symbol_active = 0;
    release_core_reset_async();
    plan.push_back(symbol_entry(12));
    apb_read(ADDR_CONFIG, data, 0);
    if (data != encode_config(c))
      fail($sformatf("CONFIG reads %h after rst_n alone, expected %h", data, encode_config(c)));
    wait_driver_idle();
    reports_forbidden = 1;
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_STATUS, 32'h1, 32'hD, "STATUS after rst_n alone");
    read_expect(ADDR_COUNTS, 32'h0, 32'hFFFFFFFF, "COUNTS after rst_n alone");
    send_symbols(4, -1);
    check_symbol_register("SYMBOL after rst_n alone");
    restart_in_place();
    reports_forbidden = 0;
    stream_until_reports(reports_checked + 1, 200);
    note("report 1 after rst_n alone matched");

    // APB reset alone in mid-traffic, an access in its first cycle after
    note("presetn alone for 160 ns in mid-traffic");
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(-1));
    plan[1].skip_planned = 1;
    repeat (1500) @(posedge bench_clk);
    #(period_ns * 0.61);
    assert_apb_reset();
    wait_ns(RESET_NS);
    @(negedge pclk);
    release_apb_reset();
    apb_read(ADDR_ID, data, 0);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h in the first access after presetn", data));
    fork
      begin
        repeat (64) @(posedge bench_clk);
        while (words.size() != 0)
          @(posedge bench_clk);
        reports_forbidden = 1;
      end
    join_none
    read_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "CONFIG after presetn alone");
    wait_driver_idle();
    model.post_config(reg_config, reg_analysis);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS after presetn alone");
    read_expect(ADDR_COUNTS, {16'(next_report_number - 1), 16'h0}, 32'hFFFF0000, "COUNTS kept after presetn alone");
    check_sets("SETS after presetn alone, with the symbol that it cut into skipped");
    send_symbols(2, 40);
    reconfigure(c, 16);
    reports_forbidden = 0;
    stream_until_reports(reports_checked + 1, 200);
    note("report after presetn alone matched");

    // Both resets together in mid-traffic
    note("both resets for 160 ns in mid-traffic");
    queue_symbols(2, -1);
    repeat (900) @(posedge bench_clk);
    assert_core_reset();
    assert_apb_reset();
    wait_ns(RESET_NS);
    plan.delete();
    symbol_active = 0;
    release_apb_reset();
    release_core_reset_async();
    plan.push_back(symbol_entry(12));
    read_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "CONFIG in the first access after both resets");
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    model.post_config(reg_config, reg_analysis);
    read_expect(ADDR_STATUS, 32'h1, 32'hD, "STATUS after both resets");
    check_symbol_register("SYMBOL after both resets");

    // Each reset in each cycle of a configuration transfer
    wide = make_config(0, 0, 6, 2, 2, 25);
    for (int which = 0; which < 3; which++) begin
      for (int delay = 0; delay < 28; delay += (which == 0) ? 1 : 2) begin
        reset_in_transfer(which, delay, (which != 0 || (delay % 4) < 2) ? wide : c);
        if (failed)
          return;
      end
      note($sformatf("reset kind %0d swept over the transfer", which));
    end

    // Everything still works
    wait_driver_idle();
    bring_up(c, 16);
    stream_until_reports(reports_checked + 1, 200);
    note("report after the sweeps matched");
  endtask

  task automatic run_latency();
    eia_config_t c;
    longint predicted;
    longint period;
    int offsets[14] = '{-3, 0, 2, 5, 8, 12, 16, 20, 24, 28, 32, 48, 80, 160};
    int ended;
    int previous;
    int carried;
    int cells;
    int earliest_new;
    plan_entry_t e;
    cycle_limit = 900000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.0);
    stimulus.channel.add(30.0, 0.3, -0.2);
    stimulus.amplitude = 500.0;
    stimulus.noise = 4.0;
    strobe_vary = 1;
    c = make_config(0, 0, 5, 1, 2, 40);
    c.err_shift = 0;
    bring_up(c, 16);
    note("1K PP6: large errors on the last cells of symbols whose ends are swept against report starts");
    stream_until_reports(2, 200);
    period = report_starts[1] - report_starts[0];
    earliest_new = -1;
    foreach (offsets[i]) begin

      // Pick a report far enough ahead to time a symbol before it
      predicted = report_starts[report_starts.size() - 1] + period;
      while (predicted - offsets[i] - 900 < cycle + 2000)
        predicted += period;

      // End a full symbol with large errors on its last data cells offsets[i] cycles before that report, then
      // cut the next one, which is skipped
      cells = 853;
      stream_until_cycle(predicted - offsets[i] - cells, -1);
      ended = model.count + 1;
      previous = model.latest_average_count;
      e = symbol_entry(cells);
      e.error_from = cells - 3 - (i % 2) * 40;
      e.error_value = 150 + 20 * i;
      plan.push_back(e);
      e = symbol_entry((i % 2 == 0) ? 6 : 640);
      e.error_from = 1;
      e.error_value = -170;
      plan.push_back(e);
      while (report_starts[report_starts.size() - 1] < predicted - 16 || words.size() != 0) begin
        @(posedge bench_clk);
        if (cycle > predicted + 20000)
          fail("no report near the predicted start");
      end
      carried = report_sets[report_sets.size() - 1];
      note($sformatf("symbol %0d ended %0d cycles before report %0d, which carries symbol %0d", ended,
                     report_starts[report_starts.size() - 1] - model.symbol_sets[ended].end_cycle,
                     next_report_number - 1, carried));
      if (carried != ended && carried != previous)
        fail($sformatf("the report carries symbol %0d, expected %0d or %0d", carried, previous, ended));
      if (carried == ended && (earliest_new < 0 ||
          report_starts[report_starts.size() - 1] - model.symbol_sets[ended].end_cycle < earliest_new))
        earliest_new = int'(report_starts[report_starts.size() - 1] - model.symbol_sets[ended].end_cycle);
      wait_driver_idle();
    end
    if (earliest_new < 0)
      fail("no report carried the symbol that had just ended");
    note($sformatf("the earliest report that carried the symbol just ended started %0d cycles after its last cell",
                   earliest_new));
    $display("FIGURE error_set_latency_cycles %0d", earliest_new);
  endtask


  // Symbols that end early

  task automatic use_short_response_channel();
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.3);
    stimulus.channel.add(17.0, 0.3, -0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 6.0;
  endtask

  // 1K PP6 with a 1/32 guard reports every 3,281 cycles, 4K PP6 every 12,298
  function automatic eia_config_t short_response_config(int fft_size, int err_shift);
    eia_config_t c;
    c = make_config(fft_size, 0, 5, 1, 2, 62);
    c.bin_shift = 1;
    c.err_shift = err_shift;
    c.split = 900;
    return c;
  endfunction

  task automatic settle_sets(string what);
    streaming = 0;
    wait_driver_idle();
    wait_ns(SETTLE_NS);
    check_sets(what);
  endtask

  task automatic wait_symbol_start(int count);
    while (model.count < count)
      @(posedge bench_clk);
  endtask

  task automatic run_cut_symbol();
    eia_config_t c;
    int cut_cells[3] = '{1000, 2000, 3300};
    cycle_limit = 400000;
    use_short_response_channel();
    c = short_response_config(2, 1);
    bring_up(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    stream_until_reports(1, 100);
    foreach (cut_cells[i]) begin
      wait_driver_idle();
      note($sformatf("symbol %0d of %0d cells with %0d groups unsent, cut by the first of three full symbols",
                     model.count + 1, cut_cells[i], model.derived.groups - 1 - (cut_cells[i] - 1) / 32));
      plan.push_back(symbol_entry(cut_cells[i]));
      queue_symbols(3, -1);
    end
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after three cut symbols");
  endtask

  // A full symbol, up to three cut ones (0 for none) and a full one
  task automatic cut_run(int first, int second, int third, string what);
    wait_driver_idle();
    note($sformatf("%s from symbol %0d", what, model.count + 2));
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(first));
    if (second > 0)
      plan.push_back(symbol_entry(second));
    if (third > 0)
      plan.push_back(symbol_entry(third));
    plan.push_back(symbol_entry(-1));
  endtask

  task automatic run_cut_few();
    eia_config_t c;
    int cuts[4] = '{1, 3, 22, 30};
    cycle_limit = 500000;
    use_short_response_channel();
    c = short_response_config(2, 1);
    bring_up(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    stream_until_reports(1, 100);
    foreach (cuts[i])
      cut_run(cuts[i], 0, 0, $sformatf("a full symbol, one of %0d cells, a full symbol", cuts[i]));
    cut_run(30, 30, 0, "two cuts of 30 cells in a row");
    cut_run(30, 100, 0, "cuts of 30 and 100 cells in a row");
    cut_run(5, 40, 2000, "three cuts of 5, 40 and 2,000 cells in a row");
    queue_symbols(2, -1);
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after the cuts");
  endtask

  // Carrier errors, cells past K_max and cuts right after a restart
  task automatic run_skips();
    eia_config_t c;
    cycle_limit = 300000;
    use_short_response_channel();
    c = short_response_config(0, 2);
    bring_up(c, 16);
    note("1K PP6, 27 groups, error shift 2");
    stream_until_reports(1, 100);

    wait_driver_idle();
    note("carrier errors at cells 400 and 10, then a full symbol with five cells past K_max");
    plan.push_back(symbol_entry(-1));
    plan[plan.size() - 1].wrong_carrier_cell = 400;
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(-1));
    plan[plan.size() - 1].wrong_carrier_cell = 10;
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(model.derived.k_max + 6));
    plan.push_back(symbol_entry(-1));
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after the carrier errors");
    read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after the carrier errors");

    // A cut symbol sets no history phase, and the first symbol averaged after a restart would load
    restart_in_place();
    note("restart with its first symbol cut at 500 cells, full symbols until the history is ready, then the first averaged symbol cut at 500 cells");
    send_symbols(1, 500);
    while (!model.history_ready())
      send_symbols(1, -1);
    send_symbols(1, 500);
    if (!model.error_load)
      fail("bench error: the cut symbol was not the first to load after the restart");
    note("the next averaged symbol must load");
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after the cuts around the restart");
  endtask

  // Runs of symbols shorter than the number of groups
  task automatic short_burst(int count, int cells);
    wait_driver_idle();
    note($sformatf("%0d symbols of %0d cells back to back from symbol %0d", count, cells, model.count + 1));
    for (int s = 0; s < count; s++)
      plan.push_back(symbol_entry(cells));
    plan.push_back(symbol_entry(-1));
    wait_driver_idle();
  endtask

  task automatic run_short_symbols();
    eia_config_t c;
    cycle_limit = 500000;
    use_short_response_channel();
    c = short_response_config(0, 1);
    bring_up(c, 16);
    note("1K PP6, 27 groups, error shift 1");
    stream_until_reports(1, 100);
    short_burst(150, 8);
    short_burst(100, 20);
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after the 1K bursts");

    c = short_response_config(2, 1);
    reconfigure(c, 4);
    note("4K PP6, 107 groups, error shift 1");
    stream_until_context_report(100);
    short_burst(120, 40);
    short_burst(120, 70);
    stream_until_reports(reports_checked + 1, 100);
    settle_sets("SETS after the 4K bursts");
  endtask

  // Reports held at their first error word while the averager writes the other bank in place
  int held_symbol;

  task automatic hold_next_report();
    hold_at_error = 1;
    while (!(report_offered && words.size() == 2))
      @(posedge bench_clk);
    repeat (2) @(posedge bench_clk);
  endtask

  task automatic release_report();
    hold_at_error = 0;
    wait_reports(reports_checked + 1, 20000);
  endtask

  task automatic run_bank_hold();
    int release_after[10] = '{1, 8, 16, 24, 32, 45, 60, 300, 845, 870};
    int choices;
    int in_place;
    longint held_at;
    longint symbol_end;
    cycle_limit = 400000;
    use_short_response_channel();
    bring_up(short_response_config(0, 2), 16);
    note("1K PP6, 27 groups, error shift 2, full symbols back to back");
    streaming = 1;
    wait_reports(2, 60000);
    foreach (release_after[i]) begin
      hold_next_report();
      held_at = cycle;
      choices = held_choices;
      while (held_choices == choices) begin
        @(posedge bench_clk);
        if (cycle - held_at > 6000)
          fail("no set was written in place within 6,000 cycles of the hold");
      end
      in_place = last_held_symbol;
      while (!model.symbol_sets.exists(in_place))
        @(posedge bench_clk);
      symbol_end = model.symbol_sets[in_place].end_cycle;
      while (cycle < symbol_end + release_after[i])
        @(posedge bench_clk);
      note($sformatf("report %0d held %0d cycles on the set of symbol %0d, released %0d cycles after symbol %0d ended",
                     next_report_number, cycle - held_at, int'(offered_header[31:16]), release_after[i], in_place));
      release_report();
    end
    wait_reports(reports_checked + 2, 20000);
    note($sformatf("%0d symbols written in place", held_choices));
    settle_sets("SETS after the held reports");
  endtask

  // Cut an in-place update before and after its first group sum
  task automatic run_in_place_cut();
    int cut_cells[2] = '{20, 400};
    int drops;
    int held;
    cycle_limit = 300000;
    use_short_response_channel();
    bring_up(short_response_config(0, 2), 16);
    note("1K PP6, 27 groups, error shift 2");
    stream_until_reports(2, 100);
    foreach (cut_cells[i]) begin
      stream_until_reports(reports_checked + 1, 100);
      hold_next_report();
      wait_driver_idle();
      drops = model.dropped_sets;
      held = int'(offered_header[31:16]);
      note($sformatf("report %0d held at its first error word on the set of symbol %0d; symbol %0d full, symbol %0d of %0d cells",
                     next_report_number, int'(offered_header[31:16]), model.count + 1, model.count + 2, cut_cells[i]));
      send_symbols(1, -1);
      plan.push_back(symbol_entry(cut_cells[i]));

      // A start must end the cut symbol, and one of 10 cells ends it without adding a set
      plan.push_back(symbol_entry((i == 0) ? -1 : 10));
      wait_driver_idle();
      repeat (60) @(posedge bench_clk);
      if (model.dropped_sets != drops + i)
        fail($sformatf("bench error: %0d sets dropped by the cut of %0d cells, expected %0d", model.dropped_sets - drops,
                       cut_cells[i], i));
      release_report();
      if (i == 1) begin
        note($sformatf("the set updated in place was dropped, so the next report carries the set of symbol %0d again", held));
        wait_reports(reports_checked + 1, 20000);
        if (report_sets[report_sets.size() - 1] != held)
          fail($sformatf("the report after the dropped set carries the set of symbol %0d, not %0d",
                         report_sets[report_sets.size() - 1], held));
        note("the next averaged symbol blends with that set");
      end
      stream_until_reports(reports_checked + 2, 100);
    end
    settle_sets("SETS after the cut in-place updates");
  endtask

  // Cut a symbol as a report starts, which must carry the set before it
  task automatic run_cutoff();
    int offsets[6] = '{-20, -3, 0, 3, 8, 30};
    longint period;
    longint predicted;
    int previous;
    int cut;
    int carried;
    cycle_limit = 300000;
    use_short_response_channel();
    bring_up(short_response_config(0, 2), 16);
    note("1K PP6, symbols of 700 cells cut around a report's start");
    stream_until_reports(2, 100);
    period = report_starts[1] - report_starts[0];
    foreach (offsets[i]) begin
      predicted = report_starts[report_starts.size() - 1] + period;
      while (predicted - offsets[i] - 700 < cycle + 2000)
        predicted += period;
      stream_until_cycle(predicted - offsets[i] - 700, -1);
      previous = model.latest_average_count;
      cut = model.count + 1;
      plan.push_back(symbol_entry(700));
      plan.push_back(symbol_entry(-1));
      while (report_starts[report_starts.size() - 1] < predicted - 200 || words.size() != 0) begin
        @(posedge bench_clk);
        if (cycle > predicted + 20000)
          fail("no report near the predicted start");
      end
      carried = report_sets[report_sets.size() - 1];
      note($sformatf("cut %0d cycles before report %0d started, which carries symbol %0d",
                     report_starts[report_starts.size() - 1] - start_log[cut + 1], next_report_number - 1, carried));
      if (carried != previous)
        fail($sformatf("the report carries symbol %0d, expected %0d, the last averaged before the cut", carried, previous));
      wait_driver_idle();
    end
    settle_sets("SETS after the cuts at report starts");
  endtask

  // Restart while the set of a blending symbol is still being written
  task automatic run_restart_end();
    int gaps[8] = '{1, 2, 5, 12, 18, 23, 1, 6};
    int blend;
    int restart;
    int cells;
    cycle_limit = 300000;
    use_short_response_channel();
    bring_up(short_response_config(0, 2), 16);
    note("1K PP6, 27 groups, error shift 2");
    stream_until_reports(1, 100);
    foreach (gaps[i]) begin
      wait_driver_idle();
      while (model.error_load || !model.history_ready())
        send_symbols(1, -1);

      // Name the next start in a resync while the blending symbol runs
      cells = (i < 6) ? -1 : 600;
      blend = model.count + 1;
      restart = blend + 1;
      plan.push_back(symbol_entry(cells));
      wait_symbol_start(blend);
      write_resync(restart, index_after(model.index, 1));
      if (!symbol_active || next_cell > symbol_cells - 220)
        fail("bench error: the resync was written too late in the blending symbol");
      if (gaps[i] > 1)
        plan.push_back(idle_entry(gaps[i] - 1));
      plan.push_back(symbol_entry(-1));
      plan.push_back(symbol_entry(-1));
      wait_driver_idle();
      if (cells < 0 && start_log[restart] - model.symbol_sets[blend].end_cycle != gaps[i])
        fail($sformatf("bench error: the restart came %0d cycles after the blending symbol ended, not %0d",
                       start_log[restart] - model.symbol_sets[blend].end_cycle, gaps[i]));

      // No symbol is averaged until the first report after the restart, which carries the blending symbol's set
      wait_reports(reports_checked + 1, 20000);
      while (report_starts[report_starts.size() - 1] < start_log[restart + 1])
        wait_reports(reports_checked + 1, 20000);
      note($sformatf("symbol %0d of %0d cells, restart %0d cycles after its last cell; report %0d carries symbol %0d",
                     blend, (cells < 0) ? model.derived.k_max + 1 : cells, gaps[i], next_report_number - 1,
                     report_sets[report_sets.size() - 1]));
      if (report_sets[report_sets.size() - 1] != model.latest_average_count)
        fail($sformatf("the report carries symbol %0d, expected %0d", report_sets[report_sets.size() - 1],
                       model.latest_average_count));
    end
    stream_until_reports(reports_checked + 2, 100);
    settle_sets("SETS after the restarts");
  endtask

  // Core reset while a set is being written
  task automatic run_reset_set();
    int gaps[4] = '{2, 9, 17, 26};
    eia_config_t c;
    int blend;
    cycle_limit = 300000;
    use_short_response_channel();
    c = short_response_config(0, 2);
    bring_up(c, 16);
    note("1K PP6, 27 groups, error shift 2");
    stream_until_reports(1, 100);
    foreach (gaps[i]) begin
      wait_driver_idle();
      while (model.error_load || !model.history_ready())
        send_symbols(1, -1);
      blend = model.count + 1;
      plan.push_back(symbol_entry(-1));
      while (!model.symbol_sets.exists(blend))
        @(posedge bench_clk);
      while (cycle < model.symbol_sets[blend].end_cycle + gaps[i])
        @(posedge bench_clk);
      note($sformatf("rst_n for 160 ns from %0d cycles after symbol %0d ended", gaps[i], blend));
      assert_core_reset();
      wait_ns(RESET_NS);
      plan.delete();
      symbol_active = 0;
      release_core_reset();
      wait_ns(SETTLE_NS);
      model.post_config(reg_config, reg_analysis);
      check_sets("SETS after the core reset");
      write_resync(1, 16);
      wait_ns(SETTLE_NS);
      stream_until_reports(reports_checked + 1, 100);
      settle_sets("SETS after the first report");
    end
  endtask


  // Reports while a symbol waits in its middle

  // Pause the next full symbol at one of its cells; call it between two cells of a running symbol
  task automatic pause_next_symbol(int at_cell, int cycles);
    while (!(symbol_active && next_cell > at_cell && plan.size() == 0))
      @(posedge bench_clk);
    pause_cell = at_cell;
    pause_cycles = cycles;
    plan.push_back(symbol_entry(-1));
  endtask

  // Stream until a report has been checked and two more symbols have ended, then stop the next symbol
  // halfway for three response periods; the reports of that time must still come, with the last
  // complete set
  task automatic reports_in_paused_symbol(longint period, string what);
    int target;
    int ended_after;
    int first_in_pause;
    int carried;
    longint pause_start;
    target = reports_checked + 1;
    stream_until_reports(target, 200);
    ended_after = model.count + 2;
    while (model.count <= ended_after || !symbol_active || next_cell < 100) begin
      if (plan.size() < 1)
        plan.push_back(symbol_entry(-1));
      @(posedge bench_clk);
    end
    pause_next_symbol(420, int'(3 * period + 2000));
    while (pause_cell >= 0 || idle_left == 0)
      @(posedge bench_clk);
    pause_start = cycle;
    first_in_pause = reports_checked + 1;
    note($sformatf("%s: symbol %0d paused at cell 420 for %0d cycles, set of symbol %0d complete", what,
                   model.count, idle_left + 1, model.latest_average_count));
    wait_reports(reports_checked + 2, 3 * period);
    if (idle_left == 0)
      fail($sformatf("%s: the symbol resumed before two reports came", what));
    for (int r = first_in_pause; r <= reports_checked; r++) begin
      carried = report_sets[r - 1];
      if (report_starts[r - 1] > pause_start && carried != model.latest_average_count)
        fail($sformatf("%s: report %0d in the pause carries symbol %0d, expected %0d", what, r, carried,
                       model.latest_average_count));
    end
    note($sformatf("%s: reports %0d to %0d came during the pause with the set of symbol %0d", what,
                   first_in_pause, reports_checked, model.latest_average_count));
    wait_driver_idle();
    stream_until_reports(reports_checked + 2, 200);
    note($sformatf("%s: reports after the paused symbol matched", what));
  endtask

  task automatic run_held_bank();
    eia_config_t c;
    longint period;
    int symbol_cycles;
    cycle_limit = cycle - test_start_cycle + 400000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.2);
    stimulus.channel.add(25.0, 0.3, -0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 8.0;
    c = make_config(0, 0, 5, 1, 2, 40);
    c.err_shift = 1;
    bring_up(c, 16);
    note("1K PP6, symbols paused in their middle after a report has released its error bank");
    stream_until_reports(reports_checked + 2, 200);
    period = report_starts[reports_checked - 1] - report_starts[reports_checked - 2];
    symbol_cycles = derive(c).k_max + 1;

    // Without back-pressure the sets alternate between the banks
    reports_in_paused_symbol(period, "no hold");

    // Hold the error words across a symbol end, so that the averager updates a set in place, and check
    // that it alternates again once the report has released its bank
    hold_word = 2;
    hold_cycles = symbol_cycles * 3 / 2;
    reports_in_paused_symbol(period, "error words held for 1.5 symbols");
    hold_word = 3;
    hold_cycles = symbol_cycles * 2;
    reports_in_paused_symbol(period, "error words held for 2 symbols");
  endtask

  // Pilots at the rounding carry of the de-rotation

  // Move each pilot of the pattern to the nearest value whose hQ product sum lies exactly 1 below the
  // carry of round14, that is hrI * S + hrQ * C = 8191 mod 16384
  function automatic int place_pilots_at_carry(eia_derived_t d, ref int pilots);
    int placed;
    int theta;
    int target_i;
    int target_q;
    int value_i;
    int value_q;
    bit found;
    longint stripped_i;
    longint stripped_q;
    longint sum;
    placed = 0;
    pilots = 0;
    stimulus.prepare(d);
    for (int k = 0; k <= d.k_max; k += d.dx) begin
      pilots++;
      theta = (k * d.half_guard) % 1024;
      target_i = stimulus.pilot_i[k];
      target_q = stimulus.pilot_q[k];
      found = 0;
      for (int r = 0; r <= 160 && !found; r++) begin
        for (int di = -r; di <= r && !found; di++) begin
          for (int dq = -r; dq <= r && !found; dq++) begin
            if (di != -r && di != r && dq != -r && dq != r)
              continue;
            value_i = target_i + di;
            value_q = target_q + dq;
            if (value_i < -2047 || value_i > 2047 || value_q < -2047 || value_q > 2047)
              continue;
            if ((((value_i * d.boost) % 256 + 256) % 256) == 128 || (((value_q * d.boost) % 256 + 256) % 256) == 128)
              continue;
            stripped_i = (longint'(value_i) * d.boost + 128) >>> 8;
            stripped_q = (longint'(value_q) * d.boost + 128) >>> 8;
            sum = stripped_i * sin_table[theta] + stripped_q * cos_table[theta];
            if ((sum & 16383) == 8191) begin
              found = 1;
              stimulus.pilot_i[k] = value_i;
              stimulus.pilot_q[k] = value_q;
            end
          end
        end
      end
      if (found)
        placed++;
    end
    return placed;
  endfunction

  task automatic run_pilot_carry();
    eia_config_t c;
    int placed;
    int pilots;
    cycle_limit = cycle - test_start_cycle + 300000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.6, 0.6);
    stimulus.channel.add(11.0, 0.25, -0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 0.0;

    // 1K PP3 with a 19/256 guard: an odd boost factor and many phases theta = 38 k mod 1024
    c = make_config(0, 0, 2, 3, 3, 40);
    c.bin_shift = 0;
    c.err_shift = 0;
    bring_up(c, 16);
    placed = place_pilots_at_carry(derive(c), pilots);
    note($sformatf("1K PP3 19/256 256-QAM: %0d of %0d pilot carriers placed at the carry of hQ", placed, pilots));
    if (placed < pilots / 2)
      fail($sformatf("bench error: only %0d of %0d pilots found a value at the carry", placed, pilots));
    stream_until_context_report(200);
    stream_until_reports(reports_checked + 1, 200);
    note("reports over pilots at the carry of hQ matched");
  endtask

  // Response count past 4,096

  // Read COUNTS while the next report's header waits, so that both counts stand still
  task automatic counts_at_report(int reports);
    while (!(reports_checked == reports - 1 && words.size() > 100))
      @(posedge bench_clk);
    hold_before_next = 1;
    while (!(reports_checked == reports && sampled_res_valid && words.size() == 0))
      @(posedge bench_clk);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_COUNTS, {16'(reports), 16'(reports + 1)}, 32'hFFFF_FFFF,
                $sformatf("COUNTS after %0d reports", reports));
    note($sformatf("COUNTS reads %0d responses and %0d reports", reports + 1, reports));
    hold_before_next = 0;
  endtask

  task automatic run_count_wrap();
    eia_config_t c;
    longint period;
    cycle_limit = 200000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, -0.2);
    stimulus.channel.add(14.0, 0.3, 0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 0.0;

    // 1K PP6 has the fewest positions, 36, so the shortest responses
    c = make_config(0, 0, 5, 1, 2, 40);
    c.bin_shift = 2;
    bring_up(c, 16);
    send_symbols(derive(c).dy, -1);
    wait_reports(2, 20000);
    period = report_starts[1] - report_starts[0];
    cycle_limit = cycle - test_start_cycle + longint'(4100) * period * 11 / 10;
    note($sformatf("1K PP6 with a fixed history, %0d cycles a response", period));

    // Check the report numbers up to 4,098, and COUNTS on both sides of 4,096 responses
    for (int target = 512; target < 4095; target += 512) begin
      wait_reports(target, 600 * period);
      note($sformatf("%0d reports", target));
    end
    counts_at_report(4095);
    counts_at_report(4097);
    wait_reports(4098, 2 * period);
  endtask


  // Pilots signed as the standard gives them

  bit standard_signs;
  bit standard_pn[256];
  bit standard_prbs[6961];

  // Type in the first 256 chips of the frame PN sequence (DVB-T2 standard, clause 9.2.2, table 56), first
  // chip in the most significant bit, and run the carrier PRBS X^11 + X^2 + 1 from all ones
  function automatic void build_standard_sequences();
    logic [255:0] chips;
    logic [10:0] prbs;
    chips = 256'h4DC2AF7B_D8C3C9A1_E76C9A09_0AF1C311_4F07FCA2_808E9462_E9AD7B71_2D6F4AC8;
    for (int l = 0; l < 256; l++)
      standard_pn[l] = chips[255 - l];
    prbs = 11'h7FF;
    for (int n = 0; n < 6961; n++) begin
      standard_prbs[n] = prbs[0];
      prbs = {prbs[0] ^ prbs[2], prbs[10:1]};
    end
  endfunction

  // The PRBS starts on the first carrier of the extended mode, which lies 48 carriers below carrier 0 at
  // 8K with normal carriers
  function automatic bit standard_sign(int carrier, int index, eia_config_t c);
    int offset;
    offset = (c.fft_size == 3 && c.extended == 0) ? 48 : 0;
    return standard_prbs[carrier + offset] ^ standard_pn[index & 255];
  endfunction

  // Main path 0, no flag and error averages within the noise bound, all read from the ports
  task automatic check_flat_report(eia_derived_t d, int qam, string what);
    string flag_list;
    string seen;
    int flagged;
    int main_bin;
    int groups;
    int over;
    longint value;
    longint values[$];
    real bound;
    real over_bound;
    real largest_bound;
    real noise_bound;
    main_bin = int'(last_summary[57:48]);
    flagged = port_flags(flag_list);
    groups = int'(last_summary[31:24]);
    if (!last_summary[58] || groups != d.groups) begin
      fail($sformatf("%s: report %0d carries no error set of %0d groups (summary %h)", what, next_report_number - 1,
                     d.groups, last_summary));
      return;
    end

    // Bound each group by the largest noise on both axes of every cell, on top of the interpolation error,
    // and the median by the noise alone
    noise_bound = 32.0 * (3.0 + $sqrt(2.0) * 3.4641 * stimulus.noise) ** 2;
    over = -1;
    over_bound = 0.0;
    largest_bound = 0.0;
    for (int g = 0; g < groups; g++) begin
      value = longint'(last_words[2 + g][31:0]);
      values.push_back(value);
      bound = interpolation_bound(g, d, qam, 3.4641 * stimulus.noise);
      if (bound > largest_bound)
        largest_bound = bound;
      if (real'(value) > bound && over < 0) begin
        over = g;
        over_bound = bound;
      end
    end
    values.sort();
    seen = $sformatf("%s: report %0d has main path %0d, %0d flags (%s), median error average %0d and largest %0d", what,
                     next_report_number - 1, main_bin, flagged, flag_list, values[groups / 2], values[groups - 1]);
    if (main_bin != 0 || flagged != 0)
      fail($sformatf("%s, expected main path 0 and no flag", seen));
    else if (real'(values[groups / 2]) > noise_bound)
      fail($sformatf("%s, and the median is above the noise bound %0.0f", seen, noise_bound));
    else if (over >= 0)
      fail($sformatf("%s, and group %0d is above its bound %0.0f", seen, over, over_bound));
    else
      note($sformatf("%s, within the noise bound %0.0f for the median and bounds of up to %0.0f with the interpolation error",
                     seen, noise_bound, largest_bound));
  endtask

  task automatic run_standard_pilots();
    eia_config_t c;
    longint restart_cycle;
    cycle_limit = 400000;
    build_standard_sequences();
    standard_signs = 1;
    port_only = 1;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 1.0, 0.0);
    stimulus.amplitude = 500.0;
    stimulus.noise = 2.0;

    // 2K PP1 1/4 16-QAM, L_F 40, averages loaded by every response and symbol
    c = make_config(1, 0, 0, 6, 1, 40);
    c.bin_shift = 0;
    c.err_shift = 0;
    c.split = 500;
    c.threshold = 4;
    bring_up(c, 8);
    note("2K PP1 1/4 16-QAM over a flat channel, pilots signed with w_k xor pn_l of the standard");
    stream_until_reports(1, 200);
    check_flat_report(derive(c), c.qam, "2K PP1 1/4");

    // 8K PP7 1/32, where carrier k takes PRBS output k + 48
    wait_driver_idle();
    c.fft_size = 3;
    c.pattern = 6;
    c.guard = 1;
    reconfigure(c, 2);
    restart_cycle = cycle;
    note("8K PP7 1/32 16-QAM, the same flat channel and signs");
    while (report_starts[report_starts.size() - 1] <= restart_cycle)
      stream_until_reports(reports_checked + 1, 20);
    check_flat_report(derive(c), c.qam, "8K PP7 1/32");
  endtask

  // A channel of one path

  task automatic check_single_path(int path, string what);
    string flag_list;
    int flagged;
    int main_bin;
    main_bin = int'(last_words[1][57:48]);
    flagged = port_flags(flag_list);
    if (main_bin != path)
      fail($sformatf("%s: main path at bin %0d, not %0d", what, main_bin, path));
    else if (flagged != 0 || last_trailer[53:32] != 0)
      fail($sformatf("%s: report %0d flags %0d bins around the single path at bin %0d (%s), trailer counts %0d pre and %0d post",
                     what, next_report_number - 1, flagged, path, flag_list, last_trailer[53:43], last_trailer[42:32]));
    else
      note($sformatf("%s: main path %0d and no flag at the ports", what, main_bin));
  endtask

  task automatic run_single_path();
    eia_config_t c;
    cycle_limit = 300000;
    stimulus.channel.clear();
    stimulus.channel.add(18.0, 1.0, 0.0);
    stimulus.amplitude = 500.0;
    stimulus.noise = 2.0;

    // CONFIG 0x00201400 is 1K PP1 1/8 16-QAM with L_F 32, so G = 384; ANALYSIS keeps its reset value
    c = decode_config(32'h0020_1400, ANALYSIS_RESET);
    bring_up(c, 16);
    note("1K PP1 1/8 16-QAM, one path at bin 18 with gain 500");
    stream_until_reports(1, 100);
    check_single_path(18, "1K PP1 1/8");

    wait_driver_idle();
    stimulus.channel.clear();
    stimulus.channel.add(36.0, 1.0, 0.0);
    c.fft_size = 1;
    reconfigure(c, 8);
    note("2K PP1 1/8 16-QAM, one path at bin 36");
    stream_until_context_report(100);
    check_single_path(36, "2K PP1 1/8");
  endtask

  // A cut symbol ended by a start cell whose carrier is not 0

  // Send a full symbol, one of n0 cells, then a start on carrier n0 that runs on to K_max, then full symbols
  task automatic cut_then_wrong_start(int n0);
    plan_entry_t e;
    logic [31:0] sets_before;
    logic [31:0] sets_after;
    settle_sets($sformatf("SETS before the cut of %0d cells", n0));
    apb_read(ADDR_SETS, sets_before, 0);
    note($sformatf("symbol %0d of %0d cells, then a start on carrier %0d that runs to K_max, then three full symbols",
                   model.count + 2, n0, n0));
    plan.push_back(symbol_entry(-1));
    plan.push_back(symbol_entry(n0));
    e = symbol_entry(model.derived.k_max + 1 - n0);
    e.start_carrier = n0;
    plan.push_back(e);
    queue_symbols(3, -1);
    settle_sets($sformatf("SETS after the cut of %0d cells", n0));
    apb_read(ADDR_SETS, sets_after, 0);
    if (sets_after[31:16] - sets_before[31:16] != 16'd2 || sets_after[15:0] - sets_before[15:0] != 16'd4)
      fail($sformatf("SETS went from %h to %h, expected 2 more skipped and 4 more averaged", sets_before, sets_after));
  endtask

  task automatic run_cut_wrong_start();
    eia_config_t c;
    cycle_limit = 400000;
    use_short_response_channel();

    // 1K PP1
    c = make_config(0, 0, 0, 1, 2, 62);
    c.err_shift = 7;
    c.split = 900;
    bring_up(c, 16);
    note("1K PP1, error shift 7");
    while (!model.history_ready())
      send_symbols(1, -1);
    cut_then_wrong_start(100);
    cut_then_wrong_start(2);
    stream_until_reports(reports_checked + 1, 100);
    note("the report after the cuts matched");

    // 2K PP6
    wait_driver_idle();
    c = short_response_config(1, 7);
    reconfigure(c, 8);
    note("2K PP6, error shift 7");
    send_symbols(1, -1);
    while (!model.history_ready())
      send_symbols(1, -1);
    cut_then_wrong_start(100);
    cut_then_wrong_start(2);
    stream_until_context_report(100);
    note("the report after the cuts matched");
  endtask

  // A resync held across an APB reset

  task automatic run_resync_apb_reset();
    eia_config_t c;
    logic [31:0] data;
    int tag;
    cycle_limit = 200000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.1);
    stimulus.channel.add(33.0, 0.3, 0.0);
    stimulus.amplitude = 500.0;
    stimulus.noise = 5.0;
    c = make_config(0, 0, 0, 6, 2, 40);
    bring_up(c, 16);
    send_symbols(2, 64);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0, 32'h9, "STATUS running before the resync");

    // Post a resync 12 symbols ahead, so that the core holds it
    tag = model.count + 12;
    write_resync(tag, 20);
    wait_ns(SETTLE_NS);
    send_symbols(4, 64);
    note($sformatf("resync for count %0d, L = 20, held at count %0d; presetn for 400 ns", tag, model.count));
    assert_apb_reset();
    wait_ns(400.0);
    release_apb_reset();
    write_config(c);
    wait_ns(SETTLE_NS);

    // No resync after the reset, so the core must go on discarding past the tag
    send_symbols(tag + 4 - model.count, 64);
    wait_ns(SETTLE_NS);
    apb_read(ADDR_STATUS, data, 0);
    if (data[0] != 1'b1)
      fail($sformatf("STATUS reads %h at count %0d, past the tag %0d of a resync written before presetn, with no resync since",
                     data, model.count, tag));
    note($sformatf("STATUS reads %h at count %0d", data, model.count));

    write_resync(model.count + 1, 20);
    wait_ns(SETTLE_NS);
    send_symbols(2, 64);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS after a resync written after presetn");
    note("discarding cleared by the resync written after presetn");
  endtask

  // STATUS across short core resets

  bit reset_reads_on;
  bit reset_reader_done;
  int reset_state_reads;
  real core_reset_time;

  task automatic read_status_across_reset();
    logic [31:0] data;
    int reads;
    reads = 0;
    while (reset_reads_on) begin
      apb_read(ADDR_STATUS, data, 0);
      reads++;
      if (data[3] && data[3:0] != 4'hB)
        fail($sformatf("STATUS read %0d, ended %0.1f ns after rst_n fell, reads %h: core_in_reset without the reset state 0xB",
                       reads, $realtime - core_reset_time, data));
      reset_state_reads += int'(data[3]);
    end
    reset_reader_done = 1;
  endtask

  task automatic run_status_reset();
    eia_config_t c;
    eia_random timing;
    real width;
    cycle_limit = 300000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, -0.1);
    stimulus.channel.add(40.0, 0.3, 0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 6.0;
    timing = new(32'h0005_7A75);

    // 1K PP6 1/4 has G = 6,144, so STATUS runs at 0x0 or 0x4
    c = make_config(0, 0, 5, 6, 2, 40);
    bring_up(c, 16);
    note("1K PP6 1/4: STATUS read back to back while rst_n is pulsed for 160 to 200 ns at random times");
    for (int pulse = 0; pulse < 12; pulse++) begin
      streaming = 1;
      wait_symbol_start(1);
      wait_ns(SETTLE_NS);
      read_expect(ADDR_STATUS, 32'h0, 32'h9, "STATUS running before the reset");

      // Pulse rst_n while the reads run
      reset_reads_on = 1;
      reset_reader_done = 0;
      reset_state_reads = 0;
      fork
        read_status_across_reset();
      join_none
      wait_ns(100.0 + 8000.0 * timing.uniform());
      width = 160.0 + 40.0 * timing.uniform();
      assert_core_reset();
      core_reset_time = $realtime;
      streaming = 0;
      plan.delete();
      symbol_active = 0;
      wait_ns(width);
      release_core_reset_async();
      wait_ns(600.0);
      reset_reads_on = 0;
      while (!reset_reader_done)
        @(posedge bench_pclk);
      if (failed)
        return;
      if (reset_state_reads == 0)
        fail($sformatf("no STATUS read showed the reset state across rst_n low for %0.1f ns", width));
      note($sformatf("pulse %0d: rst_n low for %0.1f ns, %0d reads of the reset state", pulse, width, reset_state_reads));

      // Bring the core back to discarding 0
      wait_driver_idle();
      wait_ns(SETTLE_NS);
      model.post_config(reg_config, reg_analysis);
      write_resync(1, 16);
      wait_ns(SETTLE_NS);
    end
    streaming = 0;
  endtask

  // Cells after a symbol that ended early

  task automatic run_early_end_error();
    eia_config_t c;
    plan_entry_t e;
    logic [31:0] data;
    int early;
    int written_cell;
    int read_cell;
    cycle_limit = 100000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.1);
    stimulus.channel.add(40.0, 0.3, 0.1);
    stimulus.amplitude = 500.0;
    stimulus.noise = 5.0;
    c = make_config(1, 0, 0, 6, 2, 40);
    bring_up(c, 8);
    send_symbols(1, -1);
    wait_ns(SETTLE_NS);
    read_expect(ADDR_STATUS, 32'h0, 32'h9, "STATUS running");

    // End a symbol at position 300 with carrier K_max, then 2,000 cells on their own positions
    early = model.count + 1;
    e = symbol_entry(301 + 2000);
    e.early_end_cell = 300;
    plan.push_back(e);
    note($sformatf("2K PP1: symbol %0d ends at position 300 with carrier %0d, and 2,000 cells without a start follow on carriers 301 and up",
                   early, derive(c).k_max));

    // Clear ERROR in the tail and read it 3 us later, before the carriers pass K_max
    while (!(symbol_active && model.count == early && next_cell >= 1100))
      @(posedge bench_clk);
    written_cell = next_cell;
    apb_write(ADDR_ERROR, 32'h1, 0);
    wait_ns(SETTLE_NS);
    apb_read(ADDR_ERROR, data, 0);
    read_cell = next_cell;
    if (read_cell > derive(c).k_max)
      fail($sformatf("bench error: ERROR was read at cell %0d, past K_max", read_cell));
    else if (data[0] != 1'b1)
      fail($sformatf("ERROR reads %h after a write of 1 at cell %0d and a read at cell %0d of the cells after the early end",
                     data, written_cell, read_cell));
    else
      note($sformatf("ERROR reads 1 again after a write of 1 at cell %0d and a read at cell %0d", written_cell, read_cell));
    wait_driver_idle();
    send_symbols(1, -1);
  endtask

  // Reports that start as a set becomes the latest

  task automatic run_held_bank_timing();
    eia_config_t c;
    plan_entry_t e;
    longint period;
    longint predicted;
    longint start_at;
    longint held_at;
    int offsets[5] = '{29, 30, 31, 32, 33};
    int placed;
    int achieved;
    int choices;
    int in_place;
    int waited;
    cycle_limit = 500000;
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.0);
    stimulus.channel.add(30.0, 0.3, -0.2);
    stimulus.amplitude = 500.0;
    stimulus.noise = 4.0;
    c = make_config(0, 0, 0, 6, 2, 40);
    c.err_shift = 1;
    bring_up(c, 16);
    note("1K PP1: complete symbols whose cell K_max is accepted 29 to 33 cycles before a report starts");
    stream_until_reports(1, 200);

    // A pass of 285 positions has no overhead, so responses follow each other every 86 passes
    period = PASSES * (model.derived.last + 1);

    // Place each symbol by its first cell's cycle, from the report start that the period predicts
    foreach (offsets[i]) begin
      predicted = report_starts[report_starts.size() - 1] + period;
      while (predicted - 7 - offsets[i] - model.derived.k_max < cycle + 2000)
        predicted += period;
      start_at = predicted - 7 - offsets[i] - model.derived.k_max;
      streaming = 0;
      stream_until_cycle(start_at - 40, -1);
      if (cycle + 2 >= start_at)
        fail($sformatf("bench error: the symbol for cycle %0d could not be placed", start_at));
      placed = model.count + 1;
      e = symbol_entry(-1);
      e.start_cycle = start_at;
      plan.push_back(e);
      streaming = 1;
      while (report_starts[report_starts.size() - 1] < predicted - 16) begin
        @(posedge bench_clk);
        if (cycle > predicted + 20000)
          fail("no report near the predicted start");
      end
      streaming = 0;
      achieved = int'(report_starts[report_starts.size() - 1] - 7 - model.symbol_sets[placed].end_cycle);
      note($sformatf("symbol %0d: cell K_max accepted %0d cycles before report %0d starts, which carries symbol %0d",
                     placed, achieved, next_report_number - 1, report_sets[report_sets.size() - 1]));
      if (achieved != offsets[i] || !model.average_sets.exists(placed))
        fail($sformatf("bench error: symbol %0d placed %0d cycles before the report start, not %0d", placed, achieved,
                       offsets[i]));
    end

    // Hold a report in its error words until the next symbol updates the latest set in place, then pause
    // that symbol so that the next report falls due while it runs
    wait_driver_idle();
    c = short_response_config(0, 2);
    reconfigure(c, 16);
    note("1K PP6 1/32: a report held in its error words while a set finishes in the other bank");
    stream_until_context_report(100);
    streaming = 1;
    hold_next_report();
    held_at = cycle;
    choices = held_choices;
    while (held_choices == choices) begin
      @(posedge bench_clk);
      if (cycle - held_at > 6000)
        fail("no set was written in place within 6,000 cycles of the hold");
    end
    in_place = last_held_symbol;
    if (!(symbol_active && model.count == in_place && next_cell < 600))
      fail($sformatf("bench error: symbol %0d, written in place, is no longer the one being sent", in_place));
    pause_cell = next_cell + 20;
    pause_cycles = 8000;
    note($sformatf("report %0d released; symbol %0d paused at cell %0d for %0d cycles", next_report_number, in_place,
                   pause_cell, pause_cycles));
    release_report();
    wait_reports(reports_checked + 1, 30000);
    waited = int'(report_starts[report_starts.size() - 1] - 7 - model.symbol_sets[in_place].end_cycle);
    note($sformatf("report %0d carries symbol %0d and starts %0d cycles after its cell K_max", next_report_number - 1,
                   report_sets[report_sets.size() - 1], waited));
    if (report_sets[report_sets.size() - 1] != in_place || waited > 40)
      fail($sformatf("report %0d did not wait for the in-place update of symbol %0d", next_report_number - 1, in_place));
    streaming = 0;
    stream_until_reports(reports_checked + 1, 100);
  endtask


  // Reports on a slow result stream

  // The path's level is drawn for every symbol, so that responses differ in their main path's average. After
  // the first report res_ready is high one cycle in every N, so that the correlator follows the report and
  // the next response completes while the report's last words are still being sent.
  task automatic run_slow_stream();
    eia_config_t c;
    int seed;
    int period;
    longint first_word;
    longint gap;
    logic [63:0] trailer;
    cycle_limit = 220000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Spread small seeds over the generator's state, whose first draws follow the seed closely
    level_random = new(seed * 32'h9E37_79B9);
    period = 12 + level_random.below(29);

    // Keep every de-rotated pilot under 8,192 at the high level, so that the first and last positions of a
    // pass, whose window weight is 2, add nothing. The last position is read only after the drain.
    stimulus.channel.clear();
    stimulus.channel.add(0.0, 0.9, 0.3);
    stimulus.noise = 0.0;
    level_nominal = 300.0;
    level_draw = 1;
    history_trace = 1;

    c = make_config(0, 0, 5, 2, 1, 30);
    c.bin_shift = 0;
    c.err_shift = 0;
    c.split = 500;
    c.threshold = 4;
    bring_up(c, 16);
    note($sformatf("1K PP6 1/16 16-QAM, path level 0.5 or 1.4 of %0.0f drawn for each symbol, seed %0d, N = %0d",
                   level_nominal, seed, period));
    stream_until_reports(1, 100);

    // Send the next reports one word in N cycles
    ready_period = period;
    note($sformatf("res_ready high one cycle in %0d from here", period));
    for (int r = 0; r < 3; r++) begin
      stream_until_reports(reports_checked + 1, 120);
      first_word = previous_word_cycle[0];
      trailer = last_trailer;
      gap = report_starts[reports_checked - 1] - report_ends[reports_checked - 2];
      note($sformatf("report %0d took %0d cycles, main path %0d, trailer A_m %0d, W0 offered %0d cycles after the trailer before it",
                     next_report_number - 1, cycle - first_word, last_summary[57:48], trailer[31:0], gap));

      // Check that the response completed while the report before it was sent, so that only a set updated in
      // place could hold its report back
      if (r > 0 && gap > model.derived.k_max + 1 + 64)
        fail($sformatf("bench error: report %0d came %0d cycles after the one before it, so its response did not follow that report",
                       next_report_number - 1, gap));
    end
    ready_period = 0;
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
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    hold_word = -1;
    second_hold_word = -1;
    hold_left = 0;
    open_hold_word = -1;
    default_strobe_cell = 0;
    pause_cell = -1;
    ready_period = 0;
    level_draw = 0;
    history_trace = 0;
    traced_state = 0;
    reg_config = CONFIG_RESET;
    reg_analysis = ANALYSIS_RESET;
    model = new();
    stimulus = new(32'h5EED_0001);
    ready_random_source = new(32'h0000_BEEF);
    collector_reset();

    bad_expect = $test$plusargs("bad_expect");
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";

    // Run the tests of a comma-separated list one after the other, each from a fresh model
    first_test = 1;
    while (test_list.len() > 0 && !failed) begin
      split = 0;
      while (split < test_list.len() && test_list[split] != ",")
        split++;
      start_test(test_list.substr(0, split - 1), first_test);
      test_list = (split < test_list.len()) ? test_list.substr(split + 1, test_list.len() - 1) : "";
      first_test = 0;
      note($sformatf("start, clk period %0.3f ns%s", period_ns, bad_expect ? ", one expected error word inverted" : ""));
      case (test_name)
        "workload": run_workload(0);
        "extended": run_workload(1);
        "patterns": begin
          run_patterns();
          run_pilot_carry();
        end
        "qam": run_qam();
        "backpressure": begin
          run_backpressure();
          run_held_bank();
        end
        "apb": run_apb();
        "frames": run_frames();
        "restart": run_restart();
        "restart_held_bins": run_restart_held_bins();
        "echo": run_echo();
        "resync": run_resync();
        "resets": run_resets();
        "latency": run_latency();
        "count_wrap": run_count_wrap();
        "cut_symbol": run_cut_symbol();
        "cut_few": run_cut_few();
        "skips": run_skips();
        "short_symbols": run_short_symbols();
        "bank_hold": run_bank_hold();
        "in_place_cut": run_in_place_cut();
        "cutoff": run_cutoff();
        "restart_end": run_restart_end();
        "reset_set": run_reset_set();
        "standard_pilots": run_standard_pilots();
        "single_path": run_single_path();
        "cut_wrong_start": run_cut_wrong_start();
        "resync_apb_reset": run_resync_apb_reset();
        "status_reset": run_status_reset();
        "early_end_error": run_early_end_error();
        "held_bank_timing": run_held_bank_timing();
        "slow_stream": run_slow_stream();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (!failed)
        note($sformatf("done, %0d reports checked, %0d symbols written in place, %0d cycles waited for a settled bank, %0d cycles",
                       reports_checked, held_choices, guard_waits, cycle - test_start_cycle));
    end
    if (!failed) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // Fresh bench state for the next test of a list
  string test_list;
  bit first_test;
  int split;

  task automatic start_test(string name, bit first);
    test_name = name;
    test_start_cycle = cycle;
    cycle_limit = 1000000;
    if (first)
      return;
    plan.delete();
    symbol_active = 0;
    streaming = 0;
    pause_cell = -1;
    reports_checked = 0;
    report_starts.delete();
    report_ends.delete();
    report_contexts.delete();
    report_sets.delete();
    hold_word = -1;
    second_hold_word = -1;
    hold_left = 0;
    open_hold_word = -1;
    hold_before_next = 0;
    hold_at_error = 0;
    ready_random = 0;
    ready_period = 0;
    level_draw = 0;
    history_trace = 0;
    history_states.delete();
    traced_state = 0;
    reports_forbidden = 0;
    allow_symbol_sets = 0;
    stale_slack = 0;
    mixed_next = 0;
    forced_next = null;
    strobe_vary = 0;
    stall_cycles = 0;
    first_start_seen = 0;
    guard_wanted = 0;
    guard_symbol = 0;
    held_choices = 0;
    guard_waits = 0;
    bad_expect_done = 0;
    port_only = 0;
    standard_signs = 0;
    cached_expect = null;
    model = new();
    stimulus = new(32'h5EED_0001);
    collector_reset();
  endtask

endmodule
