`timescale 1ns/1ps

module fb_handshake_tb;
  import fb_pkg::*;

  localparam int RESET_CYCLES = 16;            // minimum rst_n low time, 8 axi_aclk cycles
  localparam int TIMEOUT_CYCLES = 4000;        // axi_aclk cycles
  localparam int BUSY_AFTER_RELEASE_IDLE = 3;  // axi_aclk cycles
  localparam int BUSY_AFTER_RELEASE_MAX = 6;
  localparam int HOLD_CYCLES = 5;

  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME_MISC = 12'h050;
  localparam logic [11:0] ADDRESS_PLP_CFG0 = 12'h080;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [2:0]  CAUSES_FRAME = 3'b001;
  localparam logic [2:0]  CAUSES_DIVIDE = 3'b010;

  real period_ns;
  real input_delay_ns;    // inputs and reset edges change this long after a clock edge

  // CLOCKS
  // axi_aclk toggles on every clk rising edge, so its rising edges fall on every other one.
  logic clk;
  logic axi_aclk;

  initial begin
    period_ns = 9.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    input_delay_ns = period_ns / 10.0;
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  fb_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  fb_reset_sync u_axi_reset (
    .clk(axi_aclk),
    .rst_async_n(axi_aresetn),
    .test_mode(1'b0),
    .rst_sync_n(axi_rst_n)
  );

  // AXI SLAVE AND COMMIT LOGIC
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  fb_config_t  shadow;
  fb_config_t  candidate;
  logic        commit_request;
  logic        commit_acknowledge;
  logic        axi_settled;
  logic [1:0]  core_result;
  logic [2:0]  core_cause;
  logic [15:0] commit_frame;
  logic [2:0]  errors;
  logic [7:0]  errors_lane;
  logic        calc_start;
  logic        calc_done;
  logic [2:0]  calc_causes;
  logic        pending_valid;
  logic        pending_taken;
  logic        page_complete;

  fb_axi_regs u_axi_regs (
    .axi_aclk(axi_aclk),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .shadow(shadow),
    .commit_request(commit_request),
    .settled(axi_settled),
    .commit_acknowledge(commit_acknowledge),
    .core_rst_n(core_rst_n),
    .core_result(core_result),
    .core_cause(core_cause),
    .commit_frame(commit_frame),
    .frame_count(16'd0),
    .errors(errors),
    .errors_lane(errors_lane),
    .running(1'b0)
  );

  fb_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .shadow(shadow),
    .commit_request(commit_request),
    .axi_settled(axi_settled),
    .commit_acknowledge(commit_acknowledge),
    .result(core_result),
    .cause(core_cause),
    .commit_frame(commit_frame),
    .errors(errors),
    .errors_lane(errors_lane),
    .candidate(candidate),
    .calc_start(calc_start),
    .calc_done(calc_done),
    .calc_causes(calc_causes),
    .pending_valid(pending_valid),
    .pending_taken(pending_taken),
    .frame_count(16'd0),
    .page_complete(page_complete),
    .error_underflow(1'b0),
    .error_underflow_lane(8'd0),
    .error_l1_sync(1'b0),
    .error_stall(1'b0)
  );

  // FRAME ARITHMETIC STUB
  // FRAME for NUM_PLP of 0 or above 8 and DIVIDE for a P_I(0) of 0, which are the faults that the
  // shadow can hold here.
  int   calc_cycles = 10;
  int   calc_count;
  logic calc_running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      calc_running <= 1'b0;
      calc_count <= 0;
      calc_done <= 1'b0;
      calc_causes <= '0;
    end else begin
      calc_done <= 1'b0;
      if (calc_start) begin
        calc_running <= 1'b1;
        calc_count <= 1;
      end else if (calc_running) begin
        calc_count <= calc_count + 1;
        if (calc_count == calc_cycles) begin
          calc_running <= 1'b0;
          calc_done <= 1'b1;
          if (candidate.num_plp == 4'd0 || candidate.num_plp > 4'd8) begin
            calc_causes <= CAUSES_FRAME;
          end else if (candidate.plp_p_i[0] == 8'd0) begin
            calc_causes <= CAUSES_DIVIDE;
          end else begin
            calc_causes <= '0;
          end
        end
      end
    end
  end

  // HOLD AND PAGE STUBS
  int   page_cycles = 10;
  int   hold_count;
  int   page_count;
  logic page_running;

  assign pending_taken = pending_valid && (hold_count == HOLD_CYCLES);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_count <= 0;
      page_running <= 1'b0;
      page_count <= 0;
      page_complete <= 1'b0;
    end else begin
      hold_count <= (pending_valid && !pending_taken) ? hold_count + 1 : 0;
      page_complete <= 1'b0;
      if (pending_taken) begin
        page_running <= 1'b1;
        page_count <= 1;
      end else if (page_running) begin
        page_count <= page_count + 1;
        if (page_count == page_cycles) begin
          page_running <= 1'b0;
          page_complete <= 1'b1;
        end
      end
    end
  end

  // MISSES
  int    misses = 0;
  int    family_misses = 0;
  int    family_cases = 0;
  int    cases = 0;
  int    follow_ups = 0;
  string family = "";

  function automatic void miss(input string text);
    misses = misses + 1;
    family_misses = family_misses + 1;
    $display("MISS %s", text);
  endfunction

  // CORE EVENTS
  // Sampled on the clk edge that acts on them, before the flops update.
  int      copies = 0;
  int      calc_starts = 0;
  int      layouts = 0;
  int      completions = 0;
  realtime copy_time;
  realtime completion_time;
  realtime acknowledge_fall_time;
  realtime busy_fall_time;

  always @(posedge clk) begin
    if (core_rst_n) begin
      if (u_config.copy) begin
        copies = copies + 1;
        copy_time = $realtime;
      end
      if (calc_start) calc_starts = calc_starts + 1;
      if (pending_valid && pending_taken) layouts = layouts + 1;
      if ((calc_done && calc_causes != 3'd0) || page_complete) begin
        completions = completions + 1;
        completion_time = $realtime;
      end
    end
  end

  always @(negedge commit_acknowledge) acknowledge_fall_time = $realtime;
  always @(negedge u_axi_regs.busy) busy_fall_time = $realtime;

  // CROSSING SOURCES
  // The acknowledge, the result and the cause enter the AXI domain, the acknowledge through the
  // synchronizer and the other two as timed paths. Each must change only at a rising edge of clk, so
  // that a core reset can neither put the result and cause inside the setup window of the capture
  // edge nor let the AXI side see the acknowledge fall before the reset. The result and cause must
  // also change only on the edge that enters COMMIT_FINISH, as the design specification states.
  realtime clk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(commit_acknowledge or core_result or core_cause) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time) begin
      miss($sformatf("%s: acknowledge %b, result %0d, cause %0d changed %0.3f ns after a clk edge", family,
                     commit_acknowledge, core_result, core_cause, $realtime - clk_rise_time));
    end
  end

  always @(core_result or core_cause) begin
    if ($realtime > 0.0 && u_config.state != 3'(u_config.COMMIT_FINISH)) begin
      miss($sformatf("%s: result %0d, cause %0d written in state %0d, not on the way into COMMIT_FINISH", family,
                     core_result, core_cause, u_config.state));
    end
  end

  // BUSY
  // BUSY may rise out of reset only on the edge that takes a COMMIT write, and that write must be
  // answered with OKAY. A rise is judged half an axi_aclk cycle later, so one that an AXI reset meets
  // sooner is not. After every release of the AXI reset the cycles with BUSY high are counted.
  logic busy_before_edge = 1'b1;
  logic commit_at_edge = 1'b0;
  logic running_at_edge = 1'b0;
  logic busy_raised = 1'b0;
  int   busy_rises = 0;
  int   busy_after_release = 0;
  bit   counting_release = 1'b0;

  always @(posedge axi_aclk) begin
    busy_before_edge = u_axi_regs.busy;
    running_at_edge = axi_rst_n;
    commit_at_edge = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
        (s_axi_awaddr[11:2] == ADDRESS_COMMIT[11:2]) && s_axi_wdata[0] && s_axi_wstrb[0];
    if (axi_rst_n && s_axi_bvalid && busy_raised) begin
      if (s_axi_bresp != RESP_OKAY) miss($sformatf("BUSY rose at %0.1f ns on a COMMIT answered with SLVERR", $realtime));
      busy_raised = 1'b0;
    end
  end

  always @(negedge axi_aclk) begin
    if (running_at_edge && axi_rst_n && !busy_before_edge && u_axi_regs.busy) begin
      if (commit_at_edge) begin
        busy_raised = 1'b1;
        busy_rises = busy_rises + 1;
      end else begin
        miss($sformatf("BUSY rose at %0.1f ns without an accepted COMMIT", $realtime));
      end
    end
    if (counting_release) begin
      if (axi_rst_n && u_axi_regs.busy) busy_after_release = busy_after_release + 1;
      else counting_release = 1'b0;
    end
  end

  always @(posedge axi_rst_n) begin
    busy_after_release = 0;
    counting_release = 1'b1;
  end

  // SHADOW MODEL
  logic [3:0] model_num_plp = '0;
  logic [7:0] model_p_i = '0;

  always @(negedge axi_aresetn) begin
    model_num_plp = '0;
    model_p_i = '0;
  end

  function automatic logic [1:0] model_result();
    if (model_num_plp == 4'd0 || model_num_plp > 4'd8 || model_p_i == 8'd0) return RESULT_REFUSED;
    return RESULT_ACCEPTED;
  endfunction

  function automatic logic [2:0] model_cause();
    if (model_num_plp == 4'd0 || model_num_plp > 4'd8) return CAUSES_FRAME;
    if (model_p_i == 8'd0) return CAUSES_DIVIDE;
    return '0;
  endfunction

  function automatic string result_name(input logic [1:0] result);
    case (result)
      RESULT_NONE: return "none";
      RESULT_ACCEPTED: return "accepted";
      RESULT_REFUSED: return "refused";
      default: return "lost";
    endcase
  endfunction

  // AXI MASTER
  // Every task returns one input delay after an axi_aclk rising edge.
  logic [1:0] write_response;
  bit         write_responded;

  task automatic wait_write_handshake(output bit taken);
    taken = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      @(posedge axi_aclk);
      if (s_axi_awready && s_axi_wready) begin
        taken = 1'b1;
        break;
      end
    end
  endtask

  // The response is lost when an AXI reset starts before it.
  task automatic finish_write();
    #(input_delay_ns);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      @(posedge axi_aclk);
      if (!axi_rst_n) break;
      if (s_axi_bvalid) begin
        write_response = s_axi_bresp;
        write_responded = 1'b1;
        break;
      end
    end
    #(input_delay_ns);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit taken;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_responded = 1'b0;
    wait_write_handshake(taken);
    finish_write();
    if (!taken || !write_responded) begin
      miss($sformatf("%s: write of %03x not answered", family, address));
    end else if (write_response != RESP_OKAY) begin
      miss($sformatf("%s: write of %03x answered with SLVERR", family, address));
    end else if (address == ADDRESS_FRAME_MISC) begin
      model_num_plp = data[3:0];
    end else if (address == ADDRESS_PLP_CFG0) begin
      model_p_i = data[23:16];
    end
  endtask

  // Returns on the edge that takes the write, with the response still to come.
  task automatic commit_handshake(output realtime at, output bit taken);
    s_axi_awaddr = ADDRESS_COMMIT;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_responded = 1'b0;
    wait_write_handshake(taken);
    at = $realtime;
    if (!taken) miss($sformatf("%s: COMMIT write not taken in %0d axi_aclk cycles", family, TIMEOUT_CYCLES));
    fork
      finish_write();
    join_none
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 1'b0;
    done = 1'b0;
    data = '0;
    for (int n = 0; n < TIMEOUT_CYCLES && !taken; n++) begin
      @(posedge axi_aclk);
      taken = s_axi_arready;
    end
    #(input_delay_ns);
    s_axi_arvalid = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES && taken && !done; n++) begin
      @(posedge axi_aclk);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        done = 1'b1;
      end
    end
    #(input_delay_ns);
  endtask

  // RESET PULSES
  int pending_resets = 0;

  task automatic reset_pulse(input bit axi, input real delay_ns, input real length_ns);
    pending_resets = pending_resets + 1;
    fork
      begin
        #(delay_ns);
        if (axi) axi_aresetn = 1'b0;
        else rst_n = 1'b0;
        #(length_ns);
        if (axi) axi_aresetn = 1'b1;
        else rst_n = 1'b1;
        pending_resets = pending_resets - 1;
      end
    join_none
  endtask

  // The first axi_aclk edge after every pulse has ended with BUSY and CORE_RESET low.
  task automatic settle(input string label, output bit idle);
    idle = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      @(posedge axi_aclk);
      #(input_delay_ns);
      if (pending_resets == 0 && axi_rst_n && !u_axi_regs.busy && !u_axi_regs.core_reset) begin
        idle = 1'b1;
        break;
      end
    end
    if (!idle) miss($sformatf("%s: BUSY or CORE_RESET still high after %0d axi_aclk cycles", label, TIMEOUT_CYCLES));
  endtask

  // COMMIT SETUPS
  // Each outcome is run with two lengths of the stubs, so that the acknowledge falls once on a clk edge
  // where axi_aclk rises and once between. The last setup builds its page for 200 cycles, which a long
  // AXI reset does not outlast.
  typedef struct {
    logic [1:0] result;
    logic [2:0] cause;
    int         calc_cycles;
    int         page_cycles;
    int         acknowledge_fall;   // clk cycles after the COMMIT handshake
    int         busy_fall;
    string      name;
  } setup_t;

  localparam int SETUPS = 5;
  localparam int LONG_PAGE = 4;
  setup_t setups [SETUPS];

  initial begin
    setups[0] = '{RESULT_ACCEPTED, 3'd0, 10, 10, 0, 0, ""};
    setups[1] = '{RESULT_ACCEPTED, 3'd0, 10, 11, 0, 0, ""};
    setups[2] = '{RESULT_REFUSED, CAUSES_DIVIDE, 10, 10, 0, 0, ""};
    setups[3] = '{RESULT_REFUSED, CAUSES_DIVIDE, 11, 10, 0, 0, ""};
    setups[LONG_PAGE] = '{RESULT_ACCEPTED, 3'd0, 10, 200, 0, 0, ""};
  end

  function automatic int cycles_since(input realtime origin, input realtime at);
    return int'((at - origin) / period_ns);
  endfunction

  // Both resets for their minimum, then the shadow of the setup.
  task automatic prepare(input int s);
    bit idle;
    calc_cycles = setups[s].calc_cycles;
    page_cycles = setups[s].page_cycles;
    @(posedge axi_aclk);
    #(input_delay_ns);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    settle("reset before the case", idle);
    write_register(ADDRESS_FRAME_MISC, 32'h0000_0101);
    write_register(ADDRESS_PLP_CFG0, (setups[s].result == RESULT_ACCEPTED) ? 32'h0001_0000 : 32'h0);
  endtask

  // CASE JUDGEMENT
  int case_copies;
  int case_calc_starts;
  int case_layouts;
  int mark_copies;
  int mark_calc_starts;
  int mark_layouts;

  function automatic void mark();
    mark_copies = copies;
    mark_calc_starts = calc_starts;
    mark_layouts = layouts;
  endfunction

  function automatic void take_counts();
    case_copies = copies - mark_copies;
    case_calc_starts = calc_starts - mark_calc_starts;
    case_layouts = layouts - mark_layouts;
  endfunction

  function automatic void expect_result(input string label, input logic [31:0] status, input logic [1:0] result,
                                        input logic [2:0] cause, input bit none_allowed, input logic [1:0] old_result);
    logic [1:0] seen;
    logic [2:0] seen_cause;
    string      expected;
    seen = status[3:2];
    seen_cause = status[6:4];
    if (status[0]) miss($sformatf("%s: STATUS reads BUSY high after it fell", label));
    if (seen == result || (none_allowed && seen == RESULT_NONE)) begin
      if (seen == RESULT_REFUSED && seen_cause != cause) miss($sformatf("%s: CAUSE %0d, %0d expected", label, seen_cause, cause));
      if (seen != RESULT_REFUSED && seen_cause != 3'd0) miss($sformatf("%s: CAUSE %0d with RESULT %s", label, seen_cause, result_name(seen)));
    end else begin
      expected = result_name(result);
      if (none_allowed) expected = {expected, " or none"};
      expected = {expected, " expected"};
      if (result == RESULT_NONE && seen == old_result) expected = {expected, " (an old result)"};
      miss($sformatf("%s: RESULT %s, %s", label, result_name(seen), expected));
    end
  endfunction

  function automatic void expect_counts(input string label, input int copies_expected, input int calc_expected,
                                        input int layouts_expected);
    if (case_copies != copies_expected) miss($sformatf("%s: %0d copies, %0d expected", label, case_copies, copies_expected));
    if (case_calc_starts != calc_expected) begin
      miss($sformatf("%s: frame arithmetic started %0d times, %0d expected", label, case_calc_starts, calc_expected));
    end
    if (case_layouts != layouts_expected) begin
      miss($sformatf("%s: layout applied %0d times, %0d expected", label, case_layouts, layouts_expected));
    end
  endfunction

  function automatic void expect_busy_after_release(input string label, input int limit);
    if (busy_after_release > limit) begin
      miss($sformatf("%s: BUSY high for %0d axi_aclk cycles after the AXI reset is released, at most %0d expected",
                     label, busy_after_release, limit));
    end
  endfunction

  // FOLLOW-UP COMMIT
  // A new COMMIT is offered on the first axi_aclk edge after BUSY falls, beside a read of STATUS that
  // returns the case's own outcome, since a read taken with a write sees the value from before it. The
  // follow-up must be answered with OKAY, copied once and completed before BUSY falls with its own
  // outcome, which the shadow model gives.
  task automatic follow_up(input string label, output logic [31:0] status);
    realtime handshake;
    realtime fall;
    bit      taken;
    bit      read_done;
    bit      fallen;
    int      copies_before;
    int      calc_before;
    int      layouts_before;
    int      completions_before;
    logic [1:0]  result;
    logic [2:0]  cause;
    logic [31:0] final_status;
    string   text;

    follow_ups = follow_ups + 1;
    result = model_result();
    cause = model_cause();
    copies_before = copies;
    calc_before = calc_starts;
    layouts_before = layouts;
    completions_before = completions;
    text = $sformatf("%s, follow-up COMMIT", label);

    fork
      read_register(ADDRESS_STATUS, status, read_done);
      commit_handshake(handshake, taken);
    join
    if (!read_done) miss($sformatf("%s: STATUS read beside the follow-up COMMIT not answered", label));
    if (!taken) return;

    fallen = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES && !fallen; n++) begin
      @(posedge axi_aclk);
      #(input_delay_ns);
      fallen = !u_axi_regs.busy;
    end
    fall = $realtime;
    if (!fallen) begin
      miss($sformatf("%s: BUSY still high after %0d axi_aclk cycles", text, TIMEOUT_CYCLES));
      return;
    end
    if (!write_responded) miss($sformatf("%s not answered", text));
    else if (write_response != RESP_OKAY) miss($sformatf("%s answered with SLVERR", text));

    read_register(ADDRESS_STATUS, final_status, read_done);
    if (!read_done) miss($sformatf("%s: STATUS read not answered", text));
    expect_result(text, final_status, result, cause, 1'b0, RESULT_NONE);
    if (copies - copies_before != 1) miss($sformatf("%s: %0d copies, 1 expected", text, copies - copies_before));
    if (calc_starts - calc_before != 1) begin
      miss($sformatf("%s: frame arithmetic started %0d times, 1 expected", text, calc_starts - calc_before));
    end
    if (layouts - layouts_before != (result == RESULT_ACCEPTED ? 1 : 0)) begin
      miss($sformatf("%s: layout applied %0d times", text, layouts - layouts_before));
    end
    if (completions - completions_before != 1) begin
      miss($sformatf("%s: %0d outcomes in the core, 1 expected", text, completions - completions_before));
    end else if (!(copy_time > handshake && completion_time > copy_time && fall > completion_time)) begin
      miss($sformatf("%s: BUSY fell before the core completed the commit", text));
    end
  endtask

  `include "fb_handshake_cases.svh"

endmodule
