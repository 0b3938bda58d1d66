// The frame arithmetic against its mutated copy, compared at every output from reset.
module fb_frame_calc_survivor_miter
  import fb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input fb_config_t candidate
);

  localparam int NUM_LANES = 8;
  localparam logic [3:0] TOTAL_P2 = 4'd1;        // codes of the unit's calculation states
  localparam logic [3:0] TOTAL_DATA = 4'd2;
  localparam logic [3:0] MULTIPLY = 4'd5;
  localparam logic [3:0] DIVIDE = 4'd7;
  localparam logic [3:0] PLACE = 4'd8;
  localparam logic [3:0] SLICE_DIVIDE = 4'd9;
  localparam logic [3:0] SLICE_PLACE = 4'd10;

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic       clk_before = 1'b1;
  logic       reset_done = 1'b0;
  logic       gold_done;
  logic [2:0] gold_causes;
  fb_layout_t gold_layout;
  logic       mutant_done;
  logic [2:0] mutant_causes;
  fb_layout_t mutant_layout;
  fb_layout_t gold_used;
  fb_layout_t mutant_used;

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
`ifndef DIRECTED_P_I
`define DIRECTED_P_I 1
`endif

  // DIRECTED SCENARIO
  // The broken copies and the covers differ only after several PLPs are placed, up to 300 cycles
  // from reset, so their runs take one configuration and one start. The first DIRECTED PLPs are
  // common PLPs of one 16K QPSK block each (8100 cells), each placed as a sequence entry with
  // P_I = 1 and refused for a divide fault with P_I = 0.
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
    assume (candidate == fb_config_t'{num_plp: 4'd`DIRECTED, plp_p_i: {LANES_MAX{8'(`DIRECTED_P_I)}}, plp_num_blocks: {LANES_MAX{10'd1}},
                           default: '0});
  end
`endif

  // UNITS
  // Functional mode only. Start and candidate are free in every cycle, which allows more than the
  // commit handshake does.
  fb_frame_calc #(
    .NUM_LANES(NUM_LANES)
  ) gold (
    .clk(clk),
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

  // OUTPUTS
  // The mapper reads a sequence entry only below SEQ_COUNT, so entries from SEQ_COUNT on are
  // cleared before the layouts are compared.
  always_comb begin
    gold_used = gold_layout;
    mutant_used = mutant_layout;
    for (int k = 0; k < LANES_MAX; k++) begin
      if (4'(k) >= gold_layout.seq_count) begin
        gold_used.seq_lane[k] = '0;
        gold_used.seq_cells[k] = '0;
        mutant_used.seq_lane[k] = '0;
        mutant_used.seq_cells[k] = '0;
      end
    end
  end

  always @(*) begin
    done_equal: assert (mutant_done == gold_done);
    causes_equal: assert (mutant_causes == gold_causes);
    layout_equal: assert (mutant_used == gold_used);
`ifdef DIVIDE_LOAD
    layout_unmasked_equal: assert (mutant_layout == gold_layout);
`endif
  end

  // STATE
  // Every register of the two copies is equal except those the mutant reaches, and these are equal
  // wherever they are read, which makes the outputs' equality inductive. A broken input is run
  // without these assertions (OUTPUTS_ONLY), so that it must fail at an output.
`ifndef OUTPUTS_ONLY
  always @(*) begin
    control_equal: assert (mutant.state == gold.state
                           && mutant.group == gold.group
                           && mutant.plp == gold.plp
                           && mutant.seq_count == gold.seq_count
                           && mutant.group_count == gold.group_count
                           && mutant.divide_error == gold.divide_error
                           && mutant.done == gold.done);
    datapath_equal: assert (mutant.multiplicand == gold.multiplicand
                            && mutant.product == gold.product
                            && mutant.multiplier == gold.multiplier
                            && mutant.capacity == gold.capacity
                            && mutant.total_overflow == gold.total_overflow
                            && mutant.address == gold.address
                            && mutant.interval == gold.interval
                            && mutant.type2_start == gold.type2_start
                            && mutant.causes == gold.causes
                            && mutant.dummy_cells == gold.dummy_cells);
    tables_equal: assert (mutant.group_lane == gold.group_lane
                          && mutant.group_cells == gold.group_cells
                          && mutant.plp_start == gold.plp_start);
`ifdef DIVIDE_LOAD
    // The mutant loads the quotient, clears the remainder and sets the step count on a divide
    // fault too. Each divide and multiply sets the step count again before it is read.
    divider_equal: assert (!(gold.state inside {DIVIDE, PLACE, SLICE_DIVIDE, SLICE_PLACE})
                           || (mutant.quotient == gold.quotient && mutant.remainder == gold.remainder));
    step_equal: assert (!(gold.state inside {TOTAL_P2, TOTAL_DATA, MULTIPLY, DIVIDE, SLICE_DIVIDE})
                        || mutant.step == gold.step);
    sequence_equal: assert (mutant.seq_lane == gold.seq_lane && mutant.seq_cells == gold.seq_cells);
`else
    divider_equal: assert (mutant.quotient == gold.quotient && mutant.remainder == gold.remainder);
    step_equal: assert (mutant.step == gold.step);
`endif
`ifdef SEQ_GATE
    sequence_equal: assert (mutant.g_entry[0].seq_lane_q == gold.g_entry[0].seq_lane_q
                            && mutant.g_entry[1].seq_lane_q == gold.g_entry[1].seq_lane_q
                            && mutant.g_entry[0].seq_cells_q == gold.g_entry[0].seq_cells_q
                            && mutant.g_entry[1].seq_cells_q == gold.g_entry[1].seq_cells_q
                            && mutant.seq_lane[7:3] == gold.seq_lane[7:3]
                            && mutant.seq_cells[7:3] == gold.seq_cells[7:3]);
`endif
`ifdef SEQ_LANE_RESET
    sequence_equal: assert (mutant.seq_cells == gold.seq_cells
                            && mutant.seq_lane[5:0] == gold.seq_lane[5:0]
                            && mutant.seq_lane[7] == gold.seq_lane[7]);
`endif
  end
`endif

  // REACHABILITY
  always @(*) begin
    if (reset_done && rst_n) begin
`ifdef SEQ_GATE
      entry_differs: cover (gold.seq_count == 4'd2 && mutant.seq_cells[2] != gold.seq_cells[2]);
`endif
`ifdef SEQ_LANE_RESET
      entry_differs: cover (mutant.seq_lane[6] != gold.seq_lane[6]);
`endif
`ifdef DIVIDE_LOAD
      quotient_differs: cover (gold.state == 4'd4 && mutant.quotient != gold.quotient);
`endif
    end
  end

endmodule
