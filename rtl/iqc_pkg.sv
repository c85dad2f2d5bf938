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
    logic [4:0]                nlog2;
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
    adapt_en:     1'b0,
    corr_en:      1'b1,
    freq_en:      1'b1,
    log_en:       1'b1,
    trk_en:       1'b1,
    fade_en:      1'b1,
    nlog2:        5'd14,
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

  // cycles from the x stage (c + 1) to the window write request of a sample
  localparam int CORR_LATENCY = 9;

  // configuration register write, by word index of the byte address
  function automatic iqc_cfg_t cfg_write(iqc_cfg_t cfg, logic [9:0] index, logic [31:0] data);
    iqc_cfg_t result;
    result = cfg;
    case (index)
      10'h002: begin
        result.dc_en    = data[0];
        result.adapt_en = data[1];
        result.corr_en  = data[2];
        result.freq_en  = data[3];
        result.log_en   = data[4];
        result.trk_en   = data[5];
        result.fade_en  = data[6];
      end
      10'h003: result.nlog2 = data[4:0];
      10'h004: result.guard = data[14:0];
      10'h005: result.window = data[16:0];
      10'h006: result.frame_syms = data[7:0];
      10'h007: result.frame_gap = data[16:0];
      10'h008: begin
        result.dc_shift   = data[3:0];
        result.mu_shift   = data[12:8];
        result.win_scale  = data[20:16];
        result.win_leak   = data[26:24];
        result.freq_shift = data[30:28];
      end
      10'h009: begin
        result.trk_shift    = data[3:0];
        result.amp_shift    = data[11:8];
        result.restore_dist = data[20:16];
      end
      10'h00a: begin
        result.fade_low  = data[15:0];
        result.fade_high = data[31:16];
      end
      10'h00c: result.base_freq[0] = data[23:0];
      10'h00d: result.base_freq[1] = data[23:0];
      10'h00e: result.base_freq[2] = data[23:0];
      10'h00f: result.base_freq[3] = data[23:0];
      default: result = cfg;
    endcase
    return result;
  endfunction

  // fields whose change restarts symbol timing
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic cfg_timing_differs(iqc_cfg_t a, iqc_cfg_t b);
    return a.nlog2 != b.nlog2 || a.guard != b.guard || a.window != b.window
        || a.frame_syms != b.frame_syms || a.frame_gap != b.frame_gap;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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

  // Radix-4 Booth digits of a 12-bit multiplier
  localparam int BOOTH_DIGITS = 6;

  typedef struct packed {
    logic neg;
    logic one;
    logic two;
  } booth_t;

  typedef booth_t [BOOTH_DIGITS-1:0] booth_word_t;

  function automatic booth_word_t booth_encode(input logic [11:0] value, input logic negate);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < BOOTH_DIGITS; j++) begin
      booth_encode[j].neg = bits[2*j+2] ^ negate;
      booth_encode[j].one = bits[2*j+1] ^ bits[2*j];
      booth_encode[j].two = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
  endfunction

  // Sum of the constants that stand for the sign extension of Booth rows
  // whose multiplicand has the given width, plus a rounding constant
  function automatic logic [63:0] booth_constant(input int products, input int digits, input int width, input longint rounding);
    logic [63:0] total;
    total = 64'(rounding);
    for (int p = 0; p < products; p++) begin
      for (int j = 0; j < digits; j++) begin
        total = total - (64'd1 << (width + 2 * j));
      end
    end
    return total;
  endfunction

  // Partial product rows: which bits can change, and the values of the others
  localparam int CSA_MAX_ROWS = 48;
  localparam int CSA_MAX_WIDTH = 40;

  typedef logic [CSA_MAX_ROWS-1:0][CSA_MAX_WIDTH-1:0] csa_plane_t;

  typedef struct packed {
    logic [CSA_MAX_WIDTH-1:0] sum_variable;
    logic [CSA_MAX_WIDTH-1:0] carry_variable;
    logic [CSA_MAX_WIDTH-1:0] sum_value;
    logic [CSA_MAX_WIDTH-1:0] carry_value;
  } csa_bits_t;

  function automatic csa_plane_t csa_constant_plane(input int rows, input logic [CSA_MAX_WIDTH-1:0] constant);
    csa_plane_t plane;
    plane = '0;
    plane[rows-1] = constant;
    return plane;
  endfunction

  // Column compression of partial product rows into two rows (Dadda). A
  // column is reduced only as far as the next height of the series 2, 3, 4,
  // 6, 9, 13, 19, 28 needs, so few half adders are spent. A bit is variable
  // when some input can change it, and a register then needs only the
  // variable bits of the two rows. The bits are numbered: 0 is a constant
  // one, 1 to inputs are the variable input bits in row order, and adder n
  // writes its sum to inputs + 1 + 2n and its carry to the number after.
  // Constant input bits are summed into one word first.
  // Sized for the largest tree, the tap products at three taps (37 rows).
  localparam int PLAN_MAX_INPUTS = 768;
  localparam int PLAN_MAX_ADDERS = 768;
  localparam int PLAN_MAX_HEIGHT = 48;
  localparam int PLAN_ID_BITS = 12;

  typedef struct packed {
    int                                                 inputs;
    int                                                 adders;
    logic [PLAN_MAX_INPUTS:0][5:0]                      input_row;
    logic [PLAN_MAX_INPUTS:0][5:0]                      input_column;
    logic [PLAN_MAX_ADDERS-1:0]                         full;
    logic [PLAN_MAX_ADDERS-1:0][2:0][PLAN_ID_BITS-1:0]  operand;
    logic [1:0][CSA_MAX_WIDTH-1:0]                      used;
    logic [1:0][CSA_MAX_WIDTH-1:0]                      constant;
    logic [1:0][CSA_MAX_WIDTH-1:0][PLAN_ID_BITS-1:0]    result;
  } csa_plan_t;

  function automatic csa_plan_t csa_plan(input int rows, input int width, input csa_plane_t variable, input csa_plane_t value);
    csa_plan_t                                          plan;
    int                                                 inputs;
    int                                                 adders;
    logic [PLAN_MAX_INPUTS:0][5:0]                      input_row;
    logic [PLAN_MAX_INPUTS:0][5:0]                      input_column;
    logic [PLAN_MAX_ADDERS-1:0]                         full;
    logic [PLAN_MAX_ADDERS-1:0][2:0][PLAN_ID_BITS-1:0]  operand;
    logic [1:0][CSA_MAX_WIDTH-1:0]                      used;
    logic [1:0][CSA_MAX_WIDTH-1:0]                      ones;
    logic [1:0][CSA_MAX_WIDTH-1:0][PLAN_ID_BITS-1:0]    result;
    int                                                 count [CSA_MAX_WIDTH];
    int                                                 bits [CSA_MAX_WIDTH*PLAN_MAX_HEIGHT];
    int                                                 carry_count [CSA_MAX_WIDTH+1];
    int                                                 carries [(CSA_MAX_WIDTH+1)*PLAN_MAX_HEIGHT];
    int                                                 next_count;
    int                                                 next_bits [PLAN_MAX_HEIGHT];
    int                                                 merged_count;
    int                                                 merged [PLAN_MAX_HEIGHT];
    logic [CSA_MAX_WIDTH-1:0]                           constant;
    int                                                 heights [8];
    int                                                 tallest;
    int                                                 height;
    int                                                 taken;
    int                                                 sum;

    inputs = 0;
    adders = 0;
    input_row = '0;
    input_column = '0;
    full = '0;
    for (int n = 0; n < PLAN_MAX_ADDERS; n++) begin
      operand[n] = '0;
    end
    used = '0;
    ones = '0;
    result = '0;
    constant = '0;
    for (int i = 0; i < CSA_MAX_WIDTH; i++) begin
      count[i] = 0;
    end

    // Constant ones first, as the earliest bits of their columns
    for (int r = 0; r < rows; r++) begin
      constant = constant + (value[r] & ~variable[r]);
    end
    for (int i = 0; i < width; i++) begin
      if (constant[i]) begin
        bits[i*PLAN_MAX_HEIGHT+count[i]] = 0;
        count[i]++;
      end
    end
    for (int r = 0; r < rows; r++) begin
      for (int i = 0; i < width; i++) begin
        if (variable[r][i]) begin
          inputs++;
          input_row[inputs] = 6'(r);
          input_column[inputs] = 6'(i);
          bits[i*PLAN_MAX_HEIGHT+count[i]] = inputs;
          count[i]++;
        end
      end
    end

    // Heights of the stages, the last one 2
    tallest = 0;
    for (int i = 0; i < width; i++) begin
      tallest = (count[i] > tallest) ? count[i] : tallest;
    end
    heights[0] = 2;
    for (int s = 1; s < 8; s++) begin
      heights[s] = heights[s-1] * 3 / 2;
    end

    for (int s = 7; s >= 0; s--) begin
      if (heights[s] < tallest) begin
        for (int i = 0; i <= width; i++) begin
          carry_count[i] = 0;
        end
        for (int i = 0; i < width; i++) begin
          height = count[i] + carry_count[i];
          taken = 0;
          next_count = 0;
          while (height > heights[s] && count[i] - taken >= 2) begin
            sum = inputs + 1 + 2 * adders;
            operand[adders][0] = PLAN_ID_BITS'(bits[i*PLAN_MAX_HEIGHT+taken]);
            operand[adders][1] = PLAN_ID_BITS'(bits[i*PLAN_MAX_HEIGHT+taken+1]);
            if (height - heights[s] >= 2 && count[i] - taken >= 3) begin
              full[adders] = 1'b1;
              operand[adders][2] = PLAN_ID_BITS'(bits[i*PLAN_MAX_HEIGHT+taken+2]);
              taken += 3;
              height -= 2;
            end else begin
              taken += 2;
              height -= 1;
            end
            next_bits[next_count] = sum;
            next_count++;
            carries[(i+1)*PLAN_MAX_HEIGHT+carry_count[i+1]] = sum + 1;
            carry_count[i+1]++;
            adders++;
          end

          // Bits left over, then this stage's sums, then the carries from below
          merged_count = 0;
          for (int b = taken; b < count[i]; b++) begin
            merged[merged_count] = bits[i*PLAN_MAX_HEIGHT+b];
            merged_count++;
          end
          for (int b = 0; b < next_count; b++) begin
            merged[merged_count] = next_bits[b];
            merged_count++;
          end
          for (int b = 0; b < carry_count[i]; b++) begin
            merged[merged_count] = carries[i*PLAN_MAX_HEIGHT+b];
            merged_count++;
          end
          for (int b = 0; b < merged_count; b++) begin
            bits[i*PLAN_MAX_HEIGHT+b] = merged[b];
          end
          count[i] = merged_count;
        end
        tallest = heights[s];
      end
    end

    // The two rows left, with the constant ones marked
    for (int i = 0; i < width; i++) begin
      for (int r = 0; r < 2; r++) begin
        if (count[i] > r) begin
          used[r][i] = 1'b1;
          ones[r][i] = bits[i*PLAN_MAX_HEIGHT+r] == 0;
          result[r][i] = PLAN_ID_BITS'(bits[i*PLAN_MAX_HEIGHT+r]);
        end
      end
    end
    plan.inputs = inputs;
    plan.adders = adders;
    plan.input_row = input_row;
    plan.input_column = input_column;
    plan.full = full;
    plan.operand = operand;
    plan.used = used;
    plan.constant = ones;
    plan.result = result;
    return plan;
  endfunction

  // Flags of the two rows that a plan leaves
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic csa_bits_t csa_plan_bits(input csa_plan_t plan);
    csa_plan_bits.sum_variable = plan.used[0] & ~plan.constant[0];
    csa_plan_bits.carry_variable = plan.used[1] & ~plan.constant[1];
    csa_plan_bits.sum_value = plan.constant[0];
    csa_plan_bits.carry_value = plan.constant[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
