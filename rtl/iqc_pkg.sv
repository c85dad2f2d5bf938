// Shared types and constants of the IQC block
package iqc_pkg;

  localparam int BRANCHES = 4;
  localparam int MAX_TAPS = 3;

  // configuration as the core uses it
  typedef struct packed {
    logic                      dc_en;
    logic                      adapt_en;
    logic                      corr_en;
    logic                      freq_en;
    logic                      log_en;
    logic                      trk_en;
    logic                      fade_en;
    logic [3:0]                nlog2;
    logic [14:0]               guard;
    logic [16:0]               window;
    logic [7:0]                frame_syms;
    logic [16:0]               frame_gap;
    logic [3:0]                dc_shift;
    logic [4:0]                mu_shift;
    logic [4:0]                win_scale;
    logic [2:0]                win_leak;
    logic [2:0]                freq_shift;
    logic [3:0]                trk_shift;
    logic [3:0]                amp_shift;
    logic [4:0]                restore_dist;
    logic [15:0]               fade_low;
    logic [15:0]               fade_high;
    logic [BRANCHES-1:0][23:0] base_freq;
  } iqc_cfg_t;

  localparam iqc_cfg_t CFG_DEFAULT = '{
    dc_en:        1'b1,
    adapt_en:     1'b1,
    corr_en:      1'b1,
    freq_en:      1'b1,
    log_en:       1'b1,
    trk_en:       1'b1,
    fade_en:      1'b1,
    nlog2:        4'd14,
    guard:        15'd4096,
    window:       17'd0,
    frame_syms:   8'd0,
    frame_gap:    17'd0,
    dc_shift:     4'd10,
    mu_shift:     5'd12,
    win_scale:    5'd8,
    win_leak:     3'd3,
    freq_shift:   3'd2,
    trk_shift:    4'd4,
    amp_shift:    4'd6,
    restore_dist: 5'd4,
    fade_low:     16'd64,
    fade_high:    16'd128,
    base_freq:    '0
  };

  // per-branch status seen over APB
  typedef struct packed {
    logic                         held;
    logic                         fade;
    logic                         armed;
    logic                         first_window;
    logic                         overrun_seen;
    logic [4:0]                   write_pointer;
    logic [5:0]                   valid_records;
    logic [15:0]                  overruns;
    logic [15:0]                  missing;
    logic [23:0]                  est;
    logic [23:0]                  freq;
    logic [19:0]                  dc_i;
    logic [19:0]                  dc_q;
    logic [7:0]                   peak_position;
    logic [15:0]                  peak_angle;
    logic [MAX_TAPS-1:0][17:0]    tap_i;
    logic [MAX_TAPS-1:0][17:0]    tap_q;
    logic [MAX_TAPS-1:0][13:0]    mom_i;
    logic [MAX_TAPS-1:0][13:0]    mom_q;
  } iqc_branch_status_t;

  typedef struct packed {
    logic [BRANCHES-1:0] [$bits(iqc_branch_status_t)-1:0] branch;
    logic [23:0]                  trk_int;
    logic [15:0]                  answer_err;
  } iqc_status_t;

  // derotator CORDIC on the phase
  localparam int PHASE_ROTATIONS = 15;
  localparam logic signed [17:0] PHASE_GAIN_START = 18'sd39797;
  localparam logic [PHASE_ROTATIONS-1:0][23:0] PHASE_ATAN = {
    24'd163, 24'd326, 24'd652, 24'd1304, 24'd2608, 24'd5215, 24'd10430,
    24'd20860, 24'd41718, 24'd83416, 24'd166669, 24'd332050, 24'd654136,
    24'd1238021, 24'd2097152
  };

  // vectoring CORDIC of the peak search
  localparam int ANGLE_ROTATIONS = 14;
  localparam logic [ANGLE_ROTATIONS-1:0][15:0] ANGLE_ATAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd326,
    16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

endpackage
