// The L1 return buffer against its copy with one register mutated, compared at every output from reset.
module fb_l1_rx_mutant_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        l1_rx_valid,
  input logic [31:0] l1_rx_cell,
  input logic        l1_rx_last,
  input logic        pop
);

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic        clk_before = 1'b1;
  logic        reset_done = 1'b0;
  logic        gold_ready;
  logic        gold_holds_cell;
  logic        gold_holds_two;
  logic        gold_full;
  logic [31:0] gold_read_cell;
  logic        gold_read_last;
  logic        mutant_ready;
  logic        mutant_holds_cell;
  logic        mutant_holds_two;
  logic        mutant_full;
  logic [31:0] mutant_read_cell;
  logic        mutant_read_last;
  logic [31:0] read_cell_before;
  logic        read_last_before;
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
  fb_l1_rx gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .l1_rx_valid(l1_rx_valid),
    .l1_rx_ready(gold_ready),
    .l1_rx_cell(l1_rx_cell),
    .l1_rx_last(l1_rx_last),
    .pop(pop),
    .holds_cell(gold_holds_cell),
    .holds_two(gold_holds_two),
    .full(gold_full),
    .read_cell(gold_read_cell),
    .read_last(gold_read_last)
  );

  fb_l1_rx_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .l1_rx_valid(l1_rx_valid),
    .l1_rx_ready(mutant_ready),
    .l1_rx_cell(l1_rx_cell),
    .l1_rx_last(l1_rx_last),
    .pop(pop),
    .holds_cell(mutant_holds_cell),
    .holds_two(mutant_holds_two),
    .full(mutant_full),
    .read_cell(mutant_read_cell),
    .read_last(mutant_read_last)
  );

  // OUTPUTS
  always @(*) begin
    l1_rx_ready_equal: assert (mutant_ready == gold_ready);
    holds_cell_equal: assert (mutant_holds_cell == gold_holds_cell);
    holds_two_equal: assert (mutant_holds_two == gold_holds_two);
    full_equal: assert (mutant_full == gold_full);
    read_cell_equal: assert (mutant_read_cell == gold_read_cell);
    read_last_equal: assert (mutant_read_last == gold_read_last);
  end

  // REACHABILITY
  // The covers ask for traffic that the mapper can make, so no pop finds the unit empty.
  always_ff @(posedge clk) begin
    pop_allowed <= pop ? gold_holds_two : gold_holds_cell;
    if (rst_n && pop && !pop_allowed) begin
      pop_misused <= 1'b1;
    end
    read_cell_before <= gold_read_cell;
    read_last_before <= gold_read_last;
    if (rst_n && pop) begin
      popped <= 1'b1;
    end
  end

  always @(*) begin
    if (reset_done && rst_n && !pop_misused && (!pop || pop_allowed)) begin
      mutant_live: cover (popped && !gold.pop_done_twice && mutant.pop_done_twice);
      cell_in_flight: cover (gold.early_cell != gold_read_cell);
      read_cell_toggles: cover (popped && gold_read_cell != read_cell_before);
      read_last_toggles: cover (popped && gold_read_last != read_last_before);
      full_rises: cover (gold_full);
      holds_two_rises: cover (gold_holds_two);
      l1_rx_ready_rises: cover (gold_ready);
    end
  end

endmodule
