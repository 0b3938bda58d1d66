  // FAMILIES
  function automatic void begin_family(input string name);
    family = name;
    family_cases = 0;
    family_misses = 0;
  endfunction

  function automatic void end_family();
    if (family_cases == 0) miss($sformatf("%s: no case was run", family));
    $display("%s: %0d cases, %0d misses", family, family_cases, family_misses);
  endfunction

  function automatic void count_case();
    cases = cases + 1;
    family_cases = family_cases + 1;
  endfunction

  function automatic real half_cycles(input int count);
    return count * period_ns / 2.0 + input_delay_ns;
  endfunction

  // The COMMIT's own response is lost only to an AXI reset that starts before it, two clk cycles after
  // the handshake.
  function automatic void expect_response(input string label, input real reset_start_ns);
    if (write_responded && write_response != RESP_OKAY) miss($sformatf("%s: COMMIT answered with SLVERR", label));
    if (!write_responded && reset_start_ns > 2 * period_ns) miss($sformatf("%s: COMMIT not answered", label));
  endfunction

  // CALIBRATION
  task automatic calibrate();
    realtime handshake;
    bit      taken;
    bit      idle;
    logic [31:0] status;
    string   label;
    string   phase;
    begin_family("no reset");
    for (int s = 0; s < SETUPS; s++) begin
      count_case();
      prepare(s);
      mark();
      commit_handshake(handshake, taken);
      settle("no reset", idle);
      take_counts();
      setups[s].acknowledge_fall = cycles_since(handshake, acknowledge_fall_time);
      setups[s].busy_fall = cycles_since(handshake, busy_fall_time);
      phase = "between axi_aclk edges";
      if (setups[s].acknowledge_fall % 2 == 0) phase = "with axi_aclk";
      setups[s].name = $sformatf("%s commit, acknowledge falling %s", result_name(setups[s].result), phase);
      label = $sformatf("no reset, %s", setups[s].name);
      $display("  %s (frame arithmetic %0d cycles, page %0d cycles): copy at W+%0d, acknowledge falls at W+%0d, BUSY falls at W+%0d clk",
               setups[s].name, setups[s].calc_cycles, setups[s].page_cycles, cycles_since(handshake, copy_time),
               setups[s].acknowledge_fall, setups[s].busy_fall);
      if (!write_responded || write_response != RESP_OKAY) miss($sformatf("%s: COMMIT not answered with OKAY", label));
      follow_up(label, status);
      expect_result(label, status, setups[s].result, setups[s].cause, 1'b0, RESULT_NONE);
      expect_counts(label, 1, 1, (setups[s].result == RESULT_ACCEPTED) ? 1 : 0);
    end
    if (setups[0].acknowledge_fall % 2 == setups[1].acknowledge_fall % 2) begin
      miss("no reset: the accepted commits drop the acknowledge in the same phase of axi_aclk");
    end
    if (setups[2].acknowledge_fall % 2 == setups[3].acknowledge_fall % 2) begin
      miss("no reset: the refused commits drop the acknowledge in the same phase of axi_aclk");
    end
    end_family();
  endtask

  // AXI RESET ALONE
  // A reset before the first clk edge after the handshake clears the request, and one before the
  // fourth discards the copy (interface specification, Configuration and commit). One before the
  // first axi_aclk edge after BUSY falls may report the outcome once more (STATUS fields, RESULT).
  localparam int REGION_BEFORE_COPY = 0;
  localparam int REGION_BEFORE_CONFIRM = 1;
  localparam int REGION_BEFORE_FALL = 2;
  localparam int REGION_AT_FALL = 3;
  localparam int REGION_AFTER_FALL = 4;

  function automatic int region_of(input real start_ns, input int busy_fall);
    if (start_ns < period_ns) return REGION_BEFORE_COPY;
    if (start_ns < 4 * period_ns) return REGION_BEFORE_CONFIRM;
    if (start_ns < busy_fall * period_ns) return REGION_BEFORE_FALL;
    if (start_ns < (busy_fall + 2) * period_ns) return REGION_AT_FALL;
    return REGION_AFTER_FALL;
  endfunction

  function automatic string region_name(input int region);
    case (region)
      REGION_BEFORE_COPY: return "before the copy";
      REGION_BEFORE_CONFIRM: return "before the fourth clk edge";
      REGION_BEFORE_FALL: return "before BUSY falls";
      REGION_AT_FALL: return "before the first axi_aclk edge after BUSY falls";
      default: return "later";
    endcase
  endfunction

  // The outcome of a commit that an AXI reset meets, its copies, starts of the frame arithmetic and
  // layouts, by the region in which the reset starts.
  function automatic void expect_after_axi_reset(input string label, input int s, input int region,
                                                 input logic [31:0] status);
    logic [1:0] outcome;
    int         layout;
    outcome = setups[s].result;
    layout = (outcome == RESULT_ACCEPTED) ? 1 : 0;
    case (region)
      REGION_BEFORE_COPY: begin
        expect_result(label, status, RESULT_NONE, 3'd0, 1'b0, outcome);
        expect_counts(label, 0, 0, 0);
      end
      REGION_BEFORE_CONFIRM: begin
        expect_result(label, status, RESULT_LOST, 3'd0, 1'b0, outcome);
        expect_counts(label, 1, 0, 0);
      end
      REGION_BEFORE_FALL: begin
        expect_result(label, status, outcome, setups[s].cause, 1'b0, RESULT_NONE);
        expect_counts(label, 1, 1, layout);
      end
      REGION_AT_FALL: begin
        expect_result(label, status, outcome, setups[s].cause, 1'b1, RESULT_NONE);
        expect_counts(label, 1, 1, layout);
      end
      default: begin
        expect_result(label, status, RESULT_NONE, 3'd0, 1'b0, outcome);
        expect_counts(label, 1, 1, layout);
      end
    endcase
    if (region == REGION_BEFORE_COPY || region == REGION_AT_FALL || region == REGION_AFTER_FALL) begin
      expect_busy_after_release(label, BUSY_AFTER_RELEASE_MAX);
    end
  endfunction

  task automatic axi_reset_alone();
    realtime handshake;
    bit      taken;
    bit      idle;
    real     start;
    int      region;
    logic [31:0] status;
    string   label;
    begin_family("AXI reset alone");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k <= 2 * (setups[s].busy_fall + 30); k++) begin
        count_case();
        start = half_cycles(k);
        region = region_of(start, setups[s].busy_fall);
        label = $sformatf("AXI reset alone %s (W+%0.1f clk, %s, BUSY falls at W+%0d)", region_name(region),
                          start / period_ns, setups[s].name, setups[s].busy_fall);
        prepare(s);
        mark();
        commit_handshake(handshake, taken);
        reset_pulse(1'b1, start, RESET_CYCLES * period_ns);
        settle(label, idle);
        take_counts();
        expect_response(label, start);
        follow_up(label, status);
        expect_after_axi_reset(label, s, region, status);
      end
    end
    end_family();
  endtask

  // CORE RESET ALONE
  // A core reset ends a commit in progress as lost. One asserted less than two axi_aclk cycles before
  // BUSY falls may leave the commit's own outcome, and after BUSY has fallen RESULT keeps the outcome
  // (STATUS fields, RESULT). Either way STATUS holds one whole outcome.
  function automatic void expect_after_core_reset(input string label, input int s, input real start_ns,
                                                  input logic [31:0] status);
    if (start_ns < (setups[s].busy_fall - 4) * period_ns) begin
      expect_result(label, status, RESULT_LOST, 3'd0, 1'b0, RESULT_NONE);
    end else if (start_ns < setups[s].busy_fall * period_ns && status[3:2] == RESULT_LOST) begin
      expect_result(label, status, RESULT_LOST, 3'd0, 1'b0, RESULT_NONE);
    end else begin
      expect_result(label, status, setups[s].result, setups[s].cause, 1'b0, RESULT_NONE);
    end
  endfunction

  function automatic string core_reset_place(input int s, input real start_ns);
    if (start_ns < (setups[s].busy_fall - 4) * period_ns) return "before BUSY falls";
    if (start_ns < setups[s].busy_fall * period_ns) return "less than two axi_aclk cycles before BUSY falls";
    return "after BUSY falls";
  endfunction

  task automatic core_reset_case(input int s, input real start, input string family_label);
    realtime handshake;
    bit      taken;
    bit      idle;
    logic [31:0] status;
    string   label;
    count_case();
    label = $sformatf("%s %s (W+%0.2f clk, %s, BUSY falls at W+%0d)", family_label, core_reset_place(s, start),
                      start / period_ns, setups[s].name, setups[s].busy_fall);
    prepare(s);
    commit_handshake(handshake, taken);
    reset_pulse(1'b0, start, RESET_CYCLES * period_ns);
    settle(label, idle);
    follow_up(label, status);
    expect_after_core_reset(label, s, start, status);
  endtask

  task automatic core_reset_alone();
    begin_family("core reset alone");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k <= 2 * (setups[s].busy_fall + 10); k++) core_reset_case(s, half_cycles(k), "core reset alone");
    end
    end_family();
  endtask

  // CORE RESET AT THE CAPTURE EDGE
  // The core reset starts inside the last nanosecond before the axi_aclk edge where BUSY falls and the
  // AXI side takes the result and cause, or just after it.
  task automatic core_reset_at_capture();
    real offsets [6];
    begin_family("core reset at the capture edge");
    offsets = '{-0.9, -0.6, -0.3, -0.1, 0.1, 0.3};
    for (int s = 0; s < 4; s++) begin
      foreach (offsets[o]) core_reset_case(s, setups[s].busy_fall * period_ns + offsets[o], "core reset at the capture edge,");
    end
    end_family();
  endtask

  // CORE RESET AFTER AN AXI RESET
  // A core reset before the third axi_aclk edge after axi_aresetn rises leaves a commit begun before
  // the AXI reset at none (interface specification, STATUS fields). A later one ends it as lost while
  // it is still being finished, and may also meet an outcome that is reported once more.
  task automatic core_after_axi_case(input int s, input int axi_start, input int axi_length, input int k);
    realtime handshake;
    bit      taken;
    bit      idle;
    real     axi_start_ns;
    real     rise_ns;
    real     third_edge_ns;
    real     core_start_ns;
    bit      before_third;
    logic [31:0] status;
    string   label;
    string   place;
    count_case();
    axi_start_ns = axi_start * period_ns + input_delay_ns;
    rise_ns = axi_start_ns + axi_length * period_ns;
    third_edge_ns = ($floor(rise_ns / (2.0 * period_ns)) + 3.0) * 2.0 * period_ns;
    core_start_ns = rise_ns + k * period_ns / 2.0;
    before_third = core_start_ns < third_edge_ns;
    place = before_third ? "before the third axi_aclk edge" : "from the third axi_aclk edge";
    label = $sformatf("core reset %s after an AXI reset (rise+%0.1f clk, AXI reset W+%0.1f for %0d clk, %s, BUSY falls at W+%0d)",
                      place, k / 2.0, axi_start_ns / period_ns, axi_length, setups[s].name, setups[s].busy_fall);
    prepare(s);
    commit_handshake(handshake, taken);
    reset_pulse(1'b1, axi_start_ns, axi_length * period_ns);
    reset_pulse(1'b0, core_start_ns, RESET_CYCLES * period_ns);
    settle(label, idle);
    follow_up(label, status);
    if (before_third) expect_result(label, status, RESULT_NONE, 3'd0, 1'b0, setups[s].result);
    else if (axi_start < setups[s].busy_fall) expect_result(label, status, RESULT_LOST, 3'd0, 1'b0, RESULT_NONE);
    else expect_result(label, status, RESULT_LOST, 3'd0, 1'b1, RESULT_NONE);
  endtask

  task automatic core_after_axi();
    int starts [8];
    int lengths [8];
    begin_family("core reset after an AXI reset");
    lengths = '{40, 41, 16, 16, 16, 16, 16, 16};
    for (int s = 0; s < 2; s++) begin
      starts = '{12, 12, setups[s].acknowledge_fall - 2, setups[s].acknowledge_fall - 1, setups[s].acknowledge_fall,
                 setups[s].acknowledge_fall + 1, setups[s].busy_fall + 1, setups[s].busy_fall + 2};
      foreach (starts[p]) for (int k = 0; k <= 20; k++) core_after_axi_case(s, starts[p], lengths[p], k);
    end
    for (int p = 0; p < 2; p++) for (int k = 0; k <= 20; k++) core_after_axi_case(LONG_PAGE, 12, lengths[p], k);
    end_family();
  endtask

  // BOTH RESETS
  // Both return everything to its reset state, RESULT none included, whichever is released first.
  task automatic both_case(input int s, input int at, input real core_offset_ns, input int axi_length,
                           input int core_length, input string placement);
    realtime handshake;
    bit      taken;
    bit      idle;
    logic [31:0] status;
    string   label;
    count_case();
    label = $sformatf("both resets at W+%0d clk, %s, %s", at, placement, setups[s].name);
    prepare(s);
    commit_handshake(handshake, taken);
    reset_pulse(1'b1, half_cycles(2 * at), axi_length * period_ns);
    reset_pulse(1'b0, half_cycles(2 * at) + core_offset_ns, core_length * period_ns);
    settle(label, idle);
    follow_up(label, status);
    expect_result(label, status, RESULT_NONE, 3'd0, 1'b0, setups[s].result);
    expect_busy_after_release(label, BUSY_AFTER_RELEASE_MAX);
  endtask

  task automatic both_resets();
    int points [5];
    begin_family("both resets");
    for (int s = 0; s < 2; s++) begin
      points = '{12, 25, setups[s].acknowledge_fall - 1, setups[s].acknowledge_fall + 2, setups[s].busy_fall};
      foreach (points[p]) begin
        for (int d = -12; d <= 12; d++) begin
          both_case(s, points[p], 0.0, RESET_CYCLES + ((d < 0) ? -d : 0), RESET_CYCLES + ((d > 0) ? d : 0),
                    $sformatf("core released %0d clk after the AXI reset", d));
        end
        for (int e = -12; e <= 12; e++) begin
          both_case(s, points[p], e * period_ns / 2.0, RESET_CYCLES, RESET_CYCLES,
                    $sformatf("core reset asserted %0.1f clk after the AXI reset", e / 2.0));
        end
      end
    end
    end_family();
  endtask

  // COMMIT RIGHT AFTER BUSY FALLS
  // A second COMMIT is offered on the first axi_aclk edge after BUSY falls, or up to three cycles later,
  // and an AXI reset at every half clk cycle of its first twelve cycles is judged as in AXI reset alone.
  task automatic commit_after_busy();
    realtime handshake;
    bit      taken;
    bit      idle;
    real     start;
    int      region;
    logic [31:0] status;
    string   label;
    string   place;
    begin_family("COMMIT after BUSY falls");
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d <= 3; d++) begin
        for (int k = 0; k <= 24; k++) begin
          count_case();
          start = half_cycles(k);
          region = region_of(start, setups[s].busy_fall);
          place = (region == REGION_BEFORE_COPY) ? "before its copy" : region_name(region);
          label = $sformatf("COMMIT after BUSY falls, AXI reset %s (W2+%0.1f clk, COMMIT offered %0d axi_aclk cycles after BUSY falls, %s)",
                            place, start / period_ns, d, setups[s].name);
          prepare(s);
          commit_handshake(handshake, taken);
          settle(label, idle);
          repeat (d) @(posedge axi_aclk);
          if (d > 0) #(input_delay_ns);
          mark();
          commit_handshake(handshake, taken);
          reset_pulse(1'b1, start, RESET_CYCLES * period_ns);
          settle(label, idle);
          take_counts();
          expect_response(label, start);
          follow_up(label, status);
          expect_after_axi_reset(label, s, region, status);
        end
      end
    end
    end_family();
  endtask

  // COMMIT WAITING WHILE BUSY IS HIGH
  // The master writes COMMIT back to back from before BUSY falls, each write answered with SLVERR until
  // one is taken after BUSY has fallen. Three starting phases put that write on the first, second and
  // third axi_aclk edge after the fall. An AXI reset after each of its first seven clk edges, and
  // half a cycle later, is judged as in AXI reset alone.
  task automatic commit_stream(output realtime at, output bit taken);
    s_axi_awaddr = ADDRESS_COMMIT;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES && !taken; n++) begin
      @(posedge axi_aclk);
      if (s_axi_awready && s_axi_wready && !u_axi_regs.busy && !u_axi_regs.core_reset) begin
        taken = 1'b1;
        at = $realtime;
      end
    end
    write_responded = 1'b0;
    if (!taken) miss($sformatf("%s: no COMMIT of the stream taken in %0d axi_aclk cycles", family, TIMEOUT_CYCLES));
    fork
      finish_write();
    join_none
  endtask

  task automatic commit_waiting();
    realtime handshake;
    realtime fall;
    bit      taken;
    bit      idle;
    real     start;
    int      region;
    int      edge_after_fall;
    int      first_edge_cases;
    logic [31:0] status;
    string   label;
    string   place;
    begin_family("COMMIT waiting while BUSY is high");
    for (int s = 0; s < 4; s++) begin
      first_edge_cases = 0;
      for (int phase = 0; phase < 3; phase++) begin
        for (int k = 0; k <= 13; k++) begin
          count_case();
          start = half_cycles(k);
          region = region_of(start, setups[s].busy_fall);
          place = (region == REGION_BEFORE_COPY) ? "before its copy" : region_name(region);
          prepare(s);
          commit_handshake(handshake, taken);
          for (int n = 0; n < TIMEOUT_CYCLES && !write_responded; n++) @(posedge axi_aclk);
          repeat (phase + 1) @(posedge axi_aclk);
          #(input_delay_ns);
          commit_stream(handshake, taken);
          fall = busy_fall_time;
          mark();
          reset_pulse(1'b1, start, RESET_CYCLES * period_ns);
          edge_after_fall = int'((handshake - fall) / (2.0 * period_ns));
          if (edge_after_fall == 1) first_edge_cases = first_edge_cases + 1;
          label = $sformatf("COMMIT waiting while BUSY is high, AXI reset %s (W2+%0.1f clk, COMMIT taken on axi_aclk edge %0d after BUSY falls, %s)",
                            place, start / period_ns, edge_after_fall, setups[s].name);
          settle(label, idle);
          take_counts();
          expect_response(label, start);
          follow_up(label, status);
          expect_after_axi_reset(label, s, region, status);
        end
      end
      if (first_edge_cases == 0) miss($sformatf("COMMIT waiting while BUSY is high, %s: no COMMIT taken on the first axi_aclk edge after BUSY falls", setups[s].name));
    end
    end_family();
  endtask

  // IDLE AXI RESET
  task automatic idle_axi_reset();
    bit          idle;
    logic [31:0] status;
    string       label;
    string       place;
    begin_family("AXI reset with no commit");
    for (int phase = 0; phase < 2; phase++) begin
      count_case();
      place = (phase == 0) ? "after an axi_aclk edge" : "after a clk edge between";
      label = $sformatf("AXI reset with no commit, %s", place);
      prepare(0);
      reset_pulse(1'b1, phase * period_ns, RESET_CYCLES * period_ns);
      settle(label, idle);
      if (busy_after_release != BUSY_AFTER_RELEASE_IDLE) begin
        miss($sformatf("%s: BUSY high for %0d axi_aclk cycles after the release, %0d expected", label,
                       busy_after_release, BUSY_AFTER_RELEASE_IDLE));
      end
      follow_up(label, status);
      expect_result(label, status, RESULT_NONE, 3'd0, 1'b0, RESULT_NONE);
    end
    end_family();
  endtask

  // SEQUENCE
  initial begin
    @(posedge clk);
    $display("handshake bench: clk %0.3f ns, axi_aclk twice that, resets of %0d clk cycles starting %0.3f ns after a clk edge",
             period_ns, RESET_CYCLES, input_delay_ns);
    calibrate();
    axi_reset_alone();
    core_reset_alone();
    core_reset_at_capture();
    core_after_axi();
    both_resets();
    commit_after_busy();
    commit_waiting();
    idle_axi_reset();
    $display("HANDSHAKE CHECK %0d cases, %0d follow-up commits, %0d BUSY rises on a COMMIT, %0d misses", cases, follow_ups,
             busy_rises, misses);
    $finish;
  end
