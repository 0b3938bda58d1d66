`timescale 1ns/1ps

module fb_register_tb;
  import fb_pkg::*;

  localparam int RESET_CYCLES = 16;            // minimum rst_n low time, 8 axi_aclk cycles
  localparam int TIMEOUT_CYCLES = 4000;        // axi_aclk cycles
  localparam int WORDS = 1024;                 // s_axi_*addr[11:2]
  localparam int WATCH_CYCLES = 40;            // clk cycles between the reads after a set
  localparam int CAUSES = 10;                  // UNDERFLOW on lanes 0 to 7, L1_SYNC, STALL
  localparam int CAUSE_L1_SYNC = 8;
  localparam int CAUSE_STALL = 9;
  localparam int SHOWN_PER_CASE = 3;           // port MISS lines printed per case

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [2:0]  CAUSES_FRAME = 3'b001;
  localparam logic [31:0] ID_VALUE = 32'h4642_0308;

  localparam int WORD_ID = 'h000;
  localparam int WORD_COMMIT = 'h001;
  localparam int WORD_STATUS = 'h002;
  localparam int WORD_COMMIT_FRAME = 'h003;
  localparam int WORD_FRAME_COUNT = 'h004;
  localparam int WORD_ERRORS = 'h005;
  localparam int WORD_FRAME_MISC = 'h014;

  real period_ns;
  real input_delay_ns;    // inputs change this long after a clock edge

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

  logic [15:0] frame_count = '0;
  logic        running = 1'b0;
  logic        error_underflow = 1'b0;
  logic [7:0]  error_underflow_lane = '0;
  logic        error_l1_sync = 1'b0;
  logic        error_stall = 1'b0;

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
    .frame_count(frame_count),
    .errors(errors),
    .errors_lane(errors_lane),
    .running(running)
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
    .frame_count(frame_count),
    .page_complete(page_complete),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync),
    .error_stall(error_stall)
  );

  // FRAME ARITHMETIC STUB
  // Refuses with FRAME for a NUM_PLP of 0 or above 8 and accepts anything else.
  localparam int CALC_CYCLES = 10;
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
        if (calc_count == CALC_CYCLES) begin
          calc_running <= 1'b0;
          calc_done <= 1'b1;
          calc_causes <= (candidate.num_plp == 4'd0 || candidate.num_plp > 4'd8) ? CAUSES_FRAME : 3'd0;
        end
      end
    end
  end

  // HOLD AND PAGE STUBS
  localparam int HOLD_CYCLES = 3;
  localparam int PAGE_CYCLES = 10;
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
        if (page_count == PAGE_CYCLES) begin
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
  int    reads = 0;
  int    writes = 0;
  string family = "";
  string label = "";

  function automatic void miss(input string text);
    misses = misses + 1;
    family_misses = family_misses + 1;
    $display("MISS %s", text);
  endfunction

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

  // REGISTER MAP
  // From the interface specification, Registers. Every word that is not listed is unmapped.
  typedef enum {UNMAPPED, READ_ONLY, WRITE_ONLY, READ_WRITE} access_t;

  function automatic logic [31:0] field(input int high, input int low);
    logic [32:0] ones;
    ones = (33'd1 << (high + 1)) - (33'd1 << low);
    return ones[31:0];
  endfunction

  function automatic logic [31:0] mask_of(input int word);
    int address;
    address = word * 4;
    if (address >= 'h080 && address < 'h0C0) begin
      if (address % 8 == 0) return field(7, 0) | field(9, 8) | field(11, 10) | field(12, 12) | field(23, 16);
      return field(9, 0);
    end
    case (address)
      'h040: return field(14, 0) | field(19, 16);
      'h044: return field(14, 0);
      'h048: return field(14, 0) | field(27, 16);
      'h04C: return field(14, 0);
      'h050: return field(3, 0) | field(15, 8) | field(23, 16);
      'h054: return field(11, 0);
      'h058: return field(14, 0);
      'h05C: return field(21, 0) | field(31, 31);
      'h060: return field(31, 0);
      'h064: return field(31, 0);
      default: return '0;
    endcase
  endfunction

  function automatic access_t access_of(input int word);
    case (word)
      WORD_ID, WORD_STATUS, WORD_COMMIT_FRAME, WORD_FRAME_COUNT, WORD_ERRORS: return READ_ONLY;
      WORD_COMMIT: return WRITE_ONLY;
      default: return (mask_of(word) != '0) ? READ_WRITE : UNMAPPED;
    endcase
  endfunction

  function automatic string name_of(input int word);
    int address;
    address = word * 4;
    case (word)
      WORD_ID: return "ID";
      WORD_COMMIT: return "COMMIT";
      WORD_STATUS: return "STATUS";
      WORD_COMMIT_FRAME: return "COMMIT_FRAME";
      WORD_FRAME_COUNT: return "FRAME_COUNT";
      WORD_ERRORS: return "ERRORS";
      default: ;
    endcase
    if (access_of(word) == UNMAPPED) return "unmapped";
    if (address >= 'h080 && address % 8 == 0) return $sformatf("PLP_CFG(%0d)", (address - 'h080) / 8);
    if (address >= 'h080) return $sformatf("PLP_BLOCKS(%0d)", (address - 'h080) / 8);
    case (address)
      'h040: return "FRAME_P2";
      'h044: return "FRAME_L1";
      'h048: return "FRAME_DATA";
      'h04C: return "FRAME_FC";
      'h050: return "FRAME_MISC";
      'h054: return "STREAM_CUTOFF";
      'h058: return "SUBSLICES";
      'h05C: return "AUX_CFG";
      'h060: return "AUX_CELL";
      default: return "L1_CRC_INIT";
    endcase
  endfunction

  // s_axi_*addr[1:0] are ignored, so every sweep sets them from the word index.
  function automatic logic [11:0] address_of(input int word);
    return {10'(word), 2'(word)};
  endfunction

  // REGISTER MODEL
  logic [31:0] shadow_model [WORDS] = '{default: '0};
  logic [1:0]  result_model = RESULT_NONE;
  logic [2:0]  cause_model = '0;
  logic [15:0] commit_frame_model = '0;

  always @(negedge axi_aresetn) begin
    for (int word = 0; word < WORDS; word++) shadow_model[word] = '0;
    result_model = RESULT_NONE;
    cause_model = '0;
  end

  always @(negedge rst_n) commit_frame_model = '0;

  // ERROR FLAG MODEL
  // Sticky flags, cleared by the frame arithmetic's accept with the flags set in that cycle kept
  // (interface specification, Registers and Resources that requests can meet on). Non-blocking, so a
  // read taken at the same edge sees the flags from before it.
  logic [2:0]  flags_model = '0;
  logic [7:0]  lanes_model = '0;
  logic        accepting;
  realtime     accept_time = 0.0;
  logic [31:0] errors_at_read = '0;
  realtime     read_transfer_time = 0.0;

  assign accepting = calc_done && (calc_causes == 3'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_model <= '0;
      lanes_model <= '0;
    end else if (accepting) begin
      flags_model <= {error_stall, error_l1_sync, error_underflow};
      lanes_model <= error_underflow_lane;
    end else begin
      flags_model <= flags_model | {error_stall, error_l1_sync, error_underflow};
      lanes_model <= lanes_model | error_underflow_lane;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && accepting) accept_time = $realtime;
  end

  always @(posedge axi_aclk) begin
    if (axi_rst_n && s_axi_arvalid && s_axi_arready) begin
      errors_at_read = {16'd0, lanes_model, 5'd0, flags_model};
      read_transfer_time = $realtime;
    end
  end

  // The ERRORS word at fb_config's ports, after every clk edge.
  int port_misses_in_case = 0;
  bit checking = 1'b0;          // from the end of the first reset

  always @(negedge clk) begin
    if (checking && {errors_lane, errors} !== {lanes_model, flags_model}) begin
      port_misses_in_case = port_misses_in_case + 1;
      if (port_misses_in_case <= SHOWN_PER_CASE) begin
        miss($sformatf("%s: ERRORS at the ports %04x, %04x expected, %0.1f ns", label,
                       {errors_lane, 5'd0, errors}, {lanes_model, 5'd0, flags_model}, $realtime));
      end else begin
        misses = misses + 1;
        family_misses = family_misses + 1;
      end
    end
  end

  // No commit may start during a sweep of writes that the specification answers with SLVERR.
  bit no_commit_expected = 1'b0;

  always @(posedge commit_request) begin
    if (no_commit_expected) miss($sformatf("%s: commit request raised at %0.1f ns", label, $realtime));
  end

  // AXI MASTER
  // Every task returns one input delay after an axi_aclk rising edge.
  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit taken;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 1'b0;
    done = 1'b0;
    response = RESP_OKAY;
    for (int n = 0; n < TIMEOUT_CYCLES && !taken; n++) begin
      @(posedge axi_aclk);
      taken = s_axi_awready && s_axi_wready;
    end
    #(input_delay_ns);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES && taken && !done; n++) begin
      @(posedge axi_aclk);
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        done = 1'b1;
      end
    end
    #(input_delay_ns);
    writes = writes + 1;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 1'b0;
    done = 1'b0;
    data = '0;
    response = RESP_OKAY;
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
        response = s_axi_rresp;
        done = 1'b1;
      end
    end
    #(input_delay_ns);
    reads = reads + 1;
  endtask

  function automatic string response_name(input logic [1:0] response);
    if (response == RESP_OKAY) return "OKAY";
    if (response == RESP_SLVERR) return "SLVERR";
    return $sformatf("response %0d", response);
  endfunction

  // A shadow write, which must be answered with OKAY while no commit is in progress.
  task automatic write_register(input int word, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0]  response;
    logic [31:0] bytes;
    bit          done;
    write_word(address_of(word), data, strobe, response, done);
    if (!done) begin
      miss($sformatf("%s: write of %s (%03x) not answered", label, name_of(word), address_of(word)));
    end else if (response != RESP_OKAY) begin
      miss($sformatf("%s: write of %s (%03x) answered with %s, OKAY expected", label, name_of(word),
                     address_of(word), response_name(response)));
    end
    if (access_of(word) == READ_WRITE) begin
      for (int b = 0; b < 4; b++) bytes[8*b +: 8] = {8{strobe[b]}};
      shadow_model[word] = ((data & bytes) | (shadow_model[word] & ~bytes)) & mask_of(word);
    end
  endtask

  function automatic logic [31:0] status_model();
    return {23'd0, running, 1'b0, cause_model, result_model, 2'b00};
  endfunction

  // The value that a read returns with OKAY, while BUSY and CORE_RESET are low.
  function automatic logic [31:0] value_model(input int word);
    case (word)
      WORD_ID: return ID_VALUE;
      WORD_COMMIT: return '0;
      WORD_STATUS: return status_model();
      WORD_COMMIT_FRAME: return {16'd0, commit_frame_model};
      WORD_FRAME_COUNT: return {16'd0, frame_count};
      WORD_ERRORS: return errors_at_read;
      default: return shadow_model[word];
    endcase
  endfunction

  // Judges one read against the register map, the AXI response table and the model.
  task automatic check_read(input int word, input string text);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    bit          done;
    read_word(address_of(word), data, response, done);
    if (!done) begin
      miss($sformatf("%s: read of %s (%03x) not answered", text, name_of(word), address_of(word)));
      return;
    end
    if (access_of(word) == UNMAPPED) begin
      if (response != RESP_SLVERR || data != '0) begin
        miss($sformatf("%s: read of unmapped %03x gave %s with %08x, SLVERR with 0 expected", text,
                       address_of(word), response_name(response), data));
      end
      return;
    end
    expected = value_model(word);
    if (response != RESP_OKAY || data != expected) begin
      miss($sformatf("%s: read of %s (%03x) gave %s with %08x, OKAY with %08x expected", text, name_of(word),
                     address_of(word), response_name(response), data, expected));
    end
  endtask

  task automatic read_every_word(input string text);
    for (int word = 0; word < WORDS; word++) begin
      count_case();
      check_read(word, text);
    end
  endtask

  // SETTLING AND COMMITS
  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    bit         done;
    read_word(address_of(WORD_STATUS), status, response, done);
    if (!done) miss($sformatf("%s: STATUS read not answered", label));
  endtask

  task automatic settle();
    logic [31:0] status;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      read_status(status);
      if (status[1:0] == 2'b00) return;
    end
    miss($sformatf("%s: BUSY or CORE_RESET still high after %0d reads of STATUS", label, TIMEOUT_CYCLES));
  endtask

  task automatic reset_both();
    @(posedge axi_aclk);
    #(input_delay_ns);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;
    settle();
  endtask

  // A COMMIT, and the stub's outcome for the current shadow read back from STATUS after BUSY falls
  task automatic commit();
    logic [31:0] status;
    logic [1:0]  response;
    logic [3:0]  num_plp;
    bit          done;
    num_plp = shadow_model[WORD_FRAME_MISC][3:0];
    write_word(address_of(WORD_COMMIT), 32'd1, 4'hF, response, done);
    if (!done || response != RESP_OKAY) begin
      miss($sformatf("%s: COMMIT not answered with OKAY", label));
      return;
    end
    settle();
    if (num_plp == 4'd0 || num_plp > 4'd8) begin
      result_model = RESULT_REFUSED;
      cause_model = CAUSES_FRAME;
    end else begin
      result_model = RESULT_ACCEPTED;
      cause_model = '0;
      commit_frame_model = frame_count;
    end
    read_status(status);
    if (status != status_model()) begin
      miss($sformatf("%s: STATUS %08x after the commit, %08x expected", label, status, status_model()));
    end
  endtask

  // ERROR CAUSES
  function automatic logic [31:0] cause_bits(input int cause);
    if (cause == CAUSE_L1_SYNC) return 32'h0002;
    if (cause == CAUSE_STALL) return 32'h0004;
    return 32'h0001 | (32'h0100 << cause);
  endfunction

  function automatic string cause_name(input int cause);
    if (cause == CAUSE_L1_SYNC) return "L1_SYNC";
    if (cause == CAUSE_STALL) return "STALL";
    return $sformatf("UNDERFLOW on lane %0d", cause);
  endfunction

  // The mapper sets UNDERFLOW together with the lane's UNDERFLOW_LANE bit.
  function automatic void drive_cause(input int cause, input logic level);
    if (cause == CAUSE_L1_SYNC) error_l1_sync = level;
    else if (cause == CAUSE_STALL) error_stall = level;
    else begin
      error_underflow = level;
      error_underflow_lane[cause] = level;
    end
  endfunction

  // Called one input delay after a clk edge. The cause is seen at exactly one clk edge, whose time
  // is returned.
  task automatic pulse(input int cause, output realtime set_edge);
    drive_cause(cause, 1'b1);
    @(posedge clk);
    set_edge = $realtime;
    #(input_delay_ns);
    drive_cause(cause, 1'b0);
  endtask

  task automatic expect_errors(input logic [31:0] expected, input string text);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    read_word(address_of(WORD_ERRORS), data, response, done);
    if (!done) begin
      miss($sformatf("%s: ERRORS read not answered", text));
    end else if (response != RESP_OKAY || data != expected) begin
      miss($sformatf("%s: ERRORS read gave %s with %04x, OKAY with %04x expected", text,
                     response_name(response), data, expected));
    end
  endtask

  function automatic void begin_case(input string text);
    count_case();
    label = text;
    port_misses_in_case = 0;
  endfunction

  // ADDRESS SPACE
  task automatic run_address_space();
    logic [31:0] pattern;
    logic [1:0]  response;
    realtime     set_edge;
    bit          done;

    begin_family("address space");
    label = "address space, reset values";
    reset_both();
    running = 1'b0;
    frame_count = '0;
    read_every_word("reset values");

    // One accepted commit for COMMIT_FRAME, then flags, a refused commit and a pattern in every
    // shadow register, so that every mapped word reads a value of its own.
    label = "address space, setup";
    write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
    frame_count = 16'h5A3C;
    commit();
    frame_count = 16'hC3A5;
    running = 1'b1;
    @(posedge clk);
    #(input_delay_ns);
    pulse(5, set_edge);
    pulse(CAUSE_STALL, set_edge);
    pattern = 32'h6A09_E667;
    for (int word = 0; word < WORDS; word++) begin
      if (access_of(word) != READ_WRITE) continue;
      count_case();
      write_register(word, pattern, 4'hF);
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    end
    count_case();
    write_register(WORD_FRAME_MISC, 32'hFFFF_FF00, 4'hF);
    commit();
    read_every_word("values");

    // Writes that the AXI response table answers with SLVERR and no effect
    label = "address space, writes to read-only and unmapped words";
    no_commit_expected = 1'b1;
    for (int word = 0; word < WORDS; word++) begin
      if (access_of(word) == READ_WRITE || access_of(word) == WRITE_ONLY) continue;
      count_case();
      write_word(address_of(word), 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done) begin
        miss($sformatf("%s: write of %s (%03x) not answered", label, name_of(word), address_of(word)));
      end else if (response != RESP_SLVERR) begin
        miss($sformatf("%s: write of %s (%03x) answered with %s, SLVERR expected", label, name_of(word),
                       address_of(word), response_name(response)));
      end
    end
    no_commit_expected = 1'b0;
    read_every_word("after the writes to read-only and unmapped words");

    // Reserved bits and byte strobes
    label = "address space, all ones and byte strobes";
    for (int word = 0; word < WORDS; word++) begin
      if (access_of(word) != READ_WRITE) continue;
      count_case();
      write_register(word, 32'hFFFF_FFFF, 4'hF);
    end
    read_every_word("all ones");
    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (access_of(word) != READ_WRITE) continue;
        count_case();
        write_register(word, 32'd0, 4'hF);
        write_register(word, 32'hFFFF_FFFF, 4'(1 << b));
        check_read(word, $sformatf("byte %0d alone", b));
      end
    end
    end_family();
  endtask

  // FLAGS HELD
  // A one-cycle set, on an axi_aclk edge while a read's address transfer ends there, or between
  // axi_aclk edges. The read at the set's edge returns the flags from before it. Reads 40 cycles
  // later, after a set of another flag, 400 cycles later and after a refused commit still return
  // the flag, which an accepted commit then clears. The other flag's set matters because the flags
  // sit behind a clock gate that opens only for a set or an accept.
  task automatic run_held();
    logic [31:0] data;
    logic [31:0] both;
    int          other;
    logic [1:0]  response;
    realtime     set_edge;
    bit          done;
    string       text;

    begin_family("flags held");
    label = "flags held, reset";
    reset_both();
    write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
    for (int cause = 0; cause < CAUSES; cause++) begin
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 0) text = {cause_name(cause), " set beside a read, on an axi_aclk edge"};
        else text = {cause_name(cause), " set between axi_aclk edges"};
        begin_case(text);
        expect_errors('0, {text, ", before"});
        if (phase == 0) begin
          fork
            read_word(address_of(WORD_ERRORS), data, response, done);
            begin
              @(posedge axi_aclk);
              @(posedge clk);
              #(input_delay_ns);
              pulse(cause, set_edge);
            end
          join
          if (read_transfer_time != set_edge) begin
            miss($sformatf("%s: the read's address transfer at %0.1f ns, not at the set's edge %0.1f ns", text,
                           read_transfer_time, set_edge));
          end
          if (!done || response != RESP_OKAY || data != '0) begin
            miss($sformatf("%s: the read at the set's edge gave %04x, 0000 expected", text, data));
          end
        end else begin
          @(posedge axi_aclk);
          #(input_delay_ns);
          pulse(cause, set_edge);
        end
        expect_errors(cause_bits(cause), {text, ", next read"});
        repeat (WATCH_CYCLES) @(posedge clk);
        #(input_delay_ns);
        expect_errors(cause_bits(cause), $sformatf("%s, %0d cycles later", text, WATCH_CYCLES));
        other = (cause + 1) % CAUSES;
        pulse(other, set_edge);
        both = cause_bits(cause) | cause_bits(other);
        expect_errors(both, $sformatf("%s, after a set of %s", text, cause_name(other)));
        repeat (10 * WATCH_CYCLES) @(posedge clk);
        #(input_delay_ns);
        expect_errors(both, $sformatf("%s, %0d cycles after the set of %s", text, 10 * WATCH_CYCLES, cause_name(other)));
        write_register(WORD_FRAME_MISC, 32'h0000_0000, 4'hF);
        commit();
        expect_errors(both, {text, ", after a refused commit"});
        write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
        commit();
        expect_errors('0, {text, ", after an accepted commit"});
      end
    end
    end_family();
  endtask

  // SET AND ACCEPT
  // A flag set one cycle before the accept, in its cycle or one cycle after, with another flag set
  // earlier. Only a set in or after the accept's cycle survives it.
  task automatic pulse_near_accept(input int cause, input int offset, output realtime set_edge);
    for (int n = 0; n < 4 * TIMEOUT_CYCLES; n++) begin
      @(posedge clk);
      #(input_delay_ns);
      if (offset < 0 && calc_running && calc_count == CALC_CYCLES) break;
      if (offset >= 0 && calc_done) break;
    end
    if (offset > 0) begin
      @(posedge clk);
      #(input_delay_ns);
    end
    pulse(cause, set_edge);
  endtask

  task automatic run_set_and_accept();
    logic [31:0] expected;
    logic [1:0]  response;
    realtime     set_edge;
    realtime     ignored;
    bit          done;
    int          older;
    string       when;
    string       text;

    begin_family("set and accept");
    label = "set and accept, reset";
    reset_both();
    write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
    for (int cause = 0; cause < CAUSES; cause++) begin
      older = (cause == CAUSE_STALL) ? CAUSE_L1_SYNC : CAUSE_STALL;
      for (int offset = -1; offset <= 1; offset++) begin
        if (offset < 0) when = "one cycle before";
        else if (offset == 0) when = "in the cycle of";
        else when = "one cycle after";
        text = $sformatf("%s set %s the accept, %s set before", cause_name(cause), when, cause_name(older));
        begin_case(text);
        @(posedge clk);
        #(input_delay_ns);
        pulse(older, ignored);
        expect_errors(cause_bits(older), {text, ", before the commit"});
        fork
          commit();
          pulse_near_accept(cause, offset, set_edge);
        join
        if (int'((set_edge - accept_time) / period_ns) != offset) begin
          miss($sformatf("%s: set at %0.1f ns, accept at %0.1f ns", text, set_edge, accept_time));
        end
        expected = (offset < 0) ? '0 : cause_bits(cause);
        expect_errors(expected, {text, ", after the commit"});
        write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
        commit();
        expect_errors('0, {text, ", after a second commit"});
      end
    end
    end_family();
  endtask

  // CORE RESET
  // Every flag set, then a core reset, with ERRORS and the core's other words read while CORE_RESET
  // is high and after it.
  task automatic run_core_reset();
    logic [31:0] status;
    realtime     set_edge;
    string       text;

    begin_family("core reset");
    label = "core reset, reset";
    reset_both();
    text = "every flag set, then a core reset";
    begin_case(text);
    frame_count = 16'h1234;
    running = 1'b1;
    write_register(WORD_FRAME_MISC, 32'h0000_0101, 4'hF);
    commit();
    @(posedge clk);
    #(input_delay_ns);
    for (int cause = 0; cause < CAUSES; cause++) pulse(cause, set_edge);
    expect_errors(32'hFF07, {text, ", before"});
    check_read(WORD_COMMIT_FRAME, {text, ", before"});
    check_read(WORD_FRAME_COUNT, {text, ", before"});
    @(posedge axi_aclk);
    #(input_delay_ns);
    rst_n = 1'b0;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      read_status(status);
      if (status[1]) break;
    end
    if (!status[1]) miss({text, ": CORE_RESET never read high"});
    if (status[8]) miss({text, ": STATUS reads RUNNING while CORE_RESET is high"});
    expect_errors('0, {text, ", while CORE_RESET is high"});
    for (int word = WORD_COMMIT_FRAME; word <= WORD_FRAME_COUNT; word++) begin
      logic [31:0] data;
      logic [1:0]  response;
      bit          done;
      read_word(address_of(word), data, response, done);
      if (!done || response != RESP_OKAY || data != '0) begin
        miss($sformatf("%s: %s read %08x while CORE_RESET is high, 0 expected", text, name_of(word), data));
      end
    end
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    settle();
    expect_errors('0, {text, ", after it"});
    running = 1'b0;
    end_family();
  endtask

  initial begin
    run_address_space();
    run_held();
    run_set_and_accept();
    run_core_reset();
    $display("REGISTER CHECK %0d cases, %0d reads, %0d writes, %0d misses", cases, reads, writes, misses);
    $finish;
  end

endmodule
