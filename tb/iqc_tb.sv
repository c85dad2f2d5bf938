// Self-checking testbench of the IQC block
`timescale 1ns/1ps

module iqc_tb;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_CHECKS = 1024;
  localparam int MEMORY_DEPTH = 1 << 17;
  localparam logic [23:0] MEMORY_FILL = {12'hC35, 12'h2A7};
  localparam logic [23:0] SETUP_CYCLE = 24'hFFFFFF;
  localparam logic [31:0] HARDWARE_ID = 32'h4951_4302;
  localparam logic [31:0] CTRL_DEFAULT = 32'h7D;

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
  // traffic sources: none, case files, the signal generator, or one steady
  // sample a branch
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
  // the generator stops by itself once a branch has sent this many (-1: never)
  int gen_stop [4];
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
    bit [31:0] draw;
    period = gen_n + gen_g;
    while (gen_step_sample[b].size() > 0 && gen_step_sample[b][0] == gen_count[b]) begin
      gen_gain[b] = gen_step_gain[b].pop_front();
      void'(gen_step_sample[b].pop_front());
    end
    if (gen_pos[b] == 0) begin
      for (int k = 0; k < gen_n; k++) begin
        // One draw for the whole point: the Verilator build merged
        // neighbouring draws, which tied I to Q
        draw = $urandom;
        symbol_i[b][k] = draw[0] ? 1.0 : -1.0;
        symbol_q[b][k] = draw[1] ? 1.0 : -1.0;
        if (draw[2]) begin
          symbol_i[b][k] = symbol_i[b][k] * (draw[3] ? 1.36 : 0.45);
          symbol_q[b][k] = symbol_q[b][k] * (draw[4] ? 1.36 : 0.45);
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
      if (gen_on[b] && (cycle % 4) == gen_phase_arrival[b] && gen_count[b] != gen_stop[b]) begin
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
        if (sym_req_branch !== '0 || sym_req_data !== '0) begin
          fail($sformatf("sym_req_branch %0d and sym_req_data %06h in reset, expected zero", sym_req_branch,
                         sym_req_data));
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
      end else if (source == 3) begin
        steady_drive(cycle);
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
      plan_drive(cycle);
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

  task automatic apb_expect_waits(input logic [11:0] address, input logic [31:0] expected, input int waits,
                                  input string what, input bit now = 1'b0);
    apb_expect(address, expected, what, now);
    if (apb_waits != waits) begin
      fail($sformatf("%s: read of %03h ended after %0d wait states, expected %0d", what, address, apb_waits, waits));
    end
  endtask

  // Refused for its address, alignment, a read-only register or its value,
  // in the first access cycle
  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input string what);
    logic [31:0] read_data;
    bit error;
    apb_transfer(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("%s: access to %03h with %08h was accepted", what, address, data));
    end else if (apb_waits != 0) begin
      fail($sformatf("%s: access to %03h ended with slverr after %0d wait states, expected none", what, address,
                     apb_waits));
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
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
    folder = {cases, name, "/"};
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
    // ADAPT_EN resets to 0 from release 1.2 on
    apb_write_ok(12'h008, 32'h7F);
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
    gen_stop[b] = -1;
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

  // A case written for a build at two or three taps, read from +cases
  task automatic run_taps();
    start_both_resets();
    play_case("image_taps");
    if (file_fft_seen == 0) fail("no FFT sample of case image_taps in +cases");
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
    restart_between_samples();
    window_beyond_period();
    win_scale_between_windows();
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
      if (symbol == 1) corr_en_in_window(1);
      if (symbol == 4) freq_shift_in_wait(3, 0);
      if (symbol == 5) win_scale_in_pause(5, 200, 6);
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
    update_dropped_by_timing_change();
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
    int amp_shifts [3] = '{0, 4, 11};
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
    fade_setting_capture();
    foreach (amp_shifts[i]) begin
      fade_arming(amp_shifts[i]);
      if (amp_shifts[i] == 0) fade_end_rules();
    end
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
    sram_read_across_reset();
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

    // local registers, with no wait state
    apb_expect_waits(12'h000, HARDWARE_ID, 0, "ID");
    apb_expect_waits(12'h004, 32'd1, 0, "PARAM");
    apb_expect_waits(12'h008, CTRL_DEFAULT, 0, "CTRL default");
    apb_expect(12'h00C, 32'd14, "NLOG2 default");
    apb_expect(12'h010, 32'd4096, "GUARD default");
    apb_expect(12'h020, 32'h2308_0C0A, "LOOP default");
    apb_expect(12'h024, 32'h0004_0604, "TRACK default");
    apb_expect(12'h028, 32'h0080_0040, "FADE default");

    // ranges, alignment, read-only and unmapped addresses
    apb_refused(1'b1, 12'h00C, 32'd10, "NLOG2 below its range");
    apb_refused(1'b1, 12'h00C, 32'd17, "NLOG2 above its range");
    apb_refused(1'b1, 12'h010, 32'd0, "GUARD 0");
    apb_refused(1'b1, 12'h010, 32'd16385, "GUARD above its range");
    apb_refused(1'b1, 12'h024, 32'h0004_0C04, "AMP_SHIFT 12");
    apb_refused(1'b1, 12'h024, 32'h0000_0604, "RESTORE_DIST 0");
    apb_refused(1'b1, 12'h00E, 32'd12, "misaligned write");
    apb_refused(1'b1, 12'h000, 32'd1, "write of ID");
    apb_refused(1'b1, 12'h044, 32'd1, "write of SRAM_LO");
    apb_refused(1'b1, 12'h110, 32'd1, "write of FREQ0");
    apb_refused(1'b1, 12'h02C, 32'd1, "write of an unmapped address");
    apb_refused(1'b1, 12'h040, 32'h0000_0600, "SRAM_SEL memory 6");
    apb_refused(1'b1, 12'h040, 32'h0000_0700, "SRAM_SEL memory 7");
    apb_refused(1'b0, 12'h02C, 0, "read of an unmapped address");
    apb_refused(1'b0, 12'h7FC, 0, "read of an unmapped address");
    apb_refused(1'b0, 12'h102, 0, "misaligned read");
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
    apb_expect(12'h000, HARDWARE_ID, "ID in core reset");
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

    // ID with its setup phase in the first, second and third bus cycle
    // after presetn, counted as in core_access_after_apb_reset: the first is
    // the cycle in which presetn rises, which takes two wait states, the
    // second one, and none later
    for (int delay = 0; delay < 3; delay++) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (2) @(negedge pclk);
      presetn = 1'b1;
      repeat (delay) @(negedge pclk);
      apb_expect_waits(12'h000, HARDWARE_ID, delay == 0 ? 2 : delay == 1 ? 1 : 0,
                       $sformatf("ID with its setup phase in bus cycle %0d after presetn", delay + 1), 1'b1);
      $display("apb_resets: ID with its setup phase in bus cycle %0d after presetn, %0d wait states", delay + 1,
               apb_waits);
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
    core_access_after_apb_reset();
    apb_reset_in_handshake();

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
    reset_in_wait();
    held_vector_in_apb_reset();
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

  // ------------------------------------------------------------------
  // ADAPT_EN after each kind of reset

  // w[0] and mom[0] of every branch, packed as in a history record
  task automatic adapt_read_taps(output logic [3:0][63:0] taps);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h120 + 12'h080 * b, data);
      taps[b][17:0] = data[17:0];
      apb_read(12'h124 + 12'h080 * b, data);
      taps[b][35:18] = data[17:0];
      apb_read(12'h140 + 12'h080 * b, data);
      taps[b][49:36] = data[13:0];
      taps[b][63:50] = data[29:16];
    end
  endtask

  task automatic adapt_expect_kept(logic [3:0][63:0] expected, string what);
    logic [3:0][63:0] taps;
    adapt_read_taps(taps);
    for (int b = 0; b < 4; b++) begin
      if (taps[b] !== expected[b]) begin
        fail($sformatf("%s: branch %0d taps and moment moved from %016h to %016h", what, b, expected[b], taps[b]));
      end
    end
    $display("adapt_default %s: taps %016h %016h %016h %016h", what, taps[0], taps[1], taps[2], taps[3]);
  endtask

  task automatic adapt_expect_moving(inout logic [3:0][63:0] taps, input string what);
    logic [3:0][63:0] previous;
    previous = taps;
    adapt_read_taps(taps);
    for (int b = 0; b < 4; b++) begin
      if (taps[b] === previous[b] || taps[b][35:0] === 36'h0) begin
        fail($sformatf("%s: branch %0d taps and moment %016h, before %016h, expected them to adapt", what, b,
                       taps[b], previous[b]));
      end
    end
    $display("adapt_default %s: taps %016h %016h %016h %016h", what, taps[0], taps[1], taps[2], taps[3]);
  endtask

  // With TAPS 1, w[k] and mom[k] read zero for k = 1 and 2 while w[0] and
  // mom[0] have adapted
  task automatic adapt_expect_one_tap(logic [3:0][63:0] taps, string what);
    for (int b = 0; b < 4; b++) begin
      if (taps[b][63:36] === 28'h0) fail($sformatf("%s: branch %0d mom[0] zero, expected it to adapt", what, b));
      for (int k = 1; k < 3; k++) begin
        apb_expect(12'h120 + 12'h080 * b + 8 * k, 32'h0, $sformatf("%s: TAP_I%0d%0d", what, b, k));
        apb_expect(12'h124 + 12'h080 * b + 8 * k, 32'h0, $sformatf("%s: TAP_Q%0d%0d", what, b, k));
        apb_expect(12'h140 + 12'h080 * b + 4 * k, 32'h0, $sformatf("%s: MOM%0d%0d", what, b, k));
      end
    end
  endtask

  // The sample of cycle 0 on branch 0, and its output. The count of outputs
  // is taken while the core is in reset.
  task automatic adapt_first_sample(int outputs, string what);
    wait (!sample_pending);
    if (sample_cycle != 0) fail($sformatf("%s: sample sent in cycle %0d, not 0", what, sample_cycle));
    wait_cycle(20);
    if (samples_out[0] != outputs + 1) begin
      fail($sformatf("%s: the sample of cycle 0 gave %0d outputs", what, samples_out[0] - outputs));
    end
  endtask

  // Release 1.2 resets ADAPT_EN to 0 on both sides. Traffic runs on four
  // branches with an image, so the taps move whenever adaptation is on.
  task automatic run_adapt_default();
    logic [3:0][63:0] taps;
    int outputs;
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 700.0, 0.1 * (b + 1), 0.0, 0.0, 0.05, 10.0);
    end

    // both resets released in one bus cycle, then an access and a sample
    // in the first cycle of each side
    sample_branch = 0;
    sample_pending = 1'b1;
    outputs = samples_out[0];
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_expect(12'h008, CTRL_DEFAULT, "CTRL in the first bus cycle after both resets", 1'b1);
    apb_expect(12'h000, HARDWARE_ID, "ID after both resets");
    adapt_first_sample(outputs, "both resets");

    // adaptation off: the taps stay at zero under traffic
    gen_start(4'hF);
    gen_wait(0, 500);
    taps = '0;
    adapt_expect_kept(taps, "ADAPT_EN clear after both resets");
    gen_wait(0, 1000);
    adapt_expect_kept(taps, "ADAPT_EN clear 500 samples later");

    // software sets ADAPT_EN
    apb_write_ok(12'h008, 32'h7F);
    apb_expect(12'h008, 32'h7F, "CTRL written");
    gen_wait(0, 1500);
    adapt_expect_moving(taps, "ADAPT_EN set");
    gen_wait(0, 2000);
    adapt_expect_moving(taps, "ADAPT_EN set 500 samples later");
    adapt_expect_one_tap(taps, "ADAPT_EN set 500 samples later");

    // presetn alone in traffic: the reload of the defaults stops the
    // adaptation, and the core keeps its taps
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_expect(12'h008, CTRL_DEFAULT, "CTRL in the first bus cycle after presetn", 1'b1);
    apb_expect(12'h000, HARDWARE_ID, "ID after presetn");
    adapt_read_taps(taps);
    for (int b = 0; b < 4; b++) begin
      if (taps[b][35:0] === 36'h0) fail($sformatf("branch %0d taps zero after presetn", b));
    end
    $display("adapt_default after presetn: taps %016h %016h %016h %016h", taps[0], taps[1], taps[2], taps[3]);
    gen_wait(0, gen_count[0] + 500);
    adapt_expect_kept(taps, "ADAPT_EN clear by presetn, 500 samples later");
    apb_write_ok(12'h008, 32'h7F);
    gen_wait(0, gen_count[0] + 500);
    adapt_expect_moving(taps, "ADAPT_EN set again after presetn");

    // rst_n alone: CTRL keeps the written value, the reload brings ADAPT_EN
    // back to the core, and the taps adapt from zero with no new write
    source = 0;
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b0;
    sample_pending = 1'b1;
    outputs = samples_out[0];
    repeat (3) @(negedge pclk);
    rst_n = 1'b1;
    apb_expect(12'h008, 32'h7F, "CTRL in the first bus cycle after rst_n", 1'b1);
    apb_expect(12'h000, HARDWARE_ID, "ID after rst_n");
    adapt_first_sample(outputs, "rst_n");
    gen_start(4'hF);
    gen_wait(0, gen_count[0] + 500);
    taps = '0;
    adapt_expect_moving(taps, "reload after rst_n");
    gen_wait(0, gen_count[0] + 500);
    adapt_expect_moving(taps, "reload after rst_n, 500 samples later");
    apb_expect(12'h008, 32'h7F, "CTRL after rst_n in traffic");
  endtask

  // ------------------------------------------------------------------
  // Inputs at exact cycles, driven by the cycle process
  typedef struct {
    int          cycle;
    bit          tracker;
    int          branch;
    logic [11:0] value_i;
    logic [11:0] value_q;
    logic [19:0] offset;
  } planned_t;

  planned_t plan [$];

  function automatic void plan_push(planned_t item);
    if (plan.size() > 0 && plan[plan.size() - 1].cycle > item.cycle) begin
      fail($sformatf("input for cycle %0d planned after one for cycle %0d", item.cycle,
                     plan[plan.size() - 1].cycle));
    end
    plan.push_back(item);
  endfunction

  // the first cycle from this one with slot b
  function automatic int slot_at(int cycle, int b);
    return cycle + ((b - cycle) % 4 + 4) % 4;
  endfunction

  // a sample of branch slot % 4, presented so that it takes its slot in that cycle
  function automatic void plan_sample(int slot, logic [11:0] value_i, logic [11:0] value_q);
    planned_t item;
    item.cycle = slot - 1;
    item.tracker = 1'b0;
    item.branch = slot % 4;
    item.value_i = value_i;
    item.value_q = value_q;
    item.offset = '0;
    plan_push(item);
  endfunction

  function automatic void plan_tracker(int cycle, logic [19:0] offset);
    planned_t item;
    item.cycle = cycle;
    item.tracker = 1'b1;
    item.branch = 0;
    item.value_i = '0;
    item.value_q = '0;
    item.offset = offset;
    plan_push(item);
  endfunction

  function automatic void plan_drive(int cycle);
    while (plan.size() > 0 && plan[0].cycle <= cycle) begin
      planned_t item;
      item = plan.pop_front();
      if (item.cycle < cycle) begin
        fail($sformatf("input planned for cycle %0d presented in cycle %0d", item.cycle, cycle));
      end else if (item.tracker) begin
        trk_valid = 1'b1;
        trk_good = 1'b1;
        trk_offset = item.offset;
      end else begin
        dec_valid[item.branch] = 1'b1;
        dec_i[12*item.branch +: 12] = item.value_i;
        dec_q[12*item.branch +: 12] = item.value_q;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Timing change between two samples of each branch (guard_change)
  // The next sample of every branch is at position 0 of symbol 0, so it
  // logs a record, whatever position the branch had reached.
  task automatic restart_between_samples();
    logic [31:0] status_old [4];
    logic [31:0] data;
    int first;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    first = slot_at(cycle_now() + 8, 0);
    for (int n = 0; n < 10; n++) begin
      for (int b = 0; b < 4; b++) begin
        plan_sample(first + 4 * n + b, 12'h3A5, 12'hC5A);
      end
    end
    wait_cycle(first + 50);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, status_old[b]);
    end

    apb_write_ok(12'h014, 32'd1901);
    first = slot_at(cycle_now() + 8, 0);
    for (int b = 0; b < 4; b++) begin
      plan_sample(first + b, 12'h3A5, 12'hC5A);
    end
    wait_cycle(first + 20);
    for (int b = 0; b < 4; b++) begin
      int wp;
      int valid;
      wp = (status_old[b][12:8] + 1) % 32;
      valid = status_old[b][21:16] == 6'd32 ? 32 : status_old[b][21:16] + 1;
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[12:8] != wp || data[21:16] != valid || !data[3]) begin
        fail($sformatf("branch %0d status %08h after a WINDOW change between two samples, %08h before: %s %0d, %s %0d",
                       b, data, status_old[b], "expected first-window mode, wp", wp, "valid", valid));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset while a request waits for its answer (apb_resets)
  // The answer is withheld, and the reset comes in a different cycle of the
  // wait each time: a 1 ns pulse between two clock edges in test mode, which
  // no register sees as a clock cycle, and a reset of one cycle.
  task automatic reset_in_wait();
    for (int pulse = 1; pulse >= 0; pulse--) begin
      for (int delay = 0; delay < 7; delay++) begin
        string kind;
        string what;
        int b;
        int slot;
        b = delay % 4;
        kind = pulse ? "reset pulse" : "one-cycle reset";
        what = $sformatf("%s %0d cycles after the request of branch %0d", kind, delay, b);
        core_reset_pulse(4);
        drop_branch = b;
        drop_index = memory_count[b];
        slot = slot_at(cycle_now() + 8, b);
        plan_sample(slot, 12'h3A5, 12'hC5A);

        // the request is presented in cycle slot + 2
        wait_cycle(slot + 2 + delay);
        #0.5;
        test_mode = pulse;
        rst_n = 1'b0;
        if (pulse) begin
          #1.0;
        end else begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        wait_cycles(20);
        test_mode = 1'b0;
        for (int other = 0; other < 4; other++) begin
          apb_expect(12'h108 + 12'h080 * other, 32'h0, {"MISSING after a ", what});
        end
        apb_expect(12'h050, 32'h0, {"ANSWER_ERR after a ", what});
      end
    end
    drop_branch = -1;
  endtask

  // ------------------------------------------------------------------
  // Core reset while a correlation SRAM read is in flight (window_first)
  // The read ends with OKAY and the word, or with slverr, and the next read
  // returns the word. The reset comes 0 to 15 cycles after the setup phase,
  // as a 1 ns pulse in test mode between two clock edges and as a reset of
  // 8 cycles.
  task automatic sram_read_across_reset();
    logic [63:0] word;
    logic [31:0] data;
    bit error;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    wait_cycles(2000);
    sram_read(1, 211, word);
    for (int pulse = 1; pulse >= 0; pulse--) begin
      string kind;
      int okay;
      int refused;
      kind = pulse ? "reset pulse" : "core reset";
      okay = 0;
      refused = 0;
      for (int delay = 0; delay < 16; delay++) begin
        string what;
        what = $sformatf("%s %0d cycles into an SRAM read", kind, delay);
        fork
          apb_transfer(1'b0, 12'h044, 32'h0, data, error);
          begin
            @(posedge apb_sel);
            repeat (delay) @(posedge clk);
            #1.0;
            test_mode = pulse;
            rst_n = 1'b0;
            if (pulse) begin
              #1.0;
            end else begin
              wait_cycles(8);
            end
            rst_n = 1'b1;
          end
        join
        wait_cycles(20);
        test_mode = 1'b0;
        wait_cycle(0);
        repeat (6) @(negedge pclk);
        if (error) begin
          refused++;
        end else begin
          okay++;
          if (data !== word[31:0]) fail($sformatf("%s: OKAY with %08h, expected %08h", what, data, word[31:0]));
        end
        apb_expect(12'h044, word[31:0], {"SRAM_LO after a ", what});
      end
      $display("window_first: %0d SRAM reads across a %s, %0d OKAY, %0d slverr", okay + refused, kind, okay, refused);
      if (okay == 0 || refused == 0) fail($sformatf("SRAM reads across a %s show one outcome only", kind));
    end
  endtask

  // ------------------------------------------------------------------
  // Fade settings captured next to the slot of a sample (fade)
  // The capture cycle of a write started at one phase of the two clocks is
  // found with tracker words in the cycles around it while TRK_EN is
  // cleared. A word is integrated only while TRK_EN is still set.
  task automatic capture_cycle(inout int phase_ps, output int offset);
    logic [31:0] trk_old;
    logic [31:0] trk_new;
    logic [31:0] data;
    logic [23:0] integrated;
    bit error;
    int start;
    int count;
    apb_write_ok(12'h008, 32'h7F);
    apb_read(12'h04C, trk_old);
    sweep_align(phase_ps);
    start = cycle_now();
    for (int i = 0; i < 16; i++) begin
      plan_tracker(start + 2 + i, 20'(1 << i));
    end
    apb_transfer(1'b1, 12'h008, 32'h5F, data, error, 1'b1);
    if (error) fail("CTRL write with tracker words ended with slverr");
    wait_cycle(start + 24);
    apb_read(12'h04C, trk_new);
    integrated = 24'(trk_new - trk_old);
    count = 0;
    while (count < 16 && integrated[count]) count++;
    offset = 2 + count;
    if (integrated != (24'd1 << count) - 24'd1 || count == 0 || count == 16) begin
      fail($sformatf("tracker words around the capture of a CTRL write: %06h integrated", integrated));
      offset = -1;
    end
    apb_write_ok(12'h008, 32'h7F);
  endtask

  // A write of FADE captured two cycles after, one cycle after, in and one
  // cycle before the slots of four deciding samples, one of each branch.
  // Each sample must use the setting in force in its slot cycle.
  task automatic fade_write_at_slots(logic [31:0] fade_word, int amplitude, bit ending, string what);
    logic [31:0] data;
    bit error;
    int phase_ps;
    int offset;
    int capture;
    phase_ps = -1;
    capture_cycle(phase_ps, offset);
    if (offset < 0) return;
    sweep_align(phase_ps);
    capture = cycle_now() + offset;
    $display("%s: the core captures a write %0d cycles after its setup phase starts", what, offset);
    for (int slot = capture - 2; slot <= capture + 1; slot++) begin
      plan_sample(slot, 12'(amplitude / 8), 12'h0);
    end
    apb_transfer(1'b1, 12'h028, fade_word, data, error, 1'b1);
    if (error) fail({what, ": FADE write ended with slverr"});
    wait_cycle(capture + 16);
    for (int slot = capture - 2; slot <= capture + 1; slot++) begin
      bit expected;
      expected = ending ? slot < capture : slot >= capture;
      apb_read(12'h100 + 12'h080 * (slot % 4), data);
      if (data[1] !== expected) begin
        fail($sformatf("%s: branch %0d with its slot %0d cycles from the capture, fade %b, expected %b", what,
                       slot % 4, slot - capture, data[1], expected));
      end
    end
  endtask

  task automatic fade_state(bit expected, string what);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[1] !== expected) fail($sformatf("%s: branch %0d status %08h", what, b, data));
    end
  endtask

  // With AMP_SHIFT 0 the amplitude is 8 (|I| + |Q|) of the last sample.
  task automatic fade_setting_capture();
    int first;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    core_reset_pulse(6);
    apb_write_ok(12'h024, 32'h0004_0000);
    apb_write_ok(12'h028, 32'(200 | 4000 << 16));
    first = slot_at(cycle_now() + 8, 0);
    for (int n = 0; n < 8; n++) begin
      for (int b = 0; b < 4; b++) begin
        plan_sample(first + 4 * n + b, 12'd1000, 12'h0);
      end
    end
    wait_cycle(first + 40);
    fade_state(1'b0, "no fade before FADE_LOW is raised");
    fade_write_at_slots(32'(1000 | 4000 << 16), 600, 1'b0, "FADE_LOW from 200 to 1000");

    // every branch in a fade
    first = slot_at(cycle_now() + 8, 0);
    for (int b = 0; b < 4; b++) begin
      plan_sample(first + b, 12'd10, 12'h0);
    end
    wait_cycle(first + 10);
    fade_state(1'b1, "every branch in a fade before FADE_HIGH is lowered");
    fade_write_at_slots(32'(1000 | 2000 << 16), 3000, 1'b1, "FADE_HIGH from 4000 to 2000");
  endtask

  // ------------------------------------------------------------------
  // WINDOW at L or above (guard_change)
  // Such a window position is never reached, so there is no clear and no
  // window: first-window mode stays, and PEAK and EST keep their reset
  // value of zero. Taken modulo L, WINDOW = L would end a window at sample
  // 2 L + 255 after the restart and 131,071 one at L + 382, so each check
  // comes after that window and its search.
  task automatic window_beyond_period();
    int windows [2] = '{2112, 131071};
    int samples [2] = '{4800, 2800};
    logic [31:0] data;
    logic [31:0] trk;
    int start;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    core_reset_pulse(4);
    apb_write_ok(12'h008, CTRL_DEFAULT);
    apb_write_ok(12'h010, 32'd64);
    for (int b = 0; b < 4; b++) begin
      apb_write_ok(12'h030 + 4 * b, 32'(300 * (b + 1)));
    end
    memory_g = 64;
    gen_g = 64;
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 300.0, 0.05 * (b + 1), 0.0, 0.0, 0.0, 5.0);
    end

    for (int i = 0; i < 2; i++) begin
      string what;
      what = $sformatf("WINDOW %0d at or above L = 2112", windows[i]);
      apb_write_ok(12'h014, windows[i]);
      if (i == 0) gen_start(4'hF);
      start = gen_count[0];
      gen_wait(0, start + samples[i]);
      apb_read(12'h04C, trk);
      for (int b = 0; b < 4; b++) begin
        apb_read(12'h100 + 12'h080 * b, data);
        if (!data[3]) fail($sformatf("%s: branch %0d status %08h, expected first-window mode kept, as no window is run",
                                     what, b, data));
        apb_read(12'h11C + 12'h080 * b, data);
        if (data !== 32'h0) fail($sformatf("%s: branch %0d PEAK %08h, expected 0 with no window", what, b, data));
        apb_read(12'h10C + 12'h080 * b, data);
        if (data !== 32'h0) fail($sformatf("%s: branch %0d EST %08h, expected 0 with no window", what, b, data));
        apb_read(12'h110 + 12'h080 * b, data);
        if (data[23:0] !== 24'(300 * (b + 1) + trk)) begin
          fail($sformatf("%s: branch %0d FREQ %06h, expected BASE_FREQ + TRK_INT %06h", what, b, data[23:0],
                         24'(300 * (b + 1) + trk)));
        end
      end
    end
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    source = 0;
  endtask

  // ------------------------------------------------------------------
  // Timing change just before the 1,024th sample (freq_loop)
  // With GUARD 41 and WINDOW 1900 the first eligible window is that of the
  // second symbol, and its last position is sample L + 1900 + 255 = 4244.
  // FREQ_EN is clear until 1,028 samples after it, so that window gives no
  // update. The next window ends at sample 6333. Branches 0 and 2 then send
  // the 1,023 samples that follow it and stop, branches 1 and 3 stop one
  // sample earlier. A WINDOW write in the pause is a timing change, which
  // drops the pending update of every branch, so est stays 0 when the
  // samples resume.
  task automatic update_dropped_by_timing_change();
    real offsets [4] = '{0.2, 0.4, 0.6, 0.8};
    int last_position;
    int update [4];
    logic [31:0] data;
    logic [31:0] trk;
    last_position = 2048 + 41 + 1900 + 255;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    core_reset_pulse(4);
    apb_write_ok(12'h008, CTRL_DEFAULT & ~32'h08);
    apb_write_ok(12'h00C, 32'd11);
    apb_write_ok(12'h010, 32'd41);
    apb_write_ok(12'h014, 32'd1900);
    apb_write_ok(12'h020, 32'h0208_0C0A);
    memory_n = 2048;
    memory_g = 41;
    gen_n = 2048;
    gen_g = 41;
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 800.0, offsets[b], 0.0, 0.0, 0.0, 5.0);
      gen_stop[b] = last_position + 1 + 1028;
    end
    gen_start(4'hF);
    for (int b = 0; b < 4; b++) gen_wait(b, gen_stop[b]);
    wait_cycles(20);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h11C + 12'h080 * b, data);
      if (data[31:16] == 16'h0) fail($sformatf("branch %0d PEAK %08h, expected a searched window", b, data));
      apb_expect(12'h10C + 12'h080 * b, 32'h0,
                 $sformatf("EST of branch %0d, 1,028 samples after a window with FREQ_EN clear", b));
    end
    apb_write_ok(12'h008, CTRL_DEFAULT);
    last_position += 2048 + 41;
    for (int b = 0; b < 4; b++) gen_stop[b] = last_position + (b % 2 == 0 ? 1024 : 1023);
    for (int b = 0; b < 4; b++) gen_wait(b, gen_stop[b]);
    wait_cycles(20);

    // the next window is complete and searched, and its update is pending
    for (int b = 0; b < 4; b++) begin
      int angle;
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[3] || data[1:0] != 2'b00) begin
        fail($sformatf("branch %0d status %08h after two windows, expected complete windows and no hold", b,
                       data));
      end
      apb_read(12'h11C + 12'h080 * b, data);
      angle = $signed(data[31:16]);
      update[b] = angle >= 0 ? (angle + 4) >>> 3 : -((4 - angle) >>> 3);
      if (update[b] == 0) fail($sformatf("branch %0d PEAK %08h gives no update to drop", b, data));
      apb_expect(12'h10C + 12'h080 * b, 32'h0,
                 $sformatf("EST of branch %0d after %0d samples of the window's 1,024", b, gen_count[b] - 1 - last_position));
    end

    apb_write_ok(12'h014, 32'd1899);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (!data[3]) fail($sformatf("branch %0d status %08h, expected first-window mode after the WINDOW write", b, data));
    end

    // the 1,024th sample and 15 more
    for (int b = 0; b < 4; b++) gen_stop[b] = gen_count[b] + 16;
    for (int b = 0; b < 4; b++) gen_wait(b, gen_stop[b]);
    wait_cycles(20);
    apb_read(12'h04C, trk);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] base;
      apb_read(12'h10C + 12'h080 * b, data);
      if (data !== 32'h0) begin
        fail($sformatf("branch %0d EST %08h after a timing change before its 1,024th sample (stopped after %0d), %s",
                       b, data, gen_stop[b] - 17 - last_position, "expected the update to be dropped and est 0"));
      end
      apb_read(12'h030 + 4 * b, base);
      apb_read(12'h110 + 12'h080 * b, data);
      if (data[23:0] !== 24'(base + trk)) begin
        fail($sformatf("branch %0d FREQ %06h after a dropped update, expected BASE_FREQ + TRK_INT %06h", b,
                       data[23:0], 24'(base + trk)));
      end
    end
    $display("freq_loop: updates %0d %0d %0d %0d (targets %0d %0d %0d %0d) dropped by a WINDOW write %s",
             update[0], update[1], update[2], update[3], expected_angle(offsets[0]) / 8, expected_angle(offsets[1]) / 8,
             expected_angle(offsets[2]) / 8, expected_angle(offsets[3]) / 8, "after 1,023, 1,022, 1,023 and 1,022 samples");
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    source = 0;
  endtask

  // ------------------------------------------------------------------
  // Arming of the fade detector (fade)
  // With FADE_LOW at 65,535 every armed sample starts a fade. Sample
  // 2**(AMP_SHIFT + 2), counted from 0, is the first armed one, and the
  // fade that it starts holds the branch from the next sample on, so that
  // sample still adapts the taps and the one after it does not.
  task automatic fade_arming(int shift);
    logic [3:0][63:0] taps_armed;
    logic [3:0][63:0] taps_started;
    logic [3:0][63:0] taps_held;
    int arming;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    apb_write_ok(12'h008, 32'h7F);
    apb_write_ok(12'h024, 32'(4 | shift << 8 | 4 << 16));
    apb_write_ok(12'h028, 32'hFFFF_FFFF);
    core_reset_pulse(4);
    arming = 1 << (shift + 2);

    fade_arming_samples(0, arming - 1, 1'b0);
    fade_arming_status(3'b000, shift, arming - 1);
    fade_arming_samples(arming - 1, 1, 1'b1);
    fade_arming_status(3'b100, shift, arming);
    adapt_read_taps(taps_armed);
    fade_arming_samples(arming, 1, 1'b1);
    fade_arming_status(3'b111, shift, arming + 1);
    adapt_read_taps(taps_started);
    fade_arming_samples(arming + 1, 1, 1'b1);
    adapt_read_taps(taps_held);
    for (int b = 0; b < 4; b++) begin
      if (taps_started[b] === taps_armed[b]) begin
        fail($sformatf("AMP_SHIFT %0d: branch %0d kept taps and moment %016h in sample %0d, %s", shift, b,
                       taps_armed[b], arming, "which starts the fade and is not held yet"));
      end
      if (taps_held[b] !== taps_started[b]) begin
        fail($sformatf("AMP_SHIFT %0d: branch %0d taps and moment moved from %016h to %016h in sample %0d, %s", shift,
                       b, taps_started[b], taps_held[b], arming + 1, "held by the fade of the sample before"));
      end
    end
  endtask

  // Samples first to first + count - 1 of every branch, then a pause. After
  // thousands of samples the DC estimate has taken most of the small ones,
  // which then leave the taps where they are, so the samples around the
  // arming stand far from it and move w I by 300 or more.
  task automatic fade_arming_samples(int first, int count, bit big_step);
    int slot;
    slot = slot_at(cycle_now() + 8, 0);
    for (int n = 0; n < count; n++) begin
      for (int b = 0; b < 4; b++) begin
        if (big_step) begin
          plan_sample(slot + 4 * n + b, 12'(1500 + 16 * b), 12'(-300));
        end else begin
          plan_sample(slot + 4 * n + b, 12'(200 + 37 * ((first + n) % 11)), 12'(-150 - 23 * ((first + n + b) % 7)));
        end
      end
    end
    wait_cycle(slot + 4 * count + 20);
  endtask

  task automatic fade_arming_status(logic [2:0] expected, int shift, int samples);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[2:0] !== expected) begin
        fail($sformatf("AMP_SHIFT %0d: branch %0d status %08h after %0d samples, expected armed %b, fade %b, held %b %s %0d",
                       shift, b, data, samples, expected[2], expected[1], expected[0],
                       "with the detector armed from sample", 1 << (shift + 2)));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Fade end with FADE_EN clear and with the detector disarmed (fade)
  // Follows fade_arming(0), which leaves every branch in a fade after 6
  // samples. The amplitude of a sample of (v, 0) is about 8 v. First FADE_EN
  // is cleared in the fade and a sample reaches FADE_HIGH. Then a fade
  // starts, AMP_SHIFT goes from 0 to 3, which moves the arming from sample 4
  // to sample 32, and a sample reaches FADE_HIGH while the detector is
  // disarmed. The low samples that follow must not start a fade until the
  // count reaches 32.
  task automatic fade_end_rules();
    apb_write_ok(12'h008, 32'h3F);
    apb_write_ok(12'h028, 32'(1000 | 2000 << 16));
    fade_status(3'b111, "FADE_EN cleared in a fade, no sample yet");
    fade_samples(1, 1000);
    fade_status(3'b101, "FADE_EN clear, a sample at FADE_HIGH in a fade");
    fade_samples(7, 1000);
    fade_status(3'b101, "FADE_EN clear, 7 samples after the fade end");
    fade_samples(1, 1000);
    fade_status(3'b100, "FADE_EN clear, 8 samples after the fade end");

    apb_write_ok(12'h008, 32'h7F);
    apb_write_ok(12'h028, 32'(1000 | 1000 << 16));
    fade_samples(1, 10);
    fade_status(3'b111, "sample 15 below FADE_LOW with AMP_SHIFT 0");
    apb_write_ok(12'h024, 32'(4 | 3 << 8 | 4 << 16));
    // STATUS bit 2 follows the new bound from the branch's next sample on
    fade_status(3'b111, "AMP_SHIFT raised from 0 to 3 after 16 samples, no sample yet");
    fade_samples(1, 2000);
    fade_status(3'b001, "AMP_SHIFT 3, a sample at FADE_HIGH with the detector disarmed");
    fade_samples(8, 10);
    fade_status(3'b000, "AMP_SHIFT 3, 25 samples, the last ones below FADE_LOW");
    fade_samples(6, 10);
    fade_status(3'b000, "AMP_SHIFT 3, 31 samples below FADE_LOW");
    fade_samples(1, 10);
    fade_status(3'b100, "AMP_SHIFT 3, 32 samples");
    fade_samples(1, 10);
    fade_status(3'b111, "AMP_SHIFT 3, sample 32 below FADE_LOW");
  endtask

  // count samples of (value, 0) on every branch, then a pause
  task automatic fade_samples(int count, int value);
    int slot;
    slot = slot_at(cycle_now() + 8, 0);
    for (int n = 0; n < count; n++) begin
      for (int b = 0; b < 4; b++) begin
        plan_sample(slot + 4 * n + b, 12'(value), 12'h0);
      end
    end
    wait_cycle(slot + 4 * count + 20);
  endtask

  task automatic fade_status(logic [2:0] expected, string what);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[2:0] !== expected) begin
        fail($sformatf("%s: branch %0d status %08h, expected armed %b, fade %b, held %b", what, b, data,
                       expected[2], expected[1], expected[0]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Core accesses right after an APB reset (apb_resets)
  // The core keeps running through presetn, so an access that needs it
  // waits for the reload of the defaults and ends with OKAY, also when its
  // setup phase is in the first, second or third bus cycle after the
  // release. The idle core's words are read first.
  task automatic core_access_after_apb_reset();
    logic [11:0] addresses [5] = '{12'h100, 12'h184, 12'h21C, 12'h04C, 12'h03C};
    string names [5] = '{"STATUS0 read", "OVERRUNS1 read", "PEAK2 read", "TRK_INT read", "BASE_FREQ3 write"};
    logic [31:0] expected [4];
    logic [31:0] est;
    logic [31:0] trk;
    logic [31:0] data;
    bit error;
    for (int k = 0; k < 4; k++) apb_read(addresses[k], expected[k]);
    apb_read(12'h28C, est);
    trk = expected[3];
    if (trk == 32'h0) fail("TRK_INT zero before the accesses after presetn");

    for (int delay = 0; delay < 3; delay++) begin
      for (int k = 0; k < 5; k++) begin
        string what;
        string release_edge;
        int low;
        bit late;
        logic [31:0] base;
        low = 1 + (3 * delay + k) % 5;
        late = k % 2 == 1;
        base = 32'h0000_1230 + 32'(16 * delay);
        release_edge = "on a falling edge";
        if (late) release_edge = "1 ns after a rising edge";
        what = $sformatf("%s with its setup phase in bus cycle %0d after presetn (low %0d cycles, released %s)",
                         names[k], delay + 1, low, release_edge);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (low) @(negedge pclk);
        if (late) begin
          @(posedge pclk);
          #1.0;
          presetn = 1'b1;
          @(negedge pclk);
        end else begin
          presetn = 1'b1;
        end
        repeat (delay) @(negedge pclk);
        apb_transfer(k == 4, addresses[k], base, data, error, 1'b1);
        if (error) begin
          fail($sformatf("%s ended with slverr, but the core runs and the access must wait for the reload", what));
        end else if (k < 4 && data !== expected[k]) begin
          fail($sformatf("%s gave %08h, expected the core's word %08h", what, data, expected[k]));
        end
        if (k == 4) begin
          apb_expect(12'h03C, base, what);
          apb_expect(12'h290, 32'(sext(32'(24'(base + est + trk)), 24)), {what, ", FREQ3"});
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // presetn while the core end of the handshake serves an access (apb_resets)
  // A status read and a correlation SRAM read are cut by presetn 2 to 17
  // clk cycles after their setup phase, 2 ns after a clk edge, and the
  // next accesses must end with OKAY. With checks/handshake_check.sv
  // compiled in, the same steps show whether the core end changes between
  // clk edges.
  task automatic apb_reset_in_handshake();
    logic [31:0] data;
    bit error;
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 2; delay < 18; delay++) begin
        string what;
        string name;
        name = "TRK_INT read";
        if (kind == 1) name = "SRAM_LO read";
        what = $sformatf("%s cut by presetn %0d clk cycles after its setup phase", name, delay);
        fork
          apb_transfer(1'b0, kind ? 12'h044 : 12'h04C, 32'h0, data, error);
          begin
            @(posedge apb_sel);
            repeat (delay) @(posedge clk);
            #2.0;
            presetn = 1'b0;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
          end
        join
        apb_expect(12'h04C, 32'd250, {"TRK_INT after a ", what});
        apb_transfer(1'b0, 12'h044, 32'h0, data, error);
        if (error) fail({"SRAM_LO after a ", what, " ended with slverr"});
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration write cut by presetn (apb_resets)
  // Every branch gets one steady sample and a frequency word of a whole
  // number of quarter turns, with DC removal, adaptation and fades off. The
  // derotator's quadrant step only swaps and negates C and S, so each output
  // of a branch is then the one before it turned by exactly that many quarter
  // turns. A BASE_FREQ2 write is cut by presetn, and until the reload after
  // the release can reach an output, branches 0, 1 and 3 must keep their
  // turn, and branch 2 its old turn or, from one output on, the new one.
  logic [11:0] steady_i [4] = '{12'd600, 12'd510, 12'd420, 12'd330};
  logic [11:0] steady_q [4] = '{-12'sd420, -12'sd290, -12'sd160, -12'sd30};

  function automatic void steady_drive(int cycle);
    for (int b = 0; b < 4; b++) begin
      if (cycle % 4 == b) begin
        dec_valid[b] = 1'b1;
        dec_i[12*b +: 12] = steady_i[b];
        dec_q[12*b +: 12] = steady_q[b];
      end
    end
  endfunction

  bit turn_check = 1'b0;
  int turn_old [4];
  int turn_new;
  int turn_branch;
  bit turn_taken;
  bit turn_seen [4];
  bit turn_failed [4];
  logic [27:0] turn_last [4];
  int turn_pairs;
  int turn_pairs_in_reset;
  string turn_what;
  real presetn_fall;

  // Quarter turns from one output to the next, -1 if none fits. A phase step
  // of one quarter turn takes (I, Q) to (Q, -I).
  function automatic int quarter_turns(logic [27:0] previous, logic [27:0] current);
    int value_i;
    int value_q;
    int turned_i;
    value_i = $signed(previous[13:0]);
    value_q = $signed(previous[27:14]);
    for (int k = 0; k < 4; k++) begin
      if ($signed(current[13:0]) == value_i && $signed(current[27:14]) == value_q) return k;
      turned_i = value_q;
      value_q = -value_i;
      value_i = turned_i;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (turn_check && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (fft_valid[b] === 1'b1) begin
          logic [27:0] output_now;
          int turns;
          int expected;
          output_now = {fft_q[14*b +: 14], fft_i[14*b +: 14]};
          if (turn_seen[b] && !turn_failed[b]) begin
            turns = quarter_turns(turn_last[b], output_now);
            if (b == turn_branch && !turn_taken && turns == turn_new) turn_taken = 1'b1;
            expected = b == turn_branch && turn_taken ? turn_new : turn_old[b];
            turn_pairs++;
            if (!presetn) turn_pairs_in_reset++;
            if (turns != expected) begin
              turn_failed[b] = 1'b1;
              fail($sformatf("%s, %0.1f ns after presetn fell: branch %0d output (%0d, %0d) after (%0d, %0d) is %s, %s",
                             turn_what, $realtime - presetn_fall, b, $signed(output_now[13:0]),
                             $signed(output_now[27:14]), $signed(turn_last[b][13:0]), $signed(turn_last[b][27:14]),
                             turns < 0 ? "no quarter turn" : $sformatf("%0d quarter turns", turns),
                             b == turn_branch ? $sformatf("expected %0d (old) or %0d (new)", turn_old[b], turn_new)
                                              : $sformatf("expected %0d", expected)));
            end
          end
          turn_last[b] = output_now;
          turn_seen[b] = 1'b1;
        end
      end
    end
  end

  // BASE_FREQ that makes f a number of quarter turns
  function automatic logic [31:0] quarter_base(int turns, logic [31:0] est, logic [31:0] trk);
    return 32'(24'((turns << 22) - est - trk));
  endfunction

  task automatic held_vector_in_apb_reset();
    real offsets [6] = '{21.0, 32.5, 37.5, 43.0, 49.5, 55.0};
    int old_turns [4] = '{1, 2, 3, 1};
    logic [31:0] est [4];
    logic [31:0] trk;
    logic [31:0] data;
    real first_rise;
    int period_ps;
    int window_ps;
    int taken;
    int kept;
    bit error;
    turn_branch = 2;
    turn_new = 1;
    turn_old = old_turns;
    taken = 0;
    kept = 0;

    // The crossing of a configuration write starts at the second rising
    // pclk edge after its setup phase, and the core captures it at the third
    // clk edge after that one. The capture comes after the next pclk edge,
    // where an APB reset could reload the held vector, only if the start
    // edge follows a clk edge by less than three clk periods minus 20 ns.
    // Each write starts at that phase, which is 4 ps wide at 6.668 ns.
    @(posedge clk);
    first_rise = $realtime;
    @(posedge clk);
    period_ps = $rtoi(($realtime - first_rise) * 1000.0 + 0.5);
    window_ps = 3 * period_ps - 20000;
    if (window_ps <= 1) begin
      $display("apb_resets: clk period %0d ps, no phase lets the capture follow the next pclk edge", period_ps);
    end

    apb_write_ok(12'h008, 32'h0);
    source = 3;
    wait_cycles(400);

    for (int step = 0; step < $size(offsets); step++) begin
      int low;
      int phase;
      low = 2 + step % 3;
      turn_what = $sformatf("BASE_FREQ2 write cut by presetn %0.1f ns after its setup phase", offsets[step]);

      // quarter turns on every branch, DC removal, adaptation and fades off
      apb_write_ok(12'h008, 32'h0);
      apb_read(12'h04C, trk);
      for (int b = 0; b < 4; b++) begin
        apb_read(12'h10C + 12'h080 * b, est[b]);
        apb_write_ok(12'h030 + 4 * b, quarter_base(old_turns[b], est[b], trk));
      end
      for (int b = 0; b < 4; b++) begin
        apb_expect(12'h110 + 12'h080 * b, 32'($signed(24'(old_turns[b] << 22))), {turn_what, ": FREQ before the write"});
      end
      turn_taken = 1'b0;
      turn_pairs = 0;
      turn_pairs_in_reset = 0;
      for (int b = 0; b < 4; b++) begin
        turn_seen[b] = 1'b0;
        turn_failed[b] = 1'b0;
      end
      turn_check = 1'b1;

      for (int count = 0; window_ps > 1 && count < 2 * period_ps / window_ps + 4; count++) begin
        @(negedge pclk);
        phase = ($rtoi(($realtime - clk_rise) * 1000.0 + 0.5) + 30000) % period_ps;
        if (phase > 0 && phase < window_ps) break;
      end
      if (window_ps <= 1) @(negedge pclk);

      fork
        apb_transfer(1'b1, 12'h038, quarter_base(turn_new, est[turn_branch], trk), data, error, 1'b1);
        begin
          #(offsets[step]);
          presetn = 1'b0;
          presetn_fall = $realtime;
          repeat (low) @(negedge pclk);
          presetn = 1'b1;
          // The reload's request rises at the third pclk edge after the
          // release at the earliest, and its capture reaches an output 15 clk
          // cycles after that edge at the earliest.
          repeat (3) @(posedge pclk);
          wait_cycles(10);
          turn_check = 1'b0;
        end
      join
      if (!apb_abandoned) fail({turn_what, ": the write was not abandoned"});
      if (turn_pairs_in_reset == 0) fail({turn_what, ": no output checked while presetn was low"});
      if (turn_taken) begin
        taken++;
      end else begin
        kept++;
      end
      $display("apb_resets: %s, low %0d bus cycles: branch 2 %s, %0d output pairs checked, %0d of them in reset",
               turn_what, low, turn_taken ? "took the write" : "kept its value", turn_pairs, turn_pairs_in_reset);

      // the reload after the release brings the defaults
      apb_expect(12'h038, 32'h0, {turn_what, ": BASE_FREQ2 after the release"});
      for (int b = 0; b < 4; b++) begin
        apb_expect(12'h110 + 12'h080 * b, 32'($signed(24'(est[b] + trk))), {turn_what, ": FREQ after the release"});
      end
    end
    source = 0;
    wait_cycles(20);
    $display("apb_resets: %0d writes cut by presetn, branch 2 took %0d and kept its value in %0d", taken + kept, taken,
             kept);
    if (window_ps > 1 && (taken == 0 || kept == 0)) fail("writes cut by presetn show one outcome only");
  endtask

  `include "iqc_sizes.svh"

  // ------------------------------------------------------------------
  // Changes in traffic of freq_loop. Its windows run from sample 2112 s +
  // 1900 to 2112 s + 2155 of every branch, and the first eligible one is
  // that of symbol 1. The samples in the symbol memory are numbered as the
  // generator numbers them.
  localparam int LOOP_PERIOD = 2112;
  localparam int LOOP_WINDOW = 1900;
  localparam logic [31:0] LOOP_DEFAULT = 32'h2308_0C0A;

  // CORR_EN cleared at position 128 of the first eligible window and set
  // again after its end. The window is incomplete, so there is no search
  // and first-window mode stays.
  task automatic corr_en_in_window(int symbol);
    int first;
    logic [31:0] data;
    first = symbol * LOOP_PERIOD + LOOP_WINDOW;
    gen_wait(0, first + 128);
    apb_write_ok(12'h008, 32'h7B);
    if (gen_count[0] >= first + 255) fail("CORR_EN cleared after the end of the window");
    gen_wait(0, first + 256 + 400);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (!data[3]) begin
        fail($sformatf("CORR_EN cleared inside the window: branch %0d status %08h, expected first-window mode", b,
                       data));
      end
      apb_expect(12'h11C + 12'h080 * b, 32'h0, $sformatf("CORR_EN cleared inside the window: PEAK of branch %0d", b));
    end
    apb_write_ok(12'h008, 32'h7F);
  endtask

  // FREQ_SHIFT changed after the search of a window and long before its
  // 1,023rd sample. The update must take the new value.
  task automatic freq_shift_in_wait(int symbol, int shift);
    int last;
    int est_old [4];
    int expected [4];
    int theta;
    logic [31:0] data;
    last = symbol * LOOP_PERIOD + LOOP_WINDOW + 255;
    for (int b = 0; b < 4; b++) gen_wait(b, last + 1 + 600);
    sizes_n = 2048;
    for (int b = 0; b < 4; b++) begin
      int unchanged;
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[3] || data[1:0] != 2'b00) begin
        fail($sformatf("FREQ_SHIFT in a wait: branch %0d status %08h, expected complete windows and no hold", b,
                       data));
      end
      apb_read(12'h11C + 12'h080 * b, data);
      theta = $signed(data[31:16]);
      apb_read(12'h10C + 12'h080 * b, data);
      est_old[b] = $signed(data[23:0]);
      sizes_freq_shift = shift;
      expected[b] = sizes_next_est(est_old[b], theta);
      sizes_freq_shift = LOOP_DEFAULT[30:28];
      unchanged = sizes_next_est(est_old[b], theta);
      if (unchanged == expected[b]) begin
        fail($sformatf("FREQ_SHIFT in a wait: branch %0d gives %0d with either shift", b, unchanged));
      end
    end
    apb_write_ok(12'h020, 32'(LOOP_DEFAULT & ~(32'h7 << 28) | shift << 28));
    for (int b = 0; b < 4; b++) begin
      if (gen_count[b] > last + 1000) fail($sformatf("FREQ_SHIFT written after sample %0d of branch %0d", gen_count[b], b));
    end
    for (int b = 0; b < 4; b++) gen_wait(b, last + 1 + 1024 + 4);
    wait_cycles(20);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h10C + 12'h080 * b, data);
      if ($signed(data[23:0]) != expected[b]) begin
        fail($sformatf("FREQ_SHIFT %0d to %0d after the search: branch %0d EST %0d after the 1,024th sample, %s %0d, %s %0d",
                       LOOP_DEFAULT[30:28], shift, b, $signed(data[23:0]), "before", est_old[b],
                       "expected with the new shift", expected[b]));
      end
    end
    apb_write_ok(12'h020, LOOP_DEFAULT);
  endtask

  // WIN_SCALE changed in a pause at window position p. Branch 0 sends its
  // sample at p before the change, and branches 1 to 3 theirs after it, so
  // their requests carry the window position of the one before. Each word
  // must be scaled with the WIN_SCALE of its sample's slot cycle.
  task automatic win_scale_in_pause(int symbol, int position, int scale);
    int index;
    logic [47:0] old_words [4];
    logic [63:0] word;
    logic [31:0] data;
    bit average [4];
    index = symbol * LOOP_PERIOD + LOOP_WINDOW + position;
    for (int b = 0; b < 4; b++) gen_stop[b] = index;
    for (int b = 0; b < 4; b++) gen_wait(b, index);
    wait_cycles(20);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      average[b] = !data[3];
      sram_read(b, position, word);
      old_words[b] = word[47:0];
    end
    gen_stop[0] = index + 1;
    gen_wait(0, index + 1);
    wait_cycles(20);
    apb_write_ok(12'h020, 32'(LOOP_DEFAULT & ~(32'h1F << 16) | scale << 16));
    for (int b = 1; b < 4; b++) gen_stop[b] = index + 1;
    for (int b = 1; b < 4; b++) gen_wait(b, index + 1);
    wait_cycles(20);

    sizes_n = 2048;
    sizes_g = 64;
    sizes_win_leak = LOOP_DEFAULT[26:24];
    for (int b = 0; b < 4; b++) begin
      logic [47:0] expected;
      sizes_win_scale = b == 0 ? LOOP_DEFAULT[20:16] : scale;
      expected = sizes_expected_word(b, index, old_words[b], average[b]);
      sram_read(b, position, word);
      if (word[47:0] !== expected) begin
        fail($sformatf("WIN_SCALE from %0d to %0d in a pause: branch %0d word %0d is %012h, expected %012h with WIN_SCALE %0d",
                       LOOP_DEFAULT[20:16], scale, b, position, word[47:0], expected, sizes_win_scale));
      end
    end
    for (int b = 0; b < 4; b++) gen_stop[b] = -1;
  endtask

  // ------------------------------------------------------------------
  // WIN_SCALE changed between two windows (guard_change)
  // With GUARD 1 the clear is the sample just before window position 0.
  // Four branches run in step from a timing change, and WIN_SCALE goes
  // from 8 to 6 after the search of the first eligible window (symbol 1).
  // Words 0 and 1 of the next window must average values scaled with the
  // new WIN_SCALE.
  task automatic win_scale_between_windows();
    int period;
    int first;
    int base [4];
    logic [47:0] old_words [4][2];
    logic [63:0] word;
    logic [31:0] data;
    source = 0;
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    core_reset_pulse(4);
    apb_write_ok(12'h008, 32'h7F);
    apb_write_ok(12'h010, 32'd1);
    apb_write_ok(12'h014, LOOP_WINDOW);
    apb_write_ok(12'h020, LOOP_DEFAULT);
    memory_g = 1;
    gen_g = 1;
    period = 2048 + 1;
    for (int b = 0; b < 4; b++) begin
      gen_setup(b, 800.0, 0.1 * (b + 1), 0.0, 0.0, 0.0, 5.0);
      base[b] = memory_count[b];
    end
    gen_start(4'hF);

    first = 2 * period + LOOP_WINDOW;
    for (int b = 0; b < 4; b++) gen_wait(b, period + LOOP_WINDOW + 256 + 400);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[3]) fail($sformatf("GUARD 1: branch %0d status %08h, expected a complete window", b, data));
      for (int position = 0; position < 2; position++) begin
        sram_read(b, position, word);
        old_words[b][position] = word[47:0];
      end
    end
    apb_write_ok(12'h020, 32'(LOOP_DEFAULT & ~(32'h1F << 16) | 6 << 16));
    if (gen_count[0] > first - 100) fail($sformatf("WIN_SCALE written at sample %0d, too close to the window", gen_count[0]));
    for (int b = 0; b < 4; b++) gen_wait(b, first + 2);
    wait_cycles(20);

    sizes_n = 2048;
    sizes_g = 1;
    sizes_win_scale = 6;
    sizes_win_leak = LOOP_DEFAULT[26:24];
    for (int b = 0; b < 4; b++) begin
      for (int position = 0; position < 2; position++) begin
        logic [47:0] expected;
        expected = sizes_expected_word(b, base[b] + first + position, old_words[b][position], 1'b1);
        sram_read(b, position, word);
        if (word[47:0] !== expected) begin
          fail($sformatf("WIN_SCALE from 8 to 6 between windows, GUARD 1: branch %0d word %0d is %012h, %s %012h, before %012h",
                         b, position, word[47:0], "expected", expected, old_words[b][position]));
        end
      end
    end
    for (int b = 0; b < 4; b++) gen_on[b] = 1'b0;
    source = 0;
  endtask

  // ------------------------------------------------------------------
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int b = 0; b < 4; b++) begin
      gen_on[b] = 1'b0;
      gen_stop[b] = -1;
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
      "adapt_default": run_adapt_default();
      "largest": run_largest();
      "broadcast": run_broadcast();
      "taps": run_taps();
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
