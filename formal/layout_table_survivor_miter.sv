// Two layout tables and L1 builders on candidates that differ only in entries that no reader reaches, compared at every output.
module fb_layout_table_survivor_miter
  import fb_pkg::*;
  import fb_survivor_layouts::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       pending_valid,
  input fb_layout_t pending_layout,
  input fb_layout_t other_pending_layout,     // free wherever it is not assumed equal
  input logic       page_started,
  input logic       stream_start,
  input logic       frame_start
);

  localparam logic [2:0] BUILD_FIELDS = 3'd2;     // codes of the builder's states and fields
  localparam logic [3:0] FIELD_PLP_ID = 4'd6;
  localparam logic [3:0] FIELD_RESERVED_2 = 4'd9;

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic        clk_before = 1'b1;
  logic        reset_done = 1'b0;
  logic        gold_taken;
  fb_layout_t  gold_next;
  logic [7:0]  gold_index;
  logic        gold_next_write;
  logic        gold_page_select;
  fb_layout_t  gold_active;
  logic [15:0] gold_frame_count;
  logic        gold_running;
  logic        gold_write_enable;
  logic [7:0]  gold_write_address;
  logic [31:0] gold_write_data;
  logic        gold_page_complete;
  logic [4:0]  gold_page_words;
  logic        other_taken;
  fb_layout_t  other_next;
  logic [7:0]  other_index;
  logic        other_next_write;
  logic        other_page_select;
  fb_layout_t  other_active;
  logic [15:0] other_frame_count;
  logic        other_running;
  logic        other_write_enable;
  logic [7:0]  other_write_address;
  logic [31:0] other_write_data;
  logic        other_page_complete;
  logic [4:0]  other_page_words;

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

  // CANDIDATES
  // While a candidate is offered, the two differ only in entries that no reader reaches, which the
  // frame arithmetic proofs show for the block and its mutants. Frame and stream events are free.
  always @(*) begin
    if (pending_valid) begin
      assume (used_fields(other_pending_layout) == used_fields(pending_layout));
    end
  end

`ifdef DIRECTED
  // BROKEN INPUT SCENARIO
  // The start of the last PLP in use reaches the page some 80 cycles after the build starts, so
  // the run offers one layout of one PLP whose start differs between the sides.
  logic offered = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_done && pending_valid) begin
      offered <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done) begin
      assume (rst_n);
    end
    assume (!frame_start && !page_started && !stream_start);
    assume (pending_valid == (reset_done && !offered));
    assume (pending_layout == fb_layout_t'{num_plp: 4'd1, num_t2_frames: 8'd1, plp_start: {LANES_MAX{22'h200000}},
                                           default: '0});
  end
`endif

  // LAYOUT TABLES
  // Functional mode only.
  fb_layout gold_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pending_valid(pending_valid),
    .pending_layout(pending_layout),
    .pending_taken(gold_taken),
    .page_started(page_started),
    .stream_start(stream_start),
    .frame_start(frame_start),
    .next_layout(gold_next),
    .next_frame_idx(gold_index),
    .next_write(gold_next_write),
    .page_select(gold_page_select),
    .active_layout(gold_active),
    .frame_count(gold_frame_count),
    .running(gold_running)
  );

  fb_layout other_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pending_valid(pending_valid),
    .pending_layout(other_pending_layout),
    .pending_taken(other_taken),
    .page_started(page_started),
    .stream_start(stream_start),
    .frame_start(frame_start),
    .next_layout(other_next),
    .next_frame_idx(other_index),
    .next_write(other_next_write),
    .page_select(other_page_select),
    .active_layout(other_active),
    .frame_count(other_frame_count),
    .running(other_running)
  );

  // L1 BUILDERS
  fb_l1_builder gold_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .next_layout(gold_next),
    .next_frame_idx(gold_index),
    .page_select(gold_page_select),
    .restart(gold_next_write),
    .write_enable(gold_write_enable),
    .write_address(gold_write_address),
    .write_data(gold_write_data),
    .page_complete(gold_page_complete),
    .page_words(gold_page_words)
  );

  fb_l1_builder other_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .next_layout(other_next),
    .next_frame_idx(other_index),
    .page_select(other_page_select),
    .restart(other_next_write),
    .write_enable(other_write_enable),
    .write_address(other_write_address),
    .write_data(other_write_data),
    .page_complete(other_page_complete),
    .page_words(other_page_words)
  );

  // OUTPUTS
  // The active tables feed the mappers, whose proof assumes this relation.
  always @(*) begin
    table_outputs_equal: assert (other_taken == gold_taken
                                 && other_index == gold_index
                                 && other_next_write == gold_next_write
                                 && other_page_select == gold_page_select
                                 && other_frame_count == gold_frame_count
                                 && other_running == gold_running);
    active_used_equal: assert (used_fields(other_active) == used_fields(gold_active));
    page_writes_equal: assert (other_write_enable == gold_write_enable
                               && other_write_address == gold_write_address
                               && other_write_data == gold_write_data);
    page_state_equal: assert (other_page_complete == gold_page_complete
                              && other_page_words == gold_page_words);
  end

  // STATE
  // The builders are equal, and one that walks the PLP fields stays below NUM_PLP. A broken input is
  // run without this (OUTPUTS_ONLY), so that it must fail at an output.
`ifndef OUTPUTS_ONLY
  always @(*) begin
    next_used_equal: assert (used_fields(other_next) == used_fields(gold_next));
    frame_index_equal: assert (other_table.active_frame_idx == gold_table.active_frame_idx);
    builder_equal: assert (other_builder.state == gold_builder.state
                           && other_builder.field == gold_builder.field
                           && other_builder.plp == gold_builder.plp
                           && other_builder.shifter == gold_builder.shifter
                           && other_builder.bits_left == gold_builder.bits_left
                           && other_builder.word_position == gold_builder.word_position
                           && other_builder.word == gold_builder.word
                           && other_builder.word_index == gold_builder.word_index
                           && other_builder.u_crc.crc == gold_builder.u_crc.crc);
    if (gold_builder.state == BUILD_FIELDS && gold_builder.field >= FIELD_PLP_ID
        && gold_builder.field <= FIELD_RESERVED_2 && gold_next.num_plp != 4'd0
        && gold_next.num_plp <= 4'(LANES_MAX)) begin
      plp_in_range: assert ({1'b0, gold_builder.plp} < gold_next.num_plp);
    end
  end
`endif

  // REACHABILITY
  always @(*) begin
    if (reset_done && rst_n) begin
      unused_start_differs: cover (other_next.plp_start != gold_next.plp_start && gold_next.num_plp == 4'd2
                                   && gold_builder.state == BUILD_FIELDS);
      unused_entry_active: cover (other_active.seq_cells != gold_active.seq_cells && gold_active.seq_count == 4'd2);
    end
  end

endmodule
