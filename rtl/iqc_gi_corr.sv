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
    logic [16:0] requests;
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
    requests: '0,
    enough:   1'b0,
    eligible: 1'b0,
    spoiled:  1'b0
  };

  // Configuration of the slot cycle
  logic        restart_slot;
  logic [16:0] period_slot;
  logic [14:0] guard_slot;
  logic [16:0] window_slot;
  logic [7:0]  frame_syms_slot;
  logic [16:0] frame_gap_slot;
  logic        corr_en_slot;
  logic [4:0]  win_scale_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_slot <= 1'b0;
      period_slot <= (17'd1 << CFG_DEFAULT.nlog2) + 17'(CFG_DEFAULT.guard);
      guard_slot <= CFG_DEFAULT.guard;
      window_slot <= CFG_DEFAULT.window;
      frame_syms_slot <= CFG_DEFAULT.frame_syms;
      frame_gap_slot <= CFG_DEFAULT.frame_gap;
      corr_en_slot <= CFG_DEFAULT.corr_en;
      win_scale_slot <= CFG_DEFAULT.win_scale;
    end else begin
      restart_slot <= cfg_restart;
      period_slot <= (17'd1 << cfg.nlog2) + 17'(cfg.guard);
      guard_slot <= cfg.guard;
      window_slot <= cfg.window;
      frame_syms_slot <= cfg.frame_syms;
      frame_gap_slot <= cfg.frame_gap;
      corr_en_slot <= cfg.corr_en;
      win_scale_slot <= cfg.win_scale;
    end
  end

  // Clear position (W - G) mod L, reduced by repeated subtraction after a
  // restart. No window can be eligible in the first symbol, so clears that
  // fall in the few cycles of the reduction are not needed.
  logic        reducing;
  logic [16:0] window_rest;
  logic [16:0] clear_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reducing <= 1'b1;
      window_rest <= CFG_DEFAULT.window;
      clear_position <= '0;
    end else if (restart_slot) begin
      reducing <= 1'b1;
      window_rest <= window_slot;
    end else if (reducing) begin
      if (window_rest >= period_slot) begin
        window_rest <= window_rest - period_slot;
      end else begin
        reducing <= 1'b0;
        if (window_rest >= 17'(guard_slot)) begin
          clear_position <= window_rest - 17'(guard_slot);
        end else begin
          clear_position <= window_rest + period_slot - 17'(guard_slot);
        end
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
  logic [16:0]            requests_next;
  logic                   clear;
  kind_t                  kind;
  logic [7:0]             window_position;
  logic                   write_ok;
  logic                   hold_now;

  assign current = restart_slot ? TIMING_START : timing[x_branch];
  assign gap_sample = current.in_gap;
  assign position_next = current.position + 17'd1;
  assign symbol_next = current.symbol + 8'd1;
  assign requests_next = current.requests + 17'd1;
  assign clear = ~gap_sample & ~reducing & (current.position == clear_position);
  assign hold_now = hold[x_branch];

  always_comb begin
    following = current;
    kind = KIND_NONE;
    window_position = current.count[7:0];

    // Requests since the restart, this one included
    if (!current.enough) begin
      following.requests = requests_next;
      following.enough = requests_next == period_slot;
    end

    // Position, symbol and frame gap
    if (gap_sample) begin
      if (position_next == frame_gap_slot) begin
        following.in_gap = 1'b0;
        following.position = '0;
      end else begin
        following.position = position_next;
      end
    end else if (position_next == period_slot) begin
      following.position = '0;
      following.symbol = symbol_next;
      if (frame_syms_slot != '0 && symbol_next == frame_syms_slot) begin
        following.symbol = '0;
        following.in_gap = frame_gap_slot != '0;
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

  // Branch timing registers, clocked on the branch's samples and on a restart
  for (genvar b = 0; b < BRANCHES; b++) begin : g_timing
    logic    enable;
    logic    gated_clk;
    timing_t bank;

    assign enable = restart_slot | (x_valid & (x_branch == 2'(b)));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= TIMING_START;
      end else if (x_valid && x_branch == 2'(b)) begin
        bank <= following;
      end else begin
        bank <= TIMING_START;
      end
    end

    assign timing[b] = bank;
  end

  // Symbol memory request and log tag, cycle c + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_req_valid <= 1'b0;
      sym_req_branch <= '0;
      sym_req_data <= '0;
      tag_valid <= 1'b0;
      tag_branch <= '0;
      tag_log <= 1'b0;
    end else begin
      sym_req_valid <= x_valid;
      tag_valid <= x_valid;
      tag_log <= x_valid & ~gap_sample & (current.position == '0);
      if (x_valid) begin
        sym_req_branch <= x_branch;
        sym_req_data <= {x_q, x_i};
        tag_branch <= x_branch;
      end
    end
  end

  // Sample wait for the answer, cycles c + 2 to c + 7
  localparam int WAIT_STAGES = 6;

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

  waiting_t [WAIT_STAGES-1:0] waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting[0].valid <= x_valid;
      waiting[0].branch <= x_branch;
      waiting[0].x_i <= x_i;
      waiting[0].x_q <= x_q;
      waiting[0].kind <= x_valid ? kind : KIND_NONE;
      waiting[0].position <= window_position;
      waiting[0].write_ok <= write_ok;
      waiting[0].win_scale <= win_scale_slot;
      for (int s = 1; s < WAIT_STAGES; s++) begin
        waiting[s] <= waiting[s-1];
      end
    end
  end

  // Answer register
  logic        answer_valid;
  logic [71:0] answer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= sym_valid;
      answer_data <= sym_data;
    end
  end

  // A stage: products, missing answers and the write decision
  waiting_t                  sample;
  logic                      answered;
  logic                      lost;
  logic signed [11:0]        a_i;
  logic signed [11:0]        a_q;
  logic signed [11:0]        g_i;
  logic signed [11:0]        g_q;
  logic signed [11:0]        ag_i;
  logic signed [11:0]        ag_q;
  logic signed [24:0]        add_i;
  logic signed [24:0]        add_q;
  logic signed [24:0]        remove_i;
  logic signed [24:0]        remove_q;
  logic [BRANCHES-1:0]       missing_spoiled;
  logic [BRANCHES-1:0]       complete;
  logic                      missing_spoiled_next;
  logic                      write;
  logic                      complete_next;

  assign sample = waiting[WAIT_STAGES-1];
  assign answered = sample.valid & answer_valid;
  assign lost = sample.valid & ~answer_valid;

  assign a_i = answered ? answer_data[11:0] : '0;
  assign a_q = answered ? answer_data[23:12] : '0;
  assign g_i = answered ? answer_data[35:24] : '0;
  assign g_q = answered ? answer_data[47:36] : '0;
  assign ag_i = answered ? answer_data[59:48] : '0;
  assign ag_q = answered ? answer_data[71:60] : '0;

  // x * conj(a) and g * conj(ag)
  logic signed [11:0] s_i;
  logic signed [11:0] s_q;
  logic signed [23:0] product_xa_ii;
  logic signed [23:0] product_xa_qq;
  logic signed [23:0] product_xa_qi;
  logic signed [23:0] product_xa_iq;
  logic signed [23:0] product_ga_ii;
  logic signed [23:0] product_ga_qq;
  logic signed [23:0] product_ga_qi;
  logic signed [23:0] product_ga_iq;

  assign s_i = sample.x_i;
  assign s_q = sample.x_q;
  assign product_xa_ii = s_i * a_i;
  assign product_xa_qq = s_q * a_q;
  assign product_xa_qi = s_q * a_i;
  assign product_xa_iq = s_i * a_q;
  assign product_ga_ii = g_i * ag_i;
  assign product_ga_qq = g_q * ag_q;
  assign product_ga_qi = g_q * ag_i;
  assign product_ga_iq = g_i * ag_q;

  assign add_i = 25'(product_xa_ii) + 25'(product_xa_qq);
  assign add_q = 25'(product_xa_qi) - 25'(product_xa_iq);
  assign remove_i = 25'(product_ga_ii) + 25'(product_ga_qq);
  assign remove_q = 25'(product_ga_qi) - 25'(product_ga_iq);

  assign missing_spoiled_next = (sample.kind == KIND_CLEAR) ? lost : missing_spoiled[sample.branch] | lost;
  assign write = (sample.kind == KIND_WINDOW) & sample.write_ok & ~missing_spoiled_next;
  assign complete_next = (sample.position == '0) ? write : complete[sample.branch] & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_spoiled <= '0;
      complete <= '0;
    end else if (sample.valid && sample.kind != KIND_NONE) begin
      missing_spoiled[sample.branch] <= missing_spoiled_next;
      if (sample.kind == KIND_WINDOW) begin
        complete[sample.branch] <= complete_next;
      end
    end
  end

  // Missing answers and answers without a request
  for (genvar b = 0; b < BRANCHES; b++) begin : g_missing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        missing[b] <= '0;
      end else if (lost && sample.branch == 2'(b) && missing[b] != 16'hffff) begin
        missing[b] <= missing[b] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_err <= '0;
    end else if (answer_valid && !sample.valid && answer_err != 16'hffff) begin
      answer_err <= answer_err + 16'd1;
    end
  end

  logic               b_valid;
  logic [1:0]         b_branch;
  kind_t              b_kind;
  logic               b_write;
  logic               b_last;
  logic [7:0]         b_position;
  logic [4:0]         b_win_scale;
  logic signed [24:0] b_add_i;
  logic signed [24:0] b_add_q;
  logic signed [24:0] b_remove_i;
  logic signed [24:0] b_remove_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_branch <= '0;
      b_kind <= KIND_NONE;
      b_write <= 1'b0;
      b_last <= 1'b0;
      b_position <= '0;
      b_win_scale <= '0;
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
      b_position <= sample.position;
      b_win_scale <= sample.win_scale;
      b_add_i <= add_i;
      b_add_q <= add_q;
      b_remove_i <= remove_i;
      b_remove_q <= remove_q;
    end
  end

  // B stage: rnd(., 6) of the terms and the running sum
  logic signed [18:0] term_add_i;
  logic signed [18:0] term_add_q;
  logic signed [18:0] term_remove_i;
  logic signed [18:0] term_remove_q;

  function automatic logic signed [18:0] round_term(logic signed [24:0] value);
    logic signed [24:0] biased;
    biased = value + (value[24] ? 25'sd31 : 25'sd32);
    return 19'(biased >>> 6);
  endfunction

  assign term_add_i = round_term(b_add_i);
  assign term_add_q = round_term(b_add_q);
  assign term_remove_i = round_term(b_remove_i);
  assign term_remove_q = round_term(b_remove_q);

  logic [BRANCHES-1:0][35:0] sum_i;
  logic [BRANCHES-1:0][35:0] sum_q;
  logic [35:0]               sum_next_i;
  logic [35:0]               sum_next_q;

  always_comb begin
    sum_next_i = 36'(term_add_i);
    sum_next_q = 36'(term_add_q);
    if (b_kind == KIND_ADD) begin
      sum_next_i = sum_i[b_branch] + 36'(term_add_i);
      sum_next_q = sum_q[b_branch] + 36'(term_add_q);
    end else if (b_kind == KIND_WINDOW) begin
      sum_next_i = sum_i[b_branch] + 36'(term_add_i) - 36'(term_remove_i);
      sum_next_q = sum_q[b_branch] + 36'(term_add_q) - 36'(term_remove_q);
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_sum
    logic        enable;
    logic        gated_clk;
    logic [35:0] bank_i;
    logic [35:0] bank_q;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_write <= 1'b0;
      c_last <= 1'b0;
      c_branch <= '0;
      c_position <= '0;
      c_win_scale <= '0;
    end else begin
      c_write <= b_valid & b_write;
      c_last <= b_valid & b_last;
      c_branch <= b_branch;
      c_position <= b_position;
      c_win_scale <= b_win_scale;
    end
  end

  // C stage: v = sat_24(rnd(R, WIN_SCALE)). R is doubled first, so that
  // rnd(R, k) = (h + 1 - (negative and no sticky bits)) / 2 with
  // h = 2R >>> k holds for k = 0 too.
  logic [1:0][23:0] scaled;

  for (genvar part = 0; part < 2; part++) begin : g_scale
    logic [35:0] sum;
    logic [36:0] doubled;
    logic [36:0] shifted;
    logic [36:0] mask;
    logic        sticky;
    logic        round_down;
    logic [36:0] halved;
    logic [35:0] rounded;

    assign sum = (part == 0) ? sum_i[c_branch] : sum_q[c_branch];
    assign doubled = {sum, 1'b0};
    assign shifted = 37'($signed(doubled) >>> c_win_scale);
    assign mask = ~(37'h1fffffffff << c_win_scale);
    assign sticky = (doubled & mask) != '0;
    assign round_down = sum[35] & ~sticky;
    assign halved = shifted + 37'd1 - 37'(round_down);
    assign rounded = 36'($signed(halved) >>> 1);

    always_comb begin
      if ($signed(rounded) > 36'sd8388607) begin
        scaled[part] = 24'h7fffff;
      end else if ($signed(rounded) < -36'sd8388608) begin
        scaled[part] = 24'h800000;
      end else begin
        scaled[part] = rounded[23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_branch <= '0;
      win_position <= '0;
      win_v_i <= '0;
      win_v_q <= '0;
      win_last <= 1'b0;
    end else begin
      win_valid <= c_write;
      win_last <= c_last;
      if (c_write) begin
        win_branch <= c_branch;
        win_position <= c_position;
        win_v_i <= scaled[0];
        win_v_q <= scaled[1];
      end
    end
  end

endmodule
