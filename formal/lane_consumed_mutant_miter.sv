// Lane 0 against its mutated copy inside the mapper and the output stage, compared at their outputs.
`ifndef MUTANT_STUCK_AT
`define MUTANT_STUCK_AT 1'b1
`endif

module fb_lane_consumed_mutant_miter
  import fb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         lane_valid,
  input logic [31:0]  lane_cell,
  input logic [31:0]  bank_read_word,        // returned by whichever bank reads
  input fb_layout_t   active_layout,
  input logic         next_page_streamed,
  input logic [6:0]   other_holds_cell,      // lanes 1 to 7
  input logic [6:0]   other_holds_two,
  input logic [223:0] other_cells,
  input logic         l1_holds_cell,
  input logic         l1_holds_two,
  input logic         l1_full,
  input logic         l1_read_last,
  input logic [31:0]  l1_cell,
  input logic [31:0]  aux_cell,
  input logic [31:0]  dummy_cell,
  input logic         cell_ready
);

  localparam int NUM_LANES = 8;

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic        clk_before = 1'b1;
  logic        reset_done = 1'b0;
  logic        pop;
  logic        gold_ready;
  logic        gold_holds_cell;
  logic        gold_holds_two;
  logic [31:0] gold_read_cell;
  logic        mutant_ready;
  logic        mutant_holds_cell;
  logic        mutant_holds_two;
  logic [31:0] mutant_read_cell;
  logic [NUM_LANES-1:0]  lane_pop;
  logic                  l1_pop;
  logic [NUM_LANES+2:0]  mux_select;
  logic                  mux_first;
  logic                  mux_last;
  logic                  mux_frame;
  logic                  frame_start;
  logic                  stream_allowed;
  logic                  error_underflow;
  logic [NUM_LANES-1:0]  error_underflow_lane;
  logic                  error_l1_sync;
  logic        gold_valid;
  logic [31:0] gold_data;
  logic        gold_first;
  logic        gold_last;
  logic        gold_frame;
  logic [1:0]  gold_kind;
  logic        gold_taken;
  logic        mutant_valid;
  logic [31:0] mutant_data;
  logic        mutant_first;
  logic        mutant_last;
  logic        mutant_frame;
  logic [1:0]  mutant_kind;
  logic        mutant_taken;
  logic [31:0] read_cell_before;
  logic        popped = 1'b0;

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

  // LANES
  // Functional mode only, as in the unit miter. The mapper reads the gold lane's flags, which is
  // exact while the mutant's flags are equal, and that is asserted below.
  assign pop = lane_pop[0];

  fb_lane gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_ready(gold_ready),
    .lane_cell(lane_cell),
    .pop(pop),
    .holds_cell(gold_holds_cell),
    .holds_two(gold_holds_two),
    .read_cell(gold_read_cell)
  );

  fb_lane_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_ready(mutant_ready),
    .lane_cell(lane_cell),
    .pop(pop),
    .holds_cell(mutant_holds_cell),
    .holds_two(mutant_holds_two),
    .read_cell(mutant_read_cell)
  );

  always @(*) begin
    if (!reset_done) begin
      assume (gold.u_ram.g_bank[0].u_macro.read_word == mutant.u_ram.g_bank[0].u_macro.read_word);
      assume (gold.u_ram.g_bank[1].u_macro.read_word == mutant.u_ram.g_bank[1].u_macro.read_word);
    end
  end

  // MAPPER
  // Every input that does not come from lane 0 or the output stage is free, which allows more
  // than the block can do.
  fb_mapper #(
    .NUM_LANES(NUM_LANES)
  ) u_mapper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active_layout(active_layout),
    .next_page_streamed(next_page_streamed),
    .frame_start(frame_start),
    .stream_allowed(stream_allowed),
    .lane_pop(lane_pop),
    .lane_holds_cell({other_holds_cell, gold_holds_cell}),
    .lane_holds_two({other_holds_two, gold_holds_two}),
    .l1_pop(l1_pop),
    .l1_holds_cell(l1_holds_cell),
    .l1_holds_two(l1_holds_two),
    .l1_full(l1_full),
    .l1_read_last(l1_read_last),
    .cell_taken(gold_taken),
    .mux_select(mux_select),
    .mux_first(mux_first),
    .mux_last(mux_last),
    .mux_frame(mux_frame),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync)
  );

  // OUTPUT STAGES
  fb_cell_out #(
    .NUM_LANES(NUM_LANES)
  ) gold_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_cells({other_cells, gold_read_cell}),
    .l1_cell(l1_cell),
    .aux_cell(aux_cell),
    .dummy_cell(dummy_cell),
    .mux_select(mux_select),
    .mux_first(mux_first),
    .mux_last(mux_last),
    .mux_frame(mux_frame),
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
    .lane_cells({other_cells, mutant_read_cell}),
    .l1_cell(l1_cell),
    .aux_cell(aux_cell),
    .dummy_cell(dummy_cell),
    .mux_select(mux_select),
    .mux_first(mux_first),
    .mux_last(mux_last),
    .mux_frame(mux_frame),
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
  // read_cell itself is compared only where the output stage takes it, which is the select of
  // lane 0 in its cell mux.
  always @(*) begin
    bank_reads_equal: assert (mutant.u_ram.g_bank[0].bank_read == gold.u_ram.g_bank[0].bank_read
                              && mutant.u_ram.g_bank[1].bank_read == gold.u_ram.g_bank[1].bank_read);
    lane_ready_equal: assert (mutant_ready == gold_ready);
    holds_cell_equal: assert (mutant_holds_cell == gold_holds_cell);
    holds_two_equal: assert (mutant_holds_two == gold_holds_two);
    selected_cell_equal: assert (!mux_select[0] || mutant_read_cell == gold_read_cell);
    cell_valid_equal: assert (mutant_valid == gold_valid);
    cell_data_equal: assert (mutant_data == gold_data);
    cell_marks_equal: assert (mutant_first == gold_first && mutant_last == gold_last
                              && mutant_frame == gold_frame && mutant_kind == gold_kind);
    cell_taken_equal: assert (mutant_taken == gold_taken);
  end

  // STATE
  // Every register of the two copies is equal except the mutated one and the capture register,
  // and the mapper's select pipeline follows the lane's pop pipeline. These make the outputs'
  // equality inductive.
  always @(*) begin
    lane_state_equal: assert (mutant.input_cell == gold.input_cell
                              && mutant.input_valid == gold.input_valid
                              && mutant.write_pointer == gold.write_pointer
                              && mutant.read_pointer == gold.read_pointer
                              && mutant.pop_done == gold.pop_done
                              && mutant.stored == gold.stored
                              && mutant.u_ram.read_bank == gold.u_ram.read_bank
                              && mutant.u_ram.capture_bank == gold.u_ram.capture_bank
                              && mutant.u_ram.g_bank[0].u_macro.read_word == gold.u_ram.g_bank[0].u_macro.read_word
                              && mutant.u_ram.g_bank[1].u_macro.read_word == gold.u_ram.g_bank[1].u_macro.read_word);
    mutant_stuck: assert (mutant.pop_done_twice == `MUTANT_STUCK_AT);
    pop_pipeline: assert (u_mapper.select_a[0] == gold.pop_done
                          && u_mapper.select_b[0] == gold.pop_done_twice);
    slots_in_range: assert (gold_out.read_slot < 3'd5 && gold_out.write_slot < 3'd5);
    output_state_equal: assert (mutant_out.stored == gold_out.stored
                                && mutant_out.write_slot == gold_out.write_slot
                                && mutant_out.read_slot == gold_out.read_slot
                                && mutant_out.g_slot[0].slot_entry == gold_out.g_slot[0].slot_entry
                                && mutant_out.g_slot[1].slot_entry == gold_out.g_slot[1].slot_entry
                                && mutant_out.g_slot[2].slot_entry == gold_out.g_slot[2].slot_entry
                                && mutant_out.g_slot[3].slot_entry == gold_out.g_slot[3].slot_entry
                                && mutant_out.g_slot[4].slot_entry == gold_out.g_slot[4].slot_entry);
  end

  // REACHABILITY
  always_ff @(posedge clk) begin
    read_cell_before <= gold_read_cell;
    if (rst_n && pop) begin
      popped <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done && rst_n) begin
      mutant_live: cover (popped && !gold.pop_done_twice && mutant.pop_done_twice);
      read_cell_differs: cover (popped && gold_read_cell != mutant_read_cell);
      differs_before_use: cover (u_mapper.select_b[0] && gold_read_cell != mutant_read_cell);
      lane_cell_selected: cover (mux_select[0] && gold_read_cell != read_cell_before);
      lane_cell_stored: cover (mux_select[0] && gold_out.store);
    end
  end

endmodule
