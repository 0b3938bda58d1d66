diff -u a/tb/fb_tb.sv b/tb/fb_tb.sv
--- a/tb/fb_tb.sv
+++ b/tb/fb_tb.sv
@@ -17,6 +17,10 @@
   localparam int L1_DEADLINE = 2000;
   localparam int L1_READ_ALLOWANCE = 24;       // status path and polling, clk cycles
   localparam logic [31:0] L1_CELL_STEP = 32'h9E3779B1;
+  localparam int STALL_HISTORY = 1024;         // clk edges
+  localparam int ACCEPT_WINDOWS = 8;
+  localparam longint ACCEPT_OPEN = 64'h7FFFFFFFFFFFFFFF;
+  localparam int RESET_MIX = 12;               // clk cycles around the assertion of rst_n
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
@@ -216,12 +220,20 @@
   logic [31:0] preload_crc;
 
   // OFDM builder
-  int          sink_mode;                      // 0 always ready, 1 random, 2 pause after each symbol
+  int          sink_mode;                      // 0 always ready, 1 random, 2 pause after each symbol, 3 set by the test
   int          sink_percent;
   int          sink_gap;
   int          sink_gap_left;
   bit          sink_hold;                      // holds cell_ready low in mode 0
 
+  // ERRORS.STALL
+  longint      stall_last;                     // edge that ended the last stall cycle, -1 for none
+  longint      stall_history [STALL_HISTORY];  // stall_last after each edge
+  int          stall_cycles;                   // stall cycles since the core reset
+  longint      accept_low [ACCEPT_WINDOWS];    // edges between which each accept since the core reset falls
+  longint      accept_high [ACCEPT_WINDOWS];
+  int          accept_count;
+
   // Scoreboard
   bit          sb_in_frame;
   int          sb_rec;
@@ -520,6 +532,8 @@
   always @(negedge rst_n) begin
     core_reset_assert_cycle = cycle;
     commit_since_core_reset = 0;
+    stall_last = -1;
+    accept_count = 0;
     if (checks_on) begin
       #(0.01);
       if (lane_ready !== '0 || cell_valid !== 1'b0 || l1_tx_valid !== 1'b0 || l1_rx_ready !== 1'b0)
@@ -777,6 +791,7 @@
     case (sink_mode)
       0: cell_ready <= !sink_hold;
       1: cell_ready <= chance(sink_percent);
+      3: ;
       default: begin
         if (sink_gap_left > 0) begin
           cell_ready <= 1'b0;
@@ -788,6 +803,64 @@
     endcase
   end
 
+  // STALL FLAG
+  // A cell held back after the first of its symbol sets ERRORS.STALL on the edge that ends the cycle.
+  always @(posedge clk) begin
+    if (!rst_n || !checks_on) begin
+      stall_last = -1;
+      stall_cycles = 0;
+    end else if (cell_valid && !cell_ready && !cell_first) begin
+      stall_last = cycle;
+      stall_cycles = stall_cycles + 1;
+    end
+    stall_history[int'(cycle % STALL_HISTORY)] = stall_last;
+  end
+
+  // A commit whose accept may clear the flags is open from its COMMIT handshake until BUSY is
+  // seen low, and is then kept with that bound if it was accepted.
+  task automatic accept_open(input longint low);
+    if (accept_count == ACCEPT_WINDOWS) begin
+      for (int k = 1; k < ACCEPT_WINDOWS; k++) begin
+        accept_low[k-1] = accept_low[k];
+        accept_high[k-1] = accept_high[k];
+      end
+      accept_count = ACCEPT_WINDOWS - 1;
+    end
+    accept_low[accept_count] = low;
+    accept_high[accept_count] = ACCEPT_OPEN;
+    accept_count = accept_count + 1;
+  endtask
+
+  task automatic accept_close(input bit accepted, input longint high);
+    if (accept_count == 0 || accept_high[accept_count-1] != ACCEPT_OPEN) return;
+    if (accepted) accept_high[accept_count-1] = high;
+    else accept_count = accept_count - 1;
+  endtask
+
+  // STALL as a read whose address transfer ends on read_edge returns it: the flag holds a stall
+  // cycle that ended on or after the edge of the last accept and before read_edge. The result
+  // is 2 where an accept that is not pinned down, or the assertion of rst_n, leaves it open,
+  // and 3 where the read is older than the history.
+  function automatic int stall_expected(input longint read_edge);
+    longint last;
+    int possible;
+    int certain;
+    if (cycle - read_edge >= STALL_HISTORY - 1) return 3;
+    if (read_edge + RESET_MIX >= core_reset_assert_cycle && read_edge <= core_reset_assert_cycle + RESET_MIX)
+      return 2;
+    last = stall_history[int'((read_edge - 1) % STALL_HISTORY)];
+    if (last < 0) return 0;
+    possible = -1;
+    certain = -1;
+    for (int k = 0; k < accept_count; k++) begin
+      if (accept_low[k] < read_edge) possible = k;
+      if (accept_high[k] < read_edge) certain = k;
+    end
+    if (possible < 0 || last >= accept_high[possible]) return 1;
+    if (certain >= 0 && last < accept_low[certain]) return 0;
+    return 2;
+  endfunction
+
   // SCOREBOARD
   function automatic int symbol_length(input int r, input int s);
     if (s < rec_n_p2(r)) return rec_c_p2(r);
@@ -1072,6 +1145,7 @@
       shadow[n] = updated;
     end
     if ({addr[11:2], 2'b00} == ADDR_COMMIT && data[0] && strb[0] && (!done || resp == OKAY)) begin
+      accept_open(write_handshake_cycle + 1);
       commit_seen_okay = done;
       commit_response_cycle = cycle;
       commit_since_core_reset = 1;
@@ -1393,6 +1467,7 @@
       end
     end
     commit_result_read = int'(status[3:2]);
+    accept_close(commit_result_read == RESULT_ACCEPTED, cycle);
     $display("cycle %0d: commit of record %0d ended with RESULT %0d CAUSE %0d after %0d cycles", cycle, r,
              commit_result_read, status[6:4], cycle - commit_handshake_cycle);
     if (commit_result_read == RESULT_LOST || commit_result_read == RESULT_NONE) begin
@@ -1631,8 +1706,22 @@
     end
   endtask
 
-  task automatic check_errors(input logic [31:0] expected);
-    read_expect(ADDR_ERRORS, expected);
+  task automatic check_stall(input logic [31:0] value);
+    int expected;
+    expected = stall_expected(read_handshake_cycle);
+    if (expected == 3) fail($sformatf("ERRORS read on edge %0d judged too late", read_handshake_cycle));
+    if (expected < 2 && value[2] !== expected[0])
+      fail($sformatf("ERRORS %08x read on edge %0d: STALL should be %0d, the last stall cycle ended on edge %0d",
+                     value, read_handshake_cycle, expected, stall_history[int'((read_handshake_cycle - 1) % STALL_HISTORY)]));
+  endtask
+
+  // The flags other than STALL as given, and STALL as the stall cycles seen at the output decide it
+  task automatic check_errors(input logic [31:0] flags);
+    logic [31:0] value;
+    read_reg(ADDR_ERRORS, value);
+    if ({value[31:3], value[1:0]} !== {flags[31:3], flags[1:0]})
+      fail($sformatf("ERRORS reads %08x, expected %08x apart from STALL", value, flags));
+    check_stall(value);
   endtask
 
   task automatic check_frame_count();
@@ -1853,6 +1942,10 @@
     sink_gap_left = 0;
     sink_hold = 0;
     sink_gap = 0;
+    stall_last = -1;
+    stall_cycles = 0;
+    accept_count = 0;
+    for (int n = 0; n < STALL_HISTORY; n++) stall_history[n] = -1;
     sink_percent = 100;
     core_reset_assert_cycle = 0;
     commit_since_core_reset = 0;
@@ -1933,6 +2026,7 @@
       "reviews_b": test_reviews_b();
       "registers": test_registers();
       "underflow_lanes": test_underflow_lanes();
+      "stall": test_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -u a/tb/fb_tb_tests.svh b/tb/fb_tb_tests.svh
--- a/tb/fb_tb_tests.svh
+++ b/tb/fb_tb_tests.svh
@@ -33,7 +33,7 @@
     await_commit(20000, 0);
     if (commit_frame_read != 1) fail($sformatf("commit in frame 0 applied to frame %0d", commit_frame_read));
     wait_until_frames(2, 300000);
-    check_errors(32'h0);
+    read_expect(ADDR_ERRORS, 32'h0);
     check_frame_count();
     if (figure_symbol_cycles == 0) fail("no 32K data symbol measured");
     measure_symbols = 0;
@@ -45,6 +45,7 @@
     rx_stall = 20;
     tx_ready_percent = 60;
     wait_until_frames(3, 300000);
+    if (stall_cycles == 0) fail("no cell held back inside a symbol in the last frame");
     check_errors(32'h0);
   endtask
 
@@ -52,7 +53,7 @@
   task automatic random_reads();
     logic [31:0] value;
     case (random_range(0, 5))
-      0: read_expect(ADDR_ID, 32'h46420208);
+      0: read_expect(ADDR_ID, 32'h46420308);
       1: check_frame_count();
       2: begin
         int n;
@@ -62,8 +63,9 @@
       3: read_status(value);
       4: begin
         read_reg(ADDR_ERRORS, value);
-        if (value[31:16] != 0 || value[7:2] != 0) fail($sformatf("ERRORS reserved bits set: %08x", value));
+        if (value[31:16] != 0 || value[7:3] != 0) fail($sformatf("ERRORS reserved bits set: %08x", value));
         if (value[0] != |value[15:8]) fail($sformatf("ERRORS %08x: UNDERFLOW is not the OR of the lane flags", value));
+        check_stall(value);
       end
       default: read_expect(ADDR_COMMIT, 32'h0);
     endcase
@@ -97,8 +99,9 @@
     begin
       logic [31:0] value;
       read_reg(ADDR_ERRORS, value);
-      if (value[31:16] != 0 || value[7:1] != 0 || value[0] != |value[15:8])
+      if (value[31:16] != 0 || value[7:3] != 0 || value[1] != 0 || value[0] != |value[15:8])
         fail($sformatf("ERRORS %08x after a run with a correct L1 return", value));
+      check_stall(value);
     end
   endtask
 
@@ -186,7 +189,7 @@
     read_expect(ADDR_FRAME_COUNT, 32'h0);
     read_expect(ADDR_ERRORS, 32'h0);
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     commit_config(a, 20000);
     wait_until_frames(2, 20000);
 
@@ -460,7 +463,7 @@
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
     read_expect(ADDR_FRAME_COUNT, 32'h0);
     read_expect(ADDR_ERRORS, 32'h0);
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     write_reg(shadow_addr(8), rec_reg(a, 8), 4'hF, EXPECT_OKAY);
     shadow_rec = a;
     while (cycle < core_reset_assert_cycle + 300) read_reg(ADDR_STATUS, value);
@@ -636,7 +639,7 @@
     reset_all();
 
     // Reset values and read-only registers
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     read_expect(ADDR_COMMIT, 32'h0);
     read_expect(ADDR_STATUS, 32'h0);
     read_expect(ADDR_COMMIT_FRAME, 32'h0);
@@ -654,7 +657,7 @@
     write_reg(ADDR_COMMIT_FRAME, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
     write_reg(ADDR_FRAME_COUNT, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
     write_reg(ADDR_ERRORS, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     read_expect(ADDR_STATUS, 32'h0);
 
     // Byte strobes, field masks and the ignored address bits
@@ -772,7 +775,7 @@
     wait_clk(16);
     release_axi_reset();
     release_core_reset(0);
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     write_reg(shadow_addr(2), 32'h00030064, 4'hF, EXPECT_OKAY);
     read_expect(shadow_addr(2), 32'h00030064);
     wait_clk(8);
@@ -960,8 +963,9 @@
     kept = value[0];
     $display("room sweep: output stopped %0d cells of lane %0d ahead of the empty one, ERRORS %08x", lead,
              room_lane, value);
-    if (value !== 32'h0 && value !== flags)
-      fail($sformatf("ERRORS %08x after lane %0d ran empty with the output stopped %0d cells ahead; expected 0 or %08x",
+    check_stall(value);
+    if ((value & ~32'h4) !== 32'h0 && (value & ~32'h4) !== flags)
+      fail($sformatf("ERRORS %08x after lane %0d ran empty with the output stopped %0d cells ahead; expected 0 or %08x apart from STALL",
                      value, room_lane, lead, flags));
   endtask
 
@@ -975,7 +979,7 @@
     feeds_steady();
     gap_check = 0;
     reset_all();
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
     read_expect(ADDR_ERRORS, 32'h0);
 
     // Each lane run empty inside a frame, cleared by a commit, run empty again and reset
@@ -1111,5 +1115,277 @@
     check_errors(32'h0);
     wait_frames(2, 20000);
     check_errors(32'h0);
-    read_expect(ADDR_ID, 32'h46420208);
+    read_expect(ADDR_ID, 32'h46420308);
+  endtask
+
+  // STALL FLAG
+  localparam int HOLD_INSIDE = 0;              // cell 40 of the second data symbol
+  localparam int HOLD_FIRST = 1;               // first cell of a data symbol
+  localparam int HOLD_FRAME = 2;               // first cell of a frame
+  localparam int HOLD_LAST = 3;                // last cell of a symbol
+
+  longint      hold_edge;                      // edge that ended the last cycle held
+  int          accept_offset;                  // first release offset after the COMMIT handshake that keeps STALL
+
+  function automatic bit hold_place(input int place);
+    case (place)
+      HOLD_INSIDE: return sb_in_frame && sb_sym == sb_n_p2 + 1 && sb_pos == 40;
+      HOLD_FIRST: return cell_first && !cell_frame;
+      HOLD_FRAME: return cell_frame;
+      default: return cell_last;
+    endcase
+  endfunction
+
+  // Returns a quarter period after the edge that puts a cell of the given place on offer
+  task automatic await_place(input int place);
+    longint limit;
+    limit = cycle + 20000;
+    @(posedge clk);
+    #(period_ns / 4.0);
+    while (!(cell_valid && hold_place(place))) begin
+      if (cycle > limit) begin
+        fail($sformatf("no cell of place %0d on offer after 20000 cycles", place));
+        return;
+      end
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end
+  endtask
+
+  // Holds cell_ready low from a quarter period after an edge for the given cycles
+  task automatic hold_ready(input int cycles);
+    sink_mode = 3;
+    cell_ready = 1'b0;
+    repeat (cycles) @(posedge clk);
+    hold_edge = cycle;
+    #(period_ns / 4.0);
+    cell_ready = 1'b1;
+    sink_mode = 0;
+  endtask
+
+  // The stall monitor must have seen exactly the cycles held when the cell was not a first one
+  task automatic hold_cell(input int place, input int cycles);
+    int held_from;
+    await_place(place);
+    held_from = stall_cycles;
+    hold_ready(cycles);
+    if (place == HOLD_FIRST || place == HOLD_FRAME) begin
+      if (stall_cycles != held_from)
+        fail($sformatf("first cell of a symbol held, but %0d stall cycles seen", stall_cycles - held_from));
+    end else if (stall_cycles != held_from + cycles || stall_last != hold_edge) begin
+      fail($sformatf("%0d cycles held inside a symbol, but %0d stall cycles seen, the last on edge %0d",
+                     cycles, stall_cycles - held_from, stall_last));
+    end
+  endtask
+
+  // One point of the accept sweep. The output is held inside a symbol from before the COMMIT
+  // until offset cycles after its handshake, so STALL is set on every edge up to that one. Each
+  // point starts from a core reset on the same clock phase, so the accept falls on the same
+  // cycle after the handshake every time.
+  task automatic stall_accept_point(input int r, input int offset, output bit kept);
+    logic [31:0] value;
+    longint handshake;
+    @(posedge axi_aclk);
+    core_reset(16);
+    wait_core_reset_flag(0, 200);
+    commit_config(r, 20000);
+    await_place(HOLD_INSIDE);
+    sink_mode = 3;
+    cell_ready = 1'b0;
+    fork
+      begin
+        commit(EXPECT_OKAY);
+        await_commit(20000, 0);
+      end
+      begin
+        @(commit_handshake);
+        handshake = cycle;
+        repeat (offset) @(posedge clk);
+        #(period_ns / 4.0);
+        cell_ready = 1'b1;
+        sink_mode = 0;
+      end
+    join
+    read_reg(ADDR_ERRORS, value);
+    kept = value[2];
+    $display("stall accept sweep: output released %0d cycles after the COMMIT handshake, last stall cycle on edge %0d, ERRORS %08x",
+             offset, stall_last - handshake, value);
+    if (stall_last != handshake + offset) fail($sformatf("last stall cycle on edge %0d, not %0d", stall_last - handshake, offset));
+    if ((value & ~32'h4) !== 32'h0) fail($sformatf("ERRORS %08x with the output held", value));
+  endtask
+
+  // One point of the read timing sweep around the accept. STALL is set well before the COMMIT,
+  // and one read of ERRORS ends its address transfer about offset cycles after the handshake.
+  task automatic stall_read_point(input int r, input int offset, output longint read_offset, output bit seen);
+    logic [31:0] value;
+    longint handshake;
+    @(posedge axi_aclk);
+    core_reset(16);
+    wait_core_reset_flag(0, 200);
+    commit_config(r, 20000);
+    await_place(HOLD_INSIDE);
+    hold_ready(1);
+    commit(EXPECT_OKAY);
+    handshake = commit_handshake_cycle;
+    while (cycle < handshake + offset - 6) @(posedge clk);
+    read_reg(ADDR_ERRORS, value);
+    read_offset = read_handshake_cycle - handshake;
+    seen = value[2];
+    $display("stall read sweep: read on edge %0d after the COMMIT handshake, ERRORS %08x", read_offset, value);
+    await_commit(20000, 0);
+  endtask
+
+  task automatic test_stall();
+    int a;
+    int refused;
+    logic [31:0] value;
+    a = find_record(SET_BASIC, 0);
+    refused = find_record(SET_BASIC, 2);
+    feeds_steady();
+    stream_timing_check = 0;
+    reset_all();
+
+    // Release 1.5 identification
+    read_reg(ADDR_ID, value);
+    if (value[31:16] != 16'h4642 || value[15:8] != 8'd3 || value[7:0] != 8'(LANES))
+      fail($sformatf("ID %08x, expected 4642, version 3 and %0d lanes", value, LANES));
+    read_expect(ADDR_ERRORS, 32'h0);
+    commit_config(a, 20000);
+    wait_until_frames(1, 20000);
+
+    // Waits on the first cell of a frame and of a data symbol
+    hold_cell(HOLD_FRAME, 40);
+    hold_cell(HOLD_FIRST, 40);
+    wait_clk(20);
+    read_expect(ADDR_ERRORS, 32'h0);
+
+    // One cycle inside a symbol, kept by a refused commit and cleared by an accepted one
+    hold_cell(HOLD_INSIDE, 1);
+    read_expect(ADDR_ERRORS, 32'h4);
+    load_config(refused);
+    commit(EXPECT_OKAY);
+    await_commit(20000, 0);
+    read_expect(ADDR_ERRORS, 32'h4);
+    commit_config(a, 20000);
+    read_expect(ADDR_ERRORS, 32'h0);
+
+    // One cycle on the last cell of a symbol
+    hold_cell(HOLD_LAST, 1);
+    wait_clk(20);
+    read_expect(ADDR_ERRORS, 32'h4);
+
+    // Core reset alone in mid-traffic, read while CORE_RESET is high
+    wait_clk(100);
+    assert_core_reset();
+    wait_core_reset_flag(1, 200);
+    read_expect(ADDR_ERRORS, 32'h0);
+    read_reg(ADDR_STATUS, value);
+    if (!value[1]) fail("CORE_RESET fell before the read of ERRORS ended");
+    release_core_reset(0);
+    wait_core_reset_flag(0, 200);
+    read_expect(ADDR_ERRORS, 32'h0);
+
+    // Minimum core reset in mid-traffic, with a read of ERRORS offered as it ends
+    commit_config(a, 20000);
+    hold_cell(HOLD_INSIDE, 1);
+    read_expect(ADDR_ERRORS, 32'h4);
+    wait_clk(30);
+    assert_core_reset();
+    repeat (16) @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    axi_first_read(ADDR_ERRORS, value);
+    if (value !== 32'h0) fail($sformatf("ERRORS %08x in the first read after a core reset", value));
+    wait_core_reset_flag(0, 200);
+    read_expect(ADDR_ERRORS, 32'h0);
+    commit_config(a, 20000);
+    wait_until_frames(2, 20000);
+    read_expect(ADDR_ERRORS, 32'h0);
+
+    // A read that ends its address transfer on the edge of a set does not see it
+    begin
+      int on_edge;
+      int before_edge;
+      on_edge = 0;
+      before_edge = 0;
+      for (int delay = 0; delay < 6; delay++) begin
+        logic [31:0] first;
+        longint read_edge;
+        commit_config(a, 20000);
+        read_expect(ADDR_ERRORS, 32'h0);
+        await_place(HOLD_INSIDE);
+        fork
+          begin
+            read_reg(ADDR_ERRORS, first);
+            read_edge = read_handshake_cycle;
+          end
+          begin
+            @(posedge s_axi_arvalid);
+            repeat (delay) @(posedge clk);
+            #(period_ns / 4.0);
+            hold_ready(1);
+          end
+        join
+        read_reg(ADDR_ERRORS, value);
+        $display("stall read timing: set %0d edges after the read's address transfer, ERRORS %08x, then %08x",
+                 hold_edge - read_edge, first, value);
+        if (stall_last != hold_edge) fail("the cycle held was not a stall cycle");
+        if (first !== (hold_edge < read_edge ? 32'h4 : 32'h0))
+          fail($sformatf("ERRORS %08x in a read whose address transfer ended %0d edges after a set", first,
+                         read_edge - hold_edge));
+        if (value !== 32'h4) fail($sformatf("ERRORS %08x in the read after a set", value));
+        if (hold_edge == read_edge) on_edge++;
+        if (hold_edge == read_edge - 1) before_edge++;
+      end
+      if (on_edge == 0 || before_edge == 0)
+        fail("no set on the edge of a read, or none on the edge before it");
+    end
+
+    // Accept in the cycle of a set
+    // A coarse search finds the release offset at which STALL outlives the accept, and every
+    // offset next to it is then taken.
+    begin
+      int low;
+      int high;
+      bit kept;
+      low = 0;
+      high = 2048;
+      stall_accept_point(a, low, kept);
+      if (kept) fail("STALL kept although the output was released at the COMMIT handshake");
+      stall_accept_point(a, high, kept);
+      if (!kept) fail($sformatf("STALL cleared although the output was held %0d cycles after the COMMIT", high));
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        stall_accept_point(a, middle, kept);
+        if (kept) high = middle;
+        else low = middle;
+      end
+      for (int offset = high - 3; offset <= high + 3; offset++) begin
+        stall_accept_point(a, offset, kept);
+        if (kept != (offset >= high))
+          fail($sformatf("output released %0d cycles after the COMMIT handshake: STALL %s, but the search put the accept at %0d",
+                         offset, kept ? "kept" : "cleared", high));
+      end
+      accept_offset = high;
+    end
+
+    // The reads around that accept see it from the edge after it
+    begin
+      int reads_seen;
+      int reads_cleared;
+      reads_seen = 0;
+      reads_cleared = 0;
+      for (int offset = accept_offset - 4; offset <= accept_offset + 4; offset++) begin
+        longint read_offset;
+        bit seen;
+        stall_read_point(a, offset, read_offset, seen);
+        if (seen) reads_seen++;
+        else reads_cleared++;
+        if (seen != (read_offset <= accept_offset))
+          fail($sformatf("read on edge %0d after the COMMIT handshake %s STALL, but the accept is on edge %0d",
+                         read_offset, seen ? "saw" : "did not see", accept_offset));
+      end
+      if (reads_seen == 0 || reads_cleared == 0) fail("the reads did not fall on both sides of the accept");
+    end
   endtask
