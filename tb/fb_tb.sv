`timescale 1ns/1ps

module fb_tb;

  // SIZES AND CODES
  localparam int LANES = 8;
  localparam int RECORD_WORDS = 512;
  localparam int MAX_RECORDS = 128;
  localparam int PAGE_BASE = 80;
  localparam int PAGE_STRIDE = 24;
  localparam int GOLDEN_WORDS = 8192;
  localparam int HISTORY = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 64;             // axi_aclk cycles
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int UNLIMITED_CELLS = 32'h7FFFFFFF;
  localparam int L1_DEADLINE = 2000;
  localparam int L1_READ_ALLOWANCE = 24;       // status path and polling, clk cycles
  localparam logic [31:0] L1_CELL_STEP = 32'h9E3779B1;
  localparam int STALL_HISTORY = 1024;         // clk edges
  localparam int ACCEPT_WINDOWS = 8;
  localparam longint ACCEPT_OPEN = 64'h7FFFFFFFFFFFFFFF;
  localparam int RESET_MIX = 12;               // clk cycles around the assertion of rst_n

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT_FRAME = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 2;
  localparam int EXPECT_ANY = 4;

  localparam int RESULT_NONE = 0;
  localparam int RESULT_ACCEPTED = 1;
  localparam int RESULT_REFUSED = 2;
  localparam int RESULT_LOST = 3;

  localparam int KIND_DATA = 0;
  localparam int KIND_L1 = 1;
  localparam int KIND_AUX = 2;
  localparam int KIND_DUMMY = 3;

  localparam int SET_WORKLOAD = 1;
  localparam int SET_BASIC = 2;
  localparam int SET_EMPTY = 3;
  localparam int SET_INTERLEAVING = 4;
  localparam int SET_REFUSAL = 5;
  localparam int SET_RANDOM = 6;
  localparam int SET_TIMING = 10;

  // PORTS OF THE DESIGN
  logic              clk;
  logic              axi_aclk;
  logic              rst_n;
  logic              axi_aresetn;
  logic              scan_en;
  logic              test_mode;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;
  logic [LANES-1:0]  lane_valid;
  logic [LANES-1:0]  lane_ready;
  logic [32*LANES-1:0] lane_cell;
  logic              cell_valid;
  logic              cell_ready;
  logic [31:0]       cell_data;
  logic              cell_first;
  logic              cell_last;
  logic              cell_frame;
  logic [1:0]        cell_kind;
  logic              l1_tx_valid;
  logic              l1_tx_ready;
  logic [31:0]       l1_tx_data;
  logic              l1_tx_last;
  logic              l1_rx_valid;
  logic              l1_rx_ready;
  logic [31:0]       l1_rx_cell;
  logic              l1_rx_last;
  logic [11:0]       s_axi_awaddr;
  logic              s_axi_awvalid;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_wvalid;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready;
  logic [11:0]       s_axi_araddr;
  logic              s_axi_arvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready;

  frame_builder dut (
    .clk            (clk),
    .axi_aclk       (axi_aclk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_cell      (lane_cell),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_data      (cell_data),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .cell_frame     (cell_frame),
    .cell_kind      (cell_kind),
    .l1_tx_valid    (l1_tx_valid),
    .l1_tx_ready    (l1_tx_ready),
    .l1_tx_data     (l1_tx_data),
    .l1_tx_last     (l1_tx_last),
    .l1_rx_valid    (l1_rx_valid),
    .l1_rx_ready    (l1_rx_ready),
    .l1_rx_cell     (l1_rx_cell),
    .l1_rx_last     (l1_rx_last),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle;                          // clk rising edges so far
  int          error_count;
  bit          checks_on;                      // off until the first reset from a random start
  bit          feeds_on;                       // neighbours drive their interfaces
  longint      last_progress;
  longint      cycle_limit;
  int unsigned rng_state;
  longint      figure_symbol_cycles;
  longint      figure_l1_cycles;
  bit          print_figures;

  // Vectors from the reference model
  logic [31:0] vectors [0:RECORD_WORDS*MAX_RECORDS-1];
  logic [31:0] golden [0:GOLDEN_WORDS-1];
  int          record_count;

  // Shadow registers as written
  logic [31:0] shadow [26];
  int          shadow_rec;                     // record that the shadow holds, -1 for other content

  // Resets
  int          core_edges;                     // clk edges since rst_n rose, 0 while low
  int          axi_edges;                      // axi_aclk edges since axi_aresetn rose
  longint      core_reset_assert_cycle;
  bit          commit_since_core_reset;

  // Interleaver
  int          lane_stall [LANES];             // percent of offers withheld
  bit [LANES-1:0] lane_hold;
  logic [27:0] lane_next [LANES];              // count of the cell on offer
  int          lane_first_edge [LANES];        // edge after the reset of the first transfer
  int          lane_budget [LANES];            // cells offered since the core reset, at most

  // L1 encoder, page side
  int          tx_ready_percent;
  logic [31:0] page_buffer [32];
  logic [31:0] expected_page [17];
  int          page_length;
  int          pages_total;
  int          candidate [8];                  // layouts a page may carry, the last page's first
  int          candidate_count;
  int          pages_received;                 // complete pages since the core reset
  int          pages_started;                  // pages whose first word was taken
  int          previous_frame_idx;
  int          page_rec [HISTORY];
  int          page_expect [HISTORY];          // record that COMMIT_FRAME named, -1 none
  logic [31:0] page_crc [HISTORY];
  longint      page_first_cycle [HISTORY];
  logic        tx_pending;
  logic [31:0] tx_data_held;
  logic        tx_last_held;

  // L1 encoder, coded cell side
  int          rx_stall;                       // percent of cycles without an offer
  int          rx_latency;
  int          rx_frame [16];
  logic [31:0] rx_crc [16];
  int          rx_count [16];
  longint      rx_time [16];
  int          rx_fault [16];
  int          rx_head;
  int          rx_tail;
  int          rx_index;
  int          rx_delivered [HISTORY];         // coded cells taken for each frame
  int          l1_fault;                       // 1 marks the last cell early, 2 omits the mark
  int          rx_first_edge;
  longint      rx_taken_cycle [32];            // cycle of each coded cell taken, by its count
  int          rx_taken;                       // coded cells taken since the core reset
  bit          preload_pending;
  logic [31:0] preload_crc;

  // OFDM builder
  int          sink_mode;                      // 0 always ready, 1 random, 2 pause after each symbol, 3 set by the test
  int          sink_percent;
  int          sink_gap;
  int          sink_gap_left;
  bit          sink_hold;                      // holds cell_ready low in mode 0

  // ERRORS.STALL
  longint      stall_last;                     // edge that ended the last stall cycle, -1 for none
  longint      stall_history [STALL_HISTORY];  // stall_last after each edge
  int          stall_cycles;                   // stall cycles since the core reset
  longint      accept_low [ACCEPT_WINDOWS];    // edges between which each accept since the core reset falls
  longint      accept_high [ACCEPT_WINDOWS];
  int          accept_count;

  // Scoreboard
  bit          sb_in_frame;
  int          sb_rec;
  int          sb_frame;
  logic [31:0] sb_crc;
  int          sb_n_p2;
  int          sb_l1_cells;
  int          sb_symbols;
  int          sb_sym;
  int          sb_pos;
  int          sb_len;
  int          sb_addr;
  int          sb_l1;
  int          sb_capacity;
  int          sb_cutoff;
  int          seg_phase;                      // see segment_next
  int          seg_index;
  int          seg_left;
  int          seg_lane;
  int          seg_subslice;
  logic [14:0] prbs_state;
  logic [27:0] lane_expect [LANES];
  longint      sym_first_cycle;
  bit          sb_gap_seen;
  int          l1_out;                         // coded cells sent since the core reset
  longint      l1_out_cycle;                   // the last one's output and transfer cycles
  longint      l1_out_taken;
  int          ready_run;                      // edges in a row with cell_ready high
  int          frames_started;                 // seen at the output since the core reset
  int          frames_done;
  int          frames_total;
  longint      cells_total;
  longint      frame_start_cycle [HISTORY];
  int          frame_rec [HISTORY];
  bit          gap_check;                      // a gap inside a symbol is an error
  bit          stream_timing_check;
  bit          measure_symbols;
  int          gaps_inside;
  bit          golden_on;
  int          golden_index;
  logic        out_pending;
  logic [36:0] out_held;

  // AXI master
  int          axi_delay;                      // largest random wait before a valid or ready
  bit          hold_responses;                 // keep BREADY and RREADY low
  longint      write_handshake_cycle;
  longint      read_handshake_cycle;
  event        commit_handshake;
  int          commit_rec;
  longint      commit_handshake_cycle;
  longint      commit_response_cycle;
  int          commit_pages_started;
  bit          commit_seen_okay;
  int          commit_frame_read;
  int          commit_result_read;
  bit          axi_write_taken;
  bit          axi_read_taken;
  logic        axi_b_pending;
  logic        axi_r_pending;
  logic [1:0]  axi_bresp_held;
  logic [33:0] axi_r_held;
  bit          write_request;
  logic [11:0] write_request_addr;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strb;
  logic [1:0]  write_request_resp;
  bit          write_request_done;
  bit          read_request;
  logic [11:0] read_request_addr;
  logic [31:0] read_request_data;
  logic [1:0]  read_request_resp;
  bit          read_request_done;

  // CLOCKS
  // axi_aclk toggles on every clk rising edge, so its rising edges fall on every other one.
  initial begin
    period_ns = 9.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // REPORTING
  task automatic finish_run();
    if (print_figures) begin
      $display("FIGURE symbol_cycles %0d", figure_symbol_cycles);
      $display("FIGURE l1_cycles %0d", figure_l1_cycles);
    end
    $display("run %s: %0d cycles, %0d frames, %0d cells, %0d pages, %0d errors", test_name, cycle,
             frames_total, cells_total, pages_total, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS) finish_run();
  endtask

  // VECTOR RECORDS
  function automatic logic [31:0] rec_word(input int r, input int w);
    return vectors[r*RECORD_WORDS + w];
  endfunction

  function automatic logic [31:0] rec_reg(input int r, input int n);
    return rec_word(r, 2 + n);
  endfunction

  function automatic int rec_result(input int r);
    return int'(rec_word(r, 1) & 32'h3);
  endfunction

  function automatic int rec_cause(input int r);
    return int'(rec_word(r, 1) >> 4 & 32'h7);
  endfunction

  function automatic int rec_n_p2(input int r);       return int'(rec_reg(r, 0) >> 16 & 32'hF); endfunction
  function automatic int rec_c_p2(input int r);       return int'(rec_reg(r, 0) & 32'h7FFF); endfunction
  function automatic int rec_l1_cells(input int r);   return int'(rec_reg(r, 1) & 32'h7FFF); endfunction
  function automatic int rec_c_data(input int r);     return int'(rec_reg(r, 2) & 32'h7FFF); endfunction
  function automatic int rec_l_data(input int r);     return int'(rec_reg(r, 2) >> 16 & 32'hFFF); endfunction
  function automatic int rec_n_fc(input int r);       return int'(rec_reg(r, 3) & 32'h7FFF); endfunction
  function automatic int rec_num_t2(input int r);     return int'(rec_reg(r, 4) >> 8 & 32'hFF); endfunction
  function automatic int rec_cutoff(input int r);     return int'(rec_reg(r, 5) & 32'hFFF); endfunction
  function automatic int rec_page_words(input int r); return int'(rec_word(r, 34)); endfunction
  function automatic int rec_variants(input int r);   return int'(rec_word(r, 35)); endfunction
  function automatic int rec_symbols(input int r);    return int'(rec_word(r, 39)); endfunction

  function automatic int rec_frame_cells(input int r);
    int total;
    total = rec_n_p2(r) * rec_c_p2(r) + rec_l_data(r) * rec_c_data(r);
    if (rec_n_fc(r) > 0) total = total - rec_c_data(r) + rec_n_fc(r);
    return total;
  endfunction

  function automatic logic [31:0] rec_page(input int r, input int frame_idx, input int n);
    return rec_word(r, PAGE_BASE + PAGE_STRIDE*frame_idx + n);
  endfunction

  function automatic int find_record(input int set_id, input int ordinal);
    for (int r = 1; r <= record_count; r++)
      if (rec_word(r, 0) == (32'hFB000000 | 32'(set_id << 8) | 32'(ordinal))) return r;
    return -1;
  endfunction

  function automatic int next_frame_idx(input int previous, input int num_t2_frames);
    return (previous + 1 >= num_t2_frames) ? 0 : previous + 1;
  endfunction

  function automatic logic [31:0] l1_coded_cell(input logic [31:0] crc, input int index);
    return crc ^ (L1_CELL_STEP * 32'(index));
  endfunction

  // L1 PAGES
  // The model stores the pages of the first FRAME_IDX values. Later ones are formed from
  // the page of FRAME_IDX 0 with the index put in and the CRC-32 taken again.
  function automatic logic [31:0] crc32_step(input logic [31:0] state, input logic bit_in);
    return {state[30:0], 1'b0} ^ ((state[31] ^ bit_in) ? 32'h04C11DB7 : 32'h0);
  endfunction

  task automatic form_page(input int r, input int frame_idx);
    int count;
    int bits;
    logic [31:0] crc;
    count = rec_page_words(r);
    for (int n = 0; n < count - 1; n++) expected_page[n] = rec_page(r, 0, n);
    expected_page[0][31:24] = 8'(frame_idx);
    bits = 79 + 48 * int'(rec_reg(r, 4) & 32'hF) + 48 * int'(rec_reg(r, 7) >> 31);
    crc = rec_reg(r, 9);
    for (int k = 0; k < bits; k++) crc = crc32_step(crc, expected_page[k / 32][31 - k % 32]);
    expected_page[count - 1] = crc;
  endtask

  task automatic expect_page(input int r, input int frame_idx);
    if (frame_idx >= rec_variants(r)) begin
      form_page(r, frame_idx);
    end else begin
      for (int n = 0; n < rec_page_words(r); n++) expected_page[n] = rec_page(r, frame_idx, n);
    end
  endtask

  task automatic check_page_forming();
    for (int r = 1; r <= record_count; r++) begin
      if (rec_result(r) != RESULT_ACCEPTED) continue;
      for (int idx = 0; idx < rec_variants(r); idx++) begin
        form_page(r, idx);
        for (int n = 0; n < rec_page_words(r); n++)
          if (expected_page[n] !== rec_page(r, idx, n))
            fail($sformatf("page of record %0d with FRAME_IDX %0d formed by the bench differs from the model's", r, idx));
      end
    end
  endtask

  // SHADOW REGISTER MAP
  function automatic logic [11:0] shadow_addr(input int n);
    if (n < 10) return 12'h040 + 12'(4*n);
    return 12'h080 + 12'(8*((n - 10) / 2)) + 12'(4*((n - 10) % 2));
  endfunction

  function automatic logic [31:0] shadow_mask(input int n);
    case (n)
      0: return 32'h000F7FFF;
      1: return 32'h00007FFF;
      2: return 32'h0FFF7FFF;
      3: return 32'h00007FFF;
      4: return 32'h00FFFF0F;
      5: return 32'h00000FFF;
      6: return 32'h00007FFF;
      7: return 32'h803FFFFF;
      8: return 32'hFFFFFFFF;
      9: return 32'hFFFFFFFF;
      default: return ((n - 10) % 2 == 0) ? 32'h00FF1FFF : 32'h000003FF;
    endcase
  endfunction

  function automatic int shadow_index(input logic [11:0] addr);
    for (int n = 0; n < 26; n++)
      if (shadow_addr(n) == {addr[11:2], 2'b00}) return n;
    return -1;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic clear_axi_model();
    for (int n = 0; n < 26; n++) shadow[n] = '0;
    shadow_rec = -1;
  endtask

  // DUMMY CELL SEQUENCE
  // Stage 1 of the register is bit 0, loaded with 100101010000000 for stages 1 to 15.
  function automatic logic [14:0] prbs_start();
    return 15'b000_0000_1010_1001;
  endfunction

  function automatic logic [14:0] prbs_step(input logic [14:0] state);
    return {state[13:0], state[13] ^ state[14]};
  endfunction

  task automatic check_prbs();
    logic [14:0] state;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] later;
    state = prbs_start();
    for (int k = 0; k < 1032; k++) begin
      if (k < 32) first[31-k] = state[13] ^ state[14];
      else if (k < 64) second[63-k] = state[13] ^ state[14];
      else if (k >= 1000) later[1031-k] = state[13] ^ state[14];
      state = prbs_step(state);
    end
    if (first !== vectors[3] || second !== vectors[4] || later !== vectors[5])
      fail($sformatf("dummy sequence %08x %08x %08x differs from the model's", first, second, later));
  endtask

  // RESET CHECKS
  always @(posedge clk) begin
    if (!rst_n) core_edges <= 0;
    else if (core_edges < 1000000) core_edges <= core_edges + 1;
  end

  always @(posedge axi_aclk) begin
    if (!axi_aresetn) axi_edges <= 0;
    else if (axi_edges < 1000000) axi_edges <= axi_edges + 1;
  end

  always @(negedge rst_n) begin
    core_reset_assert_cycle = cycle;
    commit_since_core_reset = 0;
    stall_last = -1;
    accept_count = 0;
    if (checks_on) begin
      #(0.01);
      if (lane_ready !== '0 || cell_valid !== 1'b0 || l1_tx_valid !== 1'b0 || l1_rx_ready !== 1'b0)
        fail("core outputs did not fall at the assertion of rst_n");
    end
  end

  always @(negedge axi_aresetn) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    clear_axi_model();
    if (checks_on) begin
      #(0.01);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI outputs did not fall at the assertion of axi_aresetn");
    end
  end

  // Outputs stay low until the internal release on the second edge after the port rises.
  always @(posedge clk) begin
    if (checks_on && !test_mode && (!rst_n || core_edges < 2)) begin
      if (lane_ready !== '0) fail("lane_ready high while the core is in reset");
      if (cell_valid !== 1'b0) fail("cell_valid high while the core is in reset");
      if (l1_tx_valid !== 1'b0) fail("l1_tx_valid high while the core is in reset");
      if (l1_rx_ready !== 1'b0) fail("l1_rx_ready high while the core is in reset");
    end
  end

  always @(posedge axi_aclk) begin
    if (checks_on && !test_mode && (!axi_aresetn || axi_edges < 2)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high while the AXI side is in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid while the AXI side is in reset");
    end
  end

  // INTERLEAVER MODEL
  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        lane_valid[i] <= 1'b0;
        lane_next[i] = '0;
      end else begin
        if (lane_valid[i] && lane_ready[i]) begin
          if (lane_first_edge[i] < 0) lane_first_edge[i] = core_edges + 1;
          lane_next[i] = lane_next[i] + 1;
          last_progress = cycle;
        end
        if (!(lane_valid[i] && !lane_ready[i])) begin
          lane_valid[i] <= feeds_on && !lane_hold[i] && !chance(lane_stall[i])
                           && int'(lane_next[i]) < lane_budget[i];
          lane_cell[32*i +: 32] <= {4'(i), lane_next[i]};
        end
      end
    end
  end

  task automatic offer_lanes_now();
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = 1'b1;
      lane_cell[32*i +: 32] = {4'(i), lane_next[i]};
      lane_first_edge[i] = -1;
    end
  endtask

  // L1 ENCODER MODEL, PAGE SIDE
  task automatic add_candidate(input int r);
    if (r <= 0 || rec_result(r) != RESULT_ACCEPTED) return;
    if (candidate_count == 8) begin
      for (int c = 1; c < 7; c++) candidate[c] = candidate[c+1];
      candidate_count = 7;
    end
    candidate[candidate_count] = r;
    candidate_count = candidate_count + 1;
  endtask

  task automatic return_push(input int frame, input logic [31:0] crc, input int count);
    if (rx_tail - rx_head >= 16) begin
      fail("L1 return queue of the bench overflowed");
      return;
    end
    rx_frame[rx_tail % 16] = frame;
    rx_crc[rx_tail % 16] = crc;
    rx_count[rx_tail % 16] = count;
    rx_time[rx_tail % 16] = cycle + rx_latency;
    rx_fault[rx_tail % 16] = l1_fault;
    l1_fault = 0;
    rx_delivered[frame % HISTORY] = 0;
    rx_tail = rx_tail + 1;
  endtask

  // A page must match one of the layouts committed since the last page, with the
  // FRAME_IDX that follows the last page's.
  task automatic identify_page();
    int found;
    int found_idx;
    int k;
    int r;
    found = -1;
    found_idx = 0;
    k = pages_received;
    for (int c = 0; c < candidate_count && found < 0; c++) begin
      int idx;
      bit same;
      r = candidate[c];
      idx = (k == 0) ? 0 : next_frame_idx(previous_frame_idx, rec_num_t2(r));
      expect_page(r, idx);
      same = (page_length == rec_page_words(r));
      for (int n = 0; n < page_length && same; n++)
        if (page_buffer[n] !== expected_page[n]) same = 0;
      if (same) begin
        found = c;
        found_idx = idx;
      end
    end

    if (found < 0) begin
      int idx;
      fail($sformatf("page %0d (%0d words) matches no committed layout (%0d candidates)", k,
                     page_length, candidate_count));
      if (candidate_count == 0) return;
      r = candidate[0];
      idx = (k == 0) ? 0 : next_frame_idx(previous_frame_idx, rec_num_t2(r));
      expect_page(r, idx);
      for (int n = 0; n < page_length && n < rec_page_words(r); n++)
        if (page_buffer[n] !== expected_page[n])
          $display("  word %0d: %08x, record %0d with FRAME_IDX %0d has %08x", n, page_buffer[n], r, idx,
                   expected_page[n]);
      found = 0;
      found_idx = idx;
    end

    r = candidate[found];
    for (int c = 0; c + found < candidate_count; c++) candidate[c] = candidate[c+found];
    candidate_count = candidate_count - found;
    previous_frame_idx = found_idx;
    page_rec[k % HISTORY] = r;
    page_crc[k % HISTORY] = page_buffer[page_length-1];
    if (page_expect[k % HISTORY] >= 0 && page_expect[k % HISTORY] != r)
      fail($sformatf("page %0d carries record %0d, but COMMIT_FRAME named it for record %0d", k, r,
                     page_expect[k % HISTORY]));
    if (preload_pending && k == 0) begin
      preload_pending = 0;
      if (preload_crc !== page_buffer[page_length-1])
        fail("page 0 differs from the page whose coded cells were returned ahead of it");
    end else begin
      return_push(k, page_buffer[page_length-1], rec_n_p2(r) * rec_l1_cells(r));
    end
    pages_received = pages_received + 1;
    pages_total = pages_total + 1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_tx_ready <= 1'b0;
      page_length = 0;
      tx_pending <= 1'b0;
    end else begin
      if (checks_on && tx_pending && core_edges >= 1
          && (!l1_tx_valid || l1_tx_data !== tx_data_held || l1_tx_last !== tx_last_held))
        fail("l1_tx word changed or withdrawn before it was taken");
      tx_pending <= l1_tx_valid && !l1_tx_ready;
      tx_data_held <= l1_tx_data;
      tx_last_held <= l1_tx_last;

      if (checks_on && l1_tx_valid && l1_tx_ready) begin
        last_progress = cycle;
        if (page_length == 0) begin
          page_first_cycle[pages_started % HISTORY] = cycle;
          pages_started = pages_started + 1;
        end
        if (page_length < 32) page_buffer[page_length] = l1_tx_data;
        page_length = page_length + 1;
        if (l1_tx_last) begin
          identify_page();
          page_length = 0;
        end else if (page_length >= 17) begin
          fail("L1 page longer than 17 words");
          page_length = 0;
        end
      end
      l1_tx_ready <= feeds_on && chance(tx_ready_percent);
    end
  end

  // L1 ENCODER MODEL, CODED CELL SIDE
  // Cells of the first page are offered ahead of it after a reset, as an encoder that
  // knows the coming page would, so that the first transfer can follow the release.
  task automatic preload_page(input int r);
    preload_pending = 1;
    preload_crc = rec_page(r, 0, rec_page_words(r) - 1);
    rx_head = 0;
    rx_tail = 0;
    rx_index = 0;
    return_push(0, preload_crc, rec_n_p2(r) * rec_l1_cells(r));
    rx_time[0] = 0;
    l1_rx_valid = 1'b1;
    l1_rx_cell = l1_coded_cell(preload_crc, 0);
    l1_rx_last = (rx_count[0] == 1);
    rx_first_edge = -1;
  endtask

  function automatic logic rx_last_flag(input int slot, input int index);
    case (rx_fault[slot])
      1: return index == rx_count[slot] - 2;
      2: return 1'b0;
      default: return index == rx_count[slot] - 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_rx_valid <= 1'b0;
      l1_rx_last <= 1'b0;
      rx_head = 0;
      rx_tail = 0;
      rx_index = 0;
      rx_taken = 0;
      l1_out = 0;
    end else begin
      if (l1_rx_valid && l1_rx_ready) begin
        last_progress = cycle;
        if (rx_first_edge < 0) rx_first_edge = core_edges + 1;
        rx_taken_cycle[rx_taken % 32] = cycle;
        rx_taken = rx_taken + 1;
        if (rx_head == rx_tail) begin
          fail("bench offered a coded L1 cell with an empty return queue");
        end else begin
          rx_delivered[rx_frame[rx_head % 16] % HISTORY]++;
          rx_index = rx_index + 1;
          if (rx_index == rx_count[rx_head % 16]) begin
            rx_head = rx_head + 1;
            rx_index = 0;
          end
        end
      end
      if (!(l1_rx_valid && !l1_rx_ready)) begin
        if (rx_head != rx_tail && cycle >= rx_time[rx_head % 16] && feeds_on && !chance(rx_stall)) begin
          l1_rx_valid <= 1'b1;
          l1_rx_cell <= l1_coded_cell(rx_crc[rx_head % 16], rx_index);
          l1_rx_last <= rx_last_flag(rx_head % 16, rx_index);
        end else begin
          l1_rx_valid <= 1'b0;
        end
      end
    end
  end

  // OFDM BUILDER MODEL
  always @(posedge clk) begin
    if (cell_valid && cell_ready && cell_last) sink_gap_left = sink_gap;
    case (sink_mode)
      0: cell_ready <= !sink_hold;
      1: cell_ready <= chance(sink_percent);
      3: ;
      default: begin
        if (sink_gap_left > 0) begin
          cell_ready <= 1'b0;
          sink_gap_left = sink_gap_left - 1;
        end else begin
          cell_ready <= 1'b1;
        end
      end
    endcase
  end

  // STALL FLAG
  // A cell held back after the first of its symbol sets ERRORS.STALL on the edge that ends the cycle.
  always @(posedge clk) begin
    if (!rst_n || !checks_on) begin
      stall_last = -1;
      stall_cycles = 0;
    end else if (cell_valid && !cell_ready && !cell_first) begin
      stall_last = cycle;
      stall_cycles = stall_cycles + 1;
    end
    stall_history[int'(cycle % STALL_HISTORY)] = stall_last;
  end

  // A commit whose accept may clear the flags is open from its COMMIT handshake until BUSY is
  // seen low, and is then kept with that bound if it was accepted.
  task automatic accept_open(input longint low);
    if (accept_count == ACCEPT_WINDOWS) begin
      for (int k = 1; k < ACCEPT_WINDOWS; k++) begin
        accept_low[k-1] = accept_low[k];
        accept_high[k-1] = accept_high[k];
      end
      accept_count = ACCEPT_WINDOWS - 1;
    end
    accept_low[accept_count] = low;
    accept_high[accept_count] = ACCEPT_OPEN;
    accept_count = accept_count + 1;
  endtask

  task automatic accept_close(input bit accepted, input longint high);
    if (accept_count == 0 || accept_high[accept_count-1] != ACCEPT_OPEN) return;
    if (accepted) accept_high[accept_count-1] = high;
    else accept_count = accept_count - 1;
  endtask

  // STALL as a read whose address transfer ends on read_edge returns it: the flag holds a stall
  // cycle that ended on or after the edge of the last accept and before read_edge. The result
  // is 2 where an accept that is not pinned down, or the assertion of rst_n, leaves it open,
  // and 3 where the read is older than the history.
  function automatic int stall_expected(input longint read_edge);
    longint last;
    int possible;
    int certain;
    if (cycle - read_edge >= STALL_HISTORY - 1) return 3;
    if (read_edge + RESET_MIX >= core_reset_assert_cycle && read_edge <= core_reset_assert_cycle + RESET_MIX)
      return 2;
    last = stall_history[int'((read_edge - 1) % STALL_HISTORY)];
    if (last < 0) return 0;
    possible = -1;
    certain = -1;
    for (int k = 0; k < accept_count; k++) begin
      if (accept_low[k] < read_edge) possible = k;
      if (accept_high[k] < read_edge) certain = k;
    end
    if (possible < 0 || last >= accept_high[possible]) return 1;
    if (certain >= 0 && last < accept_low[certain]) return 0;
    return 2;
  endfunction

  // SCOREBOARD
  function automatic int symbol_length(input int r, input int s);
    if (s < rec_n_p2(r)) return rec_c_p2(r);
    if (s == rec_symbols(r) - 1 && rec_n_fc(r) > 0) return rec_n_fc(r);
    return rec_c_data(r);
  endfunction

  // Phases: 0 common and type-1 PLPs, 1 sub-slices, 2 and 3 aux, 4 and 5 dummy, 6 past the end.
  task automatic segment_next();
    while (1) begin
      case (seg_phase)
        0: begin
          seg_index = seg_index + 1;
          if (seg_index < int'(rec_word(sb_rec, 36))) begin
            seg_lane = int'(rec_word(sb_rec, 56 + seg_index) >> 24);
            seg_left = int'(rec_word(sb_rec, 56 + seg_index) & 32'hFFFFFF);
            if (seg_left > 0) return;
          end else begin
            seg_phase = 1;
            seg_index = -1;
            seg_subslice = 0;
          end
        end
        1: begin
          if (rec_word(sb_rec, 37) == 0 || rec_word(sb_rec, 38) == 0) begin
            seg_phase = 2;
          end else begin
            seg_index = seg_index + 1;
            if (seg_index == int'(rec_word(sb_rec, 37))) begin
              seg_index = 0;
              seg_subslice = seg_subslice + 1;
            end
            if (seg_subslice == int'(rec_word(sb_rec, 38))) begin
              seg_phase = 2;
            end else begin
              seg_lane = int'(rec_word(sb_rec, 64 + seg_index) >> 24);
              seg_left = int'(rec_word(sb_rec, 64 + seg_index) & 32'hFFFFFF);
              if (seg_left > 0) return;
            end
          end
        end
        2: begin
          seg_phase = 3;
          seg_left = int'(rec_word(sb_rec, 32));
          if (seg_left > 0) return;
        end
        3: seg_phase = 4;
        4: begin
          seg_phase = 5;
          seg_left = int'(rec_word(sb_rec, 33));
          prbs_state = prbs_start();
          if (seg_left > 0) return;
        end
        5: seg_phase = 6;
        default: begin
          seg_left = 1 << 30;
          return;
        end
      endcase
    end
  endtask

  task automatic start_frame();
    if (pages_received <= frames_started) begin
      fail($sformatf("frame %0d started before its L1 page was streamed in full", frames_started));
      sb_rec = candidate_count > 0 ? candidate[0] : 1;
      sb_crc = '0;
    end else begin
      sb_rec = page_rec[frames_started % HISTORY];
      sb_crc = page_crc[frames_started % HISTORY];
    end
    sb_frame = frames_started;
    frames_started = frames_started + 1;
    frame_start_cycle[sb_frame % HISTORY] = cycle;
    frame_rec[sb_frame % HISTORY] = sb_rec;
    sb_in_frame = 1;
    sb_sym = 0;
    sb_pos = 0;
    sb_addr = 0;
    sb_l1 = 0;
    sb_n_p2 = rec_n_p2(sb_rec);
    sb_l1_cells = rec_l1_cells(sb_rec);
    sb_symbols = rec_symbols(sb_rec);
    sb_capacity = int'(rec_word(sb_rec, 28));
    sb_cutoff = rec_cutoff(sb_rec);
    sb_len = symbol_length(sb_rec, 0);
    seg_phase = 0;
    seg_index = -1;
    seg_left = 0;
  endtask

  // The page of the next frame may start streaming only once this frame has reached its
  // cut-off symbol, so a page that started more than the port latency ahead of the cell
  // seen at the output is early.
  task automatic check_stream_mark();
    int page;
    page = sb_frame + 1;
    if (!stream_timing_check || sb_frame == 0) return;
    if (frame_rec[sb_frame % HISTORY] != frame_rec[(sb_frame-1) % HISTORY]) return;
    if (pages_started > page && page_first_cycle[page % HISTORY] + 6 < cycle)
      fail($sformatf("page %0d started streaming at cycle %0d, before frame %0d reached its cut-off",
                     page, page_first_cycle[page % HISTORY], sb_frame));
  endtask

  // A coded cell taken in the cycle after the one before it keeps up with the stream. With
  // cell_ready high since the earlier cell was decided, two coded cells of a symbol therefore
  // leave no further apart than they came in, and a pair taken back to back leaves back to back.
  task automatic check_l1_pace();
    longint taken;
    if (l1_out >= rx_taken) begin
      fail($sformatf("frame %0d symbol %0d: coded L1 cell %0d sent before it was taken", sb_frame, sb_sym, sb_pos));
      return;
    end
    taken = rx_taken_cycle[l1_out % 32];
    l1_out = l1_out + 1;
    if (sb_pos > 0 && ready_run > cycle - l1_out_cycle + 5
        && cycle - l1_out_cycle > 1 && cycle - l1_out_cycle > taken - l1_out_taken)
      fail($sformatf("frame %0d symbol %0d: coded L1 cell %0d left %0d cycles after the one before, but came in %0d cycles after it",
                     sb_frame, sb_sym, sb_pos, cycle - l1_out_cycle, taken - l1_out_taken));
    l1_out_cycle = cycle;
    l1_out_taken = taken;
  endtask

  task automatic check_cell();
    int expect_kind;
    logic [31:0] expect_data;
    bit expect_first;
    bit expect_last;
    bit expect_frame;

    if (!sb_in_frame) start_frame();
    if (sb_pos == 0) begin
      sym_first_cycle = cycle;
      sb_gap_seen = 0;
      if (sb_sym == sb_cutoff) check_stream_mark();
      if (sb_sym < sb_n_p2) begin
        int needed;
        needed = sb_sym * sb_l1_cells + 8;
        if (needed > sb_n_p2 * sb_l1_cells) needed = sb_n_p2 * sb_l1_cells;
        if (rx_delivered[sb_frame % HISTORY] < needed)
          fail($sformatf("frame %0d P2 symbol %0d started with %0d coded L1 cells returned, %0d needed",
                         sb_frame, sb_sym, rx_delivered[sb_frame % HISTORY], needed));
      end
    end

    expect_first = (sb_pos == 0);
    expect_last = (sb_pos == sb_len - 1);
    expect_frame = (sb_sym == 0 && sb_pos == 0);
    if (sb_sym < sb_n_p2 && sb_pos < sb_l1_cells) begin
      expect_kind = KIND_L1;
      expect_data = l1_coded_cell(sb_crc, sb_l1);
      sb_l1 = sb_l1 + 1;
      check_l1_pace();
    end else begin
      if (seg_left == 0) segment_next();
      case (seg_phase)
        0, 1: begin
          expect_kind = KIND_DATA;
          expect_data = {4'(seg_lane), lane_expect[seg_lane]};
          lane_expect[seg_lane] = lane_expect[seg_lane] + 1;
        end
        3: begin
          expect_kind = KIND_AUX;
          expect_data = rec_reg(sb_rec, 8);
        end
        5: begin
          expect_kind = KIND_DUMMY;
          expect_data = (prbs_state[13] ^ prbs_state[14]) ? 32'hC0000000 : 32'h40000000;
          prbs_state = prbs_step(prbs_state);
        end
        default: begin
          expect_kind = KIND_DUMMY;
          expect_data = 32'hxxxxxxxx;
          fail($sformatf("frame %0d has more data cells than its capacity %0d", sb_frame, sb_capacity));
        end
      endcase
      seg_left = seg_left - 1;
      sb_addr = sb_addr + 1;
    end

    if (cell_kind !== 2'(expect_kind) || cell_data !== expect_data || cell_first !== expect_first
        || cell_last !== expect_last || cell_frame !== expect_frame)
      fail($sformatf("frame %0d symbol %0d cell %0d: kind %0d data %08x markers %0d%0d%0d, expected kind %0d data %08x markers %0d%0d%0d",
                     sb_frame, sb_sym, sb_pos, cell_kind, cell_data, cell_first, cell_last, cell_frame,
                     expect_kind, expect_data, expect_first, expect_last, expect_frame));

    if (golden_on) begin
      logic [31:0] marker;
      marker = {27'd0, cell_frame, cell_last, cell_first, cell_kind};
      if (marker !== golden[4 + 2*golden_index] || cell_data !== golden[5 + 2*golden_index])
        fail($sformatf("cell %0d differs from the model's stream: markers %02x data %08x, model %02x %08x",
                       golden_index, marker, cell_data, golden[4 + 2*golden_index],
                       golden[5 + 2*golden_index]));
      golden_index = golden_index + 1;
      if (golden_index == int'(golden[0])) golden_on = 0;
    end

    sb_pos = sb_pos + 1;
    if (sb_pos == sb_len) begin
      if (measure_symbols && sb_sym >= sb_n_p2 && sb_len == 27404
          && cycle - sym_first_cycle + 1 > figure_symbol_cycles)
        figure_symbol_cycles = cycle - sym_first_cycle + 1;
      sb_sym = sb_sym + 1;
      sb_pos = 0;
      if (sb_sym == sb_symbols) begin
        if (sb_cutoff >= sb_symbols) check_stream_mark();
        if (sb_addr != sb_capacity || sb_l1 != sb_n_p2 * sb_l1_cells)
          fail($sformatf("frame %0d ended after %0d data and %0d L1 cells", sb_frame, sb_addr, sb_l1));
        sb_in_frame = 0;
        frames_done = frames_done + 1;
        frames_total = frames_total + 1;
      end else begin
        sb_len = symbol_length(sb_rec, sb_sym);
      end
    end
  endtask

  task automatic scoreboard_reset();
    sb_in_frame = 0;
    frames_started = 0;
    frames_done = 0;
    pages_received = 0;
    pages_started = 0;
    candidate_count = 0;
    previous_frame_idx = 0;
    for (int i = 0; i < LANES; i++) lane_expect[i] = '0;
    for (int n = 0; n < HISTORY; n++) begin
      page_expect[n] = -1;
      page_rec[n] = 0;
      frame_rec[n] = -1 - n;
      rx_delivered[n] = 0;
    end
  endtask

  always @(posedge clk) begin
    ready_run = cell_ready ? ready_run + 1 : 0;
    if (!rst_n) begin
      if (checks_on && (sb_in_frame || frames_started > 0 || pages_started > 0 || candidate_count > 0))
        scoreboard_reset();
      out_pending <= 1'b0;
    end else if (checks_on) begin
      if (out_pending && core_edges >= 1
          && (!cell_valid || {cell_data, cell_first, cell_last, cell_frame, cell_kind} !== out_held))
        fail("output cell changed or withdrawn before it was taken");
      out_pending <= cell_valid && !cell_ready;
      out_held <= {cell_data, cell_first, cell_last, cell_frame, cell_kind};

      if (cell_valid && cell_ready) begin
        last_progress = cycle;
        cells_total = cells_total + 1;
        check_cell();
      end else if (sb_in_frame && sb_pos > 0 && !cell_valid) begin
        gaps_inside = gaps_inside + 1;
        if (gap_check && !sb_gap_seen)
          fail($sformatf("gap inside frame %0d symbol %0d after cell %0d", sb_frame, sb_sym, sb_pos));
        sb_gap_seen = 1;
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic note_write_handshake(input logic [11:0] addr, input logic [31:0] data,
                                      input logic [3:0] strb);
    write_handshake_cycle = cycle;
    if ({addr[11:2], 2'b00} == ADDR_COMMIT && data[0] && strb[0]) begin
      commit_rec = shadow_rec;
      commit_handshake_cycle = cycle;
      commit_pages_started = pages_started;
      commit_seen_okay = 0;
      ->commit_handshake;
    end
  endtask

  task automatic note_write_response(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [3:0] strb, input logic [1:0] resp, input bit done);
    int n;
    n = shadow_index(addr);
    if (n >= 0 && done && resp == OKAY) begin
      logic [31:0] updated;
      updated = ((shadow[n] & ~byte_mask(strb)) | (data & byte_mask(strb))) & shadow_mask(n);
      if (updated != shadow[n]) shadow_rec = -1;
      shadow[n] = updated;
    end
    if ({addr[11:2], 2'b00} == ADDR_COMMIT && data[0] && strb[0] && (!done || resp == OKAY)) begin
      accept_open(write_handshake_cycle + 1);
      commit_seen_okay = done;
      commit_response_cycle = cycle;
      commit_since_core_reset = 1;
      add_candidate(commit_rec);
    end
  endtask

  // The master drives and samples three quarters into an axi_aclk cycle, after the clk
  // edge inside it, so that nothing it does falls on an edge.
  task automatic axi_tick();
    @(posedge axi_aclk);
    #(period_ns * 1.5);
  endtask

  task automatic axi_write_transfer(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                    output logic [1:0] resp, output bit done);
    int waited;
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    bit response_now;
    done = 0;
    resp = 2'bxx;
    address_taken = 0;
    data_taken = 0;
    axi_tick();
    if (axi_delay > 0) repeat (random_range(0, axi_delay)) axi_tick();
    if (!axi_aresetn) return;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b1;
    if (axi_delay > 0 && chance(30)) begin
      axi_tick();
      if (!axi_aresetn) return;
      if (s_axi_awready) fail("AWREADY without WVALID");
    end
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      #(0.01);
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      if (address_now && data_now) begin
        @(posedge axi_aclk);
        note_write_handshake(addr, data, strb);
        #(period_ns * 1.5);
      end else begin
        axi_tick();
      end
      if (!axi_aresetn) return;
      if (address_now) begin
        address_taken = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1;
        s_axi_wvalid = 1'b0;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03x held off", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    if (axi_delay > 0) repeat (random_range(0, axi_delay)) begin
      axi_tick();
      if (!axi_aresetn) begin
        note_write_response(addr, data, strb, resp, 0);
        return;
      end
    end
    if (!hold_responses) s_axi_bready = 1'b1;
    waited = 0;
    while (1) begin
      #(0.01);
      response_now = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      axi_tick();
      if (!axi_aresetn) begin
        note_write_response(addr, data, strb, resp, 0);
        return;
      end
      if (response_now) break;
      waited = waited + 1;
      if (!hold_responses && waited > AXI_TIMEOUT) begin
        fail($sformatf("write response for %03x held off", addr));
        return;
      end
    end
    s_axi_bready = 1'b0;
    last_progress = cycle;
    done = 1;
    note_write_response(addr, data, strb, resp, 1);
  endtask

  task automatic axi_read_transfer(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                   output bit done);
    int waited;
    bit taken;
    done = 0;
    resp = 2'bxx;
    data = 'x;
    axi_tick();
    if (axi_delay > 0) repeat (random_range(0, axi_delay)) axi_tick();
    if (!axi_aresetn) return;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    waited = 0;
    while (1) begin
      #(0.01);
      taken = s_axi_arvalid && s_axi_arready;
      axi_tick();
      if (!axi_aresetn) return;
      if (taken) break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03x held off", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    read_handshake_cycle = cycle - 1;
    if (axi_delay > 0) repeat (random_range(0, axi_delay)) begin
      axi_tick();
      if (!axi_aresetn) return;
    end
    if (!hold_responses) s_axi_rready = 1'b1;
    waited = 0;
    while (1) begin
      #(0.01);
      taken = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      axi_tick();
      if (!axi_aresetn) return;
      if (taken) break;
      waited = waited + 1;
      if (!hold_responses && waited > AXI_TIMEOUT) begin
        fail($sformatf("read data for %03x held off", addr));
        return;
      end
    end
    s_axi_rready = 1'b0;
    last_progress = cycle;
    done = 1;
  endtask

  // One process per channel carries every transfer, so its code is built only once.
  initial begin
    write_request = 0;
    forever begin
      wait (write_request);
      axi_write_transfer(write_request_addr, write_request_data, write_request_strb, write_request_resp,
                         write_request_done);
      write_request = 0;
    end
  end

  initial begin
    read_request = 0;
    forever begin
      wait (read_request);
      axi_read_transfer(read_request_addr, read_request_data, read_request_resp, read_request_done);
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    wait (!write_request);
    write_request_addr = addr;
    write_request_data = data;
    write_request_strb = strb;
    write_request = 1;
    wait (!write_request);
    resp = write_request_resp;
    done = write_request_done;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    wait (!read_request);
    read_request_addr = addr;
    read_request = 1;
    wait (!read_request);
    data = read_request_data;
    resp = read_request_resp;
    done = read_request_done;
  endtask

  // AXI PROTOCOL CHECKS
  always @(posedge axi_aclk) begin
    if (checks_on && axi_aresetn && axi_edges >= 2) begin
      if (s_axi_awready !== s_axi_wready) fail("AWREADY and WREADY differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("AWREADY without AWVALID and WVALID");
      if (s_axi_awready && s_axi_bvalid) fail("write taken while a write response waits");
      if (s_axi_arready && !s_axi_arvalid) fail("ARREADY without ARVALID");
      if (s_axi_arready && s_axi_rvalid) fail("read taken while read data waits");
      if (axi_write_taken && !s_axi_bvalid) fail("BVALID did not rise in the cycle after the write");
      if (axi_read_taken && !s_axi_rvalid) fail("RVALID did not rise in the cycle after the read");
      if (axi_b_pending && (!s_axi_bvalid || s_axi_bresp !== axi_bresp_held))
        fail("write response changed before it was taken");
      if (axi_r_pending && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp} !== axi_r_held))
        fail("read data changed before it was taken");
      if (s_axi_bvalid && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) fail("BRESP neither OKAY nor SLVERR");
      if (s_axi_rvalid && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) fail("RRESP neither OKAY nor SLVERR");
    end
    axi_write_taken = axi_aresetn && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    axi_read_taken = axi_aresetn && s_axi_arvalid && s_axi_arready;
    axi_b_pending <= axi_aresetn && s_axi_bvalid && !s_axi_bready;
    axi_r_pending <= axi_aresetn && s_axi_rvalid && !s_axi_rready;
    axi_bresp_held <= s_axi_bresp;
    axi_r_held <= {s_axi_rdata, s_axi_rresp};
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (checks_on && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // REGISTER ACCESS
  function automatic bit resp_matches(input logic [1:0] resp, input int expected);
    if (expected == EXPECT_ANY) return resp === OKAY || resp === SLVERR;
    return resp === 2'(expected);
  endfunction

  task automatic write_reg_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int expected);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("write to %03x did not complete", addr));
    else if (!resp_matches(resp, expected))
      fail($sformatf("write of %08x to %03x answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic read_reg_body(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) begin
      fail($sformatf("read of %03x did not complete", addr));
      data = '0;
    end else if (resp !== OKAY) begin
      fail($sformatf("read of %03x answered %0d", addr, resp));
    end
  endtask

  task automatic read_expect_body(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("register %03x reads %08x, expected %08x", addr, data, expected));
  endtask

  task automatic check_shadow();
    for (int n = 0; n < 26; n++) read_expect(shadow_addr(n), shadow[n]);
  endtask

  // STATUS with the checks that hold away from the assertion of rst_n
  task automatic read_status_body(output logic [31:0] status);
    longint start;
    start = cycle;
    read_reg(ADDR_STATUS, status);
    if (status[31:9] != 0 || status[7] != 0) fail($sformatf("STATUS reserved bits set: %08x", status));
    if (status[1] && status[8]) fail("RUNNING read while CORE_RESET is high");
    if (start > core_reset_assert_cycle + 12) begin
      if (!commit_since_core_reset && status[8]) fail("RUNNING set with no commit since the core reset");
      if (rst_n && frames_started > 0 && !status[1] && !status[8]) fail("RUNNING low while frames are sent");
    end
  endtask

  task automatic load_config_body(input int r);
    int first;
    first = (axi_delay > 0) ? random_range(0, 25) : 0;
    for (int k = 0; k < 26; k++) begin
      int n;
      n = (first + k) % 26;
      if (shadow[n] != rec_reg(r, n)) write_reg(shadow_addr(n), rec_reg(r, n), 4'hF, EXPECT_OKAY);
    end
    shadow_rec = r;
  endtask

  task automatic commit(input int expected);
    write_reg(ADDR_COMMIT, 32'h1, 4'hF, expected);
  endtask

  // Polls STATUS until BUSY falls, checks the outcome against the model, and checks that
  // COMMIT_FRAME names a page that could still take the layout.
  task automatic await_commit_body(input longint timeout, input bit allow_lost);
    logic [31:0] status;
    logic [31:0] value;
    longint limit;
    int r;
    limit = cycle + timeout;
    r = commit_rec;
    commit_frame_read = -1;
    commit_result_read = -1;
    while (1) begin
      read_status(status);
      if (!status[0]) break;
      if (cycle > limit) begin
        fail($sformatf("commit of record %0d still busy after %0d cycles", r, timeout));
        return;
      end
    end
    commit_result_read = int'(status[3:2]);
    accept_close(commit_result_read == RESULT_ACCEPTED, cycle);
    $display("cycle %0d: commit of record %0d ended with RESULT %0d CAUSE %0d after %0d cycles", cycle, r,
             commit_result_read, status[6:4], cycle - commit_handshake_cycle);
    if (commit_result_read == RESULT_LOST || commit_result_read == RESULT_NONE) begin
      if (!allow_lost) fail($sformatf("commit of record %0d ended with RESULT %0d", r, commit_result_read));
      return;
    end
    if (r <= 0) return;
    if (commit_result_read != rec_result(r)
        || int'(status[6:4]) != (rec_result(r) == RESULT_REFUSED ? rec_cause(r) : 0)) begin
      fail($sformatf("commit of record %0d ended with RESULT %0d CAUSE %0d, the model gives %0d and %0d",
                     r, commit_result_read, status[6:4], rec_result(r), rec_cause(r)));
      return;
    end
    if (commit_result_read != RESULT_ACCEPTED) return;

    read_reg(ADDR_COMMIT_FRAME, value);
    if (value[31:16] != 0) fail("COMMIT_FRAME reserved bits set");
    commit_frame_read = int'(value[15:0]);
    if (core_reset_assert_cycle >= commit_handshake_cycle) return;
    if (commit_frame_read < commit_pages_started || commit_frame_read > pages_started)
      fail($sformatf("COMMIT_FRAME %0d, but pages %0d to %0d were the ones not yet streamed",
                     commit_frame_read, commit_pages_started, pages_started));
    page_expect[commit_frame_read % HISTORY] = r;
    if (pages_received > commit_frame_read && page_rec[commit_frame_read % HISTORY] != r)
      fail($sformatf("COMMIT_FRAME %0d names record %0d, but that page carries record %0d",
                     commit_frame_read, r, page_rec[commit_frame_read % HISTORY]));

    if (commit_seen_okay && commit_frame_read == commit_pages_started) begin
      longint spent;
      spent = cycle - commit_response_cycle;
      if (spent > figure_l1_cycles) figure_l1_cycles = spent;
      if (spent > L1_DEADLINE + L1_READ_ALLOWANCE)
        fail($sformatf("page of record %0d complete %0d cycles after the commit response", r, spent));
    end else if (commit_frame_read > 0 && frames_started >= commit_frame_read) begin
      longint spent;
      spent = cycle - frame_start_cycle[(commit_frame_read - 1) % HISTORY];
      if (spent > L1_DEADLINE + L1_READ_ALLOWANCE)
        fail($sformatf("page of waiting record %0d complete %0d cycles after frame %0d started", r,
                       spent, commit_frame_read - 1));
    end
  endtask

  // Engines for the tasks that the tests call most, so each is built once
  bit          write_reg_request;
  logic [11:0] write_reg_addr;
  logic [31:0] write_reg_data;
  logic [3:0]  write_reg_strb;
  int          write_reg_expected;
  bit          read_reg_request;
  logic [11:0] read_reg_addr;
  logic [31:0] read_reg_data;
  bit          frames_request;
  int          frames_request_count;
  longint      frames_request_timeout;

  initial begin
    write_reg_request = 0;
    forever begin
      wait (write_reg_request);
      write_reg_body(write_reg_addr, write_reg_data, write_reg_strb, write_reg_expected);
      write_reg_request = 0;
    end
  end

  initial begin
    read_reg_request = 0;
    forever begin
      wait (read_reg_request);
      read_reg_body(read_reg_addr, read_reg_data);
      read_reg_request = 0;
    end
  end

  initial begin
    frames_request = 0;
    forever begin
      wait (frames_request);
      wait_until_frames_body(frames_request_count, frames_request_timeout);
      frames_request = 0;
    end
  end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int expected);
    wait (!write_reg_request);
    write_reg_addr = addr;
    write_reg_data = data;
    write_reg_strb = strb;
    write_reg_expected = expected;
    write_reg_request = 1;
    wait (!write_reg_request);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    wait (!read_reg_request);
    read_reg_addr = addr;
    read_reg_request = 1;
    wait (!read_reg_request);
    data = read_reg_data;
  endtask

  task automatic wait_until_frames(input int count, input longint timeout);
    wait (!frames_request);
    frames_request_count = count;
    frames_request_timeout = timeout;
    frames_request = 1;
    wait (!frames_request);
  endtask

  bit          expect_request;
  logic [11:0] expect_request_addr;
  logic [31:0] expect_request_value;
  bit          status_request;
  logic [31:0] status_request_value;
  bit          load_request;
  int          load_request_rec;
  bit          await_request;
  longint      await_request_timeout;
  bit          await_request_lost;

  initial begin
    expect_request = 0;
    forever begin
      wait (expect_request);
      read_expect_body(expect_request_addr, expect_request_value);
      expect_request = 0;
    end
  end

  initial begin
    status_request = 0;
    forever begin
      wait (status_request);
      read_status_body(status_request_value);
      status_request = 0;
    end
  end

  initial begin
    load_request = 0;
    forever begin
      wait (load_request);
      load_config_body(load_request_rec);
      load_request = 0;
    end
  end

  initial begin
    await_request = 0;
    forever begin
      wait (await_request);
      await_commit_body(await_request_timeout, await_request_lost);
      await_request = 0;
    end
  end

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    wait (!expect_request);
    expect_request_addr = addr;
    expect_request_value = expected;
    expect_request = 1;
    wait (!expect_request);
  endtask

  task automatic read_status(output logic [31:0] status);
    wait (!status_request);
    status_request = 1;
    wait (!status_request);
    status = status_request_value;
  endtask

  task automatic load_config(input int r);
    wait (!load_request);
    load_request_rec = r;
    load_request = 1;
    wait (!load_request);
  endtask

  task automatic await_commit(input longint timeout, input bit allow_lost);
    wait (!await_request);
    await_request_timeout = timeout;
    await_request_lost = allow_lost;
    await_request = 1;
    wait (!await_request);
  endtask

  task automatic commit_config(input int r, input longint timeout);
    load_config(r);
    commit(EXPECT_OKAY);
    await_commit(timeout, 0);
  endtask

  task automatic wait_until_frames_body(input int count, input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (frames_done < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("only %0d of %0d frames done after %0d cycles", frames_done, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_frames(input int count, input longint timeout);
    wait_until_frames(frames_done + count, timeout);
  endtask

  task automatic wait_started(input int frame, input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (frames_started <= frame) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d not started after %0d cycles", frame, timeout));
        return;
      end
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_reset_flag(input bit level, input longint timeout);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout;
    while (1) begin
      read_reg(ADDR_STATUS, status);
      if (status[1] == level) return;
      if (cycle > limit) begin
        fail($sformatf("STATUS.CORE_RESET not %0d after %0d cycles", level, timeout));
        return;
      end
    end
  endtask

  task automatic check_stall(input logic [31:0] value);
    int expected;
    expected = stall_expected(read_handshake_cycle);
    if (expected == 3) fail($sformatf("ERRORS read on edge %0d judged too late", read_handshake_cycle));
    if (expected < 2 && value[2] !== expected[0])
      fail($sformatf("ERRORS %08x read on edge %0d: STALL should be %0d, the last stall cycle ended on edge %0d",
                     value, read_handshake_cycle, expected, stall_history[int'((read_handshake_cycle - 1) % STALL_HISTORY)]));
  endtask

  // The flags other than STALL as given, and STALL as the stall cycles seen at the output decide it
  task automatic check_errors(input logic [31:0] flags);
    logic [31:0] value;
    read_reg(ADDR_ERRORS, value);
    if ({value[31:3], value[1:0]} !== {flags[31:3], flags[1:0]})
      fail($sformatf("ERRORS reads %08x, expected %08x apart from STALL", value, flags));
    check_stall(value);
  endtask

  task automatic check_frame_count();
    logic [31:0] value;
    int low;
    int high;
    low = frames_started - 1;
    read_reg(ADDR_FRAME_COUNT, value);
    high = frames_started + 1;
    if (int'(value[15:0]) < low || int'(value[15:0]) > high || value[31:16] != 0)
      fail($sformatf("FRAME_COUNT %0d, frames seen %0d", value, frames_started));
  endtask

  // FEEDS
  task automatic feeds_steady();
    for (int i = 0; i < LANES; i++) lane_stall[i] = 0;
    lane_hold = '0;
    tx_ready_percent = 100;
    rx_stall = 0;
    rx_latency = 24;
    sink_mode = 0;
    axi_delay = 0;
    gap_check = 1;
    stream_timing_check = 1;
  endtask

  task automatic feeds_random();
    for (int i = 0; i < LANES; i++) lane_stall[i] = random_range(0, 35);
    lane_hold = '0;
    tx_ready_percent = random_range(30, 95);
    rx_stall = random_range(0, 40);
    rx_latency = random_range(1, 80);
    sink_mode = 1;
    sink_percent = random_range(45, 95);
    axi_delay = random_range(1, 4);
    gap_check = 0;
    stream_timing_check = 0;
  endtask

  // RESETS
  // Resets change a quarter of a clk period after an edge, asserted after a clk edge and
  // released after an edge of their own clock.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(input bit offer_first);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    if (offer_first) offer_lanes_now();
  endtask

  task automatic assert_axi_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    axi_aresetn = 1'b0;
  endtask

  task automatic release_axi_reset();
    @(posedge axi_aclk);
    #(period_ns / 4.0);
    axi_aresetn = 1'b1;
  endtask

  task automatic core_reset(input int length);
    assert_core_reset();
    repeat (length - 1) @(posedge clk);
    release_core_reset(0);
  endtask

  // Both resets at the start of a run, longer than their minimum. From a random start an
  // internal reset can begin low and so never fall in simulation, which leaves logic behind
  // a gated clock as it started. The clocks therefore run with both resets high for a few
  // cycles before the first assertion, and nothing is judged until then.
  task automatic reset_all();
    feeds_on = 0;
    wait_clk(5);
    #(period_ns / 4.0);
    checks_on = 1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    clear_axi_model();
    wait_clk(20);
    release_axi_reset();
    release_core_reset(0);
    wait_clk(4);
    feeds_on = 1;
  endtask

  // The first transfer offered on a port in the cycle after its reset rises must be taken
  // within four edges of its clock, and not before the release on the second.
  task automatic check_first_transfers(input bit lanes_checked, input bit l1_checked);
    wait_clk(6);
    if (lanes_checked)
      for (int i = 0; i < LANES; i++)
        if (lane_first_edge[i] < 3 || lane_first_edge[i] > 4)
          fail($sformatf("lane %0d took its first cell on edge %0d after the reset", i, lane_first_edge[i]));
    if (l1_checked && (rx_first_edge < 3 || rx_first_edge > 4))
      fail($sformatf("L1 return took its first cell on edge %0d after the reset", rx_first_edge));
  endtask

  // A write offered as a reset rises, taken on an edge from earliest to the fourth.
  task automatic axi_first_write(input logic [11:0] addr, input logic [31:0] data, input int earliest);
    int edges;
    bit taken;
    logic [1:0] response;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    edges = 0;
    taken = 0;
    while (!taken && edges <= 8) begin
      @(posedge axi_aclk);
      edges = edges + 1;
      #(period_ns * 1.5);
      taken = s_axi_awready && s_axi_wready;
    end
    edges = edges + 1;
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (edges < earliest || edges > 4) fail($sformatf("first AXI write taken on edge %0d after the reset", edges));
    taken = 0;
    while (!taken) begin
      #(0.01);
      taken = s_axi_bvalid;
      response = s_axi_bresp;
      axi_tick();
      edges = edges + 1;
      if (edges > 16) begin
        fail("no response to the first AXI write");
        break;
      end
    end
    s_axi_bready = 1'b0;
    if (response !== OKAY) begin
      fail("first AXI write not answered OKAY");
    end else begin
      int n;
      n = shadow_index(addr);
      if (n >= 0 && shadow[n] != (data & shadow_mask(n))) shadow_rec = -1;
      if (n >= 0) shadow[n] = data & shadow_mask(n);
    end
  endtask

  // A read offered as rst_n rises, which the AXI side takes without waiting for the core.
  task automatic axi_first_read(input logic [11:0] addr, output logic [31:0] data);
    int edges;
    bit taken;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    taken = 0;
    while (!taken && edges <= 8) begin
      @(posedge axi_aclk);
      edges = edges + 1;
      #(period_ns * 1.5);
      taken = s_axi_arready;
    end
    edges = edges + 1;
    axi_tick();
    s_axi_arvalid = 1'b0;
    if (edges > 4) fail($sformatf("first AXI read taken on edge %0d after the reset", edges));
    data = 'x;
    taken = 0;
    while (!taken) begin
      #(0.01);
      taken = s_axi_rvalid;
      data = s_axi_rdata;
      if (taken && s_axi_rresp !== OKAY) fail($sformatf("first AXI read of %03x answered %0d", addr, s_axi_rresp));
      axi_tick();
      edges = edges + 1;
      if (edges > 16) begin
        fail("no data for the first AXI read");
        break;
      end
    end
    s_axi_rready = 1'b0;
    last_progress = cycle;
  endtask

  // TESTS
`include "fb_tb_tests.svh"

  // START
  initial begin
    error_count = 0;
    checks_on = 0;
    feeds_on = 0;
    print_figures = 0;
    figure_symbol_cycles = 0;
    figure_l1_cycles = 0;
    frames_total = 0;
    cells_total = 0;
    pages_total = 0;
    last_progress = 0;
    cycle_limit = 3000000;
    gaps_inside = 0;
    golden_on = 0;
    golden_index = 0;
    measure_symbols = 0;
    hold_responses = 0;
    commit_rec = -1;
    commit_seen_okay = 0;
    commit_pages_started = 0;
    commit_response_cycle = 0;
    commit_handshake_cycle = 0;
    preload_pending = 0;
    l1_fault = 0;
    rx_first_edge = -1;
    sink_gap_left = 0;
    sink_hold = 0;
    sink_gap = 0;
    stall_last = -1;
    stall_cycles = 0;
    accept_count = 0;
    for (int n = 0; n < STALL_HISTORY; n++) stall_history[n] = -1;
    sink_percent = 100;
    core_reset_assert_cycle = 0;
    commit_since_core_reset = 0;
    core_edges = 1000000;
    axi_edges = 1000000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_cell = '0;
    lane_hold = '0;
    cell_ready = 1'b0;
    l1_tx_ready = 1'b0;
    l1_rx_valid = 1'b0;
    l1_rx_cell = '0;
    l1_rx_last = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_write_taken = 0;
    axi_read_taken = 0;
    axi_b_pending = 0;
    axi_r_pending = 0;
    tx_pending = 0;
    out_pending = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_next[i] = '0;
      lane_first_edge[i] = -1;
      lane_budget[i] = UNLIMITED_CELLS;
    end
    rx_head = 0;
    rx_tail = 0;
    rx_index = 0;
    rx_taken = 0;
    l1_out = 0;
    l1_out_cycle = 0;
    l1_out_taken = 0;
    ready_run = 0;
    page_length = 0;
    scoreboard_reset();
    clear_axi_model();
    feeds_steady();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 1;

    $readmemh("tests/cases/fb_configs.hex", vectors);
    $readmemh("tests/cases/fb_golden.hex", golden);
    if (vectors[0] !== 32'hFB5E7000 || vectors[2] !== RECORD_WORDS) begin
      $display("ERROR: tests/cases/fb_configs.hex is missing or has another format");
      $display("BENCH FAIL");
      $finish;
    end
    record_count = int'(vectors[1]);
    check_prbs();
    check_page_forming();

    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "sweep_core": test_sweep_core();
      "sweep_axi": test_sweep_axi();
      "reviews_a": test_reviews_a();
      "reviews_b": test_reviews_b();
      "registers": test_registers();
      "underflow_lanes": test_underflow_lanes();
      "stall": test_stall();
      "axi_reset_result": test_axi_reset_result();
      "shift_reset": test_shift_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
