// Numerically controlled oscillators and the phase CORDIC
//
// Each branch has a phase register that steps by its frequency word when a
// sample of the branch takes its slot. The word is the sum of the base
// frequency, the branch's estimate and the tracker integral as they stand in
// that cycle. Every cycle the next phase of the slot's branch enters a
// rotation-mode CORDIC, which gives C and S seven cycles later, when the next
// sample of that branch reaches P4 and is derotated by exactly that phase.
module iqc_nco
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      trk_valid,
  input  logic                      trk_good,
  input  logic [19:0]               trk_offset,
  input  logic                      p1_valid,
  input  logic [1:0]                p1_branch,
  input  logic [BRANCHES-1:0][23:0] est,
  output logic [15:0]               rot_c,
  output logic [15:0]               rot_s,
  output logic [23:0]               x_est,
  output logic [23:0]               trk_int,
  output logic [BRANCHES-1:0][23:0] freq
);

  // CORDIC state after a number of micro-rotations. Over all phases x stays
  // between 39797 and 65540 and y within +-47027, so x is held unsigned and
  // both in 17 bits.
  typedef struct packed {
    logic [16:0] x;
    logic [16:0] y;
    logic [23:0] z;
  } rotation_t;

  // A subtraction adds the inverted operand with its carry-in on an extra
  // low bit, so that each coordinate takes one adder of two rows.
  function automatic rotation_t rotate(input rotation_t value, input int i);
    logic        positive;
    logic [16:0] x_shifted;
    logic [16:0] y_shifted;
    logic [17:0] x_sum;
    logic [17:0] y_sum;
    logic [24:0] z_sum;
    positive = ~value.z[23];
    x_shifted = value.x >> i;
    y_shifted = 17'($signed(value.y) >>> i);
    x_sum = {value.x, 1'b1} + {y_shifted ^ {17{positive}}, positive};
    y_sum = {value.y, 1'b1} + {x_shifted ^ {17{~positive}}, ~positive};
    z_sum = {value.z, 1'b1} + {PHASE_ATAN[i] ^ {24{positive}}, positive};
    rotate.x = x_sum[17:1];
    rotate.y = y_sum[17:1];
    rotate.z = z_sum[24:1];
  endfunction

  function automatic rotation_t rotate_range(input rotation_t value, input int first, input int count);
    rotation_t result;
    result = value;
    for (int i = first; i < first + count; i++) begin
      result = rotate(result, i);
    end
    return result;
  endfunction

  function automatic rotation_t start(input logic [23:0] residual);
    start.x = 17'(PHASE_GAIN_START);
    start.y = '0;
    start.z = residual;
  endfunction

  // Three rotations per stage after the first
  localparam int STAGES = 5;
  localparam int PER_STAGE = PHASE_ROTATIONS / STAGES;

  // x and y after the first four rotations, for every set of directions.
  // The fourth direction is the sign of the residual that the first stage
  // registers, so the table takes one rotation off the second stage.
  localparam int TABLE_ROTATIONS = PER_STAGE + 1;

  function automatic logic [2**TABLE_ROTATIONS-1:0][33:0] first_table();
    for (int code = 0; code < 2**TABLE_ROTATIONS; code++) begin
      rotation_t value;
      value = start('0);
      for (int i = 0; i < TABLE_ROTATIONS; i++) begin
        value.z = code[i] ? 24'hffffff : 24'h000000;
        value = rotate(value, i);
      end
      first_table[code] = {value.x, value.y};
    end
  endfunction

  localparam logic [2**TABLE_ROTATIONS-1:0][33:0] FIRST_XY = first_table();

  // Reset values: the pipeline as it stands after phase 0 for ever
  function automatic rotation_t zero_after(input int stage);
    return rotate_range(start('0), 0, PER_STAGE * stage);
  endfunction

  function automatic logic [15:0] round_by_4(input logic [17:0] value);
    logic round_up;
    round_up = value[1] & (~value[17] | value[0]);
    return value[17:2] + 16'(round_up);
  endfunction

  function automatic logic [17:0] x_wide(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  function automatic logic [17:0] y_wide(input logic [16:0] value);
    return {value[16], value};
  endfunction

  function automatic logic [2:0] zero_directions();
    rotation_t value;
    value = start('0);
    for (int i = 0; i < PER_STAGE; i++) begin
      zero_directions[i] = value.z[23];
      value = rotate(value, i);
    end
  endfunction

  localparam rotation_t ZERO_LAST = zero_after(STAGES);
  localparam logic [15:0] ZERO_C = round_by_4(x_wide(ZERO_LAST.x));
  localparam logic [15:0] ZERO_S = round_by_4(y_wide(ZERO_LAST.y));

  // Tracker word, integrated in the cycle after it is presented
  logic        word_valid;
  logic [19:0] word_offset;
  logic [3:0]  word_shift;
  logic        shift_enable;
  logic        shift_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_offset <= '0;
    end else begin
      word_valid <= trk_valid & trk_good & cfg.trk_en;
      word_offset <= trk_offset;
    end
  end

  // The shift follows the configuration, so it is clocked only when it
  // changes. The offset comes from a port with too little setup slack for a
  // gate and stays on clk.
  assign shift_enable = cfg.trk_shift != word_shift;

  iqc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_shift <= '0;
    end else begin
      word_shift <= cfg.trk_shift;
    end
  end

  // trk = sat_24(trk + rnd(trk_offset, TRK_SHIFT))
  logic [20:0] offset_guard;
  logic [20:0] offset_mask;
  logic [19:0] offset_shifted;
  logic        offset_round_up;
  logic [24:0] tracker_sum;

  assign offset_guard = {word_offset, 1'b0};
  assign offset_mask = (21'd1 << word_shift) - 21'd1;
  assign offset_shifted = 20'($signed(word_offset) >>> word_shift);
  assign offset_round_up = offset_guard[{1'b0, word_shift}] & (~word_offset[19] | ((offset_guard & offset_mask) != '0));
  assign tracker_sum = 25'($signed(trk_int)) + 25'($signed(offset_shifted)) + 25'(offset_round_up);

  logic tracker_clk;

  iqc_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_int <= '0;
    end else if ($signed(tracker_sum) > 25'sd8388607) begin
      trk_int <= 24'h7fffff;
    end else if ($signed(tracker_sum) < -25'sd8388608) begin
      trk_int <= 24'h800000;
    end else begin
      trk_int <= tracker_sum[23:0];
    end
  end

  // P1: phase step of the slot's branch
  logic [BRANCHES-1:0][23:0] phase;
  logic [23:0]               slot_phase;
  logic [23:0]               slot_freq;
  logic [23:0]               next_phase;

  assign slot_phase = phase[p1_branch];
  assign slot_freq = cfg.base_freq[p1_branch] + est[p1_branch] + trk_int;
  assign next_phase = p1_valid ? slot_phase + slot_freq : slot_phase;

  // Phase registers, and the frequency words kept for the status registers,
  // each refreshed in the branch's slot
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic        slot_here;
    logic        step_here;
    logic        slot_clk;
    logic        step_clk;
    logic [23:0] bank_phase;
    logic [23:0] bank_freq;

    assign slot_here = p1_branch == 2'(b);
    assign step_here = p1_valid & slot_here;

    iqc_clock_gate u_freq_gate (
      .clk         (clk),
      .enable      (slot_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    iqc_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (step_here),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_freq <= '0;
      end else begin
        bank_freq <= slot_freq;
      end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_phase <= '0;
      end else begin
        bank_phase <= next_phase;
      end
    end

    assign phase[b] = bank_phase;
    assign freq[b] = bank_freq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_est <= '0;
    end else begin
      x_est <= est[p1_branch];
    end
  end

  // CORDIC input: the phase that the branch's next sample will use
  logic [23:0] cordic_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_phase <= '0;
    end else begin
      cordic_phase <= next_phase;
    end
  end

  // Quadrant and residual of the angle -phi, then the directions of the
  // first rotations. Their x and y come from a table in the next stage.
  logic [23:0] angle;
  logic [23:0] first_residual;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  first_directions;
  /* verilator lint_on UNUSEDSIGNAL */

  assign angle = 24'h200000 - cordic_phase;

  // The first rotation, by 45 degrees, always turns the sign of the
  // residual, so the second direction is the inverse of the first and is
  // not registered.
  always_comb begin
    first_directions[0] = ~angle[21];
    first_residual = {{3{angle[21]}}, angle[20:0]};
    for (int i = 1; i < PER_STAGE; i++) begin
      first_directions[i] = first_residual[23];
      first_residual = first_residual[23] ? first_residual + PHASE_ATAN[i] : first_residual - PHASE_ATAN[i];
    end
  end

  // After r rotations the residual is within T24[r-1], so each stage keeps
  // only the bits that this bound needs.
  function automatic int residual_width(input int rotations);
    return $clog2(int'(PHASE_ATAN[rotations-1]) + 1) + 1;
  endfunction

  localparam int TABLE_WIDTH = residual_width(PER_STAGE);
  localparam rotation_t ZERO_TABLE = zero_after(1);
  localparam logic [2:0] ZERO_DIRECTIONS = zero_directions();

  logic [TABLE_WIDTH-1:0] table_residual;
  logic [1:0]             table_directions;
  logic [STAGES-1:0][1:0] stage_quadrant;
  rotation_t              stage_out [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_residual <= ZERO_TABLE.z[TABLE_WIDTH-1:0];
      table_directions <= {ZERO_DIRECTIONS[2], ZERO_DIRECTIONS[0]};
      stage_quadrant <= '0;
    end else begin
      table_residual <= first_residual[TABLE_WIDTH-1:0];
      table_directions <= {first_directions[2], first_directions[0]};
      stage_quadrant[0] <= angle[23:22];
      for (int n = 1; n < STAGES; n++) begin
        stage_quadrant[n] <= stage_quadrant[n-1];
      end
    end
  end

  // State after the table's rotations
  /* verilator lint_off UNUSEDSIGNAL */
  rotation_t                  table_rotated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TABLE_ROTATIONS-1:0] table_code;

  assign table_rotated = rotate('{x: '0, y: '0, z: 24'($signed(table_residual))}, PER_STAGE);
  assign table_code = {table_residual[TABLE_WIDTH-1], table_directions[1], ~table_directions[0], table_directions[0]};
  assign stage_out[0].x = FIRST_XY[table_code][33:17];
  assign stage_out[0].y = FIRST_XY[table_code][16:0];
  assign stage_out[0].z = table_rotated.z;

  // Three rotations a stage, two in the first after the table
  for (genvar n = 1; n < STAGES; n++) begin : g_stage
    localparam rotation_t ZERO = zero_after(n + 1);
    localparam int FIRST = (n == 1) ? TABLE_ROTATIONS : PER_STAGE * n;
    /* verilator lint_off UNUSEDSIGNAL */
    rotation_t   rotated;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] y;

    assign rotated = rotate_range(stage_out[n-1], FIRST, PER_STAGE * (n + 1) - FIRST);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y <= ZERO.y;
      end else begin
        y <= rotated.y;
      end
    end

    assign stage_out[n].y = y;

    // After six rotations x lies between 46363 and 65518 for every set of
    // directions in which the second is the inverse of the first, so its
    // two top bits are 01 and are not registered.
    if (n == 1) begin : g_x_narrow
      logic [14:0] x;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x <= ZERO.x[14:0];
        end else begin
          x <= rotated.x[14:0];
        end
      end

      assign stage_out[n].x = {2'b01, x};
    end else begin : g_x
      logic [16:0] x;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x <= ZERO.x;
        end else begin
          x <= rotated.x;
        end
      end

      assign stage_out[n].x = x;
    end

    // The last stage needs no residual
    if (n < STAGES - 1) begin : g_residual
      localparam int WIDTH = residual_width(PER_STAGE * (n + 1));
      logic [WIDTH-1:0] z;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          z <= ZERO.z[WIDTH-1:0];
        end else begin
          z <= rotated.z[WIDTH-1:0];
        end
      end

      assign stage_out[n].z = 24'($signed(z));
    end else begin : g_last
      assign stage_out[n].z = '0;
    end
  end

  // c = rnd(x_15, 2), s = rnd(y_15, 2), turned into the quadrant. The
  // rounding is symmetric about zero, so -rnd(v, 2) is taken as the
  // inverted upper bits plus the inverted round-up bit, and one incrementer
  // serves each output.
  logic [1:0]  quadrant;
  logic [17:0] cosine_source;
  logic [17:0] sine_source;
  logic        cosine_negate;
  logic        sine_negate;
  logic        cosine_round;
  logic        sine_round;

  assign quadrant = stage_quadrant[STAGES-1];
  assign cosine_source = quadrant[0] ? y_wide(stage_out[STAGES-1].y) : x_wide(stage_out[STAGES-1].x);
  assign sine_source = quadrant[0] ? x_wide(stage_out[STAGES-1].x) : y_wide(stage_out[STAGES-1].y);
  assign cosine_negate = quadrant[1] ^ quadrant[0];
  assign sine_negate = quadrant[1];
  assign cosine_round = cosine_source[1] & (~cosine_source[17] | cosine_source[0]);
  assign sine_round = sine_source[1] & (~sine_source[17] | sine_source[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_c <= ZERO_C;
      rot_s <= ZERO_S;
    end else begin
      rot_c <= (cosine_source[17:2] ^ {16{cosine_negate}}) + 16'(cosine_round ^ cosine_negate);
      rot_s <= (sine_source[17:2] ^ {16{sine_negate}}) + 16'(sine_round ^ sine_negate);
    end
  end

endmodule
