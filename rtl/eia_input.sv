// Input stage

module eia_input (
  input  logic        clk,
  input  logic        rst_n,

  // FFT cells and symbol strobe
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,
  input  logic [12:0] fft_carrier,
  input  logic        fft_symbol_start,
  input  logic        tu_symbol_strobe,

  // Configuration from the register file
  input  logic [31:0] cfg_word,
  input  logic [31:0] analysis_word,
  input  logic        cfg_new,
  input  logic        resync_new,
  input  logic [15:0] resync_tag,
  input  logic [7:0]  resync_index,
  input  logic        apb_in_reset,

  // Status to the register file
  output logic        stat_discarding,
  output logic        stat_history_ready,
  output logic        stat_flags_valid,
  output logic [15:0] stat_count,
  output logic [7:0]  stat_index,
  output logic [7:0]  stat_carrier_errors,
  output logic [15:0] stat_sets_averaged,
  output logic [15:0] stat_sets_skipped,

  // Applied configuration
  output logic        restart,
  output logic        discarding,
  output logic        history_ready,
  output logic [1:0]  app_qam,
  output logic [2:0]  app_alpha_b,
  output logic [2:0]  app_alpha_e,
  output logic [9:0]  app_split,
  output logic [3:0]  app_thresh,
  output logic [4:0]  app_dx,
  output logic [4:0]  app_dy,
  output logic [3:0]  app_frac_step,
  output logic [11:0] app_last,
  output logic [12:0] app_kmax,
  output logic [7:0]  app_groups,
  output logic [12:0] app_guard_bins,
  output logic [7:0]  app_h0,
  output logic [9:0]  app_delay_shift,
  output logic        app_flags_valid,

  // Cells to the pilot unit
  output logic        cell_valid,
  output logic        cell_first,
  output logic [12:0] cell_k,
  output logic [11:0] cell_i,
  output logic [11:0] cell_q,
  output logic [7:0]  cell_index,
  output logic [1:0]  cell_boost,
  output logic [9:0]  cell_theta,
  output logic [1:0]  cell_dx_shift,
  output logic        cell_pilot,

  // Data cells and symbol events to reconstruction
  output logic        data_valid,
  output logic [12:0] data_k,
  output logic [11:0] data_i,
  output logic [11:0] data_q,
  output logic        sym_start,
  output logic [15:0] sym_count,
  output logic [15:0] sym_tag,
  output logic        sym_err_on,
  output logic        sym_err_load,
  output logic        sym_end,
  output logic        sym_end_cut,
  output logic        sym_skip
);

  localparam logic [31:0] CONFIG_RESET = 32'h003E3603;
  localparam logic [31:0] ANALYSIS_RESET = 32'h04080033;

  typedef struct packed {
    logic [8:0]  restart_fields;
    logic [1:0]  qam;
    logic        closing;
    logic [7:0]  frame_length;
    logic [7:0]  first_index;
    logic [4:0]  dx;
    logic [1:0]  dx_shift;
    logic [4:0]  dy;
    logic [3:0]  dy_mask;
    logic [6:0]  pilot_mask;
    logic [1:0]  boost;
    logic [3:0]  frac_step;
    logic [12:0] kmax;
    logic [11:0] last;
    logic [7:0]  groups;
    logic [12:0] guard_bins;
    logic [7:0]  h0;
    logic [9:0]  delay_shift;
    logic        flags_valid;
  } config_t;

  // Derived parameters of a CONFIG image
  function automatic config_t decode_config(input logic [23:0] word);
    config_t     result;
    logic [11:0] third;
    logic [9:0]  guard_third;
    logic [2:0]  dy_shift;
    result.restart_fields = {word[10:8] == 3'd7 ? 3'd6 : word[10:8], word[6:4], word[1:0] == 2'd3 && word[2], word[1:0]};
    result.qam = word[13:12];
    result.closing = word[14];
    result.frame_length = word[23:16];
    case (word[1:0])
      2'd0:    result.first_index = 8'd16;
      2'd1:    result.first_index = 8'd8;
      2'd2:    result.first_index = 8'd4;
      default: result.first_index = 8'd2;
    endcase

    // Pilot pattern
    case (word[6:4])
      3'd0:    begin result.dx_shift = 2'd0; dy_shift = 3'd2; result.boost = 2'd0; end
      3'd1:    begin result.dx_shift = 2'd1; dy_shift = 3'd1; result.boost = 2'd0; end
      3'd2:    begin result.dx_shift = 2'd1; dy_shift = 3'd2; result.boost = 2'd1; end
      3'd3:    begin result.dx_shift = 2'd2; dy_shift = 3'd1; result.boost = 2'd1; end
      3'd4:    begin result.dx_shift = 2'd2; dy_shift = 3'd2; result.boost = 2'd2; end
      3'd5:    begin result.dx_shift = 2'd3; dy_shift = 3'd1; result.boost = 2'd2; end
      3'd6:    begin result.dx_shift = 2'd3; dy_shift = 3'd2; result.boost = 2'd2; end
      default: begin result.dx_shift = 2'd1; dy_shift = 3'd4; result.boost = 2'd2; end
    endcase
    result.dx = 5'd3 << result.dx_shift;
    result.dy = 5'd1 << dy_shift;
    result.dy_mask = 4'((5'd1 << dy_shift) - 5'd1);
    result.pilot_mask = 7'((8'd1 << (3'(result.dx_shift) + dy_shift)) - 8'd1);
    result.frac_step = 4'd8 >> result.dx_shift;

    // Carriers and positions, every K_max being a multiple of 3
    case (word[1:0])
      2'd0:    third = 12'd284;
      2'd1:    third = 12'd568;
      2'd2:    third = 12'd1136;
      default: third = word[2] ? 12'd2304 : 12'd2272;
    endcase
    result.kmax = {third, 1'b0} + {1'b0, third};
    result.last = third >> result.dx_shift;
    result.groups = 8'((result.kmax >> 5) + 13'd1);

    // Guard in bins, from three times g0
    case (word[10:8])
      3'd0:    begin guard_third = 10'd24;  result.h0 = 8'd4;   end
      3'd1:    begin guard_third = 10'd96;  result.h0 = 8'd16;  end
      3'd2:    begin guard_third = 10'd192; result.h0 = 8'd32;  end
      3'd3:    begin guard_third = 10'd228; result.h0 = 8'd38;  end
      3'd4:    begin guard_third = 10'd384; result.h0 = 8'd64;  end
      3'd5:    begin guard_third = 10'd456; result.h0 = 8'd76;  end
      default: begin guard_third = 10'd768; result.h0 = 8'd128; end
    endcase
    result.guard_bins = 13'(guard_third) << result.dx_shift;
    result.delay_shift = 10'(result.guard_bins >> 1);
    result.flags_valid = result.guard_bins < 13'd1024;
    return result;
  endfunction

  // Next symbol index, wrapping from the frame end to the first data symbol
  function automatic logic [7:0] next_index(input logic [7:0] index, input logic [7:0] frame_length,
                                            input logic [7:0] first_index);
    if ({1'b0, index} + 9'd1 >= {1'b0, frame_length}) begin
      return first_index;
    end
    return index + 8'd1;
  endfunction

  localparam config_t SETTINGS_RESET = decode_config(CONFIG_RESET[23:0]);

  // Input registers
  logic        input_valid;
  logic        input_start;
  logic [12:0] input_k;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        input_strobe;

  // Symbol state
  config_t     settings;
  logic [2:0]  analysis_alpha_b;
  logic [2:0]  analysis_alpha_e;
  logic [9:0]  analysis_split;
  logic [3:0]  analysis_thresh;
  logic        started;
  logic        config_pending;
  logic        config_seen;
  logic        resync_seen;
  logic        resync_held;
  logic [15:0] resync_held_tag;
  logic [7:0]  resync_held_index;
  logic [15:0] count;
  logic [7:0]  index;
  logic [15:0] strobe_count;
  logic [15:0] symbol_tag;
  logic        symbol_discarding;
  logic [13:0] cell_number;
  logic        apb_reset_seen;
  logic        apb_reset_begin;

  logic        symbol_begin;
  logic        apply_config;
  config_t     received_settings;
  config_t     new_settings;
  logic [15:0] count_next;
  logic [15:0] resync_distance;
  logic        resync_due;
  logic        resync_behind;
  logic        restart_now;
  logic        config_seen_next;
  logic        resync_seen_next;

  // Classification stage
  logic        stage_valid;
  logic        stage_start;
  logic        stage_restart;
  logic [12:0] stage_k;
  logic [11:0] stage_i;
  logic [11:0] stage_q;
  logic [13:0] stage_n;
  logic [9:0]  stage_theta;
  logic        stage_third;
  logic [9:0]  theta_settings;
  logic [9:0]  theta_config;
  logic [4:0]  input_digit_sum;
  logic        symbol_open;
  logic        symbol_in_sequence;
  logic        in_sequence_now;
  logic        symbol_error_on;
  logic [15:0] written;
  logic        error_loaded;
  logic [7:0]  carrier_errors;
  logic        symbol_clean;
  logic [15:0] sets_averaged;
  logic [15:0] sets_skipped;

  logic [3:0]  phase;
  logic [15:0] phase_valid_bits;
  logic        closing_symbol;
  logic        open_now;
  logic        beyond;
  logic        sequence_error;
  logic        carrier_error;
  logic [6:0]  pilot_offset;
  logic        pilot;
  logic        processed_symbol;
  logic        processed;
  logic        end_cell;
  logic [15:0] written_at_start;
  logic [15:0] written_next;
  logic        ready_at_start;
  logic        error_on;
  logic        error_load;
  logic        end_delayed;
  logic        error_on_now;
  logic        clean_now;
  logic        cut_now;
  logic        skip_now;
  logic        complete_now;

  // Cell handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
    end else begin
      fft_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      input_start  <= 1'b0;
      input_strobe <= 1'b0;
    end else begin
      input_valid  <= fft_valid && fft_ready;
      input_start  <= fft_valid && fft_ready && fft_symbol_start;
      input_strobe <= tu_symbol_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_valid && fft_ready) begin
      input_k <= fft_carrier;
      input_i <= fft_i;
      input_q <= fft_q;
    end
  end

  // Apply point
  assign symbol_begin = input_valid && input_start;
  assign apb_reset_begin = apb_in_reset && !apb_reset_seen;
  assign apply_config = !apb_in_reset && (config_pending || cfg_new);
  assign received_settings = decode_config(cfg_word[23:0]);
  assign new_settings = apply_config ? received_settings : settings;
  assign count_next = count + 16'd1;
  assign resync_distance = count_next - resync_held_tag;
  assign resync_due = !apb_in_reset && resync_held && resync_distance == 16'd0;
  assign resync_behind = resync_held && resync_distance != 16'd0 && !resync_distance[15];
  assign restart_now = (apply_config && new_settings.restart_fields != settings.restart_fields) || resync_due;
  assign config_seen_next = (config_seen && !apb_reset_begin) || apply_config;
  assign resync_seen_next = (resync_seen && !apb_reset_begin) || resync_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings          <= SETTINGS_RESET;
      analysis_alpha_b  <= ANALYSIS_RESET[2:0];
      analysis_alpha_e  <= ANALYSIS_RESET[6:4];
      analysis_split    <= ANALYSIS_RESET[19:10];
      analysis_thresh   <= ANALYSIS_RESET[27:24];
      started           <= 1'b0;
      count             <= 16'd0;
      index             <= SETTINGS_RESET.first_index;
      symbol_tag        <= 16'd0;
      symbol_discarding <= 1'b1;
      config_seen       <= 1'b0;
      resync_seen       <= 1'b0;
    end else if (symbol_begin) begin
      started           <= 1'b1;
      settings          <= new_settings;
      count             <= count_next;
      index             <= resync_due ? resync_held_index :
                           next_index(index, settings.frame_length, settings.first_index);
      symbol_tag        <= strobe_count + {15'd0, input_strobe};
      symbol_discarding <= apb_reset_begin || !(config_seen_next && resync_seen_next);
      config_seen       <= config_seen_next;
      resync_seen       <= resync_seen_next;
      if (apply_config) begin
        analysis_alpha_b <= analysis_word[2:0];
        analysis_alpha_e <= analysis_word[6:4];
        analysis_split   <= analysis_word[19:10];
        analysis_thresh  <= analysis_word[27:24];
      end
    end else if (apb_reset_begin) begin
      symbol_discarding <= 1'b1;
      config_seen       <= 1'b0;
      resync_seen       <= 1'b0;
    end
  end

  // Hold a received configuration until the next symbol start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else if (apb_in_reset || symbol_begin) begin
      config_pending <= 1'b0;
    end else if (cfg_new) begin
      config_pending <= 1'b1;
    end
  end

  // Hold a resync and step its tag while it lies behind the next count
  // An APB reset drops a held resync with the rest of the bundle, also one that arrives as the reset begins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_held       <= 1'b0;
      resync_held_tag   <= 16'd0;
      resync_held_index <= 8'd0;
    end else if (apb_in_reset) begin
      resync_held <= 1'b0;
    end else if (resync_new) begin
      resync_held       <= 1'b1;
      resync_held_tag   <= resync_tag;
      resync_held_index <= resync_index;
    end else if (symbol_begin && resync_due) begin
      resync_held <= 1'b0;
    end else if (resync_behind) begin
      resync_held_tag   <= resync_held_tag + 16'd1;
      resync_held_index <= next_index(resync_held_index, settings.frame_length, settings.first_index);
    end
  end

  // Count strobes for the time tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= 16'd0;
    end else if (input_strobe) begin
      strobe_count <= strobe_count + 16'd1;
    end
  end

  // Twiddle phase of the pilot de-rotation, with the h0 that applies to the cell
  assign theta_settings = 10'(input_k[9:0] * settings.h0);
  assign theta_config = 10'(input_k[9:0] * received_settings.h0);

  // Classification stage registers
  // Cells ahead of the first symbol start after reset are dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_start   <= 1'b0;
      stage_restart <= 1'b0;
      cell_number   <= 14'd0;
    end else begin
      stage_valid   <= input_valid && (started || input_start);
      stage_start   <= symbol_begin;
      stage_restart <= symbol_begin && restart_now;
      if (input_valid) begin
        if (input_start) begin
          cell_number <= 14'd1;
        end else if (cell_number != 14'h3FFF) begin
          cell_number <= cell_number + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      stage_k <= input_k;
      stage_i <= input_i;
      stage_q <= input_q;
      stage_n <= input_start ? 14'd0 : cell_number;
      stage_theta <= (symbol_begin && apply_config) ? theta_config : theta_settings;
      stage_third <= input_digit_sum % 5'd3 == 5'd0;
    end
  end

  // Symbol phase and closing symbol
  assign phase = index[3:0] & settings.dy_mask;
  assign closing_symbol = settings.closing && {1'b0, index} + 9'd1 == {1'b0, settings.frame_length};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      phase_valid_bits[i] = 4'(i) <= settings.dy_mask;
    end
  end

  // Carrier checks
  // A cell between a symbol's end and the next start belongs to no symbol, so it counts as an error too.
  assign open_now = stage_start || symbol_open;
  assign beyond = stage_k > settings.kmax;
  assign sequence_error = {1'b0, stage_k} != stage_n;
  assign carrier_error = sequence_error || beyond || !open_now;

  // Find the pilot carriers
  // A pilot has k mod (Dx Dy) equal to Dx times the phase. Dx Dy is 3 times a power of two, so k must be
  // a multiple of 3 and agree with 3 Dx times the phase in its low bits. The multiple of 3 is found a stage
  // ahead, from the port register, as the sum of the base-4 digits of k, since 4 mod 3 is 1.
  always_comb begin
    input_digit_sum = 5'd0;
    for (int i = 0; i < 12; i += 2) begin
      input_digit_sum = input_digit_sum + 5'(input_k[i +: 2]);
    end
    input_digit_sum = input_digit_sum + 5'(input_k[12]);
  end

  assign pilot_offset = ({2'd0, phase, 1'b0} + {3'd0, phase}) << settings.dx_shift;
  assign pilot = stage_third && (stage_k[6:0] & settings.pilot_mask) == (pilot_offset & settings.pilot_mask);

  // Cells to process
  assign processed_symbol = !symbol_discarding && !closing_symbol;
  assign processed = stage_valid && processed_symbol && open_now && !beyond;
  assign end_cell = stage_valid && open_now && stage_k == settings.kmax;

  // Written flags
  // Only a symbol that reaches K_max with every carrier in sequence has written all its pilots.
  assign in_sequence_now = (stage_start || symbol_in_sequence) && !sequence_error && !beyond;

  always_comb begin
    written_at_start = written;
    if (stage_valid && stage_start && stage_restart) begin
      written_at_start = 16'd0;
    end
    written_next = written_at_start;
    if (end_cell && processed_symbol && in_sequence_now) begin
      written_next[phase] = 1'b1;
    end
  end

  assign ready_at_start = &(written_at_start | ~phase_valid_bits);
  assign error_on = processed_symbol && ready_at_start;
  assign error_load = !error_loaded || stage_restart;

  // Averaged or skipped
  // A symbol with averaging on is averaged only when it reaches K_max with every carrier in sequence.
  // A start that cuts it, a carrier error or the start of an APB reset skips it.
  assign error_on_now = stage_start ? error_on : symbol_error_on;
  assign clean_now = stage_start || symbol_clean;
  assign cut_now = stage_valid && stage_start && symbol_open && symbol_error_on && symbol_clean;
  assign skip_now = open_now && error_on_now && clean_now && ((stage_valid && (sequence_error || beyond)) || apb_reset_begin);
  assign complete_now = end_cell && error_on_now && clean_now && !skip_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open     <= 1'b0;
      symbol_in_sequence <= 1'b0;
      symbol_error_on <= 1'b0;
      written         <= 16'd0;
      error_loaded    <= 1'b0;
      carrier_errors  <= 8'd0;
      history_ready   <= 1'b0;
      symbol_clean    <= 1'b0;
      sets_averaged   <= 16'd0;
      sets_skipped    <= 16'd0;
    end else begin
      if (stage_valid || apb_reset_begin) begin
        symbol_clean <= clean_now && !skip_now;
      end
      if (complete_now) begin
        sets_averaged <= sets_averaged + 16'd1;
      end
      if (cut_now || skip_now) begin
        sets_skipped <= sets_skipped + 16'(cut_now) + 16'(skip_now);
      end
      if (stage_valid) begin
        if (stage_start) begin
          symbol_error_on <= error_on;
        end
        symbol_in_sequence <= in_sequence_now;
        symbol_open <= open_now && !end_cell;
        if (carrier_error) begin
          carrier_errors <= carrier_errors + 8'd1;
        end
      end
      if (stage_valid && stage_start && stage_restart) begin
        error_loaded <= 1'b0;
      end else if (complete_now) begin
        error_loaded <= 1'b1;
      end
      if (apb_in_reset) begin
        written       <= 16'd0;
        history_ready <= 1'b0;
      end else begin
        written       <= written_next;
        history_ready <= &(written_next | ~phase_valid_bits);
      end
    end
  end

  // Cells to the pilot unit
  assign cell_valid    = stage_valid;
  assign cell_first    = stage_start;
  assign cell_k        = stage_k;
  assign cell_i        = stage_i;
  assign cell_q        = stage_q;
  assign cell_index    = index;
  assign cell_boost    = settings.boost;
  assign cell_theta    = stage_theta;
  assign cell_dx_shift = settings.dx_shift;

  // Classified cells and symbol events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_pilot     <= 1'b0;
      data_valid     <= 1'b0;
      sym_start      <= 1'b0;
      sym_err_on     <= 1'b0;
      sym_err_load   <= 1'b0;
      sym_end        <= 1'b0;
      sym_end_cut    <= 1'b0;
      sym_skip       <= 1'b0;
      end_delayed    <= 1'b0;
      restart        <= 1'b0;
      apb_reset_seen <= 1'b0;
    end else begin
      cell_pilot     <= processed && pilot;
      data_valid     <= processed && !pilot && (stage_start ? error_on : symbol_error_on);
      sym_start      <= stage_valid && stage_start;
      sym_err_on     <= error_on;
      sym_err_load   <= error_on && error_load;
      end_delayed    <= end_cell;
      sym_end        <= end_delayed || (stage_valid && stage_start && symbol_open);
      sym_end_cut    <= stage_valid && stage_start && symbol_open;
      sym_skip       <= skip_now;
      restart        <= (stage_valid && stage_start && stage_restart) || apb_reset_begin;
      apb_reset_seen <= apb_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    data_k <= stage_k;
    data_i <= stage_i;
    data_q <= stage_q;
    if (stage_valid && stage_start) begin
      sym_count <= count;
      sym_tag   <= symbol_tag;
    end
  end

  // Applied configuration, changed together with the symbol start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding      <= 1'b1;
      app_qam         <= SETTINGS_RESET.qam;
      app_alpha_b     <= ANALYSIS_RESET[2:0];
      app_alpha_e     <= ANALYSIS_RESET[6:4];
      app_split       <= ANALYSIS_RESET[19:10];
      app_thresh      <= ANALYSIS_RESET[27:24];
      app_dx          <= SETTINGS_RESET.dx;
      app_dy          <= SETTINGS_RESET.dy;
      app_frac_step   <= SETTINGS_RESET.frac_step;
      app_last        <= SETTINGS_RESET.last;
      app_kmax        <= SETTINGS_RESET.kmax;
      app_groups      <= SETTINGS_RESET.groups;
      app_guard_bins  <= SETTINGS_RESET.guard_bins;
      app_h0          <= SETTINGS_RESET.h0;
      app_delay_shift <= SETTINGS_RESET.delay_shift;
      app_flags_valid <= SETTINGS_RESET.flags_valid;
    end else if (apb_in_reset) begin
      discarding <= 1'b1;
    end else if (stage_valid && stage_start) begin
      discarding      <= symbol_discarding;
      app_qam         <= settings.qam;
      app_alpha_b     <= analysis_alpha_b;
      app_alpha_e     <= analysis_alpha_e;
      app_split       <= analysis_split;
      app_thresh      <= analysis_thresh;
      app_dx          <= settings.dx;
      app_dy          <= settings.dy;
      app_frac_step   <= settings.frac_step;
      app_last        <= settings.last;
      app_kmax        <= settings.kmax;
      app_groups      <= settings.groups;
      app_guard_bins  <= settings.guard_bins;
      app_h0          <= settings.h0;
      app_delay_shift <= settings.delay_shift;
      app_flags_valid <= settings.flags_valid;
    end
  end

  // Status
  assign stat_discarding     = discarding;
  assign stat_history_ready  = history_ready;
  assign stat_flags_valid    = app_flags_valid;
  assign stat_count          = count;
  assign stat_index          = index;
  assign stat_carrier_errors = carrier_errors;
  assign stat_sets_averaged  = sets_averaged;
  assign stat_sets_skipped   = sets_skipped;

endmodule
