// Guard-interval correlator
//
// Each branch counts symbol positions in the x stage, marks the clear, add and
// window samples of its running sum, and sends every sample to the symbol
// memory. The answer comes back four cycles after the request, and one shared
// pipeline then forms the add and remove products, updates the branch's
// running sum and scales it to the value that the window writes.
module iqc_gi_corr
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      cfg_restart,
  input  logic                      x_valid,
  input  logic [1:0]                x_branch,
  input  logic [11:0]               x_i,
  input  logic [11:0]               x_q,
  input  logic [BRANCHES-1:0]       hold,
  input  logic                      sym_valid,
  input  logic [71:0]               sym_data,
  output logic                      sym_req_valid,
  output logic [1:0]                sym_req_branch,
  output logic [23:0]               sym_req_data,
  output logic                      tag_valid,
  output logic [1:0]                tag_branch,
  output logic                      tag_log,
  output logic                      win_valid,
  output logic [1:0]                win_branch,
  output logic [7:0]                win_position,
  output logic [23:0]               win_v_i,
  output logic [23:0]               win_v_q,
  output logic                      win_last,
  output logic [BRANCHES-1:0][15:0] missing,
  output logic [15:0]               answer_err
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_CLEAR,
    KIND_ADD,
    KIND_WINDOW
  } kind_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ADD,
    PHASE_WINDOW
  } phase_t;

  typedef struct packed {
    logic [16:0] position;
    logic [7:0]  symbol;
    logic        in_gap;
    phase_t      phase;
    logic [14:0] count;
    logic        enough;
    logic        eligible;
    logic        spoiled;
  } timing_t;

  localparam timing_t TIMING_START = '{
    position: '0,
    symbol:   '0,
    in_gap:   1'b0,
    phase:    PHASE_IDLE,
    count:    '0,
    enough:   1'b0,
    eligible: 1'b0,
    spoiled:  1'b0
  };

  // Configuration of the slot cycle
  logic        restart_slot;
  logic [16:0] period_slot;
  logic [14:0] guard_slot;
  logic        corr_en_slot;
  logic [4:0]  win_scale_slot;
  logic        slot_enable;
  logic        slot_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_slot <= 1'b0;
    end else begin
      restart_slot <= cfg_restart;
    end
  end

  // A new guard or nlog2 comes with cfg_restart, in the cycle that cfg
  // first holds it, so only corr_en and win_scale are compared.
  assign slot_enable = cfg_restart | (cfg.corr_en != corr_en_slot) | (cfg.win_scale != win_scale_slot);

  iqc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_slot <= (17'd1 << CFG_DEFAULT.nlog2) + 17'(CFG_DEFAULT.guard);
      guard_slot <= CFG_DEFAULT.guard;
      corr_en_slot <= CFG_DEFAULT.corr_en;
      win_scale_slot <= CFG_DEFAULT.win_scale;
    end else begin
      period_slot <= (17'd1 << cfg.nlog2) + 17'(cfg.guard);
      guard_slot <= cfg.guard;
      corr_en_slot <= cfg.corr_en;
      win_scale_slot <= cfg.win_scale;
    end
  end

  // Clear position (W - G) mod L, and whether there is a window at all. Both
  // are set in the cycle after a restart, when the slot copies hold the new
  // L and G. A WINDOW at L or above gives no window and no clear, so it is
  // flagged, not reduced. W is read from cfg in that cycle. W changes only
  // together with a restart, so a change one cycle later is followed by
  // another restart that loads W again.
  localparam logic [16:0] DEFAULT_PERIOD = (17'd1 << CFG_DEFAULT.nlog2) + 17'(CFG_DEFAULT.guard);
  localparam logic [16:0] DEFAULT_CLEAR = (CFG_DEFAULT.window >= 17'(CFG_DEFAULT.guard))
                                        ? CFG_DEFAULT.window - 17'(CFG_DEFAULT.guard)
                                        : CFG_DEFAULT.window - 17'(CFG_DEFAULT.guard) + DEFAULT_PERIOD;

  logic        windowless;
  logic [16:0] clear_position;
  logic        window_below_period;
  logic        window_below_guard;
  logic [16:0] window_less_guard;
  logic        place_clk;

  assign window_below_period = cfg.window < period_slot;
  assign {window_below_guard, window_less_guard} = {1'b0, cfg.window} - {2'b0, guard_slot};

  iqc_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (restart_slot),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      windowless <= CFG_DEFAULT.window >= DEFAULT_PERIOD;
      clear_position <= DEFAULT_CLEAR;
    end else begin
      windowless <= ~window_below_period;
      if (!window_below_guard) begin
        clear_position <= window_less_guard;
      end else begin
        clear_position <= window_less_guard + period_slot;
      end
    end
  end

  // X stage: symbol timing of the sample's branch
  timing_t [BRANCHES-1:0] timing;
  timing_t                current;
  timing_t                following;
  logic                   gap_sample;
  logic [16:0]            position_next;
  logic [7:0]             symbol_next;
  logic                   clear;
  kind_t                  kind;
  logic [7:0]             window_position;
  logic                   write_ok;
  logic                   hold_now;
  logic [BRANCHES-1:0]    stale;

  assign current = (restart_slot | stale[x_branch]) ? TIMING_START : timing[x_branch];
  assign gap_sample = current.in_gap;
  assign position_next = current.position + 17'd1;
  assign symbol_next = current.symbol + 8'd1;
  assign clear = ~gap_sample & ~windowless & (current.position == clear_position);
  assign hold_now = hold[x_branch];

  always_comb begin
    following = current;
    kind = KIND_NONE;
    window_position = current.count[7:0];

    // Position, symbol and frame gap. Until the first wrap of the position
    // after a restart there are no gap samples, and the position counts the
    // requests since the restart, so the wrap marks the request count L.
    // The frame fields are read from cfg, one cycle ahead of the other
    // fields. They change only with a restart, and the bank that is written
    // in that cycle is never read again, because the restart in the next
    // cycle has every bank read as the start state until it is rewritten.
    if (gap_sample) begin
      if (position_next == cfg.frame_gap) begin
        following.in_gap = 1'b0;
        following.position = '0;
      end else begin
        following.position = position_next;
      end
    end else if (position_next == period_slot) begin
      following.position = '0;
      following.symbol = symbol_next;
      following.enough = 1'b1;
      if (cfg.frame_syms != '0 && symbol_next == cfg.frame_syms) begin
        following.symbol = '0;
        following.in_gap = cfg.frame_gap != '0;
      end
    end else begin
      following.position = position_next;
    end

    // Phases of the running sum
    if (clear) begin
      kind = KIND_CLEAR;
      following.eligible = following.enough;
      following.spoiled = hold_now;
      if (guard_slot == 15'd1) begin
        following.phase = PHASE_WINDOW;
        following.count = '0;
      end else begin
        following.phase = PHASE_ADD;
        following.count = 15'd1;
      end
    end else if (gap_sample) begin
      following.spoiled = 1'b1;
    end else if (current.phase == PHASE_ADD) begin
      kind = KIND_ADD;
      following.spoiled = current.spoiled | hold_now;
      if (current.count + 15'd1 == guard_slot) begin
        following.phase = PHASE_WINDOW;
        following.count = '0;
      end else begin
        following.count = current.count + 15'd1;
      end
    end else if (current.phase == PHASE_WINDOW) begin
      kind = KIND_WINDOW;
      following.spoiled = current.spoiled | hold_now;
      following.count = current.count + 15'd1;
      if (current.count[7:0] == 8'd255) begin
        following.phase = PHASE_IDLE;
      end
    end
  end

  assign write_ok = current.eligible & ~following.spoiled & corr_en_slot;

  // Branch timing registers, clocked on the branch's samples. A restart
  // marks every bank stale instead of loading it, so a bank is read as the
  // start state until its branch's next sample writes it.
  logic stale_enable;
  logic stale_clk;

  assign stale_enable = restart_slot | (stale != '0);

  iqc_clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (stale_enable),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (x_valid && x_branch == 2'(b)) begin
          stale[b] <= 1'b0;
        end else if (restart_slot) begin
          stale[b] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_timing
    logic    enable;
    logic    gated_clk;
    timing_t bank;

    assign enable = x_valid & (x_branch == 2'(b));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= TIMING_START;
      end else begin
        bank <= following;
      end
    end

    assign timing[b] = bank;
  end

  // Symbol memory request and log tag, cycle c + 2. The request registers
  // also start the wait for the answer.
  kind_t      request_kind;
  logic [7:0] request_position;
  logic       request_write_ok;
  logic [4:0] request_win_scale;
  logic       request_enable;
  logic       request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_req_valid <= 1'b0;
      sym_req_branch <= '0;
      sym_req_data <= '0;
      tag_log <= 1'b0;
      request_kind <= KIND_NONE;
      request_write_ok <= 1'b0;
    end else begin
      sym_req_valid <= x_valid;
      tag_log <= x_valid & ~gap_sample & (current.position == '0);
      request_kind <= x_valid ? kind : KIND_NONE;
      request_write_ok <= write_ok;
      if (x_valid) begin
        sym_req_branch <= x_branch;
        sym_req_data <= {x_q, x_i};
      end
    end
  end

  // Position and scale of the request, clocked when they change
  assign request_enable = (window_position != request_position) | (win_scale_slot != request_win_scale);

  iqc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_position <= '0;
      request_win_scale <= '0;
    end else begin
      request_position <= window_position;
      request_win_scale <= win_scale_slot;
    end
  end

  assign tag_valid = sym_req_valid;
  assign tag_branch = sym_req_branch;

  // Sample wait for the answer, cycles c + 3 to c + 7. The request is
  // written in place into one of four entries in turn and read into the
  // sample register when its entry's turn comes round again, so only one
  // entry is clocked in a cycle. The sample stays a register because it
  // starts the product paths.
  localparam int WAIT_STAGES = 5;
  localparam int WAIT_ENTRIES = WAIT_STAGES - 1;

  typedef struct packed {
    logic        valid;
    logic [1:0]  branch;
    logic [11:0] x_i;
    logic [11:0] x_q;
    kind_t       kind;
    logic [7:0]  position;
    logic        write_ok;
    logic [4:0]  win_scale;
  } waiting_t;

  waiting_t                        request;
  logic [$clog2(WAIT_ENTRIES)-1:0] turn;
  waiting_t [WAIT_ENTRIES-1:0]     entries;
  waiting_t                        sample;

  assign request.valid = sym_req_valid;
  assign request.branch = sym_req_branch;
  assign request.x_i = sym_req_data[11:0];
  assign request.x_q = sym_req_data[23:12];
  assign request.kind = request_kind;
  assign request.position = request_position;
  assign request.write_ok = request_write_ok;
  assign request.win_scale = request_win_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (turn == WAIT_ENTRIES - 1) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  for (genvar e = 0; e < WAIT_ENTRIES; e++) begin : g_waiting
    logic     enable;
    logic     gated_clk;
    waiting_t entry;

    assign enable = turn == e;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= request;
      end
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= entries[turn];
    end
  end

  // Each complex product u * conj(v) takes three real products:
  // k1 = vi * (ui + uq), k2 = uq * (vi - vq), k3 = ui * (vi + vq), with
  // real part k1 - k2 and imaginary part k1 - k3. The sums and differences
  // of the answer are formed ahead of the answer registers, where the input
  // delay leaves time for them.
  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
    logic signed [12:0] sum;
  } left_t;

  // The sum and the difference have the same low bit, so only the
  // difference keeps it.
  typedef struct packed {
    logic signed [11:0] i;
    logic signed [12:0] difference;
    logic [12:1]        sum_high;
  } right_t;

  function automatic left_t left_operand(logic signed [11:0] i, logic signed [11:0] q);
    left_t operand;
    operand.i = i;
    operand.q = q;
    operand.sum = 13'(i) + 13'(q);
    return operand;
  endfunction

  function automatic right_t right_operand(logic signed [11:0] i, logic signed [11:0] q);
    right_t      operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = 13'(i) + 13'(q);
    operand.i = i;
    operand.difference = 13'(i) - 13'(q);
    operand.sum_high = sum[12:1];
    return operand;
  endfunction

  typedef struct packed {
    logic signed [24:0] re;
    logic signed [24:0] im;
  } product_t;

  function automatic product_t conjugate_product(left_t u, right_t v);
    logic signed [24:0] k1;
    logic signed [24:0] k2;
    logic signed [24:0] k3;
    logic signed [12:0] v_sum;
    product_t           product;
    v_sum = {v.sum_high, v.difference[0]};
    k1 = v.i * u.sum;
    k2 = u.q * v.difference;
    k3 = u.i * v_sum;
    product.re = k1 - k2;
    product.im = k1 - k3;
    return product;
  endfunction

  // Answer registers: a = x[n-N], g = x[n-G], ag = x[n-N-G]
  logic   answer_valid;
  right_t a_operand;
  left_t  g_operand;
  right_t ag_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      a_operand <= '0;
      g_operand <= '0;
      ag_operand <= '0;
    end else begin
      answer_valid <= sym_valid;
      a_operand <= right_operand(sym_data[11:0], sym_data[23:12]);
      g_operand <= left_operand(sym_data[35:24], sym_data[47:36]);
      ag_operand <= right_operand(sym_data[59:48], sym_data[71:60]);
    end
  end

  // A stage: products, missing answers and the write decision. The answer is
  // used as it is, even when it is missing. Such a term reaches only the
  // running sum of a window that the missing answer spoils, and the next
  // clear overwrites that sum.
  logic                lost;
  left_t               x_operand;
  logic [BRANCHES-1:0] missing_spoiled;
  logic [BRANCHES-1:0] complete;
  logic                missing_spoiled_next;
  logic                write;
  logic                complete_next;

  assign lost = sample.valid & ~answer_valid;
  assign x_operand = left_operand(sample.x_i, sample.x_q);

  // x * conj(a) and g * conj(ag)
  product_t add;
  product_t remove;

  assign add = conjugate_product(x_operand, a_operand);
  assign remove = conjugate_product(g_operand, ag_operand);

  assign missing_spoiled_next = (sample.kind == KIND_CLEAR) ? lost : missing_spoiled[sample.branch] | lost;
  assign write = (sample.kind == KIND_WINDOW) & sample.write_ok & ~missing_spoiled_next;
  assign complete_next = (sample.position == '0) ? write : complete[sample.branch] & write;

  logic spoiled_enable;
  logic spoiled_clk;

  assign spoiled_enable = sample.valid & (sample.kind != KIND_NONE);

  iqc_clock_gate u_spoiled_gate (
    .clk         (clk),
    .enable      (spoiled_enable),
    .test_enable (scan_en),
    .gated_clk   (spoiled_clk)
  );

  always_ff @(posedge spoiled_clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_spoiled <= '0;
      complete <= '0;
    end else begin
      missing_spoiled[sample.branch] <= missing_spoiled_next;
      if (sample.kind == KIND_WINDOW) begin
        complete[sample.branch] <= complete_next;
      end
    end
  end

  // Missing answers and answers without a request
  logic [15:0] missing_old;
  logic        missing_full;
  logic [15:0] missing_next;

  assign missing_old = missing[sample.branch];
  assign missing_full = missing_old == 16'hffff;
  assign missing_next = missing_old + 16'd1;

  logic missing_clk;

  iqc_clock_gate u_missing_gate (
    .clk         (clk),
    .enable      (lost),
    .test_enable (scan_en),
    .gated_clk   (missing_clk)
  );

  for (genvar b = 0; b < BRANCHES; b++) begin : g_missing
    always_ff @(posedge missing_clk or negedge rst_n) begin
      if (!rst_n) begin
        missing[b] <= '0;
      end else if (sample.branch == 2'(b) && !missing_full) begin
        missing[b] <= missing_next;
      end
    end
  end

  logic answer_err_enable;
  logic answer_err_clk;

  assign answer_err_enable = answer_valid & ~sample.valid;

  iqc_clock_gate u_answer_err_gate (
    .clk         (clk),
    .enable      (answer_err_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_err_clk)
  );

  always_ff @(posedge answer_err_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_err <= '0;
    end else if (answer_err != 16'hffff) begin
      answer_err <= answer_err + 16'd1;
    end
  end

  // Each product sum v is kept as v >>> 6, bit 5 and whether bits 4:0 are
  // zero, which is all that rnd(v, 6) needs.
  typedef struct packed {
    logic signed [18:0] upper;
    logic               half;
    logic               rest;
  } term_t;

  function automatic term_t split_term(logic signed [24:0] value);
    term_t term;
    term.upper = value[24:6];
    term.half = value[5];
    term.rest = value[4:0] != '0;
    return term;
  endfunction

  logic       b_valid;
  logic [1:0] b_branch;
  kind_t      b_kind;
  logic       b_write;
  logic       b_last;
  logic [7:0] b_position;
  logic [4:0] b_win_scale;
  term_t      b_add_i;
  term_t      b_add_q;
  term_t      b_remove_i;
  term_t      b_remove_q;
  logic       b_enable;
  logic       b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_branch <= '0;
      b_kind <= KIND_NONE;
      b_write <= 1'b0;
      b_last <= 1'b0;
      b_add_i <= '0;
      b_add_q <= '0;
      b_remove_i <= '0;
      b_remove_q <= '0;
    end else begin
      b_valid <= sample.valid & (sample.kind != KIND_NONE);
      b_branch <= sample.branch;
      b_kind <= sample.kind;
      b_write <= write;
      b_last <= write & (sample.position == 8'd255) & complete_next;
      b_add_i <= split_term(add.re);
      b_add_q <= split_term(add.im);
      b_remove_i <= split_term(remove.re);
      b_remove_q <= split_term(remove.im);
    end
  end

  // Position and scale of the B stage, clocked when they change
  assign b_enable = (sample.position != b_position) | (sample.win_scale != b_win_scale);

  iqc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_enable),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_position <= '0;
      b_win_scale <= '0;
    end else begin
      b_position <= sample.position;
      b_win_scale <= sample.win_scale;
    end
  end

  // B stage: the running sum, with rnd(v, 6) = (v >>> 6) + carry. The carry
  // is bit 5, except for a negative tie, which rounds away from zero.
  function automatic logic round_carry(term_t term);
    return term.half & (~term.upper[18] | term.rest);
  endfunction

  // R stays within 34 bits. Between two clears a branch adds at most 32,768
  // terms of at most 2**17 and 256 differences of less than 2**18, so the
  // 36-bit wrap of the specification never acts.
  localparam int SUM_BITS = 34;

  logic [BRANCHES-1:0][SUM_BITS-1:0] sum_i;
  logic [BRANCHES-1:0][SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0]               base_i;
  logic [SUM_BITS-1:0]               base_q;
  logic                              removing;
  logic signed [18:0]                removal_i;
  logic signed [18:0]                removal_q;
  logic                              removal_carry_i;
  logic                              removal_carry_q;
  logic [SUM_BITS-1:0]               sum_next_i;
  logic [SUM_BITS-1:0]               sum_next_q;

  assign base_i = (b_kind == KIND_CLEAR) ? '0 : sum_i[b_branch];
  assign base_q = (b_kind == KIND_CLEAR) ? '0 : sum_q[b_branch];
  assign removing = b_kind == KIND_WINDOW;
  assign removal_i = removing ? b_remove_i.upper : '0;
  assign removal_q = removing ? b_remove_q.upper : '0;
  assign removal_carry_i = removing & round_carry(b_remove_i);
  assign removal_carry_q = removing & round_carry(b_remove_q);

  assign sum_next_i = base_i + SUM_BITS'(b_add_i.upper) + SUM_BITS'(round_carry(b_add_i)) - SUM_BITS'(removal_i) - SUM_BITS'(removal_carry_i);
  assign sum_next_q = base_q + SUM_BITS'(b_add_q.upper) + SUM_BITS'(round_carry(b_add_q)) - SUM_BITS'(removal_q) - SUM_BITS'(removal_carry_q);

  for (genvar b = 0; b < BRANCHES; b++) begin : g_sum
    logic                enable;
    logic                gated_clk;
    logic [SUM_BITS-1:0] bank_i;
    logic [SUM_BITS-1:0] bank_q;

    assign enable = b_valid & (b_branch == 2'(b));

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
        bank_i <= sum_next_i;
        bank_q <= sum_next_q;
      end
    end

    assign sum_i[b] = bank_i;
    assign sum_q[b] = bank_q;
  end

  logic       c_write;
  logic       c_last;
  logic [1:0] c_branch;
  logic [7:0] c_position;
  logic [4:0] c_win_scale;
  logic       c_enable;
  logic       c_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_write <= 1'b0;
      c_last <= 1'b0;
      c_branch <= '0;
    end else begin
      c_write <= b_valid & b_write;
      c_last <= b_valid & b_last;
      c_branch <= b_branch;
    end
  end

  // Position and scale of the C stage, clocked when they change
  assign c_enable = (b_position != c_position) | (b_win_scale != c_win_scale);

  iqc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (c_enable),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_position <= '0;
      c_win_scale <= '0;
    end else begin
      c_position <= b_position;
      c_win_scale <= b_win_scale;
    end
  end

  // The C stage takes the new sum from a register of its own, loaded only
  // for a write, instead of selecting it from the branch banks.
  logic                c_sum_enable;
  logic                c_sum_clk;
  logic [SUM_BITS-1:0] c_sum_i;
  logic [SUM_BITS-1:0] c_sum_q;

  assign c_sum_enable = b_valid & b_write;

  iqc_clock_gate u_c_sum_gate (
    .clk         (clk),
    .enable      (c_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (c_sum_clk)
  );

  always_ff @(posedge c_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_sum_i <= '0;
      c_sum_q <= '0;
    end else begin
      c_sum_i <= sum_next_i;
      c_sum_q <= sum_next_q;
    end
  end

  // C stage: v = sat_24(rnd(R, WIN_SCALE)). R is doubled first, so that
  // rnd(R, k) = (h + 1 - (negative and no sticky bits)) / 2 with
  // h = 2R >>> k holds for k = 0 too. Only the low 25 bits of h are formed.
  // When h does not fit them, a bit of 2R from 24 + k up differs from the
  // sign, and v saturates. The one value of h that fits and still
  // overflows is 2**24 - 1 rounded up.
  logic [1:0][23:0]  scaled;
  logic [SUM_BITS:0] sticky_mask;
  logic [10:0]       upper_mask;

  assign sticky_mask = ~({(SUM_BITS + 1){1'b1}} << c_win_scale);
  assign upper_mask = 11'h7ff << c_win_scale;

  for (genvar part = 0; part < 2; part++) begin : g_scale
    logic [SUM_BITS-1:0] sum;
    logic                negative;
    logic [SUM_BITS:0]   doubled;
    logic [24:0]         shifted;
    logic [10:0]         upper;
    logic                fits;
    logic                sticky;
    logic                round_down;
    logic [24:0]         rounded;

    assign sum = (part == 0) ? c_sum_i : c_sum_q;
    assign negative = sum[SUM_BITS-1];
    assign doubled = {sum, 1'b0};
    assign shifted = 25'($signed(doubled) >>> c_win_scale);
    assign upper = doubled[SUM_BITS:24] ^ {11{negative}};
    assign fits = (upper & upper_mask) == '0;
    assign sticky = (doubled & sticky_mask) != '0;
    assign round_down = negative & ~sticky;
    assign rounded = 25'(({shifted[24], shifted} + 26'(!round_down)) >> 1);

    always_comb begin
      if (!fits || rounded[24:23] == 2'b01) begin
        scaled[part] = negative ? 24'h800000 : 24'h7fffff;
      end else begin
        scaled[part] = rounded[23:0];
      end
    end
  end

  // Window output
  logic win_clk;

  iqc_clock_gate u_win_gate (
    .clk         (clk),
    .enable      (c_write),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= c_write;
      win_last <= c_last;
    end
  end

  always_ff @(posedge win_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_branch <= '0;
      win_position <= '0;
      win_v_i <= '0;
      win_v_q <= '0;
    end else begin
      win_branch <= c_branch;
      win_position <= c_position;
      win_v_i <= scaled[0];
      win_v_q <= scaled[1];
    end
  end

endmodule
