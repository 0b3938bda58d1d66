diff -u a/tb/fb_tb.sv b/tb/fb_tb.sv
--- a/tb/fb_tb.sv
+++ b/tb/fb_tb.sv
@@ -13,6 +13,7 @@
   localparam int MAX_ERRORS = 20;
   localparam int AXI_TIMEOUT = 64;             // axi_aclk cycles
   localparam int WATCHDOG_CYCLES = 60000;
+  localparam int UNLIMITED_CELLS = 32'h7FFFFFFF;
   localparam int L1_DEADLINE = 2000;
   localparam int L1_READ_ALLOWANCE = 24;       // status path and polling, clk cycles
   localparam logic [31:0] L1_CELL_STEP = 32'h9E3779B1;
@@ -174,6 +175,7 @@
   bit [LANES-1:0] lane_hold;
   logic [27:0] lane_next [LANES];              // count of the cell on offer
   int          lane_first_edge [LANES];        // edge after the reset of the first transfer
+  int          lane_budget [LANES];            // cells offered since the core reset, at most
 
   // L1 encoder, page side
   int          tx_ready_percent;
@@ -208,6 +210,8 @@
   int          rx_delivered [HISTORY];         // coded cells taken for each frame
   int          l1_fault;                       // 1 marks the last cell early, 2 omits the mark
   int          rx_first_edge;
+  longint      rx_taken_cycle [32];            // cycle of each coded cell taken, by its count
+  int          rx_taken;                       // coded cells taken since the core reset
   bit          preload_pending;
   logic [31:0] preload_crc;
 
@@ -216,6 +220,7 @@
   int          sink_percent;
   int          sink_gap;
   int          sink_gap_left;
+  bit          sink_hold;                      // holds cell_ready low in mode 0
 
   // Scoreboard
   bit          sb_in_frame;
@@ -241,6 +246,10 @@
   logic [27:0] lane_expect [LANES];
   longint      sym_first_cycle;
   bit          sb_gap_seen;
+  int          l1_out;                         // coded cells sent since the core reset
+  longint      l1_out_cycle;                   // the last one's output and transfer cycles
+  longint      l1_out_taken;
+  int          ready_run;                      // edges in a row with cell_ready high
   int          frames_started;                 // seen at the output since the core reset
   int          frames_done;
   int          frames_total;
@@ -563,7 +572,8 @@
           last_progress = cycle;
         end
         if (!(lane_valid[i] && !lane_ready[i])) begin
-          lane_valid[i] <= feeds_on && !lane_hold[i] && !chance(lane_stall[i]);
+          lane_valid[i] <= feeds_on && !lane_hold[i] && !chance(lane_stall[i])
+                           && int'(lane_next[i]) < lane_budget[i];
           lane_cell[32*i +: 32] <= {4'(i), lane_next[i]};
         end
       end
@@ -730,10 +740,14 @@
       rx_head = 0;
       rx_tail = 0;
       rx_index = 0;
+      rx_taken = 0;
+      l1_out = 0;
     end else begin
       if (l1_rx_valid && l1_rx_ready) begin
         last_progress = cycle;
         if (rx_first_edge < 0) rx_first_edge = core_edges + 1;
+        rx_taken_cycle[rx_taken % 32] = cycle;
+        rx_taken = rx_taken + 1;
         if (rx_head == rx_tail) begin
           fail("bench offered a coded L1 cell with an empty return queue");
         end else begin
@@ -761,7 +775,7 @@
   always @(posedge clk) begin
     if (cell_valid && cell_ready && cell_last) sink_gap_left = sink_gap;
     case (sink_mode)
-      0: cell_ready <= 1'b1;
+      0: cell_ready <= !sink_hold;
       1: cell_ready <= chance(sink_percent);
       default: begin
         if (sink_gap_left > 0) begin
@@ -878,6 +892,25 @@
                      page, page_first_cycle[page % HISTORY], sb_frame));
   endtask
 
+  // A coded cell taken in the cycle after the one before it keeps up with the stream. With
+  // cell_ready high since the earlier cell was decided, two coded cells of a symbol therefore
+  // leave no further apart than they came in, and a pair taken back to back leaves back to back.
+  task automatic check_l1_pace();
+    longint taken;
+    if (l1_out >= rx_taken) begin
+      fail($sformatf("frame %0d symbol %0d: coded L1 cell %0d sent before it was taken", sb_frame, sb_sym, sb_pos));
+      return;
+    end
+    taken = rx_taken_cycle[l1_out % 32];
+    l1_out = l1_out + 1;
+    if (sb_pos > 0 && ready_run > cycle - l1_out_cycle + 5
+        && cycle - l1_out_cycle > 1 && cycle - l1_out_cycle > taken - l1_out_taken)
+      fail($sformatf("frame %0d symbol %0d: coded L1 cell %0d left %0d cycles after the one before, but came in %0d cycles after it",
+                     sb_frame, sb_sym, sb_pos, cycle - l1_out_cycle, taken - l1_out_taken));
+    l1_out_cycle = cycle;
+    l1_out_taken = taken;
+  endtask
+
   task automatic check_cell();
     int expect_kind;
     logic [31:0] expect_data;
@@ -907,6 +940,7 @@
       expect_kind = KIND_L1;
       expect_data = l1_coded_cell(sb_crc, sb_l1);
       sb_l1 = sb_l1 + 1;
+      check_l1_pace();
     end else begin
       if (seg_left == 0) segment_next();
       case (seg_phase)
@@ -989,6 +1023,7 @@
   endtask
 
   always @(posedge clk) begin
+    ready_run = cell_ready ? ready_run + 1 : 0;
     if (!rst_n) begin
       if (checks_on && (sb_in_frame || frames_started > 0 || pages_started > 0 || candidate_count > 0))
         scoreboard_reset();
@@ -1749,6 +1784,43 @@
     end
   endtask
 
+  // A read offered as rst_n rises, which the AXI side takes without waiting for the core.
+  task automatic axi_first_read(input logic [11:0] addr, output logic [31:0] data);
+    int edges;
+    bit taken;
+    s_axi_araddr = addr;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    edges = 0;
+    taken = 0;
+    while (!taken && edges <= 8) begin
+      @(posedge axi_aclk);
+      edges = edges + 1;
+      #(period_ns * 1.5);
+      taken = s_axi_arready;
+    end
+    edges = edges + 1;
+    axi_tick();
+    s_axi_arvalid = 1'b0;
+    if (edges > 4) fail($sformatf("first AXI read taken on edge %0d after the reset", edges));
+    data = 'x;
+    taken = 0;
+    while (!taken) begin
+      #(0.01);
+      taken = s_axi_rvalid;
+      data = s_axi_rdata;
+      if (taken && s_axi_rresp !== OKAY) fail($sformatf("first AXI read of %03x answered %0d", addr, s_axi_rresp));
+      axi_tick();
+      edges = edges + 1;
+      if (edges > 16) begin
+        fail("no data for the first AXI read");
+        break;
+      end
+    end
+    s_axi_rready = 1'b0;
+    last_progress = cycle;
+  endtask
+
   // TESTS
 `include "fb_tb_tests.svh"
 
@@ -1779,6 +1851,7 @@
     l1_fault = 0;
     rx_first_edge = -1;
     sink_gap_left = 0;
+    sink_hold = 0;
     sink_gap = 0;
     sink_percent = 100;
     core_reset_assert_cycle = 0;
@@ -1814,10 +1887,16 @@
     for (int i = 0; i < LANES; i++) begin
       lane_next[i] = '0;
       lane_first_edge[i] = -1;
+      lane_budget[i] = UNLIMITED_CELLS;
     end
     rx_head = 0;
     rx_tail = 0;
     rx_index = 0;
+    rx_taken = 0;
+    l1_out = 0;
+    l1_out_cycle = 0;
+    l1_out_taken = 0;
+    ready_run = 0;
     page_length = 0;
     scoreboard_reset();
     clear_axi_model();
@@ -1853,6 +1932,7 @@
       "reviews_a": test_reviews_a();
       "reviews_b": test_reviews_b();
       "registers": test_registers();
+      "underflow_lanes": test_underflow_lanes();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -u a/tb/fb_tb_tests.svh b/tb/fb_tb_tests.svh
--- a/tb/fb_tb_tests.svh
+++ b/tb/fb_tb_tests.svh
@@ -45,13 +45,14 @@
     rx_stall = 20;
     tx_ready_percent = 60;
     wait_until_frames(3, 300000);
+    check_errors(32'h0);
   endtask
 
   // RANDOM CONFIGURATIONS AND STALLS
   task automatic random_reads();
     logic [31:0] value;
     case (random_range(0, 5))
-      0: read_expect(ADDR_ID, 32'h46420108);
+      0: read_expect(ADDR_ID, 32'h46420208);
       1: check_frame_count();
       2: begin
         int n;
@@ -61,7 +62,8 @@
       3: read_status(value);
       4: begin
         read_reg(ADDR_ERRORS, value);
-        if (value[31:2] != 0) fail("ERRORS reserved bits set");
+        if (value[31:16] != 0 || value[7:2] != 0) fail($sformatf("ERRORS reserved bits set: %08x", value));
+        if (value[0] != |value[15:8]) fail($sformatf("ERRORS %08x: UNDERFLOW is not the OR of the lane flags", value));
       end
       default: read_expect(ADDR_COMMIT, 32'h0);
     endcase
@@ -95,7 +97,8 @@
     begin
       logic [31:0] value;
       read_reg(ADDR_ERRORS, value);
-      if (value[31:1] != 0) fail($sformatf("ERRORS %08x after a run with a correct L1 return", value));
+      if (value[31:16] != 0 || value[7:1] != 0 || value[0] != |value[15:8])
+        fail($sformatf("ERRORS %08x after a run with a correct L1 return", value));
     end
   endtask
 
@@ -183,7 +186,7 @@
     read_expect(ADDR_FRAME_COUNT, 32'h0);
     read_expect(ADDR_ERRORS, 32'h0);
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
-    read_expect(ADDR_ID, 32'h46420108);
+    read_expect(ADDR_ID, 32'h46420208);
     commit_config(a, 20000);
     wait_until_frames(2, 20000);
 
@@ -457,7 +460,7 @@
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
     read_expect(ADDR_FRAME_COUNT, 32'h0);
     read_expect(ADDR_ERRORS, 32'h0);
-    read_expect(ADDR_ID, 32'h46420108);
+    read_expect(ADDR_ID, 32'h46420208);
     write_reg(shadow_addr(8), rec_reg(a, 8), 4'hF, EXPECT_OKAY);
     shadow_rec = a;
     while (cycle < core_reset_assert_cycle + 300) read_reg(ADDR_STATUS, value);
@@ -531,6 +534,16 @@
     wait_until_frames(2, 40000);
     check_errors(32'h0);
 
+    // The same with the encoder offering half of the time
+    // The return buffer runs empty, and coded cells then come in alone or in pairs, which
+    // must leave the block as they came.
+    gap_check = 0;
+    rx_stall = 50;
+    wait_frames(2, 60000);
+    rx_stall = 0;
+    gap_check = 1;
+    check_errors(32'h0);
+
     // R9 and R7: interleaving frames over 1, 2 and 3 T2-frames, encoder ready at random
     tx_ready_percent = 30;
     commit_config(find_record(SET_INTERLEAVING, 0), 40000);
@@ -623,7 +636,7 @@
     reset_all();
 
     // Reset values and read-only registers
-    read_expect(ADDR_ID, 32'h46420108);
+    read_expect(ADDR_ID, 32'h46420208);
     read_expect(ADDR_COMMIT, 32'h0);
     read_expect(ADDR_STATUS, 32'h0);
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
@@ -641,7 +654,7 @@
     write_reg(ADDR_COMMIT_FRAME, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
     write_reg(ADDR_FRAME_COUNT, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
     write_reg(ADDR_ERRORS, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
-    read_expect(ADDR_ID, 32'h46420108);
+    read_expect(ADDR_ID, 32'h46420208);
     read_expect(ADDR_STATUS, 32'h0);
 
     // Byte strobes, field masks and the ignored address bits
@@ -655,6 +668,16 @@
     end
     check_shadow();
 
+    // Address and data on the write channel with both valid signals low
+    for (int n = 0; n < 26; n++) begin
+      axi_tick();
+      s_axi_awaddr = shadow_addr(n);
+      s_axi_wdata = ~shadow[n];
+      s_axi_wstrb = 4'hF;
+      repeat (3) axi_tick();
+    end
+    check_shadow();
+
     // COMMIT writes that start nothing
     write_reg(ADDR_COMMIT, 32'hFFFFFFFE, 4'hF, EXPECT_OKAY);
     write_reg(ADDR_COMMIT, 32'h00000001, 4'hE, EXPECT_OKAY);
@@ -718,7 +741,7 @@
     end
     lane_hold[2] = 1'b0;
     wait_frames(1, 20000);
-    check_errors(32'h1);
+    check_errors(32'h401);
     gap_check = 1;
     gaps_inside = 0;
     commit_config(b, 20000);
@@ -749,7 +772,7 @@
     wait_clk(16);
     release_axi_reset();
     release_core_reset(0);
-    read_expect(ADDR_ID, 32'h46420108);
+    read_expect(ADDR_ID, 32'h46420208);
     write_reg(shadow_addr(2), 32'h00030064, 4'hF, EXPECT_OKAY);
     read_expect(shadow_addr(2), 32'h00030064);
     wait_clk(8);
@@ -761,3 +784,332 @@
     wait_until_frames(commit_frame_read + 1, 20000);
   endtask
 
+  // UNDERFLOW FLAGS OF EACH LANE
+  int          starved_symbol [LANES];         // symbol in which the mapper waited for the lane
+  int          accept_refilled;                // lane refilled after the COMMIT in the accept sweep
+  int          accept_emptied;                 // lane refilled before it
+  int          room_lane;                      // lane that runs empty in the output room sweep
+
+  function automatic int lane_frame_cells(input int r, input int lane);
+    int total;
+    total = 0;
+    for (int n = 0; n < int'(rec_word(r, 36)); n++)
+      if (int'(rec_word(r, 56 + n) >> 24) == lane) total = total + int'(rec_word(r, 56 + n) & 32'hFFFFFF);
+    for (int n = 0; n < int'(rec_word(r, 37)); n++)
+      if (int'(rec_word(r, 64 + n) >> 24) == lane)
+        total = total + int'(rec_word(r, 38)) * int'(rec_word(r, 64 + n) & 32'hFFFFFF);
+    return total;
+  endfunction
+
+  // Cells of a type-2 lane in one sub-slice
+  function automatic int lane_subslice_cells(input int r, input int lane);
+    return lane_frame_cells(r, lane) / int'(rec_word(r, 38));
+  endfunction
+
+  // Budget that empties the lane before its cell index of the given frame after the core reset
+  function automatic int lane_stop(input int r, input int lane, input int frame, input int index);
+    return frame * lane_frame_cells(r, lane) + index;
+  endfunction
+
+  task automatic lanes_unlimited();
+    for (int i = 0; i < LANES; i++) lane_budget[i] = UNLIMITED_CELLS;
+  endtask
+
+  // Waits until the lane has given its last cell, and checks that the output then stops inside
+  // a symbol, which shows that the mapper waits for the lane.
+  task automatic await_starved(input int lane, input int cycles, input longint timeout);
+    longint limit;
+    int gaps_before;
+    limit = cycle + timeout;
+    while (int'(lane_expect[lane]) < lane_budget[lane]) begin
+      @(posedge clk);
+      if (cycle > limit) begin
+        fail($sformatf("lane %0d still has cells after %0d cycles", lane, timeout));
+        return;
+      end
+    end
+    starved_symbol[lane] = sb_sym;
+    $display("cycle %0d: lane %0d empty in frame %0d symbol %0d after cell %0d", cycle, lane, sb_frame, sb_sym,
+             sb_pos);
+    if (!sb_in_frame || sb_pos == 0)
+      fail($sformatf("lane %0d ran empty outside a symbol (symbol %0d cell %0d)", lane, sb_sym, sb_pos));
+    gaps_before = gaps_inside;
+    wait_clk(cycles);
+    if (gaps_inside - gaps_before < cycles - 8 || int'(lane_expect[lane]) != lane_budget[lane])
+      fail($sformatf("output did not stop while lane %0d was empty", lane));
+  endtask
+
+  // A lane that runs empty before the first cell of a symbol holds the symbol back, which is not
+  // an underflow.
+  task automatic await_starved_at_symbol(input int lane, input int cycles, input longint timeout);
+    longint limit;
+    longint cells_before;
+    int idle;
+    limit = cycle + timeout;
+    while (int'(lane_expect[lane]) < lane_budget[lane]) begin
+      @(posedge clk);
+      if (cycle > limit) begin
+        fail($sformatf("lane %0d still has cells after %0d cycles", lane, timeout));
+        return;
+      end
+    end
+
+    // Other lanes go on until the mapper needs this one
+    cells_before = cells_total;
+    idle = 0;
+    while (idle < 20) begin
+      @(posedge clk);
+      idle = (cells_total == cells_before) ? idle + 1 : 0;
+      cells_before = cells_total;
+      if (cycle > limit) begin
+        fail($sformatf("output did not stop while lane %0d was empty", lane));
+        return;
+      end
+    end
+    $display("cycle %0d: lane %0d empty in frame %0d before symbol %0d", cycle, lane, sb_frame, sb_sym);
+    if (!sb_in_frame || sb_pos != 0)
+      fail($sformatf("lane %0d ran empty inside symbol %0d (after cell %0d), not before it", lane, sb_sym, sb_pos));
+    wait_clk(cycles);
+    if (cells_total != cells_before) fail($sformatf("output went on while lane %0d was empty", lane));
+  endtask
+
+  // Core reset of minimum length, with a read of ERRORS offered as it ends. The lanes offer
+  // nothing afterwards until the caller gives them a budget.
+  task automatic core_reset_read_errors();
+    logic [31:0] value;
+    assert_core_reset();
+    for (int i = 0; i < LANES; i++) lane_budget[i] = 0;
+    repeat (16) @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    axi_first_read(ADDR_ERRORS, value);
+    if (value !== 32'h0) fail($sformatf("ERRORS %08x in the first read after a core reset", value));
+    wait_core_reset_flag(0, 200);
+    read_expect(ADDR_ERRORS, 32'h0);
+  endtask
+
+  // One point of the accept sweep. The mapper waits for the second lane, and so sets its flag in
+  // every cycle, from before the COMMIT until the lane is refilled offset cycles after the COMMIT
+  // handshake. The first lane's flag is set and the lane refilled before the COMMIT. Each point
+  // starts from a core reset on the same clock phase, so the accept falls on the same cycle after
+  // the handshake every time.
+  task automatic accept_point(input int r, input int offset, output bit kept);
+    int first;
+    int second;
+    logic [31:0] value;
+    logic [31:0] flags;
+    first = accept_emptied;
+    second = accept_refilled;
+    flags = 32'h1 | (32'h100 << second);
+    @(posedge axi_aclk);
+    core_reset(16);
+    lanes_unlimited();
+    lane_budget[first] = lane_stop(r, first, 1, 2);
+    lane_budget[second] = lane_stop(r, second, 1, lane_subslice_cells(r, second) + 2);
+    wait_core_reset_flag(0, 200);
+    commit_config(r, 20000);
+    await_starved(first, 20, 20000);
+    lane_budget[first] = UNLIMITED_CELLS;
+    await_starved(second, 20, 20000);
+    check_errors(flags | (32'h100 << first));
+
+    fork
+      begin
+        commit(EXPECT_OKAY);
+        await_commit(20000, 0);
+      end
+      begin
+        @(commit_handshake);
+        repeat (offset) @(posedge clk);
+        #(period_ns / 4.0);
+        lane_budget[second] = UNLIMITED_CELLS;
+      end
+    join
+    read_reg(ADDR_ERRORS, value);
+    kept = value[0];
+    $display("accept sweep: lane %0d refilled %0d cycles after the COMMIT handshake, ERRORS %08x", second,
+             offset, value);
+    if (value !== 32'h0 && value !== flags)
+      fail($sformatf("ERRORS %08x after an accept, lane %0d refilled %0d cycles after the COMMIT handshake; expected 0 or %08x",
+                     value, second, offset, flags));
+  endtask
+
+  // One point of the output room sweep. The OFDM builder stops taking cells when the lane has
+  // given all but lead of its cells, so that the output fills up about when the mapper reaches
+  // the empty lane. The lane is refilled before the output drains again.
+  task automatic room_point(input int r, input int lead, output bit kept);
+    logic [31:0] value;
+    logic [31:0] flags;
+    flags = 32'h1 | (32'h100 << room_lane);
+    @(posedge axi_aclk);
+    core_reset(16);
+    lanes_unlimited();
+    lane_budget[room_lane] = lane_stop(r, room_lane, 1, lane_subslice_cells(r, room_lane) - 2);
+    wait_core_reset_flag(0, 200);
+    commit_config(r, 20000);
+
+    wait (int'(lane_expect[room_lane]) >= lane_budget[room_lane] - lead);
+    #(period_ns / 4.0);
+    sink_hold = 1;
+    wait_clk(60);
+    lane_budget[room_lane] = UNLIMITED_CELLS;
+    wait_clk(30);
+    sink_hold = 0;
+    wait_frames(1, 20000);
+    read_reg(ADDR_ERRORS, value);
+    kept = value[0];
+    $display("room sweep: output stopped %0d cells of lane %0d ahead of the empty one, ERRORS %08x", lead,
+             room_lane, value);
+    if (value !== 32'h0 && value !== flags)
+      fail($sformatf("ERRORS %08x after lane %0d ran empty with the output stopped %0d cells ahead; expected 0 or %08x",
+                     value, room_lane, lead, flags));
+  endtask
+
+  task automatic test_underflow_lanes();
+    int r;
+    int refused;
+    r = find_record(SET_EMPTY, 3);
+    refused = find_record(SET_BASIC, 2);
+    for (int i = 0; i < LANES; i++)
+      if (lane_frame_cells(r, i) == 0) fail($sformatf("record %0d gives lane %0d no cells", r, i));
+    feeds_steady();
+    gap_check = 0;
+    reset_all();
+    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ERRORS, 32'h0);
+
+    // Each lane run empty inside a frame, cleared by a commit, run empty again and reset
+    // Even lanes run empty in the P2 symbol, odd lanes in the data symbol.
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [31:0] flags;
+      int subslice;
+      flags = 32'h1 | (32'h100 << lane);
+      subslice = lane_subslice_cells(r, lane);
+      core_reset_read_errors();
+      lanes_unlimited();
+      lane_budget[lane] = lane_stop(r, lane, 2, lane % 2 == 0 ? 2 : 2 * subslice + 1);
+      commit_config(r, 20000);
+      await_starved(lane, 40, 20000);
+      check_errors(flags);
+
+      lane_budget[lane] = lane_stop(r, lane, 8, subslice + 1);
+      wait_frames(1, 20000);
+      check_errors(flags);
+      commit_config(r, 20000);
+      check_errors(32'h0);
+      if (int'(lane_expect[lane]) == lane_budget[lane])
+        fail($sformatf("lane %0d ran empty again before the commit was checked", lane));
+      await_starved(lane, 40, 40000);
+      check_errors(flags);
+    end
+
+    // A lane empty at the frame start and refilled during the L1 cells
+    core_reset_read_errors();
+    lanes_unlimited();
+    lane_budget[0] = lane_stop(r, 0, 2, 0);
+    commit_config(r, 20000);
+    wait (frames_started > 2);
+    if (int'(lane_expect[0]) != lane_budget[0]) fail("lane 0 not empty at the start of frame 2");
+    #(period_ns / 4.0);
+    lane_budget[0] = UNLIMITED_CELLS;
+    wait_frames(1, 20000);
+    check_errors(32'h0);
+
+    // Two lanes run empty in different symbols, a third before a symbol, then a refused commit
+    // Lane 1 gives the first cell of data symbol 1 in its second sub-slice.
+    core_reset_read_errors();
+    lanes_unlimited();
+    lane_budget[0] = lane_stop(r, 0, 2, 4);
+    lane_budget[1] = lane_stop(r, 1, 2, lane_subslice_cells(r, 1));
+    lane_budget[7] = lane_stop(r, 7, 2, 2 * lane_subslice_cells(r, 7) + 3);
+    commit_config(r, 20000);
+    await_starved(0, 40, 20000);
+    check_errors(32'h0101);
+    lane_budget[0] = UNLIMITED_CELLS;
+    await_starved_at_symbol(1, 40, 20000);
+    check_errors(32'h0101);
+    lane_budget[1] = UNLIMITED_CELLS;
+    await_starved(7, 40, 20000);
+    check_errors(32'h8101);
+    lane_budget[7] = UNLIMITED_CELLS;
+    if (starved_symbol[0] == starved_symbol[7]) fail("lanes 0 and 7 ran empty in the same symbol");
+    wait_frames(1, 20000);
+    check_errors(32'h8101);
+    load_config(refused);
+    commit(EXPECT_OKAY);
+    await_commit(20000, 0);
+    check_errors(32'h8101);
+
+    // Core reset with the flags set and cells flowing
+    load_config(r);
+    wait_frames(1, 20000);
+    wait_clk(150);
+    core_reset_read_errors();
+    lanes_unlimited();
+
+    // Accept in the cycle of a set
+    // A coarse search finds the refill offset at which the flag outlives the accept, and every
+    // offset next to it is then taken. The lane flag must follow UNDERFLOW at each offset.
+    accept_emptied = 3;
+    accept_refilled = 5;
+    begin
+      int low;
+      int high;
+      bit kept;
+      low = 0;
+      high = 2048;
+      accept_point(r, low, kept);
+      if (kept) fail("lane flag kept although the lane was refilled at the COMMIT handshake");
+      accept_point(r, high, kept);
+      if (!kept) fail($sformatf("lane flag cleared although the lane stayed empty %0d cycles after the COMMIT", high));
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        accept_point(r, middle, kept);
+        if (kept) high = middle;
+        else low = middle;
+      end
+      for (int offset = high - 3; offset <= high + 3; offset++) begin
+        accept_point(r, offset, kept);
+        if (kept != (offset >= high))
+          fail($sformatf("lane refilled %0d cycles after the COMMIT handshake: flag %s, but the search put the accept at %0d",
+                         offset, kept ? "kept" : "cleared", high));
+      end
+    end
+
+    // Lane empty while the output has no room
+    // The lane flag must follow UNDERFLOW on both sides of the lead at which the mapper reaches
+    // the empty lane just as the output fills.
+    room_lane = 4;
+    begin
+      int low;
+      int high;
+      bit kept;
+      low = 0;
+      high = lane_subslice_cells(r, room_lane) - 3;
+      room_point(r, low, kept);
+      if (!kept) fail("lane flag not set although the output stopped only after the lane ran empty");
+      room_point(r, high, kept);
+      if (kept) fail($sformatf("lane flag set although the output stopped %0d cells ahead of the empty lane", high));
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        room_point(r, middle, kept);
+        if (kept) low = middle;
+        else high = middle;
+      end
+      for (int lead = low - 2; lead <= low + 3; lead++) begin
+        if (lead < 0) continue;
+        room_point(r, lead, kept);
+        if (kept != (lead <= low))
+          fail($sformatf("output stopped %0d cells ahead of the empty lane: flag %s, but the search put the limit at %0d",
+                         lead, kept ? "set" : "clear", low));
+      end
+    end
+
+    commit_config(r, 20000);
+    check_errors(32'h0);
+    wait_frames(2, 20000);
+    check_errors(32'h0);
+    read_expect(ADDR_ID, 32'h46420208);
+  endtask
