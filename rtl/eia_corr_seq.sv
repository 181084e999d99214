// Correlator sequencer

module eia_corr_seq
  import eia_tables_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  output logic                clock_enable,
  input  logic                restart,
  input  logic                history_ready,
  input  logic [11:0]         app_last,
  input  logic [9:0]          app_delay_shift,

  // History broadcast read
  output logic                broadcast_read,
  output logic [11:0]         broadcast_position,
  input  logic [31:0]         broadcast_data,

  // Broadcast to the lanes, one slice per lane
  output logic [LANES-1:0]    lane_sample_valid,
  output logic [LANES-1:0]    lane_sample_first,
  output logic [LANES-1:0]    lane_sample_last,
  output logic [16*LANES-1:0] lane_sample_i,
  output logic [16*LANES-1:0] lane_sample_q,
  output logic [10*LANES-1:0] lane_pass_phase,
  output logic [5*LANES-1:0]  lane_pass_lanes,

  // Results from the lanes, one slice per lane
  input  logic [LANES-1:0]    lane_result_done,
  input  logic [32*LANES-1:0] lane_result_re,
  input  logic [32*LANES-1:0] lane_result_im,

  // Bin results to averaging
  output logic                bin_valid,
  input  logic                bin_ready,
  output logic [9:0]          bin_index,
  output logic [31:0]         bin_re,
  output logic [31:0]         bin_im,
  output logic                bin_first,
  output logic                bin_last
);

  localparam int GROUPS = (LANES + 2) / 3;
  localparam int FIRST_BAND_GROUPS = (GROUPS + 1) / 2;
  localparam int FIRST_BAND_LANES = 3 * FIRST_BAND_GROUPS;
  localparam int SECOND_BAND_LANES = LANES - FIRST_BAND_LANES;

  // Lane count limits
  // Fewer than 12 lanes miss the report rate, and the lane index port holds up to 16.
  if (LANES < 12 || LANES > 16) begin : lanes_out_of_range
    $error("eia_corr_seq: LANES must be within 12 to 16");
  end

  // Cycles to stay awake after a restart or a lane result, enough for the divider and the broadcast pipeline
  localparam logic [5:0] SETTLE = 6'd40;

  // Clock enable
  logic [5:0]  settle_count;

  // Window scale divider
  logic        scale_busy;
  logic        scale_valid;
  logic [4:0]  scale_step;
  logic [11:0] scale_divisor;
  logic [11:0] scale_remainder;
  logic [25:0] scale_quotient;
  logic [12:0] scale_trial;
  logic [26:0] window_scale;
  logic        scale_ready;

  // Pass control
  logic        running;
  logic [11:0] position;
  logic [11:0] position_next;
  logic [10:0] pass_base;
  logic [9:0]  pass_phase;
  logic [10:0] pass_remaining;
  logic [4:0]  pass_lanes;
  logic [10:0] next_base;
  logic        final_position;
  logic [26:0] scaled_sum;
  logic [26:0] scaled_carry;
  logic        issue;
  logic        response_end;

  // Result hand-off
  logic        done_seen;
  logic        hold_pending;
  logic [10:0] hold_base;
  logic [4:0]  hold_lanes;
  logic        draining;
  logic [4:0]  drain_lane;
  logic        advance;

  logic        band_valid;
  logic [9:0]  band_index;
  logic        band_second;
  logic [31:0] band_first_re;
  logic [31:0] band_first_im;
  logic [31:0] band_second_re;
  logic [31:0] band_second_im;

  // Broadcast pipeline
  logic        window_valid;
  logic        window_first;
  logic        window_last;
  logic [9:0]  window_phase;
  logic [4:0]  window_lanes;
  logic [26:0] window_scaled_sum;
  logic [26:0] window_scaled_carry;
  logic [26:0] window_sum;

  logic        index_valid;
  logic        index_first;
  logic        index_last;
  logic [9:0]  index_phase;
  logic [4:0]  index_lanes;
  logic [10:0] index_value;

  logic        fold_valid;
  logic        fold_first;
  logic        fold_last;
  logic [9:0]  fold_phase;
  logic [4:0]  fold_lanes;
  logic [9:0]  fold_index;

  logic        weight_valid;
  logic        weight_first;
  logic        weight_last;
  logic [9:0]  weight_phase;
  logic [4:0]  weight_lanes;
  logic [14:0] weight;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [9:0]         product_phase;
  logic [4:0]         product_lanes;
  logic signed [23:0] product_i_low;
  logic signed [23:0] product_i_high;
  logic signed [23:0] product_q_low;
  logic signed [23:0] product_q_high;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;

  logic        central_valid;
  logic        central_first;
  logic        central_last;
  logic [9:0]  central_phase;
  logic [4:0]  central_lanes;
  logic [15:0] central_i;
  logic [15:0] central_q;

  logic        band_sample_valid [2];
  logic        band_sample_first [2];
  logic        band_sample_last [2];
  logic [9:0]  band_sample_phase [2];
  logic [4:0]  band_sample_lanes [2];
  logic [15:0] band_sample_i [2];
  logic [15:0] band_sample_q [2];

  logic        group_valid [GROUPS];
  logic        group_first [GROUPS];
  logic        group_last [GROUPS];
  logic [9:0]  group_phase [GROUPS];
  logic [4:0]  group_lanes [GROUPS];
  logic [15:0] group_i [GROUPS];
  logic [15:0] group_q [GROUPS];

  // Wake while the history is ready, and for a while after a reset, a restart or a lane result
  // The last position changes only with a restart, so the divider finishes within the settling time.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= SETTLE;
    end else if (restart || (|lane_result_done)) begin
      settle_count <= SETTLE;
    end else if (settle_count != 6'd0) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  assign clock_enable = history_ready || restart || (|lane_result_done) || settle_count != 6'd0;

  assert property (@(posedge free_clk) disable iff (!rst_n) restart || (|lane_result_done) || running |-> clock_enable);

  // Divide 2^26 by the last position, one quotient bit a cycle
  // The divider restarts whenever the applied last position differs from the one it divided.
  assign scale_trial = {scale_remainder[11:0], scale_step == 5'd26};
  assign scale_ready = scale_valid && !scale_busy && scale_divisor == app_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_busy      <= 1'b0;
      scale_valid     <= 1'b0;
      scale_step      <= 5'd0;
      scale_divisor   <= 12'd0;
      scale_remainder <= 12'd0;
      scale_quotient  <= 26'd0;
      window_scale    <= 27'd0;
    end else if (!scale_busy && !(scale_valid && scale_divisor == app_last)) begin
      scale_busy      <= 1'b1;
      scale_valid     <= 1'b0;
      scale_step      <= 5'd26;
      scale_divisor   <= app_last;
      scale_remainder <= 12'd0;
      scale_quotient  <= 26'd0;
    end else if (scale_busy) begin
      if (scale_trial >= {1'b0, scale_divisor}) begin
        scale_remainder <= 12'(scale_trial - {1'b0, scale_divisor});
        scale_quotient  <= {scale_quotient[24:0], 1'b1};
      end else begin
        scale_remainder <= scale_trial[11:0];
        scale_quotient  <= {scale_quotient[24:0], 1'b0};
      end
      if (scale_step == 5'd0) begin
        scale_busy <= 1'b0;
        scale_valid <= 1'b1;
        if (scale_divisor == 12'd0) begin
          window_scale <= 27'd0;
        end else if (scale_trial >= {1'b0, scale_divisor}) begin
          window_scale <= {scale_quotient[25:0], 1'b1};
        end else begin
          window_scale <= {scale_quotient[25:0], 1'b0};
        end
      end else begin
        scale_step <= scale_step - 5'd1;
      end
    end
  end

  // Lanes that own a bin in this pass
  assign pass_remaining = 11'd1024 - pass_base;
  assign pass_lanes = (pass_remaining < 11'(LANES)) ? 5'(pass_remaining) : 5'(LANES);
  assign next_base = pass_base + 11'(LANES);

  // Hold the last position of a pass until the previous pass has drained
  assign issue = running && !restart && !(final_position && (hold_pending || draining));
  assign response_end = final_position && next_base >= 11'd1024;

  // Count positions, with the last-position flag registered beside the count. The flag leaves the
  // comparison out of the issue path, which fans out across the die to the history's clock gates.
  always_comb begin
    position_next = position;
    if (!restart && !running) begin
      position_next = 12'd0;
    end else if (issue && final_position) begin
      position_next = 12'd0;
    end else if (issue) begin
      position_next = position + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= 12'd0;
      final_position <= 1'b0;
    end else begin
      position       <= position_next;
      final_position <= position_next >= app_last;
    end
  end

  // Flag equals the comparison whenever a position can issue
  assert property (@(posedge clk) disable iff (!rst_n) running && !restart |-> final_position == (position >= app_last));

  // The position times the window scale follows the position as a sum and carry pair, so that the
  // window index needs no multiplier. The scale holds while a response runs, because the last
  // position changes only with a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      scaled_sum   <= 27'd0;
      scaled_carry <= 27'd0;
      pass_base    <= 11'd0;
      pass_phase   <= 10'd0;
    end else if (restart) begin
      running <= 1'b0;
    end else if (!running || (issue && response_end)) begin
      running      <= history_ready && scale_ready;
      scaled_sum   <= 27'd0;
      scaled_carry <= 27'd0;
      pass_base    <= 11'd0;
      pass_phase   <= 10'd0 - app_delay_shift;
    end else if (issue && final_position) begin
      scaled_sum   <= 27'd0;
      scaled_carry <= 27'd0;
      pass_base    <= next_base;
      pass_phase   <= pass_phase + 10'(LANES);
    end else if (issue) begin
      scaled_sum   <= scaled_sum ^ scaled_carry ^ window_scale;
      scaled_carry <= {26'((scaled_sum & scaled_carry) | (scaled_sum & window_scale) | (scaled_carry & window_scale)), 1'b0};
    end
  end

  // Pair equals the position times the scale
  assert property (@(posedge clk) disable iff (!rst_n) running |-> 27'(scaled_sum + scaled_carry) == 27'(position * window_scale));

  assign broadcast_read = issue;
  assign broadcast_position = position;

  // Position count never passes the last position
  assert property (@(posedge clk) disable iff (!rst_n) !issue || position <= app_last);

  // Window index pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last  <= 1'b0;
    end else begin
      window_valid <= issue;
      window_first <= issue && position == 12'd0;
      window_last  <= issue && final_position;
    end
  end

  always_ff @(posedge clk) begin
    window_phase        <= pass_phase;
    window_lanes        <= pass_lanes;
    window_scaled_sum   <= scaled_sum;
    window_scaled_carry <= scaled_carry;
  end

  // Window index
  assign window_sum = window_scaled_sum + window_scaled_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_first <= 1'b0;
      index_last  <= 1'b0;
    end else begin
      index_valid <= window_valid && !restart;
      index_first <= window_first;
      index_last  <= window_last;
    end
  end

  always_ff @(posedge clk) begin
    index_phase <= window_phase;
    index_lanes <= window_lanes;
    index_value <= 11'(window_sum >> 16);
  end

  // Fold the index onto the half window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_first <= 1'b0;
      fold_last  <= 1'b0;
    end else begin
      fold_valid <= index_valid && !restart;
      fold_first <= index_first;
      fold_last  <= index_last;
    end
  end

  always_ff @(posedge clk) begin
    fold_phase <= index_phase;
    fold_lanes <= index_lanes;
    if (index_value > 11'd512) begin
      fold_index <= 10'(11'd1024 - index_value);
    end else begin
      fold_index <= index_value[9:0];
    end
  end

  // Window weight, aligned with the history word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_first <= 1'b0;
      weight_last  <= 1'b0;
    end else begin
      weight_valid <= fold_valid && !restart;
      weight_first <= fold_first;
      weight_last  <= fold_last;
    end
  end

  always_ff @(posedge clk) begin
    weight_phase <= fold_phase;
    weight_lanes <= fold_lanes;
    weight       <= 15'(window_value(fold_index));
  end

  // Window multiply, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= weight_valid && !restart;
      product_first <= weight_first;
      product_last  <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    product_phase  <= weight_phase;
    product_lanes  <= weight_lanes;
    product_i_low  <= $signed(broadcast_data[15:0]) * $signed({1'b0, weight[7:0]});
    product_i_high <= $signed(broadcast_data[15:0]) * $signed({1'b0, weight[14:8]});
    product_q_low  <= $signed(broadcast_data[31:16]) * $signed({1'b0, weight[7:0]});
    product_q_high <= $signed(broadcast_data[31:16]) * $signed({1'b0, weight[14:8]});
  end

  // Window multiply, second stage with rounding
  assign scaled_i = {{8{product_i_low[23]}}, product_i_low} + {product_i_high, 8'd0} + 32'sd16384;
  assign scaled_q = {{8{product_q_low[23]}}, product_q_low} + {product_q_high, 8'd0} + 32'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      central_valid <= 1'b0;
      central_first <= 1'b0;
      central_last  <= 1'b0;
    end else begin
      central_valid <= product_valid && !restart;
      central_first <= product_first;
      central_last  <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    central_phase <= product_phase;
    central_lanes <= product_lanes;
    central_i     <= 16'(scaled_i >>> 15);
    central_q     <= 16'(scaled_q >>> 15);
  end

  // Band registers
  for (genvar b = 0; b < 2; b++) begin : band
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        band_sample_valid[b] <= 1'b0;
        band_sample_first[b] <= 1'b0;
        band_sample_last[b]  <= 1'b0;
      end else begin
        band_sample_valid[b] <= central_valid && !restart;
        band_sample_first[b] <= central_first;
        band_sample_last[b]  <= central_last;
      end
    end

    always_ff @(posedge clk) begin
      band_sample_phase[b] <= central_phase;
      band_sample_lanes[b] <= central_lanes;
      band_sample_i[b]     <= central_i;
      band_sample_q[b]     <= central_q;
    end
  end

  // Group registers, one per three lanes
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int BAND = (g < FIRST_BAND_GROUPS) ? 0 : 1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_first[g] <= 1'b0;
        group_last[g]  <= 1'b0;
      end else begin
        group_valid[g] <= band_sample_valid[BAND] && !restart;
        group_first[g] <= band_sample_first[BAND];
        group_last[g]  <= band_sample_last[BAND];
      end
    end

    always_ff @(posedge clk) begin
      group_phase[g] <= band_sample_phase[BAND];
      group_lanes[g] <= band_sample_lanes[BAND];
      group_i[g]     <= band_sample_i[BAND];
      group_q[g]     <= band_sample_q[BAND];
    end
  end

  // Lane slices
  for (genvar i = 0; i < LANES; i++) begin : lane
    assign lane_sample_valid[i]         = group_valid[i / 3];
    assign lane_sample_first[i]         = group_first[i / 3];
    assign lane_sample_last[i]          = group_last[i / 3];
    assign lane_sample_i[16*i +: 16]    = group_i[i / 3];
    assign lane_sample_q[16*i +: 16]    = group_q[i / 3];
    assign lane_pass_phase[10*i +: 10]  = group_phase[i / 3];
    assign lane_pass_lanes[5*i +: 5]    = group_lanes[i / 3];
  end

  // Pass results waiting in the lane hold registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen    <= 1'b0;
      hold_pending <= 1'b0;
      hold_base    <= 11'd0;
      hold_lanes   <= 5'd0;
    end else begin
      done_seen <= |lane_result_done;
      if (restart) begin
        hold_pending <= 1'b0;
      end else if (issue && final_position) begin
        hold_pending <= 1'b1;
        hold_base    <= pass_base;
        hold_lanes   <= pass_lanes;
      end else if (done_seen) begin
        hold_pending <= 1'b0;
      end
    end
  end

  // Drain one lane a cycle while the output can move
  assign advance = !bin_valid || bin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      drain_lane <= 5'd0;
    end else if (restart) begin
      draining <= 1'b0;
    end else if (hold_pending && done_seen) begin
      draining   <= 1'b1;
      drain_lane <= 5'd0;
    end else if (draining && advance) begin
      if (drain_lane == hold_lanes - 5'd1) begin
        draining <= 1'b0;
      end
      drain_lane <= drain_lane + 5'd1;
    end
  end

  // Band selection of the drained lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else if (restart) begin
      band_valid <= 1'b0;
    end else if (advance) begin
      band_valid <= draining;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      band_index  <= 10'(hold_base + 11'(drain_lane));
      band_second <= drain_lane >= 5'(FIRST_BAND_LANES);
      for (int i = 0; i < FIRST_BAND_LANES; i++) begin
        if (drain_lane == 5'(i)) begin
          band_first_re <= lane_result_re[32*i +: 32];
          band_first_im <= lane_result_im[32*i +: 32];
        end
      end
      for (int i = 0; i < SECOND_BAND_LANES; i++) begin
        if (drain_lane == 5'(FIRST_BAND_LANES + i)) begin
          band_second_re <= lane_result_re[32*(FIRST_BAND_LANES + i) +: 32];
          band_second_im <= lane_result_im[32*(FIRST_BAND_LANES + i) +: 32];
        end
      end
    end
  end

  // Bin output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (restart) begin
      bin_valid <= 1'b0;
    end else if (advance) begin
      bin_valid <= band_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      bin_index <= band_index;
      bin_first <= band_index == 10'd0;
      bin_last  <= band_index == 10'd1023;
      if (band_second) begin
        bin_re <= band_second_re;
        bin_im <= band_second_im;
      end else begin
        bin_re <= band_first_re;
        bin_im <= band_first_im;
      end
    end
  end

endmodule
