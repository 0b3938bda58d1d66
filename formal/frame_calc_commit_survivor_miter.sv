// The frame arithmetic against its mutated copy behind the commit handshake, compared where the layout table can take the layout.
module fb_frame_calc_commit_survivor_miter
  import fb_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input fb_config_t           shadow,
  input logic                 commit_request,
  input logic                 axi_settled,
  input logic                 pending_taken,
  input logic [15:0]          frame_count,
  input logic                 page_complete,
  input logic                 error_underflow,
  input logic [LANES_MAX-1:0] error_underflow_lane,
  input logic                 error_l1_sync,
  input logic                 error_stall
);

  localparam int NUM_LANES = 8;
  localparam logic [3:0] CALC_IDLE = 4'd0;       // codes of the unit's calculation states
  localparam logic [2:0] COMMIT_CALC = 3'd2;     // and of the handshake's states
  localparam logic [2:0] COMMIT_HOLD = 3'd3;

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic                 clk_before = 1'b1;
  logic                 reset_done = 1'b0;
  fb_config_t           candidate;
  logic                 calc_start;
  logic                 pending_valid;
  logic                 commit_acknowledge;
  logic [1:0]           result;
  logic [2:0]           cause;
  logic [15:0]          commit_frame;
  logic [2:0]           errors;
  logic [LANES_MAX-1:0] errors_lane;
  logic                 gold_done;
  logic [2:0]           gold_causes;
  fb_layout_t           gold_layout;
  logic                 mutant_done;
  logic [2:0]           mutant_causes;
  fb_layout_t           mutant_layout;
  fb_layout_t           gold_other;
  fb_layout_t           mutant_other;
  logic [LANES_MAX-1:0] written;         // start entry written since the calculation's start
  logic                 all_passed;      // every position of the calculation walked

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

`ifdef DIRECTED
`ifndef DIRECTED_SUBSLICES
`define DIRECTED_SUBSLICES 1
`endif

  // DIRECTED SCENARIO
  // One commit: PLP 0 is a common PLP and PLP 1 a type-2 PLP, each of one 16K QPSK block (8100
  // cells) with P_I = 1. PLP 1 starts at cell 8100, which the layout gives only after its
  // sub-slice is placed. With one sub-slice the configuration is accepted, and with 7 it is
  // refused because 7 does not divide 8100.
  always @(*) begin
    if (reset_done) begin
      assume (rst_n);
    end
    assume (axi_settled && !pending_taken && !page_complete);
    assume (commit_request == (u_config.state == 3'd0 && !commit_acknowledge));
    assume (shadow == fb_config_t'{c_p2: 15'd100, n_p2: 4'd1, l1_cells: 15'd8, c_data: 15'd1000,
                                   l_data: 12'd20, num_plp: 4'd2, num_t2_frames: 8'd1,
                                   num_subslices: 15'(`DIRECTED_SUBSLICES), plp_type: {14'd0, 2'd2, 2'd0},
                                   plp_p_i: {LANES_MAX{8'd1}}, plp_num_blocks: {LANES_MAX{10'd1}},
                                   default: '0});
  end
`endif

  // UNITS
  // Functional mode only. The AXI side, the layout table and the mapper are free inputs of the
  // handshake, which allows more than the block can do.
  fb_config #(
    .NUM_LANES(NUM_LANES)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .shadow(shadow),
    .commit_request(commit_request),
    .axi_settled(axi_settled),
    .commit_acknowledge(commit_acknowledge),
    .result(result),
    .cause(cause),
    .commit_frame(commit_frame),
    .errors(errors),
    .errors_lane(errors_lane),
    .candidate(candidate),
    .calc_start(calc_start),
    .calc_done(gold_done),
    .calc_causes(gold_causes),
    .pending_valid(pending_valid),
    .pending_taken(pending_taken),
    .frame_count(frame_count),
    .page_complete(page_complete),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync),
    .error_stall(error_stall)
  );

  fb_frame_calc #(
    .NUM_LANES(NUM_LANES)
  ) gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(calc_start),
    .candidate(candidate),
    .done(gold_done),
    .causes(gold_causes),
    .layout(gold_layout)
  );

  fb_frame_calc_mutant #(
    .NUM_LANES(NUM_LANES)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(calc_start),
    .candidate(candidate),
    .done(mutant_done),
    .causes(mutant_causes),
    .layout(mutant_layout)
  );

  // OUTPUTS
  // The layout table takes the layout only while pending_valid is high, and the L1 builder reads
  // a PLP's start only below NUM_PLP. Every other field is compared in every cycle. The run that
  // shows the mutant's extra write compares every start entry in every cycle (EVERY_START).
  always_comb begin
    gold_other = gold_layout;
    mutant_other = mutant_layout;
    gold_other.plp_start = '0;
    mutant_other.plp_start = '0;
  end

  always @(*) begin
    done_equal: assert (mutant_done == gold_done);
    causes_equal: assert (mutant_causes == gold_causes);
    other_fields_equal: assert (mutant_other == gold_other);
`ifdef EVERY_START
    every_start_equal: assert (mutant_layout.plp_start == gold_layout.plp_start);
`endif
    if (pending_valid) begin
      plp_count_accepted: assert (gold_layout.num_plp != 4'd0 && gold_layout.num_plp <= 4'(NUM_LANES));
    end
  end

  for (genvar k = 0; k < LANES_MAX; k++) begin : g_entry
    always @(*) begin
      if (pending_valid && 4'(k) < gold_layout.num_plp) begin
        plp_start_equal: assert (mutant_layout.plp_start[k] == gold_layout.plp_start[k]);
      end
    end
  end

  // STATE
  // Every register of the two copies is equal except the start entries. The mutant writes an
  // entry that the RTL does not only in a step that sets the divide error, and an accepted
  // calculation writes the entry of every PLP below NUM_PLP, which makes the comparison inductive.
  // A broken input is run without these assertions (OUTPUTS_ONLY), so that it must fail at an output.
`ifndef OUTPUTS_ONLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      all_passed <= 1'b0;
    end else if (calc_start) begin
      written <= '0;
      all_passed <= 1'b0;
    end else begin
      for (int k = 0; k < LANES_MAX; k++) begin
        if (gold.start_write && gold.plp == 3'(k)) begin
          written[k] <= 1'b1;
        end
      end
      if (gold.advance && gold.last_position) begin
        all_passed <= 1'b1;
      end
    end
  end

  always @(*) begin
    registers_equal: assert (mutant.state == gold.state
                             && mutant.step == gold.step
                             && mutant.group == gold.group
                             && mutant.plp == gold.plp
                             && mutant.seq_count == gold.seq_count
                             && mutant.group_count == gold.group_count
                             && mutant.divide_error == gold.divide_error
                             && mutant.done == gold.done
                             && mutant.multiplicand == gold.multiplicand
                             && mutant.product == gold.product
                             && mutant.multiplier == gold.multiplier
                             && mutant.quotient == gold.quotient
                             && mutant.remainder == gold.remainder
                             && mutant.capacity == gold.capacity
                             && mutant.total_overflow == gold.total_overflow
                             && mutant.address == gold.address
                             && mutant.interval == gold.interval
                             && mutant.type2_start == gold.type2_start
                             && mutant.causes == gold.causes
                             && mutant.dummy_cells == gold.dummy_cells
                             && mutant.seq_lane == gold.seq_lane
                             && mutant.seq_cells == gold.seq_cells
                             && mutant.group_lane == gold.group_lane
                             && mutant.group_cells == gold.group_cells);
    calc_follows_handshake: assert ((u_config.state == COMMIT_CALC) == (gold.state != CALC_IDLE || gold.done));
    hold_after_accept: assert (u_config.state != COMMIT_HOLD
                               || (gold.state == CALC_IDLE && !gold.done && all_passed && gold.causes == 3'd0
                                   && !gold.frame_fault && !gold.divide_error));
    if (u_config.state == COMMIT_CALC && gold.state == CALC_IDLE) begin
      causes_current: assert (gold.causes[CAUSE_FRAME] == gold.frame_fault
                              && gold.causes[CAUSE_DIVIDE] == gold.divide_error && all_passed);
    end
  end

  for (genvar k = 0; k < LANES_MAX; k++) begin : g_placed
    always @(*) begin
      extra_write_refused: assert (mutant.plp_start[k] == gold.plp_start[k] || !written[k] || gold.divide_error);
      if (u_config.state inside {COMMIT_CALC, COMMIT_HOLD}
          && 4'(k) < candidate.num_plp && candidate.plp_type[k] != 2'd3
          && (all_passed || {candidate.plp_type[k], 3'(k)} < {gold.group, gold.plp})) begin
        placed_written: assert (written[k] || gold.divide_error);
      end
    end
  end
`endif

endmodule
