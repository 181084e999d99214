// Bin power and error power averages

module eia_avg (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        restart,
  input  logic [2:0]  app_alpha_b,
  input  logic [2:0]  app_alpha_e,
  input  logic [9:0]  app_split,
  input  logic [3:0]  app_thresh,
  input  logic [7:0]  app_groups,
  input  logic [12:0] app_guard_bins,
  input  logic        app_flags_valid,
  input  logic [11:0] app_last,

  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [9:0]  bin_index,
  input  logic [31:0] bin_re,
  input  logic [31:0] bin_im,
  input  logic        bin_first,
  input  logic        bin_last,

  input  logic        group_valid,
  input  logic [7:0]  group_index,
  input  logic [31:0] group_sum,
  input  logic        group_last,
  input  logic [15:0] group_count,
  input  logic [15:0] group_tag,
  input  logic        group_load,
  input  logic        group_abort,

  output logic        resp_pending,
  output logic [15:0] resp_number,
  output logic [9:0]  resp_main,
  output logic [31:0] resp_main_power,
  output logic        resp_flags_valid,
  output logic [12:0] resp_guard_bins,
  output logic [6:0]  resp_lobe_bins,
  output logic [9:0]  resp_split,
  output logic [3:0]  resp_thresh,
  output logic [7:0]  resp_groups,
  output logic        err_valid,
  output logic [15:0] err_count,
  output logic [15:0] err_tag,
  output logic [7:0]  err_groups,
  input  logic        report_start,
  input  logic        report_active,
  input  logic        report_err_release,
  input  logic        report_read,
  input  logic        report_read_error,
  input  logic [9:0]  report_read_index,
  output logic        report_read_grant,
  output logic [31:0] report_data,

  output logic [15:0] stat_responses
);

  // Bin pipeline stages after acceptance: read of the old average, power ready, write
  localparam int BIN_READ   = 5;
  localparam int BIN_POWER  = 8;
  localparam int BIN_WRITE  = 12;

  // Group pipeline stages after arrival: read of the old average, write
  localparam int GROUP_READ  = 1;
  localparam int GROUP_WRITE = 8;

  // Clock enable
  logic        event_seen;
  logic [3:0]  settle_count;

  // Memory ports
  logic        chan_select0_n [2];
  logic [8:0]  chan_address0;
  logic [31:0] chan_data0;
  logic        chan_select1_n [2];
  logic [8:0]  chan_address1 [2];
  logic [31:0] chan_dout1 [2];
  logic [31:0] chan_capture [2];
  logic        err_select0_n [2];
  logic [7:0]  err_address0;
  logic [31:0] err_data0;
  logic        err_select1_n [2];
  logic [7:0]  err_address1 [2];
  logic [31:0] err_dout1 [2];
  logic [31:0] err_capture [2];

  // Bin pipeline
  logic        bin_accept;
  logic        bin_take;
  logic        bin_stage_valid [1:BIN_WRITE-1];
  logic [9:0]  bin_stage_index [1:BIN_WRITE-1];
  logic        bin_stage_first [1:BIN_WRITE-1];
  logic        bin_stage_last [1:BIN_WRITE-1];
  logic        accepting;
  logic [10:0] bins_released;
  logic        response_load;
  logic        load_next_response;
  logic [2:0]  response_alpha;
  logic signed [31:0] bin_re_held;
  logic signed [31:0] bin_im_held;

  // Shared squarer
  logic signed [31:0] square_input;
  logic [27:0] square_magnitude;
  logic [34:0] square_part [4];
  logic [41:0] square_low_pair;
  logic [41:0] square_high_pair;
  logic [55:0] square;
  logic [55:0] square_first;
  logic [56:0] power_sum;
  logic [31:0] power;

  // Bin blend
  logic [31:0] bin_old;
  logic [31:0] bin_power_held;
  logic signed [32:0] bin_difference;
  logic signed [32:0] bin_step;
  logic [31:0] bin_old_step;
  logic [31:0] bin_power_step;
  logic [31:0] bin_new;
  logic [31:0] best_power;
  logic [9:0]  best_index;
  logic        response_done;
  logic        response_waiting;
  logic        lock_pending;
  logic [15:0] responses;

  // Group pipeline
  logic        group_stage_valid [1:GROUP_WRITE-1];
  logic [7:0]  group_stage_index [1:GROUP_WRITE-1];
  logic        group_stage_load [1:GROUP_WRITE-1];
  logic [31:0] group_stage_sum [1:GROUP_WRITE-1];
  logic        group_stage_last [1:2];
  logic        group_stage_abort [1:2];
  logic [15:0] symbol_count;
  logic [15:0] symbol_tag;
  logic [7:0]  symbol_groups;
  logic [2:0]  symbol_alpha;
  logic [31:0] group_old;
  logic [31:0] group_old_step;
  logic signed [32:0] group_difference;
  logic signed [32:0] group_step;
  logic [31:0] group_new;

  // Error banks
  logic        latest_valid;
  logic        latest_bank;
  logic        source_bank;
  logic        target_bank;
  logic        in_place;
  logic        held_valid;
  logic        held_bank;
  logic        completing;
  logic        aborting;
  logic        latest_valid_now;
  logic        latest_bank_now;
  logic        keep_bank;
  logic        hold_now;
  logic        hold_bank_now;
  logic [15:0] bank_count [2];
  logic [15:0] bank_tag [2];
  logic [7:0]  bank_groups [2];

  // Report reads
  logic        report_bin_read;
  logic        report_error_read;
  logic        report_bank;
  logic        average_bin_read;
  logic        average_bin_bank;
  logic        average_error_read;
  logic        average_error_bank;
  logic        read_error_pipe [1:3];
  logic [7:0]  expected_index;
  logic        pipeline_busy;
  logic        read_bank_pipe [1:3];

  // Wake for an input's trip through the bin pipeline, the longest one, and the memory write after it
  // A waiting response and a report in progress stand for the report's start, release and reads, which
  // are too late in the cycle to reach the gate copies across the unit.
  assign event_seen = restart || bin_valid || group_valid || group_abort || resp_pending || report_active;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'(BIN_WRITE + 1);
    end else if (event_seen) begin
      settle_count <= 4'(BIN_WRITE + 1);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign clock_enable = event_seen || settle_count != 4'd0;

  assert property (@(posedge free_clk) disable iff (!rst_n) event_seen |-> clock_enable);
  assert property (@(posedge free_clk) disable iff (!rst_n) report_start || report_err_release || report_read |-> clock_enable);

  // Memories on the free clock, balanced with the flops
  for (genvar i = 0; i < 2; i++) begin : chan
    eia_sram_512x32 u_sram (
      .clk0   (free_clk),
      .csb0   (chan_select0_n[i]),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (chan_address0),
      .din0   (chan_data0),
      .dout0  (),
      .clk1   (free_clk),
      .csb1   (chan_select1_n[i]),
      .addr1  (chan_address1[i]),
      .dout1  (chan_dout1[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : err
    eia_sram_256x32 u_sram (
      .clk0   (free_clk),
      .csb0   (err_select0_n[i]),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (err_address0),
      .din0   (err_data0),
      .dout0  (),
      .clk1   (free_clk),
      .csb1   (err_select1_n[i]),
      .addr1  (err_address1[i]),
      .dout1  (err_dout1[i])
    );
  end

  // Capture read data beside each macro
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      chan_capture[i] <= chan_dout1[i];
      err_capture[i] <= err_dout1[i];
    end
  end

  // Accept a bin at most every other cycle, and only once the report has read its old average
  // Bins of a dropped response are taken and discarded until the next bin 0.
  assign bin_ready = !bin_stage_valid[1] && ({1'b0, bin_index} < bins_released || (!accepting && !bin_first));
  assign bin_accept = bin_valid && bin_ready;
  assign bin_take = bin_accept && (accepting || bin_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      load_next_response <= 1'b1;
      for (int s = 1; s < BIN_WRITE; s++)
        bin_stage_valid[s] <= 1'b0;
    end else begin
      if (restart)
        accepting <= 1'b0;
      else if (bin_take)
        accepting <= !bin_last;
      if (restart)
        load_next_response <= 1'b1;
      else if (response_done)
        load_next_response <= 1'b0;
      bin_stage_valid[1] <= bin_take && !restart;
      for (int s = 2; s < BIN_WRITE; s++)
        bin_stage_valid[s] <= bin_stage_valid[s-1] && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_take) begin
      bin_re_held <= bin_re;
      bin_im_held <= bin_im;
    end
    if (bin_take && bin_first) begin
      response_load <= load_next_response;
      response_alpha <= app_alpha_b;
    end
    bin_stage_index[1] <= bin_index;
    bin_stage_first[1] <= bin_first;
    bin_stage_last[1] <= bin_last;
    for (int s = 2; s < BIN_WRITE; s++) begin
      bin_stage_index[s] <= bin_stage_index[s-1];
      bin_stage_first[s] <= bin_stage_first[s-1];
      bin_stage_last[s] <= bin_stage_last[s-1];
    end
  end

  // Square I in the first cycle after acceptance and Q in the second
  assign square_input = bin_stage_valid[1] ? bin_re_held : bin_im_held;

  always_ff @(posedge clk) begin
    square_magnitude <= 28'(square_input[31] ? -square_input : square_input);
    for (int p = 0; p < 4; p++)
      square_part[p] <= square_magnitude * square_magnitude[7*p +: 7];
    square_low_pair <= 42'(square_part[0]) + (42'(square_part[1]) << 7);
    square_high_pair <= 42'(square_part[2]) + (42'(square_part[3]) << 7);
    square <= 56'(square_low_pair) + (56'(square_high_pair) << 14);
    if (bin_stage_valid[BIN_POWER-3])
      square_first <= square;
    power_sum <= 57'(square_first) + 57'(square);
    power <= (power_sum >> 22) > 57'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(power_sum >> 22);
  end

  // Blend the bin average
  always_ff @(posedge clk) begin
    bin_old <= chan_capture[bin_stage_index[BIN_POWER][0]];
    bin_power_held <= power;
    bin_difference <= signed'({1'b0, power}) - signed'({1'b0, chan_capture[bin_stage_index[BIN_POWER][0]]});
    bin_step <= bin_difference >>> response_alpha;
    bin_old_step <= bin_old;
    bin_power_step <= bin_power_held;
    bin_new <= response_load ? bin_power_step : 32'(signed'({1'b0, bin_old_step}) + bin_step);
  end

  // Track the main path, the lowest bin of the largest average
  always_ff @(posedge clk) begin
    if (bin_stage_valid[BIN_WRITE-1] && (bin_stage_first[BIN_WRITE-1] || bin_new > best_power)) begin
      best_power <= bin_new;
      best_index <= bin_stage_index[BIN_WRITE-1];
    end
  end

  // Write the bin and close the response after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_select0_n[0] <= 1'b1;
      chan_select0_n[1] <= 1'b1;
      response_done <= 1'b0;
    end else begin
      chan_select0_n[0] <= !(bin_stage_valid[BIN_WRITE-1] && !bin_stage_index[BIN_WRITE-1][0]);
      chan_select0_n[1] <= !(bin_stage_valid[BIN_WRITE-1] && bin_stage_index[BIN_WRITE-1][0]);
      response_done <= bin_stage_valid[BIN_WRITE-1] && bin_stage_last[BIN_WRITE-1] && !restart;
    end
  end

  always_ff @(posedge clk) begin
    chan_address0 <= bin_stage_index[BIN_WRITE-1][9:1];
    chan_data0 <= bin_new;
  end

  // Hand the finished response to the report
  // The next response is held from its last bin's acceptance, so that none of its bins
  // overtakes the report; a restart before the response is done lifts the hold again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_waiting <= 1'b0;
      lock_pending <= 1'b0;
      responses <= '0;
      bins_released <= 11'd1024;
    end else begin
      if (response_done) begin
        response_waiting <= 1'b1;
        responses <= responses + 16'd1;
      end else if (report_start) begin
        response_waiting <= 1'b0;
      end
      if (restart && lock_pending)
        bins_released <= 11'd1024;
      else if (bin_take && bin_last && !restart)
        bins_released <= '0;
      else if (report_bin_read && report_read_grant)
        bins_released <= bins_released + 11'd1;
      if (restart || response_done)
        lock_pending <= 1'b0;
      else if (bin_take && bin_last)
        lock_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (response_done) begin
      resp_number <= responses + 16'd1;
      resp_main <= best_index;
      resp_main_power <= best_power;
      resp_flags_valid <= app_flags_valid;
      resp_guard_bins <= app_guard_bins;
      resp_lobe_bins <= eia_tables_pkg::lobe_bins(app_last);
      resp_split <= app_split;
      resp_thresh <= app_thresh;
      resp_groups <= app_groups;
    end
  end

  assign stat_responses = responses;

  // Group sums: pick the banks at group 0 of each symbol
  // The target is never the bank that a report holds. A report that holds the older bank therefore
  // forces an in-place update of the latest set. If that symbol is dropped, the older set, which
  // nothing has written since, becomes the latest again.
  assign completing = group_stage_valid[2] && group_stage_last[2];
  assign aborting = group_stage_abort[2];
  assign latest_valid_now = latest_valid || completing;
  assign latest_bank_now = completing ? target_bank : (aborting && in_place) ? !latest_bank : latest_bank;
  assign hold_now = held_valid || (report_start && latest_valid);
  assign hold_bank_now = held_valid ? held_bank : latest_bank;
  assign keep_bank = hold_now && hold_bank_now != latest_bank_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < GROUP_WRITE; s++)
        group_stage_valid[s] <= 1'b0;
      group_stage_abort[1] <= 1'b0;
      group_stage_abort[2] <= 1'b0;
    end else begin
      group_stage_valid[1] <= group_valid;
      for (int s = 2; s < GROUP_WRITE; s++)
        group_stage_valid[s] <= group_stage_valid[s-1];
      group_stage_abort[1] <= group_abort;
      group_stage_abort[2] <= group_stage_abort[1];
    end
  end

  always_ff @(posedge clk) begin
    group_stage_index[1] <= group_index;
    group_stage_load[1] <= group_load;
    group_stage_sum[1] <= group_sum;
    group_stage_last[1] <= group_last;
    for (int s = 2; s < GROUP_WRITE; s++) begin
      group_stage_index[s] <= group_stage_index[s-1];
      group_stage_load[s] <= group_stage_load[s-1];
      group_stage_sum[s] <= group_stage_sum[s-1];
    end
    group_stage_last[2] <= group_stage_last[1];
    if (group_valid && group_index == 8'd0) begin
      symbol_alpha <= app_alpha_e;
      symbol_count <= group_count;
      symbol_tag <= group_tag;
    end
    if (group_valid && group_last)
      symbol_groups <= group_index + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= 1'b0;
      latest_bank <= 1'b0;
      source_bank <= 1'b0;
      target_bank <= 1'b1;
      in_place <= 1'b0;
      held_valid <= 1'b0;
      held_bank <= 1'b0;
    end else begin
      latest_valid <= latest_valid_now;
      latest_bank <= latest_bank_now;
      if (completing || aborting)
        in_place <= 1'b0;
      if (group_stage_valid[1] && group_stage_index[1] == 8'd0) begin
        source_bank <= latest_bank_now;
        target_bank <= keep_bank ? latest_bank_now : !latest_bank_now;
        in_place <= keep_bank && latest_valid_now;
      end
      if (report_start) begin
        held_valid <= latest_valid;
        held_bank <= latest_bank;
      end else if (report_err_release) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completing) begin
      bank_count[target_bank] <= symbol_count;
      bank_tag[target_bank] <= symbol_tag;
      bank_groups[target_bank] <= symbol_groups;
    end
  end

  assign err_valid = latest_valid;
  assign err_count = bank_count[latest_bank];
  assign err_tag = bank_tag[latest_bank];
  assign err_groups = bank_groups[latest_bank];

  // The report waits while the latest set is rewritten in place
  assign resp_pending = response_waiting && !in_place;

  // Blend the group average
  always_ff @(posedge clk) begin
    group_old <= err_capture[source_bank];
    group_difference <= signed'({1'b0, group_stage_sum[GROUP_READ+3]}) - signed'({1'b0, err_capture[source_bank]});
    group_step <= group_difference >>> symbol_alpha;
    group_old_step <= group_old;
    group_new <= group_stage_load[GROUP_WRITE-2] ? group_stage_sum[GROUP_WRITE-2]
                                                 : 32'(signed'({1'b0, group_old_step}) + group_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_select0_n[0] <= 1'b1;
      err_select0_n[1] <= 1'b1;
    end else begin
      err_select0_n[0] <= !(group_stage_valid[GROUP_WRITE-1] && !target_bank);
      err_select0_n[1] <= !(group_stage_valid[GROUP_WRITE-1] && target_bank);
    end
  end

  always_ff @(posedge clk) begin
    err_address0 <= group_stage_index[GROUP_WRITE-1];
    err_data0 <= group_new;
  end

  // Read ports: the averages have priority, and the report waits for a free cycle
  assign average_bin_read = bin_stage_valid[BIN_READ];
  assign average_bin_bank = bin_stage_index[BIN_READ][0];
  assign average_error_read = group_stage_valid[GROUP_READ] && !group_stage_load[GROUP_READ];
  assign average_error_bank = (group_stage_index[GROUP_READ] == 8'd0) ? latest_bank_now : source_bank;
  assign report_bank = report_read_error ? held_bank : report_read_index[0];
  assign report_bin_read = report_read && !report_read_error;
  assign report_error_read = report_read && report_read_error;
  assign report_read_grant = report_error_read ? !(average_error_read && average_error_bank == report_bank)
                                               : !(average_bin_read && average_bin_bank == report_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        chan_select1_n[i] <= 1'b1;
        err_select1_n[i] <= 1'b1;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        chan_select1_n[i] <= !((average_bin_read && int'(average_bin_bank) == i)
                               || (report_bin_read && report_read_grant && int'(report_bank) == i));
        err_select1_n[i] <= !((average_error_read && int'(average_error_bank) == i)
                              || (report_error_read && report_read_grant && int'(report_bank) == i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (average_bin_read && int'(average_bin_bank) == i)
        chan_address1[i] <= bin_stage_index[BIN_READ][9:1];
      else
        chan_address1[i] <= report_read_index[9:1];
      if (average_error_read && int'(average_error_bank) == i)
        err_address1[i] <= group_stage_index[GROUP_READ];
      else
        err_address1[i] <= report_read_index[7:0];
    end
  end

  // Return the report's read data three cycles after the grant
  always_ff @(posedge clk) begin
    read_error_pipe[1] <= report_read_error;
    read_bank_pipe[1] <= report_bank;
    for (int s = 2; s <= 3; s++) begin
      read_error_pipe[s] <= read_error_pipe[s-1];
      read_bank_pipe[s] <= read_bank_pipe[s-1];
    end
  end

  assign report_data = read_error_pipe[3] ? err_capture[read_bank_pipe[3]] : chan_capture[read_bank_pipe[3]];

  // Error set checks
  // A set's groups arrive in order from 0, and its first group finds the pipeline empty, so the banks,
  // count and shift picked at group 0 hold for every write of the set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      expected_index <= 8'd0;
    else if (group_valid)
      expected_index <= group_last ? 8'd0 : group_index + 8'd1;
    else if (group_abort)
      expected_index <= 8'd0;
  end

  always_comb begin
    pipeline_busy = group_stage_abort[1] || group_stage_abort[2];
    for (int s = 1; s < GROUP_WRITE; s++)
      pipeline_busy = pipeline_busy || group_stage_valid[s];
  end

  property groups_in_order;
    @(posedge clk) disable iff (!rst_n)
    group_valid |-> group_index == expected_index;
  endproperty

  property set_starts_alone;
    @(posedge clk) disable iff (!rst_n)
    group_valid && group_index == 8'd0 |-> !pipeline_busy;
  endproperty

  // Mark the writes in flight as the last groups of a complete set, and a report that took that set
  // before they landed. The report reads those groups later, so they may still land in its bank.
  logic        set_opening;
  logic        set_finished;
  logic        held_finishing;
  logic [7:0]  error_words_read;

  assign set_opening = group_valid && group_index == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_finished <= 1'b0;
      held_finishing <= 1'b0;
    end else begin
      if (completing)
        set_finished <= 1'b1;
      else if (set_opening)
        set_finished <= 1'b0;
      if (set_opening)
        held_finishing <= 1'b0;
      else if (report_start)
        held_finishing <= set_finished;
    end
  end

  // Count the error words that the report has read from its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_words_read <= 8'd0;
    else if (report_start)
      error_words_read <= 8'd0;
    else if (report_error_read && report_read_grant)
      error_words_read <= error_words_read + 8'd1;
  end

  // A write into the held bank must belong to the set that the report carries and reach the macro
  // before the report's read of that word, which the count gives while the reads come in order
  property held_bank_kept;
    @(posedge clk) disable iff (!rst_n)
    held_valid && !err_select0_n[held_bank] |-> held_finishing && err_address0 >= error_words_read;
  endproperty

  property error_reads_in_order;
    @(posedge clk) disable iff (!rst_n)
    report_error_read && report_read_grant |-> report_read_index[7:0] == error_words_read;
  endproperty

  property known_error_write;
    @(posedge clk) disable iff (!rst_n)
    !err_select0_n[0] || !err_select0_n[1] |-> !$isunknown({err_address0, err_data0});
  endproperty

  assert property (groups_in_order);
  assert property (set_starts_alone);
  assert property (held_bank_kept);
  assert property (error_reads_in_order);
  assert property (known_error_write);

endmodule
