// AXI4-Lite register slave with the shadow configuration and the AXI side of the commit handshake.
module fb_axi_regs
  import fb_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic         axi_aclk,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // CORE DOMAIN
  output fb_config_t   shadow,
  output logic         commit_request,
  output logic         settled,            // out of reset for two edges
  input  logic         commit_acknowledge,
  input  logic         core_rst_n,
  input  logic [1:0]   core_result,
  input  logic [2:0]   core_cause,
  input  logic [15:0]  commit_frame,
  input  logic [15:0]  frame_count,
  input  logic [2:0]   errors,
  input  logic [NUM_LANES-1:0] errors_lane,
  input  logic         running
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COMMIT_FRAME = 10'h003;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h004;
  localparam logic [9:0] WORD_ERRORS = 10'h005;

  // SHADOW REGISTER MAP
  localparam int SHADOW_WORDS = 26;

  localparam logic [9:0] SHADOW_INDEX [SHADOW_WORDS] = '{
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017, 10'h018, 10'h019,
    10'h020, 10'h021, 10'h022, 10'h023, 10'h024, 10'h025, 10'h026, 10'h027,
    10'h028, 10'h029, 10'h02A, 10'h02B, 10'h02C, 10'h02D, 10'h02E, 10'h02F
  };

  localparam logic [31:0] SHADOW_MASK [SHADOW_WORDS] = '{
    32'h000F_7FFF,                  // FRAME_P2
    32'h0000_7FFF,                  // FRAME_L1
    32'h0FFF_7FFF,                  // FRAME_DATA
    32'h0000_7FFF,                  // FRAME_FC
    32'h00FF_FF0F,                  // FRAME_MISC
    32'h0000_0FFF,                  // STREAM_CUTOFF
    32'h0000_7FFF,                  // SUBSLICES
    32'h803F_FFFF,                  // AUX_CFG
    32'hFFFF_FFFF,                  // AUX_CELL
    32'hFFFF_FFFF,                  // L1_CRC_INIT
    32'h00FF_1FFF, 32'h0000_03FF,   // PLP_CFG(0), PLP_BLOCKS(0)
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF,
    32'h00FF_1FFF, 32'h0000_03FF
  };

  logic        write_ready;
  logic        read_ready;
  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [31:0] byte_mask;
  logic        commit_bit;
  logic        commit_accept;
  logic        shadow_write_hit;
  logic        busy;
  logic        busy_next;
  logic        own_commit;     // a commit accepted since the AXI reset is in progress
  logic        acknowledge_seen;
  logic        core_reset;
  logic        outcome_clk;
  logic        handshake_clk;
  logic        commit_clk;
  logic        read_clk;
  logic [31:0] read_value;
  logic [31:0] shadow_read;
  logic        read_mapped;

  logic [31:0]            shadow_word [SHADOW_WORDS];
  logic [SHADOW_WORDS-1:0] write_hit;
  logic [SHADOW_WORDS-1:0] read_hit;

  // HANDSHAKES
  // Ready is registered, so it rises the cycle after the valid signals and stays for one cycle.
  assign write_fire = write_ready;
  assign read_fire = read_ready;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // With no valid and no ready or response up, every flag holds.
  fb_clock_gate u_handshake_gate (
    .clk(axi_aclk),
    .enable(s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || write_ready || read_ready || s_axi_bvalid ||
        s_axi_rvalid),
    .test_enable(scan_en),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
      read_ready <= !read_ready && s_axi_arvalid && !s_axi_rvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        if (shadow_write_hit) begin
          s_axi_bresp <= own_commit ? RESP_SLVERR : RESP_OKAY;
        end else if (write_word == WORD_COMMIT) begin
          s_axi_bresp <= (commit_bit && (busy || core_reset)) ? RESP_SLVERR : RESP_OKAY;
        end else begin
          s_axi_bresp <= RESP_SLVERR;
        end
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // DECODE
  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];

  for (genvar k = 0; k < SHADOW_WORDS; k++) begin : g_hit
    assign write_hit[k] = write_word == SHADOW_INDEX[k];
    assign read_hit[k] = read_word == SHADOW_INDEX[k];
  end

  assign shadow_write_hit = |write_hit;
  assign commit_bit = s_axi_wdata[0] && s_axi_wstrb[0];
  assign commit_accept = write_fire && (write_word == WORD_COMMIT) && commit_bit && !busy && !core_reset;

  // SHADOW REGISTERS
  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign byte_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
  end

  for (genvar k = 0; k < SHADOW_WORDS; k++) begin : g_shadow
    logic        word_clk;
    logic [31:0] word_q;

    fb_clock_gate u_gate (
      .clk(axi_aclk),
      .enable(write_fire && write_hit[k] && !own_commit),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= ((s_axi_wdata & byte_mask) | (word_q & ~byte_mask)) & SHADOW_MASK[k];
      end
    end

    assign shadow_word[k] = word_q;
  end

  assign shadow.c_p2 = shadow_word[0][14:0];
  assign shadow.n_p2 = shadow_word[0][19:16];
  assign shadow.l1_cells = shadow_word[1][14:0];
  assign shadow.c_data = shadow_word[2][14:0];
  assign shadow.l_data = shadow_word[2][27:16];
  assign shadow.n_fc = shadow_word[3][14:0];
  assign shadow.num_plp = shadow_word[4][3:0];
  assign shadow.num_t2_frames = shadow_word[4][15:8];
  assign shadow.l1_change_counter = shadow_word[4][23:16];
  assign shadow.stream_cutoff = shadow_word[5][11:0];
  assign shadow.num_subslices = shadow_word[6][14:0];
  assign shadow.aux_cells = shadow_word[7][21:0];
  assign shadow.num_aux = shadow_word[7][31];
  assign shadow.aux_cell = shadow_word[8];
  assign shadow.l1_crc_init = shadow_word[9];

  for (genvar i = 0; i < LANES_MAX; i++) begin : g_plp
    assign shadow.plp_id[i] = shadow_word[10 + 2 * i][7:0];
    assign shadow.plp_type[i] = shadow_word[10 + 2 * i][9:8];
    assign shadow.plp_mod[i] = shadow_word[10 + 2 * i][11:10];
    assign shadow.plp_fec_type[i] = shadow_word[10 + 2 * i][12];
    assign shadow.plp_p_i[i] = shadow_word[10 + 2 * i][23:16];
    assign shadow.plp_num_blocks[i] = shadow_word[11 + 2 * i][9:0];
  end

  // COMMIT HANDSHAKE
  // The core's reset state changes asynchronously, so it is synchronized, and the acknowledge goes
  // through the same stages. A core reset clears the acknowledge at the first clk edge after it starts, so the
  // reset is seen no later than the fall. The synchronizer resets to "busy, core in reset", and BUSY stays high
  // until it has settled, because a core that is finishing a confirmed commit would otherwise read
  // as idle for two cycles after an AXI reset and a new COMMIT could merge with the old one.
  logic [1:0] settle;     // edges since the AXI reset, while the synchronizer fills
  logic       outcome_armed;

  fb_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_sync (
    .clk(axi_aclk),
    .rst_n(axi_rst_n),
    .data_in({commit_acknowledge, !core_rst_n}),
    .data_out({acknowledge_seen, core_reset})
  );

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];
  assign busy_next = commit_accept || !settled || (!core_reset && (commit_request || acknowledge_seen));

  // BUSY low in this cycle and the next, with no acknowledge and the three flags low, holds them all.
  fb_clock_gate u_commit_gate (
    .clk(axi_aclk),
    .enable(busy || busy_next || acknowledge_seen || commit_request || outcome_armed || own_commit),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      commit_request <= 1'b0;
      busy <= 1'b1;
      outcome_armed <= 1'b0;
      own_commit <= 1'b0;
    end else begin
      busy <= busy_next;
      if (commit_accept) begin
        own_commit <= 1'b1;
      end else if (!busy_next) begin
        own_commit <= 1'b0;
      end
      if (commit_accept) begin
        commit_request <= 1'b1;
      end else if (acknowledge_seen || core_reset) begin
        commit_request <= 1'b0;
      end
      if (commit_accept || (settled && acknowledge_seen)) begin
        outcome_armed <= 1'b1;
      end else if (!busy_next) begin
        outcome_armed <= 1'b0;
      end
    end
  end

  // COMMIT OUTCOME
  // Taken when BUSY falls after a commit. A core reset ends the commit as lost. The core's result and
  // cause hold from before the acknowledge falls, so they are timed paths from clk.
  logic [1:0] result;
  logic [2:0] cause;

  fb_clock_gate u_outcome_gate (
    .clk(axi_aclk),
    .enable(busy && !busy_next && outcome_armed),
    .test_enable(scan_en),
    .gated_clk(outcome_clk)
  );

  always_ff @(posedge outcome_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      result <= RESULT_NONE;
      cause <= '0;
    end else if (core_reset) begin
      result <= RESULT_LOST;
      cause <= '0;
    end else begin
      result <= core_result;
      cause <= core_cause;
    end
  end

  // READ DATA
  // The shadow words are combined as an AND-OR tree, since at most one of them is addressed.
  // Core registers read 0 while the core is in reset.
  always_comb begin
    shadow_read = '0;
    for (int k = 0; k < SHADOW_WORDS; k++) begin
      shadow_read = shadow_read | (shadow_word[k] & {32{read_hit[k]}});
    end
  end

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID: read_value = {16'h4642, 8'h03, 8'(NUM_LANES)};
      WORD_COMMIT: read_value = '0;
      WORD_STATUS: read_value = {23'd0, running && !core_reset, 1'b0, cause, result, core_reset, busy};
      WORD_COMMIT_FRAME: read_value = core_reset ? 32'd0 : {16'd0, commit_frame};
      WORD_FRAME_COUNT: read_value = core_reset ? 32'd0 : {16'd0, frame_count};
      WORD_ERRORS: read_value = core_reset ? 32'd0 : {16'd0, 8'(errors_lane), 5'd0, errors};
      default: begin
        read_mapped = |read_hit;
        read_value = shadow_read;
      end
    endcase
  end

  fb_clock_gate u_read_gate (
    .clk(axi_aclk),
    .enable(read_fire),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
