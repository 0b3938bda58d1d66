// Two mappers on layouts that differ only in entries that no reader reaches, compared at every output.
module fb_mapper_layout_survivor_miter
  import fb_pkg::*;
  import fb_survivor_layouts::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input fb_layout_t           active_layout,
  input fb_layout_t           other_layout,       // free wherever it is not assumed equal
  input logic                 next_page_streamed,
  input logic [LANES_MAX-1:0] lane_holds_cell,
  input logic [LANES_MAX-1:0] lane_holds_two,
  input logic                 l1_holds_cell,
  input logic                 l1_holds_two,
  input logic                 l1_full,
  input logic                 l1_read_last,
  input logic                 cell_taken
);

  localparam int NUM_LANES = 8;

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic                 clk_before = 1'b1;
  logic                 reset_done = 1'b0;
  logic                 gold_frame_start;
  logic                 gold_stream_allowed;
  logic [NUM_LANES-1:0] gold_lane_pop;
  logic                 gold_l1_pop;
  logic [NUM_LANES+2:0] gold_mux_select;
  logic                 gold_mux_first;
  logic                 gold_mux_last;
  logic                 gold_mux_frame;
  logic                 gold_underflow;
  logic [NUM_LANES-1:0] gold_underflow_lane;
  logic                 gold_l1_sync;
  logic                 other_frame_start;
  logic                 other_stream_allowed;
  logic [NUM_LANES-1:0] other_lane_pop;
  logic                 other_l1_pop;
  logic [NUM_LANES+2:0] other_mux_select;
  logic                 other_mux_first;
  logic                 other_mux_last;
  logic                 other_mux_frame;
  logic                 other_underflow;
  logic [NUM_LANES-1:0] other_underflow_lane;
  logic                 other_l1_sync;

  // CLOCK AND RESET
  // The clock starts low and toggles in every step, and the reset is asserted in the first step.
  always @(posedge step) begin
    clk_before <= clk;
  end

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always @(*) begin
    assume (clk != clk_before);
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // LAYOUTS
  // Both layouts are free in every cycle and differ only in entries that no reader reaches, which
  // the layout table proof shows for the active tables of the block and its mutants.
  always @(*) begin
    assume (used_fields(other_layout) == used_fields(active_layout));
  end

  // MAPPERS
  // Functional mode only. Lane, L1 and output flags are free inputs, shared by both sides.
  fb_mapper #(
    .NUM_LANES(NUM_LANES)
  ) gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active_layout(active_layout),
    .next_page_streamed(next_page_streamed),
    .frame_start(gold_frame_start),
    .stream_allowed(gold_stream_allowed),
    .lane_pop(gold_lane_pop),
    .lane_holds_cell(lane_holds_cell),
    .lane_holds_two(lane_holds_two),
    .l1_pop(gold_l1_pop),
    .l1_holds_cell(l1_holds_cell),
    .l1_holds_two(l1_holds_two),
    .l1_full(l1_full),
    .l1_read_last(l1_read_last),
    .cell_taken(cell_taken),
    .mux_select(gold_mux_select),
    .mux_first(gold_mux_first),
    .mux_last(gold_mux_last),
    .mux_frame(gold_mux_frame),
    .error_underflow(gold_underflow),
    .error_underflow_lane(gold_underflow_lane),
    .error_l1_sync(gold_l1_sync)
  );

  fb_mapper #(
    .NUM_LANES(NUM_LANES)
  ) other (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active_layout(other_layout),
    .next_page_streamed(next_page_streamed),
    .frame_start(other_frame_start),
    .stream_allowed(other_stream_allowed),
    .lane_pop(other_lane_pop),
    .lane_holds_cell(lane_holds_cell),
    .lane_holds_two(lane_holds_two),
    .l1_pop(other_l1_pop),
    .l1_holds_cell(l1_holds_cell),
    .l1_holds_two(l1_holds_two),
    .l1_full(l1_full),
    .l1_read_last(l1_read_last),
    .cell_taken(cell_taken),
    .mux_select(other_mux_select),
    .mux_first(other_mux_first),
    .mux_last(other_mux_last),
    .mux_frame(other_mux_frame),
    .error_underflow(other_underflow),
    .error_underflow_lane(other_underflow_lane),
    .error_l1_sync(other_l1_sync)
  );

  // OUTPUTS
  always @(*) begin
    mapper_outputs_equal: assert (other_frame_start == gold_frame_start
                                  && other_stream_allowed == gold_stream_allowed
                                  && other_lane_pop == gold_lane_pop
                                  && other_l1_pop == gold_l1_pop
                                  && other_mux_select == gold_mux_select
                                  && other_mux_first == gold_mux_first
                                  && other_mux_last == gold_mux_last
                                  && other_mux_frame == gold_mux_frame);
    errors_equal: assert (other_underflow == gold_underflow
                          && other_underflow_lane == gold_underflow_lane
                          && other_l1_sync == gold_l1_sync);
  end

  // STATE
  // Every register of the two mappers is equal. A broken input is run without this (OUTPUTS_ONLY),
  // so that it must fail at an output.
`ifndef OUTPUTS_ONLY
  always @(*) begin
    walk_equal: assert (other.state == gold.state
                        && other.address == gold.address
                        && other.segment_source == gold.segment_source
                        && other.segment_last == gold.segment_last
                        && other.next_source == gold.next_source
                        && other.next_size == gold.next_size
                        && other.next_phase == gold.next_phase
                        && other.next_index == gold.next_index
                        && other.next_subslice == gold.next_subslice);
    symbol_equal: assert (other.in_p2 == gold.in_p2
                          && other.p2_remaining == gold.p2_remaining
                          && other.data_remaining == gold.data_remaining
                          && other.cells_left == gold.cells_left
                          && other.l1_left == gold.l1_left
                          && other.symbol_first == gold.symbol_first
                          && other.frame_first == gold.frame_first
                          && other.symbol_index == gold.symbol_index
                          && other.outstanding == gold.outstanding);
    pipeline_equal: assert (other.select_i == gold.select_i
                            && other.first_i == gold.first_i
                            && other.last_i == gold.last_i
                            && other.frame_i == gold.frame_i
                            && other.final_l1_i == gold.final_l1_i
                            && other.select_a == gold.select_a
                            && other.first_a == gold.first_a
                            && other.last_a == gold.last_a
                            && other.frame_a == gold.frame_a
                            && other.final_l1_a == gold.final_l1_a
                            && other.final_l1_m == gold.final_l1_m);
  end
`endif

  // REACHABILITY
  always @(*) begin
    if (reset_done && rst_n) begin
      unused_entry_differs: cover (gold.running && other_layout.seq_cells != active_layout.seq_cells
                                   && active_layout.seq_count == 4'd2);
      sequence_lane_popped: cover (gold.running && gold.next_phase == 3'd1 && gold.next_index == 3'd1
                                   && gold_lane_pop != '0);
    end
  end

endmodule
