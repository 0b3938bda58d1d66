  // TEST STATE
  int          sweep_offsets [400];
  int          sweep_count;
  int          commit_span;                    // COMMIT write to the read that shows BUSY low
  int          sweep_period;
  int          sweep_stream_offset;            // frame start to the stream of the next page
  int          sweep_configs [2];
  int          sweep_next;
  int          sweep_lead_points [3] = '{-1, 0, 1};
  logic [11:0] unmapped_addresses [8] = '{12'h018, 12'h03C, 12'h068, 12'h07C, 12'h0C0, 12'h100,
                                          12'h800, 12'hFFC};

  // WORKLOAD
  task automatic test_workload();
    int first;
    int second;
    first = find_record(SET_WORKLOAD, 0);
    second = find_record(SET_WORKLOAD, 1);
    print_figures = 1;
    feeds_steady();
    sink_mode = 2;
    sink_gap = 16;
    stream_timing_check = 0;
    rx_latency = 200;
    measure_symbols = 1;
    reset_all();

    commit_config(first, 20000);
    if (commit_frame_read != 0) fail($sformatf("first commit applied to frame %0d", commit_frame_read));
    wait_started(0, 40000);
    load_config(second);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    if (commit_frame_read != 1) fail($sformatf("commit in frame 0 applied to frame %0d", commit_frame_read));
    wait_until_frames(2, 300000);
    read_expect(ADDR_ERRORS, 32'h0);
    check_frame_count();
    if (figure_symbol_cycles == 0) fail("no 32K data symbol measured");
    measure_symbols = 0;

    // Sink and encoder stalls in the last frame, for the comparison of the two netlists
    gap_check = 0;
    sink_mode = 1;
    sink_percent = 85;
    rx_stall = 20;
    tx_ready_percent = 60;
    wait_until_frames(3, 300000);
    if (stall_cycles == 0) fail("no cell held back inside a symbol in the last frame");
    check_errors(32'h0);
  endtask

  // RANDOM CONFIGURATIONS AND STALLS
  task automatic random_reads();
    logic [31:0] value;
    case (random_range(0, 5))
      0: read_expect(ADDR_ID, 32'h46420308);
      1: check_frame_count();
      2: begin
        int n;
        n = random_range(0, 25);
        read_expect(shadow_addr(n), shadow[n]);
      end
      3: read_status(value);
      4: begin
        read_reg(ADDR_ERRORS, value);
        if (value[31:16] != 0 || value[7:3] != 0) fail($sformatf("ERRORS reserved bits set: %08x", value));
        if (value[0] != |value[15:8]) fail($sformatf("ERRORS %08x: UNDERFLOW is not the OR of the lane flags", value));
        check_stall(value);
      end
      default: read_expect(ADDR_COMMIT, 32'h0);
    endcase
  endtask

  task automatic test_random();
    int set_id;
    set_id = SET_RANDOM + int'(seed) - 1;
    feeds_random();
    reset_all();
    commit_config(find_record(set_id, 0), 20000);
    wait_started(0, 20000);
    for (int ordinal = 1; find_record(set_id, ordinal) > 0; ordinal++) begin
      int r;
      longint resume;
      r = find_record(set_id, ordinal);
      resume = cycle + random_range(0, 3000);
      while (cycle < resume) random_reads();
      if (chance(50)) feeds_random();
      load_config(r);
      commit(EXPECT_OKAY);
      if (rec_result(r) == RESULT_ACCEPTED && chance(50)) begin
        commit(EXPECT_SLVERR);
        write_reg(shadow_addr(random_range(0, 25)), random32(), 4'(random_range(1, 15)), EXPECT_SLVERR);
      end
      await_commit(80000, 0);
      random_reads();
    end
    wait_frames(3, 150000);
    check_shadow();
    begin
      logic [31:0] value;
      read_reg(ADDR_ERRORS, value);
      if (value[31:16] != 0 || value[7:3] != 0 || value[1] != 0 || value[0] != |value[15:8])
        fail($sformatf("ERRORS %08x after a run with a correct L1 return", value));
      check_stall(value);
    end
  endtask

  // RESETS
  // Both resets at their minimum length, released together, with a transfer offered on
  // every input port in the first cycle after the release.
  task automatic both_resets_minimum(input int next_rec);
    @(posedge axi_aclk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    clear_axi_model();
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    offer_lanes_now();
    preload_page(next_rec);
    axi_first_write(shadow_addr(0), rec_reg(next_rec, 0), 3);
    check_first_transfers(1, 1);
  endtask

  // Polls STATUS from the assertion of rst_n until CORE_RESET is seen.
  task automatic watch_core_reset_flag(input longint limit_cycles);
    logic [31:0] status;
    longint limit;
    bit seen;
    limit = cycle + limit_cycles;
    seen = 0;
    while (!seen && cycle < limit) begin
      read_reg(ADDR_STATUS, status);
      if (status[1]) begin
        seen = 1;
        if (status[8]) fail("RUNNING read while CORE_RESET is high");
      end
    end
    if (!seen) fail("STATUS.CORE_RESET never seen during a core reset");
  endtask

  // The AXI side is not in reset, so its write offered as rst_n rises may go through at once.
  task automatic core_reset_minimum(input int next_rec);
    assert_core_reset();
    fork
      watch_core_reset_flag(24);
      begin
        repeat (16) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        offer_lanes_now();
        preload_page(next_rec);
        axi_first_write(shadow_addr(0), rec_reg(next_rec, 0), 1);
      end
    join
    check_first_transfers(1, 1);
  endtask

  task automatic test_resets();
    int a;
    int b;
    logic [31:0] value;
    a = find_record(SET_BASIC, 0);
    b = find_record(SET_BASIC, 1);
    feeds_steady();
    feeds_on = 0;

    // From a random start, with the clocks running before the first assertion
    wait_clk(5);
    #(period_ns / 4.0);
    checks_on = 1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scoreboard_reset();
    clear_axi_model();
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    feeds_on = 1;
    offer_lanes_now();
    preload_page(a);
    axi_first_write(shadow_addr(0), rec_reg(a, 0), 3);
    check_first_transfers(1, 1);
    for (int n = 1; n < 26; n++) read_expect(shadow_addr(n), 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_FRAME_COUNT, 32'h0);
    read_expect(ADDR_ERRORS, 32'h0);
    read_expect(ADDR_COMMIT_FRAME, 32'h0);
    read_expect(ADDR_ID, 32'h46420308);
    commit_config(a, 20000);
    wait_until_frames(2, 20000);

    // Core reset alone in mid-traffic, with an AXI read offered as it ends
    wait_started(frames_done + 1, 5000);
    wait_clk(200);
    core_reset_minimum(a);
    read_expect(ADDR_COMMIT_FRAME, 32'h0);
    wait_core_reset_flag(0, 200);
    read_expect(ADDR_FRAME_COUNT, 32'h0);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    if (commit_frame_read != 0) fail("first commit after a core reset not applied to frame 0");
    wait_until_frames(2, 20000);

    // AXI reset alone in mid-traffic, with BVALID and RVALID high
    wait_clk(100);
    hold_responses = 1;
    fork
      begin
        logic [1:0] resp;
        bit done;
        axi_write(shadow_addr(8), rec_reg(a, 8), 4'hF, resp, done);
      end
      begin
        logic [1:0] resp;
        bit done;
        logic [31:0] data;
        axi_read(ADDR_STATUS, data, resp, done);
      end
      begin
        int waited;
        waited = 0;
        while (!(s_axi_bvalid && s_axi_rvalid) && waited < 40) begin
          @(posedge axi_aclk);
          waited = waited + 1;
        end
        if (!(s_axi_bvalid && s_axi_rvalid)) fail("BVALID and RVALID not both high before the AXI reset");
        assert_axi_reset();
        clear_axi_model();
      end
    join
    hold_responses = 0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    begin
      int frames_before;
      frames_before = frames_done;
      repeat (16) @(posedge clk);
      #(period_ns / 4.0);
      axi_aresetn = 1'b1;
      axi_first_write(shadow_addr(0), rec_reg(a, 0), 3);
      for (int n = 1; n < 26; n++) read_expect(shadow_addr(n), 32'h0);
      read_reg(ADDR_STATUS, value);
      if (value[7:0] != 0 || !value[8]) fail($sformatf("STATUS %08x after an AXI reset alone", value));
      check_frame_count();
      wait_frames(2, 20000);
      if (frames_done < frames_before + 2) fail("frames stopped after an AXI reset alone");
    end
    commit_config(b, 20000);
    wait_until_frames(frames_done + 2, 20000);

    // Both resets at their minimum length in mid-traffic
    wait_clk(300);
    both_resets_minimum(a);
    load_config(a);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    wait_until_frames(2, 20000);
  endtask

  // RESET DURING EACH CYCLE OF A COMMIT

  // Every cycle at the start and at the end of a commit, where the request and the
  // acknowledge change, and every step-th cycle in between.
  task automatic plan_sweep(input int span, input int edge_cycles, input int step);
    sweep_count = 0;
    for (int k = 0; k <= span + 6 && sweep_count < 400; k++) begin
      if (k <= edge_cycles || k >= span - edge_cycles || k % step == 0) begin
        sweep_offsets[sweep_count] = k;
        sweep_count = sweep_count + 1;
      end
    end
    $display("sweep of %0d reset starts over a commit of %0d cycles", sweep_count, span);
  endtask

  // Cycles from the COMMIT write to the read that shows BUSY low.
  task automatic measure_commit_span(input int r);
    load_config(r);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    commit_span = int'(cycle - commit_handshake_cycle);
    $display("commit of record %0d took %0d cycles from the COMMIT write to BUSY low", r, commit_span);
  endtask

  task automatic test_sweep_core();
    int configs [2];
    configs[0] = find_record(SET_BASIC, 0);
    configs[1] = find_record(SET_BASIC, 1);
    feeds_steady();
    reset_all();
    commit_config(configs[0], 20000);
    wait_started(0, 5000);
    measure_commit_span(configs[1]);
    plan_sweep(commit_span, 40, 8);

    for (int point = 0; point < sweep_count; point++) begin
      int r;
      int offset;
      r = configs[point % 2];
      offset = sweep_offsets[point];
      load_config(r);
      fork
        commit(EXPECT_OKAY);
        begin
          @(commit_handshake);
          repeat (offset) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
          offer_lanes_now();
          preload_page(r);
        end
      join
      check_first_transfers(1, 1);
      await_commit(4000, 1);
      if (commit_result_read != RESULT_LOST && commit_result_read != RESULT_ACCEPTED)
        fail($sformatf("core reset %0d cycles into a commit left RESULT %0d", offset, commit_result_read));
      wait_core_reset_flag(0, 200);
      commit(EXPECT_OKAY);
      await_commit(6000, 0);
      if (commit_result_read != RESULT_ACCEPTED)
        fail($sformatf("commit after a core reset %0d cycles into a commit was not accepted", offset));
      wait_started(0, 6000);
    end
    wait_frames(1, 6000);
  endtask

  task automatic test_sweep_axi();
    int configs [2];
    configs[0] = find_record(SET_BASIC, 0);
    configs[1] = find_record(SET_BASIC, 1);
    feeds_steady();
    reset_all();
    commit_config(configs[0], 20000);
    wait_started(0, 5000);
    measure_commit_span(configs[1]);
    plan_sweep(commit_span, 40, 8);

    for (int point = 0; point < sweep_count; point++) begin
      int r;
      int offset;
      r = configs[point % 2];
      offset = sweep_offsets[point];
      load_config(r);
      fork
        begin
          logic [1:0] resp;
          bit done;
          axi_write(ADDR_COMMIT, 32'h1, 4'hF, resp, done);
          if (done && resp !== OKAY) fail("COMMIT refused before the AXI reset");
        end
        begin
          @(commit_handshake);
          repeat (offset) @(posedge clk);
          #(period_ns / 4.0);
          axi_aresetn = 1'b0;
          repeat (16) @(posedge clk);
          #(period_ns / 4.0);
          axi_aresetn = 1'b1;
        end
      join
      if (point % 8 == 0) axi_first_write(shadow_addr(9), 32'h0, 3);
      await_commit(12000, 1);
      if (commit_result_read == RESULT_REFUSED)
        fail($sformatf("AXI reset %0d cycles into a commit left RESULT refused", offset));
      commit_config(configs[(point + 1) % 2], 12000);
      if (commit_result_read != RESULT_ACCEPTED)
        fail($sformatf("commit after an AXI reset %0d cycles into a commit was not accepted", offset));
    end
    wait_frames(2, 12000);
  endtask

  // REVIEW FINDINGS R2, R3, R5 AND R6
  task automatic test_reviews_a();
    int a;
    int b;
    int refused;
    int c;
    int frame;
    logic [31:0] value;
    a = find_record(SET_BASIC, 0);
    b = find_record(SET_BASIC, 1);
    refused = find_record(SET_BASIC, 2);
    c = find_record(SET_BASIC, 3);
    feeds_steady();
    reset_all();

    // The model's own stream of the first two frames
    if (int'(golden[1]) != a) fail("golden stream belongs to another record");
    golden_on = 1;
    golden_index = 0;
    commit_config(a, 20000);
    wait_until_frames(2, 20000);
    if (golden_index != int'(golden[0]))
      fail($sformatf("%0d of %0d cells compared with the model's stream", golden_index, golden[0]));

    // R6 and R2: a layout change, with a second COMMIT and a shadow write while it is busy
    load_config(b);
    commit(EXPECT_OKAY);
    commit(EXPECT_SLVERR);
    for (int n = 0; n < 26; n++) write_reg(shadow_addr(n), ~rec_reg(b, n), 4'hF, EXPECT_SLVERR);
    await_commit(20000, 0);
    check_shadow();
    frame = commit_frame_read;
    wait_until_frames(frame + 3, 20000);

    // R2: a refused commit between good frames
    load_config(refused);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    wait_frames(2, 20000);
    commit_config(c, 20000);
    frame = commit_frame_read;
    wait_until_frames(frame + 2, 20000);
    check_errors(32'h0);

    // R3: PLPs without cells
    for (int ordinal = 0; find_record(SET_EMPTY, ordinal) > 0; ordinal++) begin
      commit_config(find_record(SET_EMPTY, ordinal), 20000);
      frame = commit_frame_read;
      wait_until_frames(frame + 2, 20000);
    end
    check_errors(32'h0);
    check_frame_count();

    // FRAME_IDX and FRAME_COUNT past bit 7 in short frames, with pages rebuilt on the way
    commit_config(find_record(SET_TIMING, 7), 20000);
    frame = commit_frame_read;
    wait_until_frames(frame + 70, 40000);
    commit_config(find_record(SET_TIMING, 8), 20000);
    wait_until_frames(frame + 100, 40000);
    commit_config(find_record(SET_TIMING, 7), 20000);
    wait_until_frames(frame + 135, 40000);
    check_frame_count();

    // R5: core reset held with a commit pending, AXI used throughout
    load_config(a);
    commit(EXPECT_OKAY);
    wait_clk(6);
    assert_core_reset();
        begin
      longint limit;
      limit = cycle + 200;
      while (1) begin
        read_reg(ADDR_STATUS, value);
        if (value[1] && !value[0]) break;
        if (cycle > limit) begin
          fail($sformatf("STATUS %08x: commit not ended 200 cycles into a core reset", value));
          break;
        end
      end
      if (value[3:2] != 2'(RESULT_LOST) || value[8])
        fail($sformatf("STATUS %08x after a core reset ended a commit", value));
    end
    commit(EXPECT_SLVERR);
    write_reg(shadow_addr(8), 32'hFACE0001, 4'hF, EXPECT_OKAY);
    read_expect(shadow_addr(8), 32'hFACE0001);
    read_expect(ADDR_COMMIT_FRAME, 32'h0);
    read_expect(ADDR_FRAME_COUNT, 32'h0);
    read_expect(ADDR_ERRORS, 32'h0);
    read_expect(ADDR_ID, 32'h46420308);
    write_reg(shadow_addr(8), rec_reg(a, 8), 4'hF, EXPECT_OKAY);
    shadow_rec = a;
    while (cycle < core_reset_assert_cycle + 300) read_reg(ADDR_STATUS, value);
    release_core_reset(1);
    preload_page(a);
    check_first_transfers(1, 1);
    wait_core_reset_flag(0, 200);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    if (commit_frame_read != 0) fail("first commit after a core reset not applied to frame 0");
    wait_until_frames(2, 20000);
    check_errors(32'h0);
  endtask

  // REVIEW FINDINGS R1, R4, R7 AND R9, AND THE CUT-OFF
  // Waits for a frame start, then commits so that the COMMIT handshake lands offset cycles
  // before the start of a page stream (from_stream) or of a frame, and returns that page.
  task automatic commit_before(input int offset, input bit from_stream, output int event_page,
                               output int landed);
    longint target;
    int frame;
    frame = frames_started;
    wait_started(frame, 20000);
    event_page = frame + 1;
    target = frame_start_cycle[frame % HISTORY] + (from_stream ? sweep_stream_offset : sweep_period) - offset;
    while (target < cycle + 12) begin
      target = target + sweep_period;
      event_page = event_page + 1;
    end
    while (cycle < target - 5) @(posedge clk);
    commit(EXPECT_OKAY);
    landed = int'(target + offset - commit_handshake_cycle);
  endtask

  task automatic measure_sweep_timing();
    int f;
    f = frames_started - 1;
    sweep_period = int'(frame_start_cycle[f % HISTORY] - frame_start_cycle[(f-1) % HISTORY]);
    sweep_stream_offset = int'(page_first_cycle[(f+1) % HISTORY] - frame_start_cycle[f % HISTORY]);
  endtask

  // One commit of the sweep; at_once tells whether it changed the page of that event.
  task automatic sweep_point(input int offset, input bit from_stream, output bit at_once);
    int landed;
    int event_page;
    int r;
    r = sweep_configs[sweep_next % 2];
    sweep_next = sweep_next + 1;
    load_config(r);
    commit_before(offset, from_stream, event_page, landed);
    await_commit(12000, 0);
    at_once = (commit_frame_read == event_page);
    if (commit_frame_read != event_page && commit_frame_read != event_page + 1)
      fail($sformatf("COMMIT %0d cycles before the %s of frame %0d applied to frame %0d", landed,
                     from_stream ? "page stream" : "start", event_page, commit_frame_read));
    $display("sweep: COMMIT %0d cycles before the %s of frame %0d applied to frame %0d", landed,
             from_stream ? "page stream" : "start", event_page, commit_frame_read);
    wait_until_frames(commit_frame_read + 2, 20000);
  endtask

  task automatic test_reviews_b();
    int late;
    int other;
    int frame;
    logic [31:0] status;
    feeds_steady();
    reset_all();

    // R4: P2 symbols of 2,500 L1 cells without a bubble
    commit_config(find_record(SET_TIMING, 6), 20000);
    wait_until_frames(2, 40000);
    check_errors(32'h0);

    // The same with the encoder offering half of the time
    // The return buffer runs empty, and coded cells then come in alone or in pairs, which
    // must leave the block as they came.
    gap_check = 0;
    rx_stall = 50;
    wait_frames(2, 60000);
    rx_stall = 0;
    gap_check = 1;
    check_errors(32'h0);

    // R9 and R7: interleaving frames over 1, 2 and 3 T2-frames, encoder ready at random
    tx_ready_percent = 30;
    commit_config(find_record(SET_INTERLEAVING, 0), 40000);
    frame = commit_frame_read;
    wait_until_frames(frame + 2, 60000);
    tx_ready_percent = 100;

    // Commit before and after the cut-off symbol
    late = find_record(SET_TIMING, 0);
    other = find_record(SET_TIMING, 1);
    commit_config(late, 40000);
    wait_until_frames(commit_frame_read + 1, 40000);
    frame = frames_started;
    wait_started(frame, 20000);
    load_config(other);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    if (commit_frame_read != frame + 1)
      fail($sformatf("commit early in frame %0d applied to frame %0d", frame, commit_frame_read));
    wait_started(commit_frame_read, 20000);
    frame = frames_started - 1;
    while (pages_started <= frame + 1) @(posedge clk);
    if (frames_started - 1 != frame) fail("cut-off test lost its frame");
    load_config(late);
    commit(EXPECT_OKAY);
    await_commit(40000, 0);
    if (commit_frame_read != frame + 2)
      fail($sformatf("commit after the page of frame %0d started applied to frame %0d", frame + 1,
                     commit_frame_read));
    if (frames_started < frame + 2)
      fail("BUSY fell before the frame that the late commit waited for had started");
    wait_until_frames(frame + 3, 40000);

    // Cut-off at the first symbol and beyond the frame
    commit_config(find_record(SET_TIMING, 2), 40000);
    wait_until_frames(commit_frame_read + 3, 60000);
    commit_config(find_record(SET_TIMING, 3), 40000);
    wait_until_frames(commit_frame_read + 3, 60000);
    check_errors(32'h0);

    // R1: commits around the frame boundary and around the start of the page stream
    sweep_configs[0] = find_record(SET_TIMING, 4);
    sweep_configs[1] = find_record(SET_TIMING, 5);
    sweep_next = 1;
    commit_config(sweep_configs[0], 40000);
    wait_until_frames(commit_frame_read + 3, 40000);
    measure_sweep_timing();
    $display("sweep: frame period %0d cycles, page stream starts %0d cycles into the frame",
             sweep_period, sweep_stream_offset);
    begin
      int lead;
      bit at_once;
      int low;
      int high;
      lead = sweep_period - sweep_stream_offset;
      foreach (sweep_lead_points[n]) sweep_point(sweep_lead_points[n] + lead, 0, at_once);
      sweep_point(1, 0, at_once);
      if (at_once) fail("commit one cycle before a frame start applied to that frame");
      sweep_point(2, 0, at_once);
      if (at_once) fail("commit two cycles before a frame start applied to that frame");

      // Bisect for the last commit that still changes the next frame
      low = 0;
      high = sweep_period - 20;
      sweep_point(high, 1, at_once);
      if (!at_once) fail("commit just after a page stream did not apply to the next page");
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        sweep_point(middle, 1, at_once);
        if (at_once) high = middle;
        else low = middle;
      end
      for (int offset = high - 2; offset <= high + 2; offset++) sweep_point(offset, 1, at_once);
    end
    check_errors(32'h0);
  endtask


  // REGISTERS, REFUSALS AND ERROR FLAGS
  task automatic test_registers();
    int a;
    int b;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    a = find_record(SET_BASIC, 0);
    b = find_record(SET_BASIC, 1);
    feeds_steady();
    reset_all();

    // Reset values and read-only registers
    read_expect(ADDR_ID, 32'h46420308);
    read_expect(ADDR_COMMIT, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_COMMIT_FRAME, 32'h0);
    read_expect(ADDR_FRAME_COUNT, 32'h0);
    read_expect(ADDR_ERRORS, 32'h0);
    check_shadow();
    foreach (unmapped_addresses[n]) begin
      axi_read(unmapped_addresses[n], value, resp, done);
      if (!done || resp !== SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped %03x answered %0d with %08x", unmapped_addresses[n], resp, value));
      write_reg(unmapped_addresses[n], 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
    end
    write_reg(ADDR_ID, 32'h0, 4'hF, EXPECT_SLVERR);
    write_reg(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
    write_reg(ADDR_COMMIT_FRAME, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
    write_reg(ADDR_FRAME_COUNT, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
    write_reg(ADDR_ERRORS, 32'hFFFFFFFF, 4'hF, EXPECT_SLVERR);
    read_expect(ADDR_ID, 32'h46420308);
    read_expect(ADDR_STATUS, 32'h0);

    // Byte strobes, field masks and the ignored address bits
    for (int n = 0; n < 26; n++) begin
      for (int position = 0; position < 4; position++)
        write_reg(shadow_addr(n) | 12'(position), 32'hFFFFFFFF, 4'(1 << position), EXPECT_OKAY);
      read_expect(shadow_addr(n) | 12'h3, shadow_mask(n));
      write_reg(shadow_addr(n), 32'h5AA5C33C, 4'b0101, EXPECT_OKAY);
      read_expect(shadow_addr(n), shadow[n]);
      write_reg(shadow_addr(n), 32'h0, 4'hF, EXPECT_OKAY);
    end
    check_shadow();

    // Address and data on the write channel with both valid signals low
    for (int n = 0; n < 26; n++) begin
      axi_tick();
      s_axi_awaddr = shadow_addr(n);
      s_axi_wdata = ~shadow[n];
      s_axi_wstrb = 4'hF;
      repeat (3) axi_tick();
    end
    check_shadow();

    // COMMIT writes that start nothing
    write_reg(ADDR_COMMIT, 32'hFFFFFFFE, 4'hF, EXPECT_OKAY);
    write_reg(ADDR_COMMIT, 32'h00000001, 4'hE, EXPECT_OKAY);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_COMMIT, 32'h0);

    // A read taken with a write returns the value from before the write
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      old_value = shadow[1];
      new_value = 32'(trial * 1000 + 17) & shadow_mask(1);
      fork
        write_reg(shadow_addr(1), new_value, 4'hF, EXPECT_OKAY);
        begin
          repeat (trial % 4) @(posedge axi_aclk);
          axi_read(shadow_addr(1), data, resp, done);
        end
      join
      if (read_handshake_cycle <= write_handshake_cycle ? data !== old_value : data !== new_value)
        fail($sformatf("read of FRAME_L1 %0d cycles after a write returned %08x (before %08x, after %08x)",
                       int'(read_handshake_cycle - write_handshake_cycle), data, old_value, new_value));
    end

    // Every refusal cause, and the boundaries that are accepted
    for (int ordinal = 0; ; ordinal++) begin
      int r;
      r = -1;
      for (int k = 1; k <= record_count; k++)
        if (rec_word(k, 0) == (32'hFB000000 | (SET_REFUSAL << 8) | ordinal)) r = k;
      if (r < 0) break;
      commit_config(r, 20000);
      if (rec_result(r) == RESULT_ACCEPTED) begin
        if (commit_frame_read != 0) fail("first commit after a core reset not applied to frame 0");
        if (rec_frame_cells(r) < 5000) wait_until_frames(1, 20000);
        read_status(value);
        if (value[8:0] != 9'h104 && value[8:0] != 9'h004)
          fail($sformatf("STATUS %08x after an accepted commit", value));
        core_reset(16);
        wait_core_reset_flag(0, 200);
        read_expect(ADDR_STATUS, 32'h00000004);
      end else begin
        read_reg(ADDR_STATUS, value);
        if (value != (32'h8 | rec_cause(r) << 4))
          fail($sformatf("STATUS %08x after a refused commit of record %0d", value, r));
        read_expect(ADDR_COMMIT_FRAME, 32'h0);
      end
    end

    // UNDERFLOW: lane 2 held back until the mapper waits for it
    lane_hold[2] = 1'b1;
    gap_check = 0;
    gaps_inside = 0;
    commit_config(a, 20000);
    begin
      longint limit;
      limit = cycle + 10000;
      while (gaps_inside < 40 && cycle < limit) @(posedge clk);
      if (gaps_inside < 40) fail("no gap while lane 2 was held back");
    end
    lane_hold[2] = 1'b0;
    wait_frames(1, 20000);
    check_errors(32'h401);
    gap_check = 1;
    gaps_inside = 0;
    commit_config(b, 20000);
    check_errors(32'h0);
    wait_until_frames(commit_frame_read + 1, 20000);

    // L1_SYNC: the last coded cell marked early, then not at all
    l1_fault = 1;
    wait_frames(3, 20000);
    check_errors(32'h2);
    commit_config(a, 20000);
    check_errors(32'h0);
    wait_until_frames(commit_frame_read + 1, 20000);
    l1_fault = 2;
    wait_frames(3, 20000);
    check_errors(32'h2);
    check_frame_count();
    core_reset(16);
    wait_core_reset_flag(0, 200);
    read_expect(ADDR_ERRORS, 32'h0);
    read_expect(ADDR_FRAME_COUNT, 32'h0);
    read_expect(ADDR_STATUS, 32'h00000004);

    // Test mode: the reset ports drive the internal resets directly
    test_mode = 1'b1;
    assert_core_reset();
    assert_axi_reset();
    wait_clk(16);
    release_axi_reset();
    release_core_reset(0);
    read_expect(ADDR_ID, 32'h46420308);
    write_reg(shadow_addr(2), 32'h00030064, 4'hF, EXPECT_OKAY);
    read_expect(shadow_addr(2), 32'h00030064);
    wait_clk(8);
    if (lane_ready === '0) fail("lanes not ready after a reset in test mode");
    test_mode = 1'b0;
    core_reset(16);
    wait_core_reset_flag(0, 200);
    commit_config(a, 20000);
    wait_until_frames(commit_frame_read + 1, 20000);
  endtask

  // UNDERFLOW FLAGS OF EACH LANE
  int          starved_symbol [LANES];         // symbol in which the mapper waited for the lane
  int          accept_refilled;                // lane refilled after the COMMIT in the accept sweep
  int          accept_emptied;                 // lane refilled before it
  int          room_lane;                      // lane that runs empty in the output room sweep

  function automatic int lane_frame_cells(input int r, input int lane);
    int total;
    total = 0;
    for (int n = 0; n < int'(rec_word(r, 36)); n++)
      if (int'(rec_word(r, 56 + n) >> 24) == lane) total = total + int'(rec_word(r, 56 + n) & 32'hFFFFFF);
    for (int n = 0; n < int'(rec_word(r, 37)); n++)
      if (int'(rec_word(r, 64 + n) >> 24) == lane)
        total = total + int'(rec_word(r, 38)) * int'(rec_word(r, 64 + n) & 32'hFFFFFF);
    return total;
  endfunction

  // Cells of a type-2 lane in one sub-slice
  function automatic int lane_subslice_cells(input int r, input int lane);
    return lane_frame_cells(r, lane) / int'(rec_word(r, 38));
  endfunction

  // Budget that empties the lane before its cell index of the given frame after the core reset
  function automatic int lane_stop(input int r, input int lane, input int frame, input int index);
    return frame * lane_frame_cells(r, lane) + index;
  endfunction

  task automatic lanes_unlimited();
    for (int i = 0; i < LANES; i++) lane_budget[i] = UNLIMITED_CELLS;
  endtask

  // Waits until the lane has given its last cell, and checks that the output then stops inside
  // a symbol, which shows that the mapper waits for the lane.
  task automatic await_starved(input int lane, input int cycles, input longint timeout);
    longint limit;
    int gaps_before;
    limit = cycle + timeout;
    while (int'(lane_expect[lane]) < lane_budget[lane]) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("lane %0d still has cells after %0d cycles", lane, timeout));
        return;
      end
    end
    starved_symbol[lane] = sb_sym;
    $display("cycle %0d: lane %0d empty in frame %0d symbol %0d after cell %0d", cycle, lane, sb_frame, sb_sym,
             sb_pos);
    if (!sb_in_frame || sb_pos == 0)
      fail($sformatf("lane %0d ran empty outside a symbol (symbol %0d cell %0d)", lane, sb_sym, sb_pos));
    gaps_before = gaps_inside;
    wait_clk(cycles);
    if (gaps_inside - gaps_before < cycles - 8 || int'(lane_expect[lane]) != lane_budget[lane])
      fail($sformatf("output did not stop while lane %0d was empty", lane));
  endtask

  // A lane that runs empty before the first cell of a symbol holds the symbol back, which is not
  // an underflow.
  task automatic await_starved_at_symbol(input int lane, input int cycles, input longint timeout);
    longint limit;
    longint cells_before;
    int idle;
    limit = cycle + timeout;
    while (int'(lane_expect[lane]) < lane_budget[lane]) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("lane %0d still has cells after %0d cycles", lane, timeout));
        return;
      end
    end

    // Other lanes go on until the mapper needs this one
    cells_before = cells_total;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle = (cells_total == cells_before) ? idle + 1 : 0;
      cells_before = cells_total;
      if (cycle > limit) begin
        fail($sformatf("output did not stop while lane %0d was empty", lane));
        return;
      end
    end
    $display("cycle %0d: lane %0d empty in frame %0d before symbol %0d", cycle, lane, sb_frame, sb_sym);
    if (!sb_in_frame || sb_pos != 0)
      fail($sformatf("lane %0d ran empty inside symbol %0d (after cell %0d), not before it", lane, sb_sym, sb_pos));
    wait_clk(cycles);
    if (cells_total != cells_before) fail($sformatf("output went on while lane %0d was empty", lane));
  endtask

  // Core reset of minimum length, with a read of ERRORS offered as it ends. The lanes offer
  // nothing afterwards until the caller gives them a budget.
  task automatic core_reset_read_errors();
    logic [31:0] value;
    assert_core_reset();
    for (int i = 0; i < LANES; i++) lane_budget[i] = 0;
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_first_read(ADDR_ERRORS, value);
    if (value !== 32'h0) fail($sformatf("ERRORS %08x in the first read after a core reset", value));
    wait_core_reset_flag(0, 200);
    read_expect(ADDR_ERRORS, 32'h0);
  endtask

  // One point of the accept sweep. The mapper waits for the second lane, and so sets its flag in
  // every cycle, from before the COMMIT until the lane is refilled offset cycles after the COMMIT
  // handshake. The first lane's flag is set and the lane refilled before the COMMIT. Each point
  // starts from a core reset on the same clock phase, so the accept falls on the same cycle after
  // the handshake every time.
  task automatic accept_point(input int r, input int offset, output bit kept);
    int first;
    int second;
    logic [31:0] value;
    logic [31:0] flags;
    first = accept_emptied;
    second = accept_refilled;
    flags = 32'h1 | (32'h100 << second);
    @(posedge axi_aclk);
    core_reset(16);
    lanes_unlimited();
    lane_budget[first] = lane_stop(r, first, 1, 2);
    lane_budget[second] = lane_stop(r, second, 1, lane_subslice_cells(r, second) + 2);
    wait_core_reset_flag(0, 200);
    commit_config(r, 20000);
    await_starved(first, 20, 20000);
    lane_budget[first] = UNLIMITED_CELLS;
    await_starved(second, 20, 20000);
    check_errors(flags | (32'h100 << first));

    fork
      begin
        commit(EXPECT_OKAY);
        await_commit(20000, 0);
      end
      begin
        @(commit_handshake);
        repeat (offset) @(posedge clk);
        #(period_ns / 4.0);
        lane_budget[second] = UNLIMITED_CELLS;
      end
    join
    read_reg(ADDR_ERRORS, value);
    kept = value[0];
    $display("accept sweep: lane %0d refilled %0d cycles after the COMMIT handshake, ERRORS %08x", second,
             offset, value);
    if (value !== 32'h0 && value !== flags)
      fail($sformatf("ERRORS %08x after an accept, lane %0d refilled %0d cycles after the COMMIT handshake; expected 0 or %08x",
                     value, second, offset, flags));
  endtask

  // One point of the output room sweep. The OFDM builder stops taking cells when the lane has
  // given all but lead of its cells, so that the output fills up about when the mapper reaches
  // the empty lane. The lane is refilled before the output drains again.
  task automatic room_point(input int r, input int lead, output bit kept);
    logic [31:0] value;
    logic [31:0] flags;
    flags = 32'h1 | (32'h100 << room_lane);
    @(posedge axi_aclk);
    core_reset(16);
    lanes_unlimited();
    lane_budget[room_lane] = lane_stop(r, room_lane, 1, lane_subslice_cells(r, room_lane) - 2);
    wait_core_reset_flag(0, 200);
    commit_config(r, 20000);

    wait (int'(lane_expect[room_lane]) >= lane_budget[room_lane] - lead);
    #(period_ns / 4.0);
    sink_hold = 1;
    wait_clk(60);
    lane_budget[room_lane] = UNLIMITED_CELLS;
    wait_clk(30);
    sink_hold = 0;
    wait_frames(1, 20000);
    read_reg(ADDR_ERRORS, value);
    kept = value[0];
    $display("room sweep: output stopped %0d cells of lane %0d ahead of the empty one, ERRORS %08x", lead,
             room_lane, value);
    check_stall(value);
    if ((value & ~32'h4) !== 32'h0 && (value & ~32'h4) !== flags)
      fail($sformatf("ERRORS %08x after lane %0d ran empty with the output stopped %0d cells ahead; expected 0 or %08x apart from STALL",
                     value, room_lane, lead, flags));
  endtask

  task automatic test_underflow_lanes();
    int r;
    int refused;
    r = find_record(SET_EMPTY, 3);
    refused = find_record(SET_BASIC, 2);
    for (int i = 0; i < LANES; i++)
      if (lane_frame_cells(r, i) == 0) fail($sformatf("record %0d gives lane %0d no cells", r, i));
    feeds_steady();
    gap_check = 0;
    reset_all();
    read_expect(ADDR_ID, 32'h46420308);
    read_expect(ADDR_ERRORS, 32'h0);

    // Each lane run empty inside a frame, cleared by a commit, run empty again and reset
    // Even lanes run empty in the P2 symbol, odd lanes in the data symbol.
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] flags;
      int subslice;
      flags = 32'h1 | (32'h100 << lane);
      subslice = lane_subslice_cells(r, lane);
      core_reset_read_errors();
      lanes_unlimited();
      lane_budget[lane] = lane_stop(r, lane, 2, lane % 2 == 0 ? 2 : 2 * subslice + 1);
      commit_config(r, 20000);
      await_starved(lane, 40, 20000);
      check_errors(flags);

      lane_budget[lane] = lane_stop(r, lane, 8, subslice + 1);
      wait_frames(1, 20000);
      check_errors(flags);
      commit_config(r, 20000);
      check_errors(32'h0);
      if (int'(lane_expect[lane]) == lane_budget[lane])
        fail($sformatf("lane %0d ran empty again before the commit was checked", lane));
      await_starved(lane, 40, 40000);
      check_errors(flags);
    end

    // A lane empty at the frame start and refilled during the L1 cells
    core_reset_read_errors();
    lanes_unlimited();
    lane_budget[0] = lane_stop(r, 0, 2, 0);
    commit_config(r, 20000);
    wait (frames_started > 2);
    if (int'(lane_expect[0]) != lane_budget[0]) fail("lane 0 not empty at the start of frame 2");
    #(period_ns / 4.0);
    lane_budget[0] = UNLIMITED_CELLS;
    wait_frames(1, 20000);
    check_errors(32'h0);

    // Two lanes run empty in different symbols, a third before a symbol, then a refused commit
    // Lane 1 gives the first cell of data symbol 1 in its second sub-slice.
    core_reset_read_errors();
    lanes_unlimited();
    lane_budget[0] = lane_stop(r, 0, 2, 4);
    lane_budget[1] = lane_stop(r, 1, 2, lane_subslice_cells(r, 1));
    lane_budget[7] = lane_stop(r, 7, 2, 2 * lane_subslice_cells(r, 7) + 3);
    commit_config(r, 20000);
    await_starved(0, 40, 20000);
    check_errors(32'h0101);
    lane_budget[0] = UNLIMITED_CELLS;
    await_starved_at_symbol(1, 40, 20000);
    check_errors(32'h0101);
    lane_budget[1] = UNLIMITED_CELLS;
    await_starved(7, 40, 20000);
    check_errors(32'h8101);
    lane_budget[7] = UNLIMITED_CELLS;
    if (starved_symbol[0] == starved_symbol[7]) fail("lanes 0 and 7 ran empty in the same symbol");
    wait_frames(1, 20000);
    check_errors(32'h8101);
    load_config(refused);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    check_errors(32'h8101);

    // Core reset with the flags set and cells flowing
    load_config(r);
    wait_frames(1, 20000);
    wait_clk(150);
    core_reset_read_errors();
    lanes_unlimited();

    // Accept in the cycle of a set
    // A coarse search finds the refill offset at which the flag outlives the accept, and every
    // offset next to it is then taken. The lane flag must follow UNDERFLOW at each offset.
    accept_emptied = 3;
    accept_refilled = 5;
    begin
      int low;
      int high;
      bit kept;
      low = 0;
      high = 2048;
      accept_point(r, low, kept);
      if (kept) fail("lane flag kept although the lane was refilled at the COMMIT handshake");
      accept_point(r, high, kept);
      if (!kept) fail($sformatf("lane flag cleared although the lane stayed empty %0d cycles after the COMMIT", high));
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        accept_point(r, middle, kept);
        if (kept) high = middle;
        else low = middle;
      end
      for (int offset = high - 3; offset <= high + 3; offset++) begin
        accept_point(r, offset, kept);
        if (kept != (offset >= high))
          fail($sformatf("lane refilled %0d cycles after the COMMIT handshake: flag %s, but the search put the accept at %0d",
                         offset, kept ? "kept" : "cleared", high));
      end
    end

    // Lane empty while the output has no room
    // The lane flag must follow UNDERFLOW on both sides of the lead at which the mapper reaches
    // the empty lane just as the output fills.
    room_lane = 4;
    begin
      int low;
      int high;
      bit kept;
      low = 0;
      high = lane_subslice_cells(r, room_lane) - 3;
      room_point(r, low, kept);
      if (!kept) fail("lane flag not set although the output stopped only after the lane ran empty");
      room_point(r, high, kept);
      if (kept) fail($sformatf("lane flag set although the output stopped %0d cells ahead of the empty lane", high));
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        room_point(r, middle, kept);
        if (kept) low = middle;
        else high = middle;
      end
      for (int lead = low - 2; lead <= low + 3; lead++) begin
        if (lead < 0) continue;
        room_point(r, lead, kept);
        if (kept != (lead <= low))
          fail($sformatf("output stopped %0d cells ahead of the empty lane: flag %s, but the search put the limit at %0d",
                         lead, kept ? "set" : "clear", low));
      end
    end

    commit_config(r, 20000);
    check_errors(32'h0);
    wait_frames(2, 20000);
    check_errors(32'h0);
    read_expect(ADDR_ID, 32'h46420308);
  endtask

  // STALL FLAG
  localparam int HOLD_INSIDE = 0;              // cell 40 of the second data symbol
  localparam int HOLD_FIRST = 1;               // first cell of a data symbol
  localparam int HOLD_FRAME = 2;               // first cell of a frame
  localparam int HOLD_LAST = 3;                // last cell of a symbol

  longint      hold_edge;                      // edge that ended the last cycle held
  int          accept_offset;                  // first release offset after the COMMIT handshake that keeps STALL

  function automatic bit hold_place(input int place);
    case (place)
      HOLD_INSIDE: return sb_in_frame && sb_sym == sb_n_p2 + 1 && sb_pos == 40;
      HOLD_FIRST: return cell_first && !cell_frame;
      HOLD_FRAME: return cell_frame;
      default: return cell_last;
    endcase
  endfunction

  // Returns a quarter period after the edge that puts a cell of the given place on offer
  task automatic await_place(input int place);
    longint limit;
    limit = cycle + 20000;
    @(posedge clk);
    #(period_ns / 4.0);
    while (!(cell_valid && hold_place(place))) begin
      if (cycle > limit) begin
        fail($sformatf("no cell of place %0d on offer after 20000 cycles", place));
        return;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // Holds cell_ready low from a quarter period after an edge for the given cycles
  task automatic hold_ready(input int cycles);
    sink_mode = 3;
    cell_ready = 1'b0;
    repeat (cycles) @(posedge clk);
    hold_edge = cycle;
    #(period_ns / 4.0);
    cell_ready = 1'b1;
    sink_mode = 0;
  endtask

  // The stall monitor must have seen exactly the cycles held when the cell was not a first one
  task automatic hold_cell(input int place, input int cycles);
    int held_from;
    await_place(place);
    held_from = stall_cycles;
    hold_ready(cycles);
    if (place == HOLD_FIRST || place == HOLD_FRAME) begin
      if (stall_cycles != held_from)
        fail($sformatf("first cell of a symbol held, but %0d stall cycles seen", stall_cycles - held_from));
    end else if (stall_cycles != held_from + cycles || stall_last != hold_edge) begin
      fail($sformatf("%0d cycles held inside a symbol, but %0d stall cycles seen, the last on edge %0d",
                     cycles, stall_cycles - held_from, stall_last));
    end
  endtask

  // One point of the accept sweep. The output is held inside a symbol from before the COMMIT
  // until offset cycles after its handshake, so STALL is set on every edge up to that one. Each
  // point starts from a core reset on the same clock phase, so the accept falls on the same
  // cycle after the handshake every time.
  task automatic stall_accept_point(input int r, input int offset, output bit kept);
    logic [31:0] value;
    longint handshake;
    @(posedge axi_aclk);
    core_reset(16);
    wait_core_reset_flag(0, 200);
    commit_config(r, 20000);
    await_place(HOLD_INSIDE);
    sink_mode = 3;
    cell_ready = 1'b0;
    fork
      begin
        commit(EXPECT_OKAY);
        await_commit(20000, 0);
      end
      begin
        @(commit_handshake);
        handshake = cycle;
        repeat (offset) @(posedge clk);
        #(period_ns / 4.0);
        cell_ready = 1'b1;
        sink_mode = 0;
      end
    join
    read_reg(ADDR_ERRORS, value);
    kept = value[2];
    $display("stall accept sweep: output released %0d cycles after the COMMIT handshake, last stall cycle on edge %0d, ERRORS %08x",
             offset, stall_last - handshake, value);
    if (stall_last != handshake + offset) fail($sformatf("last stall cycle on edge %0d, not %0d", stall_last - handshake, offset));
    if ((value & ~32'h4) !== 32'h0) fail($sformatf("ERRORS %08x with the output held", value));
  endtask

  // One point of the read timing sweep around the accept. STALL is set well before the COMMIT,
  // and one read of ERRORS ends its address transfer about offset cycles after the handshake.
  task automatic stall_read_point(input int r, input int offset, output longint read_offset, output bit seen);
    logic [31:0] value;
    longint handshake;
    @(posedge axi_aclk);
    core_reset(16);
    wait_core_reset_flag(0, 200);
    commit_config(r, 20000);
    await_place(HOLD_INSIDE);
    hold_ready(1);
    commit(EXPECT_OKAY);
    handshake = commit_handshake_cycle;
    while (cycle < handshake + offset - 6) @(posedge clk);
    read_reg(ADDR_ERRORS, value);
    read_offset = read_handshake_cycle - handshake;
    seen = value[2];
    $display("stall read sweep: read on edge %0d after the COMMIT handshake, ERRORS %08x", read_offset, value);
    await_commit(20000, 0);
  endtask

  task automatic test_stall();
    int a;
    int refused;
    logic [31:0] value;
    a = find_record(SET_BASIC, 0);
    refused = find_record(SET_BASIC, 2);
    feeds_steady();
    stream_timing_check = 0;
    reset_all();

    // Release 1.5 identification
    read_reg(ADDR_ID, value);
    if (value[31:16] != 16'h4642 || value[15:8] != 8'd3 || value[7:0] != 8'(LANES))
      fail($sformatf("ID %08x, expected 4642, version 3 and %0d lanes", value, LANES));
    read_expect(ADDR_ERRORS, 32'h0);
    commit_config(a, 20000);
    wait_until_frames(1, 20000);

    // Waits on the first cell of a frame and of a data symbol
    hold_cell(HOLD_FRAME, 40);
    hold_cell(HOLD_FIRST, 40);
    wait_clk(20);
    read_expect(ADDR_ERRORS, 32'h0);

    // One cycle inside a symbol, kept by a refused commit and cleared by an accepted one
    hold_cell(HOLD_INSIDE, 1);
    read_expect(ADDR_ERRORS, 32'h4);
    load_config(refused);
    commit(EXPECT_OKAY);
    await_commit(20000, 0);
    read_expect(ADDR_ERRORS, 32'h4);
    commit_config(a, 20000);
    read_expect(ADDR_ERRORS, 32'h0);

    // One cycle on the last cell of a symbol
    hold_cell(HOLD_LAST, 1);
    wait_clk(20);
    read_expect(ADDR_ERRORS, 32'h4);

    // Core reset alone in mid-traffic, read while CORE_RESET is high
    wait_clk(100);
    assert_core_reset();
    wait_core_reset_flag(1, 200);
    read_expect(ADDR_ERRORS, 32'h0);
    read_reg(ADDR_STATUS, value);
    if (!value[1]) fail("CORE_RESET fell before the read of ERRORS ended");
    release_core_reset(0);
    wait_core_reset_flag(0, 200);
    read_expect(ADDR_ERRORS, 32'h0);

    // Minimum core reset in mid-traffic, with a read of ERRORS offered as it ends
    commit_config(a, 20000);
    hold_cell(HOLD_INSIDE, 1);
    read_expect(ADDR_ERRORS, 32'h4);
    wait_clk(30);
    assert_core_reset();
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_first_read(ADDR_ERRORS, value);
    if (value !== 32'h0) fail($sformatf("ERRORS %08x in the first read after a core reset", value));
    wait_core_reset_flag(0, 200);
    read_expect(ADDR_ERRORS, 32'h0);
    commit_config(a, 20000);
    wait_until_frames(2, 20000);
    read_expect(ADDR_ERRORS, 32'h0);

    // A read that ends its address transfer on the edge of a set does not see it
    begin
      int on_edge;
      int before_edge;
      on_edge = 0;
      before_edge = 0;
      for (int delay = 0; delay < 6; delay++) begin
        logic [31:0] first;
        longint read_edge;
        commit_config(a, 20000);
        read_expect(ADDR_ERRORS, 32'h0);
        await_place(HOLD_INSIDE);
        fork
          begin
            read_reg(ADDR_ERRORS, first);
            read_edge = read_handshake_cycle;
          end
          begin
            @(posedge s_axi_arvalid);
            repeat (delay) @(posedge clk);
            #(period_ns / 4.0);
            hold_ready(1);
          end
        join
        read_reg(ADDR_ERRORS, value);
        $display("stall read timing: set %0d edges after the read's address transfer, ERRORS %08x, then %08x",
                 hold_edge - read_edge, first, value);
        if (stall_last != hold_edge) fail("the cycle held was not a stall cycle");
        if (first !== (hold_edge < read_edge ? 32'h4 : 32'h0))
          fail($sformatf("ERRORS %08x in a read whose address transfer ended %0d edges after a set", first,
                         read_edge - hold_edge));
        if (value !== 32'h4) fail($sformatf("ERRORS %08x in the read after a set", value));
        if (hold_edge == read_edge) on_edge++;
        if (hold_edge == read_edge - 1) before_edge++;
      end
      if (on_edge == 0 || before_edge == 0)
        fail("no set on the edge of a read, or none on the edge before it");
    end

    // Accept in the cycle of a set
    // A coarse search finds the release offset at which STALL outlives the accept, and every
    // offset next to it is then taken.
    begin
      int low;
      int high;
      bit kept;
      low = 0;
      high = 2048;
      stall_accept_point(a, low, kept);
      if (kept) fail("STALL kept although the output was released at the COMMIT handshake");
      stall_accept_point(a, high, kept);
      if (!kept) fail($sformatf("STALL cleared although the output was held %0d cycles after the COMMIT", high));
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        stall_accept_point(a, middle, kept);
        if (kept) high = middle;
        else low = middle;
      end
      for (int offset = high - 3; offset <= high + 3; offset++) begin
        stall_accept_point(a, offset, kept);
        if (kept != (offset >= high))
          fail($sformatf("output released %0d cycles after the COMMIT handshake: STALL %s, but the search put the accept at %0d",
                         offset, kept ? "kept" : "cleared", high));
      end
      accept_offset = high;
    end

    // The reads around that accept see it from the edge after it
    begin
      int reads_seen;
      int reads_cleared;
      reads_seen = 0;
      reads_cleared = 0;
      for (int offset = accept_offset - 4; offset <= accept_offset + 4; offset++) begin
        longint read_offset;
        bit seen;
        stall_read_point(a, offset, read_offset, seen);
        if (seen) reads_seen++;
        else reads_cleared++;
        if (seen != (read_offset <= accept_offset))
          fail($sformatf("read on edge %0d after the COMMIT handshake %s STALL, but the accept is on edge %0d",
                         read_offset, seen ? "saw" : "did not see", accept_offset));
      end
      if (reads_seen == 0 || reads_cleared == 0) fail("the reads did not fall on both sides of the accept");
    end
  endtask

  // RESULT OF A COMMIT THAT AN AXI RESET MEETS
  // The layout that a page carries after the commit shows whether the commit was applied.
  // Applied, RESULT must read accepted; not applied once its copy was taken, lost.
  int          reset_result_discarded;
  int          reset_result_completed;

  task automatic axi_reset_result_point(input int r, input int offset, input int length,
                                        input bit none_allowed);
    logic [31:0] status;
    logic [31:0] value;
    longint limit;
    int result;
    bit applied;
    load_config(r);
    fork
      begin
        logic [1:0] resp;
        bit done;
        axi_write(ADDR_COMMIT, 32'h1, 4'hF, resp, done);
        if (done && resp !== OKAY) fail("COMMIT refused before the AXI reset");
      end
      begin
        @(commit_handshake);
        repeat (offset) @(posedge clk);
        #(period_ns / 4.0);
        axi_aresetn = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns / 4.0);
        axi_aresetn = 1'b1;
      end
    join

    // The deadline cannot be timed through a reset of the AXI side, so BUSY is polled here
    limit = cycle + 12000;
    while (1) begin
      read_status(status);
      if (!status[0]) break;
      if (cycle > limit) begin
        fail($sformatf("BUSY still high %0d cycles after an AXI reset", 12000));
        return;
      end
    end
    result = int'(status[3:2]);
    accept_close(result == RESULT_ACCEPTED, cycle);
    wait_frames(3, 12000);
    applied = (page_rec[(pages_received - 1) % HISTORY] == r);
    if (applied) reset_result_completed++;
    else reset_result_discarded++;
    if (applied && result != RESULT_ACCEPTED)
      fail($sformatf("AXI reset of %0d cycles, %0d cycles into a commit: layout applied, RESULT %0d",
                     length, offset, result));
    if (!applied && result != RESULT_LOST && !(none_allowed && result == RESULT_NONE))
      fail($sformatf("AXI reset of %0d cycles, %0d cycles into a commit: layout not applied, RESULT %0d",
                     length, offset, result));
    if (applied && result == RESULT_ACCEPTED) begin
      int frame;
      read_reg(ADDR_COMMIT_FRAME, value);
      frame = int'(value[15:0]);
      if (frame >= pages_received || page_rec[frame % HISTORY] != r
          || (frame > 0 && page_rec[(frame - 1) % HISTORY] == r))
        fail($sformatf("COMMIT_FRAME %0d after an AXI reset %0d cycles into a commit is not the first frame of its layout",
                       frame, offset));
    end
  endtask

  task automatic test_axi_reset_result();
    int configs [2];
    int on_air;
    int long_reset;
    configs[0] = find_record(SET_BASIC, 0);
    configs[1] = find_record(SET_BASIC, 1);
    feeds_steady();
    reset_all();
    commit_config(configs[0], 20000);
    wait_started(0, 5000);
    measure_commit_span(configs[1]);
    wait_frames(3, 12000);
    long_reset = commit_span + 2000;
    reset_result_discarded = 0;
    reset_result_completed = 0;

    // Minimum-length resets over the copy and its confirmation
    for (int offset = 0; offset <= 12; offset++) begin
      on_air = page_rec[(pages_received - 1) % HISTORY];
      axi_reset_result_point((on_air == configs[0]) ? configs[1] : configs[0], offset, 16, offset == 0);
    end
    if (reset_result_discarded == 0 || reset_result_completed == 0)
      fail($sformatf("short AXI resets: %0d commits discarded, %0d completed", reset_result_discarded,
                     reset_result_completed));

    // Resets that outlast the commit, started while it is surely in progress: the calculation and
    // the page build alone take longer than the last start
    reset_result_discarded = 0;
    reset_result_completed = 0;
    for (int offset = 0; offset <= commit_span - 300; offset = offset + 23) begin
      on_air = page_rec[(pages_received - 1) % HISTORY];
      axi_reset_result_point((on_air == configs[0]) ? configs[1] : configs[0], offset, long_reset, offset == 0);
    end
    if (reset_result_discarded == 0 || reset_result_completed == 0)
      fail($sformatf("long AXI resets: %0d commits discarded, %0d completed", reset_result_discarded,
                     reset_result_completed));
  endtask

  // RESETS IN SHIFT MODE
  // The reset ports drive the internal resets and every clock gate is open. The design's own
  // assertions stay on, and the block must work again after functional resets.
  task automatic test_shift_reset();
    int r;
    r = find_record(SET_BASIC, 0);
    feeds_steady();
    reset_all();
    commit_config(r, 20000);
    wait_until_frames(commit_frame_read + 1, 20000);
    for (int rep = 0; rep < 4; rep++) begin
      feeds_on = 0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      assert_core_reset();
      assert_axi_reset();
      wait_clk(16);
      release_axi_reset();
      release_core_reset(0);
      wait_clk(64 + rep);
      assert_core_reset();
      assert_axi_reset();
      scan_en = 1'b0;
      test_mode = 1'b0;
      wait_clk(16);
      release_axi_reset();
      release_core_reset(0);
      wait_clk(4);
      feeds_on = 1;
      wait_core_reset_flag(0, 200);
      commit_config(r, 20000);
      wait_until_frames(commit_frame_read + 2, 20000);
    end
  endtask
