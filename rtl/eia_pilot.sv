// Pilot unit

module eia_pilot
  import eia_tables_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clock_enable,

  // Accepted cells from the input stage
  input  logic        cell_valid,
  input  logic        cell_first,
  input  logic [12:0] cell_k,
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q,
  input  logic [7:0]  cell_index,
  input  logic [1:0]  cell_boost,
  input  logic [9:0]  cell_theta,
  input  logic [1:0]  cell_dx_shift,
  input  logic        cell_pilot,
  input  logic [12:0] app_kmax,

  // History write
  output logic        hist_write,
  output logic [11:0] hist_position,
  output logic [31:0] hist_data
);

  // Chips pn_0 to pn_255 of the frame-level PN sequence, pn_0 in the top bit, so chip l is bit ~l
  localparam logic [255:0] FRAME_PN =
    256'h4DC2AF7B_D8C3C9A1_E76C9A09_0AF1C311_4F07FCA2_808E9462_E9AD7B71_2D6F4AC8;

  // Step the carrier PRBS from all ones
  function automatic logic [10:0] carrier_advance(input int steps);
    logic [10:0] state;
    state = 11'h7FF;
    for (int n = 0; n < steps; n++) begin
      state = {state[0] ^ state[2], state[10:1]};
    end
    return state;
  endfunction

  // 8K with normal carriers starts 48 outputs into the sequence, at state 0x37F
  localparam logic [10:0] CARRIER_START_NORMAL_8K = carrier_advance(48);
  localparam logic [12:0] KMAX_NORMAL_8K = 13'd6816;

  // Multiplier 10923 / 32768 gives k / 3 exactly for every 13-bit k
  localparam logic [13:0] THIRD = 14'd10923;

  logic [3:1]  pipeline_busy;

  logic [10:0] carrier_sequence;
  logic [10:0] carrier_start;
  logic [10:0] carrier_state;
  logic        carrier_bit;
  logic [11:0] boost;

  logic               strip_valid;
  logic               strip_first;
  logic               strip_frame;
  logic [1:0]         strip_dx_shift;
  logic signed [23:0] boosted_i;
  logic signed [23:0] boosted_q;
  logic signed [15:0] strip_i;
  logic signed [15:0] strip_q;
  logic [14:0]        strip_cos;
  logic [14:0]        strip_sin;
  logic               strip_swap;
  logic               strip_negate_cos;
  logic               strip_negate_sin;
  logic [19:0]        strip_third_low;
  logic [19:0]        strip_third_high;
  logic [26:0]        strip_third;

  logic               product_write;
  logic [11:0]        product_position;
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

  logic               term_write;
  logic [11:0]        term_position;
  logic signed [16:0] term_ic;
  logic signed [16:0] term_qs;
  logic signed [16:0] term_is;
  logic signed [16:0] term_qc;
  logic [1:0]         term_carry_i;
  logic [1:0]         term_carry_q;

  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [15:0]        history_i;
  logic [15:0]        history_q;

  // Clock enable
  // A cell reaches the history write three cycles after it arrives, and the write strobe falls one cycle later.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_busy <= '1;
    end else begin
      pipeline_busy <= {pipeline_busy[2:1], cell_valid};
    end
  end

  assign clock_enable = cell_valid || (|pipeline_busy);

  assert property (@(posedge free_clk) disable iff (!rst_n) cell_valid |-> clock_enable);

  // Carrier PRBS, restarted at each symbol
  // The register steps with the strip stage, because app_kmax takes a new symbol's carrier mode one edge
  // after its first cell leaves the classification register.
  assign carrier_start = (app_kmax == KMAX_NORMAL_8K) ? CARRIER_START_NORMAL_8K : 11'h7FF;
  assign carrier_state = strip_first ? carrier_start : carrier_sequence;
  assign carrier_bit = carrier_state[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_sequence <= 11'h7FF;
    end else if (strip_valid) begin
      carrier_sequence <= {carrier_state[0] ^ carrier_state[2], carrier_state[10:1]};
    end
  end

  // Boost factor of the pilot pattern
  always_comb begin
    case (cell_boost)
      2'd0:    boost = 12'd3072;
      2'd1:    boost = 12'd2341;
      default: boost = 12'd1755;
    endcase
  end

  // Strip the boost with rounding, look up the twiddle, start the position product
  assign boosted_i = $signed(cell_i) * $signed({1'b0, boost}) + 24'sd128;
  assign boosted_q = $signed(cell_q) * $signed({1'b0, boost}) + 24'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
      strip_first <= 1'b0;
    end else begin
      strip_valid <= cell_valid;
      strip_first <= cell_valid && cell_first;
    end
  end

  // The quadrant swap waits for the term stage, so that the strip stage holds the lookup alone
  always_ff @(posedge clk) begin
    if (cell_valid) begin
      strip_frame      <= FRAME_PN[~cell_index];
      strip_dx_shift   <= cell_dx_shift;
      strip_i          <= 16'(boosted_i >>> 8);
      strip_q          <= 16'(boosted_q >>> 8);
      strip_third_low  <= cell_k * THIRD[6:0];
      strip_third_high <= cell_k * THIRD[13:7];
      strip_cos        <= quarter_cos(cell_theta[7:0]);
      strip_sin        <= quarter_sin(cell_theta[7:0]);
      strip_swap       <= cell_theta[8];
      strip_negate_cos <= cell_theta[9] ^ cell_theta[8];
      strip_negate_sin <= cell_theta[9];
    end
  end

  assign strip_third = {7'd0, strip_third_low} + {strip_third_high, 7'd0};

  // Multiply by the magnitude halves
  // The reference sign joins the quadrant signs, so that no separate negation is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
    end else begin
      product_write <= strip_valid && cell_pilot;
    end
  end

  always_ff @(posedge clk) begin
    product_position   <= 12'(strip_third >> (5'd15 + 5'(strip_dx_shift)));
    product_swap       <= strip_swap;
    product_negate_cos <= strip_negate_cos ^ strip_frame ^ carrier_bit;
    product_negate_sin <= strip_negate_sin ^ strip_frame ^ carrier_bit;
    product_i_cos[0]   <= strip_i * $signed({1'b0, strip_cos[7:0]});
    product_i_cos[1]   <= strip_i * $signed({1'b0, strip_cos[14:8]});
    product_i_sin[0]   <= strip_i * $signed({1'b0, strip_sin[7:0]});
    product_i_sin[1]   <= strip_i * $signed({1'b0, strip_sin[14:8]});
    product_q_cos[0]   <= strip_q * $signed({1'b0, strip_cos[7:0]});
    product_q_cos[1]   <= strip_q * $signed({1'b0, strip_cos[14:8]});
    product_q_sin[0]   <= strip_q * $signed({1'b0, strip_sin[7:0]});
    product_q_sin[1]   <= strip_q * $signed({1'b0, strip_sin[14:8]});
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_write <= 1'b0;
    end else begin
      term_write <= product_write;
    end
  end

  always_ff @(posedge clk) begin
    term_position <= product_position;
    term_ic       <= signed_ic[30:14];
    term_qs       <= signed_qs[30:14];
    term_is       <= signed_is[30:14];
    term_qc       <= signed_qc[30:14];
    term_carry_i  <= low_i[15:14];
    term_carry_q  <= low_q[15:14];
  end

  // Add the high parts and the carry in front of the history's data register
  assign sum_i = 18'(term_ic) + 18'(term_qs) + {16'd0, term_carry_i};
  assign sum_q = 18'(term_is) + 18'(term_qc) + {16'd0, term_carry_q};

  // Saturate into the history word
  always_comb begin
    history_i = 16'(sum_i);
    if (sum_i > 18'sd32767) begin
      history_i = 16'h7FFF;
    end
    if (sum_i < -18'sd32768) begin
      history_i = 16'h8000;
    end
    history_q = 16'(sum_q);
    if (sum_q > 18'sd32767) begin
      history_q = 16'h7FFF;
    end
    if (sum_q < -18'sd32768) begin
      history_q = 16'h8000;
    end
  end

  assign hist_write = term_write;
  assign hist_position = term_position;
  assign hist_data = {history_q, history_i};

endmodule
