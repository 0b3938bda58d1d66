// The mapper, aux and dummy generators and output stage against copies with one mutated register, compared at the cell stream.
module fb_output_survivor_miter
  import fb_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input fb_layout_t             active_layout,
  input logic                   next_page_streamed,
  input logic [LANES_MAX-1:0]   lane_holds_cell,
  input logic [LANES_MAX-1:0]   lane_holds_two,
  input logic                   l1_holds_cell,
  input logic                   l1_holds_two,
  input logic                   l1_full,
  input logic                   l1_read_last,
  input logic [32*LANES_MAX-1:0] lane_cells,
  input logic [31:0]            l1_cell,
  input logic                   cell_ready
);

  localparam int NUM_LANES = 8;
  localparam int SELECT_AUX = NUM_LANES + 1;
  localparam logic [1:0] FRAME_LOAD = 2'd1;       // codes of the mapper's frame states
  localparam logic [1:0] FRAME_PRIME = 2'd2;
  localparam logic [1:0] FRAME_RUN = 2'd3;
  localparam logic [15:1] SEED = 15'b000_0000_1010_1001;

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
  logic [31:0]          gold_aux_cell;
  logic [31:0]          gold_dummy_cell;
  logic                 gold_valid;
  logic [31:0]          gold_data;
  logic                 gold_first;
  logic                 gold_last;
  logic                 gold_frame;
  logic [1:0]           gold_kind;
  logic                 gold_taken;
  logic                 mutant_frame_start;
  logic                 mutant_stream_allowed;
  logic [NUM_LANES-1:0] mutant_lane_pop;
  logic                 mutant_l1_pop;
  logic [NUM_LANES+2:0] mutant_mux_select;
  logic                 mutant_mux_first;
  logic                 mutant_mux_last;
  logic                 mutant_mux_frame;
  logic                 mutant_underflow;
  logic [NUM_LANES-1:0] mutant_underflow_lane;
  logic                 mutant_l1_sync;
  logic [31:0]          mutant_aux_cell;
  logic [31:0]          mutant_dummy_cell;
  logic                 mutant_valid;
  logic [31:0]          mutant_data;
  logic                 mutant_first;
  logic                 mutant_last;
  logic                 mutant_frame;
  logic [1:0]           mutant_kind;
  logic                 mutant_taken;
  logic [1:0]           edges;           // clock edges since the reset, up to 3
  logic                 frame_loaded;    // a frame's first cell has reached the cell mux since the reset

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

  // LAYOUT
  // The layout is free in every cycle. Only the one rule that the mutants rest on is assumed: a
  // frame starts only on an accepted layout, so its first L1_CELLS cells, at least 8, are L1
  // cells.
  always @(*) begin
    if (gold.state == FRAME_LOAD) begin
      assume (active_layout.l1_cells >= 15'd8);
    end
  end

  // MAPPERS
  // Functional mode only. Lane and L1 flags are free inputs, shared by both sides.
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
    .cell_taken(gold_taken),
    .mux_select(gold_mux_select),
    .mux_first(gold_mux_first),
    .mux_last(gold_mux_last),
    .mux_frame(gold_mux_frame),
    .error_underflow(gold_underflow),
    .error_underflow_lane(gold_underflow_lane),
    .error_l1_sync(gold_l1_sync)
  );

  fb_mapper_mutant #(
    .NUM_LANES(NUM_LANES)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active_layout(active_layout),
    .next_page_streamed(next_page_streamed),
    .frame_start(mutant_frame_start),
    .stream_allowed(mutant_stream_allowed),
    .lane_pop(mutant_lane_pop),
    .lane_holds_cell(lane_holds_cell),
    .lane_holds_two(lane_holds_two),
    .l1_pop(mutant_l1_pop),
    .l1_holds_cell(l1_holds_cell),
    .l1_holds_two(l1_holds_two),
    .l1_full(l1_full),
    .l1_read_last(l1_read_last),
    .cell_taken(mutant_taken),
    .mux_select(mutant_mux_select),
    .mux_first(mutant_mux_first),
    .mux_last(mutant_mux_last),
    .mux_frame(mutant_mux_frame),
    .error_underflow(mutant_underflow),
    .error_underflow_lane(mutant_underflow_lane),
    .error_l1_sync(mutant_l1_sync)
  );

  // AUX AND DUMMY CELLS
  fb_aux_gen gold_aux (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(gold_mux_frame),
    .aux_value(active_layout.aux_cell),
    .aux_cell(gold_aux_cell)
  );

  fb_aux_gen_mutant mutant_aux (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(mutant_mux_frame),
    .aux_value(active_layout.aux_cell),
    .aux_cell(mutant_aux_cell)
  );

  fb_dummy_gen gold_dummy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .restart(gold_mux_frame),
    .advance(gold_mux_select[NUM_LANES+2]),
    .dummy_cell(gold_dummy_cell)
  );

  fb_dummy_gen mutant_dummy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .restart(mutant_mux_frame),
    .advance(mutant_mux_select[NUM_LANES+2]),
    .dummy_cell(mutant_dummy_cell)
  );

  // OUTPUT STAGES
  fb_cell_out #(
    .NUM_LANES(NUM_LANES)
  ) gold_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_cells(lane_cells),
    .l1_cell(l1_cell),
    .aux_cell(gold_aux_cell),
    .dummy_cell(gold_dummy_cell),
    .mux_select(gold_mux_select),
    .mux_first(gold_mux_first),
    .mux_last(gold_mux_last),
    .mux_frame(gold_mux_frame),
    .cell_valid(gold_valid),
    .cell_ready(cell_ready),
    .cell_data(gold_data),
    .cell_first(gold_first),
    .cell_last(gold_last),
    .cell_frame(gold_frame),
    .cell_kind(gold_kind),
    .cell_taken(gold_taken)
  );

  fb_cell_out #(
    .NUM_LANES(NUM_LANES)
  ) mutant_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_cells(lane_cells),
    .l1_cell(l1_cell),
    .aux_cell(mutant_aux_cell),
    .dummy_cell(mutant_dummy_cell),
    .mux_select(mutant_mux_select),
    .mux_first(mutant_mux_first),
    .mux_last(mutant_mux_last),
    .mux_frame(mutant_mux_frame),
    .cell_valid(mutant_valid),
    .cell_ready(cell_ready),
    .cell_data(mutant_data),
    .cell_first(mutant_first),
    .cell_last(mutant_last),
    .cell_frame(mutant_frame),
    .cell_kind(mutant_kind),
    .cell_taken(mutant_taken)
  );

  // OUTPUTS
  // Every output of the scope that leaves it in the block, and the mapper's outputs other than
  // mux_frame, whose only consumers are inside the scope.
  always @(*) begin
    mapper_outputs_equal: assert (mutant_frame_start == gold_frame_start
                                  && mutant_stream_allowed == gold_stream_allowed
                                  && mutant_lane_pop == gold_lane_pop
                                  && mutant_l1_pop == gold_l1_pop
                                  && mutant_mux_select == gold_mux_select
                                  && mutant_mux_first == gold_mux_first
                                  && mutant_mux_last == gold_mux_last);
    errors_equal: assert (mutant_underflow == gold_underflow
                          && mutant_underflow_lane == gold_underflow_lane
                          && mutant_l1_sync == gold_l1_sync);
    cell_valid_equal: assert (mutant_valid == gold_valid);
    cell_data_equal: assert (mutant_data == gold_data);
    cell_marks_equal: assert (mutant_first == gold_first && mutant_last == gold_last
                              && mutant_frame == gold_frame && mutant_kind == gold_kind);
    cell_taken_equal: assert (mutant_taken == gold_taken);
  end

  // STATE
  // The mapper's frame marker and the aux cell register may differ only after a reset, until the
  // first cell of a frame reaches the cell mux. That cell is an L1 cell and no aux cell comes
  // before it. These make the outputs' equality inductive. A broken input is run without them
  // (OUTPUTS_ONLY), so that it must fail at an output.
`ifndef OUTPUTS_ONLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= 2'd0;
      frame_loaded <= 1'b0;
    end else begin
      if (edges != 2'd3) begin
        edges <= edges + 2'd1;
      end
      if (gold_mux_frame) begin
        frame_loaded <= 1'b1;
      end
    end
  end

  always @(*) begin
    walk_equal: assert (mutant.state == gold.state
                        && mutant.address == gold.address
                        && mutant.segment_source == gold.segment_source
                        && mutant.segment_last == gold.segment_last
                        && mutant.next_source == gold.next_source
                        && mutant.next_size == gold.next_size
                        && mutant.next_phase == gold.next_phase
                        && mutant.next_index == gold.next_index
                        && mutant.next_subslice == gold.next_subslice);
    symbol_equal: assert (mutant.in_p2 == gold.in_p2
                          && mutant.p2_remaining == gold.p2_remaining
                          && mutant.data_remaining == gold.data_remaining
                          && mutant.cells_left == gold.cells_left
                          && mutant.l1_left == gold.l1_left
                          && mutant.symbol_first == gold.symbol_first
                          && mutant.frame_first == gold.frame_first
                          && mutant.symbol_index == gold.symbol_index
                          && mutant.outstanding == gold.outstanding);
    pipeline_equal: assert (mutant.select_i == gold.select_i
                            && mutant.first_i == gold.first_i
                            && mutant.last_i == gold.last_i
                            && mutant.final_l1_i == gold.final_l1_i
                            && mutant.select_a == gold.select_a
                            && mutant.first_a == gold.first_a
                            && mutant.last_a == gold.last_a
                            && mutant.final_l1_a == gold.final_l1_a
                            && mutant.final_l1_m == gold.final_l1_m);
    frame_marks_equal: assert ((edges == 2'd0 || mutant.frame_i == gold.frame_i)
                               && (edges < 2'd2 || mutant.frame_a == gold.frame_a)
                               && (edges != 2'd3 || mutant_mux_frame == gold_mux_frame));
    near_reset: assert (edges == 2'd3
                        || (gold.select_i == '0 && gold.select_a == '0 && gold_mux_select == '0
                            && !gold.frame_i && !gold.frame_a && !gold_mux_frame
                            && gold.state != FRAME_RUN && gold_dummy.prbs == SEED));
    dummy_equal: assert (mutant_dummy.prbs == gold_dummy.prbs);
    output_equal: assert (mutant_out.stored == gold_out.stored
                          && mutant_out.write_slot == gold_out.write_slot
                          && mutant_out.read_slot == gold_out.read_slot
                          && mutant_out.g_slot[0].slot_entry == gold_out.g_slot[0].slot_entry
                          && mutant_out.g_slot[1].slot_entry == gold_out.g_slot[1].slot_entry
                          && mutant_out.g_slot[2].slot_entry == gold_out.g_slot[2].slot_entry
                          && mutant_out.g_slot[3].slot_entry == gold_out.g_slot[3].slot_entry);
    aux_equal_once_loaded: assert (!frame_loaded || mutant_aux_cell == gold_aux_cell);
    if (!frame_loaded) begin
      no_aux_at_mux: assert (!gold_mux_select[SELECT_AUX]);
      no_aux_before_frame: assert ((gold_mux_frame || !gold.select_a[SELECT_AUX])
                                   && (gold_mux_frame || gold.frame_a || !gold.select_i[SELECT_AUX]));
      frame_cell_in_flight: assert (gold_mux_frame || gold.frame_a || gold.frame_i
                                    || gold.state != FRAME_RUN || gold.frame_first);
      frame_cell_is_l1: assert ((!gold.frame_a || !gold.select_a[SELECT_AUX])
                                && (!gold.frame_i || !gold.select_i[SELECT_AUX])
                                && (!(gold.state inside {FRAME_PRIME, FRAME_RUN}) || !gold.frame_first
                                    || gold.l1_left != 15'd0));
    end
  end
`endif

  // REACHABILITY
  always @(*) begin
    if (reset_done && rst_n) begin
      aux_differs: cover (mutant_aux_cell != gold_aux_cell);
      aux_cell_sent: cover (gold_valid && gold_kind == 2'd2 && gold_data != 32'd0);
`ifdef FRAME_RESET
      frame_mark_differs: cover (mutant_mux_frame != gold_mux_frame);
`endif
    end
  end

endmodule
