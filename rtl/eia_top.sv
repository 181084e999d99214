// Echo and interference analyzer top

module eia_top #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,
  input  logic [12:0] fft_carrier,
  input  logic        fft_symbol_start,
  input  logic        tu_symbol_strobe,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Fewer than 12 lanes miss the report rate
  if (LANES < 12 || LANES > 16) begin : g_lanes_check
    $error("LANES must lie in 12 to 16");
  end

  // Resets
  logic rst_n_core;
  logic presetn_apb;

  eia_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_core)
  );

  eia_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (presetn_apb)
  );

  // Reset release per unit
  // Each unit takes its own two-stage copy of the synchronized core reset. The copies sit beside their units, so
  // the release reaches every register within a cycle, and all units leave reset on the same edge.
  logic rst_n_regs;

  eia_reset_sync u_regs_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_regs)
  );

  logic rst_n_input;

  eia_reset_sync u_input_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_input)
  );

  logic rst_n_pilot;

  eia_reset_sync u_pilot_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_pilot)
  );

  logic rst_n_hist;

  eia_reset_sync u_hist_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_hist)
  );

  logic rst_n_seq;

  eia_reset_sync u_seq_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_seq)
  );

  logic rst_n_recon;

  eia_reset_sync u_recon_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_recon)
  );

  logic rst_n_avg;

  eia_reset_sync u_avg_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_avg)
  );

  logic rst_n_report;

  eia_reset_sync u_report_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_report)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register file
  logic [31:0] cfg_word;
  logic [31:0] analysis_word;
  logic        cfg_new;
  logic        resync_new;
  logic [15:0] resync_tag;
  logic [7:0]  resync_index;
  logic        apb_in_reset;
  logic        stat_discarding;
  logic        stat_history_ready;
  logic        stat_flags_valid;
  logic [15:0] stat_count;
  logic [7:0]  stat_index;
  logic [7:0]  stat_carrier_errors;
  logic [15:0] stat_responses;
  logic [15:0] stat_reports;
  logic [15:0] stat_sets_averaged;
  logic [15:0] stat_sets_skipped;

  eia_apb_regs u_regs (
    .pclk                (pclk),
    .presetn             (presetn_apb),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (rst_n_regs),
    .cfg_word            (cfg_word),
    .analysis_word       (analysis_word),
    .cfg_new             (cfg_new),
    .resync_new          (resync_new),
    .resync_tag          (resync_tag),
    .resync_index        (resync_index),
    .apb_in_reset        (apb_in_reset),
    .stat_discarding     (stat_discarding),
    .stat_history_ready  (stat_history_ready),
    .stat_flags_valid    (stat_flags_valid),
    .stat_count          (stat_count),
    .stat_index          (stat_index),
    .stat_carrier_errors (stat_carrier_errors),
    .stat_responses      (stat_responses),
    .stat_reports        (stat_reports),
    .stat_sets_averaged  (stat_sets_averaged),
    .stat_sets_skipped   (stat_sets_skipped)
  );

  // Input stage
  logic        restart;
  logic        history_ready;
  logic [1:0]  app_qam;
  logic [2:0]  app_alpha_b;
  logic [2:0]  app_alpha_e;
  logic [9:0]  app_split;
  logic [3:0]  app_thresh;
  logic [4:0]  app_dx;
  logic [3:0]  app_frac_step;
  logic [11:0] app_last;
  logic [12:0] app_kmax;
  logic [7:0]  app_groups;
  logic [12:0] app_guard_bins;
  logic [7:0]  app_h0;
  logic [9:0]  app_delay_shift;
  logic        app_flags_valid;

  logic        cell_valid;
  logic        cell_first;
  logic [12:0] cell_k;
  logic [11:0] cell_i;
  logic [11:0] cell_q;
  logic [7:0]  cell_index;
  logic [1:0]  cell_boost;
  logic [9:0]  cell_theta;
  logic [1:0]  cell_dx_shift;
  logic        cell_pilot;

  logic        data_valid;
  logic [12:0] data_k;
  logic [11:0] data_i;
  logic [11:0] data_q;
  logic        sym_start;
  logic [15:0] sym_count;
  logic [15:0] sym_tag;
  logic        sym_err_on;
  logic        sym_err_load;
  logic        sym_end;
  logic        sym_end_cut;
  logic        sym_skip;

  eia_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n_input),
    .fft_valid           (fft_valid),
    .fft_ready           (fft_ready),
    .fft_i               (fft_i),
    .fft_q               (fft_q),
    .fft_carrier         (fft_carrier),
    .fft_symbol_start    (fft_symbol_start),
    .tu_symbol_strobe    (tu_symbol_strobe),
    .cfg_word            (cfg_word),
    .analysis_word       (analysis_word),
    .cfg_new             (cfg_new),
    .resync_new          (resync_new),
    .resync_tag          (resync_tag),
    .resync_index        (resync_index),
    .apb_in_reset        (apb_in_reset),
    .stat_discarding     (stat_discarding),
    .stat_history_ready  (stat_history_ready),
    .stat_flags_valid    (stat_flags_valid),
    .stat_count          (stat_count),
    .stat_index          (stat_index),
    .stat_sets_averaged  (stat_sets_averaged),
    .stat_sets_skipped   (stat_sets_skipped),
    .stat_carrier_errors (stat_carrier_errors),
    .restart             (restart),
    .discarding          (),
    .history_ready       (history_ready),
    .app_qam             (app_qam),
    .app_alpha_b         (app_alpha_b),
    .app_alpha_e         (app_alpha_e),
    .app_split           (app_split),
    .app_thresh          (app_thresh),
    .app_dx              (app_dx),
    .app_dy              (),
    .app_frac_step       (app_frac_step),
    .app_last            (app_last),
    .app_kmax            (app_kmax),
    .app_groups          (app_groups),
    .app_guard_bins      (app_guard_bins),
    .app_h0              (app_h0),
    .app_delay_shift     (app_delay_shift),
    .app_flags_valid     (app_flags_valid),
    .cell_valid          (cell_valid),
    .cell_first          (cell_first),
    .cell_k              (cell_k),
    .cell_i              (cell_i),
    .cell_q              (cell_q),
    .cell_index          (cell_index),
    .cell_boost          (cell_boost),
    .cell_theta          (cell_theta),
    .cell_dx_shift       (cell_dx_shift),
    .cell_pilot          (cell_pilot),
    .data_valid          (data_valid),
    .data_k              (data_k),
    .data_i              (data_i),
    .data_q              (data_q),
    .sym_start           (sym_start),
    .sym_count           (sym_count),
    .sym_tag             (sym_tag),
    .sym_err_on          (sym_err_on),
    .sym_err_load        (sym_err_load),
    .sym_end             (sym_end),
    .sym_end_cut         (sym_end_cut),
    .sym_skip            (sym_skip)
  );

  // Pilot unit and its clock gate
  logic pilot_clk;
  logic pilot_enable;

  eia_clock_gate u_gate_pilot (
    .clk         (clk),
    .enable      (pilot_enable),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  logic        hist_write;
  logic [11:0] hist_position;
  logic [31:0] hist_data;

  eia_pilot u_pilot (
    .clk           (pilot_clk),
    .free_clk      (clk),
    .rst_n         (rst_n_pilot),
    .clock_enable  (pilot_enable),
    .cell_valid    (cell_valid),
    .cell_first    (cell_first),
    .cell_k        (cell_k),
    .cell_i        (cell_i),
    .cell_q        (cell_q),
    .cell_index    (cell_index),
    .cell_boost    (cell_boost),
    .cell_theta    (cell_theta),
    .cell_dx_shift (cell_dx_shift),
    .cell_pilot    (cell_pilot),
    .app_kmax      (app_kmax),
    .hist_write    (hist_write),
    .hist_position (hist_position),
    .hist_data     (hist_data)
  );

  // Pilot history and its clock gate
  logic hist_clk;
  logic hist_enable;

  eia_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (hist_enable),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  logic         recon_read;
  logic [11:0]  recon_center;
  logic [255:0] recon_taps;
  logic         broadcast_read;
  logic [11:0]  broadcast_position;
  logic [31:0]  broadcast_data;

  eia_pilot_hist u_hist (
    .clk                (hist_clk),
    .free_clk           (clk),
    .rst_n              (rst_n_hist),
    .clock_enable       (hist_enable),
    .app_last           (app_last),
    .hist_write         (hist_write),
    .hist_position      (hist_position),
    .hist_data          (hist_data),
    .recon_read         (recon_read),
    .recon_center       (recon_center),
    .recon_taps         (recon_taps),
    .broadcast_read     (broadcast_read),
    .broadcast_position (broadcast_position),
    .broadcast_data     (broadcast_data)
  );

  // Correlator sequencer and its clock gate
  logic seq_clk;
  logic seq_enable;

  eia_clock_gate u_gate_seq (
    .clk         (clk),
    .enable      (seq_enable),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  logic [LANES-1:0]    lane_sample_valid;
  logic [LANES-1:0]    lane_sample_first;
  logic [LANES-1:0]    lane_sample_last;
  logic [16*LANES-1:0] lane_sample_i;
  logic [16*LANES-1:0] lane_sample_q;
  logic [10*LANES-1:0] lane_pass_phase;
  logic [5*LANES-1:0]  lane_pass_lanes;
  logic [LANES-1:0]    lane_result_done;
  logic [32*LANES-1:0] lane_result_re;
  logic [32*LANES-1:0] lane_result_im;

  logic        bin_valid;
  logic        bin_ready;
  logic [9:0]  bin_index;
  logic [31:0] bin_re;
  logic [31:0] bin_im;
  logic        bin_first;
  logic        bin_last;

  eia_corr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (seq_clk),
    .free_clk           (clk),
    .rst_n              (rst_n_seq),
    .clock_enable       (seq_enable),
    .restart            (restart),
    .history_ready      (history_ready),
    .app_last           (app_last),
    .app_delay_shift    (app_delay_shift),
    .broadcast_read     (broadcast_read),
    .broadcast_position (broadcast_position),
    .broadcast_data     (broadcast_data),
    .lane_sample_valid  (lane_sample_valid),
    .lane_sample_first  (lane_sample_first),
    .lane_sample_last   (lane_sample_last),
    .lane_sample_i      (lane_sample_i),
    .lane_sample_q      (lane_sample_q),
    .lane_pass_phase    (lane_pass_phase),
    .lane_pass_lanes    (lane_pass_lanes),
    .lane_result_done   (lane_result_done),
    .lane_result_re     (lane_result_re),
    .lane_result_im     (lane_result_im),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_index          (bin_index),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .bin_first          (bin_first),
    .bin_last           (bin_last)
  );

  // Delay-bin lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic rst_n_lane;

    eia_reset_sync u_reset_sync (
      .clk        (clk),
      .rst_n      (rst_n_core),
      .scan_mode  (scan_mode),
      .rst_n_sync (rst_n_lane)
    );

    eia_corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n_lane),
      .scan_en      (scan_en),
      .lane_index   (5'(lane)),
      .sample_valid (lane_sample_valid[lane]),
      .sample_first (lane_sample_first[lane]),
      .sample_last  (lane_sample_last[lane]),
      .sample_i     (lane_sample_i[16*lane +: 16]),
      .sample_q     (lane_sample_q[16*lane +: 16]),
      .pass_phase   (lane_pass_phase[10*lane +: 10]),
      .pass_lanes   (lane_pass_lanes[5*lane +: 5]),
      .result_done  (lane_result_done[lane]),
      .result_re    (lane_result_re[32*lane +: 32]),
      .result_im    (lane_result_im[32*lane +: 32])
    );
  end

  // Reconstruction and its clock gate
  logic recon_clk;
  logic recon_enable;

  eia_clock_gate u_gate_recon (
    .clk         (clk),
    .enable      (recon_enable),
    .test_enable (scan_en),
    .gated_clk   (recon_clk)
  );

  logic        group_valid;
  logic [7:0]  group_index;
  logic [31:0] group_sum;
  logic        group_last;
  logic [15:0] group_count;
  logic [15:0] group_tag;
  logic        group_load;
  logic        group_abort;

  eia_recon u_recon (
    .clk           (recon_clk),
    .free_clk      (clk),
    .rst_n         (rst_n_recon),
    .clock_enable  (recon_enable),
    .app_qam       (app_qam),
    .app_dx        (app_dx),
    .app_frac_step (app_frac_step),
    .app_h0        (app_h0),
    .app_groups    (app_groups),
    .data_valid    (data_valid),
    .data_k        (data_k),
    .data_i        (data_i),
    .data_q        (data_q),
    .sym_start     (sym_start),
    .sym_count     (sym_count),
    .sym_tag       (sym_tag),
    .sym_err_on    (sym_err_on),
    .sym_err_load  (sym_err_load),
    .sym_end       (sym_end),
    .sym_end_cut   (sym_end_cut),
    .sym_skip      (sym_skip),
    .recon_read    (recon_read),
    .recon_center  (recon_center),
    .recon_taps    (recon_taps),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_sum     (group_sum),
    .group_last    (group_last),
    .group_count   (group_count),
    .group_tag     (group_tag),
    .group_load    (group_load),
    .group_abort   (group_abort)
  );

  // Averaging and its clock gate
  logic avg_clk;
  logic avg_enable;

  eia_clock_gate u_gate_avg (
    .clk         (clk),
    .enable      (avg_enable),
    .test_enable (scan_en),
    .gated_clk   (avg_clk)
  );

  logic        resp_pending;
  logic [15:0] resp_number;
  logic [9:0]  resp_main;
  logic [31:0] resp_main_power;
  logic        resp_flags_valid;
  logic [12:0] resp_guard_bins;
  logic [6:0]  resp_lobe_bins;
  logic [9:0]  resp_split;
  logic [3:0]  resp_thresh;
  logic [7:0]  resp_groups;
  logic        err_valid;
  logic [15:0] err_count;
  logic [15:0] err_tag;
  logic [7:0]  err_groups;
  logic        report_start;
  logic        report_active;
  logic        report_err_release;
  logic        report_read;
  logic        report_read_error;
  logic [9:0]  report_read_index;
  logic        report_read_grant;
  logic [31:0] report_data;

  eia_avg u_avg (
    .clk                (avg_clk),
    .free_clk           (clk),
    .rst_n              (rst_n_avg),
    .clock_enable       (avg_enable),
    .restart            (restart),
    .app_alpha_b        (app_alpha_b),
    .app_alpha_e        (app_alpha_e),
    .app_split          (app_split),
    .app_thresh         (app_thresh),
    .app_groups         (app_groups),
    .app_guard_bins     (app_guard_bins),
    .app_flags_valid    (app_flags_valid),
    .app_last           (app_last),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_index          (bin_index),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .bin_first          (bin_first),
    .bin_last           (bin_last),
    .group_valid        (group_valid),
    .group_index        (group_index),
    .group_sum          (group_sum),
    .group_last         (group_last),
    .group_count        (group_count),
    .group_tag          (group_tag),
    .group_load         (group_load),
    .group_abort        (group_abort),
    .resp_pending       (resp_pending),
    .resp_number        (resp_number),
    .resp_main          (resp_main),
    .resp_main_power    (resp_main_power),
    .resp_flags_valid   (resp_flags_valid),
    .resp_guard_bins    (resp_guard_bins),
    .resp_lobe_bins     (resp_lobe_bins),
    .resp_split         (resp_split),
    .resp_thresh        (resp_thresh),
    .resp_groups        (resp_groups),
    .err_valid          (err_valid),
    .err_count          (err_count),
    .err_tag            (err_tag),
    .err_groups         (err_groups),
    .report_start       (report_start),
    .report_active      (report_active),
    .report_err_release (report_err_release),
    .report_read        (report_read),
    .report_read_error  (report_read_error),
    .report_read_index  (report_read_index),
    .report_read_grant  (report_read_grant),
    .report_data        (report_data),
    .stat_responses     (stat_responses)
  );

  // Report and its clock gate
  logic report_clk;
  logic report_enable;

  eia_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (report_enable),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  eia_report u_report (
    .clk                (report_clk),
    .free_clk           (clk),
    .rst_n              (rst_n_report),
    .clock_enable       (report_enable),
    .resp_pending       (resp_pending),
    .resp_number        (resp_number),
    .resp_main          (resp_main),
    .resp_main_power    (resp_main_power),
    .resp_flags_valid   (resp_flags_valid),
    .resp_guard_bins    (resp_guard_bins),
    .resp_lobe_bins     (resp_lobe_bins),
    .resp_split         (resp_split),
    .resp_thresh        (resp_thresh),
    .resp_groups        (resp_groups),
    .err_valid          (err_valid),
    .err_count          (err_count),
    .err_tag            (err_tag),
    .err_groups         (err_groups),
    .report_start       (report_start),
    .report_active      (report_active),
    .report_err_release (report_err_release),
    .report_read        (report_read),
    .report_read_error  (report_read_error),
    .report_read_index  (report_read_index),
    .report_read_grant  (report_read_grant),
    .report_data        (report_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .stat_reports       (stat_reports)
  );

endmodule
