// Data cell reconstruction and error power

module eia_recon
  import eia_tables_pkg::*;
(
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  output logic         clock_enable,

  input  logic [1:0]   app_qam,
  input  logic [4:0]   app_dx,
  input  logic [3:0]   app_frac_step,
  input  logic [7:0]   app_h0,
  input  logic [7:0]   app_groups,

  input  logic         data_valid,
  input  logic [12:0]  data_k,
  input  logic [11:0]  data_i,
  input  logic [11:0]  data_q,

  input  logic         sym_start,
  input  logic [15:0]  sym_count,
  input  logic [15:0]  sym_tag,
  input  logic         sym_err_on,
  input  logic         sym_err_load,
  input  logic         sym_end,
  input  logic         sym_end_cut,
  input  logic         sym_skip,

  output logic         recon_read,
  output logic [11:0]  recon_center,
  input  logic [255:0] recon_taps,

  output logic         group_valid,
  output logic [7:0]   group_index,
  output logic [31:0]  group_sum,
  output logic         group_last,
  output logic [15:0]  group_count,
  output logic [15:0]  group_tag,
  output logic         group_load,
  output logic         group_abort
);

  // A cell in cycle 0 with data_valid is in the group sum register after edge 22
  // The input stage adds 2 cycles before data_valid, which uses all of the specification's 24.
  localparam int LATENCY = 22;
  localparam int TAPS    = 8;

  // Clock enable
  logic               event_seen;
  logic [4:0]         settle_count;

  // Stage valid bits and carried fields
  logic               valid [1:LATENCY-1];
  logic [7:0]         group_pipe [1:LATENCY-1];
  logic signed [11:0] y_i_pipe [1:18];
  logic signed [11:0] y_q_pipe [1:18];
  logic [1:0]         qam_pipe [1:15];
  logic [4:0]         kernel_row_pipe [3:5];
  logic [9:0]         theta_pipe [2:8];
  logic               start_pipe [1:LATENCY-1];
  logic               end_pipe [1:LATENCY-1];
  logic               cut_pipe [1:LATENCY-1];
  logic               skip_pipe [1:LATENCY-1];

  // Stage 1
  logic [1:0]         dx_shift;
  logic [12:0]        shifted_k;
  logic [12:0]        position_scaled;
  logic [15:0]        scaled_fivefold;
  logic [2:0]         carrier_low;
  logic [9:0]         cell_k;
  logic [3:0]         cell_frac_step;
  logic [7:0]         cell_h0;

  // Stage 2 and 3
  logic [24:0]        position_product;
  logic [1:0]         scaled_low;
  logic [4:0]         fraction_step;
  logic [1:0]         position_remainder;

  // Stage 6 to 9 interpolation
  logic signed [15:0] tap_i [TAPS];
  logic signed [15:0] tap_q [TAPS];
  logic signed [31:0] tap_product_i [TAPS];
  logic signed [31:0] tap_product_q [TAPS];
  logic signed [30:0] sum_positive_i;
  logic signed [30:0] sum_positive_q;
  logic signed [28:0] sum_negative_i;
  logic signed [28:0] sum_negative_q;
  logic signed [31:0] interp_i_sum;
  logic signed [31:0] interp_q_sum;
  logic signed [15:0] rotate_cos;
  logic signed [15:0] rotate_sin;

  // Stage 10 and 11 re-rotation
  logic signed [15:0] channel_i_interp;
  logic signed [15:0] channel_q_interp;
  logic signed [24:0] rotate_i_high;
  logic signed [24:0] rotate_i_low;
  logic signed [24:0] rotate_q_high;
  logic signed [24:0] rotate_q_low;
  logic signed [34:0] rotate_i_sum;
  logic signed [34:0] rotate_q_sum;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic [14:0]        scale_channel;

  // Stage 12 and 13 equalizer products
  logic signed [7:0]  channel_i_high;
  logic signed [8:0]  channel_i_low;
  logic signed [7:0]  channel_q_high;
  logic signed [8:0]  channel_q_low;
  logic signed [21:0] equal_i_high;
  logic signed [21:0] equal_i_low;
  logic signed [21:0] equal_q_high;
  logic signed [21:0] equal_q_low;
  logic signed [24:0] energy_high;
  logic signed [24:0] energy_low;
  logic signed [23:0] scaled_i_high;
  logic signed [24:0] scaled_i_low;
  logic signed [23:0] scaled_q_high;
  logic signed [24:0] scaled_q_low;
  logic signed [29:0] equal_i;
  logic signed [29:0] equal_q;
  logic [31:0]        energy;
  logic [14:0]        scale_energy;
  logic signed [31:0] scaled_i [13:17];
  logic signed [31:0] scaled_q [13:17];

  // Stage 14 to 17 slicing
  logic [38:0]        step_high;
  logic [39:0]        step_low;
  logic [28:0]        equal_i_magnitude [14:16];
  logic [28:0]        equal_q_magnitude [14:16];
  logic               equal_i_negative [14:16];
  logic               equal_q_negative [14:16];
  logic [46:0]        step_product;
  logic [28:0]        slice_step;
  logic [28:0]        step_single;
  logic [30:0]        step_triple;
  logic [31:0]        step_fivefold;
  logic [31:0]        step_sevenfold;
  logic [6:0]         level_enable;
  logic [6:0]         level_i_above;
  logic [6:0]         level_q_above;
  logic [2:0]         level_i_count;
  logic [2:0]         level_q_count;
  logic signed [4:0]  level_i;
  logic signed [4:0]  level_q;

  // Stage 18 to 22 rebuild, error and its square
  logic signed [37:0] rebuild_i;
  logic signed [37:0] rebuild_q;
  logic signed [22:0] error_i_raw;
  logic signed [22:0] error_q_raw;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [24:0] square_high;
  logic signed [24:0] square_low;
  logic [32:0]        cell_error;

  // Symbol attributes between entry and accumulator
  // An averaged symbol has hundreds of cells, so no later start overwrites its attributes before its
  // own start reaches the accumulator. A skipped symbol may read the next one's, which are not used.
  logic               entry_open;
  logic [15:0]        slot_count;
  logic [15:0]        slot_tag;
  logic               slot_load;
  logic [7:0]         slot_groups;

  // Accumulator
  logic               symbol_active;
  logic               symbol_owned;
  logic               open_valid;
  logic [7:0]         open_group;
  logic [31:0]        accumulator;
  logic [15:0]        symbol_count;
  logic [15:0]        symbol_tag;
  logic               symbol_load;
  logic [7:0]         symbol_groups;

  // Emitter
  logic               active_next;
  logic               owned_next;
  logic               open_next;
  logic               busy_next;
  logic               finishing_next;
  logic               pending_next;
  logic               final_next;
  logic [7:0]         next_index;
  logic [7:0]         limit;
  logic               limited;
  logic               send;
  logic               send_last;
  logic [31:0]        send_sum;
  logic               take;
  logic               close_final;
  logic               close_pending;
  logic               open_new;
  logic               add_cell;
  logic               emit_busy;
  logic               emit_finishing;
  logic [7:0]         emit_next;
  logic [15:0]        emit_count;
  logic [15:0]        emit_tag;
  logic               emit_load;
  logic [7:0]         emit_groups;
  logic               pending_valid;
  logic [7:0]         pending_group;
  logic [31:0]        pending_sum;
  logic               final_valid;
  logic [7:0]         final_group;
  logic [31:0]        final_sum;
  logic               stop;

  function automatic logic signed [15:0] saturate16(input logic signed [37:0] value);
    if (value > 38'sd32767)
      saturate16 = 16'sd32767;
    else if (value < -38'sd32768)
      saturate16 = -16'sd32768;
    else
      saturate16 = value[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic [32:0] value);
    saturate32 = value[32] ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  function automatic logic [14:0] qam_scale(input logic [1:0] qam);
    case (qam)
      2'd0: qam_scale = 15'd23170;
      2'd1: qam_scale = 15'd10362;
      2'd2: qam_scale = 15'd5056;
      default: qam_scale = 15'd2513;
    endcase
  endfunction

  // Wake for a cell's or a symbol event's trip through the pipeline, and while the emitter sends groups
  // The last group's valid bit falls in the cycle after the emitter goes idle.
  assign event_seen = data_valid || sym_start || sym_end || sym_skip;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'(LATENCY);
    end else if (event_seen || emit_busy) begin
      settle_count <= 5'(LATENCY);
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign clock_enable = event_seen || settle_count != 5'd0 || emit_busy;

  assert property (@(posedge free_clk) disable iff (!rst_n) event_seen |-> clock_enable);

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < LATENCY; s++) begin
        valid[s] <= 1'b0;
        start_pipe[s] <= 1'b0;
        end_pipe[s] <= 1'b0;
        skip_pipe[s] <= 1'b0;
      end
    end else begin
      valid[1] <= data_valid;
      start_pipe[1] <= sym_start && sym_err_on;
      end_pipe[1] <= sym_end && entry_open;
      skip_pipe[1] <= sym_skip;
      for (int s = 2; s < LATENCY; s++) begin
        valid[s] <= valid[s-1];
        start_pipe[s] <= start_pipe[s-1];
        end_pipe[s] <= end_pipe[s-1];
        skip_pipe[s] <= skip_pipe[s-1];
      end
    end
  end

  // Carried fields
  always_ff @(posedge clk) begin
    group_pipe[1] <= data_k[12:5];
    y_i_pipe[1] <= data_i;
    y_q_pipe[1] <= data_q;
    qam_pipe[1] <= app_qam;
    cut_pipe[1] <= sym_end_cut;
    for (int s = 2; s < LATENCY; s++) begin
      group_pipe[s] <= group_pipe[s-1];
      cut_pipe[s] <= cut_pipe[s-1];
    end
    for (int s = 2; s <= 18; s++) begin
      y_i_pipe[s] <= y_i_pipe[s-1];
      y_q_pipe[s] <= y_q_pipe[s-1];
    end
    for (int s = 2; s <= 15; s++)
      qam_pipe[s] <= qam_pipe[s-1];
    for (int s = 4; s <= 5; s++)
      kernel_row_pipe[s] <= kernel_row_pipe[s-1];
    for (int s = 3; s <= 8; s++)
      theta_pipe[s] <= theta_pipe[s-1];
  end

  // Capture the symbol attributes at an averaged symbol's start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= 1'b0;
    end else begin
      if (sym_start)
        entry_open <= sym_err_on;
      else if (sym_end)
        entry_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start && sym_err_on) begin
      slot_count <= sym_count;
      slot_tag <= sym_tag;
      slot_load <= sym_err_load;
      slot_groups <= app_groups;
    end
  end

  // Stage 1: capture the cell and its configuration, and shift k by log2(Dx / 3)
  always_comb begin
    case (app_dx)
      5'd6:    dx_shift = 2'd1;
      5'd12:   dx_shift = 2'd2;
      5'd24:   dx_shift = 2'd3;
      default: dx_shift = 2'd0;
    endcase
  end

  assign shifted_k = data_k >> dx_shift;

  always_ff @(posedge clk) begin
    position_scaled <= shifted_k;
    scaled_fivefold <= 16'(shifted_k) + {shifted_k, 2'b0};
    carrier_low <= data_k[2:0] & ((3'd1 << dx_shift) - 3'd1);
    cell_k <= data_k[9:0];
    cell_h0 <= app_h0;
    cell_frac_step <= app_frac_step;
  end

  // Stage 2: divide by 3 and request the taps
  // Multiplying by 2731 / 2^13 gives the exact quotient by 3 for every 13-bit value, and 2731 = 5 * 546 + 1.
  assign position_product = {scaled_fivefold, 9'd0} + 25'({scaled_fivefold, 5'd0}) + 25'({scaled_fivefold, 1'b0})
                            + 25'(position_scaled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      recon_read <= 1'b0;
    else
      recon_read <= valid[1];
  end

  always_ff @(posedge clk) begin
    recon_center <= position_product[24:13];
    scaled_low <= position_scaled[1:0];
    fraction_step <= 5'(carrier_low * cell_frac_step);
    theta_pipe[2] <= 10'(cell_k * cell_h0);
  end

  // Stage 3: remainder and kernel row
  assign position_remainder = scaled_low - recon_center[1:0] - {recon_center[0], 1'b0};

  always_ff @(posedge clk)
    kernel_row_pipe[3] <= {position_remainder, 3'd0} + fraction_step;

  // Stage 6 and 7: kernel weight magnitudes, one copy per axis, then one product per tap and axis
  // Every tap's weight keeps one sign over all rows, so the magnitude is unsigned and the
  // negative taps are subtracted in stage 9.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_i[t] = recon_taps[32*t +: 16];
      tap_q[t] = recon_taps[32*t+16 +: 16];
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int WIDTH    = (t == 0 || t == 7) ? 10 : (t == 1 || t == 6) ? 11 : (t == 2 || t == 5) ? 12 : 15;
    localparam bit NEGATIVE = t == 0 || t == 2 || t == 5 || t == 7;

    logic signed [15:0]       weight;
    logic signed [15:0]       magnitude;
    logic [WIDTH-1:0]         weight_i;
    logic [WIDTH-1:0]         weight_q;
    logic signed [WIDTH+16:0] product_i;
    logic signed [WIDTH+16:0] product_q;

    assign weight = kernel_value(kernel_row_pipe[5], 3'(t));

    if (NEGATIVE) begin : g_negative
      assign magnitude = -weight;
    end else begin : g_positive
      assign magnitude = weight;
    end

    always_ff @(posedge clk) begin
      weight_i <= WIDTH'(magnitude);
      weight_q <= WIDTH'(magnitude);
    end

    always_ff @(posedge clk) begin
      product_i <= tap_i[t] * signed'({1'b0, weight_i});
      product_q <= tap_q[t] * signed'({1'b0, weight_q});
    end

    assign tap_product_i[t] = 32'(product_i);
    assign tap_product_q[t] = 32'(product_q);
  end

  // Stage 8: sum the taps of each sign
  always_ff @(posedge clk) begin
    sum_positive_i <= 31'(tap_product_i[1]) + 31'(tap_product_i[3]) + 31'(tap_product_i[4]) + 31'(tap_product_i[6]);
    sum_positive_q <= 31'(tap_product_q[1]) + 31'(tap_product_q[3]) + 31'(tap_product_q[4]) + 31'(tap_product_q[6]);
    sum_negative_i <= 29'(tap_product_i[0]) + 29'(tap_product_i[2]) + 29'(tap_product_i[5]) + 29'(tap_product_i[7]);
    sum_negative_q <= 29'(tap_product_q[0]) + 29'(tap_product_q[2]) + 29'(tap_product_q[5]) + 29'(tap_product_q[7]);
  end

  // Stage 9: round and saturate the interpolated channel, and look up the twiddle of the cell
  assign interp_i_sum = 32'(sum_positive_i) - 32'(sum_negative_i) + 32'sd8192;
  assign interp_q_sum = 32'(sum_positive_q) - 32'(sum_negative_q) + 32'sd8192;

  always_ff @(posedge clk) begin
    channel_i_interp <= saturate16(38'(interp_i_sum >>> 14));
    channel_q_interp <= saturate16(38'(interp_q_sum >>> 14));
    rotate_cos <= twiddle_cos(theta_pipe[8]);
    rotate_sin <= twiddle_sin(theta_pipe[8]);
  end

  // Stage 10: re-rotation products, split at bit 8 of the twiddle
  always_ff @(posedge clk) begin
    rotate_i_high <= channel_i_interp * signed'(rotate_cos[15:8]) + channel_q_interp * signed'(rotate_sin[15:8]);
    rotate_i_low <= channel_i_interp * signed'({1'b0, rotate_cos[7:0]})
                    + channel_q_interp * signed'({1'b0, rotate_sin[7:0]});
    rotate_q_high <= channel_q_interp * signed'(rotate_cos[15:8]) - channel_i_interp * signed'(rotate_sin[15:8]);
    rotate_q_low <= channel_q_interp * signed'({1'b0, rotate_cos[7:0]})
                    - channel_i_interp * signed'({1'b0, rotate_sin[7:0]});
  end

  // Stage 11: round the re-rotated channel, and decode c_q
  assign rotate_i_sum = (35'(rotate_i_high) <<< 8) + 35'(rotate_i_low) + 35'sd8192;
  assign rotate_q_sum = (35'(rotate_q_high) <<< 8) + 35'(rotate_q_low) + 35'sd8192;

  always_ff @(posedge clk) begin
    channel_i <= saturate16(38'(rotate_i_sum >>> 14));
    channel_q <= saturate16(38'(rotate_q_sum >>> 14));
    scale_channel <= qam_scale(qam_pipe[10]);
  end

  // Stage 12: equalizer, energy and scaled channel products, split at bit 8 of the channel
  assign channel_i_high = channel_i[15:8];
  assign channel_i_low = signed'({1'b0, channel_i[7:0]});
  assign channel_q_high = channel_q[15:8];
  assign channel_q_low = signed'({1'b0, channel_q[7:0]});

  always_ff @(posedge clk) begin
    equal_i_high <= y_i_pipe[11] * channel_i_high + y_q_pipe[11] * channel_q_high;
    equal_i_low <= y_i_pipe[11] * channel_i_low + y_q_pipe[11] * channel_q_low;
    equal_q_high <= y_q_pipe[11] * channel_i_high - y_i_pipe[11] * channel_q_high;
    equal_q_low <= y_q_pipe[11] * channel_i_low - y_i_pipe[11] * channel_q_low;
    energy_high <= channel_i * channel_i_high + channel_q * channel_q_high;
    energy_low <= channel_i * channel_i_low + channel_q * channel_q_low;
    scaled_i_high <= channel_i * signed'({1'b0, scale_channel[14:8]});
    scaled_i_low <= channel_i * signed'({1'b0, scale_channel[7:0]});
    scaled_q_high <= channel_q * signed'({1'b0, scale_channel[14:8]});
    scaled_q_low <= channel_q * signed'({1'b0, scale_channel[7:0]});
  end

  // Stage 13: Z, E and H * c_q
  always_ff @(posedge clk) begin
    equal_i <= (30'(equal_i_high) <<< 8) + 30'(equal_i_low);
    equal_q <= (30'(equal_q_high) <<< 8) + 30'(equal_q_low);
    energy <= 32'((34'(energy_high) <<< 8) + 34'(energy_low));
    scale_energy <= qam_scale(qam_pipe[12]);
    scaled_i[13] <= (32'(scaled_i_high) <<< 8) + 32'(scaled_i_low);
    scaled_q[13] <= (32'(scaled_q_high) <<< 8) + 32'(scaled_q_low);
    for (int s = 14; s <= 17; s++) begin
      scaled_i[s] <= scaled_i[s-1];
      scaled_q[s] <= scaled_q[s-1];
    end
  end

  // Stage 14: E * c_q split at bit 8 of c_q, and |Z|
  always_ff @(posedge clk) begin
    step_high <= energy * scale_energy[14:8];
    step_low <= energy * scale_energy[7:0];
    equal_i_negative[14] <= equal_i[29];
    equal_q_negative[14] <= equal_q[29];
    equal_i_magnitude[14] <= equal_i[29] ? 29'(-equal_i) : equal_i[28:0];
    equal_q_magnitude[14] <= equal_q[29] ? 29'(-equal_q) : equal_q[28:0];
    for (int s = 15; s <= 16; s++) begin
      equal_i_negative[s] <= equal_i_negative[s-1];
      equal_q_negative[s] <= equal_q_negative[s-1];
      equal_i_magnitude[s] <= equal_i_magnitude[s-1];
      equal_q_magnitude[s] <= equal_q_magnitude[s-1];
    end
  end

  // Stage 15: slicing step U
  assign step_product = {step_high, 8'd0} + 47'(step_low);

  always_ff @(posedge clk)
    slice_step <= 29'(step_product >> 18);

  // Stage 16: odd multiples of U, and the levels that the constellation uses
  always_ff @(posedge clk) begin
    step_single <= slice_step;
    step_triple <= 31'(slice_step) + {slice_step, 1'b0};
    step_fivefold <= 32'(slice_step) + {slice_step, 2'b0};
    step_sevenfold <= {slice_step, 3'b0} - 32'(slice_step);
    case (qam_pipe[15])
      2'd0:    level_enable <= 7'b000_0000;
      2'd1:    level_enable <= 7'b000_0001;
      2'd2:    level_enable <= 7'b000_0111;
      default: level_enable <= 7'b111_1111;
    endcase
  end

  // Stage 17: compare |Z| against i * U and form the levels
  always_comb begin
    logic [32:0] threshold [1:7];
    threshold[1] = 33'(step_single);
    threshold[2] = {3'd0, step_single, 1'b0};
    threshold[3] = 33'(step_triple);
    threshold[4] = {2'd0, step_single, 2'b0};
    threshold[5] = 33'(step_fivefold);
    threshold[6] = {1'b0, step_triple, 1'b0};
    threshold[7] = 33'(step_sevenfold);
    for (int i = 1; i <= 7; i++) begin
      level_i_above[i-1] = 33'(equal_i_magnitude[16]) >= threshold[i] && level_enable[i-1];
      level_q_above[i-1] = 33'(equal_q_magnitude[16]) >= threshold[i] && level_enable[i-1];
    end
    level_i_count = '0;
    level_q_count = '0;
    for (int i = 0; i < 7; i++) begin
      level_i_count += 3'(level_i_above[i]);
      level_q_count += 3'(level_q_above[i]);
    end
  end

  always_ff @(posedge clk) begin
    level_i <= equal_i_negative[16] ? -5'(2 * level_i_count + 1) : 5'(2 * level_i_count + 1);
    level_q <= equal_q_negative[16] ? -5'(2 * level_q_count + 1) : 5'(2 * level_q_count + 1);
  end

  // Stage 18: rebuild products w = (H * L) * c_q, plus the 2^18 that rounds w >>> 19
  always_ff @(posedge clk) begin
    rebuild_i <= 38'(scaled_i[17]) * 38'(level_i) - 38'(scaled_q[17]) * 38'(level_q) + 38'sd262144;
    rebuild_q <= 38'(scaled_i[17]) * 38'(level_q) + 38'(scaled_q[17]) * 38'(level_i) + 38'sd262144;
  end

  // Stage 19: error y - yhat
  assign error_i_raw = 23'(y_i_pipe[18]) - 23'(rebuild_i >>> 19);
  assign error_q_raw = 23'(y_q_pipe[18]) - 23'(rebuild_q >>> 19);

  always_ff @(posedge clk) begin
    error_i <= saturate16(38'(error_i_raw));
    error_q <= saturate16(38'(error_q_raw));
  end

  // Stage 20: squares, split at bit 8 of the error
  always_ff @(posedge clk) begin
    square_high <= error_i * signed'(error_i[15:8]) + error_q * signed'(error_q[15:8]);
    square_low <= (error_i * signed'({1'b0, error_i[7:0]}) + error_q * signed'({1'b0, error_q[7:0]}));
  end

  // Stage 21: cell error
  always_ff @(posedge clk)
    cell_error <= 33'((34'(square_high) <<< 8) + 34'(square_low));

  // Stage 22: accumulate into the open group
  always_comb begin
    active_next = symbol_active;
    owned_next = symbol_owned;
    open_next = open_valid;
    busy_next = emit_busy;
    finishing_next = emit_finishing;
    pending_next = pending_valid;
    final_next = final_valid;
    next_index = emit_next;
    take = 1'b0;
    close_final = 1'b0;
    open_new = 1'b0;
    close_pending = 1'b0;
    add_cell = 1'b0;
    stop = 1'b0;

    // Send the next group: zeros up to the next closed or open group, then the closed group
    if (pending_valid) begin
      limit = pending_group;
      limited = 1'b1;
    end else if (final_valid) begin
      limit = final_group;
      limited = 1'b1;
    end else if (emit_finishing) begin
      limit = emit_groups;
      limited = 1'b1;
    end else begin
      limit = open_group;
      limited = open_valid;
    end
    send = 1'b0;
    send_sum = '0;
    if (emit_busy && limited) begin
      if (emit_next < limit) begin
        send = 1'b1;
      end else if (pending_valid) begin
        send = 1'b1;
        send_sum = pending_sum;
        pending_next = 1'b0;
      end else if (final_valid) begin
        send = 1'b1;
        send_sum = final_sum;
        final_next = 1'b0;
      end else if (emit_finishing) begin
        busy_next = 1'b0;
        finishing_next = 1'b0;
      end
    end

    // Close a complete symbol at its end, drop a cut one
    if (end_pipe[LATENCY-1] && symbol_active) begin
      if (cut_pipe[LATENCY-1]) begin
        stop = symbol_owned;
      end else begin
        finishing_next = 1'b1;
        if (open_valid) begin
          final_next = 1'b1;
          close_final = 1'b1;
        end
      end
      active_next = 1'b0;
      owned_next = 1'b0;
      open_next = 1'b0;
    end

    // Open the next symbol
    if (start_pipe[LATENCY-1]) begin
      active_next = 1'b1;
      owned_next = 1'b0;
      open_next = 1'b0;
    end

    // Drop a symbol that is skipped from this cell on
    // The start that cuts a symbol can also skip its own symbol, so keep the stop of the cut one.
    if (skip_pipe[LATENCY-1] && active_next) begin
      stop = stop || owned_next;
      active_next = 1'b0;
      owned_next = 1'b0;
      open_next = 1'b0;
    end

    // Stop the emitter on a dropped symbol that it owns, and tell the averager
    if (stop) begin
      send = 1'b0;
      busy_next = 1'b0;
      finishing_next = 1'b0;
      pending_next = 1'b0;
      final_next = 1'b0;
    end

    send_last = send && (emit_next == emit_groups - 8'd1);
    if (send)
      next_index = emit_next + 8'd1;
    if (send_last) begin
      busy_next = 1'b0;
      finishing_next = 1'b0;
      pending_next = 1'b0;
      final_next = 1'b0;
    end

    // Hand the open symbol to an idle emitter
    if (active_next && !owned_next && !busy_next) begin
      take = 1'b1;
      owned_next = 1'b1;
      busy_next = 1'b1;
      finishing_next = 1'b0;
      next_index = '0;
    end

    // Add the cell, or close the open group when the cell starts a later one
    if (valid[LATENCY-1] && active_next) begin
      if (!open_next) begin
        open_next = 1'b1;
        open_new = 1'b1;
      end else if (group_pipe[LATENCY-1] != open_group) begin
        pending_next = 1'b1;
        close_pending = 1'b1;
        open_new = 1'b1;
      end else begin
        add_cell = 1'b1;
      end
    end
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      symbol_owned <= 1'b0;
      open_valid <= 1'b0;
      emit_finishing <= 1'b0;
      emit_next <= '0;
      pending_valid <= 1'b0;
      final_valid <= 1'b0;
      group_valid <= 1'b0;
      group_abort <= 1'b0;
    end else begin
      symbol_active <= active_next;
      symbol_owned <= owned_next;
      open_valid <= open_next;
      emit_finishing <= finishing_next;
      emit_next <= next_index;
      pending_valid <= pending_next;
      final_valid <= final_next;
      group_valid <= send;
      group_abort <= stop;
    end
  end

  // The emitter's busy flag wakes the clock, so it runs on the free clock
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      emit_busy <= 1'b0;
    else
      emit_busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    group_index <= emit_next;
    group_sum <= send_sum;
    group_last <= send_last;
    group_count <= emit_count;
    group_tag <= emit_tag;
    group_load <= emit_load;
    if (start_pipe[LATENCY-1]) begin
      symbol_count <= slot_count;
      symbol_tag <= slot_tag;
      symbol_load <= slot_load;
      symbol_groups <= slot_groups;
    end
    if (take) begin
      if (start_pipe[LATENCY-1]) begin
        emit_count <= slot_count;
        emit_tag <= slot_tag;
        emit_load <= slot_load;
        emit_groups <= slot_groups;
      end else begin
        emit_count <= symbol_count;
        emit_tag <= symbol_tag;
        emit_load <= symbol_load;
        emit_groups <= symbol_groups;
      end
    end
    if (close_final) begin
      final_group <= open_group;
      final_sum <= accumulator;
    end
    if (close_pending) begin
      pending_group <= open_group;
      pending_sum <= accumulator;
    end
    if (open_new) begin
      open_group <= group_pipe[LATENCY-1];
      accumulator <= saturate32(cell_error);
    end else if (add_cell) begin
      accumulator <= saturate32(33'(accumulator) + cell_error);
    end
  end

  // Check the error latency in two legs, each short enough for a cheap $past
  localparam int MIDDLE = LATENCY / 2;

  property error_reaches_middle;
    @(posedge clk) disable iff (!rst_n)
    $past(data_valid, MIDDLE) |-> valid[MIDDLE] && group_pipe[MIDDLE] == $past(data_k[12:5], MIDDLE);
  endproperty

  property error_reaches_accumulator;
    @(posedge clk) disable iff (!rst_n)
    $past(valid[MIDDLE], LATENCY-1-MIDDLE) |-> valid[LATENCY-1]
                                               && group_pipe[LATENCY-1] == $past(group_pipe[MIDDLE], LATENCY-1-MIDDLE);
  endproperty

  // A cell of a symbol that is not dropped lands in the open group, which is its own group
  property error_lands_in_group;
    @(posedge clk) disable iff (!rst_n)
    valid[LATENCY-1] && active_next |=> open_valid && open_group == $past(group_pipe[LATENCY-1]);
  endproperty

  // Cells of an averaged symbol come in carrier order, so a closing group never finds the held sum
  // waiting, and the emitter owns the symbol by then
  property close_finds_room;
    @(posedge clk) disable iff (!rst_n)
    close_pending |-> !pending_valid && symbol_owned && group_pipe[LATENCY-1] > open_group;
  endproperty

  property complete_symbol_owned;
    @(posedge clk) disable iff (!rst_n)
    end_pipe[LATENCY-1] && symbol_active && !cut_pipe[LATENCY-1] |-> symbol_owned;
  endproperty

  assert property (error_reaches_middle);
  assert property (error_reaches_accumulator);
  assert property (error_lands_in_group);
  assert property (close_finds_room);
  assert property (complete_symbol_owned);

endmodule
