// APB slave and committed configuration
//
// The address is decoded in the setup phase, so local registers answer in the
// first access cycle. Configuration writes and reads of core status and SRAM
// words are handed to the clock crossing, and the access ends when it
// answers, or with an error when the core is in reset. A configuration
// register takes its new value only when the core has captured it.
module iqc_apb
  import iqc_pkg::*;
#(
  parameter int TAPS = 2
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output iqc_cfg_t    committed,
  output logic [10:0] sram_select,
  output logic        access_valid,
  output logic [1:0]  access_kind,
  output logic [9:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        core_alive,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  iqc_cfg_t    held_cfg
);

  localparam logic [31:0] ID_VALUE = 32'h4951_4302;

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_PARAM = 10'h001;
  localparam logic [9:0] INDEX_CTRL = 10'h002;
  localparam logic [9:0] INDEX_NLOG2 = 10'h003;
  localparam logic [9:0] INDEX_GUARD = 10'h004;
  localparam logic [9:0] INDEX_WINDOW = 10'h005;
  localparam logic [9:0] INDEX_FRAME = 10'h006;
  localparam logic [9:0] INDEX_FRAME_GAP = 10'h007;
  localparam logic [9:0] INDEX_LOOP = 10'h008;
  localparam logic [9:0] INDEX_TRACK = 10'h009;
  localparam logic [9:0] INDEX_FADE = 10'h00a;
  localparam logic [9:0] INDEX_SRAM_SEL = 10'h010;
  localparam logic [9:0] INDEX_SRAM_LO = 10'h011;
  localparam logic [9:0] INDEX_ANSWER_ERR = 10'h014;

  // Kinds of core access
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_SRAM = 2'd2;

  // Setup phase decode
  logic [9:0]  index;
  logic        aligned;
  logic        is_config;
  logic        is_branch_status;
  logic        is_core_read;
  logic        in_range;
  logic        accept;
  logic [31:0] local_data;

  assign index = apb_addr[11:2];
  assign aligned = apb_addr[1:0] == 2'b00;
  assign is_config = (index >= INDEX_CTRL && index <= INDEX_FADE) || (index >= 10'h00c && index <= 10'h00f);
  assign is_branch_status = (index[9:8] == 2'b00) && (index[7:5] >= 3'd2) && (index[7:5] <= 3'd5)
                          && (index[4:0] <= 5'd13 || (index[4:0] >= 5'd16 && index[4:0] <= 5'd18));
  assign is_core_read = (index >= INDEX_SRAM_LO && index <= INDEX_ANSWER_ERR) || is_branch_status;
  // The synchronized APB reset ends up to two cycles after presetn, so the
  // setup phase of the first access can pass unseen; an access is therefore
  // taken in the first cycle in which it is selected and not yet taken
  assign accept = apb_sel & ~apb_ready & ~access_valid;

  always_comb begin
    case (index)
      INDEX_NLOG2: in_range = apb_wdata[4:0] >= 5'd11 && apb_wdata[4:0] <= 5'd16;
      INDEX_GUARD: in_range = apb_wdata[14:0] >= 15'd1 && apb_wdata[14:0] <= 15'd16384;
      INDEX_TRACK: in_range = apb_wdata[11:8] <= 4'd11 && apb_wdata[20:16] != 5'd0;
      INDEX_SRAM_SEL: in_range = apb_wdata[10:8] <= 3'd5;
      default: in_range = 1'b1;
    endcase
  end

  // Local read data
  always_comb begin
    local_data = '0;
    case (index)
      INDEX_ID: local_data = ID_VALUE;
      INDEX_PARAM: local_data = 32'(TAPS);
      INDEX_CTRL: local_data = {25'd0, committed.fade_en, committed.trk_en, committed.log_en, committed.freq_en,
                                committed.corr_en, committed.adapt_en, committed.dc_en};
      INDEX_NLOG2: local_data = 32'(committed.nlog2);
      INDEX_GUARD: local_data = 32'(committed.guard);
      INDEX_WINDOW: local_data = 32'(committed.window);
      INDEX_FRAME: local_data = 32'(committed.frame_syms);
      INDEX_FRAME_GAP: local_data = 32'(committed.frame_gap);
      INDEX_LOOP: local_data = {1'b0, committed.freq_shift, 1'b0, committed.win_leak, 3'd0, committed.win_scale,
                                3'd0, committed.mu_shift, 4'd0, committed.dc_shift};
      INDEX_TRACK: local_data = {11'd0, committed.restore_dist, 4'd0, committed.amp_shift, 4'd0, committed.trk_shift};
      INDEX_FADE: local_data = {committed.fade_high, committed.fade_low};
      10'h00c: local_data = 32'($signed(committed.base_freq[0]));
      10'h00d: local_data = 32'($signed(committed.base_freq[1]));
      10'h00e: local_data = 32'($signed(committed.base_freq[2]));
      10'h00f: local_data = 32'($signed(committed.base_freq[3]));
      INDEX_SRAM_SEL: local_data = 32'(sram_select);
      default: local_data = '0;
    endcase
  end

  // Transfer control and response
  logic commit;
  logic select_write;

  assign commit = access_valid & access_done & (access_kind == KIND_CONFIG);
  assign select_write = accept & aligned & apb_write & (index == INDEX_SRAM_SEL) & in_range;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      access_valid <= 1'b0;
      access_kind <= KIND_CONFIG;
      access_index <= '0;
      access_wdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      if (access_valid) begin
        if (access_done) begin
          apb_ready <= 1'b1;
          access_valid <= 1'b0;
          if (access_kind != KIND_CONFIG) begin
            apb_rdata <= access_rdata;
          end
        end else if (!core_alive) begin
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
          access_valid <= 1'b0;
        end
      end else if (accept) begin
        access_index <= index;
        access_wdata <= apb_wdata;
        if (!aligned) begin
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
        end else if (apb_write) begin
          if (is_config && in_range) begin
            if (core_alive) begin
              access_valid <= 1'b1;
              access_kind <= KIND_CONFIG;
            end else begin
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
            end
          end else begin
            apb_ready <= 1'b1;
            apb_slverr <= ~select_write;
          end
        end else if (is_core_read) begin
          if (core_alive) begin
            access_valid <= 1'b1;
            access_kind <= (index == INDEX_SRAM_LO || index == INDEX_SRAM_LO + 10'd1) ? KIND_SRAM : KIND_STATUS;
          end else begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end
        end else if (is_config || index == INDEX_ID || index == INDEX_PARAM || index == INDEX_SRAM_SEL) begin
          apb_ready <= 1'b1;
          apb_rdata <= local_data;
        end else begin
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
        end
      end
    end
  end

  // Register banks
  logic config_clk;
  logic select_clk;

  iqc_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  iqc_clock_gate u_select_gate (
    .clk         (pclk),
    .enable      (select_write),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // The crossing's held vector is the committed configuration with the
  // access's word written, and it stays so until the access ends.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= CFG_DEFAULT;
    end else begin
      committed <= held_cfg;
    end
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= '0;
    end else begin
      sram_select <= apb_wdata[10:0];
    end
  end

endmodule
