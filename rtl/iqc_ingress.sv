// Sample capture and slot selection
//
// Each branch has an input register that takes its sample at the end of the
// cycle in which it is presented. At the end of every cycle the branch whose
// slot comes next hands its sample to the P1 register, straight from the port
// if one is presented in that cycle, else from its input register. A sample
// that is replaced before it was handed on is counted as an overrun.
module iqc_ingress
  import iqc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [BRANCHES-1:0]        dec_valid,
  input  logic [BRANCHES*12-1:0]     dec_i,
  input  logic [BRANCHES*12-1:0]     dec_q,
  output logic                       p1_valid,
  output logic [1:0]                 p1_branch,
  output logic [11:0]                p1_i,
  output logic [11:0]                p1_q,
  output logic [BRANCHES-1:0]        overrun_seen,
  output logic [BRANCHES-1:0][15:0]  overruns
);

  logic [1:0]                slot;
  logic [1:0]                next_slot;
  logic [BRANCHES-1:0]       waiting;
  logic [BRANCHES-1:0][11:0] waiting_i;
  logic [BRANCHES-1:0][11:0] waiting_q;

  assign next_slot = slot + 2'd1;

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= next_slot;
    end
  end

  // Input registers, each clocked only when it captures a sample
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic        handed_on;
    logic        captured;
    logic        overrun;
    logic        counting;
    logic        capture_clk;
    logic        count_clk;
    logic [11:0] bank_i;
    logic [11:0] bank_q;

    assign handed_on = next_slot == 2'(b);
    assign captured = dec_valid[b] & ~handed_on;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[b] <= 1'b0;
      end else begin
        waiting[b] <= captured | (waiting[b] & ~handed_on);
      end
    end

    iqc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (captured),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_i <= '0;
        bank_q <= '0;
      end else begin
        bank_i <= dec_i[12*b +: 12];
        bank_q <= dec_q[12*b +: 12];
      end
    end

    assign waiting_i[b] = bank_i;
    assign waiting_q[b] = bank_q;

    // A new sample replaces one that has not entered yet
    assign overrun = dec_valid[b] & waiting[b];
    assign counting = overrun & (overruns[b] != 16'hffff);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_seen[b] <= 1'b0;
      end else begin
        overrun_seen[b] <= overrun_seen[b] | overrun;
      end
    end

    iqc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (counting),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        overruns[b] <= '0;
      end else begin
        overruns[b] <= overruns[b] + 16'd1;
      end
    end
  end

  // P1 register, clocked only when a sample enters
  logic entering;
  logic entry_clk;

  assign entering = dec_valid[next_slot] | waiting[next_slot];

  // The slot counter also loads next_slot in every cycle, so it is the P1 branch
  assign p1_branch = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= entering;
    end
  end

  iqc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entering),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_i <= '0;
      p1_q <= '0;
    end else if (dec_valid[next_slot]) begin
      p1_i <= dec_i[12*next_slot +: 12];
      p1_q <= dec_q[12*next_slot +: 12];
    end else begin
      p1_i <= waiting_i[next_slot];
      p1_q <= waiting_q[next_slot];
    end
  end

endmodule
