// Widely-linear corrector
//
// Every sample gets the image products of its branch's conjugate taps added
// to it, and the taps then step against the non-conjugate moments of the
// output. The four branches share one pipeline, so the taps of a branch are
// read in P2 and written back at the end of P5, in time for its next sample
// four cycles later. P2 reduces the Booth partial products of all taps to
// carry-save, P3 adds, rounds and saturates to y, P4 forms the moment products
// in carry-save, P5 shifts, rounds and subtracts them from the taps, and P6
// updates the moment estimates.
module iqc_wlc
  import iqc_pkg::*;
#(
  parameter int TAPS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                                cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                    x_valid,
  input  logic [1:0]                              x_branch,
  input  logic [11:0]                             x_i,
  input  logic [11:0]                             x_q,
  input  logic [BRANCHES-1:0]                     hold,
  input  logic                                    restore_valid,
  input  logic [1:0]                              restore_branch,
  input  logic [MAX_TAPS-1:0][17:0]               restore_tap_i,
  input  logic [MAX_TAPS-1:0][17:0]               restore_tap_q,
  input  logic [MAX_TAPS-1:0][13:0]               restore_mom_i,
  input  logic [MAX_TAPS-1:0][13:0]               restore_mom_q,
  output logic                                    y_valid,
  output logic [1:0]                              y_branch,
  output logic [11:0]                             y_i,
  output logic [11:0]                             y_q,
  output logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_i,
  output logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_q,
  output logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_i,
  output logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_q
);

  localparam int DIGITS = BOOTH_DIGITS;
  localparam int HISTORY = (TAPS > 1) ? TAPS - 1 : 1;

  // Configuration of the slot cycle, one cycle late as the sample is, and
  // the step size as it moves with the sample to P5
  logic       adapt_en_slot;
  logic [4:0] mu_shift_slot;
  logic [4:0] p3_mu_shift;
  logic [4:0] p4_mu_shift;
  logic [4:0] p5_mu_shift;
  logic       setting_enable;
  logic       setting_clk;

  // The settings seldom change, so the chain is clocked only when a stage
  // differs from its source
  assign setting_enable = (cfg.adapt_en != adapt_en_slot) | (cfg.mu_shift != mu_shift_slot)
                        | (mu_shift_slot != p3_mu_shift) | (p3_mu_shift != p4_mu_shift)
                        | (p4_mu_shift != p5_mu_shift);

  iqc_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_enable),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en_slot <= CFG_DEFAULT.adapt_en;
      mu_shift_slot <= CFG_DEFAULT.mu_shift;
    end else begin
      adapt_en_slot <= cfg.adapt_en;
      mu_shift_slot <= cfg.mu_shift;
    end
  end

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_mu_shift <= '0;
      p4_mu_shift <= '0;
      p5_mu_shift <= '0;
    end else begin
      p3_mu_shift <= mu_shift_slot;
      p4_mu_shift <= p3_mu_shift;
      p5_mu_shift <= p4_mu_shift;
    end
  end

  // Branch state
  logic [BRANCHES-1:0][TAPS-1:0][17:0] taps_i;
  logic [BRANCHES-1:0][TAPS-1:0][17:0] taps_q;
  logic [BRANCHES-1:0][TAPS-1:0][13:0] moments_i;
  logic [BRANCHES-1:0][TAPS-1:0][13:0] moments_q;

  // Histories, read only when TAPS is above 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BRANCHES-1:0][HISTORY-1:0][11:0] x_history_i;
  logic [BRANCHES-1:0][HISTORY-1:0][11:0] x_history_q;
  logic [BRANCHES-1:0][HISTORY-1:0][11:0] y_history_i;
  logic [BRANCHES-1:0][HISTORY-1:0][11:0] y_history_q;
  logic [1:0]                             next_branch;
  /* verilator lint_on UNUSEDSIGNAL */

  // P1: history of the next branch, Booth coded
  booth_word_t [HISTORY-1:0] history_booth_i;
  booth_word_t [HISTORY-1:0] history_booth_q;

  // The slot counter steps by one every cycle, so the branch in P2 next
  // cycle follows the one in P2 now.
  assign next_branch = x_branch + 2'd1;

  if (TAPS > 1) begin : g_history_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_booth_i <= '0;
        history_booth_q <= '0;
      end else begin
        for (int k = 0; k < HISTORY; k++) begin
          history_booth_i[k] <= booth_encode(x_history_i[next_branch][k], 1'b0);
          history_booth_q[k] <= booth_encode(x_history_q[next_branch][k], 1'b0);
        end
      end
    end
  end else begin : g_no_history_select
    assign history_booth_i = '0;
    assign history_booth_q = '0;
  end

  // P2: tap products reduced to carry-save
  localparam int S_WIDTH = 32;
  localparam int S_PRODUCTS = 2 * TAPS;
  localparam int S_ROWS = S_PRODUCTS * DIGITS + 1;
  localparam logic [S_WIDTH-1:0] S_CONSTANT = S_WIDTH'(booth_constant(S_PRODUCTS, DIGITS, 18, 1 << 16));

  function automatic csa_plane_t s_variable_plane();
    csa_plane_t plane;
    plane = '0;
    for (int p = 0; p < S_PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        plane[p*DIGITS+j][2*j +: 19] = '1;
        if (j > 0) begin
          plane[p*DIGITS+j][2*j-2] = 1'b1;
        end
      end
    end
    plane[S_ROWS-1][2*DIGITS-2 +: 3] = '1;
    return plane;
  endfunction

  localparam csa_plan_t S_PLAN = csa_plan(S_ROWS, S_WIDTH, s_variable_plane(), csa_constant_plane(S_ROWS, CSA_MAX_WIDTH'(S_CONSTANT)));
  localparam csa_bits_t S_BITS = csa_plan_bits(S_PLAN);
  localparam int S_POOL = S_PLAN.inputs + 1 + 2 * S_PLAN.adders;

  booth_word_t [TAPS-1:0] s_booth_i;
  booth_word_t [TAPS-1:0] s_booth_q;
  booth_word_t [TAPS-1:0] s_booth_q_negated;
  logic [TAPS-1:0][17:0]  s_tap_i;
  logic [TAPS-1:0][17:0]  s_tap_q;

  always_comb begin
    s_booth_i[0] = booth_encode(x_i, 1'b0);
    s_booth_q[0] = booth_encode(x_q, 1'b0);
    s_booth_q_negated[0] = booth_encode(x_q, 1'b1);
    for (int k = 1; k < TAPS; k++) begin
      s_booth_i[k] = history_booth_i[k-1];
      s_booth_q[k] = history_booth_q[k-1];
      s_booth_q_negated[k] = history_booth_q[k-1];
      for (int j = 0; j < DIGITS; j++) begin
        s_booth_q_negated[k][j].neg = ~history_booth_q[k-1][j].neg;
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      s_tap_i[k] = taps_i[x_branch][k];
      s_tap_q[k] = taps_q[x_branch][k];
    end
  end

  // Products of each part: I = wi*xq + wr*xi, Q = wi*xi - wr*xq
  booth_word_t [1:0][S_PRODUCTS-1:0] s_multiplier;
  logic [1:0][S_PRODUCTS-1:0][17:0]  s_multiplicand;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      s_multiplier[0][2*k] = s_booth_q[k];
      s_multiplicand[0][2*k] = s_tap_q[k];
      s_multiplier[0][2*k+1] = s_booth_i[k];
      s_multiplicand[0][2*k+1] = s_tap_i[k];
      s_multiplier[1][2*k] = s_booth_i[k];
      s_multiplicand[1][2*k] = s_tap_q[k];
      s_multiplier[1][2*k+1] = s_booth_q_negated[k];
      s_multiplicand[1][2*k+1] = s_tap_i[k];
    end
  end

  logic [1:0][S_WIDTH-1:0] s_sum;
  logic [1:0][S_WIDTH-1:0] s_carry;

  for (genvar part = 0; part < 2; part++) begin : g_s_part
    logic [S_WIDTH-1:0] rows [S_ROWS];
    logic [S_POOL-1:0]  pool /* verilator split_var */;
    logic [2:0]         last_negs;

    // Partial product rows, each with the negation bit of the row below
    always_comb begin
      last_negs = '0;
      for (int r = 0; r < S_ROWS; r++) begin
        rows[r] = '0;
      end
      for (int p = 0; p < S_PRODUCTS; p++) begin
        for (int j = 0; j < DIGITS; j++) begin
          logic [18:0] selected;
          logic [18:0] body;
          booth_t digit;
          digit = s_multiplier[part][p][j];
          selected = digit.one ? {s_multiplicand[part][p][17], s_multiplicand[part][p]} : '0;
          selected = selected | (digit.two ? {s_multiplicand[part][p], 1'b0} : '0);
          body = selected ^ {19{digit.neg}};
          rows[p*DIGITS+j][2*j +: 19] = {~body[18], body[17:0]};
          if (j > 0) begin
            rows[p*DIGITS+j][2*j-2] = s_multiplier[part][p][j-1].neg;
          end
        end
        last_negs = last_negs + 3'(s_multiplier[part][p][DIGITS-1].neg);
      end
      rows[S_ROWS-1] = S_CONSTANT | (S_WIDTH'(last_negs) << (2 * DIGITS - 2));
    end

    // Column compression to two rows
    assign pool[0] = 1'b1;

    for (genvar n = 1; n <= S_PLAN.inputs; n++) begin : g_input
      localparam int ROW = int'(S_PLAN.input_row[n]);
      localparam int COLUMN = int'(S_PLAN.input_column[n]);

      assign pool[n] = rows[ROW][COLUMN];
    end

    for (genvar n = 0; n < S_PLAN.adders; n++) begin : g_adder
      localparam int SUM = S_PLAN.inputs + 1 + 2 * n;
      localparam int A = int'(S_PLAN.operand[n][0]);
      localparam int B = int'(S_PLAN.operand[n][1]);
      localparam int C = int'(S_PLAN.operand[n][2]);

      if (S_PLAN.full[n]) begin : g_full
        assign pool[SUM] = pool[A] ^ pool[B] ^ pool[C];
        assign pool[SUM+1] = (pool[A] & pool[B]) | (pool[A] & pool[C]) | (pool[B] & pool[C]);
      end else begin : g_half
        assign pool[SUM] = pool[A] ^ pool[B];
        assign pool[SUM+1] = pool[A] & pool[B];
      end
    end

    for (genvar i = 0; i < S_WIDTH; i++) begin : g_result
      localparam int SUM_BIT = int'(S_PLAN.result[0][i]);
      localparam int CARRY_BIT = int'(S_PLAN.result[1][i]);

      assign s_sum[part][i] = S_PLAN.used[0][i] ? pool[SUM_BIT] : 1'b0;
      assign s_carry[part][i] = S_PLAN.used[1][i] ? pool[CARRY_BIT] : 1'b0;
    end
  end

  logic                    p3_valid;
  logic [1:0]              p3_branch;
  logic                    p3_update;
  logic [1:0][11:0]        p3_x;
  logic [1:0][S_WIDTH-1:0] p3_sum;
  logic [1:0][S_WIDTH-1:0] p3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_branch <= '0;
      p3_update <= 1'b0;
      p3_x <= '0;
    end else begin
      p3_valid <= x_valid;
      p3_branch <= x_branch;
      p3_update <= x_valid & adapt_en_slot & ~hold[x_branch];
      p3_x <= {x_q, x_i};
    end
  end

  // Carry-save rows, without the bits that the tree leaves constant
  for (genvar part = 0; part < 2; part++) begin : g_p3_rows
    for (genvar i = 0; i < 2 * S_WIDTH; i++) begin : g_bit
      localparam logic VARIABLE = (i < S_WIDTH) ? S_BITS.sum_variable[i % S_WIDTH] : S_BITS.carry_variable[i % S_WIDTH];
      localparam logic VALUE = (i < S_WIDTH) ? S_BITS.sum_value[i % S_WIDTH] : S_BITS.carry_value[i % S_WIDTH];
      logic stored;

      if (VARIABLE) begin : g_register
        logic data;

        assign data = (i < S_WIDTH) ? s_sum[part][i % S_WIDTH] : s_carry[part][i % S_WIDTH];

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            stored <= 1'b0;
          end else begin
            stored <= data;
          end
        end
      end else begin : g_fixed
        assign stored = VALUE;
      end

      if (i < S_WIDTH) begin : g_sum
        assign p3_sum[part][i % S_WIDTH] = stored;
      end else begin : g_carry
        assign p3_carry[part][i % S_WIDTH] = stored;
      end
    end
  end

  // P3: y = sat_12(x + rnd(s, 17)), with 2**16 already in the sum
  logic [1:0][11:0] p3_y;

  for (genvar part = 0; part < 2; part++) begin : g_y_part
    logic [S_WIDTH-1:0] total;
    logic [14:0]        quotient;
    logic               tie;
    logic               round_down;
    logic [15:0]        y_plain;
    logic [15:0]        y_lower;

    assign total = p3_sum[part] + p3_carry[part];
    assign quotient = total[S_WIDTH-1:17];
    assign tie = total[16:0] == '0;

    // A tie of a negative sum rounds away from zero, one below the plain sum.
    assign round_down = tie & (quotient[14] | (quotient == '0));
    assign y_plain = 16'($signed(p3_x[part])) + 16'($signed(quotient));
    assign y_lower = y_plain - 16'd1;

    always_comb begin
      logic [15:0] value;
      value = round_down ? y_lower : y_plain;
      if ($signed(value) > 16'sd2047) begin
        p3_y[part] = 12'h7ff;
      end else if ($signed(value) < -16'sd2048) begin
        p3_y[part] = 12'h800;
      end else begin
        p3_y[part] = value[11:0];
      end
    end
  end

  // y histories of the branch in P3, for its moments in P4
  logic                    p4_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_branch <= '0;
      y_i <= '0;
      y_q <= '0;
      p4_update <= 1'b0;
    end else begin
      y_valid <= p3_valid;
      y_branch <= p3_branch;
      y_i <= p3_y[0];
      y_q <= p3_y[1];
      p4_update <= p3_update;
    end
  end

  // P4: moments m[k] = y[n] * y[n-k] in carry-save. For k = 0 the real part
  // is (yi + yq) * (yi - yq) and the imaginary part 2 * yi * yq, so it takes
  // two products instead of four.
  localparam int M_WIDTH = 25;
  localparam int M_ROWS = 2 * DIGITS + 1;
  localparam logic [M_WIDTH-1:0] M_CONSTANT = M_WIDTH'(booth_constant(2, DIGITS, 12, 0));
  localparam int SQUARE_DIGITS = DIGITS + 1;
  localparam int SQUARE_WIDTH = M_WIDTH + 1;
  localparam int SQUARE_ROWS = SQUARE_DIGITS + 1;
  localparam logic [SQUARE_WIDTH-1:0] SQUARE_CONSTANT = SQUARE_WIDTH'(booth_constant(1, SQUARE_DIGITS, 13, 0));
  localparam int DOUBLE_ROWS = DIGITS + 1;
  localparam logic [M_WIDTH-1:0] DOUBLE_CONSTANT = M_WIDTH'(booth_constant(1, DIGITS, 12, 0));

  function automatic csa_plane_t m_variable_plane(input int products, input int digits, input int width, input int last_negs);
    csa_plane_t plane;
    plane = '0;
    for (int p = 0; p < products; p++) begin
      for (int j = 0; j < digits; j++) begin
        plane[p*digits+j][2*j +: 16] = 16'((32'd1 << width) - 1);
        if (j > 0) begin
          plane[p*digits+j][2*j-2] = 1'b1;
        end
      end
    end
    plane[products*digits][2*digits-2 +: 2] = 2'((32'd1 << last_negs) - 1);
    return plane;
  endfunction

  localparam csa_plan_t M_PLAN = csa_plan(M_ROWS, M_WIDTH, m_variable_plane(2, DIGITS, 13, 2), csa_constant_plane(M_ROWS, CSA_MAX_WIDTH'(M_CONSTANT)));
  localparam csa_plan_t SQUARE_PLAN = csa_plan(SQUARE_ROWS, M_WIDTH, m_variable_plane(1, SQUARE_DIGITS, 14, 1), csa_constant_plane(SQUARE_ROWS, CSA_MAX_WIDTH'(SQUARE_CONSTANT)));
  localparam csa_plan_t DOUBLE_PLAN = csa_plan(DOUBLE_ROWS, M_WIDTH, m_variable_plane(1, DIGITS, 13, 1), csa_constant_plane(DOUBLE_ROWS, CSA_MAX_WIDTH'(DOUBLE_CONSTANT)));
  localparam csa_bits_t M_BITS = csa_plan_bits(M_PLAN);
  localparam csa_bits_t SQUARE_BITS = csa_plan_bits(SQUARE_PLAN);
  localparam csa_bits_t DOUBLE_BITS = csa_plan_bits(DOUBLE_PLAN);
  localparam int M_POOL = M_PLAN.inputs + 1 + 2 * M_PLAN.adders;
  localparam int SQUARE_POOL = SQUARE_PLAN.inputs + 1 + 2 * SQUARE_PLAN.adders;
  localparam int DOUBLE_POOL = DOUBLE_PLAN.inputs + 1 + 2 * DOUBLE_PLAN.adders;

  function automatic logic [3:0][M_WIDTH-1:0] m_bits(input int k, input int part);
    csa_bits_t bits;
    if (k > 0) begin
      bits = M_BITS;
    end else if (part == 0) begin
      bits = SQUARE_BITS;
    end else begin
      bits = DOUBLE_BITS;
      bits.sum_variable = bits.sum_variable << 1;
      bits.carry_variable = bits.carry_variable << 1;
      bits.sum_value = bits.sum_value << 1;
      bits.carry_value = bits.carry_value << 1;
    end
    return {M_WIDTH'(bits.sum_variable), M_WIDTH'(bits.carry_variable), M_WIDTH'(bits.sum_value), M_WIDTH'(bits.carry_value)};
  endfunction

  typedef booth_t [SQUARE_DIGITS-1:0] booth_square_t;

  function automatic booth_square_t booth_encode_13(input logic [12:0] value);
    logic [13:0] bits;
    logic [2:0]  group;
    bits = {value, 1'b0};
    for (int j = 0; j < SQUARE_DIGITS; j++) begin
      group = (j == SQUARE_DIGITS - 1) ? {bits[13], bits[13], bits[12]} : bits[2*j +: 3];
      booth_encode_13[j].neg = group[2];
      booth_encode_13[j].one = group[1] ^ group[0];
      booth_encode_13[j].two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    end
  endfunction

  booth_word_t m_booth_i;

  assign m_booth_i = booth_encode(y_i, 1'b0);

  logic [TAPS-1:0][1:0][M_WIDTH-1:0] m_sum;
  logic [TAPS-1:0][1:0][M_WIDTH-1:0] m_carry;

  // k = 0, real part
  logic [12:0]             square_sum;
  logic [12:0]             square_difference;
  booth_square_t           square_booth;
  logic [SQUARE_WIDTH-1:0] square_rows [SQUARE_ROWS];
  logic [SQUARE_POOL-1:0]  square_pool /* verilator split_var */;
  logic [M_WIDTH-1:0]      square_sum_row;
  logic [M_WIDTH-1:0]      square_carry_row;

  assign square_sum = 13'($signed(y_i)) + 13'($signed(y_q));
  assign square_difference = 13'($signed(y_i)) - 13'($signed(y_q));
  assign square_booth = booth_encode_13(square_difference);

  always_comb begin
    for (int r = 0; r < SQUARE_ROWS; r++) begin
      square_rows[r] = '0;
    end
    for (int j = 0; j < SQUARE_DIGITS; j++) begin
      logic [13:0] selected;
      logic [13:0] body;
      booth_t digit;
      digit = square_booth[j];
      selected = digit.one ? {square_sum[12], square_sum} : '0;
      selected = selected | (digit.two ? {square_sum, 1'b0} : '0);
      body = selected ^ {14{digit.neg}};
      square_rows[j][2*j +: 14] = {~body[13], body[12:0]};
      if (j > 0) begin
        square_rows[j][2*j-2] = square_booth[j-1].neg;
      end
    end
    square_rows[SQUARE_ROWS-1] = SQUARE_CONSTANT;
    square_rows[SQUARE_ROWS-1][2*SQUARE_DIGITS-2] = square_booth[SQUARE_DIGITS-1].neg;
  end

  // Column compression to two rows
  assign square_pool[0] = 1'b1;

  for (genvar n = 1; n <= SQUARE_PLAN.inputs; n++) begin : g_square_input
    localparam int ROW = int'(SQUARE_PLAN.input_row[n]);
    localparam int COLUMN = int'(SQUARE_PLAN.input_column[n]);

    assign square_pool[n] = square_rows[ROW][COLUMN];
  end

  for (genvar n = 0; n < SQUARE_PLAN.adders; n++) begin : g_square_adder
    localparam int SUM = SQUARE_PLAN.inputs + 1 + 2 * n;
    localparam int A = int'(SQUARE_PLAN.operand[n][0]);
    localparam int B = int'(SQUARE_PLAN.operand[n][1]);
    localparam int C = int'(SQUARE_PLAN.operand[n][2]);

    if (SQUARE_PLAN.full[n]) begin : g_full
      assign square_pool[SUM] = square_pool[A] ^ square_pool[B] ^ square_pool[C];
      assign square_pool[SUM+1] = (square_pool[A] & square_pool[B]) | (square_pool[A] & square_pool[C]) | (square_pool[B] & square_pool[C]);
    end else begin : g_half
      assign square_pool[SUM] = square_pool[A] ^ square_pool[B];
      assign square_pool[SUM+1] = square_pool[A] & square_pool[B];
    end
  end

  for (genvar i = 0; i < M_WIDTH; i++) begin : g_square_result
    localparam int SUM_BIT = int'(SQUARE_PLAN.result[0][i]);
    localparam int CARRY_BIT = int'(SQUARE_PLAN.result[1][i]);

    assign square_sum_row[i] = SQUARE_PLAN.used[0][i] ? square_pool[SUM_BIT] : 1'b0;
    assign square_carry_row[i] = SQUARE_PLAN.used[1][i] ? square_pool[CARRY_BIT] : 1'b0;
  end

  assign m_sum[0][0] = square_sum_row;
  assign m_carry[0][0] = square_carry_row;

  // k = 0, imaginary part, yi * yq doubled by a shift of both rows
  logic [M_WIDTH-1:0]     double_rows [DOUBLE_ROWS];
  logic [DOUBLE_POOL-1:0] double_pool /* verilator split_var */;
  logic [M_WIDTH-1:0]     double_sum_row;
  logic [M_WIDTH-1:0]     double_carry_row;

  always_comb begin
    for (int r = 0; r < DOUBLE_ROWS; r++) begin
      double_rows[r] = '0;
    end
    for (int j = 0; j < DIGITS; j++) begin
      logic [12:0] selected;
      logic [12:0] body;
      booth_t digit;
      digit = m_booth_i[j];
      selected = digit.one ? {y_q[11], y_q} : '0;
      selected = selected | (digit.two ? {y_q, 1'b0} : '0);
      body = selected ^ {13{digit.neg}};
      double_rows[j][2*j +: 13] = {~body[12], body[11:0]};
      if (j > 0) begin
        double_rows[j][2*j-2] = m_booth_i[j-1].neg;
      end
    end
    double_rows[DOUBLE_ROWS-1] = DOUBLE_CONSTANT;
    double_rows[DOUBLE_ROWS-1][2*DIGITS-2] = m_booth_i[DIGITS-1].neg;
  end

  // Column compression to two rows
  assign double_pool[0] = 1'b1;

  for (genvar n = 1; n <= DOUBLE_PLAN.inputs; n++) begin : g_double_input
    localparam int ROW = int'(DOUBLE_PLAN.input_row[n]);
    localparam int COLUMN = int'(DOUBLE_PLAN.input_column[n]);

    assign double_pool[n] = double_rows[ROW][COLUMN];
  end

  for (genvar n = 0; n < DOUBLE_PLAN.adders; n++) begin : g_double_adder
    localparam int SUM = DOUBLE_PLAN.inputs + 1 + 2 * n;
    localparam int A = int'(DOUBLE_PLAN.operand[n][0]);
    localparam int B = int'(DOUBLE_PLAN.operand[n][1]);
    localparam int C = int'(DOUBLE_PLAN.operand[n][2]);

    if (DOUBLE_PLAN.full[n]) begin : g_full
      assign double_pool[SUM] = double_pool[A] ^ double_pool[B] ^ double_pool[C];
      assign double_pool[SUM+1] = (double_pool[A] & double_pool[B]) | (double_pool[A] & double_pool[C]) | (double_pool[B] & double_pool[C]);
    end else begin : g_half
      assign double_pool[SUM] = double_pool[A] ^ double_pool[B];
      assign double_pool[SUM+1] = double_pool[A] & double_pool[B];
    end
  end

  for (genvar i = 0; i < M_WIDTH; i++) begin : g_double_result
    localparam int SUM_BIT = int'(DOUBLE_PLAN.result[0][i]);
    localparam int CARRY_BIT = int'(DOUBLE_PLAN.result[1][i]);

    assign double_sum_row[i] = DOUBLE_PLAN.used[0][i] ? double_pool[SUM_BIT] : 1'b0;
    assign double_carry_row[i] = DOUBLE_PLAN.used[1][i] ? double_pool[CARRY_BIT] : 1'b0;
  end

  assign m_sum[0][1] = double_sum_row << 1;
  assign m_carry[0][1] = double_carry_row << 1;

  // k >= 1: I = yi*yki - yq*ykq, Q = yi*ykq + yq*yki, with the y histories
  // of the branch selected in P3
  if (TAPS > 1) begin : g_cross
    logic [HISTORY-1:0][11:0] p4_history_i;
    logic [HISTORY-1:0][11:0] p4_history_q;
    booth_word_t              m_booth_q;
    booth_word_t              m_booth_q_negated;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p4_history_i <= '0;
        p4_history_q <= '0;
      end else begin
        p4_history_i <= y_history_i[p3_branch];
        p4_history_q <= y_history_q[p3_branch];
      end
    end

    assign m_booth_q = booth_encode(y_q, 1'b0);
    assign m_booth_q_negated = booth_encode(y_q, 1'b1);

    for (genvar k = 1; k < TAPS; k++) begin : g_m_tap
      for (genvar part = 0; part < 2; part++) begin : g_m_part
        logic [M_WIDTH-1:0] rows [M_ROWS];
        logic [M_POOL-1:0]  pool /* verilator split_var */;
        booth_word_t [1:0]  multiplier;
        logic [1:0][11:0]   multiplicand;
        logic [1:0]         last_negs;

        if (part == 0) begin : g_real
          assign multiplier = {m_booth_q_negated, m_booth_i};
          assign multiplicand = {p4_history_q[k-1], p4_history_i[k-1]};
        end else begin : g_imaginary
          assign multiplier = {m_booth_q, m_booth_i};
          assign multiplicand = {p4_history_i[k-1], p4_history_q[k-1]};
        end

        always_comb begin
          last_negs = '0;
          for (int r = 0; r < M_ROWS; r++) begin
            rows[r] = '0;
          end
          for (int p = 0; p < 2; p++) begin
            for (int j = 0; j < DIGITS; j++) begin
              logic [12:0] selected;
              logic [12:0] body;
              booth_t digit;
              digit = multiplier[p][j];
              selected = digit.one ? {multiplicand[p][11], multiplicand[p]} : '0;
              selected = selected | (digit.two ? {multiplicand[p], 1'b0} : '0);
              body = selected ^ {13{digit.neg}};
              rows[p*DIGITS+j][2*j +: 13] = {~body[12], body[11:0]};
              if (j > 0) begin
                rows[p*DIGITS+j][2*j-2] = multiplier[p][j-1].neg;
              end
            end
            last_negs = last_negs + 2'(multiplier[p][DIGITS-1].neg);
          end
          rows[M_ROWS-1] = M_CONSTANT | (M_WIDTH'(last_negs) << (2 * DIGITS - 2));
        end

        // Column compression to two rows
        assign pool[0] = 1'b1;

        for (genvar n = 1; n <= M_PLAN.inputs; n++) begin : g_input
          localparam int ROW = int'(M_PLAN.input_row[n]);
          localparam int COLUMN = int'(M_PLAN.input_column[n]);

          assign pool[n] = rows[ROW][COLUMN];
        end

        for (genvar n = 0; n < M_PLAN.adders; n++) begin : g_adder
          localparam int SUM = M_PLAN.inputs + 1 + 2 * n;
          localparam int A = int'(M_PLAN.operand[n][0]);
          localparam int B = int'(M_PLAN.operand[n][1]);
          localparam int C = int'(M_PLAN.operand[n][2]);

          if (M_PLAN.full[n]) begin : g_full
            assign pool[SUM] = pool[A] ^ pool[B] ^ pool[C];
            assign pool[SUM+1] = (pool[A] & pool[B]) | (pool[A] & pool[C]) | (pool[B] & pool[C]);
          end else begin : g_half
            assign pool[SUM] = pool[A] ^ pool[B];
            assign pool[SUM+1] = pool[A] & pool[B];
          end
        end

        for (genvar i = 0; i < M_WIDTH; i++) begin : g_result
          localparam int SUM_BIT = int'(M_PLAN.result[0][i]);
          localparam int CARRY_BIT = int'(M_PLAN.result[1][i]);

          assign m_sum[k][part][i] = M_PLAN.used[0][i] ? pool[SUM_BIT] : 1'b0;
          assign m_carry[k][part][i] = M_PLAN.used[1][i] ? pool[CARRY_BIT] : 1'b0;
        end
      end
    end
  end

  logic [1:0]                        p5_branch;
  logic                              p5_update;
  logic [TAPS-1:0][1:0][M_WIDTH-1:0] p5_sum;
  logic [TAPS-1:0][1:0][M_WIDTH-1:0] p5_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_branch <= '0;
      p5_update <= 1'b0;
    end else begin
      p5_branch <= y_branch;
      p5_update <= p4_update;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_p5_tap
    for (genvar part = 0; part < 2; part++) begin : g_p5_rows
      localparam logic [3:0][M_WIDTH-1:0] BITS = m_bits(k, part);

      for (genvar i = 0; i < 2 * M_WIDTH; i++) begin : g_bit
        localparam logic VARIABLE = (i < M_WIDTH) ? BITS[3][i % M_WIDTH] : BITS[2][i % M_WIDTH];
        localparam logic VALUE = (i < M_WIDTH) ? BITS[1][i % M_WIDTH] : BITS[0][i % M_WIDTH];
        logic stored;

        if (VARIABLE) begin : g_register
          logic data;

          assign data = (i < M_WIDTH) ? m_sum[k][part][i % M_WIDTH] : m_carry[k][part][i % M_WIDTH];

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              stored <= 1'b0;
            end else begin
              stored <= data;
            end
          end
        end else begin : g_fixed
          assign stored = VALUE;
        end

        if (i < M_WIDTH) begin : g_sum
          assign p5_sum[k][part][i % M_WIDTH] = stored;
        end else begin : g_carry
          assign p5_carry[k][part][i % M_WIDTH] = stored;
        end
      end
    end
  end

  // P5: w[k] = sat_18(w[k] - rnd(m[k], MU_SHIFT)), and the moment target
  logic [25:0] mu_mask;

  assign mu_mask = (26'd1 << p5_mu_shift) - 26'd1;

  logic [TAPS-1:0][1:0][17:0] p5_tap;
  logic [TAPS-1:0][1:0][13:0] p5_target;

  for (genvar k = 0; k < TAPS; k++) begin : g_step_tap
    for (genvar part = 0; part < 2; part++) begin : g_step_part
      logic [M_WIDTH-1:0] moment;
      logic [25:0]        moment_guard;
      logic               guard;
      logic [19:0]        shifted;
      logic               round_up;
      logic [17:0]        tap_old;
      logic               round_keep;
      logic [4:0]         top_same;
      logic               fits;
      logic [20:0]        tap_sum;
      logic [14:0]        target_sum;
      logic               target_round_up;

      assign moment = p5_sum[k][part] + p5_carry[k][part];
      assign moment_guard = {moment, 1'b0};
      assign shifted = 20'($signed(moment) >>> p5_mu_shift);
      assign guard = (p5_mu_shift > 5'd25) ? moment[M_WIDTH-1] : moment_guard[p5_mu_shift];
      assign round_up = guard & (~moment[M_WIDTH-1] | ((moment_guard & mu_mask) != '0));
      assign tap_old = (part == 0) ? taps_i[p5_branch][k] : taps_q[p5_branch][k];

      // A step beyond 20 bits saturates the tap whatever its value, so only
      // the low 20 bits of the shifted moment are added. They hold it when
      // the moment bits that shift into bits 19 to 24 all equal its sign.
      for (genvar j = 0; j < 5; j++) begin : g_top
        assign top_same[j] = moment[19+j] == moment[M_WIDTH-1];
      end

      assign fits = &(top_same | mu_mask[4:0]);

      // w - shifted - round_up, as w + ~shifted + ~round_up
      assign round_keep = ~round_up;
      assign tap_sum = 21'($signed(tap_old)) + ~21'($signed(shifted)) + 21'(round_keep);

      always_comb begin
        if (!fits) begin
          p5_tap[k][part] = moment[M_WIDTH-1] ? 18'h1ffff : 18'h20000;
        end else if ($signed(tap_sum) > 21'sd131071) begin
          p5_tap[k][part] = 18'h1ffff;
        end else if ($signed(tap_sum) < -21'sd131072) begin
          p5_tap[k][part] = 18'h20000;
        end else begin
          p5_tap[k][part] = tap_sum[17:0];
        end
      end

      // sat_14(rnd(m, 10))
      assign target_round_up = moment[9] & (~moment[M_WIDTH-1] | (moment[8:0] != '0));
      assign target_sum = moment[M_WIDTH-1:10] + 15'(target_round_up);

      always_comb begin
        if ($signed(target_sum) > 15'sd8191) begin
          p5_target[k][part] = 14'h1fff;
        end else if ($signed(target_sum) < -15'sd8192) begin
          p5_target[k][part] = 14'h2000;
        end else begin
          p5_target[k][part] = target_sum[13:0];
        end
      end
    end
  end

  logic                       p6_update;
  logic [1:0]                 p6_branch;
  logic [TAPS-1:0][1:0][13:0] p6_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_update <= 1'b0;
      p6_branch <= '0;
      p6_target <= '0;
    end else begin
      p6_update <= p5_update;
      p6_branch <= p5_branch;
      p6_target <= p5_target;
    end
  end

  // P6: mom[k] = mom[k] + rnd(target - mom[k], 4)
  logic [TAPS-1:0][1:0][13:0] p6_moment;

  for (genvar k = 0; k < TAPS; k++) begin : g_moment_tap
    for (genvar part = 0; part < 2; part++) begin : g_moment_part
      logic [13:0] moment_old;
      logic [14:0] difference;
      logic        round_up;
      logic [13:0] moment_sum;

      assign moment_old = (part == 0) ? moments_i[p6_branch][k] : moments_q[p6_branch][k];
      assign difference = 15'($signed(p6_target[k][part])) - 15'($signed(moment_old));
      assign round_up = difference[3] & (~difference[14] | (difference[2:0] != '0));

      // The result lies between the old estimate and the target, so 14 bits hold it.
      assign moment_sum = moment_old + 14'($signed(difference[14:4])) + 14'(round_up);
      assign p6_moment[k][part] = moment_sum;
    end
  end

  // Branch registers, each bank clocked only when it changes
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic                  restore_here;
    logic                  tap_enable;
    logic                  moment_enable;
    logic                  tap_clk;
    logic                  moment_clk;
    logic [TAPS-1:0][17:0] bank_tap_i;
    logic [TAPS-1:0][17:0] bank_tap_q;
    logic [TAPS-1:0][13:0] bank_moment_i;
    logic [TAPS-1:0][13:0] bank_moment_q;

    assign restore_here = restore_valid & (restore_branch == 2'(b));
    assign tap_enable = restore_here | (p5_update & (p5_branch == 2'(b)));
    assign moment_enable = restore_here | (p6_update & (p6_branch == 2'(b)));

    iqc_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    iqc_clock_gate u_moment_gate (
      .clk         (clk),
      .enable      (moment_enable),
      .test_enable (scan_en),
      .gated_clk   (moment_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_tap_i <= '0;
        bank_tap_q <= '0;
      end else begin
        for (int k = 0; k < TAPS; k++) begin
          bank_tap_i[k] <= restore_here ? restore_tap_i[k] : p5_tap[k][0];
          bank_tap_q[k] <= restore_here ? restore_tap_q[k] : p5_tap[k][1];
        end
      end
    end

    always_ff @(posedge moment_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_moment_i <= '0;
        bank_moment_q <= '0;
      end else begin
        for (int k = 0; k < TAPS; k++) begin
          bank_moment_i[k] <= restore_here ? restore_mom_i[k] : p6_moment[k][0];
          bank_moment_q[k] <= restore_here ? restore_mom_q[k] : p6_moment[k][1];
        end
      end
    end

    assign taps_i[b] = bank_tap_i;
    assign taps_q[b] = bank_tap_q;
    assign moments_i[b] = bank_moment_i;
    assign moments_q[b] = bank_moment_q;

    // Histories move on every sample of the branch, held or not
    if (TAPS > 1) begin : g_history
      logic                     x_enable;
      logic                     y_enable;
      logic                     x_clk;
      logic                     y_clk;
      logic [HISTORY-1:0][11:0] bank_x_i;
      logic [HISTORY-1:0][11:0] bank_x_q;
      logic [HISTORY-1:0][11:0] bank_y_i;
      logic [HISTORY-1:0][11:0] bank_y_q;

      assign x_enable = x_valid & (x_branch == 2'(b));
      assign y_enable = y_valid & (y_branch == 2'(b));

      iqc_clock_gate u_x_gate (
        .clk         (clk),
        .enable      (x_enable),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
      );

      iqc_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_enable),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
      );

      always_ff @(posedge x_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_x_i <= '0;
          bank_x_q <= '0;
        end else begin
          bank_x_i[0] <= x_i;
          bank_x_q[0] <= x_q;
          for (int k = 1; k < HISTORY; k++) begin
            bank_x_i[k] <= bank_x_i[k-1];
            bank_x_q[k] <= bank_x_q[k-1];
          end
        end
      end

      always_ff @(posedge y_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_y_i <= '0;
          bank_y_q <= '0;
        end else begin
          bank_y_i[0] <= y_i;
          bank_y_q[0] <= y_q;
          for (int k = 1; k < HISTORY; k++) begin
            bank_y_i[k] <= bank_y_i[k-1];
            bank_y_q[k] <= bank_y_q[k-1];
          end
        end
      end

      assign x_history_i[b] = bank_x_i;
      assign x_history_q[b] = bank_x_q;
      assign y_history_i[b] = bank_y_i;
      assign y_history_q[b] = bank_y_q;
    end else begin : g_no_history
      assign x_history_i[b] = '0;
      assign x_history_q[b] = '0;
      assign y_history_i[b] = '0;
      assign y_history_q[b] = '0;
    end

    // State seen by the logger and the status registers
    for (genvar k = 0; k < MAX_TAPS; k++) begin : g_state
      if (k < TAPS) begin : g_used
        assign tap_i[b][k] = bank_tap_i[k];
        assign tap_q[b][k] = bank_tap_q[k];
        assign mom_i[b][k] = bank_moment_i[k];
        assign mom_q[b][k] = bank_moment_q[k];
      end else begin : g_unused
        assign tap_i[b][k] = '0;
        assign tap_q[b][k] = '0;
        assign mom_i[b][k] = '0;
        assign mom_q[b][k] = '0;
      end
    end
  end

endmodule
