// DC removal
//
// In its slot cycle a sample loses the rounded DC estimate of its branch and
// is saturated to 12 bits. One cycle later the estimate steps toward the raw
// sample by DC_SHIFT, unless DC_EN is off or the branch is held, and is
// written back before the branch's next slot. A restore of the logger
// overwrites the estimate of its branch.
module iqc_dc
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      p1_valid,
  input  logic [1:0]                p1_branch,
  input  logic [11:0]               p1_i,
  input  logic [11:0]               p1_q,
  input  logic [BRANCHES-1:0]       hold,
  input  logic                      restore_valid,
  input  logic [1:0]                restore_branch,
  input  logic [19:0]               restore_dc_i,
  input  logic [19:0]               restore_dc_q,
  output logic                      x_valid,
  output logic [1:0]                x_branch,
  output logic [11:0]               x_i,
  output logic [11:0]               x_q,
  output logic [19:0]               x_dc_i,
  output logic [19:0]               x_dc_q,
  output logic [BRANCHES-1:0][19:0] dc_i,
  output logic [BRANCHES-1:0][19:0] dc_q
);

  // P1: x = sat_12(r - rnd(dc, 8))
  logic [1:0][19:0] slot_dc;
  logic [1:0][11:0] slot_raw;
  logic [1:0][11:0] slot_x;

  assign slot_dc = {dc_q[p1_branch], dc_i[p1_branch]};
  assign slot_raw = {p1_q, p1_i};

  for (genvar part = 0; part < 2; part++) begin : g_subtract
    logic        round_up;
    logic        round_keep;
    logic [13:0] difference;

    assign round_up = slot_dc[part][7] & (~slot_dc[part][19] | (slot_dc[part][6:0] != '0));
    assign round_keep = ~round_up;

    // r - asr(dc, 8) - round_up, as r + ~asr(dc, 8) + ~round_up
    assign difference = 14'($signed(slot_raw[part])) + ~14'($signed(slot_dc[part][19:8])) + 14'(round_keep);

    always_comb begin
      if ($signed(difference) > 14'sd2047) begin
        slot_x[part] = 12'h7ff;
      end else if ($signed(difference) < -14'sd2048) begin
        slot_x[part] = 12'h800;
      end else begin
        slot_x[part] = difference[11:0];
      end
    end
  end

  logic             p2_enable;
  logic [3:0]       p2_shift;
  logic [1:0][11:0] p2_raw;
  logic             shift_enable;
  logic             shift_clk;

  // The branch register resets to the slot before slot 0, so that x_branch
  // plus one is always the branch of the next slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_branch <= 2'd3;
      x_i <= '0;
      x_q <= '0;
      x_dc_i <= '0;
      x_dc_q <= '0;
      p2_enable <= 1'b0;
      p2_raw <= '0;
    end else begin
      x_valid <= p1_valid;
      x_branch <= p1_branch;
      x_i <= slot_x[0];
      x_q <= slot_x[1];
      x_dc_i <= slot_dc[0];
      x_dc_q <= slot_dc[1];
      p2_enable <= p1_valid & cfg.dc_en;
      p2_raw <= slot_raw;
    end
  end

  // Step shift, clocked when it changes
  assign shift_enable = cfg.dc_shift != p2_shift;

  iqc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_shift <= '0;
    end else begin
      p2_shift <= cfg.dc_shift;
    end
  end

  // P2: dc = sat_20(dc + rnd(r * 256 - dc, DC_SHIFT))
  logic [21:0]      shift_mask;
  logic [1:0][19:0] p2_dc;
  logic [1:0][19:0] p2_next;

  assign shift_mask = (22'd1 << p2_shift) - 22'd1;
  assign p2_dc = {x_dc_q, x_dc_i};

  for (genvar part = 0; part < 2; part++) begin : g_step
    logic [20:0] error;
    logic [21:0] error_guard;
    logic [19:0] shifted;
    logic        round_up;

    assign error = {p2_raw[part][11], p2_raw[part], 8'd0} - 21'($signed(p2_dc[part]));
    assign error_guard = {error, 1'b0};
    assign shifted = 20'($signed(error) >>> p2_shift);
    assign round_up = error_guard[{1'b0, p2_shift}] & (~error[20] | ((error_guard & shift_mask) != '0));

    // The rounded step never overshoots r * 256, so the new estimate lies
    // between the old one and r * 256 and the saturation can be left out.
    assign p2_next[part] = p2_dc[part] + shifted + 20'(round_up);
  end

  // Estimates of the branches, each clocked only when it changes
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic restore_here;
    logic step_here;
    logic        enable;
    logic        gated_clk;
    logic [19:0] bank_i;
    logic [19:0] bank_q;

    assign restore_here = restore_valid & (restore_branch == 2'(b));
    assign step_here = p2_enable & (x_branch == 2'(b)) & ~hold[b];
    assign enable = restore_here | step_here;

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
      end else if (restore_here) begin
        bank_i <= restore_dc_i;
        bank_q <= restore_dc_q;
      end else begin
        bank_i <= p2_next[0];
        bank_q <= p2_next[1];
      end
    end

    assign dc_i[b] = bank_i;
    assign dc_q[b] = bank_q;
  end

endmodule
