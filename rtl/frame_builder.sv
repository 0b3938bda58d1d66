// DVB-T2 multi-PLP frame builder with eight lanes, L1 page signalling and an AXI4-Lite configuration port.
module frame_builder
  import fb_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  // CLOCKS, RESETS AND TEST (south)
  input  logic                      clk,
  input  logic                      axi_aclk,
  input  logic                      rst_n,
  input  logic                      axi_aresetn,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

  // LANES FROM THE INTERLEAVER (west)
  input  logic [NUM_LANES-1:0]      lane_valid,
  output logic [NUM_LANES-1:0]      lane_ready,
  input  logic [32*NUM_LANES-1:0]   lane_cell,

  // CELL STREAM TO THE OFDM BUILDER (east)
  output logic                      cell_valid,
  input  logic                      cell_ready,
  output logic [31:0]               cell_data,
  output logic                      cell_first,
  output logic                      cell_last,
  output logic                      cell_frame,
  output logic [1:0]                cell_kind,

  // L1 ENCODER (north)
  output logic                      l1_tx_valid,
  input  logic                      l1_tx_ready,
  output logic [31:0]               l1_tx_data,
  output logic                      l1_tx_last,
  input  logic                      l1_rx_valid,
  output logic                      l1_rx_ready,
  input  logic [31:0]               l1_rx_cell,
  input  logic                      l1_rx_last,

  // AXI4-LITE SLAVE (south)
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  fb_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  fb_reset_sync u_axi_reset (
    .clk(axi_aclk),
    .rst_async_n(axi_aresetn),
    .test_mode(test_mode),
    .rst_sync_n(axi_rst_n)
  );

  // Scan chains are stitched by the flow, which also connects scan_in.
  assign scan_out = '0;

  // AXI SLAVE AND SHADOW
  fb_config_t  shadow;
  logic        commit_request;
  logic        commit_acknowledge;
  logic        axi_settled;
  logic [1:0]  core_result;
  logic [2:0]  core_cause;
  logic [15:0] commit_frame;
  logic [15:0] frame_count;
  logic [2:0]  errors;
  logic [NUM_LANES-1:0] errors_lane;
  logic        running;

  fb_axi_regs #(
    .NUM_LANES(NUM_LANES)
  ) u_axi_regs (
    .axi_aclk(axi_aclk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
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

  // COMMIT AND FRAME ARITHMETIC
  fb_config_t  candidate;
  fb_layout_t  pending_layout;
  logic        calc_start;
  logic        calc_done;
  logic [2:0]  calc_causes;
  logic        pending_valid;
  logic        pending_taken;
  logic        page_complete;
  logic        error_underflow;
  logic [NUM_LANES-1:0] error_underflow_lane;
  logic        error_l1_sync;

  fb_config #(
    .NUM_LANES(NUM_LANES)
  ) u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .error_stall(cell_valid && !cell_ready && !cell_first)
  );

  fb_frame_calc #(
    .NUM_LANES(NUM_LANES)
  ) u_frame_calc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(calc_start),
    .candidate(candidate),
    .done(calc_done),
    .causes(calc_causes),
    .layout(pending_layout)
  );

  // LAYOUT TABLES
  fb_layout_t  next_layout;
  fb_layout_t  active_layout;
  logic [7:0]  next_frame_idx;
  logic        next_write;
  logic        page_select;
  logic        page_started;
  logic        stream_start;
  logic        frame_start;

  fb_layout u_layout (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pending_valid(pending_valid),
    .pending_layout(pending_layout),
    .pending_taken(pending_taken),
    .page_started(page_started),
    .stream_start(stream_start),
    .frame_start(frame_start),
    .next_layout(next_layout),
    .next_frame_idx(next_frame_idx),
    .next_write(next_write),
    .page_select(page_select),
    .active_layout(active_layout),
    .frame_count(frame_count),
    .running(running)
  );

  // L1 PAGES
  logic        page_write_enable;
  logic [7:0]  page_write_address;
  logic [31:0] page_write_data;
  logic [4:0]  page_words;
  logic        page_read_enable;
  logic [7:0]  page_read_address;
  logic [31:0] page_read_data;
  logic        page_read_capture;
  logic        next_page_streamed;
  logic        stream_allowed;

  fb_l1_builder u_l1_builder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .next_layout(next_layout),
    .next_frame_idx(next_frame_idx),
    .page_select(page_select),
    .restart(next_write),
    .write_enable(page_write_enable),
    .write_address(page_write_address),
    .write_data(page_write_data),
    .page_complete(page_complete),
    .page_words(page_words)
  );

  fb_sram_256x32 u_l1_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_enable(page_write_enable),
    .write_address(page_write_address),
    .write_data(page_write_data),
    .read_enable(page_read_enable),
    .read_address(page_read_address),
    .read_data(page_read_data),
    .read_capture(page_read_capture)
  );

  fb_l1_tx u_l1_tx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .page_complete(page_complete),
    .page_words(page_words),
    .page_select(page_select),
    .stream_allowed(stream_allowed),
    .frame_start(frame_start),
    .stream_start(stream_start),
    .page_started(page_started),
    .next_page_streamed(next_page_streamed),
    .read_enable(page_read_enable),
    .read_address(page_read_address),
    .read_data(page_read_data),
    .read_capture(page_read_capture),
    .l1_tx_valid(l1_tx_valid),
    .l1_tx_ready(l1_tx_ready),
    .l1_tx_data(l1_tx_data),
    .l1_tx_last(l1_tx_last)
  );

  // LANES
  logic [NUM_LANES-1:0]    lane_pop;
  logic [NUM_LANES-1:0]    lane_holds_cell;
  logic [NUM_LANES-1:0]    lane_holds_two;
  logic [32*NUM_LANES-1:0] lane_read_cells;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    fb_lane u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_valid(lane_valid[n]),
      .lane_ready(lane_ready[n]),
      .lane_cell(lane_cell[32*n +: 32]),
      .pop(lane_pop[n]),
      .holds_cell(lane_holds_cell[n]),
      .holds_two(lane_holds_two[n]),
      .read_cell(lane_read_cells[32*n +: 32])
    );
  end

  // L1 RETURN
  logic        l1_pop;
  logic        l1_holds_cell;
  logic        l1_holds_two;
  logic        l1_full;
  logic [31:0] l1_read_cell;
  logic        l1_read_last;

  fb_l1_rx u_l1_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .l1_rx_valid(l1_rx_valid),
    .l1_rx_ready(l1_rx_ready),
    .l1_rx_cell(l1_rx_cell),
    .l1_rx_last(l1_rx_last),
    .pop(l1_pop),
    .holds_cell(l1_holds_cell),
    .holds_two(l1_holds_two),
    .full(l1_full),
    .read_cell(l1_read_cell),
    .read_last(l1_read_last)
  );

  // CELL MAPPER
  logic                 cell_taken;
  logic [NUM_LANES+2:0] mux_select;
  logic                 mux_first;
  logic                 mux_last;
  logic                 mux_frame;

  fb_mapper #(
    .NUM_LANES(NUM_LANES)
  ) u_mapper (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active_layout(active_layout),
    .next_page_streamed(next_page_streamed),
    .frame_start(frame_start),
    .stream_allowed(stream_allowed),
    .lane_pop(lane_pop),
    .lane_holds_cell(lane_holds_cell),
    .lane_holds_two(lane_holds_two),
    .l1_pop(l1_pop),
    .l1_holds_cell(l1_holds_cell),
    .l1_holds_two(l1_holds_two),
    .l1_full(l1_full),
    .l1_read_last(l1_read_last),
    .cell_taken(cell_taken),
    .mux_select(mux_select),
    .mux_first(mux_first),
    .mux_last(mux_last),
    .mux_frame(mux_frame),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync)
  );

  // AUXILIARY AND DUMMY CELLS
  logic [31:0] aux_cell;
  logic [31:0] dummy_cell;

  fb_dummy_gen u_dummy_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .restart(mux_frame),
    .advance(mux_select[NUM_LANES+2]),
    .dummy_cell(dummy_cell)
  );

  fb_aux_gen u_aux_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(mux_frame),
    .aux_value(active_layout.aux_cell),
    .aux_cell(aux_cell)
  );

  // CELL OUTPUT
  fb_cell_out #(
    .NUM_LANES(NUM_LANES)
  ) u_cell_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_cells(lane_read_cells),
    .l1_cell(l1_read_cell),
    .aux_cell(aux_cell),
    .dummy_cell(dummy_cell),
    .mux_select(mux_select),
    .mux_first(mux_first),
    .mux_last(mux_last),
    .mux_frame(mux_frame),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .cell_frame(cell_frame),
    .cell_kind(cell_kind),
    .cell_taken(cell_taken)
  );

endmodule
