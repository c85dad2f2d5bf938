// Lockstep of two releases of the block on the same random inputs
//
// Both designs get the same clocks, resets and inputs. Every output port of
// the two is compared 10 ps before each rising edge of clk and of pclk, and
// the run stops at the first difference. The base release is compiled from
// a copy whose modules carry the prefix base_.
module lockstep;

  timeunit 1ns;
  timeprecision 1ps;

  // Run settings
  int seed = 1;
  int cycles = 50000;

  // Clocks: 6.667 ns and 20 ns, unrelated
  localparam real CLK_HIGH = 3.333;
  localparam real CLK_LOW = 3.334;
  localparam real PCLK_HALF = 10.0;
  localparam real SAMPLE_LEAD = 0.010;
  localparam real EDGE_MARGIN = 0.3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic [3:0]  dec_valid = '0;
  logic [47:0] dec_i = '0;
  logic [47:0] dec_q = '0;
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

  typedef struct packed {
    logic [3:0]  fft_valid;
    logic [55:0] fft_i;
    logic [55:0] fft_q;
    logic        sym_req_valid;
    logic [1:0]  sym_req_branch;
    logic [23:0] sym_req_data;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t base;
  outputs_t current;

  // Designs
  base_iqc u_base (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .fft_valid      (base.fft_valid),
    .fft_i          (base.fft_i),
    .fft_q          (base.fft_q),
    .sym_req_valid  (base.sym_req_valid),
    .sym_req_branch (base.sym_req_branch),
    .sym_req_data   (base.sym_req_data),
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
    .apb_rdata      (base.apb_rdata),
    .apb_ready      (base.apb_ready),
    .apb_slverr     (base.apb_slverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (base.scan_out)
  );

  iqc u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .fft_valid      (current.fft_valid),
    .fft_i          (current.fft_i),
    .fft_q          (current.fft_q),
    .sym_req_valid  (current.sym_req_valid),
    .sym_req_branch (current.sym_req_branch),
    .sym_req_data   (current.sym_req_data),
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
    .apb_rdata      (current.apb_rdata),
    .apb_ready      (current.apb_ready),
    .apb_slverr     (current.apb_slverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (current.scan_out)
  );

  // Random streams
  // Each process draws from its own stream, so the inputs of a seed do not
  // depend on the order in which the simulator runs processes of one time step.
  localparam int STREAM_RESET = 0;
  localparam int STREAM_SAMPLE = 1;
  localparam int STREAM_ANSWER = 2;
  localparam int STREAM_TRACKER = 3;
  localparam int STREAM_APB = 4;
  localparam int STREAM_SCAN = 5;
  localparam int STREAMS = 6;

  longint unsigned stream_state [STREAMS];

  function automatic longint unsigned split_mix(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned draw(int stream);
    longint unsigned x;
    x = stream_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    stream_state[stream] = x;
    return x;
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % longint'(limit));
  endfunction

  function automatic int between(int stream, int low, int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int per_mille);
    return below(stream, 1000) < per_mille;
  endfunction

  // Edge times of both clocks, to keep resets away from the edges
  real clk_last_edge = 0.0;
  real clk_next_edge = CLK_LOW;
  real pclk_last_edge = 0.0;
  real pclk_next_edge = 1.0e9;

  function automatic bit near_edge(real margin);
    real now;
    now = $realtime;
    return (now - clk_last_edge < margin) || (clk_next_edge - now < margin)
        || (now - pclk_last_edge < margin) || (pclk_next_edge - now < margin);
  endfunction

  task automatic away_from_edges(real margin);
    while (near_edge(margin)) begin
      #0.1;
    end
  endtask

  // Comparison and toggle count
  localparam int PORTS = 10;
  string port_name [PORTS] = '{"fft_valid", "fft_i", "fft_q", "sym_req_valid", "sym_req_branch",
                               "sym_req_data", "apb_rdata", "apb_ready", "apb_slverr", "scan_out"};
  longint toggles [PORTS];
  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint comparisons = 0;
  outputs_t previous;
  bit started = 1'b0;
  bit apb_trace = 1'b0;
  string bus_activity = "no APB access yet";

  function automatic logic [63:0] port_value(outputs_t value, int port);
    case (port)
      0: return 64'(value.fft_valid);
      1: return 64'(value.fft_i);
      2: return 64'(value.fft_q);
      3: return 64'(value.sym_req_valid);
      4: return 64'(value.sym_req_branch);
      5: return 64'(value.sym_req_data);
      6: return 64'(value.apb_rdata);
      7: return 64'(value.apb_ready);
      8: return 64'(value.apb_slverr);
      default: return 64'(value.scan_out);
    endcase
  endfunction

  function automatic void compare(string clock_name);
    comparisons++;
    for (int port = 0; port < PORTS; port++) begin
      logic [63:0] base_value;
      logic [63:0] current_value;
      base_value = port_value(base, port);
      current_value = port_value(current, port);
      if (base_value !== current_value) begin
        $display("LOCKSTEP FAIL seed %0d: %s differs before %s edge (clk edge %0d, pclk edge %0d, %.3f ns): base %h, current %h",
                 seed, port_name[port], clock_name, clk_edges, pclk_edges, $realtime, base_value, current_value);
        $display("LOCKSTEP seed %0d: last APB access %s", seed, bus_activity);
        $fatal(1, "lockstep: first difference at %s", port_name[port]);
      end
      if (started) begin
        toggles[port] += $countones(base_value ^ port_value(previous, port));
      end
    end
    previous = base;
    started = 1'b1;
  endfunction

  // Run statistics
  int core_resets = 0;
  int apb_resets = 0;
  int test_mode_pulses = 0;
  int samples = 0;
  int answers = 0;
  int tracker_words = 0;
  int apb_transfers = 0;
  int apb_errors = 0;
  int apb_abandoned = 0;
  int config_writes = 0;

  // States seen in the read data of the base design
  localparam int STATES = 9;
  string state_name [STATES] = '{"held", "fade", "armed", "window done", "overrun", "missing answer",
                                 "peak", "tap", "SRAM word"};
  int state_seen [STATES];

  function automatic void note_read(logic [11:0] address, logic [31:0] data);
    logic [6:0] offset;
    offset = address[6:0];
    if (address == 12'h044 || address == 12'h048) begin
      if (data != 0) state_seen[8]++;
    end else if (address >= 12'h100 && address[1:0] == 2'b00) begin
      if (offset == 7'h00) begin
        if (data[0]) state_seen[0]++;
        if (data[1]) state_seen[1]++;
        if (data[2]) state_seen[2]++;
        if (!data[3]) state_seen[3]++;
        if (data[4]) state_seen[4]++;
      end
      if (offset == 7'h08 && data != 0) state_seen[5]++;
      if (offset == 7'h1C && data != 0) state_seen[6]++;
      if (offset >= 7'h20 && offset < 7'h38 && data != 0) state_seen[7]++;
    end
  endfunction

  function automatic void summary();
    longint total;
    string counts;
    total = 0;
    counts = "";
    for (int port = 0; port < PORTS; port++) begin
      total += toggles[port];
      counts = {counts, $sformatf(" %s %0d", port_name[port], toggles[port])};
    end
    $display("LOCKSTEP seed %0d: %0d clk and %0d pclk cycles, %0d comparisons, %0d output toggles:%s",
             seed, clk_edges, pclk_edges, comparisons, total, counts);
    $display("LOCKSTEP seed %0d: %0d core resets, %0d APB resets, %0d test-mode pulses, %0d samples, %0d answers, %0d tracker words",
             seed, core_resets, apb_resets, test_mode_pulses, samples, answers, tracker_words);
    $display("LOCKSTEP seed %0d: %0d APB transfers, %0d with apb_slverr, %0d abandoned, %0d configuration writes ended OKAY",
             seed, apb_transfers, apb_errors, apb_abandoned, config_writes);
    counts = "";
    for (int state = 0; state < STATES; state++) begin
      counts = {counts, $sformatf("%s %s %0d", state == 0 ? "" : ",", state_name[state], state_seen[state])};
    end
    $display("LOCKSTEP seed %0d: reads showing%s", seed, counts);
    // A run in which the outputs stand still proves nothing
    if (toggles[0] == 0 || toggles[6] == 0 || toggles[3] == 0) begin
      $display("LOCKSTEP FAIL seed %0d: fft_valid, sym_req_valid or apb_rdata never toggled", seed);
      $fatal(1, "lockstep: outputs never toggled");
    end
    $display("LOCKSTEP PASS");
  endfunction

  // Core clock, compared just before each rising edge
  initial begin : core_clock
    forever begin
      clk_last_edge = $realtime;
      clk_next_edge = $realtime + CLK_LOW;
      #(CLK_LOW - SAMPLE_LEAD);
      compare("clk");
      if (clk_edges == longint'(cycles)) begin
        summary();
        $finish;
      end
      #(SAMPLE_LEAD);
      clk = 1'b1;
      clk_edges++;
      clk_last_edge = $realtime;
      clk_next_edge = $realtime + CLK_HIGH;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  // APB clock with a phase of its own in each seed
  real pclk_phase;

  initial begin : bus_clock
    pclk_phase = 1.0 + 0.001 * real'(split_mix(longint'(seed) + 1000) % 18000);
    pclk_last_edge = 0.0;
    pclk_next_edge = pclk_phase;
    #(pclk_phase - SAMPLE_LEAD);
    forever begin
      compare("pclk");
      #(SAMPLE_LEAD);
      pclk = 1'b1;
      pclk_edges++;
      pclk_last_edge = $realtime;
      pclk_next_edge = $realtime + PCLK_HALF;
      #(PCLK_HALF);
      pclk = 1'b0;
      pclk_last_edge = $realtime;
      pclk_next_edge = $realtime + PCLK_HALF;
      #(PCLK_HALF - SAMPLE_LEAD);
    end
  end

  initial begin : settings
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    apb_trace = $test$plusargs("apb_trace");
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_state[stream] = split_mix(split_mix(longint'(seed)) + longint'(stream));
    end
    $display("LOCKSTEP seed %0d: %0d clk cycles", seed, cycles);
  end

  // Resets
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // A pulse with test_mode high reaches every register straight from the
  // pin, so it must fall between two edges of both clocks.
  task automatic test_mode_pulse(bit core, bit bus);
    real width;
    width = 0.2 + 0.1 * real'(below(STREAM_RESET, 10));
    forever begin
      #0.1;
      if (!near_edge(EDGE_MARGIN) && clk_next_edge - $realtime > width + 0.8 && pclk_next_edge - $realtime > width + 0.8) begin
        break;
      end
    end
    test_mode = 1'b1;
    #0.2;
    if (core) rst_n = 1'b0;
    if (bus) presetn = 1'b0;
    #(width);
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.2;
    test_mode = 1'b0;
    test_mode_pulses++;
    if (core) core_resets++;
    if (bus) apb_resets++;
  endtask

  task automatic core_reset(int length);
    away_from_edges(EDGE_MARGIN);
    rst_n = 1'b0;
    core_resets++;
    if (length == 0) begin
      #(0.5 + 0.1 * real'(below(STREAM_RESET, 20)));
    end else begin
      wait_clk(length);
      #(0.5 + 0.1 * real'(below(STREAM_RESET, 60)));
    end
    away_from_edges(EDGE_MARGIN);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset(int length);
    away_from_edges(EDGE_MARGIN);
    presetn = 1'b0;
    apb_resets++;
    if (length == 0) begin
      #(0.5 + 0.1 * real'(below(STREAM_RESET, 20)));
    end else begin
      repeat (length) @(posedge pclk);
      #(0.5 + 0.1 * real'(below(STREAM_RESET, 180)));
    end
    away_from_edges(EDGE_MARGIN);
    presetn = 1'b1;
  endtask

  // Both resets fall at 1 ns with test_mode high, so that the synchronizers'
  // outputs fall too. A two-state simulator starts the synchronizers at 0,
  // and runs the reset branch of an asynchronous reset only on a falling
  // edge or a clock edge, which a register behind a closed clock gate never
  // sees.
  initial begin : resets
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.5;
    test_mode = 1'b0;
    #(20.0 + 0.1 * real'(below(STREAM_RESET, 2000)));
    if (chance(STREAM_RESET, 500)) begin
      away_from_edges(EDGE_MARGIN);
      rst_n = 1'b1;
      #(0.1 * real'(below(STREAM_RESET, 400)));
      away_from_edges(EDGE_MARGIN);
      presetn = 1'b1;
    end else begin
      away_from_edges(EDGE_MARGIN);
      presetn = 1'b1;
      #(0.1 * real'(below(STREAM_RESET, 400)));
      away_from_edges(EDGE_MARGIN);
      rst_n = 1'b1;
    end
    core_resets++;
    apb_resets++;

    forever begin
      int kind;
      // Mostly long quiet stretches, so that windows and searches complete,
      // now and then resets in quick succession
      if (chance(STREAM_RESET, 150)) begin
        wait_clk(between(STREAM_RESET, 2, 400));
      end else begin
        wait_clk(between(STREAM_RESET, 20000, 120000));
      end
      #(0.1 * real'(below(STREAM_RESET, 66)));
      kind = below(STREAM_RESET, 10);
      case (kind)
        0, 1: core_reset(between(STREAM_RESET, 1, 300));
        2: core_reset(between(STREAM_RESET, 0, 3));
        3: bus_reset(between(STREAM_RESET, 1, 100));
        4: bus_reset(between(STREAM_RESET, 0, 2));
        5: begin
          fork
            core_reset(between(STREAM_RESET, 1, 200));
            begin
              #(0.1 * real'(below(STREAM_RESET, 1000)));
              bus_reset(between(STREAM_RESET, 1, 60));
            end
          join
        end
        6, 7: test_mode_pulse(1'b1, 1'b0);
        8: test_mode_pulse(1'b0, 1'b1);
        default: test_mode_pulse(1'b1, 1'b1);
      endcase
    end
  end

  // Branch samples
  // Each branch runs in a mode for a random stretch: at its slot rate,
  // sparse, in runs faster than the slot rate (overruns), or silent.
  int sample_mode [4];
  int sample_left [4];
  int sample_phase [4];
  int sample_shift [4];
  longint tick = 0;

  always @(negedge clk) begin : branch_samples
    tick++;
    for (int b = 0; b < 4; b++) begin
      bit present;
      if (sample_left[b] == 0) begin
        sample_left[b] = between(STREAM_SAMPLE, 200, 20000);
        sample_mode[b] = below(STREAM_SAMPLE, 8);
        sample_phase[b] = below(STREAM_SAMPLE, 4);
        sample_shift[b] = chance(STREAM_SAMPLE, 700) ? below(STREAM_SAMPLE, 3) : below(STREAM_SAMPLE, 12);
      end
      sample_left[b]--;
      case (sample_mode[b])
        0, 1, 2, 3: present = ((tick + longint'(sample_phase[b])) % 4 == 0) && !chance(STREAM_SAMPLE, 20);
        4: present = chance(STREAM_SAMPLE, 150);
        5: present = chance(STREAM_SAMPLE, 400);
        6: present = chance(STREAM_SAMPLE, 30);
        default: present = ((tick + longint'(sample_phase[b])) % 4 == 0) || chance(STREAM_SAMPLE, 100);
      endcase
      dec_valid[b] = present;
      if (present || chance(STREAM_SAMPLE, 100)) begin
        dec_i[12*b +: 12] = 12'($signed(12'(draw(STREAM_SAMPLE))) >>> sample_shift[b]);
        dec_q[12*b +: 12] = 12'($signed(12'(draw(STREAM_SAMPLE))) >>> sample_shift[b]);
      end
      if (present) samples++;
    end
  end

  // Symbol memory
  // Answers come four cycles after each request, as a rule. In some
  // stretches answers go missing, unasked ones come, or the answers are
  // random. An echo of the request makes the correlator find its own sample.
  bit requested [8];
  logic [23:0] requested_data [8];
  int answer_mode = 0;
  int answer_left = 0;
  int answer_tick = 0;

  always @(negedge clk) begin : symbol_memory
    int slot;
    bit give;
    answer_tick++;
    slot = answer_tick % 8;
    if (answer_left == 0) begin
      answer_mode = below(STREAM_ANSWER, 8);
      answer_left = answer_mode < 4 ? between(STREAM_ANSWER, 5000, 60000) : between(STREAM_ANSWER, 300, 5000);
    end
    answer_left--;
    case (answer_mode)
      0, 1, 2, 3: give = requested[slot];
      4: give = requested[slot] && !chance(STREAM_ANSWER, 100);
      5: give = requested[slot] || chance(STREAM_ANSWER, 20);
      6: give = chance(STREAM_ANSWER, 250);
      default: give = requested[slot] ? !chance(STREAM_ANSWER, 10) : chance(STREAM_ANSWER, 5);
    endcase
    sym_valid = give;
    if (give) begin
      logic [23:0] other;
      other = 24'(draw(STREAM_ANSWER));
      if (answer_mode < 3 && requested[slot]) begin
        sym_data = {other, other, requested_data[slot] ^ 24'(draw(STREAM_ANSWER) & 64'h0000_3003)};
      end else begin
        sym_data = {24'(draw(STREAM_ANSWER)), 48'(draw(STREAM_ANSWER))};
      end
      answers++;
    end else if (chance(STREAM_ANSWER, 100)) begin
      sym_data = {24'(draw(STREAM_ANSWER)), 48'(draw(STREAM_ANSWER))};
    end
    requested[(slot + 4) % 8] = base.sym_req_valid === 1'b1;
    requested_data[(slot + 4) % 8] = base.sym_req_data;
  end

  // Tracker
  int tracker_rate = 0;
  int tracker_left = 0;
  int tracker_shift = 0;

  always @(negedge clk) begin : tracker
    if (tracker_left == 0) begin
      tracker_left = between(STREAM_TRACKER, 200, 20000);
      tracker_rate = below(STREAM_TRACKER, 4) == 0 ? 0 : 1 << below(STREAM_TRACKER, 9);
      tracker_shift = below(STREAM_TRACKER, 16);
    end
    tracker_left--;
    trk_valid = tracker_rate != 0 && chance(STREAM_TRACKER, tracker_rate);
    if (trk_valid || chance(STREAM_TRACKER, 50)) begin
      trk_good = !chance(STREAM_TRACKER, 150);
      trk_offset = 20'($signed(20'(draw(STREAM_TRACKER))) >>> tracker_shift);
    end
    if (trk_valid) tracker_words++;
  end

  // Scan inputs move, scan_en stays low
  always @(negedge clk) begin : scan_inputs
    scan_in = 8'(draw(STREAM_SCAN));
  end

  // APB master
  // Sessions alternate between configuration bursts and stretches of reads
  // of status, registers and SRAM words, with unmapped, read-only and
  // misaligned addresses now and then.
  task automatic bus_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (chance(STREAM_APB, 200)) begin
      apb_write = draw(STREAM_APB) % 2 == 1;
      apb_addr = 12'(draw(STREAM_APB));
      apb_wdata = 32'(draw(STREAM_APB));
    end
  endtask

  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waits;
    while (presetn !== 1'b1) begin
      @(negedge pclk);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    bus_activity = $sformatf("%s of %03h (data %08h) from pclk edge %0d", write ? "write" : "read", address, data, pclk_edges);
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (base.apb_ready !== 1'b1) begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        apb_abandoned++;
        bus_idle();
        return;
      end
      waits++;
      if (waits > 5000) begin
        $display("LOCKSTEP FAIL seed %0d: APB access to %03h never ends (pclk edge %0d)", seed, address, pclk_edges);
        $fatal(1, "lockstep: APB access never ends");
      end
    end
    apb_transfers++;
    if (apb_trace) begin
      $display("APB %s: ready at pclk edge %0d, slverr %b, rdata %08h", bus_activity, pclk_edges + 1,
               base.apb_slverr, base.apb_rdata);
    end
    if (base.apb_slverr === 1'b1) begin
      apb_errors++;
    end else if (!write) begin
      note_read(address, base.apb_rdata);
    end else if (write && address >= 12'h008 && address < 12'h040) begin
      config_writes++;
    end
    @(negedge pclk);
    bus_idle();
  endtask

  function automatic logic [31:0] small_signed(int bits);
    logic [31:0] value;
    value = 32'(draw(STREAM_APB));
    return 32'($signed(value) >>> (32 - bits));
  endfunction

  // A value for a configuration register, mostly in range
  function automatic logic [31:0] config_value(logic [11:0] address);
    if (chance(STREAM_APB, 50)) begin
      return 32'(draw(STREAM_APB));
    end
    case (address)
      12'h008: return chance(STREAM_APB, 600) ? 32'h7F & ~(32'(draw(STREAM_APB)) & 32'(draw(STREAM_APB)) & 32'h7D)
                                              : 32'(below(STREAM_APB, 128));
      12'h00C: return chance(STREAM_APB, 700) ? 32'd11 : 32'(between(STREAM_APB, 10, 17));
      12'h010: return chance(STREAM_APB, 800) ? 32'(between(STREAM_APB, 1, 600)) : 32'(below(STREAM_APB, 32768));
      12'h014: return chance(STREAM_APB, 500) ? 32'(below(STREAM_APB, 64)) : 32'(below(STREAM_APB, 1 << 17));
      12'h018: return chance(STREAM_APB, 600) ? 32'd0 : 32'(below(STREAM_APB, 256));
      12'h01C: return chance(STREAM_APB, 500) ? 32'(below(STREAM_APB, 256)) : 32'(below(STREAM_APB, 1 << 17));
      12'h020: return {1'b0, 3'(below(STREAM_APB, 8)), 1'b0, 3'(below(STREAM_APB, 8)), 3'b0,
                       5'(below(STREAM_APB, 32)), 3'b0, 5'(between(STREAM_APB, 4, 20)), 4'b0,
                       4'(between(STREAM_APB, 2, 15))};
      12'h024: return {11'b0, 5'(between(STREAM_APB, 0, 31)), 4'b0, 4'(between(STREAM_APB, 0, 12)),
                       4'(below(STREAM_APB, 16))};
      12'h028: return {16'(below(STREAM_APB, 1 << between(STREAM_APB, 1, 16))),
                       16'(below(STREAM_APB, 1 << between(STREAM_APB, 1, 12)))};
      default: return small_signed(between(STREAM_APB, 4, 24));
    endcase
  endfunction

  // A readable address: registers of the map, mostly the real ones
  function automatic logic [11:0] read_address();
    int pick;
    pick = below(STREAM_APB, 100);
    if (pick < 15) return 12'(4 * below(STREAM_APB, 20));
    if (pick < 30) return 12'h044 + 12'(4 * below(STREAM_APB, 4));
    if (pick < 90) return 12'h100 + 12'h080 * 12'(below(STREAM_APB, 4)) + 12'(4 * below(STREAM_APB, 20));
    if (pick < 95) return 12'(draw(STREAM_APB)) & 12'hFFC;
    return 12'(draw(STREAM_APB));
  endfunction

  // Timing settings that let windows complete within a run: N = 2048 or
  // 4096, and G + 256 + 1024 <= N + G as the specification asks
  task automatic timing_profile();
    int nlog2;
    int guard;
    int length;
    nlog2 = chance(STREAM_APB, 800) ? 11 : 12;
    guard = chance(STREAM_APB, 700) ? between(STREAM_APB, 16, 512) : between(STREAM_APB, 1, (1 << nlog2) - 1280);
    length = (1 << nlog2) + guard;
    bus_transfer(1'b1, 12'h00C, 32'(nlog2));
    bus_transfer(1'b1, 12'h010, 32'(guard));
    bus_transfer(1'b1, 12'h014, chance(STREAM_APB, 500) ? 32'(below(STREAM_APB, 64)) : 32'(below(STREAM_APB, length)));
    if (chance(STREAM_APB, 750)) begin
      bus_transfer(1'b1, 12'h018, 32'd0);
    end else begin
      bus_transfer(1'b1, 12'h018, 32'(between(STREAM_APB, 1, 6)));
      bus_transfer(1'b1, 12'h01C, 32'(below(STREAM_APB, 400)));
    end
  endtask

  localparam logic [11:0] CONFIG_ADDRESSES [10] = '{12'h008, 12'h008, 12'h020, 12'h024, 12'h028,
                                                    12'h030, 12'h034, 12'h038, 12'h03C, 12'h040};

  initial begin : bus_master
    @(negedge pclk);
    forever begin
      if (chance(STREAM_APB, 400)) begin
        timing_profile();
      end

      // configuration burst
      repeat (between(STREAM_APB, 1, 8)) begin
        logic [11:0] address;
        address = CONFIG_ADDRESSES[below(STREAM_APB, 10)];
        if (address == 12'h040) begin
          bus_transfer(1'b1, address, chance(STREAM_APB, 900) ? 32'(below(STREAM_APB, 6 << 8))
                                                              : 32'(draw(STREAM_APB)));
        end else begin
          bus_transfer(1'b1, address, config_value(address));
        end
        if (chance(STREAM_APB, 500)) repeat (below(STREAM_APB, 8)) @(negedge pclk);
      end

      // a timing field now and then, which restarts symbol timing
      if (chance(STREAM_APB, 100)) begin
        logic [11:0] address;
        address = 12'h00C + 12'(4 * below(STREAM_APB, 5));
        bus_transfer(1'b1, address, config_value(address));
      end

      // reads, with SRAM words selected in between and a few stray writes
      repeat (between(STREAM_APB, 50, 1500)) begin
        int pick;
        pick = below(STREAM_APB, 100);
        if (pick < 10) begin
          bus_transfer(1'b1, 12'h040, 32'(below(STREAM_APB, 6 << 8)));
        end else if (pick < 12) begin
          bus_transfer(1'b1, read_address(), 32'(draw(STREAM_APB)));
        end else if (pick < 14) begin
          bus_transfer(1'b0, 12'(draw(STREAM_APB)), 32'(draw(STREAM_APB)));
        end else begin
          bus_transfer(1'b0, read_address(), 32'(draw(STREAM_APB)));
        end
        if (chance(STREAM_APB, 300)) repeat (below(STREAM_APB, 30)) @(negedge pclk);
      end
      repeat (below(STREAM_APB, 500)) @(negedge pclk);
    end
  end

endmodule
