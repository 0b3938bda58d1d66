// The frame arithmetic's multiply and divide, with the fact about the quotient that the latency miter assumes.
module fb_frame_calc_divide_lemma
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

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic       clk_before = 1'b1;
  logic       reset_done = 1'b0;
  logic       running;
  fb_config_t started_candidate;
  logic       done;
  logic [2:0] causes;
  fb_layout_t layout;

  // CLOCK AND RESET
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
  // As in the latency miter: a start only while the unit is idle and not done, and the candidate
  // held from the start to the done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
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
  // DIRECTED SCENARIO
  // The broken input's run takes one start and one configuration: PLP 0 is a common PLP of two 64K
  // QPSK blocks with P_I = 1, which gives a quotient of 32,768 with 16,384 cells per block.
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
                                      plp_fec_type: 8'd1, plp_p_i: {LANES_MAX{8'd1}},
                                      plp_num_blocks: {LANES_MAX{10'd2}}, default: '0});
  end
`endif

  // UNIT
`ifndef UNIT
`define UNIT fb_frame_calc
`endif
  `UNIT #(
    .NUM_LANES(NUM_LANES)
  ) unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .candidate(candidate),
    .done(done),
    .causes(causes),
    .layout(layout)
  );

  // QUOTIENT
  // C_FEC has at most 2^4 as a factor and PLP_NUM_BLOCKS is below 2^10, so a product other than 0
  // has a 1 among its low 14 bits. With no remainder, so has the quotient among its low 15 bits.
  logic [11:0] blocks;
  logic [7:0]  period;
  logic [2:0]  factor_two;       // C_FEC is a multiple of 2^factor_two, and no higher power of 2
  logic [11:0] blocks_taken;     // PLP_NUM_BLOCKS bits multiplied so far
  logic [21:0] run_bits;         // dividend bits taken since the last subtraction

  assign blocks = {2'd0, candidate.plp_num_blocks[unit.plp]};
  assign period = candidate.plp_p_i[unit.plp];

  always @(*) begin
    if (unit.state == PLACE && unit.quotient != 22'd0) begin
      quotient_blocks: assert (blocks != 12'd0);
      if (unit.remainder == 15'd0) begin
        quotient_low: assert (unit.quotient[14:0] != 15'd0);
      end
    end
  end

  // STEPS
  // The helper assertions are left out for a broken input (OUTPUTS_ONLY), so that it must fail at
  // the quotient.
`ifndef OUTPUTS_ONLY

  always_comb begin
    case ({candidate.plp_fec_type[unit.plp], candidate.plp_mod[unit.plp]})
      3'b000: factor_two = 3'd2;
      3'b001: factor_two = 3'd1;
      3'b010: factor_two = 3'd2;
      3'b011: factor_two = 3'd0;
      3'b100: factor_two = 3'd4;
      3'b101: factor_two = 3'd3;
      3'b110: factor_two = 3'd4;
      3'b111: factor_two = 3'd2;
    endcase
  end

  // The multiplier bits taken and the dividend bits taken since the last subtraction are kept
  // beside the RTL, so that no assertion needs a multiplier or a variable shift.
  always_ff @(posedge clk) begin
    if (unit.state == SCAN) begin
      blocks_taken <= '0;
    end else if (unit.state == MULTIPLY) begin
      blocks_taken <= {blocks_taken[10:0], unit.multiplier[11]};
    end
    if (unit.state == CHECK) begin
      run_bits <= '0;
    end else if (unit.state == DIVIDE) begin
      run_bits <= unit.subtract ? 22'd0 : {run_bits[20:0], unit.quotient[21]};
    end
  end

  always @(*) begin
    idle_when_stopped: assert (running || (unit.state == CALC_IDLE && !unit.done));
    state_valid: assert (unit.state <= FINISH && (!unit.done || unit.state == CALC_IDLE));
    if (unit.state inside {MULTIPLY, CHECK, DIVIDE, PLACE, SLICE_DIVIDE, SLICE_PLACE}) begin
      plp_selected: assert (unit.plp_selected);
    end
    if (unit.state inside {TOTAL_P2, TOTAL_DATA, MULTIPLY}) begin
      multiply_step_range: assert (unit.step <= 5'd11);
    end
    if (unit.state inside {DIVIDE, SLICE_DIVIDE}) begin
      divide_step_range: assert (unit.step <= 5'd21);
    end
    if (unit.state inside {TOTAL_SUM, SCAN, CHECK, PLACE, SLICE_PLACE, FINISH}) begin
      step_passed: assert (unit.step == 5'd31);
    end

    // multiply, as far as the factors of 2 go
    if (unit.state inside {MULTIPLY, CHECK, DIVIDE, PLACE}) begin
      multiply_factors: assert (unit.multiplicand == unit.cells_per_block
                                && (unit.product & ((27'd1 << factor_two) - 27'd1)) == 27'd0
                                && (blocks_taken != 12'd0 || unit.product == 27'd0));
    end
    if (unit.state inside {CHECK, DIVIDE, PLACE}) begin
      multiply_whole: assert (blocks_taken == blocks);
      multiply_low: assert (unit.product == 27'd0 || unit.product[13:0] != 14'd0);
    end

    // restoring divide by P_I
    if (unit.state inside {DIVIDE, PLACE}) begin
      divide_checked: assert (period != 8'd0 && unit.product[26:22] == 5'd0);
    end
    if (unit.state inside {DIVIDE, PLACE} && run_bits != 22'd0) begin
      divide_run: assert (unit.remainder != 15'd0);
    end
    if (unit.state == PLACE) begin
      if (unit.product[21:0] == 22'd0) begin
        divide_zero: assert (unit.quotient == 22'd0 && unit.remainder == 15'd0);
      end
    end
  end

  // Every zero among the low bits of the bits taken is a zero of the product, shifted by the
  // factors of 2 in C_FEC. In the quotient every such zero is one of its product with P_I.
  for (genvar j = 1; j <= 12; j++) begin : g_multiply_zeros
    always @(*) begin
      if (unit.state inside {MULTIPLY, CHECK, DIVIDE, PLACE}) begin
        multiply_zeros: assert ((blocks_taken[j-1:0] == '0)
                                == ((unit.product & ((27'd1 << (5'(factor_two) + 5'(j))) - 27'd1)) == 27'd0));
      end
    end
  end

  for (genvar j = 1; j <= 15; j++) begin : g_divide_zeros
    always @(*) begin
      if (unit.state == PLACE && unit.quotient[j-1:0] == '0) begin
        divide_zeros: assert (run_bits[j-1:0] == unit.product[j-1:0]);
      end
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_multiply
    always @(*) begin
      if (unit.state == MULTIPLY && unit.step == 5'(11 - k)) begin
        multiply_partial: assert (unit.multiplier == 12'(blocks << k) && blocks_taken == 12'({12'd0, blocks} >> (12 - k)));
      end
    end
  end

  for (genvar k = 0; k < 22; k++) begin : g_divide
    always @(*) begin
      if (unit.state == DIVIDE && unit.step == 5'(21 - k)) begin
        divide_shift: assert ((unit.quotient >> k) == (22'(unit.product[21:0] << k) >> k));
        if (({22'd0, unit.product[21:0]} >> (22 - k)) == 44'd0) begin
          divide_zero_partial: assert (unit.remainder == 15'd0 && (unit.quotient & ((22'd1 << k) - 22'd1)) == 22'd0);
        end
      end
    end
  end

  for (genvar k = 1; k < 22; k++) begin : g_divide_step
    for (genvar j = 1; j <= ((k < 15) ? k : 15); j++) begin : g_zeros
      always @(*) begin
        if (unit.state == DIVIDE && unit.step == 5'(21 - k) && unit.quotient[j-1:0] == '0) begin
          divide_partial_zeros: assert (run_bits[j-1:0] == unit.product[21-k+j:22-k]);
        end
      end
    end
  end
`endif

endmodule
