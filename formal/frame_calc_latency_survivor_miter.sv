// The frame arithmetic against a copy that takes extra steps, compared with the RTL's clock held while the copy takes them.
module fb_frame_calc_latency_survivor_miter
  import fb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input fb_config_t candidate
);

  localparam int NUM_LANES = 8;
  localparam logic [3:0] CALC_IDLE = 4'd0;       // codes of the unit's calculation states
  localparam logic [3:0] TOTAL_P2 = 4'd1;
  localparam logic [3:0] TOTAL_DATA = 4'd2;
  localparam logic [3:0] TOTAL_SUM = 4'd3;
  localparam logic [3:0] SCAN = 4'd4;
  localparam logic [3:0] MULTIPLY = 4'd5;
  localparam logic [3:0] CHECK = 4'd6;
  localparam logic [3:0] DIVIDE = 4'd7;
  localparam logic [3:0] PLACE = 4'd8;
  localparam logic [3:0] SLICE_DIVIDE = 4'd9;
  localparam logic [3:0] SLICE_PLACE = 4'd10;
  localparam logic [3:0] FINISH = 4'd11;
  localparam logic [7:0] HOLD_CYCLES = 8'd23;    // extra cycles of the copy per type-2 PLP

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic                 clk_before = 1'b1;
  logic                 reset_done = 1'b0;
  logic                 held_clk;
  logic                 hold;            // copy in a step that the RTL does not take
  logic                 hold_start;
  logic                 running;         // from a start until both units are done
  fb_config_t           started_candidate;
  logic [LANES_MAX-1:0] held_lanes;      // type-2 PLPs at which the copy took extra steps
  logic [7:0]           held_cycles;     // cycles of this calculation with the RTL's clock held
  logic [LANES_MAX-1:0] type2_lanes;     // type-2 PLPs below NUM_PLP with cells
  logic [7:0]           type2_count;
  logic [7:0]           held_count;
  logic                 gold_done;
  logic [2:0]           gold_causes;
  fb_layout_t           gold_layout;
  logic                 mutant_done;
  logic [2:0]           mutant_causes;
  fb_layout_t           mutant_layout;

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

  // COMMIT HANDSHAKE
  // fb_config raises the start for one cycle in COMMIT_CONFIRM and then waits in COMMIT_CALC for
  // the done, and it loads the candidate only in COMMIT_IDLE, which follows the done by at least
  // ten cycles. So a start comes only while both units are idle and neither shows its done, and
  // the candidate holds from the start until both are done. The reset is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (mutant_done && gold_done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      started_candidate <= candidate;
    end
  end

  always @(*) begin
    if (start) begin
      assume (!running);
    end
    if (running) begin
      assume (candidate == started_candidate);
    end
  end

`ifdef DIRECTED
`ifndef DIRECTED_SUBSLICES
`define DIRECTED_SUBSLICES 0
`endif
`ifndef DIRECTED_BLOCKS
`define DIRECTED_BLOCKS 1
`endif

  // DIRECTED SCENARIO
  // The broken copies and the covers differ only some 90 cycles from reset, so their runs take one
  // start and one configuration: PLP 0 is a type-2 PLP of DIRECTED_BLOCKS 16K QPSK blocks (8100
  // cells each) with P_I = 1, in a frame of 20,092 cells with DIRECTED_SUBSLICES sub-slices.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_done && start) begin
      started <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done) begin
      assume (rst_n);
      assume (start == !started);
    end
    assume (candidate == fb_config_t'{c_p2: 15'd100, n_p2: 4'd1, l1_cells: 15'd8, c_data: 15'd1000,
                                      l_data: 12'd20, num_plp: 4'd1, num_t2_frames: 8'd1,
                                      num_subslices: 15'(`DIRECTED_SUBSLICES), plp_type: {14'd0, 2'd2},
                                      plp_p_i: {LANES_MAX{8'd1}},
                                      plp_num_blocks: {LANES_MAX{10'(`DIRECTED_BLOCKS)}}, default: '0});
  end
`endif

  // HELD CLOCK
  // With NUM_SUBSLICES = 0 the copy takes the sub-slice division and its placing step, which the
  // RTL skips. The RTL's clock is held through those steps, so that both units walk the PLPs in
  // step. Its inputs do not change meanwhile, so the held RTL runs as the RTL does, later.
  assign hold = (mutant.state inside {SLICE_DIVIDE, SLICE_PLACE}) && (candidate.num_subslices == 15'd0);
  assign hold_start = (mutant.state == PLACE) && mutant.slice_load && (candidate.num_subslices == 15'd0);

  fb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(!hold),
    .test_enable(1'b0),
    .gated_clk(held_clk)
  );

  // UNITS
  fb_frame_calc #(
    .NUM_LANES(NUM_LANES)
  ) gold (
    .clk(held_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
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
    .start(start),
    .candidate(candidate),
    .done(mutant_done),
    .causes(mutant_causes),
    .layout(mutant_layout)
  );

  // HOLD COUNT
  always_comb begin
    type2_lanes = '0;
    type2_count = '0;
    held_count = '0;
    for (int k = 0; k < LANES_MAX; k++) begin
      type2_lanes[k] = (4'(k) < candidate.num_plp) && (candidate.plp_type[k] == 2'd2)
                       && (candidate.plp_num_blocks[k] != 10'd0);
      type2_count = type2_count + 8'(type2_lanes[k]);
      held_count = held_count + 8'(held_lanes[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lanes <= '0;
      held_cycles <= '0;
    end else if (start) begin
      held_lanes <= '0;
      held_cycles <= '0;
    end else begin
      if (hold_start) begin
        held_lanes[mutant.plp] <= 1'b1;
      end
      if (hold) begin
        held_cycles <= held_cycles + 8'd1;
      end
    end
  end

  // OUTPUTS
  // Every output is equal in every cycle, so each unit's done, causes and layout are equal in the
  // same calculation. A calculation in which the RTL's clock is held is refused for DIVIDE, and the
  // copy's done comes 23 cycles later for each type-2 PLP with cells at most.
  always @(*) begin
    done_equal: assert (mutant_done == gold_done);
    causes_equal: assert (mutant_causes == gold_causes);
    layout_equal: assert (mutant_layout == gold_layout);
    if (mutant_done && held_lanes != '0) begin
      held_refused: assert (mutant_causes[CAUSE_DIVIDE]);
    end
    if (running) begin
      latency_bound: assert (held_cycles <= HOLD_CYCLES * type2_count);
    end
  end

  // STATE
  // Outside the extra steps every register of the two units is equal, except that the copy's
  // quotient and remainder are left from its division by 0 until the next divide loads them. In
  // the extra steps the copy shifts the RTL's quotient out into its remainder. That quotient is not
  // a multiple of 2^15, because C_FEC has at most 2^4 as a factor and PLP_NUM_BLOCKS is below 2^10,
  // so the copy's placing step finds a remainder and writes nothing. The multiply and divide steps
  // are stated for that, and a broken input is run without this section (OUTPUTS_ONLY).
`ifndef OUTPUTS_ONLY
  always @(*) begin
    idle_when_stopped: assert (running || (gold.state == CALC_IDLE && mutant.state == CALC_IDLE
                                           && !gold.done && !mutant.done));
    state_valid: assert (gold.state <= FINISH && (!gold.done || gold.state == CALC_IDLE));
    fixed_equal: assert (mutant.seq_count == gold.seq_count
                         && mutant.group_count == gold.group_count
                         && mutant.divide_error == gold.divide_error
                         && mutant.done == gold.done
                         && mutant.multiplicand == gold.multiplicand
                         && mutant.product == gold.product
                         && mutant.multiplier == gold.multiplier
                         && mutant.capacity == gold.capacity
                         && mutant.total_overflow == gold.total_overflow
                         && mutant.address == gold.address
                         && mutant.interval == gold.interval
                         && mutant.type2_start == gold.type2_start
                         && mutant.causes == gold.causes
                         && mutant.dummy_cells == gold.dummy_cells);
    tables_equal: assert (mutant.seq_lane == gold.seq_lane
                          && mutant.seq_cells == gold.seq_cells
                          && mutant.group_lane == gold.group_lane
                          && mutant.group_cells == gold.group_cells
                          && mutant.plp_start == gold.plp_start);
    if (!hold) begin
      control_equal: assert (mutant.state == gold.state
                             && mutant.group == gold.group
                             && mutant.plp == gold.plp
                             && mutant.step == gold.step);
      if (gold.state inside {DIVIDE, PLACE, SLICE_DIVIDE, SLICE_PLACE}) begin
        divider_equal: assert (mutant.quotient == gold.quotient && mutant.remainder == gold.remainder);
      end
    end
    if (gold.state inside {MULTIPLY, CHECK, DIVIDE, PLACE, SLICE_DIVIDE, SLICE_PLACE}) begin
      plp_selected: assert (gold.plp_selected);
    end

    // steps
    if (gold.state inside {TOTAL_P2, TOTAL_DATA, MULTIPLY}) begin
      multiply_step_range: assert (gold.step <= 5'd11);
    end
    if (gold.state inside {DIVIDE, SLICE_DIVIDE}) begin
      divide_step_range: assert (gold.step <= 5'd21);
    end
    if (gold.state inside {TOTAL_SUM, SCAN, CHECK, PLACE, SLICE_PLACE, FINISH}) begin
      step_passed: assert (gold.step == 5'd31);
    end

    // quotient that the copy shifts out, proved in the divide lemma
    if (gold.state == PLACE && gold.quotient != 22'd0) begin
      quotient_blocks: assume (candidate.plp_num_blocks[gold.plp] != 10'd0);
    end
    if (gold.state == PLACE && gold.remainder == 15'd0 && gold.quotient != 22'd0) begin
      quotient_low: assume (gold.quotient[14:0] != 15'd0);
    end

    // extra steps of the copy
    if (hold) begin
      hold_position: assert (gold.state == SCAN && mutant.group == 2'd2
                             && {gold.group, gold.plp} == {mutant.group, mutant.plp} + 5'd1
                             && gold.step == 5'd31 && held_lanes[mutant.plp]);
      hold_quotient: assert (gold.remainder == 15'd0 && gold.quotient[14:0] != 15'd0
                             && gold.divide_error);
      if (mutant.state == SLICE_DIVIDE) begin
        hold_step_range: assert (mutant.step <= 5'd21);
      end else begin
        hold_last: assert (mutant.step == 5'd31 && mutant.quotient == '1
                           && mutant.remainder == gold.quotient[14:0]
                           && held_cycles == HOLD_CYCLES * held_count - 8'd1);
      end
    end else begin
      held_total: assert (held_cycles == HOLD_CYCLES * held_count);
    end
    if (hold_start) begin
      hold_lane_new: assert (!held_lanes[mutant.plp] && type2_lanes[mutant.plp] && mutant.group == 2'd2);
    end
    if (running) begin
      held_lanes_type2: assert ((held_lanes & ~type2_lanes) == '0);
    end
    if (held_lanes != '0) begin
      held_divide_error: assert (gold.divide_error);
    end
    if (gold.done) begin
      causes_current: assert (gold.causes[CAUSE_DIVIDE] == gold.divide_error);
    end
  end

  for (genvar k = 0; k < 22; k++) begin : g_hold
    always @(*) begin
      if (hold && mutant.state == SLICE_DIVIDE && mutant.step == 5'(21 - k)) begin
        hold_shift: assert (mutant.quotient == (22'(gold.quotient << k) | ((22'd1 << k) - 22'd1))
                            && mutant.remainder == 15'({22'd0, gold.quotient} >> (22 - k))
                            && held_cycles == HOLD_CYCLES * (held_count - 8'd1) + 8'(k));
      end
    end
  end

  for (genvar k = 0; k < LANES_MAX; k++) begin : g_lane
    always @(*) begin
      if (held_lanes[k] && mutant.state != CALC_IDLE && mutant.state != FINISH) begin
        held_passed: assert ({mutant.group, mutant.plp} > {2'd2, 3'(k)} || (hold && mutant.plp == 3'(k)));
      end
    end
  end
`endif

  // REACHABILITY
  always @(*) begin
    if (reset_done && rst_n) begin
      extra_divide: cover (hold && mutant.state == SLICE_PLACE && held_cycles == HOLD_CYCLES - 8'd1);
    end
  end

endmodule
