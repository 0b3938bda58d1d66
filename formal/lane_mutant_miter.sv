// A lane against its copy with one register mutated, compared at every output from reset.
module fb_lane_mutant_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        lane_valid,
  input logic [31:0] lane_cell,
  input logic        pop,
  input logic [31:0] bank_read_word      // returned by whichever bank reads
);

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic        clk_before = 1'b1;
  logic        reset_done = 1'b0;
  logic        gold_ready;
  logic        gold_holds_cell;
  logic        gold_holds_two;
  logic [31:0] gold_read_cell;
  logic        mutant_ready;
  logic        mutant_holds_cell;
  logic        mutant_holds_two;
  logic [31:0] mutant_read_cell;
  logic [31:0] read_cell_before;
  logic        holds_cell_before;
  logic        popped = 1'b0;
  logic        pop_allowed = 1'b0;    // the mapper's rule for a pop in the next cycle
  logic        pop_misused = 1'b0;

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

  // UNITS
  // Functional mode only. With scan_en high the RTL merely opens every clock gate, since the scan
  // chains exist only in the netlist.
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

  // Both copies of a bank hold the same word at the start, as one memory would.
  always @(*) begin
    if (!reset_done) begin
      assume (gold.u_ram.g_bank[0].u_macro.read_word == mutant.u_ram.g_bank[0].u_macro.read_word);
      assume (gold.u_ram.g_bank[1].u_macro.read_word == mutant.u_ram.g_bank[1].u_macro.read_word);
    end
  end

  // OUTPUTS
  // The banks' read enables are compared too, because the shared read word stands for one memory.
  always @(*) begin
    bank_reads_equal: assert (mutant.u_ram.g_bank[0].bank_read == gold.u_ram.g_bank[0].bank_read
                              && mutant.u_ram.g_bank[1].bank_read == gold.u_ram.g_bank[1].bank_read);
    lane_ready_equal: assert (mutant_ready == gold_ready);
    holds_cell_equal: assert (mutant_holds_cell == gold_holds_cell);
    holds_two_equal: assert (mutant_holds_two == gold_holds_two);
    read_cell_equal: assert (mutant_read_cell == gold_read_cell);
  end

  // REACHABILITY
  // The covers ask for traffic that the mapper can make, so no pop finds the unit empty.
  always_ff @(posedge clk) begin
    pop_allowed <= pop ? gold_holds_two : gold_holds_cell;
    if (rst_n && pop && !pop_allowed) begin
      pop_misused <= 1'b1;
    end
    read_cell_before <= gold_read_cell;
    holds_cell_before <= gold_holds_cell;
    if (rst_n && pop) begin
      popped <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done && rst_n && !pop_misused && (!pop || pop_allowed)) begin
      mutant_live: cover (popped && !gold.pop_done_twice && mutant.pop_done_twice);
      read_cell_toggles: cover (popped && gold_read_cell != read_cell_before);
      holds_cell_falls: cover (holds_cell_before && !gold_holds_cell);
      holds_two_rises: cover (gold_holds_two);
      lane_ready_rises: cover (gold_ready);
    end
  end

endmodule
