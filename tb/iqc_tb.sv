// Self-checking testbench of the IQC block
`timescale 1ns/1ps

module iqc_tb;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_CHECKS = 1024;
  localparam int MEMORY_DEPTH = 1 << 17;
  localparam logic [23:0] MEMORY_FILL = {12'hC35, 12'h2A7};
  localparam logic [23:0] SETUP_CYCLE = 24'hFFFFFF;

  // clocks and ports
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [3:0] dec_valid = '0;
  logic [47:0] dec_i = '0;
  logic [47:0] dec_q = '0;
  logic [3:0] fft_valid;
  logic [55:0] fft_i;
  logic [55:0] fft_q;
  logic sym_req_valid;
  logic [1:0] sym_req_branch;
  logic [23:0] sym_req_data;
  logic sym_valid = 1'b0;
  logic [71:0] sym_data = '0;
  logic trk_valid = 1'b0;
  logic trk_good = 1'b0;
  logic [19:0] trk_offset = '0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  iqc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .sym_req_valid(sym_req_valid),
    .sym_req_branch(sym_req_branch),
    .sym_req_data(sym_req_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .trk_valid(trk_valid),
    .trk_good(trk_good),
    .trk_offset(trk_offset),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.3;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // 20 ns, started off the core clock's grid
  initial begin
    #3.1;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  // error reporting
  int errors = 0;
  int compare_errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors - compare_errors <= 200) begin
      $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    end
  endfunction

  // mismatches of every cycle, of which only the first few are shown
  function automatic void fail_compare(string message);
    compare_errors++;
    errors++;
    if (compare_errors <= 20) begin
      $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    end
  endfunction

  // cycle count from cycle 0 of the last core reset
  int high_edges = 0;
  int tick = 0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_edges <= 0;
    end else begin
      high_edges <= high_edges + 1;
    end
  end

  function automatic int cycle_now();
    return high_edges - 2;
  endfunction

  function automatic int slot_cycle(int cycle, int b);
    return cycle + 1 + ((b - cycle - 1) % 4 + 4) % 4;
  endfunction

  function automatic logic signed [31:0] sext(logic [31:0] value, int width);
    return (value << (32 - width)) >>> (32 - width);
  endfunction

  // ------------------------------------------------------------------
  // symbol memory
  logic [23:0] memory [4][MEMORY_DEPTH];
  int memory_count [4];
  int memory_n = 1 << 14;
  int memory_g = 4096;
  logic answer_valid [8];
  logic [71:0] answer_data [8];
  int drop_list [$];
  int drop_branch = -1;
  int drop_index = -1;
  int missing_given [4];
  bit unasked_now = 1'b0;

  function automatic logic [23:0] memory_read(int b, int index);
    if (index < 0) begin
      return MEMORY_FILL;
    end
    return memory[b][index % MEMORY_DEPTH];
  endfunction

  function automatic void memory_clear();
    for (int b = 0; b < 4; b++) begin
      memory_count[b] = 0;
      missing_given[b] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      answer_valid[i] = 1'b0;
    end
    drop_list.delete();
  endfunction

  function automatic bit dropped(int b, int index);
    if (b == drop_branch && index == drop_index) begin
      return 1'b1;
    end
    foreach (drop_list[i]) begin
      if (drop_list[i] == (b << 28 | index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // answer of this cycle, then the request of this cycle
  function automatic void memory_step();
    int slot;
    int b;
    int index;
    slot = tick % 8;
    sym_valid = answer_valid[slot];
    sym_data = answer_valid[slot] ? answer_data[slot] : 72'h0;
    answer_valid[slot] = 1'b0;
    if (unasked_now) begin
      if (sym_valid) begin
        fail("an unasked answer falls on a real answer");
      end
      sym_valid = 1'b1;
      sym_data = 72'({$urandom, $urandom, $urandom});
    end
    if (rst_n && sym_req_valid === 1'b1) begin
      b = sym_req_branch;
      index = memory_count[b];
      memory[b][index % MEMORY_DEPTH] = sym_req_data;
      memory_count[b]++;
      slot = (tick + 4) % 8;
      if (dropped(b, index)) begin
        missing_given[b]++;
      end else begin
        answer_valid[slot] = 1'b1;
        answer_data[slot] = {memory_read(b, index - memory_n - memory_g),
                             memory_read(b, index - memory_g), memory_read(b, index - memory_n)};
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // slot and hold checks of every cycle
  logic pending_valid [4];
  int pending_slot [4];
  int pending_cycle [4];
  int entered_cycle [4][$];
  logic [3:0] expect_fft [16];
  logic expect_request [16];
  logic [1:0] expect_branch [16];
  logic [55:0] last_fft_i;
  logic [55:0] last_fft_q;
  logic [1:0] last_req_branch;
  logic [23:0] last_req_data;
  int overruns_seen [4];
  int samples_out [4];
  int latency_max = 0;
  int latency_min = 99;
  bit latency_phase [4][4];
  bit in_reset_before = 1'b1;
  int accepted [4];

  function automatic void structure_clear();
    for (int b = 0; b < 4; b++) begin
      pending_valid[b] = 1'b0;
      entered_cycle[b].delete();
    end
    for (int i = 0; i < 16; i++) begin
      expect_fft[i] = '0;
      expect_request[i] = 1'b0;
    end
  endfunction

  function automatic void structure_check(int cycle);
    int slot;
    slot = (cycle % 16 + 16) % 16;

    // samples that enter the pipeline in this cycle
    for (int b = 0; b < 4; b++) begin
      if (pending_valid[b] && pending_slot[b] == cycle) begin
        pending_valid[b] = 1'b0;
        entered_cycle[b].push_back(pending_cycle[b]);
        expect_request[(cycle + 2) % 16] = 1'b1;
        expect_branch[(cycle + 2) % 16] = b[1:0];
        expect_fft[(cycle + 9) % 16][b] = 1'b1;
      end
    end

    if (fft_valid !== expect_fft[slot]) begin
      fail_compare($sformatf("cycle %0d: fft_valid %b, expected %b", cycle, fft_valid, expect_fft[slot]));
    end
    for (int b = 0; b < 4; b++) begin
      if (fft_valid[b] === 1'b1) begin
        if (entered_cycle[b].size() > 0) begin
          int latency;
          latency = cycle - entered_cycle[b].pop_front();
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency >= 10 && latency <= 13) latency_phase[b][latency - 10] = 1'b1;
        end
        samples_out[b]++;
      end else if (fft_i[14*b +: 14] !== last_fft_i[14*b +: 14] || fft_q[14*b +: 14] !== last_fft_q[14*b +: 14]) begin
        fail_compare($sformatf("cycle %0d: fft data of branch %0d changed without fft_valid", cycle, b));
      end
    end
    expect_fft[slot] = '0;

    if (sym_req_valid !== expect_request[slot]) begin
      fail_compare($sformatf("cycle %0d: sym_req_valid %b, expected %b", cycle, sym_req_valid, expect_request[slot]));
    end else if (sym_req_valid === 1'b1 && sym_req_branch !== expect_branch[slot]) begin
      fail_compare($sformatf("cycle %0d: sym_req_branch %0d, expected %0d", cycle, sym_req_branch, expect_branch[slot]));
    end
    if (sym_req_valid !== 1'b1 && (sym_req_branch !== last_req_branch || sym_req_data !== last_req_data)) begin
      fail_compare($sformatf("cycle %0d: sym_req_branch or data changed without sym_req_valid", cycle));
    end
    expect_request[slot] = 1'b0;
    last_fft_i = fft_i;
    last_fft_q = fft_q;
    last_req_branch = sym_req_branch;
    last_req_data = sym_req_data;
  endfunction

  function automatic void structure_present(int cycle, int b);
    if (pending_valid[b] && pending_slot[b] > cycle) begin
      overruns_seen[b]++;
    end
    pending_valid[b] = 1'b1;
    pending_slot[b] = slot_cycle(cycle, b);
    pending_cycle[b] = cycle;
    accepted[b]++;
  endfunction

  // ------------------------------------------------------------------
  // traffic sources: none, case files, or the signal generator
  int source = 0;
  bit reset_noise = 1'b0;

  // case files
  logic [31:0] case_header [64];
  logic [63:0] in_events [MAX_EVENTS];
  logic [67:0] apb_events [256];
  logic [31:0] drop_events [64];
  logic [55:0] fft_events [MAX_EVENTS];
  logic [51:0] request_events [MAX_EVENTS];
  logic [79:0] check_events [MAX_CHECKS];
  int file_start;
  int in_count;
  int in_next;
  int fft_count;
  int fft_next;
  int request_count;
  int request_next;
  int file_end;
  logic [55:0] file_fft_i;
  logic [55:0] file_fft_q;
  logic [23:0] file_req_data;
  logic [1:0] file_req_branch;
  int file_mismatches;
  int file_fft_seen;

  function automatic void file_check(int cycle);
    logic [3:0] valid_mask;
    int relative;
    relative = cycle - file_start;
    valid_mask = '0;
    while (fft_next < fft_count && int'(fft_events[fft_next][55:32]) == relative) begin
      int b;
      b = fft_events[fft_next][31:28];
      valid_mask[b] = 1'b1;
      file_fft_i[14*b +: 14] = fft_events[fft_next][13:0];
      file_fft_q[14*b +: 14] = fft_events[fft_next][27:14];
      fft_next++;
    end
    if (relative >= 0 && fft_next < fft_count && int'(fft_events[fft_next][55:32]) < relative) begin
      fail_compare($sformatf("case cycle %0d: expected FFT event of cycle %0d passed", relative, fft_events[fft_next][55:32]));
      fft_next++;
    end
    if (fft_valid !== valid_mask || fft_i !== file_fft_i || fft_q !== file_fft_q) begin
      file_mismatches++;
      for (int b = 0; b < 4; b++) begin
        if (fft_valid[b] !== valid_mask[b] || fft_i[14*b +: 14] !== file_fft_i[14*b +: 14]
            || fft_q[14*b +: 14] !== file_fft_q[14*b +: 14]) begin
          fail_compare($sformatf("case cycle %0d branch %0d: fft valid %b I %0d Q %0d, expected valid %b I %0d Q %0d",
                         relative, b, fft_valid[b], $signed(fft_i[14*b +: 14]), $signed(fft_q[14*b +: 14]),
                         valid_mask[b], $signed(file_fft_i[14*b +: 14]), $signed(file_fft_q[14*b +: 14])));
        end
      end
    end
    file_fft_seen += $countones(valid_mask);

    if (request_next < request_count && int'(request_events[request_next][51:28]) == relative) begin
      file_req_branch = request_events[request_next][25:24];
      file_req_data = request_events[request_next][23:0];
      request_next++;
      if (sym_req_valid !== 1'b1 || sym_req_branch !== file_req_branch || sym_req_data !== file_req_data) begin
        file_mismatches++;
        fail_compare($sformatf("case cycle %0d: request valid %b branch %0d data %06h, expected branch %0d data %06h",
                       relative, sym_req_valid, sym_req_branch, sym_req_data, file_req_branch, file_req_data));
      end
    end else if (sym_req_valid !== 1'b0 || sym_req_branch !== file_req_branch || sym_req_data !== file_req_data) begin
      file_mismatches++;
      fail_compare($sformatf("case cycle %0d: request valid %b branch %0d data %06h, expected no request and %0d %06h",
                     relative, sym_req_valid, sym_req_branch, sym_req_data, file_req_branch, file_req_data));
    end
  endfunction

  function automatic void file_drive(int cycle);
    int relative;
    relative = cycle - file_start;
    while (in_next < in_count && int'(in_events[in_next][59:36]) == relative) begin
      logic [63:0] event_word;
      event_word = in_events[in_next];
      case (event_word[63:60])
        4'd1: begin
          int b;
          b = event_word[25:24];
          dec_valid[b] = 1'b1;
          dec_i[12*b +: 12] = event_word[11:0];
          dec_q[12*b +: 12] = event_word[23:12];
        end
        4'd2: begin
          trk_valid = 1'b1;
          trk_good = event_word[20];
          trk_offset = event_word[19:0];
        end
        4'd3: begin
          unasked_now = 1'b1;
        end
        default: fail("unknown event in case file");
      endcase
      in_next++;
    end
  endfunction

  // signal generator
  int gen_n = 2048;
  int gen_g = 64;
  bit gen_on [4];
  int gen_phase_arrival [4];
  real gen_level [4];
  real gen_offset [4];
  real gen_turn [4];
  real gen_dc_i [4];
  real gen_dc_q [4];
  real gen_image [4];
  real gen_noise [4];
  real gen_gain [4];
  int gen_pos [4];
  int gen_count [4];
  int gen_cycle [4];
  // gain steps at exact sample counts, for fades of a few samples
  int gen_step_sample [4][$];
  real gen_step_gain [4][$];
  real symbol_i [4][2048];
  real symbol_q [4][2048];
  real power_sum [4];
  int power_count [4];
  localparam real PI = 3.14159265358979;

  function automatic real uniform();
    return real'($urandom % 1000000) / 1000000.0;
  endfunction

  function automatic real gauss();
    real u1;
    real u2;
    u1 = uniform() + 1.0e-6;
    u2 = uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int clip12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return rounded;
  endfunction

  function automatic void gen_sample(int b, output logic [11:0] out_i, output logic [11:0] out_q);
    real value_i;
    real value_q;
    real rotated_i;
    real rotated_q;
    real angle;
    int period;
    period = gen_n + gen_g;
    while (gen_step_sample[b].size() > 0 && gen_step_sample[b][0] == gen_count[b]) begin
      gen_gain[b] = gen_step_gain[b].pop_front();
      void'(gen_step_sample[b].pop_front());
    end
    if (gen_pos[b] == 0) begin
      for (int k = 0; k < gen_n; k++) begin
        symbol_i[b][k] = ($urandom % 2) ? 1.0 : -1.0;
        symbol_q[b][k] = ($urandom % 2) ? 1.0 : -1.0;
        if ($urandom % 2) begin
          symbol_i[b][k] = symbol_i[b][k] * (($urandom % 2) ? 1.36 : 0.45);
          symbol_q[b][k] = symbol_q[b][k] * (($urandom % 2) ? 1.36 : 0.45);
        end
      end
    end
    if (gen_pos[b] < gen_g) begin
      value_i = symbol_i[b][gen_n - gen_g + gen_pos[b]];
      value_q = symbol_q[b][gen_n - gen_g + gen_pos[b]];
    end else begin
      value_i = symbol_i[b][gen_pos[b] - gen_g];
      value_q = symbol_q[b][gen_pos[b] - gen_g];
    end
    gen_pos[b] = (gen_pos[b] + 1) % period;
    value_i = value_i * gen_level[b] + gen_noise[b] * gauss();
    value_q = value_q * gen_level[b] + gen_noise[b] * gauss();
    angle = 2.0 * PI * gen_turn[b];
    rotated_i = value_i * $cos(angle) - value_q * $sin(angle);
    rotated_q = value_i * $sin(angle) + value_q * $cos(angle);
    gen_turn[b] = gen_turn[b] + gen_offset[b];
    gen_turn[b] = gen_turn[b] - $floor(gen_turn[b]);
    value_i = gen_gain[b] * (rotated_i + gen_image[b] * rotated_i) + gen_dc_i[b];
    value_q = gen_gain[b] * (rotated_q - gen_image[b] * rotated_q) + gen_dc_q[b];
    out_i = clip12(value_i);
    out_q = clip12(value_q);
    gen_count[b]++;
  endfunction

  function automatic void gen_drive(int cycle);
    for (int b = 0; b < 4; b++) begin
      if (gen_on[b] && (cycle % 4) == gen_phase_arrival[b]) begin
        logic [11:0] value_i;
        logic [11:0] value_q;
        gen_sample(b, value_i, value_q);
        gen_cycle[b] = cycle;
        dec_valid[b] = 1'b1;
        dec_i[12*b +: 12] = value_i;
        dec_q[12*b +: 12] = value_q;
      end
    end
  endfunction

  // power of the block's own samples, from its requests
  always @(negedge clk) begin
    if (rst_n && sym_req_valid === 1'b1) begin
      real value_i;
      real value_q;
      value_i = $itor($signed(sym_req_data[11:0]));
      value_q = $itor($signed(sym_req_data[23:12]));
      power_sum[sym_req_branch] += value_i * value_i + value_q * value_q;
      power_count[sym_req_branch]++;
    end
  end

  // no checks before the first reset
  bit powered = 1'b0;

  // core reset asserted by the cycle process right after the checks of a cycle
  int reset_at = -1;
  logic rst_n_last = 1'b0;

  // tracker words from a test
  bit trk_pending = 1'b0;
  bit trk_pending_good;
  logic [19:0] trk_pending_offset;

  // single samples from a test
  bit sample_pending = 1'b0;
  int sample_branch;
  int sample_cycle;

  // unasked answers from a test, one a cycle
  int unasked_pending = 0;

  // ------------------------------------------------------------------
  // the cycle process: checks, symbol memory, then the inputs of this cycle
  always @(negedge clk) begin
    int cycle;
    tick++;
    cycle = cycle_now();
    dec_valid = '0;
    trk_valid = 1'b0;
    unasked_now = 1'b0;

    if (!powered) begin
      sym_valid = 1'b0;
    end else if (!rst_n || cycle < 0) begin
      // not in the cycle in which the bench lowered rst_n
      if (rst_n || !rst_n_last) begin
        if (fft_valid !== 4'b0 || sym_req_valid !== 1'b0) begin
          fail("fft_valid or sym_req_valid high in reset");
        end
        if (fft_i !== '0 || fft_q !== '0) begin
          fail("fft data not zero in reset");
        end
      end
      in_reset_before = 1'b1;
      memory_step();
      if (!rst_n && reset_noise) begin
        dec_valid = 4'($urandom);
        dec_i = {$urandom, $urandom};
        dec_q = {$urandom, $urandom};
        trk_valid = 1'($urandom);
        trk_good = 1'b1;
        trk_offset = 20'($urandom);
        sym_valid = 1'($urandom);
        sym_data = 72'({$urandom, $urandom, $urandom});
      end
    end else begin
      if (in_reset_before) begin
        structure_clear();
        last_fft_i = '0;
        last_fft_q = '0;
        last_req_branch = sym_req_branch;
        last_req_data = sym_req_data;
        in_reset_before = 1'b0;
      end
      structure_check(cycle);
      if (source == 1 && cycle >= file_start) begin
        file_check(cycle);
      end
      if (source == 1 && cycle >= file_start) begin
        file_drive(cycle);
      end else if (source == 2) begin
        gen_drive(cycle);
      end
      if (trk_pending) begin
        trk_valid = 1'b1;
        trk_good = trk_pending_good;
        trk_offset = trk_pending_offset;
        trk_pending = 1'b0;
      end
      if (unasked_pending > 0) begin
        unasked_now = 1'b1;
        unasked_pending--;
      end
      if (sample_pending) begin
        dec_valid[sample_branch] = 1'b1;
        dec_i[12*sample_branch +: 12] = 12'h3A5;
        dec_q[12*sample_branch +: 12] = 12'hC5A;
        sample_cycle = cycle;
        sample_pending = 1'b0;
      end
      memory_step();
      for (int b = 0; b < 4; b++) begin
        if (dec_valid[b]) begin
          structure_present(cycle, b);
        end
      end
    end
    rst_n_last = rst_n;
    if (rst_n && reset_at >= 0 && cycle == reset_at) begin
      rst_n = 1'b0;
      reset_at = -1;
    end
  end

  // ------------------------------------------------------------------
  // APB master and protocol monitor
  int apb_waits;
  bit apb_abandoned;

  // Sampled at the rising edge, where the master's signals are stable and
  // the slave's registers still show the ending cycle.
  always @(posedge pclk) begin
    if (powered) begin
      if (!presetn && apb_ready !== 1'b0) begin
        fail("apb_ready high in APB reset");
      end
      if (apb_ready !== 1'b1 && (apb_slverr !== 1'b0 || apb_rdata !== 32'h0)) begin
        fail($sformatf("apb_slverr %b or apb_rdata %08h outside the ending cycle", apb_slverr, apb_rdata));
      end
      if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
        fail("apb_ready high outside an access phase");
      end
      if (apb_slverr === 1'b1 && apb_rdata !== 32'h0) begin
        fail("apb_slverr with read data");
      end
      if (apb_ready === 1'bx || apb_slverr === 1'bx) begin
        fail("apb_ready or apb_slverr unknown");
      end
    end
  end

  // One transfer. Gives up when presetn falls, as the bus master is reset too.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit now = 1'b0);
    int waits;
    if (!now) @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    apb_abandoned = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      if (!presetn) begin
        apb_abandoned = 1'b1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        read_data = '0;
        error = 1'b1;
        wait (presetn);
        return;
      end
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to %03h never ends", address));
        break;
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    apb_waits = waits;

    // the access ends at the next rising edge
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h ended with slverr", data, address));
    end
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("write of %08h to %03h was accepted", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %03h ended with slverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input bit now = 1'b0);
    logic [31:0] data;
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error, now);
    if (error) begin
      fail($sformatf("%s: read of %03h ended with slverr", what, address));
    end
    if (data !== expected) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic sram_read(input int memory_select, input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_write_ok(12'h040, memory_select << 8 | word);
    apb_read(12'h044, low);
    apb_read(12'h048, high);
    data = {high, low};
  endtask

  // ------------------------------------------------------------------
  // resets
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_cycle(100);
  endtask

  task automatic wait_cycle(int cycle);
    do begin
      @(negedge clk);
    end while (!rst_n || cycle_now() < cycle);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_both_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    source = 0;
    memory_clear();
    repeat (5) @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Accesses right after a reset are the subject of the apb_resets run
    // alone, the other runs configure the block once the reload is done.
    wait_cycle(100);
  endtask

  // ------------------------------------------------------------------
  // case files
  // With from_reset the core is held in reset and released with the first
  // segment loaded, so that its cycle 0 is the first cycle of the case.
  task automatic play_case(string name, bit from_reset = 1'b0);
    string folder;
    int segments;
    int apb_count;
    int drop_count;
    int reset_cycle;
    int reset_low;
    int checks;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "case.hex"}, case_header);
    segments = case_header[0];
    memory_clear();
    for (int segment = 0; segment < segments; segment++) begin
      string prefix;
      int base;
      prefix = $sformatf("%sseg%0d_", folder, segment);
      base = 1 + 9 * segment;
      in_count = case_header[base + 1];
      apb_count = case_header[base + 2];
      drop_count = case_header[base + 3];
      fft_count = case_header[base + 4];
      request_count = case_header[base + 5];
      reset_cycle = case_header[base + 6];
      file_end = case_header[base + 7];
      reset_low = case_header[base + 8];
      if (in_count > 0) $readmemh({prefix, "in.hex"}, in_events);
      if (apb_count > 0) $readmemh({prefix, "apb.hex"}, apb_events);
      if (drop_count > 0) $readmemh({prefix, "drop.hex"}, drop_events);
      if (fft_count > 0) $readmemh({prefix, "fft.hex"}, fft_events);
      if (request_count > 0) $readmemh({prefix, "req.hex"}, request_events);
      for (int i = 0; i < drop_count; i++) begin
        drop_list.push_back(drop_events[i]);
      end

      // configuration before the traffic
      for (int i = 0; i < apb_count; i++) begin
        if (apb_events[i][67:44] == SETUP_CYCLE) begin
          apb_write_ok(apb_events[i][43:32], apb_events[i][31:0]);
        end
      end
      if (segment == 0) begin
        memory_n = 1 << 14;
        memory_g = 4096;
        for (int i = 0; i < apb_count; i++) begin
          if (apb_events[i][43:32] == 12'h00C) memory_n = 1 << apb_events[i][4:0];
          if (apb_events[i][43:32] == 12'h010) memory_g = apb_events[i][14:0];
        end
      end

      file_start = case_header[base];
      if (!from_reset && cycle_now() >= file_start) begin
        file_start = cycle_now() + 8 - (cycle_now() % 4);
      end
      in_next = 0;
      fft_next = 0;
      request_next = 0;
      file_fft_i = '0;
      file_fft_q = '0;
      file_req_branch = sym_req_branch;
      file_req_data = sym_req_data;
      file_mismatches = 0;
      file_fft_seen = 0;
      reset_at = reset_cycle != 0 ? file_start + reset_cycle : -1;
      source = 1;
      if (from_reset && segment == 0) begin
        @(negedge clk);
        rst_n = 1'b1;
      end

      fork
        begin
          for (int i = 0; i < apb_count; i++) begin
            if (apb_events[i][67:44] != SETUP_CYCLE) begin
              wait_cycle(file_start + int'(apb_events[i][67:44]));
              apb_write_ok(apb_events[i][43:32], apb_events[i][31:0]);
            end
          end
        end
        begin
          if (reset_cycle != 0) begin
            wait (!rst_n);
          end else begin
            wait_cycle(file_start + file_end);
          end
        end
      join
      if (reset_cycle != 0 && reset_low != 0) begin
        // a short pulse, quiet inputs
        wait_cycles(reset_low - 1);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycle(0);
      end else if (reset_cycle != 0) begin
        // core reset in traffic, with noise on the inputs while it is low
        reset_noise = 1'b1;
        wait_cycles(10);
        reset_noise = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycle(0);
      end else begin
        wait_cycle(file_start + file_end + 2000);
      end
      source = 0;
      if (fft_next != fft_count || request_next != request_count) begin
        fail($sformatf("case %s segment %0d: %0d of %0d FFT and %0d of %0d request events seen",
                       name, segment, fft_next, fft_count, request_next, request_count));
      end
      $display("case %s segment %0d: %0d FFT samples and %0d requests compared, %0d mismatching cycles",
               name, segment, fft_next, request_next, file_mismatches);
    end

    // status and memory words
    checks = case_header[1 + 9 * segments];
    if (checks > 0) $readmemh({folder, "checks.hex"}, check_events);
    for (int i = 0; i < checks; i++) begin
      logic [79:0] check_word;
      check_word = check_events[i];
      if (check_word[79:76] == 4'd0) begin
        apb_expect(check_word[75:64], check_word[31:0], {"case ", name});
      end else begin
        logic [63:0] data;
        logic [63:0] expected;
        expected = check_word[63:0];
        sram_read(check_word[74:72], check_word[71:64], data);
        if (check_word[74:72] < 3'd4) begin
          expected[63:48] = 16'h0;
        end
        if (data !== expected) begin
          fail($sformatf("case %s: memory %0d word %0d is %016h, expected %016h", name,
                         check_word[74:72], check_word[71:64], data, expected));
        end
      end
    end
    $display("case %s: %0d register and memory checks", name, checks);
  endtask

  // ------------------------------------------------------------------
  // tasks of the generated runs
  task automatic configure_small(int guard, int window);
    apb_write_ok(12'h00C, 32'd11);
    apb_write_ok(12'h010, guard);
    apb_write_ok(12'h014, window);
    memory_n = 2048;
    memory_g = guard;
    gen_n = 2048;
    gen_g = guard;
  endtask

  function automatic void gen_setup(int b, real level, real offset_spacing, real dc_i, real dc_q,
                                    real image, real noise);
    gen_level[b] = level;
    gen_offset[b] = offset_spacing / real'(gen_n);
    gen_dc_i[b] = dc_i;
    gen_dc_q[b] = dc_q;
    gen_image[b] = image;
    gen_noise[b] = noise;
    gen_gain[b] = 1.0;
    gen_pos[b] = 0;
    gen_turn[b] = 0.0;
    gen_count[b] = 0;
    gen_step_sample[b].delete();
    gen_step_gain[b].delete();
    power_sum[b] = 0.0;
    power_count[b] = 0;
  endfunction

  // all generated branches start at a symbol boundary in the same cycle
  task automatic gen_start(bit [3:0] branches);
    int cycle;
    wait_cycle(cycle_now() + 1);
    if (cycle_now() < 100) wait_cycle(100);
    cycle = cycle_now() + 8 - (cycle_now() % 4);
    wait_cycle(cycle - 1);
    for (int b = 0; b < 4; b++) begin
      gen_on[b] = branches[b];
      gen_phase_arrival[b] = (3 + b) % 4;
    end
    source = 2;
  endtask

  // wait until branch b has sent count samples
  task automatic gen_wait(int b, int count);
    while (gen_count[b] < count) @(negedge clk);
  endtask

  function automatic int angle_error(int measured, int expected);
    int difference;
    difference = (measured - expected) % 65536;
    if (difference < -32768) difference += 65536;
    if (difference >= 32768) difference -= 65536;
    return difference;
  endfunction

  function automatic int expected_angle(real offset_spacing);
    real turns;
    turns = offset_spacing - $floor(offset_spacing + 0.5);
    return $rtoi(turns * 65536.0);
  endfunction

  // the peak of the last search against the boundary, the offset and the power
  task automatic check_peak(int b, int position, int tolerance, real offset_spacing, int angle_tolerance,
                            int guard, int win_scale, string what);
    logic [31:0] peak;
    logic [63:0] word;
    int angle;
    real power;
    real expected;
    real size;
    real word_i;
    real word_q;
    apb_read(12'h11C + 12'h080 * b, peak);
    angle = $signed(peak[31:16]);
    if (peak[7:0] < position - tolerance || peak[7:0] > position + tolerance) begin
      fail($sformatf("%s: branch %0d peak at %0d, expected %0d", what, b, peak[7:0], position));
    end
    if (angle_error(angle, expected_angle(offset_spacing)) > angle_tolerance
        || angle_error(angle, expected_angle(offset_spacing)) < -angle_tolerance) begin
      fail($sformatf("%s: branch %0d angle %0d, expected %0d", what, b, angle, expected_angle(offset_spacing)));
    end
    sram_read(b, peak[7:0], word);
    word_i = $itor($signed(word[23:0]));
    word_q = $itor($signed(word[47:24]));
    size = $sqrt(word_i * word_i + word_q * word_q);
    power = power_count[b] > 0 ? power_sum[b] / power_count[b] : 0.0;
    expected = real'(guard) * power / 64.0 / real'(1 << win_scale);
    if (size < 0.8 * expected || size > 1.2 * expected) begin
      fail($sformatf("%s: branch %0d peak word %0.0f, expected about %0.0f", what, b, size, expected));
    end
    if (word[23:0] == 24'h7FFFFF || word[23:0] == 24'h800000 || word[47:24] == 24'h7FFFFF
        || word[47:24] == 24'h800000) begin
      fail($sformatf("%s: branch %0d peak word %012h saturated", what, b, word[47:0]));
    end
  endtask

  function automatic int est_target(real offset_spacing);
    return $rtoi(offset_spacing * 8192.0 + (offset_spacing >= 0.0 ? 0.5 : -0.5));
  endfunction

  // ------------------------------------------------------------------
  // runs
  task automatic run_workload();
    int start_cycle;
    int start_samples;
    int end_samples;
    start_both_resets();
    fork
      play_case("workload");
      begin
        wait (source == 1);
        wait_cycle(file_start + 8000);
        start_cycle = cycle_now();
        start_samples = samples_out[0] + samples_out[1] + samples_out[2] + samples_out[3];
        wait_cycle(start_cycle + 16000);
        end_samples = samples_out[0] + samples_out[1] + samples_out[2] + samples_out[3];
      end
    join
    $display("FIGURE samples_per_kcycle %0d", (end_samples - start_samples) * 1000 / 16000);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency from %0d to %0d cycles", latency_min, latency_max);
    for (int b = 0; b < 4; b++) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (!latency_phase[b][phase]) begin
          fail($sformatf("branch %0d never had latency %0d", b, 10 + phase));
        end
      end
    end
    if (latency_max > 13) fail("latency above 13 cycles");
  endtask

  task automatic run_missing_answer();
    start_both_resets();
    play_case("missing_answer");
  endtask

  task automatic run_core_reset();
    start_both_resets();
    play_case("core_reset");
  endtask

  task automatic run_frame_gap();
    start_both_resets();
    play_case("frame_gap");
    // the setup of the next case returns the frame fields to their defaults
    core_reset_pulse(6);
    play_case("search_edge");
  endtask

  // 50 symbols with DC offsets on every branch
  task automatic run_dc_offset();
    real offsets [4] = '{0.12, -0.31, 0.27, -0.05};
    start_both_resets();
    configure_small(64, 1900);
    apb_write_ok(12'h020, 14 | 12 << 8 | 8 << 16 | 3 << 24 | 2 << 28);
    gen_setup(0, 700.0, offsets[0], 41.0, -20.0, 0.02, 10.0);
    gen_setup(1, 900.0, offsets[1], -70.0, 55.0, 0.0, 10.0);
    gen_setup(2, 500.0, offsets[2], 100.0, 100.0, 0.05, 10.0);
    gen_setup(3, 1100.0, offsets[3], -100.0, -90.0, 0.0, 10.0);
    gen_start(4'hF);
    for (int symbol = 1; symbol <= 50; symbol++) begin
      gen_wait(0, symbol * 2112 + 450);
      if (symbol >= 6 && (symbol % 4 == 2 || symbol > 46)) begin
        for (int b = 0; b < 4; b++) begin
          check_peak(b, 211, 3, offsets[b], 900, 64, 8, $sformatf("symbol %0d", symbol));
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      int tolerance;
      apb_read(12'h10C + 12'h080 * b, data);
      if ($signed(data) - est_target(offsets[b]) > 12 || $signed(data) - est_target(offsets[b]) < -12) begin
        fail($sformatf("branch %0d est %0d, expected %0d", b, $signed(data), est_target(offsets[b])));
      end
      apb_expect(12'h108 + 12'h080 * b, 0, "no missing answer");
      // six standard deviations of the estimate with DC_SHIFT 14
      apb_read(12'h114 + 12'h080 * b, data);
      tolerance = $rtoi(256.0 * (6.0 * gen_level[b] / 181.0 + 2.0));
      if ($signed(data) - $rtoi(gen_dc_i[b] * 256.0) > tolerance
          || $signed(data) - $rtoi(gen_dc_i[b] * 256.0) < -tolerance) begin
        fail($sformatf("branch %0d DC I %0d, expected about %0d", b, $signed(data), $rtoi(gen_dc_i[b] * 256.0)));
      end
    end
    apb_expect(12'h050, 0, "no unasked answer");
  endtask

  // GUARD 64, then 32 and 48 in traffic
  task automatic run_guard_change();
    real offsets [4] = '{0.21, -0.12, 0.0, 0.0};
    int guards [3] = '{64, 32, 48};
    start_both_resets();
    configure_small(64, 1900);
    gen_setup(0, 800.0, offsets[0], 20.0, 0.0, 0.0, 10.0);
    gen_setup(1, 800.0, offsets[1], 0.0, -30.0, 0.03, 10.0);
    gen_start(4'h3);
    gen_wait(0, 3 * 2112 + 300);
    for (int b = 0; b < 2; b++) begin
      check_peak(b, 211, 3, offsets[b], 900, 64, 8, "before the change");
    end
    for (int change = 1; change < 3; change++) begin
      int guard;
      int period;
      int start;
      logic [31:0] status;
      guard = guards[change];
      period = 2048 + guard;
      // the write lands at a symbol boundary of branch 0
      gen_wait(0, gen_count[0] + (2048 + gen_g - gen_pos[0]) - 8);
      memory_g = guard;
      apb_write_ok(12'h010, guard);
      start = gen_count[0];
      gen_g = guard;
      for (int b = 0; b < 2; b++) begin
        gen_pos[b] = 0;
        power_sum[b] = 0.0;
        power_count[b] = 0;
      end
      apb_read(12'h100, status);
      if (!status[3]) fail("first-window mode not set by the GUARD change");
      // The block restarts its timing when it captures the write, a few
      // samples before the generator starts its first symbol of the new
      // length, so the peak moves up by that many positions.
      gen_wait(0, start + 7 * period + 450);
      for (int b = 0; b < 2; b++) begin
        check_peak(b, period - 1 - 1900 + 4, 7, offsets[b], 900, guard, 8, $sformatf("GUARD %0d", guard));
      end
      apb_read(12'h100, status);
      if (status[3]) fail("first-window mode still set after complete windows");
    end
    apb_expect(12'h108, 0, "no missing answer");
    apb_expect(12'h050, 0, "no unasked answer");
  endtask

  // frequency loop: 0.2, 0.49 then 0.51, -0.35 with tracker words, 0.2 with noise
  task automatic run_freq_loop();
    real offsets [4] = '{0.2, 0.49, -0.35, 0.2};
    int symbols;
    int est_now [4];
    int worst [4] = '{0, 0, 0, 0};
    int trk_low = 1 << 30;
    int trk_high = -(1 << 30);
    if (!$value$plusargs("symbols=%d", symbols)) symbols = 80;
    start_both_resets();
    configure_small(64, 1900);
    gen_setup(0, 800.0, offsets[0], 0.0, 0.0, 0.0, 0.0);
    gen_setup(1, 800.0, offsets[1], 0.0, 0.0, 0.0, 0.0);
    gen_setup(2, 800.0, offsets[2], 0.0, 0.0, 0.0, 0.0);
    gen_setup(3, 600.0, offsets[3], 25.0, -25.0, 0.03, 60.0);
    gen_start(4'hF);
    for (int symbol = 1; symbol <= symbols; symbol++) begin
      logic [31:0] data;
      gen_wait(0, symbol * 2112);
      if (symbol == symbols * 2 / 5) begin
        offsets[1] = 0.51;
        gen_offset[1] = 0.51 / 2048.0;
      end
      // tracker word from the residual of branch 2
      apb_read(12'h210, data);
      trk_pending_good = 1'b1;
      trk_pending_offset = 20'(est_target(offsets[2]) - $signed(data[23:0]));
      trk_pending = 1'b1;
      if (symbol >= 30 && (symbol % 5 == 0 || symbol == symbols)) begin
        for (int b = 0; b < 4; b++) begin
          int est;
          int tolerance;
          apb_read(12'h10C + 12'h080 * b, data);
          est = $signed(data[23:0]);
          est_now[b] = est;

          // across half a spacing the estimate moves only between the two offsets
          if (b == 1 && symbol >= symbols * 2 / 5 && symbol < symbols) begin
            if (est < est_target(0.49) - 3 || est > est_target(0.51) + 3) begin
              fail($sformatf("symbol %0d: branch 1 est %0d outside %0d to %0d", symbol, est,
                             est_target(0.49), est_target(0.51)));
            end
            continue;
          end
          tolerance = b == 3 ? 24 : 3;
          if (est - est_target(offsets[b]) > worst[b]) worst[b] = est - est_target(offsets[b]);
          if (est_target(offsets[b]) - est > worst[b]) worst[b] = est_target(offsets[b]) - est;
          if (est - est_target(offsets[b]) > tolerance || est - est_target(offsets[b]) < -tolerance) begin
            fail($sformatf("symbol %0d: branch %0d est %0d, expected %0d", symbol, b, est, est_target(offsets[b])));
          end
        end
        apb_read(12'h04C, data);
        if ($signed(data) > 4096 || $signed(data) < -4096) begin
          fail($sformatf("symbol %0d: tracker integral %0d out of bounds", symbol, $signed(data)));
        end
        if ($signed(data) < trk_low) trk_low = $signed(data);
        if ($signed(data) > trk_high) trk_high = $signed(data);
        $display("freq_loop symbol %0d: EST %0d %0d %0d %0d, TRK_INT %0d", symbol, est_now[0], est_now[1], est_now[2],
                 est_now[3], $signed(data));
      end
    end
    $display("freq_loop: %0d symbols, largest EST error from symbol 30 %0d %0d %0d %0d, TRK_INT from %0d to %0d",
             symbols, worst[0], worst[1], worst[2], worst[3], trk_low, trk_high);
    // a record a symbol and no fade, so the record count stays at 32
    for (int b = 0; b < 4; b++) begin
      logic [31:0] status;
      apb_read(12'h100 + 12'h080 * b, status);
      if (status[21:16] != 6'd32 || status[1:0] != 2'b00) begin
        fail($sformatf("branch %0d status %08h after %0d symbols, expected 32 records and no hold", b,
                       status, symbols));
      end
    end
  endtask

  // fades of exact length on the generated branches
  function automatic void gen_fade(int b, int first, int count);
    gen_step_sample[b].push_back(first);
    gen_step_gain[b].push_back(0.0);
    gen_step_sample[b].push_back(first + count);
    gen_step_gain[b].push_back(1.0);
  endfunction

  function automatic int gen_slot(int b, int index);
    return slot_cycle(gen_cycle[b] + 4 * (index - gen_count[b] + 1), b);
  endfunction

  // The state of branch b from its registers, in the form of record words
  task automatic read_state(int b, output logic [63:0] taps, output logic [63:0] state);
    logic [31:0] data;
    apb_read(12'h120 + 12'h080 * b, data);
    taps[17:0] = data[17:0];
    apb_read(12'h124 + 12'h080 * b, data);
    taps[35:18] = data[17:0];
    apb_read(12'h140 + 12'h080 * b, data);
    taps[49:36] = data[13:0];
    taps[63:50] = data[29:16];
    apb_read(12'h114 + 12'h080 * b, data);
    state[19:0] = data[19:0];
    apb_read(12'h118 + 12'h080 * b, data);
    state[39:20] = data[19:0];
    apb_read(12'h10C + 12'h080 * b, data);
    state[63:40] = data[23:0];
  endtask

  // Branches 0 and 1 fade together, and branch 1 fades again on the first
  // sample of its hold, so that its two fade ends come 8 cycles apart. Branch
  // 0's fade ends 3 cycles after branch 1's first, and its restore reads hold
  // back the last read of branch 1's first restore until the cycle of branch
  // 1's second fade end. With new_distance, RESTORE_DIST changes between the
  // two fade ends of branch 1. DC_EN, ADAPT_EN and FREQ_EN must be clear, so
  // that the restored state can be read back as it was loaded.
  task automatic overlap_restore(int distance, int new_distance, string what);
    logic [31:0] data;
    logic [63:0] expected_taps;
    logic [63:0] expected_state;
    logic [63:0] dropped_state;
    logic [63:0] taps;
    logic [63:0] state;
    int wp [2];
    int valid [2];
    int used [2];
    int record [2];
    int first;
    int partner;
    apb_write_ok(12'h024, 32'(4 | distance << 16));
    for (int b = 0; b < 2; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      wp[b] = data[12:8];
      valid[b] = data[21:16];
    end

    first = gen_count[1] + 40;
    partner = -1;
    for (int n = first - 2; n <= first + 3; n++) begin
      if (gen_slot(0, n) == gen_slot(1, first) + 3) partner = n;
    end
    if (partner < 0) fail($sformatf("%s: no sample of branch 0 three cycles after branch 1's", what));
    gen_fade(0, partner - 20, 20);
    gen_fade(1, first - 20, 20);
    gen_fade(1, first + 1, 1);

    // The new distance is in force 8 to 10 cycles after this call, as the
    // phase of pclk falls, so from 5 to 7 cycles after the slot of branch 1's
    // first fade end. That is after branch 0's fade end (3 cycles) and no
    // later than branch 1's second (8 cycles), and the pointers of the two
    // branches show where it fell.
    if (new_distance != distance) begin
      wait_cycle(gen_slot(1, first) - 3);
      apb_write_ok(12'h024, 32'(4 | new_distance << 16));
    end
    gen_wait(1, first + 16);

    // pointers after the restores
    used[0] = distance;
    used[1] = new_distance;
    for (int b = 0; b < 2; b++) begin
      int wp_after;
      int valid_after;
      record[b] = used[b] <= valid[b] ? (wp[b] - used[b] + 32) % 32 : -1;
      wp_after = record[b] < 0 ? wp[b] : (record[b] + 1) % 32;
      valid_after = record[b] < 0 ? valid[b] : valid[b] - used[b] + 1;
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[1:0] != 2'b00 || data[12:8] != wp_after || data[21:16] != valid_after) begin
        fail($sformatf("%s: branch %0d status %08h, expected wp %0d and valid %0d, not held", what, b, data,
                       wp_after, valid_after));
      end
    end

    // restored state against the record, or zero
    for (int b = 0; b < 2; b++) begin
      expected_taps = '0;
      expected_state = '0;
      if (record[b] >= 0) begin
        sram_read(4, 128 * b + 4 * record[b], expected_taps);
        sram_read(4, 128 * b + 4 * record[b] + 3, expected_state);
      end
      read_state(b, taps, state);
      if (taps !== expected_taps || state !== expected_state) begin
        fail($sformatf("%s: branch %0d restored words %016h %016h, expected %016h %016h (record %0d)", what, b,
                       taps, state, expected_taps, expected_state, record[b]));
      end
    end

    // the record that branch 1's first fade end would have restored
    if (new_distance != distance) begin
      sram_read(4, 128 + 4 * ((wp[1] - distance + 32) % 32) + 3, dropped_state);
      if (dropped_state == expected_state) begin
        fail($sformatf("%s: the dropped and the restored record both hold %016h", what, dropped_state));
      end
      if (state == dropped_state) begin
        fail($sformatf("%s: branch 1 took DC and estimate from record %0d, which the dropped restore read", what,
                       (wp[1] - distance + 32) % 32));
      end
    end
  endtask

  task automatic run_fade();
    real offsets [4] = '{0.15, -0.22, 0.33, 0.06};
    logic [31:0] data;
    int frozen;
    int est_before [$];
    start_both_resets();
    play_case("fade");

    // four branches, a 20-symbol fade on branch 1
    core_reset_pulse(6);
    gen_n = 2048;
    gen_g = 64;
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 700.0, offsets[b], 0.0, 0.0, 0.02, 5.0);
    end
    gen_start(4'hF);
    for (int symbol = 1; symbol <= 42; symbol++) begin
      gen_wait(0, symbol * 2112 + 100);
      if (symbol == 12) gen_gain[1] = 0.0;
      if (symbol == 32) gen_gain[1] = 1.0;
      apb_read(12'h18C, data);
      est_before.push_back($signed(data[23:0]));
      if (symbol == 14) begin
        frozen = $signed(data[23:0]);
        apb_read(12'h180, data);
        if (data[1:0] != 2'b11) fail($sformatf("branch 1 not held in its fade, status %08h", data));
      end
      if (symbol > 14 && symbol < 32 && $signed(data[23:0]) != frozen) begin
        fail($sformatf("symbol %0d: est of the faded branch moved from %0d to %0d", symbol, frozen,
                       $signed(data[23:0])));
      end
    end
    // after the fade the estimate comes back near the offset
    for (int b = 0; b < 4; b++) begin
      int est;
      apb_read(12'h10C + 12'h080 * b, data);
      est = $signed(data[23:0]);
      if (est - est_target(offsets[b]) > (b == 1 ? 40 : 8) || est - est_target(offsets[b]) < (b == 1 ? -40 : -8)) begin
        fail($sformatf("branch %0d est %0d after the fade run, expected %0d", b, est, est_target(offsets[b])));
      end
      apb_read(12'h110 + 12'h080 * b, data);
      if ($signed(data[23:0]) != est) begin
        fail($sformatf("branch %0d frequency word %0d, expected %0d", b, $signed(data[23:0]), est));
      end
    end
    apb_read(12'h180, data);
    if (data[1:0] != 2'b00) fail($sformatf("branch 1 still held, status %08h", data));
    // the other branches logged every symbol and hold 32 records
    for (int b = 0; b < 4; b++) begin
      if (b == 1) continue;
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[21:16] != 6'd32) fail($sformatf("branch %0d has %0d records, expected 32", b, data[21:16]));
    end

    // Overlapping restore reads on history memory 0, with DC, taps, estimate
    // and logging stopped. The DC estimates leave up to about 100 in |I| + |Q|
    // of a zero sample, so the fade thresholds are raised to 200 and 300.
    apb_write_ok(12'h008, 32'h64);
    apb_write_ok(12'h028, 32'(1600 | 2400 << 16));
    overlap_restore(3, 3, "one record twice");
    overlap_restore(3, 6, "RESTORE_DIST 3 then 6");
    apb_read(12'h180, data);
    overlap_restore(6, data[21:16] + 1, "RESTORE_DIST beyond the records");
  endtask

  task automatic run_window_first();
    real offsets [4] = '{0.19, -0.41, 0.07, 0.33};
    start_both_resets();
    play_case("window_first");

    // 64 symbols near full scale
    core_reset_pulse(4);
    // the largest level whose rotated corners stay inside 12 bits, and no
    // window scaling, so the words stand at a quarter of their range
    apb_write_ok(12'h020, 10 | 12 << 8 | 0 << 16 | 3 << 24 | 2 << 28);
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 1050.0, offsets[b], 0.0, 0.0, 0.0, 4.0);
    end
    gen_start(4'hF);
    for (int symbol = 1; symbol <= 64; symbol++) begin
      gen_wait(0, symbol * 2112 + 450);
      if (symbol >= 4 && (symbol % 6 == 4 || symbol == 64)) begin
        for (int b = 0; b < 4; b++) begin
          check_peak(b, 211, 3, offsets[b], 300, 64, 0, $sformatf("symbol %0d", symbol));
        end
      end
    end
    apb_reset_in_search();
  endtask

  // An APB reset while a read of a correlation SRAM waits for the search of
  // its branch. The core side drops the read, and the reload that follows
  // brings the core back to the defaults.
  task automatic apb_reset_in_search();
    logic [31:0] data;
    logic [31:0] est;
    logic [31:0] trk;
    bit error;
    for (int b = 0; b < 4; b++) begin
      apb_write_ok(12'h030 + 4 * b, 32'h0012_3400 + b);
    end
    apb_write_ok(12'h040, 32'h0000_0000);
    // branch 0 alone finishes its window, at position 43 of the next symbol
    for (int b = 1; b < 4; b++) gen_on[b] = 1'b0;
    gen_wait(0, 65 * 2112 + 43 + 6);
    fork
      apb_transfer(1'b0, 12'h044, 0, data, error);
      begin
        @(posedge apb_sel);
        repeat (4) @(posedge pclk);
        #1;
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!apb_abandoned) fail("SRAM read cut by presetn was not abandoned");
    apb_expect(12'h014, 32'h0, "WINDOW after an APB reset in a search");
    apb_expect(12'h034, 32'h0, "BASE_FREQ1 after an APB reset in a search");
    // The defaults differ in NLOG2, GUARD and WINDOW, so the reload is a
    // timing change, and no window can end for N + G samples.
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (!data[3]) fail($sformatf("branch %0d not in first-window mode after the reload, status %08h", b, data));
      apb_read(12'h10C + 12'h080 * b, est);
      apb_read(12'h04C, trk);
      apb_read(12'h110 + 12'h080 * b, data);
      if (data[23:0] !== 24'(est + trk)) begin
        fail($sformatf("branch %0d FREQ %06h after the reload, expected EST + TRK_INT %06h", b, data[23:0],
                       24'(est + trk)));
      end
    end
  endtask

  // APB protocol, registers and resets of either side
  task automatic run_apb_resets();
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    play_case("first_cycle", 1'b1);

    // local registers
    apb_expect(12'h000, 32'h49514301, "ID");
    apb_expect(12'h004, 32'd1, "PARAM");
    apb_expect(12'h008, 32'h7F, "CTRL default");
    apb_expect(12'h00C, 32'd14, "NLOG2 default");
    apb_expect(12'h010, 32'd4096, "GUARD default");
    apb_expect(12'h020, 32'h2308_0C0A, "LOOP default");
    apb_expect(12'h024, 32'h0004_0604, "TRACK default");
    apb_expect(12'h028, 32'h0080_0040, "FADE default");

    // ranges, alignment, read-only and unmapped addresses
    apb_write_error(12'h00C, 32'd10);
    apb_write_error(12'h00C, 32'd17);
    apb_write_error(12'h010, 32'd0);
    apb_write_error(12'h010, 32'd16385);
    apb_write_error(12'h024, 32'h0004_0C04);
    apb_write_error(12'h024, 32'h0000_0604);
    apb_write_error(12'h00E, 32'd12);
    apb_write_error(12'h000, 32'd1);
    apb_write_error(12'h044, 32'd1);
    apb_write_error(12'h110, 32'd1);
    apb_write_error(12'h02C, 32'd1);
    apb_write_error(12'h040, 32'h0000_0600);
    apb_write_error(12'h040, 32'h0000_0700);
    apb_transfer(1'b0, 12'h02C, 0, data, error);
    if (!error) fail("read of an unmapped address accepted");
    apb_transfer(1'b0, 12'h7FC, 0, data, error);
    if (!error) fail("read of an unmapped address accepted");
    apb_transfer(1'b0, 12'h102, 0, data, error);
    if (!error) fail("misaligned read accepted");
    apb_expect(12'h00C, 32'd14, "NLOG2 after refused writes");
    apb_expect(12'h010, 32'd4096, "GUARD after refused writes");
    apb_expect(12'h024, 32'h0004_0604, "TRACK after refused writes");

    // writes, reserved bits and sign extension
    apb_write_ok(12'h00C, 32'hFFFF_FFEB);
    apb_write_error(12'h00C, 32'h0000_001B);
    apb_expect(12'h00C, 32'd11, "NLOG2 with reserved bits");
    apb_write_ok(12'h010, 32'd16384);
    apb_expect(12'h010, 32'd16384, "GUARD at its limit");
    apb_write_ok(12'h030, 32'h00F0_0001);
    apb_expect(12'h030, 32'hFFF0_0001, "BASE_FREQ0 sign extended");
    apb_expect(12'h110, 32'hFFF0_0001, "FREQ0 follows BASE_FREQ0");
    apb_write_ok(12'h040, 32'hFFFF_F503);
    apb_expect(12'h040, 32'h0000_0503, "SRAM_SEL");
    for (int address = 12'h008; address <= 12'h03C; address += 4) begin
      if (address == 12'h02C) continue;
      apb_read(address[11:0], data);
    end

    // every status register reads
    for (int b = 0; b < 4; b++) begin
      for (int offset = 0; offset < 12'h04C; offset += 4) begin
        if (offset == 12'h038 || offset == 12'h03C) continue;
        apb_read(12'h100 + 12'h080 * b + offset, data);
      end
    end

    // core reset: core accesses end with slverr, local ones go on
    @(negedge clk);
    rst_n = 1'b0;
    apb_transfer(1'b0, 12'h10C, 0, data, error);
    if (!error) fail("status read in core reset accepted");
    apb_transfer(1'b1, 12'h030, 32'h000777, data, error);
    if (!error) fail("configuration write in core reset accepted");
    apb_expect(12'h000, 32'h49514301, "ID in core reset");
    apb_expect(12'h030, 32'hFFF0_0001, "BASE_FREQ0 kept in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycle(0);
    // the bus side sees the release up to 6 bus cycles after rst_n rises
    repeat (6) @(negedge pclk);
    apb_expect(12'h110, 32'hFFF0_0001, "FREQ0 after the reload");

    // accesses that start 0 to 7 bus cycles after rst_n is released: the bus
    // side sees the release through its synchronizer, so up to 6 bus cycles
    // after it an access may still end with slverr, and then changes nothing
    expected = 32'h0;
    apb_write_ok(12'h038, expected);
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(4);
      @(negedge pclk);
      rst_n = 1'b1;
      repeat (delay) @(negedge pclk);
      apb_transfer(1'b1, 12'h038, 32'h100 + delay, data, error, 1'b1);
      if (error && delay >= 6) fail($sformatf("write %0d bus cycles after rst_n rises ended with slverr", delay));
      if (!error) expected = 32'h100 + delay;
      repeat (6) @(negedge pclk);
      apb_transfer(1'b0, 12'h190 + 12'h080, 0, data, error);
      if (error || data !== expected) begin
        fail($sformatf("FREQ2 %08h (slverr %b) after a write %0d bus cycles after rst_n rises, expected %08h", data, error, delay, expected));
      end
    end
    apb_write_ok(12'h038, 32'h0);

    // rst_n 0 to 3 cycles after a write starts: slverr, and the reload sends the old value
    for (int delay = 0; delay < 4; delay++) begin
      bit write_error;
      fork
        apb_transfer(1'b1, 12'h030, 32'h0001_0000 + delay, data, write_error);
        begin
          @(posedge apb_sel);
          repeat (delay) @(posedge clk);
          #1;
          rst_n = 1'b0;
          wait_cycles(8);
          rst_n = 1'b1;
        end
      join
      if (!write_error) fail($sformatf("write cut by rst_n after %0d cycles ended OKAY", delay));
      wait_cycle(80);
      apb_expect(12'h030, 32'hFFF0_0001, "BASE_FREQ0 after a write cut by rst_n");
      apb_expect(12'h110, 32'hFFF0_0001, "FREQ0 after a write cut by rst_n");
    end

    // rst_n while a status read is in flight
    for (int delay = 0; delay < 4; delay++) begin
      bit read_error;
      fork
        apb_transfer(1'b0, 12'h04C, 0, data, read_error);
        begin
          @(posedge apb_sel);
          repeat (delay) @(posedge clk);
          #1;
          rst_n = 1'b0;
          wait_cycles(8);
          rst_n = 1'b1;
        end
      join
      if (!read_error) fail($sformatf("read cut by rst_n after %0d cycles ended OKAY", delay));
      wait_cycle(0);
      // the first access once the bus side has seen the release is served
      repeat (6) @(negedge pclk);
      apb_expect(12'h04C, 32'h0, "TRK_INT after a core reset");
    end

    // presetn 0 to 3 cycles after a write starts: abandoned, both sides back to the defaults
    for (int delay = 0; delay < 4; delay++) begin
      apb_write_ok(12'h034, 32'h0055_AA55);
      fork
        apb_transfer(1'b1, 12'h034, 32'h00AA_55AA, data, error);
        begin
          @(posedge apb_sel);
          repeat (delay) @(posedge pclk);
          #1;
          presetn = 1'b0;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      if (!apb_abandoned) fail($sformatf("write cut by presetn after %0d cycles was not abandoned", delay));
      // the access in the first cycle after the release
      apb_expect(12'h034, 32'h0, "BASE_FREQ1 after an APB reset", 1'b1);
      apb_expect(12'h190, 32'h0, "FREQ1 after an APB reset");
      apb_expect(12'h030, 32'h0, "BASE_FREQ0 after an APB reset");
      apb_expect(12'h00C, 32'd14, "NLOG2 after an APB reset");
    end

    // both resets, then a configuration write in the first bus cycle after the releases
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    apb_transfer(1'b1, 12'h00C, 32'd12, data, error, 1'b1);
    // the core's release is not yet seen on the bus side: slverr or OKAY, never a hang
    apb_expect(12'h00C, error ? 32'd14 : 32'd12, "NLOG2 written right after both resets");
    apb_write_ok(12'h00C, 32'd12);
    apb_expect(12'h00C, 32'd12, "NLOG2 written after both resets");
    apb_write_ok(12'h00C, 32'd14);

    // tracker words reach TRK_INT
    apb_write_ok(12'h024, 32'h0004_0602);
    @(negedge clk);
    trk_pending_good = 1'b1;
    trk_pending_offset = 20'd1000;
    trk_pending = 1'b1;
    @(negedge clk);
    trk_pending_good = 1'b0;
    trk_pending_offset = 20'd3000;
    trk_pending = 1'b1;
    wait_cycles(4);
    apb_expect(12'h04C, 32'd250, "TRK_INT after two tracker words");
    apb_write_ok(12'h008, 32'h5F);
    @(negedge clk);
    trk_pending_good = 1'b1;
    trk_pending_offset = -20'sd1000;
    trk_pending = 1'b1;
    wait_cycles(4);
    apb_expect(12'h04C, 32'd250, "TRK_INT with TRK_EN clear");
    apb_expect(12'h110, 32'd250, "FREQ0 with the tracker integral");

    // With test_mode the reset pin reaches every register at once, so a
    // pulse between two clock edges removes a request whose answer is due.
    test_mode = 1'b1;
    drop_branch = 0;
    drop_index = memory_count[0];
    wait_cycles(2);
    sample_pending = 1'b1;
    wait (!sample_pending);
    wait_cycle(slot_cycle(sample_cycle, 0) + 4);
    #0.5;
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;
    wait_cycles(20);
    apb_expect(12'h108, 32'h0, "MISSING0 after a reset pulse in test mode");
    apb_expect(12'h050, 32'h0, "ANSWER_ERR after a reset pulse in test mode");
    test_mode = 1'b0;
    drop_branch = -1;
  endtask

  // ------------------------------------------------------------------
  // Core reset across the end of an access
  real clk_rise = 0.0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  // The next pclk falling edge at the given clk phase. The two clocks meet
  // the same phase again every 1,460 ns, so every access of the sweep starts
  // exactly as the reference access did.
  task automatic sweep_align(inout int phase_ps);
    int phase;
    forever begin
      @(negedge pclk);
      phase = $rtoi(($realtime - clk_rise) * 1000.0 + 0.5);
      if (phase_ps < 0) phase_ps = phase;
      if (phase == phase_ps) break;
    end
  endtask

  // both resets, then BASE_FREQ0 at its old value and ANSWER_ERR at a count
  task automatic sweep_restart(logic [31:0] base_old, int answer_errors);
    start_both_resets();
    apb_write_ok(12'h030, base_old);
    unasked_pending = answer_errors;
    wait (unasked_pending == 0);
    wait_cycles(8);
    apb_expect(12'h050, answer_errors, "ANSWER_ERR before the access");
  endtask

  // time from the setup phase to the edge that ends the access, without a reset
  task automatic sweep_reference(string name, bit write, bit pulse, inout int phase_ps, output real ending);
    logic [31:0] data;
    bit error;
    real start;
    sweep_restart(32'h0001_0000, 3);
    test_mode = pulse;
    sweep_align(phase_ps);
    start = $realtime;
    fork
      apb_transfer(write, write ? 12'h030 : 12'h050, 32'h0002_0000, data, error, 1'b1);
      begin
        @(posedge apb_ready);
        ending = $realtime - start;
      end
    join
    test_mode = 1'b0;
    if (error) fail({name, ": reference access ended with slverr"});
    $display("reset_sweep %s: reference access ends %0.1f ns after its setup phase, %0d wait states", name, ending,
             apb_waits);
  endtask

  // One access with rst_n falling at offset ns from its reference end, for
  // 8 cycles, or for 1 ns with test_mode set, which bypasses the reset
  // synchronizers. The response is judged against what is read back once
  // the reload is done.
  task automatic sweep_step(string name, bit write, bit pulse, int step, real offset, real ending, int phase_ps,
                            output bit error);
    logic [31:0] base_old;
    logic [31:0] base_new;
    logic [31:0] data;
    logic [31:0] base;
    logic [31:0] freq;
    logic [31:0] expected;
    string outcome;
    int answer_errors;
    base_old = 32'h0001_0000 + step;
    base_new = 32'h0002_0000 + step;
    answer_errors = 3 + step % 20;
    sweep_restart(base_old, answer_errors);
    test_mode = pulse;
    sweep_align(phase_ps);
    fork
      apb_transfer(write, write ? 12'h030 : 12'h050, base_new, data, error, 1'b1);
      begin
        #(ending + offset);
        rst_n = 1'b0;
        if (pulse) begin
          #1.0;
        end else begin
          wait_cycles(8);
        end
        rst_n = 1'b1;
      end
    join
    wait_cycle(0);
    repeat (6) @(negedge pclk);
    outcome = error ? "slverr" : "OKAY";

    if (write) begin
      expected = error ? base_old : base_new;
      apb_read(12'h030, base);
      apb_read(12'h110, freq);
      $display("reset_sweep %s %0.1f ns: %s, BASE_FREQ0 %08h, FREQ0 %08h", name, offset, outcome, base, freq);
      if (base !== expected || freq !== expected) begin
        fail($sformatf("%s %s with rst_n at %0.1f ns: BASE_FREQ0 %08h and FREQ0 %08h, expected %08h", name, outcome,
                       offset, base, freq, expected));
      end
    end else begin
      expected = error ? 32'h0 : answer_errors;
      $display("reset_sweep %s %0.1f ns: %s, data %08h, ANSWER_ERR before the reset %08h", name, offset, outcome,
               data, answer_errors);
      if (data !== expected) begin
        fail($sformatf("%s %s with rst_n at %0.1f ns: data %08h, expected %08h", name, outcome, offset, data,
                       expected));
      end
      apb_expect(12'h050, 32'h0, "ANSWER_ERR after the core reset");
    end
    test_mode = 1'b0;
  endtask

  task automatic run_reset_sweep();
    real first_ns;
    real last_ns;
    real step_ns;
    int phase_ps;
    phase_ps = -1;
    // The bus side may see the core reset up to 3 pclk cycles late, so the
    // outcome can change from 60 ns before the ending edge on.
    if (!$value$plusargs("sweep_first=%f", first_ns)) first_ns = -70.0;
    if (!$value$plusargs("sweep_last=%f", last_ns)) last_ns = 10.0;
    if (!$value$plusargs("sweep_step=%f", step_ns)) step_ns = 0.5;
    for (int kind = 0; kind < 4; kind++) begin
      bit write;
      bit pulse;
      string name;
      real ending;
      int okay;
      int refused;
      write = kind % 2 == 0;
      pulse = kind >= 2;
      name = write ? "write" : "read";
      if (pulse) name = {name, " in test mode"};
      okay = 0;
      refused = 0;
      sweep_reference(name, write, pulse, phase_ps, ending);
      if (ending + first_ns <= 0.0) fail("sweep starts before the access");
      for (int step = 0; first_ns + step * step_ns <= last_ns + 0.001; step++) begin
        bit error;
        sweep_step(name, write, pulse, step, first_ns + step * step_ns, ending, phase_ps, error);
        if (error) begin
          refused++;
        end else begin
          okay++;
        end
      end
      $display("reset_sweep %s: %0d steps from %0.1f to %0.1f ns, %0d OKAY, %0d slverr", name, okay + refused,
               first_ns, last_ns, okay, refused);
      if (okay == 0 || refused == 0) begin
        fail($sformatf("%s sweep shows one outcome only", name));
      end
    end
  endtask

  `include "iqc_sizes.svh"

  // ------------------------------------------------------------------
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int b = 0; b < 4; b++) begin
      gen_on[b] = 1'b0;
      overruns_seen[b] = 0;
      samples_out[b] = 0;
      accepted[b] = 0;
      power_sum[b] = 0.0;
      power_count[b] = 0;
      for (int phase = 0; phase < 4; phase++) latency_phase[b][phase] = 1'b0;
    end
    last_fft_i = '0;
    last_fft_q = '0;
    last_req_branch = '0;
    last_req_data = '0;
    memory_clear();
    structure_clear();

    // Both resets start released and fall after a few cycles, so that the
    // synchronized resets fall too. A simulator that starts every register
    // at zero would otherwise show no edge to the asynchronous resets.
    repeat (5) @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    powered = 1'b1;
    case (test_name)
      "workload": run_workload();
      "missing_answer": run_missing_answer();
      "core_reset": run_core_reset();
      "frame_gap": run_frame_gap();
      "dc_offset": run_dc_offset();
      "guard_change": run_guard_change();
      "freq_loop": run_freq_loop();
      "fade": run_fade();
      "window_first": run_window_first();
      "apb_resets": run_apb_resets();
      "reset_sweep": run_reset_sweep();
      "largest": run_largest();
      "broadcast": run_broadcast();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
