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

  // Input registers
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic handed_on;
    logic captured;

    assign handed_on = next_slot == 2'(b);
    assign captured = dec_valid[b] & ~handed_on;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[b] <= 1'b0;
        waiting_i[b] <= '0;
        waiting_q[b] <= '0;
      end else begin
        waiting[b] <= captured | (waiting[b] & ~handed_on);
        if (captured) begin
          waiting_i[b] <= dec_i[12*b +: 12];
          waiting_q[b] <= dec_q[12*b +: 12];
        end
      end
    end

    // A new sample replaces one that has not entered yet
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_seen[b] <= 1'b0;
        overruns[b] <= '0;
      end else if (dec_valid[b] & waiting[b]) begin
        overrun_seen[b] <= 1'b1;
        if (overruns[b] != 16'hffff) begin
          overruns[b] <= overruns[b] + 16'd1;
        end
      end
    end
  end

  // P1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_branch <= '0;
      p1_i <= '0;
      p1_q <= '0;
    end else begin
      p1_valid <= dec_valid[next_slot] | waiting[next_slot];
      p1_branch <= next_slot;
      if (dec_valid[next_slot]) begin
        p1_i <= dec_i[12*next_slot +: 12];
        p1_q <= dec_q[12*next_slot +: 12];
      end else if (waiting[next_slot]) begin
        p1_i <= waiting_i[next_slot];
        p1_q <= waiting_q[next_slot];
      end
    end
  end

endmodule
