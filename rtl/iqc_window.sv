// Correlation window, peak search and frequency loop
//
// Each branch keeps its window average in its own SRAM, read when the
// correlator hands over a position and written two cycles later. After a
// complete window one shared engine searches the 256 words in the cycles the
// window leaves free and one shared vectoring CORDIC takes the angle of the
// peak. The angle moves the branch's frequency estimate from the 1,024th
// sample after the window, unless the branch was held or the timing changed
// before that sample's slot.
module iqc_window
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      cfg_restart,
  input  logic                      p1_valid,
  input  logic [1:0]                p1_branch,
  input  logic                      x_valid,
  input  logic [1:0]                x_branch,
  input  logic [BRANCHES-1:0]       hold,
  input  logic                      win_valid,
  input  logic [1:0]                win_branch,
  input  logic [7:0]                win_position,
  input  logic [23:0]               win_v_i,
  input  logic [23:0]               win_v_q,
  input  logic                      win_last,
  input  logic                      restore_valid,
  input  logic [1:0]                restore_branch,
  input  logic [23:0]               restore_est,
  input  logic                      corr_read_req,
  input  logic [1:0]                corr_read_memory,
  input  logic [7:0]                corr_read_address,
  output logic [BRANCHES-1:0][23:0] est,
  output logic [BRANCHES-1:0][23:0] est_used,
  output logic [BRANCHES-1:0]       first_window,
  output logic [BRANCHES-1:0][7:0]  peak_position,
  output logic [BRANCHES-1:0][15:0] peak_angle,
  output logic                      corr_read_ack,
  output logic [47:0]               corr_read_data
);

  // A restart reaches the window items of the samples in its slot cycle
  // CORR_LATENCY + 1 cycles later, and the leak is applied two cycles after
  // that, so both are delayed to stay in step with the samples.
  localparam int LEAK_DELAY = CORR_LATENCY + 3;

  logic [CORR_LATENCY-1:0]           restart_delay;
  logic [3:0]                        since_restart;
  logic                              restart_enable;
  logic                              restart_clk;
  logic [LEAK_DELAY-1:0][2:0]        leak_delay;
  logic [LEAK_DELAY-1:0][2:0]        leak_next;
  logic                              leak_enable;
  logic                              leak_clk;
  logic                              restart_here;
  logic [2:0]                        leak;

  // Both restart registers move only in the 16 cycles from a restart, and
  // the delay line is empty again after CORR_LATENCY of them, so the count
  // clocks the pair. CORR_LATENCY must stay below 16 for this.
  assign restart_enable = cfg_restart | (since_restart != 4'hf);

  iqc_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (restart_enable),
    .test_enable (scan_en),
    .gated_clk   (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delay <= '0;
    end else begin
      restart_delay <= {restart_delay[CORR_LATENCY-2:0], cfg_restart};
    end
  end

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_restart <= 4'hf;
    end else if (cfg_restart) begin
      since_restart <= '0;
    end else if (since_restart != 4'hf) begin
      since_restart <= since_restart + 4'd1;
    end
  end

  // Leak delay, clocked only when a stage differs from the one before
  assign leak_next = {leak_delay[LEAK_DELAY-2:0], cfg.win_leak};
  assign leak_enable = leak_next != leak_delay;

  iqc_clock_gate u_leak_gate (
    .clk         (clk),
    .enable      (leak_enable),
    .test_enable (scan_en),
    .gated_clk   (leak_clk)
  );

  always_ff @(posedge leak_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_delay <= {LEAK_DELAY{CFG_DEFAULT.win_leak}};
    end else begin
      leak_delay <= leak_next;
    end
  end

  assign restart_here = restart_delay[CORR_LATENCY-1];
  assign leak = leak_delay[LEAK_DELAY-1];

  // SRAM ports
  logic [BRANCHES-1:0]       ram_select;
  logic [BRANCHES-1:0]       ram_write;
  logic [BRANCHES-1:0][7:0]  ram_address;
  logic [BRANCHES-1:0][47:0] ram_write_data;
  logic [BRANCHES-1:0][47:0] ram_read_data;
  logic [BRANCHES-1:0][47:0] captured;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_ram
    iqc_sram_256x48 u_ram (
      .clk        (clk),
      .select     (ram_select[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (ram_write_data[b]),
      .read_data  (ram_read_data[b])
    );

    // The read access takes most of the period, so the data goes straight
    // into a register. The register loads only in the cycle after a read,
    // because every user of it follows a read of its SRAM.
    logic read_done;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= ram_select[b] & ~ram_write[b];
      end
    end

    iqc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[b] <= '0;
      end else begin
        captured[b] <= ram_read_data[b];
      end
    end
  end

  // Window items: read in W0, data captured in W1, written in W2
  logic             w0_read;
  logic             w1_valid;
  logic             w1_first;
  logic [1:0]       w1_branch;
  logic [7:0]       w1_position;
  logic [1:0][23:0] w1_v;
  logic             w2_valid;
  logic             w2_first;
  logic [1:0]       w2_branch;
  logic [7:0]       w2_position;
  logic [1:0][23:0] w2_v;

  assign w0_read = win_valid & ~first_window[win_branch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_first <= 1'b0;
      w2_valid <= 1'b0;
      w2_first <= 1'b0;
    end else begin
      w1_valid <= win_valid;
      w1_first <= first_window[win_branch];
      w2_valid <= w1_valid;
      w2_first <= w1_first;
    end
  end

  // The correlator changes its window item only at the edge that raises
  // win_valid, so each item stage is clocked by the valid before it.
  logic w1_clk;
  logic w2_clk;

  iqc_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  iqc_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w1_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_branch <= '0;
      w1_position <= '0;
      w1_v <= '0;
    end else begin
      w1_branch <= win_branch;
      w1_position <= win_position;
      w1_v <= {win_v_q, win_v_i};
    end
  end

  always_ff @(posedge w2_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_branch <= '0;
      w2_position <= '0;
      w2_v <= '0;
    end else begin
      w2_branch <= w1_branch;
      w2_position <= w1_position;
      w2_v <= w1_v;
    end
  end

  // word + rnd(v - word, k), with rnd rounding half away from zero. Taking
  // one off a negative difference turns the rounding into a floor, so the
  // half bit below the shift is the carry into the final sum, and k = 0
  // gives v itself. Each carry-in rides on an extra low bit of the operands,
  // so that every sum is one adder of two rows.
  logic [1:0][23:0] updated;
  logic             keep_value;

  assign keep_value = w2_first | (leak == 3'd0);

  for (genvar part = 0; part < 2; part++) begin : g_leak
    logic [23:0]        word;
    logic [23:0]        value;
    logic               below;
    logic [25:0]        floored_sum;
    logic signed [24:0] floored;
    logic [23:0]        step;
    logic               half;
    logic [24:0]        sum;

    assign word = captured[w2_branch][24*part +: 24];
    assign value = w2_v[part];
    assign below = $signed(value) < $signed(word);
    assign floored_sum = {value[23], value, 1'b1} + {~word[23], ~word, ~below};
    assign floored = floored_sum[25:1];
    assign step = 24'(floored >>> leak);
    assign half = floored[leak - 3'd1];
    assign sum = {word, 1'b1} + {step, half};
    assign updated[part] = keep_value ? value : sum[24:1];
  end

  // Peak search, one branch at a time, in cycles the window leaves free
  logic [BRANCHES-1:0] search_pending;
  logic                search_active;
  logic [1:0]          search_branch;
  logic [8:0]          search_address;
  logic                search_read;
  logic                s1_valid;
  logic [7:0]          s1_address;
  logic                s2_valid;
  logic [7:0]          s2_address;
  logic [24:0]         best_magnitude;
  logic                cordic_busy;
  logic [1:0]          search_next;
  logic [BRANCHES-1:0] window_busy;
  logic                search_start;
  logic                search_enable;
  logic                search_clk;

  always_comb begin
    search_next = '0;
    for (int b = BRANCHES - 1; b >= 0; b--) begin
      if (search_pending[b]) begin
        search_next = 2'(b);
      end
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_busy
    assign window_busy[b] = (w0_read & (win_branch == 2'(b))) | (w2_valid & (w2_branch == 2'(b)));
  end

  assign search_read = search_active & ~search_address[8] & ~window_busy[search_branch];
  assign search_start = ~search_active & ~cordic_busy & (search_pending != '0);

  // The search ends two cycles after its address stops, so s1 and s2 have
  // settled when search_active falls. Between searches only a complete
  // window or the start of a search changes these registers.
  assign search_enable = (win_valid & win_last) | search_start | search_active;

  iqc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (win_valid && win_last && win_branch == 2'(b)) begin
          search_pending[b] <= 1'b1;
        end else if (!search_active && !cordic_busy && search_next == 2'(b)) begin
          search_pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_branch <= '0;
      search_address <= '0;
      s1_valid <= 1'b0;
      s1_address <= '0;
      s2_valid <= 1'b0;
      s2_address <= '0;
    end else begin
      if (!search_active) begin
        if (!cordic_busy && search_pending != '0) begin
          search_active <= 1'b1;
          search_branch <= search_next;
          search_address <= '0;
        end
      end else if (s2_valid && s2_address == 8'd255) begin
        search_active <= 1'b0;
      end else if (search_read) begin
        search_address <= search_address + 9'd1;
      end
      s1_valid <= search_read;
      s1_address <= search_address[7:0];
      s2_valid <= s1_valid;
      s2_address <= s1_address;
    end
  end

  // |I| + |Q| of the captured word against the best so far, lowest
  // position first among equals. |Q| is taken as the inverted Q plus a
  // carry-in on an extra low bit, so it needs no adder of its own.
  logic signed [23:0] candidate_i;
  logic signed [23:0] candidate_q;
  logic [23:0]        magnitude_i;
  logic               i_negative;
  logic               q_negative;
  logic [25:0]        magnitude_sum;
  logic [24:0]        magnitude;
  logic               better;
  logic               best_load;
  logic               best_clk;

  assign candidate_i = captured[search_branch][23:0];
  assign candidate_q = captured[search_branch][47:24];
  assign i_negative = candidate_i[23];
  assign magnitude_i = (candidate_i ^ {24{i_negative}}) + 24'(i_negative);
  assign q_negative = candidate_q[23];
  assign magnitude_sum = {1'b0, magnitude_i, 1'b1} + {1'b0, candidate_q ^ {24{q_negative}}, q_negative};
  assign magnitude = magnitude_sum[25:1];
  assign better = (s2_address == '0) | (magnitude > best_magnitude);
  assign best_load = s2_valid & better;

  iqc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // The best word goes straight into the CORDIC registers as their start
  // value, so the search keeps only its magnitude and position. A search
  // starts only while the CORDIC is idle, and its first load comes three
  // cycles later, after the peak registers have taken the last angle.
  logic [7:0] cordic_position;

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude <= '0;
      cordic_position <= '0;
    end else begin
      best_magnitude <= magnitude;
      cordic_position <= s2_address;
    end
  end

  // Vectoring CORDIC on the peak, one micro-rotation a cycle. x starts at
  // |I| and never falls, and stays below 2**25, while |y| never exceeds
  // 2**23, so x is held unsigned and both in 25 bits.
  logic                cordic_start;
  logic [1:0]          cordic_branch;
  logic [3:0]          cordic_step;
  logic [24:0]         cordic_x;
  logic signed [24:0]  cordic_y;
  logic [15:0]         cordic_z;
  logic signed [24:0]  step_x;
  logic [24:0]         step_y;
  logic                y_negative;
  logic [25:0]         x_sum;
  logic [25:0]         y_sum;
  logic [16:0]         z_sum;
  logic                rotate_enable;
  logic                rotate_clk;
  logic                control_enable;
  logic                control_clk;

  assign cordic_start = search_active & s2_valid & (s2_address == 8'd255);
  // The step counts to 15, so the angle table is read with two zero entries
  // past its end, which keeps every value of the step defined
  logic [15:0][15:0] angle_table;
  assign angle_table = {32'd0, ANGLE_ATAN};

  assign step_x = cordic_y >>> cordic_step;
  assign step_y = cordic_x >> cordic_step;
  assign y_negative = cordic_y[24];
  assign x_sum = {cordic_x, 1'b1} + {step_x ^ {25{y_negative}}, y_negative};
  assign y_sum = {cordic_y, 1'b1} + {step_y ^ {25{~y_negative}}, ~y_negative};
  assign z_sum = {cordic_z, 1'b1} + {angle_table[cordic_step] ^ {16{y_negative}}, y_negative};
  assign rotate_enable = best_load | cordic_busy;
  assign control_enable = cordic_start | cordic_busy;

  iqc_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  iqc_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_z <= '0;
    end else if (best_load) begin
      cordic_x <= 25'(magnitude_i);
      cordic_y <= (25'(candidate_q) ^ {25{i_negative}}) + 25'(i_negative);
      cordic_z <= {i_negative, 15'd0};
    end else begin
      cordic_x <= x_sum[25:1];
      cordic_y <= y_sum[25:1];
      cordic_z <= z_sum[16:1];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy <= 1'b0;
      cordic_branch <= '0;
      cordic_step <= '0;
    end else if (cordic_start) begin
      cordic_busy <= 1'b1;
      cordic_branch <= search_branch;
      cordic_step <= '0;
    end else begin
      cordic_step <= cordic_step + 4'd1;
      if (cordic_step == 4'(ANGLE_ROTATIONS - 1)) begin
        cordic_busy <= 1'b0;
      end
    end
  end

  // The angle is taken in the cycle after the last micro-rotation
  logic cordic_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_done <= 1'b0;
    end else begin
      cordic_done <= cordic_busy & (cordic_step == 4'(ANGLE_ROTATIONS - 1));
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_peak
    logic peak_here;
    logic peak_clk;

    assign peak_here = cordic_done & (cordic_branch == 2'(b));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (peak_here),
      .test_enable (scan_en),
      .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_position[b] <= '0;
        peak_angle[b] <= '0;
      end else begin
        peak_position[b] <= cordic_position;
        peak_angle[b] <= cordic_z;
      end
    end
  end

  // Samples that passed the x stage after the last position of a window
  // but before its item got here, and whether any of them was held. The
  // slots turn every cycle and the item follows its sample's x stage by
  // CORR_LATENCY cycles, so only the samples BRANCHES and 2 * BRANCHES
  // cycles after it can be of the window's branch, and no branch needs to
  // be compared.
  localparam int SEEN = CORR_LATENCY - BRANCHES;

  logic [SEEN-1:0] seen_valid;
  logic [SEEN-1:0] seen_held;
  logic [SEEN-1:0] seen_valid_next;
  logic [SEEN-1:0] seen_held_next;
  logic            seen_enable;
  logic            seen_clk;
  logic [1:0]      in_flight;
  logic            held_in_flight;

  // Samples come in long runs, so the lines are clocked only when they change
  assign seen_valid_next = {seen_valid[SEEN-2:0], x_valid};
  assign seen_held_next = {seen_held[SEEN-2:0], hold[x_branch]};
  assign seen_enable = (seen_valid_next != seen_valid) | (seen_held_next != seen_held);

  iqc_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (seen_enable),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= '0;
      seen_held <= '0;
    end else begin
      seen_valid <= seen_valid_next;
      seen_held <= seen_held_next;
    end
  end

  always_comb begin
    in_flight = '0;
    held_in_flight = 1'b0;
    for (int s = 0; s < SEEN; s++) begin
      if ((CORR_LATENCY - 1 - s) % BRANCHES == 0 && seen_valid[s]) begin
        in_flight = in_flight + 2'd1;
        held_in_flight = held_in_flight | seen_held[s];
      end
    end
  end

  // A restart in the last CORR_LATENCY + 1 cycles came after the slot of
  // the window's last position.
  logic restart_recent;

  assign restart_recent = cfg_restart | (since_restart <= 4'(CORR_LATENCY - 1));

  // Count to the 1,023rd sample after the window. Its cycles c + 2 and c + 3
  // work out the new estimate, which then waits for the next sample's slot.
  logic [BRANCHES-1:0]       counting;
  logic [BRANCHES-1:0][9:0]  counted;
  logic [BRANCHES-1:0]       dropped;
  logic [BRANCHES-1:0]       angle_ready;
  logic                      apply_start;
  logic [9:0]                counted_next;
  logic                      state_enable;
  logic                      state_clk;

  assign counted_next = counted[x_branch] + 10'd1;
  assign apply_start = x_valid & counting[x_branch] & (counted_next == 10'd1023);

  // The counts have too little setup slack for a gate and stay on clk. The
  // rest of the branch state changes only on a complete window, a restart,
  // the angle, or a sample while some branch counts.
  assign state_enable = (win_valid & win_last) | cfg_restart | restart_here | cordic_done
                      | (x_valid & (counting != '0));

  iqc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // First-window mode, set by a restart and cleared by a complete window
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_window <= '1;
    end else if (restart_here) begin
      first_window <= '1;
    end else if (win_valid && win_last) begin
      first_window[win_branch] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (win_valid && win_last && win_branch == 2'(b)) begin
          counted[b] <= 10'(in_flight);
        end else if (x_valid && x_branch == 2'(b) && counting[b]) begin
          counted[b] <= counted_next;
        end
      end
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= '0;
      dropped <= '0;
      angle_ready <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (win_valid && win_last && win_branch == 2'(b)) begin
          counting[b] <= 1'b1;
          dropped[b] <= held_in_flight | restart_recent;
          angle_ready[b] <= 1'b0;
        end else begin
          if (x_valid && x_branch == 2'(b) && counting[b]) begin
            dropped[b] <= dropped[b] | hold[b] | cfg_restart;
            if (counted_next == 10'd1023) begin
              counting[b] <= 1'b0;
            end
          end else if (cfg_restart) begin
            dropped[b] <= 1'b1;
          end
          if (cordic_done && cordic_branch == 2'(b)) begin
            angle_ready[b] <= 1'b1;
          end
        end
      end
    end
  end

  // c + 2: wrapped difference and its rounded step
  logic        f1_valid;
  logic [1:0]  f1_branch;
  logic [15:0] f1_difference;
  logic [3:0]  f1_shift;
  logic [3:0]  offset;
  logic [15:0] estimate_turned;
  logic [3:0]  shift_next;
  logic        shift_enable;
  logic        shift_clk;

  assign offset = 4'(cfg.nlog2 - 5'd8);
  assign estimate_turned = est[x_branch][15:0] << offset;
  assign shift_next = offset + 4'(cfg.freq_shift);
  assign shift_enable = shift_next != f1_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_branch <= '0;
      f1_difference <= '0;
    end else begin
      f1_valid <= apply_start & angle_ready[x_branch] & ~dropped[x_branch] & ~hold[x_branch] & ~cfg_restart;
      f1_branch <= x_branch;
      f1_difference <= peak_angle[x_branch] - estimate_turned;
    end
  end

  // The shift follows the configuration, so it is clocked only when it changes
  iqc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_shift <= '0;
    end else begin
      f1_shift <= shift_next;
    end
  end

  logic [16:0]        half_less_one;
  logic [17:0]        biased_sum;
  logic signed [16:0] biased;
  logic signed [16:0] step;
  logic               f2_valid;
  logic [1:0]         f2_branch;
  logic signed [16:0] f2_step;

  assign half_less_one = (17'd1 << (f1_shift - 4'd1)) - 17'd1;
  assign biased_sum = {f1_difference[15], f1_difference, 1'b1} + {half_less_one, ~f1_difference[15]};
  assign biased = biased_sum[17:1];
  assign step = biased >>> f1_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_branch <= '0;
      f2_step <= '0;
    end else begin
      f2_valid <= f1_valid & ~cfg_restart;
      f2_branch <= f1_branch;
      f2_step <= step;
    end
  end

  // c + 3: sat_24(est + step), dropped if the next sample is held
  logic signed [24:0] moved;
  logic [23:0]        est_next;
  logic               apply;

  assign moved = 25'($signed(est[f2_branch])) + 25'(f2_step);
  assign apply = f2_valid & ~hold[f2_branch] & ~cfg_restart;

  always_comb begin
    if (moved > 25'sd8388607) begin
      est_next = 24'h7fffff;
    end else if (moved < -25'sd8388608) begin
      est_next = 24'h800000;
    end else begin
      est_next = moved[23:0];
    end
  end

  // The new estimate waits in update_est for the 1,024th sample, which may
  // come long after the 1,023rd. It is in force from that sample's slot
  // cycle, for its phase step and its record, and is written to est at the
  // end of that cycle. A restart in any cycle up to that slot, or FREQ_EN
  // clear in the slot cycle, drops it. The hold of that sample is already
  // known in c + 3 and cannot change before its slot. EST and FREQ keep the
  // old estimate while the update waits.
  logic [BRANCHES-1:0]       update_pending;
  logic [BRANCHES-1:0][23:0] update_est;
  logic [BRANCHES-1:0]       update_now;
  logic                      pending_enable;
  logic                      pending_clk;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_update
    logic apply_here;
    logic update_clk;

    assign apply_here = apply & (f2_branch == 2'(b));
    assign update_now[b] = p1_valid & update_pending[b] & ~cfg_restart & cfg.freq_en;
    assign est_used[b] = update_now[b] ? update_est[b] : est[b];

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (apply_here),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        update_est[b] <= '0;
      end else begin
        update_est[b] <= est_next;
      end
    end
  end

  // The slot counter is the P1 branch, so the pending update of the slot's
  // branch ends in every cycle with a sample.
  assign pending_enable = apply | cfg_restart | (p1_valid & (update_pending != '0));

  iqc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (cfg_restart) begin
          update_pending[b] <= 1'b0;
        end else if (apply && f2_branch == 2'(b)) begin
          update_pending[b] <= 1'b1;
        end else if (p1_valid && p1_branch == 2'(b)) begin
          update_pending[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_estimate
    logic restore_here;
    logic commit_here;
    logic estimate_enable;
    logic estimate_clk;

    assign restore_here = restore_valid & (restore_branch == 2'(b));
    assign commit_here = update_now[b] & (p1_branch == 2'(b));
    assign estimate_enable = restore_here | commit_here;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (estimate_enable),
      .test_enable (scan_en),
      .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        est[b] <= '0;
      end else if (restore_here) begin
        est[b] <= restore_est;
      end else begin
        est[b] <= update_est[b];
      end
    end
  end

  // APB reads, in cycles that the window and the search leave free
  logic       read_waiting;
  logic       read_issue;
  logic       r1_valid;
  logic       r2_valid;
  logic [1:0] read_memory;

  assign read_issue = corr_read_req & ~read_waiting & ~window_busy[corr_read_memory]
                    & ~(search_read & (search_branch == corr_read_memory));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      read_memory <= '0;
      corr_read_ack <= 1'b0;
    end else begin
      if (read_issue) begin
        read_waiting <= 1'b1;
        read_memory <= corr_read_memory;
      end else if (corr_read_ack) begin
        read_waiting <= 1'b0;
      end
      r1_valid <= read_issue;
      r2_valid <= r1_valid;
      corr_read_ack <= r2_valid;
    end
  end

  logic read_clk;

  iqc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read_data <= '0;
    end else begin
      corr_read_data <= captured[read_memory];
    end
  end

  // SRAM port of each branch: window write, window read, search, APB
  for (genvar b = 0; b < BRANCHES; b++) begin : g_port
    logic window_write;
    logic window_read;
    logic searching;
    logic reading;

    assign window_write = w2_valid & (w2_branch == 2'(b));
    assign window_read = w0_read & (win_branch == 2'(b));
    assign searching = search_read & (search_branch == 2'(b));
    assign reading = read_issue & (corr_read_memory == 2'(b));

    always_comb begin
      ram_select[b] = window_write | window_read | searching | reading;
      ram_write[b] = window_write;
      ram_write_data[b] = {updated[1], updated[0]};
      if (window_write) begin
        ram_address[b] = w2_position;
      end else if (window_read) begin
        ram_address[b] = win_position;
      end else if (searching) begin
        ram_address[b] = search_address[7:0];
      end else begin
        ram_address[b] = corr_read_address;
      end
    end
  end

endmodule
