// Report framing and result stream

module eia_report (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        resp_pending,
  input  logic [15:0] resp_number,
  input  logic [9:0]  resp_main,
  input  logic [31:0] resp_main_power,
  input  logic        resp_flags_valid,
  input  logic [12:0] resp_guard_bins,
  input  logic [6:0]  resp_lobe_bins,
  input  logic [9:0]  resp_split,
  input  logic [3:0]  resp_thresh,
  input  logic [7:0]  resp_groups,
  input  logic        err_valid,
  input  logic [15:0] err_count,
  input  logic [15:0] err_tag,
  input  logic [7:0]  err_groups,
  output logic        report_start,
  output logic        report_active,
  output logic        report_err_release,
  output logic        report_read,
  output logic        report_read_error,
  output logic [9:0]  report_read_index,
  input  logic        report_read_grant,
  input  logic [31:0] report_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic [15:0] stat_reports
);

  // Words in flight from issue to the queue, and the queue behind the output register
  localparam int READ_DELAY = 4;
  localparam int DEPTH      = 8;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    ERRORS,
    BINS,
    TRAILER
  } state_t;

  typedef enum logic [2:0] {
    WORD_START,
    WORD_SETUP,
    WORD_ERROR,
    WORD_BIN,
    WORD_TRAILER
  } word_t;

  state_t      state;
  logic [9:0]  word_index;

  // Report fields held from its start
  logic [15:0] number;
  logic [9:0]  main_bin;
  logic [31:0] main_power;
  logic [31:0] strong_level;
  logic        flags_valid;
  logic [12:0] guard_bins;
  logic [9:0]  lobe_limit;
  logic [9:0]  split;
  logic        errors_valid;
  logic [15:0] error_count;
  logic [15:0] error_tag;
  logic [7:0]  groups;

  // Word pipeline
  logic        issue;
  logic        issue_read;
  word_t       issue_kind;
  logic        word_valid [1:READ_DELAY];
  word_t       word_kind [1:READ_DELAY];
  logic [9:0]  word_number [1:READ_DELAY];
  logic [31:0] word_data;
  logic [9:0]  distance;
  logic        outside;
  logic        beyond_split;
  logic        above_level;
  logic        post;
  logic        pre;
  logic [10:0] pre_count;
  logic [10:0] post_count;
  logic [63:0] word;

  // Queue and output register
  logic [63:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic [2:0]  in_flight;
  logic        push;
  logic        pop;
  logic        output_load;
  logic [15:0] reports;

  // Clock enable
  logic        clock_wake;

  // Wake from a pending response until the last word has left the queue
  // The state, the word valid bits, the queue fill and the output handshake run on the free clock, because
  // they wake the unit or follow res_ready, which then stays out of the clock gate's enable.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_wake <= 1'b1;
    end else begin
      clock_wake <= 1'b0;
    end
  end

  always_comb begin
    clock_enable = clock_wake || resp_pending || state != IDLE || queue_count != 4'd0;
    for (int s = 1; s <= READ_DELAY; s++)
      clock_enable = clock_enable || word_valid[s];
  end

  assert property (@(posedge free_clk) disable iff (!rst_n) resp_pending |-> clock_enable);
  assert property (@(posedge free_clk) disable iff (!rst_n) !clock_enable |-> !push && !output_load);

  // Issue one word per cycle while the queue has room for every word in flight
  always_comb begin
    in_flight = '0;
    for (int s = 1; s <= READ_DELAY; s++)
      in_flight += 3'(word_valid[s]);
  end

  always_comb begin
    issue_kind = WORD_START;
    issue_read = 1'b0;
    case (state)
      HEADER:  issue_kind = (word_index == 10'd0) ? WORD_START : WORD_SETUP;
      ERRORS: begin
        issue_kind = WORD_ERROR;
        issue_read = errors_valid;
      end
      BINS: begin
        issue_kind = WORD_BIN;
        issue_read = 1'b1;
      end
      TRAILER: issue_kind = WORD_TRAILER;
      default: issue_kind = WORD_START;
    endcase
  end

  assign report_read = (state != IDLE) && issue_read && (4'(in_flight) + queue_count < 4'(DEPTH));
  assign report_read_error = (state == ERRORS);
  assign report_read_index = word_index;
  assign issue = (state != IDLE) && (4'(in_flight) + queue_count < 4'(DEPTH)) && (!issue_read || report_read_grant);
  // Start a report only once the last one's words have been built, because the start reloads the
  // fields that those words still read
  assign report_start = (state == IDLE) && resp_pending && in_flight == 3'd0;
  assign report_active = state != IDLE;
  assign report_err_release = issue && ((state == ERRORS && word_index == 10'(groups) - 10'd1)
                                        || (state == HEADER && word_index == 10'd1 && groups == 8'd0));

  // Step through the report
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          word_index <= '0;
          if (report_start)
            state <= HEADER;
        end
        HEADER: begin
          if (issue) begin
            word_index <= (word_index == 10'd1) ? 10'd0 : word_index + 10'd1;
            if (word_index == 10'd1)
              state <= (groups == 8'd0) ? BINS : ERRORS;
          end
        end
        ERRORS: begin
          if (issue) begin
            word_index <= (word_index == 10'(groups) - 10'd1) ? 10'd0 : word_index + 10'd1;
            if (word_index == 10'(groups) - 10'd1)
              state <= BINS;
          end
        end
        BINS: begin
          if (issue) begin
            word_index <= word_index + 10'd1;
            if (word_index == 10'd1023)
              state <= TRAILER;
          end
        end
        TRAILER: begin
          if (issue)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Hold the response and the error set that the report carries
  always_ff @(posedge clk) begin
    if (report_start) begin
      number <= resp_number;
      main_bin <= resp_main;
      main_power <= resp_main_power;
      strong_level <= resp_main_power >> resp_thresh;
      flags_valid <= resp_flags_valid;
      guard_bins <= resp_guard_bins;
      lobe_limit <= 10'(11'd1024 - 11'(resp_lobe_bins));
      split <= resp_split;
      errors_valid <= err_valid;
      error_count <= err_valid ? err_count : 16'd0;
      error_tag <= err_valid ? err_tag : 16'd0;
      groups <= err_valid ? err_groups : resp_groups;
    end
  end

  // Carry each word to the cycle its read data returns
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= READ_DELAY; s++)
        word_valid[s] <= 1'b0;
    end else begin
      word_valid[1] <= issue;
      for (int s = 2; s <= READ_DELAY; s++)
        word_valid[s] <= word_valid[s-1];
    end
  end

  // Place the bin against the guard, the lobe and the split a stage ahead of its read data
  assign distance = word_number[READ_DELAY-1] - main_bin;

  always_ff @(posedge clk) begin
    word_kind[1] <= issue_kind;
    word_number[1] <= word_index;
    for (int s = 2; s <= READ_DELAY; s++) begin
      word_kind[s] <= word_kind[s-1];
      word_number[s] <= word_number[s-1];
    end
    word_data <= report_data;
    outside <= flags_valid && 13'(distance) > guard_bins && distance < lobe_limit;
    beyond_split <= distance > split;
  end

  // Flag the bin and build the word
  assign above_level = word_data >= strong_level;
  assign post = outside && above_level && !beyond_split;
  assign pre = outside && above_level && beyond_split;

  always_comb begin
    case (word_kind[READ_DELAY])
      WORD_START:   word = {16'hE1A5, number, error_count, error_tag};
      WORD_SETUP:   word = {4'h1, flags_valid, errors_valid, main_bin, 3'd0, guard_bins, groups, 24'd0};
      WORD_ERROR:   word = {4'h2, 12'd0, word_number[READ_DELAY][7:0], 8'd0, errors_valid ? word_data : 32'd0};
      WORD_BIN:     word = {4'h3, 10'd0, pre, post, 6'd0, word_number[READ_DELAY], word_data};
      default:      word = {4'hF, 6'd0, pre_count, post_count, main_power};
    endcase
  end

  assign push = word_valid[READ_DELAY];

  always_ff @(posedge clk) begin
    if (push && word_kind[READ_DELAY] == WORD_START) begin
      pre_count <= '0;
      post_count <= '0;
    end else if (push && word_kind[READ_DELAY] == WORD_BIN) begin
      pre_count <= pre_count + 11'(pre);
      post_count <= post_count + 11'(post);
    end
  end

  // Queue the words; the output register holds its word until it is taken
  assign output_load = (!res_valid || res_ready) && queue_count != 4'd0;
  assign pop = output_load;

  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= word;
    if (output_load)
      res_data <= queue[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      res_valid <= 1'b0;
      reports <= '0;
    end else begin
      queue_count <= queue_count + 4'(push) - 4'(pop);
      if (output_load)
        res_valid <= 1'b1;
      else if (res_ready)
        res_valid <= 1'b0;
      if (res_valid && res_ready && res_data[63:60] == 4'hF)
        reports <= reports + 16'd1;
    end
  end

  assign stat_reports = reports;

endmodule
