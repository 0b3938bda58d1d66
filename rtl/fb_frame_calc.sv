// Checks a candidate configuration and computes its frame layout with one multiplier and one divider.
module fb_frame_calc
  import fb_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           start,
  input  fb_config_t     candidate,
  output logic           done,         // causes and layout hold from here until the next start
  output logic [2:0]     causes,
  output fb_layout_t     layout
);

  typedef enum logic [3:0] {
    CALC_IDLE,
    CALC_TOTAL_P2,
    CALC_TOTAL_DATA,
    CALC_TOTAL_SUM,
    CALC_SCAN,
    CALC_MULTIPLY,
    CALC_CHECK,
    CALC_DIVIDE,
    CALC_PLACE,
    CALC_SLICE_DIVIDE,
    CALC_SLICE_PLACE,
    CALC_FINISH
  } calc_state_t;

  calc_state_t state;
  logic [4:0]  step;
  logic [1:0]  group;           // PLP type placed in this pass, 3 for the check of type-3 PLPs
  logic [2:0]  plp;
  logic [3:0]  seq_count;
  logic [3:0]  group_count;
  logic        divide_error;
  logic        total_overflow;

  logic [26:0] product;
  logic [21:0] quotient;
  logic [14:0] remainder;
  logic [21:0] capacity;
  logic [24:0] address;         // cells of the PLPs placed so far
  logic [24:0] interval;        // sub-slice cells of the type-2 PLPs placed so far
  logic [21:0] type2_start;
  logic [21:0] dummy_cells;

  logic [LANES_MAX-1:0][2:0]  seq_lane;
  logic [LANES_MAX-1:0][21:0] seq_cells;
  logic [LANES_MAX-1:0][2:0]  group_lane;
  logic [LANES_MAX-1:0][21:0] group_cells;
  logic [LANES_MAX-1:0][21:0] plp_start;

  // CURRENT PLP
  logic [1:0]  plp_type;
  logic [14:0] cells_per_block;
  logic        plp_selected;

  assign plp_type = candidate.plp_type[plp];
  assign plp_selected = ({1'b0, plp} < candidate.num_plp) && (plp_type == group);

  // CELLS PER FEC BLOCK
  always_comb begin
    case ({candidate.plp_fec_type[plp], candidate.plp_mod[plp]})
      3'b000: cells_per_block = 15'd8100;
      3'b001: cells_per_block = 15'd4050;
      3'b010: cells_per_block = 15'd2700;
      3'b011: cells_per_block = 15'd2025;
      3'b100: cells_per_block = 15'd32400;
      3'b101: cells_per_block = 15'd16200;
      3'b110: cells_per_block = 15'd10800;
      3'b111: cells_per_block = 15'd8100;
    endcase
  end

  // SHARED MULTIPLIER
  // Shift and add over a 12-bit multiplier, most significant bit first. The operands are loaded into
  // registers with the cleared product, which keeps the PLP selection out of the adder path.
  logic [14:0] multiplicand;
  logic [11:0] multiplier;
  logic [14:0] multiplicand_load;
  logic [11:0] multiplier_load;
  logic [26:0] product_next;
  logic        multiply_step;
  logic        multiply_clear;
  logic        product_clk;
  logic        multiplicand_clk;

  always_comb begin
    case (state)
      CALC_IDLE: begin
        multiplicand_load = candidate.c_p2 - candidate.l1_cells;
        multiplier_load = {8'd0, candidate.n_p2};
      end
      CALC_TOTAL_P2: begin
        multiplicand_load = candidate.c_data;
        multiplier_load = candidate.l_data - 12'd1;
      end
      default: begin
        multiplicand_load = cells_per_block;
        multiplier_load = {2'd0, candidate.plp_num_blocks[plp]};
      end
    endcase
  end

  assign product_next = {product[25:0], 1'b0} + (multiplier[11] ? 27'(multiplicand) : 27'd0);
  assign multiply_step = (state == CALC_TOTAL_P2) || (state == CALC_TOTAL_DATA) || (state == CALC_MULTIPLY);
`ifdef FB_BW10
  // The product is not read during the scan, so it is cleared and the operands loaded in every scan
  // cycle. That keeps the PLP selection out of the product's enable at 125.714 MHz, and the last
  // scan cycle loads the selected PLP.
  assign multiply_clear = start || ((state == CALC_TOTAL_P2) && (step == 5'd0)) || (state == CALC_SCAN);
`else
  assign multiply_clear = start || ((state == CALC_TOTAL_P2) && (step == 5'd0)) || ((state == CALC_SCAN) && plp_selected);
`endif

  fb_clock_gate u_multiplicand_gate (
    .clk(clk),
    .enable(multiply_clear),
    .test_enable(scan_en),
    .gated_clk(multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
    end else begin
      multiplicand <= multiplicand_load;
    end
  end

  fb_clock_gate u_product_gate (
    .clk(clk),
    .enable(multiply_clear | multiply_step),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      multiplier <= '0;
    end else if (multiply_clear) begin
      product <= '0;
      multiplier <= multiplier_load;
    end else begin
      product <= product_next;
      multiplier <= {multiplier[10:0], 1'b0};
    end
  end

  // SHARED DIVIDER
  // Restoring, one quotient bit per cycle over a 22-bit dividend.
  logic [14:0] divisor;
  logic [15:0] partial;
  logic [15:0] difference;      // borrow and the low 15 bits of partial - divisor
  logic        subtract;
  logic        divide_step;
  logic        divide_load;
  logic        slice_load;
  logic        quotient_clk;
  logic        remainder_clk;

  assign divisor = (state == CALC_SLICE_DIVIDE) ? candidate.num_subslices : {7'd0, candidate.plp_p_i[plp]};
  assign partial = {remainder, quotient[21]};
  assign difference = {1'b0, partial[14:0]} - {1'b0, divisor};
  assign subtract = partial[15] || !difference[15];
  assign divide_step = (state == CALC_DIVIDE) || (state == CALC_SLICE_DIVIDE);

  fb_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(divide_load | divide_step),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  fb_clock_gate u_remainder_gate (
    .clk(clk),
    .enable(divide_load | slice_load | divide_step),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (divide_load) begin
      quotient <= product[21:0];
    end else begin
      quotient <= {quotient[20:0], subtract};
    end
  end

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (divide_step) begin
      remainder <= subtract ? difference[14:0] : partial[14:0];
    end else begin
      remainder <= '0;
    end
  end

  // SEQUENCE
  // C_TOT first, then four passes over the PLPs in address order: common, type 1, type 2 and
  // type 3. The last pass only checks the divides, since type 3 is refused anyway.
  logic plp_empty;
  logic divide_fault;
  logic last_position;
  logic advance;
  logic seq_append;
  logic group_append;
  logic start_write;
  logic address_add;
  logic interval_add;
  logic error_set;

  assign plp_empty = quotient == 22'd0;
  assign last_position = {group, plp} == 5'd31;

  always_comb begin
    advance = 1'b0;
    divide_load = 1'b0;
    slice_load = 1'b0;
    seq_append = 1'b0;
    group_append = 1'b0;
    start_write = 1'b0;
    address_add = 1'b0;
    interval_add = 1'b0;
    error_set = 1'b0;
    divide_fault = 1'b0;
    case (state)
      CALC_SCAN: begin
        advance = !plp_selected;
      end
      CALC_CHECK: begin
        divide_fault = (candidate.plp_p_i[plp] == 8'd0) || (product[26:22] != 5'd0);
        error_set = divide_fault;
        advance = divide_fault;
        divide_load = !divide_fault;
      end
      CALC_PLACE: begin
        if (remainder != 15'd0) begin
          error_set = 1'b1;
          advance = 1'b1;
        end else if (group == 2'd2) begin
          start_write = plp_empty;
          address_add = !plp_empty;
          error_set = !plp_empty && (candidate.num_subslices == 15'd0);
          slice_load = !plp_empty && (candidate.num_subslices != 15'd0);
          advance = !slice_load;
        end else begin
          start_write = group != 2'd3;
          address_add = !plp_empty && (group != 2'd3);
          seq_append = address_add;
          advance = 1'b1;
        end
      end
      CALC_SLICE_PLACE: begin
        error_set = remainder != 15'd0;
        group_append = !error_set;
        start_write = group_append;
        interval_add = group_append;
        advance = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE REGISTERS
  // In CALC_IDLE with no start every step signal is low, so these registers hold.
  logic control_clk;

  fb_clock_gate u_control_gate (
    .clk(clk),
    .enable(start || (state != CALC_IDLE) || done),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CALC_IDLE;
      step <= '0;
      group <= '0;
      plp <= '0;
      seq_count <= '0;
      group_count <= '0;
      divide_error <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (multiply_step || divide_step) begin
        step <= step - 5'd1;
      end
      if (start) begin
        group <= '0;
        plp <= '0;
        seq_count <= '0;
        group_count <= '0;
        divide_error <= 1'b0;
      end else begin
        if (advance) begin
          {group, plp} <= {group, plp} + 5'd1;
        end
        seq_count <= seq_count + 4'(seq_append);
        group_count <= group_count + 4'(group_append);
        divide_error <= divide_error | error_set;
      end
      case (state)
        CALC_IDLE: begin
          if (start) begin
            state <= CALC_TOTAL_P2;
            step <= 5'd11;
          end
        end
        CALC_TOTAL_P2: begin
          if (step == 5'd0) begin
            state <= CALC_TOTAL_DATA;
            step <= 5'd11;
          end
        end
        CALC_TOTAL_DATA: begin
          if (step == 5'd0) begin
            state <= CALC_TOTAL_SUM;
          end
        end
        CALC_TOTAL_SUM: begin
          state <= CALC_SCAN;
        end
        CALC_SCAN: begin
          if (plp_selected) begin
            state <= CALC_MULTIPLY;
            step <= 5'd11;
          end
        end
        CALC_MULTIPLY: begin
          if (step == 5'd0) begin
            state <= CALC_CHECK;
          end
        end
        CALC_CHECK: begin
          if (divide_load) begin
            state <= CALC_DIVIDE;
            step <= 5'd21;
          end
        end
        CALC_DIVIDE: begin
          if (step == 5'd0) begin
            state <= CALC_PLACE;
          end
        end
        CALC_PLACE: begin
          if (slice_load) begin
            state <= CALC_SLICE_DIVIDE;
            step <= 5'd21;
          end
        end
        CALC_SLICE_DIVIDE: begin
          if (step == 5'd0) begin
            state <= CALC_SLICE_PLACE;
          end
        end
        CALC_FINISH: begin
          state <= CALC_IDLE;
          done <= 1'b1;
        end
        default: begin
        end
      endcase
      if (advance) begin
        state <= last_position ? CALC_FINISH : CALC_SCAN;
      end
    end
  end

  // FRAME CAPACITY
  // The P2 term is parked in the capacity register while the data term is multiplied.
  logic        capacity_clk;
  logic        capacity_store;
  logic [14:0] last_symbol_cells;
  logic [27:0] total_cells;

  assign last_symbol_cells = (candidate.n_fc != 15'd0) ? candidate.n_fc : candidate.c_data;
  assign total_cells = 28'(capacity) + 28'(product) + 28'(last_symbol_cells);
  assign capacity_store = ((state == CALC_TOTAL_P2) && (step == 5'd0)) || (state == CALC_TOTAL_SUM);

  fb_clock_gate u_capacity_gate (
    .clk(clk),
    .enable(capacity_store),
    .test_enable(scan_en),
    .gated_clk(capacity_clk)
  );

  always_ff @(posedge capacity_clk or negedge rst_n) begin
    if (!rst_n) begin
      capacity <= '0;
      total_overflow <= 1'b0;
    end else if (state == CALC_TOTAL_SUM) begin
      capacity <= total_cells[21:0];
      total_overflow <= total_cells[27:22] != 6'd0;
    end else begin
      capacity <= product_next[21:0];
    end
  end

  // ADDRESS AND INTERVAL ACCUMULATORS
  logic address_clk;
  logic interval_clk;
  logic type2_clk;
  logic type2_capture;

  fb_clock_gate u_address_gate (
    .clk(clk),
    .enable(start | address_add),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (start) begin
      address <= '0;
    end else begin
      address <= address + 25'(quotient);
    end
  end

  fb_clock_gate u_interval_gate (
    .clk(clk),
    .enable(start | interval_add),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (start) begin
      interval <= '0;
    end else begin
      interval <= interval + 25'(quotient);
    end
  end

  assign type2_capture = (state == CALC_SCAN) && ({group, plp} == 5'd16);

  fb_clock_gate u_type2_gate (
    .clk(clk),
    .enable(type2_capture),
    .test_enable(scan_en),
    .gated_clk(type2_clk)
  );

  always_ff @(posedge type2_clk or negedge rst_n) begin
    if (!rst_n) begin
      type2_start <= '0;
    end else begin
      type2_start <= address[21:0];
    end
  end

  // SEGMENT LISTS AND START ADDRESSES
  logic [21:0] start_value;

  always_comb begin
    if (group == 2'd2) begin
      start_value = plp_empty ? 22'd0 : type2_start + interval[21:0];
    end else begin
      start_value = plp_empty ? 22'd0 : address[21:0];
    end
  end

  for (genvar k = 0; k < LANES_MAX; k++) begin : g_entry
    logic        seq_clk;
    logic        group_clk;
    logic        start_clk;
    logic [2:0]  seq_lane_q;
    logic [21:0] seq_cells_q;
    logic [2:0]  group_lane_q;
    logic [21:0] group_cells_q;
    logic [21:0] plp_start_q;

    fb_clock_gate u_seq_gate (
      .clk(clk),
      .enable(seq_append && (seq_count == 4'(k))),
      .test_enable(scan_en),
      .gated_clk(seq_clk)
    );

    always_ff @(posedge seq_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_lane_q <= '0;
        seq_cells_q <= '0;
      end else begin
        seq_lane_q <= plp;
        seq_cells_q <= quotient;
      end
    end

    fb_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_append && (group_count == 4'(k))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_lane_q <= '0;
        group_cells_q <= '0;
      end else begin
        group_lane_q <= plp;
        group_cells_q <= quotient;
      end
    end

    fb_clock_gate u_start_gate (
      .clk(clk),
      .enable(start_write && (plp == 3'(k))),
      .test_enable(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        plp_start_q <= '0;
      end else begin
        plp_start_q <= start_value;
      end
    end

    assign seq_lane[k] = seq_lane_q;
    assign seq_cells[k] = seq_cells_q;
    assign group_lane[k] = group_lane_q;
    assign group_cells[k] = group_cells_q;
    assign plp_start[k] = plp_start_q;
  end

  // RESULT
  // CAPACITY is only reported when the frame and the divides are valid.
  logic        result_clk;
  logic        frame_fault;
  logic        type3_fault;
  logic [21:0] aux_cells;
  logic [25:0] used_cells;

  always_comb begin
    type3_fault = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if ((4'(i) < candidate.num_plp) && (candidate.plp_type[i] == 2'd3)) begin
        type3_fault = 1'b1;
      end
    end
  end

  assign frame_fault = (candidate.n_p2 == 4'd0) ||
                       (candidate.l1_cells < 15'd8) ||
                       (candidate.l1_cells > candidate.c_p2) ||
                       (candidate.c_data == 15'd0) ||
                       (candidate.l_data == 12'd0) ||
                       (candidate.n_fc > candidate.c_data) ||
                       (candidate.num_plp == 4'd0) ||
                       (candidate.num_plp > 4'(NUM_LANES)) ||
                       (candidate.num_t2_frames == 8'd0) ||
                       type3_fault ||
                       total_overflow;
  assign aux_cells = candidate.num_aux ? candidate.aux_cells : 22'd0;
  assign used_cells = 26'(address) + 26'(aux_cells);

  fb_clock_gate u_result_gate (
    .clk(clk),
    .enable(state == CALC_FINISH),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      causes <= '0;
      dummy_cells <= '0;
    end else begin
      causes[CAUSE_FRAME] <= frame_fault;
      causes[CAUSE_DIVIDE] <= divide_error;
      causes[CAUSE_CAPACITY] <= !frame_fault && !divide_error && (used_cells > 26'(capacity));
      dummy_cells <= capacity - used_cells[21:0];
    end
  end

  // LAYOUT
  always_comb begin
    layout.n_p2 = candidate.n_p2;
    layout.c_p2 = candidate.c_p2;
    layout.l1_cells = candidate.l1_cells;
    layout.c_data = candidate.c_data;
    layout.l_data = candidate.l_data;
    layout.n_fc = candidate.n_fc;
    layout.stream_cutoff = candidate.stream_cutoff;
    layout.capacity = capacity;
    layout.seq_count = seq_count;
    layout.seq_lane = seq_lane;
    layout.seq_cells = seq_cells;
    layout.group_count = group_count;
    layout.group_lane = group_lane;
    layout.group_cells = group_cells;
    layout.num_subslices = (group_count != 4'd0) ? candidate.num_subslices : 15'd0;
    layout.aux_cells = aux_cells;
    layout.dummy_cells = dummy_cells;
    layout.aux_cell = candidate.aux_cell;
    layout.num_plp = candidate.num_plp;
    layout.num_aux = candidate.num_aux;
    layout.num_t2_frames = candidate.num_t2_frames;
    layout.l1_change_counter = candidate.l1_change_counter;
    layout.l1_crc_init = candidate.l1_crc_init;
    layout.type2_start = type2_start;
    layout.sub_slice_interval = interval[21:0];
    layout.aux_start = address[21:0];
    layout.plp_id = candidate.plp_id;
    layout.plp_start = plp_start;
    layout.plp_num_blocks = candidate.plp_num_blocks;
  end

endmodule
