`timescale 1ns/1ps

module fb_latency_monitor #(
  parameter int NUM_LANES = 8,
  parameter int LIMIT = 5,                     // clk cycles from decision to port
  parameter int AFTER_STALL = 16,              // decisions this soon after a sink stall count as after it
  parameter int QUEUE = 64
) (
  input logic                 clk,
  input logic                 rst_n,           // core reset inside the block
  input logic                 decide,          // mapper issues a cell in this cycle
  input logic [NUM_LANES+2:0] select,          // its source, lanes then L1, aux and dummy
  input logic                 cell_valid,
  input logic                 cell_ready,
  input logic [1:0]           cell_kind
);

  longint cycle = 0;
  bit     armed = 1'b0;                        // set by the first reset, so a random start is ignored

  // Decided cells in port order
  longint decided [QUEUE];
  logic [1:0] kind [QUEUE];
  int     head = 0;
  int     count = 0;

  logic   head_shown = 1'b0;                   // the cell on the port was already counted
  logic   shown_valid = 1'b0;                  // a cell was on the port half a cycle before the edge
  logic   ready_at_edge = 1'b1;                // cell_ready as the block took it at the last edge
  longint ready_low_last = -1;                 // last cycle with cell_ready low
  longint stall_last = -1000;                  // last cycle with cell_valid high and cell_ready low

  longint cells = 0;
  longint checked = 0;
  longint checked_after_stall = 0;
  int     worst = 0;
  int     worst_after_stall = 0;
  longint worst_cycle = 0;
  longint misses = 0;
  longint mismatches = 0;
  int     histogram [8];

  function automatic logic [1:0] kind_of(input logic [NUM_LANES+2:0] source);
    if (source[NUM_LANES]) return 2'd1;
    if (source[NUM_LANES+1]) return 2'd2;
    if (source[NUM_LANES+2]) return 2'd3;
    return 2'd0;
  endfunction

  initial for (int k = 0; k < 8; k++) histogram[k] = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The bench can move cell_ready on a falling edge, so whether the port's cell left is judged by
  // cell_ready at the rising edge, as the block sees it.
  always @(posedge clk) ready_at_edge <= cell_ready;

  // Sampled half a cycle after each edge, so every signal holds its value for this cycle.
  always @(negedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
      count = 0;
      head_shown = 1'b0;
      shown_valid = 1'b0;
    end else if (armed) begin
      head_shown = shown_valid && !ready_at_edge;
      if (!ready_at_edge && ready_low_last < cycle - 1) ready_low_last = cycle - 1;
      if (head_shown && stall_last < cycle - 1) stall_last = cycle - 1;

      // A cell reaches the port
      if (cell_valid && !head_shown) begin
        if (count == 0) begin
          $display("LATENCY ERROR cycle %0d: cell on the port without a decision", cycle);
          mismatches++;
        end else begin
          int latency;
          latency = int'(cycle - decided[head]);
          if (kind[head] != cell_kind) begin
            $display("LATENCY ERROR cycle %0d: kind %0d on the port, %0d decided", cycle, cell_kind, kind[head]);
            mismatches++;
          end
          cells++;
          if (ready_low_last < decided[head]) begin
            checked++;
            histogram[latency < 7 ? latency : 7]++;
            if (latency > worst) begin
              worst = latency;
              worst_cycle = cycle;
            end
            if (decided[head] - stall_last <= AFTER_STALL) begin
              checked_after_stall++;
              if (latency > worst_after_stall) worst_after_stall = latency;
            end
            if (latency > LIMIT) begin
              misses++;
              if (misses <= 10)
                $display("LATENCY MISS cycle %0d: cell decided in cycle %0d took %0d cycles", cycle, decided[head], latency);
            end
          end
          head = (head + 1) % QUEUE;
          count--;
        end
      end
      shown_valid = cell_valid;

      if (cell_valid && !cell_ready) stall_last = cycle;
      if (!cell_ready) ready_low_last = cycle;

      // A new decision
      if (decide) begin
        if (count == QUEUE) begin
          $display("LATENCY ERROR cycle %0d: more than %0d cells in flight", cycle, QUEUE);
          mismatches++;
        end else begin
          decided[(head + count) % QUEUE] = cycle;
          kind[(head + count) % QUEUE] = kind_of(select);
          count++;
        end
      end
    end
  end

  final begin
    $display("LATENCY cells %0d checked %0d after_stall %0d worst %0d worst_after_stall %0d limit %0d misses %0d errors %0d in_flight %0d",
             cells, checked, checked_after_stall, worst, worst_after_stall, LIMIT, misses, mismatches, count);
    $display("LATENCY histogram 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d", histogram[0], histogram[1],
             histogram[2], histogram[3], histogram[4], histogram[5], histogram[6], histogram[7]);
  end

endmodule
