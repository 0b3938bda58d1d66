// Cell mapper: symbol and segment walk, one source decision per cycle, pops and markers.
module fb_mapper
  import fb_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fb_layout_t             active_layout,   // L1 fields and dummy_cells are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   next_page_streamed,
  output logic                   frame_start,
  output logic                   stream_allowed,
  output logic [NUM_LANES-1:0]   lane_pop,
  input  logic [NUM_LANES-1:0]   lane_holds_cell,
  input  logic [NUM_LANES-1:0]   lane_holds_two,
  output logic                   l1_pop,
  input  logic                   l1_holds_cell,
  input  logic                   l1_holds_two,
  input  logic                   l1_full,
  input  logic                   l1_read_last,
  input  logic                   cell_taken,
  output logic [NUM_LANES+2:0]   mux_select,
  output logic                   mux_first,
  output logic                   mux_last,
  output logic                   mux_frame,
  output logic                   error_underflow,
  output logic [NUM_LANES-1:0]   error_underflow_lane,
  output logic                   error_l1_sync
);

  localparam int SOURCES = NUM_LANES + 2;   // lanes, aux, dummy
  localparam int SOURCE_AUX = NUM_LANES;
  localparam int SOURCE_DUMMY = NUM_LANES + 1;
  localparam int SELECTS = NUM_LANES + 3;   // lanes, L1, aux, dummy
  localparam int SELECT_L1 = NUM_LANES;

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_LOAD,
    FRAME_PRIME,
    FRAME_RUN
  } frame_state_t;

  typedef enum logic [2:0] {
    WALK_BEGIN,
    WALK_SEQ,
    WALK_GROUP,
    WALK_AUX,
    WALK_DUMMY
  } walk_phase_t;

  frame_state_t state;

  // segment walk
  logic [21:0]        address;          // next data cell
  logic [SOURCES-1:0] segment_source;
  logic [21:0]        segment_last;     // address of the segment's last cell
  logic [SOURCES-1:0] next_source;      // segment after the current one
  logic [21:0]        next_size;
  walk_phase_t        next_phase;
  logic [2:0]         next_index;
  logic [14:0]        next_subslice;
  walk_phase_t        follow_phase;
  logic [2:0]         follow_index;
  logic [14:0]        follow_subslice;
  logic [SOURCES-1:0] follow_source;
  logic [21:0]        follow_size;
  logic               walk_clk;
  logic               walk_enable;
  logic [LANES_MAX-1:0][2:0]  seq_lane;
  logic [LANES_MAX-1:0][21:0] seq_cells;
  logic [LANES_MAX-1:0][2:0]  group_lane;
  logic [LANES_MAX-1:0][21:0] group_cells;

  // symbol walk
  logic               in_p2;
  logic [3:0]         p2_remaining;     // P2 symbols after the current one
  logic [11:0]        data_remaining;   // data symbols after the current one
  logic [14:0]        cells_left;       // cells of the current symbol still to decide
  logic [14:0]        l1_left;
  logic               symbol_first;
  logic               frame_first;
  logic [12:0]        symbol_index;
  logic               symbol_clk;
  logic               address_clk;

  // decision
  logic [2:0]         outstanding;      // decided and not yet taken at the port
  logic [NUM_LANES-1:0] lane_available;
  logic               data_available;
  logic               l1_available;
  logic               l1_ready_for_symbol;
  logic               l1_phase;
  logic               running;
  logic               space;
  logic               symbol_gate;
  logic               issue;
  logic               data_issue;
  logic               advance;
  logic               symbol_end;
  logic               more_p2;
  logic               frame_end;
  logic               final_l1;

  // pipeline
  logic [SELECTS-1:0] select_issue;
  logic [SELECTS-1:0] select_i;
  logic [SELECTS-1:0] select_a;
  logic               first_i;
  logic               first_a;
  logic               last_i;
  logic               last_a;
  logic               frame_i;
  logic               frame_a;
  logic               final_l1_i;
  logic               final_l1_a;
`ifdef FB_BW10
  logic [SELECTS-1:0] select_b;          // second cycle of a banked lane read
  logic               first_b;
  logic               last_b;
  logic               frame_b;
  logic               final_l1_b;
`endif
  logic               final_l1_m;

  // DECISION
  always_comb begin
    for (int n = 0; n < NUM_LANES; n++) begin
      lane_available[n] = lane_pop[n] ? lane_holds_two[n] : lane_holds_cell[n];
    end
  end

  assign data_available = |(segment_source[NUM_LANES-1:0] & lane_available)
                          || segment_source[SOURCE_AUX]
                          || segment_source[SOURCE_DUMMY];
  assign l1_available = l1_pop ? l1_holds_two : l1_holds_cell;
  assign l1_ready_for_symbol = l1_full && !l1_pop;
  assign l1_phase = |l1_left;
  assign running = state == FRAME_RUN;
`ifdef FB_BW10
  assign space = outstanding <= 3'd5;
`else
  assign space = outstanding <= 3'd4;
`endif
  assign symbol_gate = !(symbol_first && in_p2) || l1_ready_for_symbol;
  assign issue = running && space && symbol_gate && (l1_phase ? l1_available : data_available);
  assign data_issue = issue && !l1_phase;

  // A one-cell segment ends on its only cell, so back-to-back one-cell segments
  // advance in every cycle.
  assign advance = (data_issue && address == segment_last && !segment_source[SOURCE_DUMMY])
                   || state == FRAME_LOAD
                   || state == FRAME_PRIME;

  assign symbol_end = cells_left == 15'd1;
  assign more_p2 = in_p2 && p2_remaining != 4'd0;
  assign frame_end = symbol_end && !more_p2 && data_remaining == 12'd0;
  assign final_l1 = !more_p2 && l1_left == 15'd1;

  assign frame_start = state == FRAME_WAIT && next_page_streamed && l1_ready_for_symbol;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_WAIT;
    end else begin
      case (state)
        FRAME_WAIT: begin
          if (frame_start) begin
            state <= FRAME_LOAD;
          end
        end
        FRAME_LOAD: begin
          state <= FRAME_PRIME;
        end
        FRAME_PRIME: begin
          state <= FRAME_RUN;
        end
        default: begin
          if (issue && frame_end) begin
            state <= FRAME_WAIT;
          end
        end
      endcase
    end
  end

  // SEGMENT SUCCESSOR
  // The walk position after next_phase/next_index/next_subslice, and that
  // segment's source and size, ready before the current segment ends.
  always_comb begin
    logic has_group;
    walk_phase_t after_group;

    has_group = active_layout.group_count != 4'd0 && active_layout.num_subslices != 15'd0;
    if (active_layout.aux_cells != 22'd0) begin
      after_group = WALK_AUX;
    end else begin
      after_group = WALK_DUMMY;
    end

    follow_phase = WALK_DUMMY;
    follow_index = 3'd0;
    follow_subslice = 15'd0;
    case (next_phase)
      WALK_BEGIN: begin
        if (active_layout.seq_count != 4'd0) begin
          follow_phase = WALK_SEQ;
        end else if (has_group) begin
          follow_phase = WALK_GROUP;
        end else begin
          follow_phase = after_group;
        end
      end
      WALK_SEQ: begin
        if ({1'b0, next_index} + 4'd1 < active_layout.seq_count) begin
          follow_phase = WALK_SEQ;
          follow_index = next_index + 3'd1;
        end else if (has_group) begin
          follow_phase = WALK_GROUP;
        end else begin
          follow_phase = after_group;
        end
      end
      WALK_GROUP: begin
        if ({1'b0, next_index} + 4'd1 < active_layout.group_count) begin
          follow_phase = WALK_GROUP;
          follow_index = next_index + 3'd1;
          follow_subslice = next_subslice;
        end else if (next_subslice + 15'd1 < active_layout.num_subslices) begin
          follow_phase = WALK_GROUP;
          follow_subslice = next_subslice + 15'd1;
        end else begin
          follow_phase = after_group;
        end
      end
      default: begin
        follow_phase = WALK_DUMMY;
      end
    endcase
  end

  assign seq_lane = active_layout.seq_lane;
  assign seq_cells = active_layout.seq_cells;
  assign group_lane = active_layout.group_lane;
  assign group_cells = active_layout.group_cells;

  always_comb begin
    follow_source = '0;
    follow_size = 22'd0;
    case (follow_phase)
      WALK_SEQ: begin
        for (int n = 0; n < NUM_LANES; n++) begin
          follow_source[n] = seq_lane[follow_index] == 3'(n);
        end
        follow_size = seq_cells[follow_index];
      end
      WALK_GROUP: begin
        for (int n = 0; n < NUM_LANES; n++) begin
          follow_source[n] = group_lane[follow_index] == 3'(n);
        end
        follow_size = group_cells[follow_index];
      end
      WALK_AUX: begin
        follow_source[SOURCE_AUX] = 1'b1;
        follow_size = active_layout.aux_cells;
      end
      default: begin
        follow_source[SOURCE_DUMMY] = 1'b1;
      end
    endcase
  end

  // SEGMENT REGISTERS
  // A frame loads an empty segment ending at address -1 and an empty next
  // segment, and the two priming advances bring its first two segments in.
  assign walk_enable = frame_start || advance;

  fb_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_enable),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_source <= '0;
      segment_last <= '1;
      next_source <= '0;
      next_size <= '0;
      next_phase <= WALK_BEGIN;
      next_index <= '0;
      next_subslice <= '0;
    end else if (frame_start) begin
      segment_source <= '0;
      segment_last <= '1;
      next_source <= '0;
      next_size <= '0;
      next_phase <= WALK_BEGIN;
      next_index <= '0;
      next_subslice <= '0;
    end else begin
      segment_source <= next_source;
      segment_last <= segment_last + next_size;
      next_source <= follow_source;
      next_size <= follow_size;
      next_phase <= follow_phase;
      next_index <= follow_index;
      next_subslice <= follow_subslice;
    end
  end

  // The address and the symbol counters are gated by the decision rather than
  // multiplexed, which keeps it out of their carry chains.
  fb_clock_gate u_address_gate (
    .clk(clk),
    .enable(frame_start || data_issue),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (frame_start) begin
      address <= '0;
    end else begin
      address <= address + 22'd1;
    end
  end

  // SYMBOL WALK
  fb_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(state == FRAME_LOAD || issue),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_p2 <= 1'b0;
      p2_remaining <= '0;
      data_remaining <= '0;
      cells_left <= '0;
      l1_left <= '0;
      symbol_first <= 1'b0;
      frame_first <= 1'b0;
      symbol_index <= '0;
    end else if (state == FRAME_LOAD) begin
      in_p2 <= 1'b1;
      p2_remaining <= active_layout.n_p2 - 4'd1;
      data_remaining <= active_layout.l_data;
      cells_left <= active_layout.c_p2;
      l1_left <= active_layout.l1_cells;
      symbol_first <= 1'b1;
      frame_first <= 1'b1;
      symbol_index <= '0;
    end else begin
      symbol_first <= symbol_end;
      frame_first <= 1'b0;
      if (l1_phase) begin
        l1_left <= l1_left - 15'd1;
      end
      if (!symbol_end) begin
        cells_left <= cells_left - 15'd1;
      end else if (more_p2) begin
        p2_remaining <= p2_remaining - 4'd1;
        cells_left <= active_layout.c_p2;
        l1_left <= active_layout.l1_cells;
        symbol_index <= symbol_index + 13'd1;
      end else begin
        in_p2 <= 1'b0;
        data_remaining <= data_remaining - 12'd1;
        if (data_remaining == 12'd1 && active_layout.n_fc != 15'd0) begin
          cells_left <= active_layout.n_fc;
        end else begin
          cells_left <= active_layout.c_data;
        end
        symbol_index <= symbol_index + 13'd1;
      end
    end
  end

  // OUTPUT CREDIT
  // Issue stops at five cells between decision and port (six with the banked
  // lane memories), so a cell decided after a sink stall still reaches the port
  // four cycles later (five).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (issue && !cell_taken) begin
      outstanding <= outstanding + 3'd1;
    end else if (!issue && cell_taken) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // STREAM CUT-OFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_allowed <= 1'b1;
    end else if (frame_start) begin
      stream_allowed <= 1'b0;
    end else if (issue && (frame_end || (symbol_first && symbol_index >= {1'b0, active_layout.stream_cutoff}))) begin
      stream_allowed <= 1'b1;
    end
  end

  // PIPELINE
  always_comb begin
    select_issue = '0;
    select_issue[NUM_LANES-1:0] = data_issue ? segment_source[NUM_LANES-1:0] : '0;
    select_issue[SELECT_L1] = issue && l1_phase;
    select_issue[SELECT_L1+1] = data_issue && segment_source[SOURCE_AUX];
    select_issue[SELECT_L1+2] = data_issue && segment_source[SOURCE_DUMMY];
  end

`ifdef FB_BW10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
      first_i <= 1'b0;
      last_i <= 1'b0;
      frame_i <= 1'b0;
      final_l1_i <= 1'b0;
      select_a <= '0;
      first_a <= 1'b0;
      last_a <= 1'b0;
      frame_a <= 1'b0;
      final_l1_a <= 1'b0;
      select_b <= '0;
      first_b <= 1'b0;
      last_b <= 1'b0;
      frame_b <= 1'b0;
      final_l1_b <= 1'b0;
      mux_select <= '0;
      mux_first <= 1'b0;
      mux_last <= 1'b0;
      mux_frame <= 1'b0;
      final_l1_m <= 1'b0;
    end else begin
      select_i <= select_issue;
      first_i <= issue && symbol_first;
      last_i <= issue && symbol_end;
      frame_i <= issue && frame_first;
      final_l1_i <= issue && l1_phase && final_l1;
      select_a <= select_i;
      first_a <= first_i;
      last_a <= last_i;
      frame_a <= frame_i;
      final_l1_a <= final_l1_i;
      select_b <= select_a;
      first_b <= first_a;
      last_b <= last_a;
      frame_b <= frame_a;
      final_l1_b <= final_l1_a;
      mux_select <= select_b;
      mux_first <= first_b;
      mux_last <= last_b;
      mux_frame <= frame_b;
      final_l1_m <= final_l1_b;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
      first_i <= 1'b0;
      last_i <= 1'b0;
      frame_i <= 1'b0;
      final_l1_i <= 1'b0;
      select_a <= '0;
      first_a <= 1'b0;
      last_a <= 1'b0;
      frame_a <= 1'b0;
      final_l1_a <= 1'b0;
      mux_select <= '0;
      mux_first <= 1'b0;
      mux_last <= 1'b0;
      mux_frame <= 1'b0;
      final_l1_m <= 1'b0;
    end else begin
      select_i <= select_issue;
      first_i <= issue && symbol_first;
      last_i <= issue && symbol_end;
      frame_i <= issue && frame_first;
      final_l1_i <= issue && l1_phase && final_l1;
      select_a <= select_i;
      first_a <= first_i;
      last_a <= last_i;
      frame_a <= frame_i;
      final_l1_a <= final_l1_i;
      mux_select <= select_a;
      mux_first <= first_a;
      mux_last <= last_a;
      mux_frame <= frame_a;
      final_l1_m <= final_l1_a;
    end
  end

`endif

  assign lane_pop = select_i[NUM_LANES-1:0];
  assign l1_pop = select_i[SELECT_L1];

  // ERRORS
  logic waiting_in_symbol;

  assign waiting_in_symbol = running && space && !symbol_first && !l1_phase;

  // The underflow flags are all low unless the current segment's lane has no cell, and
  // error_underflow is high whenever one of them is.
  logic underflow_clk;

  fb_clock_gate u_underflow_gate (
    .clk(clk),
    .enable((|(segment_source[NUM_LANES-1:0] & ~lane_available)) || error_underflow),
    .test_enable(scan_en),
    .gated_clk(underflow_clk)
  );

  always_ff @(posedge underflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_underflow <= 1'b0;
      error_underflow_lane <= '0;
    end else begin
      error_underflow <= waiting_in_symbol && |(segment_source[NUM_LANES-1:0] & ~lane_available);
      error_underflow_lane <= {NUM_LANES{waiting_in_symbol}} & segment_source[NUM_LANES-1:0] & ~lane_available;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_l1_sync <= 1'b0;
    end else begin
      error_l1_sync <= mux_select[SELECT_L1] && l1_read_last != final_l1_m;
    end
  end

endmodule
