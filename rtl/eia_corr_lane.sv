// Delay-bin correlator lane

module eia_corr_lane
  import eia_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  lane_index,

  // Broadcast sample from the sequencer
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [9:0]  pass_phase,
  input  logic [4:0]  pass_lanes,

  // Result of the last pass
  output logic        result_done,
  output logic [31:0] result_re,
  output logic [31:0] result_im
);

  logic        lane_clk;
  logic        lane_enable;
  logic        take;
  logic [9:0]  step_in;

  logic        phase_valid;
  logic        phase_first;
  logic        phase_last;
  logic [15:0] phase_i;
  logic [15:0] phase_q;
  logic [9:0]  phase;
  logic [9:0]  phase_next;
  logic [9:0]  phase_step;

  logic        table_valid;
  logic        table_first;
  logic        table_last;
  logic [15:0] table_i;
  logic [15:0] table_q;
  logic [14:0] table_cos;
  logic [14:0] table_sin;
  logic        table_swap;
  logic        table_negate_cos;
  logic        table_negate_sin;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_swap;
  logic               product_negate_cos;
  logic               product_negate_sin;
  logic signed [23:0] product_i_cos [2];
  logic signed [23:0] product_i_sin [2];
  logic signed [23:0] product_q_cos [2];
  logic signed [23:0] product_q_sin [2];

  logic signed [30:0] whole_i_cos;
  logic signed [30:0] whole_i_sin;
  logic signed [30:0] whole_q_cos;
  logic signed [30:0] whole_q_sin;

  logic signed [30:0] signed_ic;
  logic signed [30:0] signed_qs;
  logic signed [30:0] signed_is;
  logic signed [30:0] signed_qc;
  logic [15:0]        low_i;
  logic [15:0]        low_q;

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [16:0] term_ic;
  logic signed [16:0] term_qs;
  logic signed [16:0] term_is;
  logic signed [16:0] term_qc;
  logic [1:0]         term_carry_i;
  logic [1:0]         term_carry_q;

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  logic [27:0] addend_re;
  logic [27:0] addend_im;
  logic [27:0] sum_word_re;
  logic [27:0] sum_word_im;
  logic [27:0] carry_word_re;
  logic [27:0] carry_word_im;
  logic        accumulate_last;
  logic [27:0] result_word_re;
  logic [27:0] result_word_im;

  // Select the lanes that own a bin in this pass
  assign take = sample_valid && (lane_index < pass_lanes);
  assign step_in = pass_phase + {5'd0, lane_index};

  // Gate the lane clock while no sample is in flight
  assign lane_enable = take || phase_valid || table_valid || product_valid || term_valid || sum_valid
                       || accumulate_last || result_done;

  eia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Phase accumulator
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_first <= 1'b0;
      phase_last  <= 1'b0;
    end else begin
      phase_valid <= take;
      phase_first <= take && sample_first;
      phase_last  <= take && sample_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take) begin
      phase_i <= sample_i;
      phase_q <= sample_q;
      if (sample_first) begin
        phase      <= 10'd0;
        phase_next <= step_in;
        phase_step <= step_in;
      end else begin
        phase      <= phase_next;
        phase_next <= phase_next + phase_step;
      end
    end
  end

  // Look up the quarter-wave magnitudes
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_last  <= 1'b0;
    end else begin
      table_valid <= phase_valid;
      table_first <= phase_first;
      table_last  <= phase_last;
    end
  end

  // The quadrant swap waits for the term stage, so that the table stage holds the lookup alone
  always_ff @(posedge lane_clk) begin
    table_i          <= phase_i;
    table_q          <= phase_q;
    table_cos        <= quarter_cos(phase[7:0]);
    table_sin        <= quarter_sin(phase[7:0]);
    table_swap       <= phase[8];
    table_negate_cos <= phase[9] ^ phase[8];
    table_negate_sin <= phase[9];
  end

  // Multiply by the magnitude halves
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= table_valid;
      product_first <= table_first;
      product_last  <= table_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_swap       <= table_swap;
    product_negate_cos <= table_negate_cos;
    product_negate_sin <= table_negate_sin;
    product_i_cos[0] <= $signed(table_i) * $signed({1'b0, table_cos[7:0]});
    product_i_cos[1] <= $signed(table_i) * $signed({1'b0, table_cos[14:8]});
    product_i_sin[0] <= $signed(table_i) * $signed({1'b0, table_sin[7:0]});
    product_i_sin[1] <= $signed(table_i) * $signed({1'b0, table_sin[14:8]});
    product_q_cos[0] <= $signed(table_q) * $signed({1'b0, table_cos[7:0]});
    product_q_cos[1] <= $signed(table_q) * $signed({1'b0, table_cos[14:8]});
    product_q_sin[0] <= $signed(table_q) * $signed({1'b0, table_sin[7:0]});
    product_q_sin[1] <= $signed(table_q) * $signed({1'b0, table_sin[14:8]});
  end

  // Assemble the products, then swap and invert them by quadrant
  // A negated term is inverted, and its +1 joins the rounding constant.
  assign whole_i_cos = 31'(product_i_cos[0]) + (31'(product_i_cos[1]) <<< 8);
  assign whole_i_sin = 31'(product_i_sin[0]) + (31'(product_i_sin[1]) <<< 8);
  assign whole_q_cos = 31'(product_q_cos[0]) + (31'(product_q_cos[1]) <<< 8);
  assign whole_q_sin = 31'(product_q_sin[0]) + (31'(product_q_sin[1]) <<< 8);

  assign signed_ic = (product_swap ? whole_i_sin : whole_i_cos) ^ {31{product_negate_cos}};
  assign signed_qs = (product_swap ? whole_q_cos : whole_q_sin) ^ {31{!product_negate_sin}};
  assign signed_is = (product_swap ? whole_i_cos : whole_i_sin) ^ {31{product_negate_sin}};
  assign signed_qc = (product_swap ? whole_q_sin : whole_q_cos) ^ {31{product_negate_cos}};

  // Add the low 14 bits of each pair with round14 here, and keep only their carry
  assign low_i = {2'd0, signed_ic[13:0]} + {2'd0, signed_qs[13:0]} + 16'd8192
                 + {15'd0, product_negate_cos} + {15'd0, !product_negate_sin};
  assign low_q = {2'd0, signed_is[13:0]} + {2'd0, signed_qc[13:0]} + 16'd8192
                 + {15'd0, product_negate_sin} + {15'd0, product_negate_cos};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_first <= product_first;
      term_last  <= product_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    term_ic      <= signed_ic[30:14];
    term_qs      <= signed_qs[30:14];
    term_is      <= signed_is[30:14];
    term_qc      <= signed_qc[30:14];
    term_carry_i <= low_i[15:14];
    term_carry_q <= low_q[15:14];
  end

  // Add the high parts and the carry
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= term_valid;
      sum_first <= term_first;
      sum_last  <= term_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_i <= 18'(term_ic) + 18'(term_qs) + {16'd0, term_carry_i};
    sum_q <= 18'(term_is) + 18'(term_qc) + {16'd0, term_carry_q};
  end

  // Accumulate in one cycle, as a sum and carry pair
  // The sums stay within 28 bits, so the pair is kept modulo 2^28 and the carry out of bit 27 is dropped.
  assign addend_re = 28'(sum_i);
  assign addend_im = 28'(sum_q);

  always_ff @(posedge lane_clk) begin
    if (sum_valid && sum_first) begin
      sum_word_re   <= addend_re;
      sum_word_im   <= addend_im;
      carry_word_re <= 28'd0;
      carry_word_im <= 28'd0;
    end else if (sum_valid) begin
      sum_word_re   <= sum_word_re ^ carry_word_re ^ addend_re;
      sum_word_im   <= sum_word_im ^ carry_word_im ^ addend_im;
      carry_word_re <= {27'((sum_word_re & carry_word_re) | (sum_word_re & addend_re) | (carry_word_re & addend_re)), 1'b0};
      carry_word_im <= {27'((sum_word_im & carry_word_im) | (sum_word_im & addend_im) | (carry_word_im & addend_im)), 1'b0};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= sum_valid && sum_last;
    end
  end

  // Resolve the pair after the last sample
  always_ff @(posedge lane_clk) begin
    if (accumulate_last) begin
      result_word_re <= sum_word_re + carry_word_re;
      result_word_im <= sum_word_im + carry_word_im;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= accumulate_last;
    end
  end

  assign result_re = {{4{result_word_re[27]}}, result_word_re};
  assign result_im = {{4{result_word_im[27]}}, result_word_im};

endmodule
