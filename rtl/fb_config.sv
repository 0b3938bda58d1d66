// Core side of the commit handshake: candidate bank, copy confirmation, result and error flags.
module fb_config
  import fb_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI DOMAIN
  input  fb_config_t   shadow,
  input  logic         commit_request,
  input  logic         axi_settled,        // out of reset for two axi_aclk edges
  output logic         commit_acknowledge,
  output logic [1:0]   result,             // settled before the acknowledge falls
  output logic [2:0]   cause,
  output logic [15:0]  commit_frame,
  output logic [2:0]   errors,             // STALL, L1_SYNC, UNDERFLOW
  output logic [NUM_LANES-1:0] errors_lane,   // UNDERFLOW per lane

  // FRAME ARITHMETIC
  output fb_config_t   candidate,
  output logic         calc_start,
  input  logic         calc_done,
  input  logic [2:0]   calc_causes,

  // LAYOUT AND PAGE
  output logic         pending_valid,
  input  logic         pending_taken,
  input  logic [15:0]  frame_count,
  input  logic         page_complete,

  // MAPPER
  input  logic         error_underflow,
  input  logic [NUM_LANES-1:0] error_underflow_lane,
  input  logic         error_l1_sync,

  // OUTPUT
  input  logic         error_stall         // a cell held back inside a symbol
);

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_CONFIRM,
    COMMIT_CALC,
    COMMIT_HOLD,
    COMMIT_PAGE,
    COMMIT_FINISH,
    COMMIT_WATCH
  } commit_state_t;

  commit_state_t state;
  logic [1:0]    confirm_count;
  logic [3:0]    watch_count;    // cycles since the acknowledge fell
  logic          request_seen;
  logic          axi_reset_seen;
  logic          copy;
  logic          accept;
  logic          candidate_clk;
  logic          frame_clk;
  logic          handshake_clk;
  logic          error_clk;
  logic          page_done;

  // CROSSING FROM THE AXI DOMAIN
  // The AXI reset clears the request, the shadow and the settled flag asynchronously, so the request
  // and the flag are synchronized. The shadow itself is a timed path, held by BUSY.
  fb_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({commit_request, !axi_settled}),
    .data_out({request_seen, axi_reset_seen})
  );

  // CANDIDATE BANK
  assign copy = (state == COMMIT_IDLE) && request_seen;

  fb_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= shadow;
    end
  end

  // HANDSHAKE
  // A copy is kept only if no AXI reset is seen in the three cycles after it, since a reset close to
  // the copy may have changed shadow bits inside the setup window.
  assign calc_start = (state == COMMIT_CONFIRM) && !axi_reset_seen && (confirm_count == 2'd2);
  assign accept = (state == COMMIT_CALC) && calc_done && (calc_causes == 3'd0);
  assign pending_valid = state == COMMIT_HOLD;
  assign page_done = (state == COMMIT_PAGE) && page_complete;

  // In COMMIT_IDLE with no request and the count cleared, every register of the handshake holds.
  fb_clock_gate u_handshake_gate (
    .clk(clk),
    .enable(request_seen || (state != COMMIT_IDLE) || (confirm_count != 2'd0)),
    .test_enable(scan_en),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COMMIT_IDLE;
      confirm_count <= '0;
      watch_count <= '0;
    end else begin
      case (state)
        COMMIT_IDLE: begin
          confirm_count <= '0;
          if (request_seen) begin
            state <= COMMIT_CONFIRM;
          end
        end
        COMMIT_CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (axi_reset_seen) begin
            state <= COMMIT_FINISH;
          end else if (calc_start) begin
            state <= COMMIT_CALC;
          end
        end
        COMMIT_CALC: begin
          if (accept) begin
            state <= COMMIT_HOLD;
          end else if (calc_done) begin
            state <= COMMIT_FINISH;
          end
        end
        COMMIT_HOLD: begin
          if (pending_taken) begin
            state <= COMMIT_PAGE;
          end
        end
        COMMIT_PAGE: begin
          if (page_done) begin
            state <= COMMIT_FINISH;
          end
        end
        // The acknowledge stays high until the AXI side has settled after a reset, so that it sees the
        // acknowledge before the fall and takes the result of a commit that ended during its reset.
        COMMIT_FINISH: begin
          watch_count <= '0;
          if (!request_seen && !axi_reset_seen) begin
            state <= COMMIT_WATCH;
          end
        end
        // An AXI reset that starts while the fall is still on its way clears the outcome there, and
        // the core sees every such reset by the watch's eighth cycle. Within nine cycles the
        // acknowledge is raised again to offer the same result. A COMMIT taken on the first axi_aclk
        // edge after BUSY falls is taken seven or eight cycles after the acknowledge falls, so the
        // watch ends before the core can copy it or see a reset that clears it.
        default: begin
          watch_count <= watch_count + 4'd1;
          if (axi_reset_seen) begin
            state <= COMMIT_FINISH;
          end else if (watch_count == 4'd8) begin
            state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // A core reset clears the acknowledge at the next clk edge rather than at once, so that the AXI side
  // sees the reset no later than the fall and never takes the result of a commit that the reset ended.
  // The flop runs on the free clock so that the reset always reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
    end else if ((state == COMMIT_IDLE) && request_seen) begin
      commit_acknowledge <= 1'b1;
    end else if ((state == COMMIT_FINISH) && !request_seen && !axi_reset_seen) begin
      commit_acknowledge <= 1'b0;
    end else if ((state == COMMIT_WATCH) && axi_reset_seen) begin
      commit_acknowledge <= 1'b1;
    end
  end

  // OUTCOME
  // The result and cause have no reset. They change only at a clk edge on the way into COMMIT_FINISH,
  // before the acknowledge falls, and hold through a core reset, so the AXI side samples a whole
  // outcome even when a core reset meets its capture edge.
  always_ff @(posedge handshake_clk) begin
    if ((state == COMMIT_CONFIRM) && axi_reset_seen) begin
      result <= RESULT_LOST;
      cause <= '0;
    end else if ((state == COMMIT_CALC) && calc_done && !accept) begin
      result <= RESULT_REFUSED;
      cause <= calc_causes;
    end else if (page_done) begin
      result <= RESULT_ACCEPTED;
      cause <= '0;
    end
  end

  // COMMIT FRAME
  fb_clock_gate u_frame_gate (
    .clk(clk),
    .enable(page_done),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_frame <= '0;
    end else begin
      commit_frame <= frame_count;
    end
  end

  // ERROR FLAGS
  // A flag raised in the cycle of an accepted commit stays set.
  fb_clock_gate u_error_gate (
    .clk(clk),
    .enable(accept || error_stall || error_l1_sync || error_underflow || (|error_underflow_lane)),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      errors_lane <= '0;
    end else if (accept) begin
      errors <= {error_stall, error_l1_sync, error_underflow};
      errors_lane <= error_underflow_lane;
    end else begin
      errors <= errors | {error_stall, error_l1_sync, error_underflow};
      errors_lane <= errors_lane | error_underflow_lane;
    end
  end

endmodule
