// Derotator and FFT output registers
//
// The corrected sample is multiplied by C + jS of its phase. P4 reduces the
// Booth partial products to carry-save, P5 adds them, rounds by 2**13 and
// saturates to 14 bits, and the result then waits in its branch's entry until
// P9, where it is loaded into the output register of its branch.
module iqc_derotator
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   y_valid,
  input  logic [1:0]             y_branch,
  input  logic [11:0]            y_i,
  input  logic [11:0]            y_q,
  input  logic [15:0]            rot_c,
  input  logic [15:0]            rot_s,
  output logic [BRANCHES-1:0]    fft_valid,
  output logic [BRANCHES*14-1:0] fft_i,
  output logic [BRANCHES*14-1:0] fft_q
);

  // P4: products in carry-save, I = yi*C - yq*S, Q = yi*S + yq*C
  localparam int V_WIDTH = 29;
  localparam int V_ROWS = 2 * BOOTH_DIGITS + 1;
  localparam logic [V_WIDTH-1:0] V_CONSTANT = V_WIDTH'(booth_constant(2, BOOTH_DIGITS, 16, 0));

  function automatic csa_plane_t v_variable_plane();
    csa_plane_t plane;
    plane = '0;
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < BOOTH_DIGITS; j++) begin
        plane[p*BOOTH_DIGITS+j][2*j +: 17] = '1;
        if (j > 0) begin
          plane[p*BOOTH_DIGITS+j][2*j-2] = 1'b1;
        end
      end
    end
    plane[V_ROWS-1][2*BOOTH_DIGITS-2 +: 2] = '1;
    return plane;
  endfunction

  localparam csa_plan_t V_PLAN = csa_plan(V_ROWS, V_WIDTH, v_variable_plane(), csa_constant_plane(V_ROWS, CSA_MAX_WIDTH'(V_CONSTANT)));
  localparam csa_bits_t V_BITS = csa_plan_bits(V_PLAN);
  localparam int V_POOL = V_PLAN.inputs + 1 + 2 * V_PLAN.adders;

  booth_word_t booth_i;
  booth_word_t booth_q;
  booth_word_t booth_q_negated;

  assign booth_i = booth_encode(y_i, 1'b0);
  assign booth_q = booth_encode(y_q, 1'b0);
  assign booth_q_negated = booth_encode(y_q, 1'b1);

  logic [1:0][V_WIDTH-1:0] product_sum;
  logic [1:0][V_WIDTH-1:0] product_carry;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [V_WIDTH-1:0] rows [V_ROWS];
    logic [V_POOL-1:0]  pool /* verilator split_var */;
    booth_word_t [1:0]  multiplier;
    logic [1:0][15:0]   multiplicand;
    logic [1:0]         last_negs;

    if (part == 0) begin : g_real
      assign multiplier = {booth_q_negated, booth_i};
      assign multiplicand = {rot_s, rot_c};
    end else begin : g_imaginary
      assign multiplier = {booth_q, booth_i};
      assign multiplicand = {rot_c, rot_s};
    end

    // Partial product rows, each with the negation bit of the row below
    always_comb begin
      last_negs = '0;
      for (int r = 0; r < V_ROWS; r++) begin
        rows[r] = '0;
      end
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < BOOTH_DIGITS; j++) begin
          logic [16:0] selected;
          logic [16:0] body;
          booth_t digit;
          digit = multiplier[p][j];
          selected = digit.one ? {multiplicand[p][15], multiplicand[p]} : '0;
          selected = selected | (digit.two ? {multiplicand[p], 1'b0} : '0);
          body = selected ^ {17{digit.neg}};
          rows[p*BOOTH_DIGITS+j][2*j +: 17] = {~body[16], body[15:0]};
          if (j > 0) begin
            rows[p*BOOTH_DIGITS+j][2*j-2] = multiplier[p][j-1].neg;
          end
        end
        last_negs = last_negs + 2'(multiplier[p][BOOTH_DIGITS-1].neg);
      end
      rows[V_ROWS-1] = V_CONSTANT | (V_WIDTH'(last_negs) << (2 * BOOTH_DIGITS - 2));
    end

    // Column compression to two rows
    assign pool[0] = 1'b1;

    for (genvar n = 1; n <= V_PLAN.inputs; n++) begin : g_input
      localparam int ROW = int'(V_PLAN.input_row[n]);
      localparam int COLUMN = int'(V_PLAN.input_column[n]);

      assign pool[n] = rows[ROW][COLUMN];
    end

    for (genvar n = 0; n < V_PLAN.adders; n++) begin : g_adder
      localparam int SUM = V_PLAN.inputs + 1 + 2 * n;
      localparam int A = int'(V_PLAN.operand[n][0]);
      localparam int B = int'(V_PLAN.operand[n][1]);
      localparam int C = int'(V_PLAN.operand[n][2]);

      if (V_PLAN.full[n]) begin : g_full
        assign pool[SUM] = pool[A] ^ pool[B] ^ pool[C];
        assign pool[SUM+1] = (pool[A] & pool[B]) | (pool[A] & pool[C]) | (pool[B] & pool[C]);
      end else begin : g_half
        assign pool[SUM] = pool[A] ^ pool[B];
        assign pool[SUM+1] = pool[A] & pool[B];
      end
    end

    for (genvar i = 0; i < V_WIDTH; i++) begin : g_result
      localparam int SUM_BIT = int'(V_PLAN.result[0][i]);
      localparam int CARRY_BIT = int'(V_PLAN.result[1][i]);

      assign product_sum[part][i] = V_PLAN.used[0][i] ? pool[SUM_BIT] : 1'b0;
      assign product_carry[part][i] = V_PLAN.used[1][i] ? pool[CARRY_BIT] : 1'b0;
    end
  end

  logic                    p5_valid;
  logic [1:0]              p5_branch;
  logic [1:0][V_WIDTH-1:0] p5_sum;
  logic [1:0][V_WIDTH-1:0] p5_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_branch <= '0;
    end else begin
      p5_valid <= y_valid;
      p5_branch <= y_branch;
    end
  end

  // Carry-save rows, without the bits that the tree leaves constant
  for (genvar part = 0; part < 2; part++) begin : g_p5_rows
    for (genvar i = 0; i < 2 * V_WIDTH; i++) begin : g_bit
      localparam logic VARIABLE = (i < V_WIDTH) ? V_BITS.sum_variable[i % V_WIDTH] : V_BITS.carry_variable[i % V_WIDTH];
      localparam logic VALUE = (i < V_WIDTH) ? V_BITS.sum_value[i % V_WIDTH] : V_BITS.carry_value[i % V_WIDTH];
      logic stored;

      if (VARIABLE) begin : g_register
        logic data;

        assign data = (i < V_WIDTH) ? product_sum[part][i % V_WIDTH] : product_carry[part][i % V_WIDTH];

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

      if (i < V_WIDTH) begin : g_sum
        assign p5_sum[part][i % V_WIDTH] = stored;
      end else begin : g_carry
        assign p5_carry[part][i % V_WIDTH] = stored;
      end
    end
  end

  // P5: sat_14(rnd(v, 13))
  logic [1:0][13:0] p5_result;

  for (genvar part = 0; part < 2; part++) begin : g_round
    logic [V_WIDTH-1:0] total;
    logic               round_up;
    logic [15:0]        rounded;

    assign total = p5_sum[part] + p5_carry[part];
    assign round_up = total[12] & (~total[V_WIDTH-1] | (total[11:0] != '0));
    assign rounded = total[V_WIDTH-1:13] + 16'(round_up);

    always_comb begin
      if ($signed(rounded) > 16'sd8191) begin
        p5_result[part] = 14'h1fff;
      end else if ($signed(rounded) < -16'sd8192) begin
        p5_result[part] = 14'h2000;
      end else begin
        p5_result[part] = rounded[13:0];
      end
    end
  end

  // P6 to P8: the result waits for the fixed latency
  localparam int WAIT = 4;

  logic [WAIT-1:0] wait_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid[0] <= p5_valid;
      for (int n = 1; n < WAIT; n++) begin
        wait_valid[n] <= wait_valid[n-1];
      end
    end
  end

  // Each branch's result waits in an entry of its own, written in its P5
  // slot and read in its P9 slot. The slots repeat every four cycles, which
  // is WAIT, so the next result of the branch replaces the entry only after
  // it has been read.
  logic [BRANCHES-1:0][1:0][13:0] wait_result;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_wait
    logic             enable;
    logic             gated_clk;
    logic [1:0][13:0] result;

    assign enable = p5_valid & (p5_branch == 2'(b));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= p5_result;
      end
    end

    assign wait_result[b] = result;
  end

  // P9: output registers, one bank a branch
  logic       last_valid;
  logic [1:0] last_branch;

  assign last_valid = wait_valid[WAIT-1];

  // The slots repeat every four cycles, so the branch in P9 is the one in P5
  assign last_branch = p5_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        fft_valid[b] <= last_valid & (last_branch == 2'(b));
      end
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic        enable;
    logic        gated_clk;
    logic [13:0] bank_i;
    logic [13:0] bank_q;

    assign enable = last_valid & (last_branch == 2'(b));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_i <= '0;
        bank_q <= '0;
      end else begin
        bank_i <= wait_result[b][0];
        bank_q <= wait_result[b][1];
      end
    end

    assign fft_i[14*b +: 14] = bank_i;
    assign fft_q[14*b +: 14] = bank_q;
  end

endmodule
