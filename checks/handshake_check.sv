// Core end of the APB handshake and the held vector, bound into the crossing
//
// These registers feed clk registers that only rst_n resets, so they may
// change only at a rising clk edge or while rst_n is low. A change between
// clk edges, as an asynchronous clear from presetn gives, could be seen by
// two of those registers at different times. The held vector, which the
// core captures, may be loaded only at a pclk edge with the bus side out of
// reset and with neither the synchronized request nor the acknowledge up,
// so that nothing changes it while the core may still take it. The check is
// compiled with tb/iqc_tb.sv and fails the run through the testbench's
// fail(). It stays out of the testbench's own file list because sign-off's
// bench must not reach inside the design.
module iqc_tb_handshake_check #(
  parameter int CFG_BITS = 1
) (
  input logic                clk,
  input logic                rst_n,
  input logic                pclk,
  input logic                apb_rst_n,
  input logic [1:0]          serve_state,
  input logic                acknowledge,
  input logic                request_first,
  input logic                request_clk,
  input logic                corr_read_req,
  input logic                hist_read_req,
  input logic                hist_answered,
  input logic [1:0]          corr_read_memory,
  input logic [7:0]          read_address,
  input logic                reloaded,
  input logic                capture,
  input logic                cfg_restart,
  input logic                cfg_captured,
  input logic [CFG_BITS-1:0] cfg,
  input logic                held_reload,
  input logic [1:0]          held_kind,
  input logic [9:0]          held_index,
  input logic [10:0]         held_select,
  input logic [CFG_BITS-1:0] held_cfg
);

  localparam int STATE_BITS = CFG_BITS + 22;

  realtime clk_edge = -1.0;
  bit reset_seen = 1'b0;
  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] last_state;

  assign state = {serve_state, acknowledge, request_first, request_clk, corr_read_req, hist_read_req, hist_answered,
                  corr_read_memory, read_address, reloaded, capture, cfg_restart, cfg_captured, cfg};

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // names of the fields of state that differ, from the top
  function automatic string changed_names(logic [STATE_BITS-1:0] difference);
    string names [14] = '{"serve_state", "acknowledge", "request (first flop)", "request", "corr_read_req",
                          "hist_read_req", "hist_answered", "corr_read_memory", "read address", "reloaded", "capture",
                          "cfg_restart", "cfg_captured", "cfg"};
    int widths [14] = '{2, 1, 1, 1, 1, 1, 1, 2, 8, 1, 1, 1, 1, CFG_BITS};
    string result;
    int top;
    result = "";
    top = STATE_BITS - 1;
    for (int i = 0; i < 14; i++) begin
      logic [STATE_BITS-1:0] field;
      field = difference >> (top - widths[i] + 1);
      field &= ({STATE_BITS{1'b1}} >> (STATE_BITS - widths[i]));
      if (field != '0) result = result == "" ? names[i] : {result, ", ", names[i]};
      top -= widths[i];
    end
    return result;
  endfunction

  // Nothing is judged before the first core reset has acted.
  always @(state) begin
    if (reset_seen && rst_n === 1'b1 && $realtime != clk_edge) begin
      iqc_tb.fail($sformatf("core end of the APB handshake changed between clk edges, %0.3f ns after one: %s",
                            $realtime - clk_edge, changed_names(last_state ^ state)));
    end
    last_state = state;
  end

  // what the core end was doing when presetn fell
  always @(negedge apb_rst_n) begin
    if (reset_seen && rst_n === 1'b1) begin
      $display("handshake check: presetn falls %0.3f ns after a clk edge, serve state %0d, acknowledge %b, %s %b, %s",
               $realtime - clk_edge, serve_state, acknowledge, "reloaded", reloaded,
               $sformatf("request flops %b%b, held kind %0d, held reload %b", request_first, request_clk, held_kind,
                         held_reload));
    end
  end

  // Held vector. The state of the bus side and of the handshake is taken
  // at each pclk edge before the edge's own updates, which is what the
  // held vector's clock gate sees.
  localparam int HELD_BITS = CFG_BITS + 24;

  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] last_held;
  logic edge_reset;
  logic edge_request;
  logic edge_acknowledge;

  assign held = {held_reload, held_kind, held_index, held_select, held_cfg};

  always @(posedge pclk) begin
    edge_reset = apb_rst_n;
    edge_request = request_clk;
    edge_acknowledge = acknowledge;
  end

  // names of the held fields that differ
  function automatic string held_names(logic [HELD_BITS-1:0] difference);
    string result;
    result = "";
    if (difference[HELD_BITS-1]) result = "held_reload";
    if (difference[HELD_BITS-2 -: 2] != '0) result = {result, result == "" ? "" : ", ", "held_kind"};
    if (difference[HELD_BITS-4 -: 10] != '0) result = {result, result == "" ? "" : ", ", "held_index"};
    if (difference[HELD_BITS-14 -: 11] != '0) result = {result, result == "" ? "" : ", ", "held_select"};
    if (difference[CFG_BITS-1:0] != '0) result = {result, result == "" ? "" : ", ", "held_cfg"};
    return result;
  endfunction

  always @(held) begin
    if (reset_seen && (edge_reset !== 1'b1 || edge_request !== 1'b0 || edge_acknowledge !== 1'b0)) begin
      iqc_tb.fail($sformatf("held vector loaded with apb_rst_n %b, request %b and acknowledge %b at the pclk edge: %s",
                            edge_reset, edge_request, edge_acknowledge, held_names(last_held ^ held)));
    end
    last_held = held;
  end

endmodule

bind iqc_cdc iqc_tb_handshake_check #(
  .CFG_BITS($bits(cfg))
) u_handshake_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .pclk             (pclk),
  .apb_rst_n        (apb_rst_n),
  .serve_state      (serve_state),
  .acknowledge      (acknowledge),
  .request_first    (u_request_sync.first),
  .request_clk      (request_clk),
  .corr_read_req    (corr_read_req),
  .hist_read_req    (hist_read_req),
  .hist_answered    (hist_answered),
  .corr_read_memory (corr_read_memory),
  .read_address     (hist_read_address),
  .reloaded         (reloaded),
  .capture          (capture),
  .cfg_restart      (cfg_restart),
  .cfg_captured     (cfg_captured),
  .cfg              (cfg),
  .held_reload      (held_reload),
  .held_kind        (held_kind),
  .held_index       (held_index),
  .held_select      (held_select),
  .held_cfg         (held_cfg)
);
