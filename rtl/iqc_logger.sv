// Fade detection, history records and restore
//
// Each branch tracks its amplitude, decides fades and holds, and at the first
// sample of every symbol writes a record of its state to its history SRAM as
// four words, the first straight from the taps and moments and the others
// from a staging register. When a fade ends the record RESTORE_DIST back is
// read into the staging register and handed to the data path in the last
// held sample, so the next sample runs on it.
module iqc_logger
  import iqc_pkg::*;
#(
  parameter int TAPS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    cfg_captured,
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqc_cfg_t                                cfg,
  input  logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_i,
  input  logic [BRANCHES-1:0][MAX_TAPS-1:0][17:0] tap_q,
  input  logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_i,
  input  logic [BRANCHES-1:0][MAX_TAPS-1:0][13:0] mom_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                    x_valid,
  input  logic [1:0]                              x_branch,
  input  logic [11:0]                             x_i,
  input  logic [11:0]                             x_q,
  input  logic [19:0]                             x_dc_i,
  input  logic [19:0]                             x_dc_q,
  input  logic [23:0]                             x_est,
  input  logic                                    tag_valid,
  input  logic [1:0]                              tag_branch,
  input  logic                                    tag_log,
  input  logic                                    hist_read_req,
  input  logic                                    hist_read_memory,
  input  logic [7:0]                              hist_read_address,
  output logic [BRANCHES-1:0]                     hold,
  output logic [BRANCHES-1:0]                     fade,
  output logic [BRANCHES-1:0]                     armed,
  output logic [BRANCHES-1:0][4:0]                write_pointer,
  output logic [BRANCHES-1:0][5:0]                valid_records,
  output logic                                    restore_valid,
  output logic [1:0]                              restore_branch,
  output logic [MAX_TAPS-1:0][17:0]               restore_tap_i,
  output logic [MAX_TAPS-1:0][17:0]               restore_tap_q,
  output logic [MAX_TAPS-1:0][13:0]               restore_mom_i,
  output logic [MAX_TAPS-1:0][13:0]               restore_mom_q,
  output logic [19:0]                             restore_dc_i,
  output logic [19:0]                             restore_dc_q,
  output logic [23:0]                             restore_est,
  output logic                                    hist_read_ack,
  output logic [63:0]                             hist_read_data
);

  localparam int WORDS = 4;
  localparam int TAIL = 8;

  // Configuration of the slot cycle, one and two cycles late. A new cfg
  // appears together with cfg_captured and stays for many cycles, so each
  // copy is loaded through a clock gate, the late one straight from cfg a
  // cycle after the early one.
  logic        captured_x;
  logic        early_clk;
  logic        late_clk;
  logic [3:0]  amp_shift_x;
  logic [3:0]  amp_shift_y;
  logic        fade_en_y;
  logic        log_en_y;
  logic [15:0] fade_low_y;
  logic [15:0] fade_high_y;
  logic [4:0]  restore_dist_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_x <= 1'b0;
    end else begin
      captured_x <= cfg_captured;
    end
  end

  iqc_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (cfg_captured),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  iqc_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (captured_x),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_shift_x <= CFG_DEFAULT.amp_shift;
    end else begin
      amp_shift_x <= cfg.amp_shift;
    end
  end

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_shift_y <= CFG_DEFAULT.amp_shift;
      fade_en_y <= CFG_DEFAULT.fade_en;
      log_en_y <= CFG_DEFAULT.log_en;
      fade_low_y <= CFG_DEFAULT.fade_low;
      fade_high_y <= CFG_DEFAULT.fade_high;
      restore_dist_y <= CFG_DEFAULT.restore_dist;
    end else begin
      amp_shift_y <= cfg.amp_shift;
      fade_en_y <= cfg.fade_en;
      log_en_y <= cfg.log_en;
      fade_low_y <= cfg.fade_low;
      fade_high_y <= cfg.fade_high;
      restore_dist_y <= cfg.restore_dist;
    end
  end

  // X stage: amp + rnd(8 (|xi| + |xq|) - amp, k). For k > 0 the rounding is
  // floor((d + 2**(k-1) - (d < 0)) / 2**k), an arithmetic shift of the sum.
  logic [BRANCHES-1:0][15:0] amplitude;
  logic [11:0]               magnitude_i;
  logic [11:0]               magnitude_q;
  logic [15:0]               target;
  logic [15:0]               amplitude_old;
  logic [17:0]               difference;
  logic [17:0]               half;
  logic                      negative;
  logic [17:0]               rounded;
  logic [15:0]               step;
  logic [15:0]               amplitude_next;

  assign magnitude_i = x_i[11] ? 12'(-x_i) : x_i;
  assign magnitude_q = x_q[11] ? 12'(-x_q) : x_q;
  assign target = {16'(magnitude_i) + 16'(magnitude_q)} << 3;
  assign amplitude_old = amplitude[x_branch];
  assign difference = 18'(target) - 18'(amplitude_old);
  assign half = (amp_shift_x == 4'd0) ? 18'd0 : 18'd1 << (amp_shift_x - 4'd1);
  assign negative = (amp_shift_x != 4'd0) & (target < amplitude_old);
  assign rounded = difference + half - 18'(negative);
  assign step = 16'($signed(rounded) >>> amp_shift_x);
  assign amplitude_next = amplitude_old + step;

  logic        y_valid;
  logic [1:0]  y_branch;
  logic        y_held;
  logic [15:0] y_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_branch <= '0;
      y_held <= 1'b0;
      y_amplitude <= '0;
    end else begin
      y_valid <= x_valid;
      y_branch <= x_branch;
      y_held <= hold[x_branch];
      y_amplitude <= amplitude_next;
    end
  end

  // Y stage: amplitude, arming, fade and hold of the sample's branch
  logic [BRANCHES-1:0][13:0] samples;
  logic [BRANCHES-1:0][3:0]  tail;
  logic [15:0]               amplitude_new;
  logic [13:0]               samples_new;
  logic [13:0]               arming;
  logic                      armed_here;
  logic                      armed_new;
  logic                      fade_start;
  logic                      fade_end;
  logic                      fade_new;
  logic [3:0]                tail_new;
  logic                      last_held;
  logic                      log_here;

  assign amplitude_new = y_amplitude;
  assign samples_new = samples[y_branch][13] ? samples[y_branch] : samples[y_branch] + 14'd1;
  assign arming = 14'd1 << (amp_shift_y + 4'd2);
  // The sample with index 2**(AMP_SHIFT + 2) is the first one armed, so the
  // fade decision counts the samples before it. The status bit counts this
  // one too and so tells whether the next sample is armed.
  assign armed_here = samples[y_branch] >= arming;
  assign armed_new = samples_new >= arming;
  assign fade_start = fade_en_y & armed_here & ~fade[y_branch] & (amplitude_new < fade_low_y);
  assign fade_end = fade[y_branch] & (amplitude_new >= fade_high_y);
  assign fade_new = fade_start | (fade[y_branch] & ~fade_end);
  assign last_held = ~fade[y_branch] & (tail[y_branch] == 4'd1) & ~fade_start;
  assign log_here = tag_valid & (tag_branch == y_branch) & tag_log & log_en_y & ~y_held;

  always_comb begin
    if (fade_end) begin
      tail_new = 4'(TAIL);
    end else if (fade_start) begin
      tail_new = '0;
    end else if (tail[y_branch] != '0) begin
      tail_new = tail[y_branch] - 4'd1;
    end else begin
      tail_new = '0;
    end
  end

  // Branch state, clocked only in the branch's own samples
  logic [BRANCHES-1:0] state_clk;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_state
    logic        state_enable;
    logic [15:0] branch_amplitude;
    logic [13:0] branch_samples;
    logic [3:0]  branch_tail;
    logic        branch_fade;
    logic        branch_hold;
    logic        branch_armed;

    assign state_enable = y_valid & (y_branch == 2'(b));

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk[b])
    );

    always_ff @(posedge state_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        branch_amplitude <= '0;
        branch_samples <= '0;
        branch_tail <= '0;
        branch_fade <= 1'b0;
        branch_hold <= 1'b0;
        branch_armed <= 1'b0;
      end else begin
        branch_amplitude <= amplitude_new;
        branch_samples <= samples_new;
        branch_tail <= tail_new;
        branch_fade <= fade_new;
        branch_hold <= fade_new | (tail_new != '0);
        branch_armed <= armed_new;
      end
    end

    assign amplitude[b] = branch_amplitude;
    assign samples[b] = branch_samples;
    assign tail[b] = branch_tail;
    assign fade[b] = branch_fade;
    assign hold[b] = branch_hold;
    assign armed[b] = branch_armed;
  end

  // Record pointers. A restore goes back RESTORE_DIST records and drops the
  // ones written after the record it takes. The pointers move in the last
  // held sample, so a restore dropped by a new fade leaves them as they were.
  // Nothing is logged while held, so they are still those of the fade end,
  // and the distance is found again from the record that the restore reads.
  logic [BRANCHES-1:0][2:0] writes_left;
  logic [BRANCHES-1:0][4:0] write_record;
  logic [BRANCHES-1:0][2:0] reads_left;
  logic [BRANCHES-1:0][4:0] read_record;
  logic [BRANCHES-1:0]      staged;
  logic [4:0]               pointer;
  logic [5:0]               count;
  logic                     restore_found;
  logic [4:0]               restore_record;
  logic [BRANCHES-1:0]      record_found;
  logic [4:0]               distance;

  assign pointer = write_pointer[y_branch];
  assign count = valid_records[y_branch];
  assign restore_found = 6'(restore_dist_y) <= count;
  assign restore_record = pointer - restore_dist_y;
  assign distance = pointer - read_record[y_branch];

  // Every last held sample follows a fade end, which sets record_found, so
  // the flag is left as it is until the next fade end. The restore bus reads
  // it in the last held sample.
  for (genvar b = 0; b < BRANCHES; b++) begin : g_pointer
    logic [4:0] branch_pointer;
    logic [5:0] branch_count;
    logic       branch_found;

    always_ff @(posedge state_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        branch_pointer <= '0;
        branch_count <= '0;
        branch_found <= 1'b0;
      end else if (log_here) begin
        branch_pointer <= pointer + 5'd1;
        if (count != 6'd32) begin
          branch_count <= count + 6'd1;
        end
      end else if (fade_end) begin
        branch_found <= restore_found;
      end else if (last_held && branch_found) begin
        branch_pointer <= read_record[b] + 5'd1;
        branch_count <= count - 6'(distance) + 6'd1;
      end
    end

    assign write_pointer[b] = branch_pointer;
    assign valid_records[b] = branch_count;
    assign record_found[b] = branch_found;
  end

  // Per memory: in flight reads, two stages to the captured word
  logic [1:0]      r1_valid;
  logic [1:0]      r1_apb;
  logic [1:0]      r1_odd;
  logic [1:0][1:0] r1_word;
  logic [1:0]      r2_valid;
  logic [1:0]      r2_apb;
  logic [1:0]      r2_odd;
  logic [1:0][1:0] r2_word;
  logic            read_waiting;

  // History SRAMs, two branches each
  logic [1:0]       ram_select;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][63:0] ram_read_data;
  logic [1:0][63:0] captured;

  for (genvar m = 0; m < 2; m++) begin : g_ram
    iqc_sram_256x64 u_ram (
      .clk        (clk),
      .select     (ram_select[m]),
      .write      (ram_write[m]),
      .address    (ram_address[m]),
      .write_data (ram_write_data[m]),
      .read_data  (ram_read_data[m])
    );

    // The read access takes most of the period, so the data goes straight
    // into a register, clocked only after a read.
    logic        capture_clk;
    logic [63:0] capture;

    iqc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (r1_valid[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= ram_read_data[m];
      end
    end

    assign captured[m] = capture;
  end

  // Branch work: grants of the SRAM port
  logic [BRANCHES-1:0]      write_grant;
  logic [BRANCHES-1:0]      read_grant;
  logic [1:0]               apb_grant;

  for (genvar m = 0; m < 2; m++) begin : g_grant
    localparam int EVEN = 2 * m;
    localparam int ODD = 2 * m + 1;

    logic even_writes;
    logic odd_writes;
    logic even_first;
    logic odd_first;
    logic even_reads;
    logic odd_reads;

    assign even_writes = writes_left[EVEN] != '0;
    assign odd_writes = writes_left[ODD] != '0;
    assign even_reads = reads_left[EVEN] != '0;
    assign odd_reads = reads_left[ODD] != '0;

    // The first word of a record is written in the cycle after the log,
    // straight from the taps and moments, which the branch's next sample can
    // change a cycle later. It goes ahead of the other branch's words, and the
    // memory is busy in the same cycles as in any other order.
    assign even_first = writes_left[EVEN] == 3'(WORDS);
    assign odd_first = writes_left[ODD] == 3'(WORDS);
    assign write_grant[EVEN] = even_writes & (even_first | ~odd_first);
    assign write_grant[ODD] = odd_writes & ((odd_first & ~even_first) | ~even_writes);
    assign read_grant[EVEN] = even_reads & ~even_writes & ~odd_writes;
    assign read_grant[ODD] = odd_reads & ~even_reads & ~even_writes & ~odd_writes;
    assign apb_grant[m] = hist_read_req & ~read_waiting & (hist_read_memory == 1'(m))
                        & ~even_writes & ~odd_writes & ~even_reads & ~odd_reads;
  end

  // Record writes of every branch under one clock gate, open from a log
  // until the branch's last word is written
  logic write_enable;
  logic write_clk;

  assign write_enable = (y_valid & log_here) | (writes_left != '0);

  iqc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Restore reads of every branch and the word numbers in flight under one
  // clock gate. A restore starts only in a sample of a faded branch and its
  // staged flag clears only in a sample of a staged branch. With no read
  // left read_word is zero, so the word registers can only change while a
  // read is left or a nonzero word is still in them.
  logic read_enable;
  logic read_clk;

  assign read_enable = (y_valid & (fade[y_branch] | staged[y_branch]))
                     | (reads_left != '0) | (r1_word != '0) | (r2_word != '0);

  iqc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Staging registers, one per branch, a clock gate per word
  logic [BRANCHES-1:0][WORDS-1:0][63:0] staging;
  logic [BRANCHES-1:0][63:0]            first_word;
  logic                                 restore_valid_next;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    localparam int M = b / 2;
    localparam int ODD = b % 2;

    logic sample_here;
    logic log_start;
    logic restore_start;
    logic restore_empty;
    logic read_back;
    logic state_load;

    assign sample_here = y_valid & (y_branch == 2'(b));
    assign log_start = sample_here & log_here;
    assign restore_start = sample_here & fade_end & restore_found;
    assign restore_empty = sample_here & fade_end & ~restore_found;
    assign read_back = r2_valid[M] & ~r2_apb[M] & (r2_odd[M] == 1'(ODD));
    assign first_word[b] = {mom_q[b][0], mom_i[b][0], tap_q[b][0], tap_i[b][0]};

    // The state word is on the X stage's inputs only, so it is taken there in
    // every sample that could be logged. A branch that is held, or still
    // writing its last record, keeps the word, and restore reads only come
    // while the branch is held.
    assign state_load = x_valid & (x_branch == 2'(b)) & ~hold[b] & (writes_left[b] == '0);

    for (genvar k = 0; k < WORDS; k++) begin : g_word
      if (k == 0) begin : g_first
        logic        word_enable;
        logic        word_clk;
        logic [63:0] word;

        // The first word is written from the taps and moments themselves, so
        // its register only takes restores.
        assign word_enable = read_back & (r2_word[M] == 2'(k));

        iqc_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_enable),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
          if (!rst_n) begin
            word <= '0;
          end else begin
            word <= captured[M];
          end
        end

        assign staging[b][k] = word;
      end else if (k < TAPS || k == WORDS - 1) begin : g_loaded
        logic        load;
        logic [63:0] source;
        logic        word_enable;
        logic        word_clk;
        logic [63:0] word;

        if (k == WORDS - 1) begin : g_state
          assign load = state_load;
          assign source = {x_est, x_dc_q, x_dc_i};
        end else begin : g_tap
          assign load = log_start;
          assign source = {mom_q[b][k], mom_i[b][k], tap_q[b][k], tap_i[b][k]};
        end

        assign word_enable = load | (read_back & (r2_word[M] == 2'(k)));

        iqc_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_enable),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
          if (!rst_n) begin
            word <= '0;
          end else if (load) begin
            word <= source;
          end else begin
            word <= captured[M];
          end
        end

        assign staging[b][k] = word;
      end else begin : g_unused
        assign staging[b][k] = '0;
      end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        writes_left[b] <= '0;
        write_record[b] <= '0;
      end else begin
        if (log_start) begin
          writes_left[b] <= 3'(WORDS);
          write_record[b] <= pointer;
        end else if (write_grant[b]) begin
          writes_left[b] <= writes_left[b] - 3'd1;
        end
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        reads_left[b] <= '0;
        read_record[b] <= '0;
        staged[b] <= 1'b0;
      end else begin
        if (restore_start) begin
          reads_left[b] <= 3'(WORDS);
          read_record[b] <= restore_record;
          staged[b] <= 1'b0;
        end else if (restore_empty) begin
          reads_left[b] <= '0;
          staged[b] <= 1'b1;
        end else begin
          if (read_grant[b]) begin
            reads_left[b] <= reads_left[b] - 3'd1;
          end
          if (read_back && r2_word[M] == 2'(WORDS - 1)) begin
            staged[b] <= 1'b1;
          end
          if (restore_valid_next && y_branch == 2'(b)) begin
            staged[b] <= 1'b0;
          end
        end
      end
    end
  end

  // SRAM ports
  for (genvar m = 0; m < 2; m++) begin : g_port
    localparam int EVEN = 2 * m;
    localparam int ODD = 2 * m + 1;

    logic [1:0] write_word;
    logic [1:0] read_word;
    logic       write_odd;
    logic       read_odd;
    logic [4:0] record_index;
    logic       restart;
    logic       restart_odd;

    // A fade end of a branch of this memory supersedes that branch's
    // restore, so its reads still in flight are dropped. Their words would
    // otherwise land in the staging registers of the restore that follows.
    assign restart = y_valid & fade_end & (y_branch[1] == 1'(m));
    assign restart_odd = y_branch[0];

    assign write_odd = ~write_grant[EVEN];
    assign read_odd = ~read_grant[EVEN];
    assign write_word = 2'(3'(WORDS) - writes_left[write_odd ? ODD : EVEN]);
    assign read_word = 2'(3'(WORDS) - reads_left[read_odd ? ODD : EVEN]);

    always_comb begin
      ram_select[m] = write_grant[EVEN] | write_grant[ODD] | read_grant[EVEN] | read_grant[ODD] | apb_grant[m];
      ram_write[m] = write_grant[EVEN] | write_grant[ODD];
      ram_write_data[m] = '0;
      record_index = '0;
      ram_address[m] = hist_read_address;
      if (ram_write[m]) begin
        record_index = write_record[write_odd ? ODD : EVEN];
        ram_address[m] = {write_odd, record_index, write_word};
        if (write_word == '0) begin
          ram_write_data[m] = write_odd ? first_word[ODD] : first_word[EVEN];
        end else if (write_word == 2'(WORDS - 1) || 32'(write_word) < TAPS) begin
          ram_write_data[m] = staging[write_odd ? ODD : EVEN][write_word];
        end
      end else if (read_grant[EVEN] || read_grant[ODD]) begin
        record_index = read_record[read_odd ? ODD : EVEN];
        ram_address[m] = {read_odd, record_index, read_word};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r1_valid[m] <= 1'b0;
        r1_apb[m] <= 1'b0;
        r1_odd[m] <= 1'b0;
        r2_valid[m] <= 1'b0;
        r2_apb[m] <= 1'b0;
        r2_odd[m] <= 1'b0;
      end else begin
        r1_valid[m] <= apb_grant[m] | ((read_grant[EVEN] | read_grant[ODD]) & ~(restart & (read_odd == restart_odd)));
        r1_apb[m] <= apb_grant[m];
        r1_odd[m] <= read_odd;
        r2_valid[m] <= r1_valid[m] & ~(restart & ~r1_apb[m] & (r1_odd[m] == restart_odd));
        r2_apb[m] <= r1_apb[m];
        r2_odd[m] <= r1_odd[m];
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        r1_word[m] <= '0;
        r2_word[m] <= '0;
      end else begin
        r1_word[m] <= read_word;
        r2_word[m] <= r1_word[m];
      end
    end
  end

  // APB reads. The word is on hist_read_data in the cycle of hist_read_ack.
  logic read_answered;

  assign hist_read_ack = (r2_valid[0] & r2_apb[0]) | (r2_valid[1] & r2_apb[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_answered <= 1'b0;
    end else begin
      if (apb_grant != '0) begin
        read_waiting <= 1'b1;
      end else if (read_answered) begin
        read_waiting <= 1'b0;
      end
      read_answered <= hist_read_ack;
    end
  end

  assign hist_read_data = captured[hist_read_memory];

  // Restore bus, in cycle c + 3 of the last held sample. A branch with no
  // record old enough gets zeros.
  logic [WORDS-1:0][63:0] restore_words;
  logic                   restore_enable;
  logic                   restore_clk;

  assign restore_valid_next = y_valid & last_held & staged[y_branch];
  assign restore_words = record_found[y_branch] ? staging[y_branch] : '0;
  assign restore_enable = restore_valid_next;

  iqc_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (restore_enable),
    .test_enable (scan_en),
    .gated_clk   (restore_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= restore_valid_next;
    end
  end

  always_ff @(posedge restore_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_branch <= '0;
      restore_dc_i <= '0;
      restore_dc_q <= '0;
      restore_est <= '0;
    end else begin
      restore_branch <= y_branch;
      restore_dc_i <= restore_words[WORDS-1][19:0];
      restore_dc_q <= restore_words[WORDS-1][39:20];
      restore_est <= restore_words[WORDS-1][63:40];
    end
  end

  for (genvar k = 0; k < MAX_TAPS; k++) begin : g_restore_tap
    if (k < TAPS) begin : g_used
      always_ff @(posedge restore_clk or negedge rst_n) begin
        if (!rst_n) begin
          restore_tap_i[k] <= '0;
          restore_tap_q[k] <= '0;
          restore_mom_i[k] <= '0;
          restore_mom_q[k] <= '0;
        end else begin
          restore_tap_i[k] <= restore_words[k][17:0];
          restore_tap_q[k] <= restore_words[k][35:18];
          restore_mom_i[k] <= restore_words[k][49:36];
          restore_mom_q[k] <= restore_words[k][63:50];
        end
      end
    end else begin : g_unused
      assign restore_tap_i[k] = '0;
      assign restore_tap_q[k] = '0;
      assign restore_mom_i[k] = '0;
      assign restore_mom_q[k] = '0;
    end
  end

  // Restore spacing
  // The history read grant relies on two restores of one branch coming at
  // least 40 cycles apart (a new fade and another 8-sample hold, at one
  // sample of a branch every 4 cycles at most), and two fade ends at least
  // 8. Each assertion looks back a fixed distance, for simulation only, and
  // counts an unknown as no event so that four-state runs start cleanly.
  for (genvar b = 0; b < 4; b++) begin : g_spacing
    for (genvar d = 1; d < 40; d++) begin : g_restore
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                       !((restore_valid && restore_branch == b) === 1'b1
                         && $past((restore_valid && restore_branch == b) === 1'b1, d)))
        else $error("two restores of branch %0d %0d cycles apart, at least 40 expected", b, d);
    end
    for (genvar d = 1; d < 8; d++) begin : g_fade_end
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                       !((y_valid && fade_end && y_branch == b) === 1'b1
                         && $past((y_valid && fade_end && y_branch == b) === 1'b1, d)))
        else $error("two fade ends of branch %0d %0d cycles apart, at least 8 expected", b, d);
    end
  end

endmodule
