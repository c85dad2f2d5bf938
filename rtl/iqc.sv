// IQ and frequency-offset corrector of four diversity branches
module iqc
  import iqc_pkg::*;
#(
  parameter int TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [3:0]  dec_valid,
  input  logic [47:0] dec_i,
  input  logic [47:0] dec_q,
  output logic [3:0]  fft_valid,
  output logic [55:0] fft_i,
  output logic [55:0] fft_q,
  output logic        sym_req_valid,
  output logic [1:0]  sym_req_branch,
  output logic [23:0] sym_req_data,
  input  logic        sym_valid,
  input  logic [71:0] sym_data,
  input  logic        trk_valid,
  input  logic        trk_good,
  input  logic [19:0] trk_offset,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  iqc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  iqc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Configuration and status crossing
  iqc_cfg_t    cfg;
  logic        cfg_restart;
  logic        cfg_captured;
  iqc_status_t status;
  iqc_cfg_t    committed;
  iqc_cfg_t    held_cfg;
  logic [10:0] sram_select;
  logic        access_valid;
  logic [1:0]  access_kind;
  logic [9:0]  access_index;
  logic [31:0] access_wdata;
  logic        core_alive;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        corr_read_req;
  logic [1:0]  corr_read_memory;
  logic [7:0]  corr_read_address;
  logic        corr_read_ack;
  logic [47:0] corr_read_data;
  logic        hist_read_req;
  logic        hist_read_memory;
  logic [7:0]  hist_read_address;
  logic        hist_read_ack;
  logic [63:0] hist_read_data;

  iqc_apb #(
    .TAPS (TAPS)
  ) u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .committed    (committed),
    .sram_select  (sram_select),
    .access_valid (access_valid),
    .access_kind  (access_kind),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .core_alive   (core_alive),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .held_cfg     (held_cfg)
  );

  iqc_cdc u_cdc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (scan_en),
    .committed         (committed),
    .sram_select       (sram_select),
    .access_valid      (access_valid),
    .access_kind       (access_kind),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .core_alive        (core_alive),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .held_cfg          (held_cfg),
    .cfg               (cfg),
    .cfg_restart       (cfg_restart),
    .cfg_captured      (cfg_captured),
    .status            (status),
    .corr_read_req     (corr_read_req),
    .corr_read_memory  (corr_read_memory),
    .corr_read_address (corr_read_address),
    .corr_read_ack     (corr_read_ack),
    .corr_read_data    (corr_read_data),
    .hist_read_req     (hist_read_req),
    .hist_read_memory  (hist_read_memory),
    .hist_read_address (hist_read_address),
    .hist_read_ack     (hist_read_ack),
    .hist_read_data    (hist_read_data)
  );

  // P1: slot selection
  logic                      p1_valid;
  logic [1:0]                p1_branch;
  logic [11:0]               p1_i;
  logic [11:0]               p1_q;
  logic [BRANCHES-1:0]       overrun_seen;
  logic [BRANCHES-1:0][15:0] overruns;

  iqc_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .p1_valid     (p1_valid),
    .p1_branch    (p1_branch),
    .p1_i         (p1_i),
    .p1_q         (p1_q),
    .overrun_seen (overrun_seen),
    .overruns     (overruns)
  );

  // Fade, hold and restore
  logic [BRANCHES-1:0]                     hold;
  logic [BRANCHES-1:0]                     fade;
  logic [BRANCHES-1:0]                     armed;
  logic [BRANCHES-1:0][4:0]                write_pointer;
  logic [BRANCHES-1:0][5:0]                valid_records;
  logic                                    restore_valid;
  logic [1:0]                              restore_branch;
  logic [MAX_TAPS-1:0][17:0]               restore_tap_i;
  logic [MAX_TAPS-1:0][17:0]               restore_tap_q;
  logic [MAX_TAPS-1:0][13:0]               restore_mom_i;
  logic [MAX_TAPS-1:0][13:0]               restore_mom_q;
  logic [19:0]                             restore_dc_i;
  logic [19:0]                             restore_dc_q;
  logic [23:0]                             restore_est;

  // P1 to P2: DC removal
  logic                      x_valid;
  logic [1:0]                x_branch;
  logic [11:0]               x_i;
  logic [11:0]               x_q;
  logic [19:0]               x_dc_i;
  logic [19:0]               x_dc_q;
  logic [BRANCHES-1:0][19:0] dc_i;
  logic [BRANCHES-1:0][19:0] dc_q;

  iqc_dc u_dc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .p1_valid       (p1_valid),
    .p1_branch      (p1_branch),
    .p1_i           (p1_i),
    .p1_q           (p1_q),
    .hold           (hold),
    .restore_valid  (restore_valid),
    .restore_branch (restore_branch),
    .restore_dc_i   (restore_dc_i),
    .restore_dc_q   (restore_dc_q),
    .x_valid        (x_valid),
    .x_branch       (x_branch),
    .x_i            (x_i),
    .x_q            (x_q),
    .x_dc_i         (x_dc_i),
    .x_dc_q         (x_dc_q),
    .dc_i           (dc_i),
    .dc_q           (dc_q)
  );

  // P2 to P6: widely-linear corrector
  logic                                    y_valid;
  logic [1:0]                              y_branch;
  logic [11:0]                             y_i;
  logic [11:0]                             y_q;
  logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_i;
  logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_q;
  logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_i;
  logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_q;

  iqc_wlc #(
    .TAPS (TAPS)
  ) u_wlc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .x_valid        (x_valid),
    .x_branch       (x_branch),
    .x_i            (x_i),
    .x_q            (x_q),
    .hold           (hold),
    .restore_valid  (restore_valid),
    .restore_branch (restore_branch),
    .restore_tap_i  (restore_tap_i),
    .restore_tap_q  (restore_tap_q),
    .restore_mom_i  (restore_mom_i),
    .restore_mom_q  (restore_mom_q),
    .y_valid        (y_valid),
    .y_branch       (y_branch),
    .y_i            (y_i),
    .y_q            (y_q),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .mom_i          (mom_i),
    .mom_q          (mom_q)
  );

  // Oscillators and phase CORDIC
  logic [BRANCHES-1:0][23:0] est;
  logic [BRANCHES-1:0][23:0] est_used;
  logic [15:0]               rot_c;
  logic [15:0]               rot_s;
  logic [23:0]               x_est;
  logic [23:0]               trk_int;
  logic [BRANCHES-1:0][23:0] freq;

  iqc_nco u_nco (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .trk_valid  (trk_valid),
    .trk_good   (trk_good),
    .trk_offset (trk_offset),
    .p1_valid   (p1_valid),
    .p1_branch  (p1_branch),
    .est        (est_used),
    .rot_c      (rot_c),
    .rot_s      (rot_s),
    .x_est      (x_est),
    .trk_int    (trk_int),
    .freq       (freq)
  );

  // P4 to P9: derotator
  iqc_derotator u_derotator (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .y_valid   (y_valid),
    .y_branch  (y_branch),
    .y_i       (y_i),
    .y_q       (y_q),
    .rot_c     (rot_c),
    .rot_s     (rot_s),
    .fft_valid (fft_valid),
    .fft_i     (fft_i),
    .fft_q     (fft_q)
  );

  // Guard-interval correlator and symbol memory requests
  logic                      tag_valid;
  logic [1:0]                tag_branch;
  logic                      tag_log;
  logic                      win_valid;
  logic [1:0]                win_branch;
  logic [7:0]                win_position;
  logic [23:0]               win_v_i;
  logic [23:0]               win_v_q;
  logic                      win_last;
  logic [BRANCHES-1:0][15:0] missing;
  logic [15:0]               answer_err;

  iqc_gi_corr u_gi_corr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .cfg_restart    (cfg_restart),
    .x_valid        (x_valid),
    .x_branch       (x_branch),
    .x_i            (x_i),
    .x_q            (x_q),
    .hold           (hold),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_req_valid  (sym_req_valid),
    .sym_req_branch (sym_req_branch),
    .sym_req_data   (sym_req_data),
    .tag_valid      (tag_valid),
    .tag_branch     (tag_branch),
    .tag_log        (tag_log),
    .win_valid      (win_valid),
    .win_branch     (win_branch),
    .win_position   (win_position),
    .win_v_i        (win_v_i),
    .win_v_q        (win_v_q),
    .win_last       (win_last),
    .missing        (missing),
    .answer_err     (answer_err)
  );

  // Correlation windows, peak search and frequency loop
  logic [BRANCHES-1:0]       first_window;
  logic [BRANCHES-1:0][7:0]  peak_position;
  logic [BRANCHES-1:0][15:0] peak_angle;

  iqc_window u_window (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .cfg_restart       (cfg_restart),
    .p1_valid          (p1_valid),
    .p1_branch         (p1_branch),
    .x_valid           (x_valid),
    .x_branch          (x_branch),
    .hold              (hold),
    .win_valid         (win_valid),
    .win_branch        (win_branch),
    .win_position      (win_position),
    .win_v_i           (win_v_i),
    .win_v_q           (win_v_q),
    .win_last          (win_last),
    .restore_valid     (restore_valid),
    .restore_branch    (restore_branch),
    .restore_est       (restore_est),
    .corr_read_req     (corr_read_req),
    .corr_read_memory  (corr_read_memory),
    .corr_read_address (corr_read_address),
    .est               (est),
    .est_used          (est_used),
    .first_window      (first_window),
    .peak_position     (peak_position),
    .peak_angle        (peak_angle),
    .corr_read_ack     (corr_read_ack),
    .corr_read_data    (corr_read_data)
  );

  // History records and restore
  iqc_logger #(
    .TAPS (TAPS)
  ) u_logger (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_captured      (cfg_captured),
    .cfg               (cfg),
    .tap_i             (tap_i),
    .tap_q             (tap_q),
    .mom_i             (mom_i),
    .mom_q             (mom_q),
    .x_valid           (x_valid),
    .x_branch          (x_branch),
    .x_i               (x_i),
    .x_q               (x_q),
    .x_dc_i            (x_dc_i),
    .x_dc_q            (x_dc_q),
    .x_est             (x_est),
    .tag_valid         (tag_valid),
    .tag_branch        (tag_branch),
    .tag_log           (tag_log),
    .hist_read_req     (hist_read_req),
    .hist_read_memory  (hist_read_memory),
    .hist_read_address (hist_read_address),
    .hold              (hold),
    .fade              (fade),
    .armed             (armed),
    .write_pointer     (write_pointer),
    .valid_records     (valid_records),
    .restore_valid     (restore_valid),
    .restore_branch    (restore_branch),
    .restore_tap_i     (restore_tap_i),
    .restore_tap_q     (restore_tap_q),
    .restore_mom_i     (restore_mom_i),
    .restore_mom_q     (restore_mom_q),
    .restore_dc_i      (restore_dc_i),
    .restore_dc_q      (restore_dc_q),
    .restore_est       (restore_est),
    .hist_read_ack     (hist_read_ack),
    .hist_read_data    (hist_read_data)
  );

  // Status of the core for the register map
  iqc_branch_status_t [BRANCHES-1:0] branch_status;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_status
    assign branch_status[b] = '{
      held:          hold[b],
      fade:          fade[b],
      armed:         armed[b],
      first_window:  first_window[b],
      overrun_seen:  overrun_seen[b],
      write_pointer: write_pointer[b],
      valid_records: valid_records[b],
      overruns:      overruns[b],
      missing:       missing[b],
      est:           est[b],
      freq:          freq[b],
      dc_i:          dc_i[b],
      dc_q:          dc_q[b],
      peak_position: peak_position[b],
      peak_angle:    peak_angle[b],
      tap_i:         tap_i[b],
      tap_q:         tap_q[b],
      mom_i:         mom_i[b],
      mom_q:         mom_q[b]
    };
  end

  assign status = '{
    branch:     branch_status,
    trk_int:    trk_int,
    answer_err: answer_err
  };

endmodule
