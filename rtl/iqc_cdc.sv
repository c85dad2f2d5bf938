// Crossing between the APB clock and the core clock
//
// One four-phase request and acknowledge carries every transfer. The APB
// side loads a held vector while the handshake is idle and raises the
// request, and the core side acts on it when the synchronized request
// arrives: it captures the configuration, samples a status word or reads an
// SRAM word, holds the answer and raises the acknowledge. Either reset clears
// its own end of the handshake at once and the other end through a
// synchronizer, as a synchronous clear. The APB side then sends the whole
// committed configuration again before it serves an access, and the core side
// serves nothing after either reset until that reload has come.
module iqc_cdc
  import iqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  // APB side
  input  iqc_cfg_t    committed,
  input  logic [10:0] sram_select,
  input  logic        access_valid,
  input  logic [1:0]  access_kind,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        core_alive,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output iqc_cfg_t    held_cfg,
  // core side
  output iqc_cfg_t    cfg,
  output logic        cfg_restart,
  output logic        cfg_captured,
  input  iqc_status_t status,
  output logic        corr_read_req,
  output logic [1:0]  corr_read_memory,
  output logic [7:0]  corr_read_address,
  input  logic        corr_read_ack,
  input  logic [47:0] corr_read_data,
  output logic        hist_read_req,
  output logic        hist_read_memory,
  output logic [7:0]  hist_read_address,
  input  logic        hist_read_ack,
  input  logic [63:0] hist_read_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_SRAM = 2'd2;

  // Each reset seen in the other domain
  logic core_rst_pclk_n;
  logic core_alive_rst_n;
  logic apb_alive;

  // No scan bypass here: the output only feeds core_alive, and a core reset
  // pulse between two bus clock edges must still be seen there in test mode.
  iqc_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_pclk_n)
  );

  // The core reset reaches the APB side of the handshake only through
  // core_alive, as a synchronous clear. An asynchronous clear there could
  // change access_done while the bus side samples it, and the response and
  // the register update could then disagree. The core_alive synchronizer
  // is cleared only while both sides are in reset. An APB reset alone must
  // not hide a running core from the bus side after its release, and a core
  // reset alone reaches core_alive through the two flops.
  assign core_alive_rst_n = apb_rst_n | core_rst_pclk_n;

  iqc_sync u_core_alive (
    .clk   (pclk),
    .rst_n (core_alive_rst_n),
    .d     (core_rst_pclk_n),
    .q     (core_alive)
  );

  // The APB reset reaches the core side of the handshake the same way,
  // through apb_alive as a synchronous clear. An asynchronous clear there
  // could meet the capture of a configuration word or the issue of an SRAM
  // read, and leave the configuration half updated or a read pipeline
  // waiting for an acknowledge that never comes.
  iqc_sync u_apb_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_alive)
  );

  // Request and acknowledge synchronizers
  logic request;
  logic request_clk;
  logic acknowledge;
  logic acknowledge_pclk;

  iqc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  iqc_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  // APB side: reload first, then the access
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  send_state_t send_state;
  logic        reload_pending;
  logic        serving_access;
  logic        start;
  logic        start_reload;

  // The response of the core is stable while the acknowledge is high
  logic [31:0] response;

  // In an APB reset the send state's reset values (idle, reload pending)
  // would open the held vector's gate at every pclk edge, while the core
  // end may still capture the abandoned write. apb_rst_n keeps the gate
  // shut until the release.
  assign start_reload = reload_pending;
  assign start = apb_rst_n & core_alive & (send_state == SEND_IDLE) & ~acknowledge_pclk
               & (reload_pending | access_valid);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      send_state <= SEND_IDLE;
      reload_pending <= 1'b1;
      serving_access <= 1'b0;
      request <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else if (!core_alive) begin
      send_state <= SEND_IDLE;
      reload_pending <= 1'b1;
      serving_access <= 1'b0;
      request <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            send_state <= SEND_REQUEST;
            serving_access <= ~start_reload;
            request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (acknowledge_pclk) begin
            send_state <= SEND_RELEASE;
            request <= 1'b0;
            if (serving_access) begin
              access_done <= 1'b1;
              access_rdata <= response;
            end else begin
              reload_pending <= 1'b0;
            end
          end
        end
        default: begin
          if (!acknowledge_pclk) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Held vector. It has no reset, so that an APB reset cannot change it
  // under a capture, and it is loaded only while the handshake is idle and
  // the bus side is out of reset.
  logic        held_reload;
  logic [1:0]  held_kind;
  logic [9:0]  held_index;
  logic [10:0] held_select;
  logic        held_clk;

  iqc_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_reload <= start_reload;
    held_kind <= start_reload ? KIND_CONFIG : access_kind;
    held_index <= access_index;
    held_select <= sram_select;
    if (start_reload) begin
      held_cfg <= committed;
    end else begin
      held_cfg <= cfg_write(committed, access_index, access_wdata);
    end
  end

  // Core side
  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_READ,
    SERVE_ACKNOWLEDGE
  } serve_state_t;

  serve_state_t serve_state;
  logic         reloaded;
  logic         serve;
  logic         capture;
  logic         sample_status;
  logic         read_done;
  logic         hist_answered;
  logic [63:0]  read_word;
  logic [31:0]  status_word;

  // A request still up from before a reset of either side is left
  // unanswered, so that the core never carries out an access that the bus
  // side ends with an error. The APB side drops it when it sees the reset
  // and reloads first. The core side serves nothing while apb_alive is low.
  // Outside test mode the synchronized APB reset stays low for more than a
  // pclk period, three clk cycles, so the request synchronizer has seen the
  // dropped request fall before the clear ends. The reload's request rises
  // a pclk period after the release and reaches this side after apb_alive.
  assign serve = request_clk & apb_alive & (held_reload | reloaded);
  assign capture = (serve_state == SERVE_IDLE) & serve & (held_kind == KIND_CONFIG);
  assign sample_status = (serve_state == SERVE_IDLE) & serve & (held_kind == KIND_STATUS);
  assign read_done = (serve_state == SERVE_READ) & (held_select[10] ? hist_answered : corr_read_ack);
  assign read_word = held_select[10] ? hist_read_data : {16'd0, corr_read_data};

  // Both memories' reads take the same address register
  logic read_start;
  logic read_clk;

  assign corr_read_address = hist_read_address;
  assign hist_read_memory = corr_read_memory[0];
  assign read_start = (serve_state == SERVE_IDLE) & serve & (held_kind == KIND_SRAM);

  iqc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read_memory <= '0;
      hist_read_address <= '0;
    end else begin
      corr_read_memory <= held_select[9:8];
      hist_read_address <= held_select[7:0];
    end
  end

  // An APB reset drops the access at this end too. A read that the window or
  // the logger has already issued still ends there, within three cycles,
  // and its acknowledge is not looked at.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      acknowledge <= 1'b0;
      corr_read_req <= 1'b0;
      hist_read_req <= 1'b0;
      hist_answered <= 1'b0;
    end else if (!apb_alive) begin
      serve_state <= SERVE_IDLE;
      acknowledge <= 1'b0;
      corr_read_req <= 1'b0;
      hist_read_req <= 1'b0;
      hist_answered <= 1'b0;
    end else begin
      hist_answered <= hist_read_ack;
      case (serve_state)
        SERVE_IDLE: begin
          if (serve) begin
            if (held_kind == KIND_SRAM) begin
              serve_state <= SERVE_READ;
              corr_read_req <= ~held_select[10];
              hist_read_req <= held_select[10];
            end else begin
              serve_state <= SERVE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        SERVE_READ: begin
          if (read_done) begin
            serve_state <= SERVE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            corr_read_req <= 1'b0;
            hist_read_req <= 1'b0;
          end
        end
        default: begin
          if (!request_clk) begin
            serve_state <= SERVE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response, held while the acknowledge is high. A history word is on
  // hist_read_data only in the cycle of hist_read_ack, so the response takes
  // it then, and the read ends one cycle later to keep the answer's timing
  // at the APB ports.
  logic read_load;
  logic response_enable;
  logic response_clk;

  assign read_load = (serve_state == SERVE_READ) & (held_select[10] ? hist_read_ack : corr_read_ack);
  assign response_enable = sample_status | read_load;

  iqc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_load) begin
      response <= held_index[0] ? read_word[31:0] : read_word[63:32];
    end else begin
      response <= status_word;
    end
  end

  // Core copy of the configuration
  logic cfg_clk;

  iqc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_DEFAULT;
    end else begin
      cfg <= held_cfg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reloaded <= 1'b0;
    end else if (!apb_alive) begin
      reloaded <= 1'b0;
    end else if (capture & held_reload) begin
      reloaded <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_restart <= 1'b0;
      cfg_captured <= 1'b0;
    end else begin
      cfg_restart <= capture & cfg_timing_differs(held_cfg, cfg);
      cfg_captured <= capture;
    end
  end

  // Status word of the held address
  iqc_branch_status_t branch;
  logic [1:0]         branch_index;

  assign branch_index = 2'(held_index[7:5] - 3'd2);
  assign branch = iqc_branch_status_t'(status.branch[branch_index]);

  always_comb begin
    status_word = '0;
    if (held_index[9:5] == '0) begin
      if (held_index[4:0] == 5'h13) begin
        status_word = 32'($signed(status.trk_int));
      end else begin
        status_word = 32'(status.answer_err);
      end
    end else begin
      case (held_index[4:0])
        5'd0: status_word = {10'd0, branch.valid_records, 3'd0, branch.write_pointer, 3'd0, branch.overrun_seen,
                             branch.first_window, branch.armed, branch.fade, branch.held};
        5'd1: status_word = 32'(branch.overruns);
        5'd2: status_word = 32'(branch.missing);
        5'd3: status_word = 32'($signed(branch.est));
        5'd4: status_word = 32'($signed(branch.freq));
        5'd5: status_word = 32'($signed(branch.dc_i));
        5'd6: status_word = 32'($signed(branch.dc_q));
        5'd7: status_word = {branch.peak_angle, 8'd0, branch.peak_position};
        5'd8: status_word = 32'($signed(branch.tap_i[0]));
        5'd9: status_word = 32'($signed(branch.tap_q[0]));
        5'd10: status_word = 32'($signed(branch.tap_i[1]));
        5'd11: status_word = 32'($signed(branch.tap_q[1]));
        5'd12: status_word = 32'($signed(branch.tap_i[2]));
        5'd13: status_word = 32'($signed(branch.tap_q[2]));
        5'd16: status_word = {16'($signed(branch.mom_q[0])), 16'($signed(branch.mom_i[0]))};
        5'd17: status_word = {16'($signed(branch.mom_q[1])), 16'($signed(branch.mom_i[1]))};
        5'd18: status_word = {16'($signed(branch.mom_q[2])), 16'($signed(branch.mom_i[2]))};
        default: status_word = '0;
      endcase
    end
  end

endmodule
