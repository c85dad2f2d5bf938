  // ------------------------------------------------------------------
  // runs at the largest sizes and at a broadcast mode

  localparam int SIZES_MAX_N = 65536;
  localparam int SIZES_SEARCH_SAMPLES = 300;
  localparam int SIZES_UPDATE_SAMPLES = 1024;
  localparam int SIZES_PEAK = 128;

  bit sizes_on = 1'b0;
  int sizes_first_cycle;
  int sizes_n;
  int sizes_g;
  int sizes_window;
  int sizes_frame_syms;
  int sizes_frame_gap;
  int sizes_win_scale = 8;
  int sizes_win_leak = 3;
  int sizes_freq_shift = 2;

  // signal of each branch
  real sizes_level [4];
  real sizes_spacing [4];
  real sizes_dc_i [4];
  real sizes_dc_q [4];
  real sizes_image [4];
  real sizes_noise [4];
  bit sizes_qpsk [4];
  int sizes_tolerance [4];
  real sizes_turn [4];
  int sizes_pos [4];
  int sizes_symbol [4];
  bit sizes_in_gap [4];
  int sizes_count [4];
  int sizes_starts [4];
  real sizes_symbol_i [4][SIZES_MAX_N];
  real sizes_symbol_q [4][SIZES_MAX_N];

  // what the block has shown so far
  logic [31:0] sizes_peak [4];
  int sizes_est [4];
  logic [47:0] sizes_words [4][3];
  bit sizes_averaging;
  longint sizes_sum_max;
  int sizes_word_max;
  int sizes_angle_error_max;
  int sizes_positions [4][$];
  int sizes_word_checks;

  function automatic longint sizes_rnd(longint value, int shift);
    if (shift == 0) return value;
    if (value >= 0) return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    return -((-value + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic longint sizes_sat(longint value, int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // One point, QPSK or 16-QAM-like. The choices are bits of one draw,
  // because Verilator 5.046 merges neighbouring statements whose conditions
  // are each ($urandom % 2) into one draw, which puts I and Q on a diagonal.
  function automatic void sizes_point(int b, output real value_i, output real value_q);
    logic [31:0] bits;
    bits = $urandom;
    value_i = bits[0] ? 1.0 : -1.0;
    value_q = bits[1] ? 1.0 : -1.0;
    if (bits[2] && !sizes_qpsk[b]) begin
      value_i = value_i * (bits[3] ? 1.36 : 0.45);
      value_q = value_q * (bits[4] ? 1.36 : 0.45);
    end
  endfunction

  function automatic void sizes_setup(int b, real level, real spacing, real dc_i, real dc_q, real image,
                                      real noise, bit qpsk = 1'b0);
    sizes_level[b] = level;
    sizes_spacing[b] = spacing;
    sizes_dc_i[b] = dc_i;
    sizes_dc_q[b] = dc_q;
    sizes_image[b] = image;
    sizes_noise[b] = noise;
    sizes_qpsk[b] = qpsk;
    // A single window can put its largest word several positions from the
    // boundary, since neighbouring positions differ by a few random terms.
    // With QPSK and no offset the sum lies on the I axis, and three of the
    // four products of two points keep its |I| + |Q| as the window moves.
    sizes_tolerance[b] = qpsk ? 10 : 8;
  endfunction

  function automatic void sizes_sample(int b, output logic [11:0] out_i, output logic [11:0] out_q);
    real value_i;
    real value_q;
    real rotated_i;
    real rotated_q;
    real angle;

    // gap samples have no cyclic prefix, as the P1 symbol
    if (sizes_in_gap[b]) begin
      sizes_point(b, value_i, value_q);
      sizes_pos[b]++;
      if (sizes_pos[b] == sizes_frame_gap) begin
        sizes_in_gap[b] = 1'b0;
        sizes_pos[b] = 0;
      end
    end else begin
      if (sizes_pos[b] == 0) begin
        sizes_starts[b]++;
        for (int k = 0; k < sizes_n; k++) begin
          sizes_point(b, value_i, value_q);
          sizes_symbol_i[b][k] = value_i;
          sizes_symbol_q[b][k] = value_q;
        end
      end
      if (sizes_pos[b] < sizes_g) begin
        value_i = sizes_symbol_i[b][sizes_n - sizes_g + sizes_pos[b]];
        value_q = sizes_symbol_q[b][sizes_n - sizes_g + sizes_pos[b]];
      end else begin
        value_i = sizes_symbol_i[b][sizes_pos[b] - sizes_g];
        value_q = sizes_symbol_q[b][sizes_pos[b] - sizes_g];
      end
      sizes_pos[b]++;
      if (sizes_pos[b] == sizes_n + sizes_g) begin
        sizes_pos[b] = 0;
        sizes_symbol[b]++;
        if (sizes_frame_syms != 0 && sizes_symbol[b] == sizes_frame_syms) begin
          sizes_symbol[b] = 0;
          sizes_in_gap[b] = sizes_frame_gap != 0;
        end
      end
    end

    // level, noise, carrier offset, image and DC
    value_i = value_i * sizes_level[b] + sizes_noise[b] * gauss();
    value_q = value_q * sizes_level[b] + sizes_noise[b] * gauss();
    angle = 2.0 * PI * sizes_turn[b];
    rotated_i = value_i * $cos(angle) - value_q * $sin(angle);
    rotated_q = value_i * $sin(angle) + value_q * $cos(angle);
    sizes_turn[b] = sizes_turn[b] + sizes_spacing[b] / real'(sizes_n);
    sizes_turn[b] = sizes_turn[b] - $floor(sizes_turn[b]);
    value_i = rotated_i + sizes_image[b] * rotated_i + sizes_dc_i[b];
    value_q = rotated_q - sizes_image[b] * rotated_q + sizes_dc_q[b];
    out_i = clip12(value_i);
    out_q = clip12(value_q);
    sizes_count[b]++;
  endfunction

  // The bench's generator keeps symbols of 2048 points, so these runs drive
  // the inputs themselves, one sample a branch every four cycles at the
  // arrival phases of that generator. The samples are driven just after the
  // cycle process, which clears dec_valid at the falling edge, and the slot
  // checker is told of each one as that process would.
  task automatic sizes_drive();
    forever begin
      @(negedge clk);
      #0.1;
      if (sizes_on && rst_n && cycle_now() >= sizes_first_cycle) begin
        for (int b = 0; b < 4; b++) begin
          if (cycle_now() % 4 == (3 + b) % 4) begin
            logic [11:0] value_i;
            logic [11:0] value_q;
            sizes_sample(b, value_i, value_q);
            dec_valid[b] = 1'b1;
            dec_i[12*b +: 12] = value_i;
            dec_q[12*b +: 12] = value_q;
            structure_present(cycle_now(), b);
          end
        end
      end
    end
  endtask

  task automatic sizes_start();
    for (int b = 0; b < 4; b++) begin
      sizes_pos[b] = 0;
      sizes_symbol[b] = 0;
      sizes_in_gap[b] = 1'b0;
      sizes_count[b] = 0;
      sizes_starts[b] = 0;
      sizes_turn[b] = 0.0;
      sizes_peak[b] = '0;
      sizes_est[b] = 0;
      power_sum[b] = 0.0;
      power_count[b] = 0;
    end
    sizes_averaging = 1'b0;
    sizes_sum_max = 0;
    sizes_word_max = 0;
    sizes_angle_error_max = 0;
    sizes_word_checks = 0;
    sizes_first_cycle = cycle_now() + 8 - (cycle_now() % 4);
    sizes_on = 1'b1;
    fork
      sizes_drive();
    join_none
  endtask

  task automatic sizes_wait(int count);
    while (sizes_count[0] < count) @(negedge clk);
  endtask

  // Window word of the sample with index last: the sum of t_add over the G
  // samples up to it, from the samples in the symbol memory
  function automatic logic [47:0] sizes_expected_word(int b, int last, logic [47:0] old, bit average);
    longint sum_i;
    longint sum_q;
    longint v_i;
    longint v_q;
    longint old_i;
    longint old_q;
    longint new_i;
    longint new_q;
    sum_i = 0;
    sum_q = 0;
    for (int m = last - sizes_g + 1; m <= last; m++) begin
      logic [23:0] x;
      logic [23:0] a;
      longint x_i;
      longint x_q;
      longint a_i;
      longint a_q;
      x = memory_read(b, m);
      a = memory_read(b, m - sizes_n);
      x_i = $signed(x[11:0]);
      x_q = $signed(x[23:12]);
      a_i = $signed(a[11:0]);
      a_q = $signed(a[23:12]);
      sum_i += sizes_rnd(x_i * a_i + x_q * a_q, 6);
      sum_q += sizes_rnd(x_q * a_i - x_i * a_q, 6);
    end
    if (sum_i > sizes_sum_max) sizes_sum_max = sum_i;
    if (-sum_i > sizes_sum_max) sizes_sum_max = -sum_i;
    if (sum_q > sizes_sum_max) sizes_sum_max = sum_q;
    if (-sum_q > sizes_sum_max) sizes_sum_max = -sum_q;
    v_i = sizes_sat(sizes_rnd(sum_i, sizes_win_scale), 24);
    v_q = sizes_sat(sizes_rnd(sum_q, sizes_win_scale), 24);
    if (!average) return {24'(v_q), 24'(v_i)};
    old_i = $signed(old[23:0]);
    old_q = $signed(old[47:24]);
    new_i = old_i + sizes_rnd(v_i - old_i, sizes_win_leak);
    new_q = old_q + sizes_rnd(v_q - old_q, sizes_win_leak);
    return {24'(new_q), 24'(new_i)};
  endfunction

  function automatic string sizes_list(int values [$]);
    string text;
    text = "";
    foreach (values[i]) text = $sformatf("%s %0d", text, values[i]);
    return text;
  endfunction

  function automatic int sizes_next_est(int est, int theta);
    int u;
    int difference;
    u = $clog2(sizes_n) - 8;
    difference = $signed(16'(theta - (est <<< u)));
    return int'(sizes_sat(longint'(est) + sizes_rnd(difference, u + sizes_freq_shift), 24));
  endfunction

  // The search over all 256 words: the largest |I| + |Q|, the lowest
  // position among equals, and the angle of its word by the vectoring CORDIC
  task automatic sizes_check_search(int b, logic [31:0] peak, string what);
    int angles [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint best;
    int position;
    longint x;
    longint y;
    int z;
    logic [63:0] word;
    best = -1;
    position = 0;
    for (int p = 0; p < 256; p++) begin
      longint size;
      sram_read(b, p, word);
      size = $signed(word[23:0]);
      if (size < 0) size = -size;
      if ($signed(word[47:24]) < 0) size = size - $signed(word[47:24]);
      else size = size + $signed(word[47:24]);
      if (size > best) begin
        best = size;
        position = p;
      end
    end
    sram_read(b, position, word);
    x = $signed(word[23:0]);
    y = $signed(word[47:24]);
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 1 << 15;
    end
    for (int i = 0; i < 14; i++) begin
      longint x_next;
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + angles[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - angles[i];
      end
      x = x_next;
    end
    if (peak[7:0] != 8'(position) || peak[31:16] != 16'(z)) begin
      fail($sformatf("%s: branch %0d PEAK %08h, the words give position %0d and angle %0d", what, b, peak,
                     position, $signed(16'(z))));
    end
  endtask

  // Words 0, 128 and 255 of a window whose position 0 is sample first. A
  // window cut by the gap writes the words before the first gap sample.
  task automatic sizes_check_words(int first, int written, string what);
    int positions [3] = '{0, SIZES_PEAK, 255};
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 3; k++) begin
        logic [63:0] data;
        logic [47:0] expected;
        if (positions[k] < written) begin
          expected = sizes_expected_word(b, first + positions[k], sizes_words[b][k], sizes_averaging);
        end else begin
          expected = sizes_words[b][k];
        end
        sram_read(b, positions[k], data);
        sizes_word_checks++;
        if ($signed(data[23:0]) > sizes_word_max) sizes_word_max = $signed(data[23:0]);
        if (-$signed(data[23:0]) > sizes_word_max) sizes_word_max = -$signed(data[23:0]);
        if ($signed(data[47:24]) > sizes_word_max) sizes_word_max = $signed(data[47:24]);
        if (-$signed(data[47:24]) > sizes_word_max) sizes_word_max = -$signed(data[47:24]);
        if (data[47:0] !== expected) begin
          fail($sformatf("%s: branch %0d word %0d is %012h, expected %012h", what, b, positions[k], data[47:0],
                         expected));
        end
        sizes_words[b][k] = data[47:0];
      end
    end
  endtask

  // No search and no update: PEAK and EST as before
  task automatic sizes_check_unsearched(string what);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      apb_read(12'h11C + 12'h080 * b, data);
      if (data !== sizes_peak[b]) begin
        fail($sformatf("%s: branch %0d PEAK %08h, expected %08h kept", what, b, data, sizes_peak[b]));
      end
      apb_read(12'h10C + 12'h080 * b, data);
      if ($signed(data) != sizes_est[b]) begin
        fail($sformatf("%s: branch %0d EST %0d, expected %0d kept", what, b, $signed(data), sizes_est[b]));
      end
    end
  endtask

  task automatic sizes_check_window(int first, bit whole, string what);
    int theta [4];
    int last;
    last = first + 255;
    sizes_wait(last + SIZES_SEARCH_SAMPLES);

    // no update before the 1024th sample
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      apb_read(12'h10C + 12'h080 * b, data);
      if ($signed(data) != sizes_est[b]) begin
        fail($sformatf("%s: branch %0d EST %0d before its update, expected %0d", what, b, $signed(data),
                       sizes_est[b]));
      end
    end

    // peak position, angle and size
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      int error;
      check_peak(b, SIZES_PEAK, sizes_tolerance[b], sizes_spacing[b], 50, sizes_g, sizes_win_scale, what);
      apb_read(12'h11C + 12'h080 * b, data);
      sizes_peak[b] = data;
      theta[b] = $signed(data[31:16]);
      sizes_positions[b].push_back(data[7:0]);
      error = angle_error(theta[b], expected_angle(sizes_spacing[b]));
      if (error > sizes_angle_error_max) sizes_angle_error_max = error;
      if (-error > sizes_angle_error_max) sizes_angle_error_max = -error;
      $display("%s branch %0d: peak %0d, angle %0d against %0d", what, b, data[7:0], theta[b],
               expected_angle(sizes_spacing[b]));
    end

    sizes_check_words(first, 256, what);
    sizes_averaging = 1'b1;
    for (int b = 0; b < 4; b++) begin
      logic [31:0] status;
      apb_read(12'h100 + 12'h080 * b, status);
      if (status[3]) fail($sformatf("%s: branch %0d still in first-window mode", what, b));
    end

    // the update from the angle, in force from the 1024th sample
    sizes_wait(last + SIZES_UPDATE_SAMPLES + 100);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      int expected;
      expected = sizes_next_est(sizes_est[b], theta[b]);
      apb_read(12'h10C + 12'h080 * b, data);
      if ($signed(data) != expected) begin
        fail($sformatf("%s: branch %0d EST %0d, expected %0d from %0d and angle %0d", what, b, $signed(data),
                       expected, sizes_est[b], theta[b]));
      end
      $display("%s branch %0d: EST %0d to %0d", what, b, sizes_est[b], $signed(data));
      sizes_est[b] = $signed(data);
    end
    if (whole) begin
      for (int b = 0; b < 4; b++) begin
        sizes_check_search(b, sizes_peak[b], what);
      end
      $display("%s: searched, words 0, 128 and 255 checked, search checked over all words", what);
    end else begin
      $display("%s: searched, words 0, 128 and 255 checked", what);
    end
  endtask

  task automatic sizes_check_ineligible(int first, string what);
    sizes_wait(first + 255 + SIZES_UPDATE_SAMPLES + 100);
    sizes_check_unsearched(what);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] status;
      apb_read(12'h100 + 12'h080 * b, status);
      if (!status[3]) fail($sformatf("%s: branch %0d left first-window mode", what, b));
    end
    $display("%s: not eligible, not searched", what);
  endtask

  // The last window of a frame runs into the gap: its words up to the last
  // symbol sample are written, and it is not searched.
  task automatic sizes_check_cut(int first, string what);
    sizes_wait(first + 255 + SIZES_UPDATE_SAMPLES + 100);
    sizes_check_unsearched(what);
    sizes_check_words(first, SIZES_PEAK + 1, what);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] status;
      apb_read(12'h100 + 12'h080 * b, status);
      if (status[3]) fail($sformatf("%s: branch %0d back in first-window mode", what, b));
    end
    $display("%s: cut by the gap, words 0 and 128 written, word 255 kept, not searched", what);
  endtask

  // Frames of frame_syms symbols, each followed by a gap, up to the first
  // window after the last gap. The window puts the boundary at position 128.
  task automatic sizes_run(int nlog2, int guard, int frame_syms, int frame_gap, int gaps, int loop);
    int period;
    int frame;
    sizes_n = 1 << nlog2;
    sizes_g = guard;
    period = sizes_n + sizes_g;
    sizes_window = period - 1 - SIZES_PEAK;
    sizes_frame_syms = frame_syms;
    sizes_frame_gap = frame_gap;
    sizes_win_scale = loop >> 16 & 31;
    sizes_win_leak = loop >> 24 & 7;
    sizes_freq_shift = loop >> 28 & 7;
    frame = frame_syms * period + frame_gap;

    start_both_resets();
    apb_write_ok(12'h008, 32'h7F);
    apb_write_ok(12'h00C, nlog2);
    apb_write_ok(12'h010, guard);
    apb_write_ok(12'h014, sizes_window);
    apb_write_ok(12'h018, frame_syms);
    apb_write_ok(12'h01C, frame_gap);
    apb_write_ok(12'h020, loop);
    memory_n = sizes_n;
    memory_g = sizes_g;
    $display("%s: N %0d, G %0d, L %0d, WINDOW %0d, FRAME_SYMS %0d, FRAME_GAP %0d, LOOP %08h", test_name,
             sizes_n, sizes_g, period, sizes_window, frame_syms, frame_gap, loop);
    sizes_start();

    for (int f = 0; f <= gaps; f++) begin
      for (int s = 0; s < (f == gaps ? 1 : frame_syms); s++) begin
        int first;
        string what;
        first = f * frame + s * period + sizes_window;
        what = $sformatf("%s window %0d.%0d", test_name, f, s);
        // eligible once N + G requests were sent, the clear's included
        if (first - sizes_g + 1 < period) begin
          sizes_check_ineligible(first, what);
        end else if (s == frame_syms - 1) begin
          sizes_check_cut(first, what);
        end else begin
          sizes_check_window(first, !sizes_averaging || s == 0, what);
        end
      end
    end
    sizes_on = 1'b0;
    wait_cycles(100);

    // answers, overruns, records and frequency words
    for (int b = 0; b < 4; b++) begin
      logic [31:0] data;
      int records;
      records = sizes_starts[b] < 32 ? sizes_starts[b] : 32;
      apb_expect(12'h104 + 12'h080 * b, 0, "no overrun");
      apb_expect(12'h108 + 12'h080 * b, 0, "no missing answer");
      apb_read(12'h100 + 12'h080 * b, data);
      if (data[1:0] != 2'b00 || data[12:8] != 5'(sizes_starts[b] % 32) || data[21:16] != 6'(records)) begin
        fail($sformatf("branch %0d status %08h after %0d symbols, expected no hold, wp %0d and %0d records", b,
                       data, sizes_starts[b], sizes_starts[b] % 32, records));
      end
      apb_expect(12'h110 + 12'h080 * b, 32'(sizes_est[b]), "FREQ equal to EST");
      $display("branch %0d: %0d samples, %0d symbols, peaks at%s", b, sizes_count[b], sizes_starts[b],
               sizes_list(sizes_positions[b]));
    end
    apb_expect(12'h050, 0, "no unasked answer");
    $display("%s: %0d window words exact, running sum up to %0d (2**%0.2f), words up to %0d, angle error up to %0d",
             test_name, sizes_word_checks, sizes_sum_max, $ln(real'(sizes_sum_max)) / $ln(2.0), sizes_word_max,
             sizes_angle_error_max);
  endtask

  // 32K, guard 1/4, the longest gap, frames of three symbols. Branch 3 is
  // QPSK at full scale with no offset, so that its corners never clip and
  // its running sum comes within 2% of 2**31, the most that G terms can add to.
  task automatic run_largest();
    sizes_setup(0, 1050.0, 0.17, 0.0, 0.0, 0.0, 6.0);
    sizes_setup(1, 900.0, -0.38, 35.0, -20.0, 0.0, 6.0);
    sizes_setup(2, 700.0, 0.44, 0.0, 0.0, 0.02, 6.0);
    sizes_setup(3, 2040.0, 0.0, 0.0, 0.0, 0.0, 2.0, 1'b1);
    sizes_run(16, 16384, 3, 131071, 1, 32'h2308_0C0A);
  endtask

  // 8K, guard 1/4, DVB-T2 frames of six symbols behind a P1 symbol. FREQ_SHIFT
  // is 4 so that every search still moves EST, and a search of a window cut by
  // the gap would show.
  task automatic run_broadcast();
    sizes_setup(0, 800.0, 0.31, 20.0, -10.0, 0.0, 10.0);
    sizes_setup(1, 800.0, -0.44, 0.0, 0.0, 0.02, 10.0);
    sizes_setup(2, 600.0, 0.23, -30.0, 15.0, 0.0, 10.0);
    sizes_setup(3, 1000.0, -0.12, 0.0, 0.0, 0.0, 10.0);
    sizes_run(14, 4096, 6, 4096, 3, 32'h4308_0C0A);
  endtask
