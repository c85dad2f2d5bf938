// Scan shift through all eight chains of a stitched netlist
`timescale 1ns/1ps

module iqc_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int BUS_CHAIN = 7;
  localparam int EXTRA = 96;
  localparam real SHIFT_HALF = 20.0;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  iqc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .dec_valid      (4'h0),
    .dec_i          (48'h0),
    .dec_q          (48'h0),
    .fft_valid      (),
    .fft_i          (),
    .fft_q          (),
    .sym_req_valid  (),
    .sym_req_branch (),
    .sym_req_data   (),
    .sym_valid      (1'b0),
    .sym_data       (72'h0),
    .trk_valid      (1'b0),
    .trk_good       (1'b0),
    .trk_offset     (20'h0),
    .apb_addr       (12'h0),
    .apb_sel        (1'b0),
    .apb_enable     (1'b0),
    .apb_write      (1'b0),
    .apb_wdata      (32'h0),
    .apb_rdata      (),
    .apb_ready      (),
    .apb_slverr     (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The two clocks shift at the same slow rate, a quarter period apart
  initial begin
    #(SHIFT_HALF / 2);
    forever #(SHIFT_HALF) clk = ~clk;
  end
  always #(SHIFT_HALF) pclk = ~pclk;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Each chain gets its own pseudo-random bit sequence, longer than the chain
  task automatic make_pattern(input int chain);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 4711);
    pattern[chain] = {};
    for (int step = 0; step < length[chain] + EXTRA; step++) begin
      pattern[chain].push_back(state[0]);
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endtask

  // Drive scan_in on the falling edge, and read scan_out there before it
  // changes: the bit shifted in at edge n leaves at edge n + length.
  task automatic shift_chains(input int first, input int last, input bit bus_clock);
    int steps;
    steps = 0;
    for (int chain = first; chain <= last; chain++)
      steps = (length[chain] + EXTRA > steps) ? length[chain] + EXTRA : steps;
    for (int edge_index = 0; edge_index < steps; edge_index++) begin
      if (bus_clock)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        if (edge_index >= length[chain] && edge_index - length[chain] < EXTRA) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][edge_index - length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d came out as %b, expected %b", chain,
                       edge_index - length[chain], scan_out[chain], pattern[chain][edge_index - length[chain]]);
          end
        end
        if (edge_index < length[chain] + EXTRA)
          scan_in[chain] <= pattern[chain][edge_index];
        else
          scan_in[chain] <= 1'b0;
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: +chain%0d_length is missing", chain);
      make_pattern(chain);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    fork
      shift_chains(0, BUS_CHAIN - 1, 1'b0);
      shift_chains(BUS_CHAIN, BUS_CHAIN, 1'b1);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != EXTRA || mismatches[chain] != 0)
        failed++;
      $display("chain %0d: %0d registers, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], mismatches[chain]);
    end
    if (failed != 0)
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan_shift: all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
