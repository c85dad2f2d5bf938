// Four-state run of a netlist from reset, with every input known
`timescale 1ns/1ps

module iqc_four_state_tb;

  localparam real CORE_HALF = 3.65;
  localparam real BUS_HALF = 10.0;
  localparam int CORE_CYCLES = 1500;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [3:0]  dec_valid = '0;
  logic [47:0] dec_i = '0;
  logic [47:0] dec_q = '0;
  logic [3:0]  fft_valid;
  logic [55:0] fft_i;
  logic [55:0] fft_q;
  logic        sym_req_valid;
  logic [1:0]  sym_req_branch;
  logic [23:0] sym_req_data;
  logic        sym_valid = 1'b0;
  logic [71:0] sym_data = '0;
  logic        trk_valid = 1'b0;
  logic        trk_good = 1'b0;
  logic [19:0] trk_offset = '0;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  scan_out;

  always #(CORE_HALF) clk = ~clk;
  always #(BUS_HALF) pclk = ~pclk;

  iqc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .fft_valid      (fft_valid),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .sym_req_valid  (sym_req_valid),
    .sym_req_branch (sym_req_branch),
    .sym_req_data   (sym_req_data),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .trk_valid      (trk_valid),
    .trk_good       (trk_good),
    .trk_offset     (trk_offset),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Control outputs, from just after the first reset is asserted to the end
  logic core_checked = 1'b0;
  logic bus_checked = 1'b0;
  int   core_unknown = 0;
  int   bus_unknown = 0;
  int   core_samples = 0;
  int   bus_samples = 0;
  int   outputs_seen = 0;
  int   transfers_ended = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if (fft_valid !== 4'b0000)
        outputs_seen++;
      if ($isunknown({fft_valid, sym_req_valid})) begin
        core_unknown++;
        if (core_unknown <= 5)
          $display("%t unknown core control output: fft_valid %b sym_req_valid %b", $time, fft_valid, sym_req_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (bus_checked) begin
      bus_samples++;
      if (apb_ready === 1'b1)
        transfers_ended++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        bus_unknown++;
        if (bus_unknown <= 5)
          $display("%t unknown bus control output: apb_ready %b apb_slverr %b", $time, apb_ready, apb_slverr);
      end
    end
  end

  // Symbol memory answers four cycles after each request
  logic [3:0] request_history = '0;

  always @(negedge clk) begin
    sym_valid <= request_history[3];
    sym_data <= {3{request_history[3] ? 24'h5a3c96 : 24'h000000}};
    if (sym_req_valid === 1'b1)
      request_history <= {request_history[2:0], 1'b1};
    else
      request_history <= {request_history[2:0], 1'b0};
  end

  // Samples on every branch once in four cycles, and a tracker word now and then
  logic samples_on = 1'b0;
  int   core_cycle = 0;

  always @(negedge clk) begin
    core_cycle++;
    dec_valid <= '0;
    trk_valid <= 1'b0;
    if (samples_on) begin
      for (int branch = 0; branch < 4; branch++) begin
        if ((core_cycle + branch) % 4 == 0) begin
          dec_valid[branch] <= 1'b1;
          dec_i[12*branch +: 12] <= 12'(core_cycle * 37 + branch * 911);
          dec_q[12*branch +: 12] <= 12'(core_cycle * 53 - branch * 417);
        end
      end
      if (core_cycle % 97 == 0) begin
        trk_valid <= 1'b1;
        trk_good <= 1'b1;
        trk_offset <= 20'(core_cycle * 3);
      end
    end
  end

  // One APB transfer, with a bound on its wait states
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(negedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 64);
    @(negedge pclk);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    if (waited >= 64)
      $display("%t APB access to 0x%03h never ended", $time, address);
  endtask

  initial begin
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(1.0);
    core_checked = 1'b1;
    bus_checked = 1'b1;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (80) @(negedge clk);

    samples_on = 1'b1;
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h020, 32'h2208_0c0a);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b1, 12'h040, 32'h0000_0005);
    apb_access(1'b0, 12'h044, 32'h0);
    apb_access(1'b0, 12'h002, 32'h0);
    apb_access(1'b1, 12'h000, 32'h0);

    // A core reset alone, with the bus side running
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, 12'h10c, 32'h0);

    while (core_cycle < CORE_CYCLES)
      @(negedge clk);

    if (core_samples == 0 || bus_samples == 0)
      $error("four_state: nothing was checked");
    else if (core_unknown != 0 || bus_unknown != 0)
      $error("four_state: %0d core and %0d bus samples of control outputs were unknown", core_unknown, bus_unknown);
    else
      $display("four_state: control outputs known in %0d core and %0d bus cycles (%0d with output samples, %0d APB transfers ended)",
               core_samples, bus_samples, outputs_seen, transfers_ended);
    $finish;
  end

endmodule
