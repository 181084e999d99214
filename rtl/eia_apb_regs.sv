// APB register file and clock-domain crossing

module eia_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] cfg_word,
  output logic [31:0] analysis_word,
  output logic        cfg_new,
  output logic        resync_new,
  output logic [15:0] resync_tag,
  output logic [7:0]  resync_index,
  output logic        apb_in_reset,
  input  logic        stat_discarding,
  input  logic        stat_history_ready,
  input  logic        stat_flags_valid,
  input  logic [15:0] stat_count,
  input  logic [7:0]  stat_index,
  input  logic [7:0]  stat_carrier_errors,
  input  logic [15:0] stat_responses,
  input  logic [15:0] stat_reports,
  input  logic [15:0] stat_sets_averaged,
  input  logic [15:0] stat_sets_skipped
);

  // Keep only the defined fields, so that no register holds a constant bit
  function automatic logic [19:0] config_pack(input logic [31:0] word);
    return {word[23:16], word[14:12], word[10:8], word[6:4], word[2:0]};
  endfunction

  function automatic logic [31:0] config_unpack(input logic [19:0] fields);
    return {8'd0, fields[19:12], 1'b0, fields[11:9], 1'b0, fields[8:6], 1'b0, fields[5:3], 1'b0, fields[2:0]};
  endfunction

  function automatic logic [19:0] analysis_pack(input logic [31:0] word);
    return {word[27:24], word[19:10], word[6:4], word[2:0]};
  endfunction

  function automatic logic [31:0] analysis_unpack(input logic [19:0] fields);
    return {4'd0, fields[19:16], 4'd0, fields[15:6], 3'd0, fields[5:3], 1'b0, fields[2:0]};
  endfunction

  localparam logic [23:0] ID_LETTERS     = 24'h45_4941;
  localparam logic [19:0] CONFIG_RESET   = config_pack(32'h003E_3603);
  localparam logic [19:0] ANALYSIS_RESET = analysis_pack(32'h0408_0033);

  // Core state after its reset with the reset configuration (8K, PP1, 1/4 guard)
  localparam logic        CORE_RESET_FLAGS_VALID = 1'b1;
  localparam logic [7:0]  CORE_RESET_INDEX       = 8'd2;

  // Revision in the low byte of the ID
  localparam logic [3:0] ALL_LAYER_REVISION = 4'd2;
  localparam logic [3:0] METAL_REVISION     = 4'd0;
  localparam logic [7:0] REVISION           = {ALL_LAYER_REVISION, METAL_REVISION};

  localparam logic [9:0] ADDR_ID       = 10'd0;
  localparam logic [9:0] ADDR_CONFIG   = 10'd1;
  localparam logic [9:0] ADDR_ANALYSIS = 10'd2;
  localparam logic [9:0] ADDR_RESYNC   = 10'd3;
  localparam logic [9:0] ADDR_STATUS   = 10'd4;
  localparam logic [9:0] ADDR_SYMBOL   = 10'd5;
  localparam logic [9:0] ADDR_COUNTS   = 10'd6;
  localparam logic [9:0] ADDR_ERROR    = 10'd7;
  localparam logic [9:0] ADDR_SETS     = 10'd8;

  // Registers
  logic [9:0]  word_address;
  logic        write_access;
  logic        read_load;
  logic        config_write;
  logic        analysis_write;
  logic        resync_write;
  logic        error_write;

  logic [19:0] config_register;
  logic [19:0] analysis_register;
  logic [7:0]  resync_index_register;
  logic [15:0] resync_tag_register;
  logic        error_flag;

  logic        errors_known;
  logic [7:0]  last_carrier_errors;

  logic        apb_core_in_reset;
  logic        apb_discarding;
  logic        apb_history_ready;
  logic        apb_flags_valid;
  logic [15:0] apb_count;
  logic [7:0]  apb_index;
  logic [15:0] apb_responses;
  logic [15:0] apb_reports;
  logic [15:0] apb_sets_averaged;
  logic [15:0] apb_sets_skipped;

  logic [7:0]  revision;
  logic [31:0] read_data;
  logic        access_error;

  // Crossing, APB side
  logic        core_running_seen;
  logic        transfer_start;
  logic        config_pending;
  logic        resync_pending;
  logic        config_request;
  logic        config_ack_seen;
  logic [19:0] held_config;
  logic [19:0] held_analysis;
  logic        held_resync;
  logic [15:0] held_resync_tag;
  logic [7:0]  held_resync_index;
  logic        status_request_seen;
  logic        status_ack;
  logic        status_arrive;

  // Crossing, core side
  logic        apb_running_seen;
  logic        config_request_seen;
  logic        config_ack;
  logic        transfer_arrive;
  logic [19:0] core_config;
  logic [19:0] core_analysis;
  logic        status_start;
  logic        status_request;
  logic        status_ack_seen;
  logic        held_discarding;
  logic        held_history_ready;
  logic        held_flags_valid;
  logic [15:0] held_count;
  logic [7:0]  held_index;
  logic [7:0]  held_carrier_errors;
  logic [15:0] held_responses;
  logic [15:0] held_reports;
  logic [15:0] held_sets_averaged;
  logic [15:0] held_sets_skipped;

  assign word_address   = apb_paddr[11:2];
  assign write_access   = apb_psel && apb_penable && apb_pwrite;
  assign config_write   = write_access && (word_address == ADDR_CONFIG);
  assign analysis_write = write_access && (word_address == ADDR_ANALYSIS);
  assign resync_write   = write_access && (word_address == ADDR_RESYNC);
  assign error_write    = write_access && (word_address == ADDR_ERROR);

  // Ready follows the synchronized reset, so it rises two cycles after release
  assign apb_pready = presetn;

  // Write configuration
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      config_register   <= CONFIG_RESET;
      analysis_register <= ANALYSIS_RESET;
    end else begin
      if (config_write)
        config_register <= config_pack(apb_pwdata);
      if (analysis_write)
        analysis_register <= analysis_pack(apb_pwdata);
    end
  end

  // Write resync command
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      resync_index_register <= '0;
      resync_tag_register   <= '0;
    end else if (resync_write) begin
      resync_index_register <= apb_pwdata[7:0];
      resync_tag_register   <= apb_pwdata[23:8];
    end
  end

  // Set or clear carrier error flag
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      error_flag <= 1'b0;
    else if (status_arrive && errors_known && (held_carrier_errors != last_carrier_errors))
      error_flag <= 1'b1;
    else if (error_write && apb_pwdata[0])
      error_flag <= 1'b0;
  end

  // Take each revision bit from a tie cell of its own, so that a change of metal alone can step the
  // revision by moving the load of one cell from its HI pin to its LO pin or back.
  for (genvar i = 0; i < 8; i++) begin : g_revision
    eia_tie #(
      .VALUE (REVISION[i])
    ) u_tie (
      .value (revision[i])
    );
  end

  // Decode read data and error
  always_comb begin
    read_data    = '0;
    access_error = 1'b0;
    case (word_address)
      ADDR_ID: begin
        read_data    = {ID_LETTERS, revision};
        access_error = apb_pwrite;
      end
      ADDR_CONFIG:
        read_data = config_unpack(config_register);
      ADDR_ANALYSIS:
        read_data = analysis_unpack(analysis_register);
      ADDR_RESYNC:
        read_data = '0;
      ADDR_STATUS: begin
        read_data    = {27'd0, error_flag, apb_core_in_reset, apb_history_ready, apb_flags_valid,
                        apb_discarding};
        access_error = apb_pwrite;
      end
      ADDR_SYMBOL: begin
        read_data    = {8'd0, apb_index, apb_count};
        access_error = apb_pwrite;
      end
      ADDR_COUNTS: begin
        read_data    = {apb_reports, apb_responses};
        access_error = apb_pwrite;
      end
      ADDR_ERROR:
        read_data = {31'd0, error_flag};
      ADDR_SETS: begin
        read_data    = {apb_sets_skipped, apb_sets_averaged};
        access_error = apb_pwrite;
      end
      default:
        access_error = 1'b1;
    endcase
  end

  // Register read data and error in the setup phase and every wait state.
  // These flops have no asynchronous reset, because the first access after release
  // loads them in the last cycle of reset, while the registers still hold their reset values.
  assign read_load = apb_psel && !(apb_penable && apb_pready);

  always_ff @(posedge pclk) begin
    if (read_load) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_data;
      apb_pslverr <= access_error;
    end else if (!presetn) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // APB side: configuration request

  eia_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (rst_n),
    .data_out (core_running_seen)
  );

  eia_sync u_config_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  assign transfer_start = (config_pending || resync_pending) && !config_request && !config_ack_seen &&
                          core_running_seen;

  // Mark configuration for sending, again after either reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      config_pending <= 1'b1;
    else if (!core_running_seen || config_write || analysis_write)
      config_pending <= 1'b1;
    else if (transfer_start)
      config_pending <= 1'b0;
  end

  // Mark resync for sending, drop it at core reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      resync_pending <= 1'b0;
    else if (!core_running_seen)
      resync_pending <= 1'b0;
    else if (resync_write)
      resync_pending <= 1'b1;
    else if (transfer_start)
      resync_pending <= 1'b0;
  end

  // Raise request until acknowledged
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      config_request <= 1'b0;
    else if (!core_running_seen)
      config_request <= 1'b0;
    else if (transfer_start)
      config_request <= 1'b1;
    else if (config_ack_seen)
      config_request <= 1'b0;
  end

  // Hold the bundle while the request is high.
  // No reset here, so that a reset of this side cannot change data that the core may still be sampling.
  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      held_config       <= config_register;
      held_analysis     <= analysis_register;
      held_resync       <= resync_pending;
      held_resync_tag   <= resync_tag_register;
      held_resync_index <= resync_index_register;
    end
  end

  // Core side: configuration acknowledge

  eia_sync u_apb_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (presetn),
    .data_out (apb_running_seen)
  );

  eia_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  assign apb_in_reset    = !apb_running_seen;
  assign transfer_arrive = config_request_seen && !config_ack && apb_running_seen;

  // Acknowledge request, idle while the APB side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_ack <= 1'b0;
    else
      config_ack <= config_request_seen && apb_running_seen;
  end

  // Announce arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_new    <= 1'b0;
      resync_new <= 1'b0;
    end else begin
      cfg_new    <= transfer_arrive;
      resync_new <= transfer_arrive && held_resync;
    end
  end

  // Take bundle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config   <= CONFIG_RESET;
      core_analysis <= ANALYSIS_RESET;
    end else if (transfer_arrive) begin
      core_config   <= held_config;
      core_analysis <= held_analysis;
    end
  end

  assign cfg_word      = config_unpack(core_config);
  assign analysis_word = analysis_unpack(core_analysis);

  // Take resync command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_tag   <= '0;
      resync_index <= '0;
    end else if (transfer_arrive && held_resync) begin
      resync_tag   <= held_resync_tag;
      resync_index <= held_resync_index;
    end
  end

  // Core side: status request

  eia_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  assign status_start = !status_request && !status_ack_seen && apb_running_seen;

  // Raise request until acknowledged, then start over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_request <= 1'b0;
    else if (!apb_running_seen)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= 1'b1;
    else if (status_ack_seen)
      status_request <= 1'b0;
  end

  // Take snapshot while the request is low.
  // No reset here, so that a core reset cannot change data that the APB side may still be sampling.
  always_ff @(posedge clk) begin
    if (status_start) begin
      held_discarding     <= stat_discarding;
      held_history_ready  <= stat_history_ready;
      held_flags_valid    <= stat_flags_valid;
      held_count          <= stat_count;
      held_index          <= stat_index;
      held_carrier_errors <= stat_carrier_errors;
      held_responses      <= stat_responses;
      held_reports        <= stat_reports;
      held_sets_averaged  <= stat_sets_averaged;
      held_sets_skipped   <= stat_sets_skipped;
    end
  end

  // APB side: status acknowledge

  eia_sync u_status_request_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  assign status_arrive = status_request_seen && !status_ack && core_running_seen;

  // Acknowledge request, idle while the core is in reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_seen && core_running_seen;
  end

  // Take snapshot, or hold the core's reset state until its first snapshot
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_discarding    <= 1'b1;
      apb_history_ready <= 1'b0;
      apb_flags_valid   <= CORE_RESET_FLAGS_VALID;
      apb_count         <= '0;
      apb_index         <= CORE_RESET_INDEX;
      apb_responses     <= '0;
      apb_reports       <= '0;
      apb_sets_averaged <= '0;
      apb_sets_skipped  <= '0;
    end else if (!core_running_seen) begin
      apb_discarding    <= 1'b1;
      apb_history_ready <= 1'b0;
      apb_flags_valid   <= CORE_RESET_FLAGS_VALID;
      apb_count         <= '0;
      apb_index         <= CORE_RESET_INDEX;
      apb_responses     <= '0;
      apb_reports       <= '0;
      apb_sets_averaged <= '0;
      apb_sets_skipped  <= '0;
    end else if (status_arrive) begin
      apb_discarding    <= held_discarding;
      apb_history_ready <= held_history_ready;
      apb_flags_valid   <= held_flags_valid;
      apb_count         <= held_count;
      apb_index         <= held_index;
      apb_responses     <= held_responses;
      apb_reports       <= held_reports;
      apb_sets_averaged <= held_sets_averaged;
      apb_sets_skipped  <= held_sets_skipped;
    end
  end

  // Register core_in_reset on the edge on which the other fields load the reset state, so that STATUS
  // never shows it beside the running fields.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_core_in_reset <= 1'b0;
    else
      apb_core_in_reset <= !core_running_seen;
  end

  // Track carrier error count. After a core reset the count restarts from zero; after a reset of
  // this side alone the first snapshot only sets the reference, so that an old count sets no error.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      errors_known        <= 1'b0;
      last_carrier_errors <= '0;
    end else if (!core_running_seen) begin
      errors_known        <= 1'b1;
      last_carrier_errors <= '0;
    end else if (status_arrive) begin
      errors_known        <= 1'b1;
      last_carrier_errors <= held_carrier_errors;
    end
  end

endmodule
