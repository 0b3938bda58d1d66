// The configuration unit against a copy with one change, compared at every output from reset.
module fb_config_miter
  import fb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input fb_config_t  shadow,
  input logic        commit_request,
  input logic        axi_settled,
  input logic        calc_done,
  input logic [2:0]  calc_causes,
  input logic        pending_taken,
  input logic [15:0] frame_count,
  input logic        page_complete,
  input logic        error_underflow,
  input logic [7:0]  error_underflow_lane,
  input logic        error_l1_sync,
  input logic        error_stall
);

  (* gclk *) logic step;                 // two steps to a clock cycle
  logic        clk_before = 1'b1;
  logic        reset_done = 1'b0;

  logic        gold_acknowledge;
  logic [1:0]  gold_result;
  logic [2:0]  gold_cause;
  logic [15:0] gold_commit_frame;
  logic [2:0]  gold_errors;
  logic [7:0]  gold_errors_lane;
  fb_config_t  gold_candidate;
  logic        gold_calc_start;
  logic        gold_pending_valid;

  logic        changed_acknowledge;
  logic [1:0]  changed_result;
  logic [2:0]  changed_cause;
  logic [15:0] changed_commit_frame;
  logic [2:0]  changed_errors;
  logic [7:0]  changed_errors_lane;
  fb_config_t  changed_candidate;
  logic        changed_calc_start;
  logic        changed_pending_valid;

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

  // The acknowledge takes its reset at a clk edge, and the result and cause take none, so both
  // copies start from the same values, as one unit would.
  always @(*) begin
    if (!reset_done) begin
      assume (gold_acknowledge == changed_acknowledge);
      assume (gold_result == changed_result);
      assume (gold_cause == changed_cause);
    end
  end

  // UNITS
  // Every input is free in every step, scan_en included, which covers more than the AXI block and
  // the frame arithmetic can drive.
  fb_config gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shadow(shadow),
    .commit_request(commit_request),
    .axi_settled(axi_settled),
    .commit_acknowledge(gold_acknowledge),
    .result(gold_result),
    .cause(gold_cause),
    .commit_frame(gold_commit_frame),
    .errors(gold_errors),
    .errors_lane(gold_errors_lane),
    .candidate(gold_candidate),
    .calc_start(gold_calc_start),
    .calc_done(calc_done),
    .calc_causes(calc_causes),
    .pending_valid(gold_pending_valid),
    .pending_taken(pending_taken),
    .frame_count(frame_count),
    .page_complete(page_complete),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync),
    .error_stall(error_stall)
  );

  fb_config_changed changed (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shadow(shadow),
    .commit_request(commit_request),
    .axi_settled(axi_settled),
    .commit_acknowledge(changed_acknowledge),
    .result(changed_result),
    .cause(changed_cause),
    .commit_frame(changed_commit_frame),
    .errors(changed_errors),
    .errors_lane(changed_errors_lane),
    .candidate(changed_candidate),
    .calc_start(changed_calc_start),
    .calc_done(calc_done),
    .calc_causes(calc_causes),
    .pending_valid(changed_pending_valid),
    .pending_taken(pending_taken),
    .frame_count(frame_count),
    .page_complete(page_complete),
    .error_underflow(error_underflow),
    .error_underflow_lane(error_underflow_lane),
    .error_l1_sync(error_l1_sync),
    .error_stall(error_stall)
  );

  // OUTPUTS
  always @(*) begin
    acknowledge_equal: assert (changed_acknowledge == gold_acknowledge);
    result_equal: assert (changed_result == gold_result);
    cause_equal: assert (changed_cause == gold_cause);
    commit_frame_equal: assert (changed_commit_frame == gold_commit_frame);
    errors_equal: assert (changed_errors == gold_errors);
    errors_lane_equal: assert (changed_errors_lane == gold_errors_lane);
    candidate_equal: assert (changed_candidate == gold_candidate);
    calc_start_equal: assert (changed_calc_start == gold_calc_start);
    pending_valid_equal: assert (changed_pending_valid == gold_pending_valid);
  end

  // REACHABILITY
  // The change must be reachable inside the copy, or the proof says nothing.
  always @(*) begin
    if (reset_done && rst_n) begin
      count_differs: cover (changed.confirm_count != gold.confirm_count);
      idle_count_differs: cover ((gold.state == 3'd0) && (changed.confirm_count != gold.confirm_count));
      calc_started: cover (gold_calc_start);
      page_done: cover (gold.page_done);
    end
  end

endmodule
