// Builds the next frame's L1-post dynamic page, with its CRC-32, into the L1 SRAM one bit per cycle.
module fb_l1_builder
  import fb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // NEXT FRAME
  input  fb_layout_t         next_layout,
  input  logic [7:0]         next_frame_idx,
  input  logic               page_select,      // SRAM half of the next frame's page
  input  logic               restart,          // next layout or index written at this edge

  // L1 SRAM WRITE PORT
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data,

  // PAGE STATE
  output logic               page_complete,
  output logic [4:0]         page_words        // word count including the CRC word, while complete
);

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_START,
    BUILD_FIELDS,
    BUILD_PAD,
    BUILD_CRC
  } build_state_t;

  typedef enum logic [3:0] {
    FIELD_FRAME_IDX,
    FIELD_SUB_SLICE_INTERVAL,
    FIELD_TYPE_2_START,
    FIELD_L1_CHANGE_COUNTER,
    FIELD_START_RF_IDX,
    FIELD_RESERVED_1,
    FIELD_PLP_ID,
    FIELD_PLP_START,
    FIELD_PLP_NUM_BLOCKS,
    FIELD_RESERVED_2,
    FIELD_RESERVED_3,
    FIELD_AUX_ZERO,
    FIELD_AUX_START,
    FIELD_AUX_CELLS,
    FIELD_END
  } field_t;

  build_state_t state;
  logic         build_clk;
  logic         control_clk;

  field_t       field;
  logic [2:0]   plp;
  logic [21:0]  shifter;        // current field, left aligned
  logic [4:0]   bits_left;
  logic [4:0]   word_position;
  logic [31:0]  word;
  logic [4:0]   word_index;

  field_t       load_field;
  logic [2:0]   load_plp;
  logic [21:0]  load_value;
  logic [4:0]   load_width;
  logic         last_plp;
  logic         field_end;
  logic         page_end;
  logic         data_bit;
  logic [31:0]  crc;

  // FIELD ORDER
  assign last_plp = (({1'b0, plp}) + 4'd1) == next_layout.num_plp;
  assign field_end = (state == BUILD_FIELDS) && (bits_left == 5'd1);
  assign page_end = field_end && (load_field == FIELD_END);

  always_comb begin
    load_plp = plp;
    case (field)
      FIELD_FRAME_IDX:          load_field = FIELD_SUB_SLICE_INTERVAL;
      FIELD_SUB_SLICE_INTERVAL: load_field = FIELD_TYPE_2_START;
      FIELD_TYPE_2_START:       load_field = FIELD_L1_CHANGE_COUNTER;
      FIELD_L1_CHANGE_COUNTER:  load_field = FIELD_START_RF_IDX;
      FIELD_START_RF_IDX:       load_field = FIELD_RESERVED_1;
      FIELD_RESERVED_1: begin
        load_field = FIELD_PLP_ID;
        load_plp = 3'd0;
      end
      FIELD_PLP_ID:             load_field = FIELD_PLP_START;
      FIELD_PLP_START:          load_field = FIELD_PLP_NUM_BLOCKS;
      FIELD_PLP_NUM_BLOCKS:     load_field = FIELD_RESERVED_2;
      FIELD_RESERVED_2: begin
        load_field = last_plp ? FIELD_RESERVED_3 : FIELD_PLP_ID;
        load_plp = plp + 3'd1;
      end
      FIELD_RESERVED_3:         load_field = next_layout.num_aux ? FIELD_AUX_ZERO : FIELD_END;
      FIELD_AUX_ZERO:           load_field = FIELD_AUX_START;
      FIELD_AUX_START:          load_field = FIELD_AUX_CELLS;
      default:                  load_field = FIELD_END;
    endcase
    if (state == BUILD_START) begin
      load_field = FIELD_FRAME_IDX;
    end
  end

  // FIELD VALUES
  always_comb begin
    load_value = '0;
    load_width = 5'd8;
    case (load_field)
      FIELD_FRAME_IDX: begin
        load_value = {next_frame_idx, 14'd0};
      end
      FIELD_SUB_SLICE_INTERVAL: begin
        load_value = next_layout.sub_slice_interval;
        load_width = 5'd22;
      end
      FIELD_TYPE_2_START: begin
        load_value = next_layout.type2_start;
        load_width = 5'd22;
      end
      FIELD_L1_CHANGE_COUNTER: begin
        load_value = {next_layout.l1_change_counter, 14'd0};
      end
      FIELD_START_RF_IDX: begin
        load_width = 5'd3;
      end
      FIELD_PLP_ID: begin
        load_value = {next_layout.plp_id[load_plp], 14'd0};
      end
      FIELD_PLP_START: begin
        load_value = next_layout.plp_start[load_plp];
        load_width = 5'd22;
      end
      FIELD_PLP_NUM_BLOCKS: begin
        load_value = {next_layout.plp_num_blocks[load_plp], 12'd0};
        load_width = 5'd10;
      end
      FIELD_AUX_ZERO: begin
        load_width = 5'd4;
      end
      FIELD_AUX_START: begin
        load_value = next_layout.aux_start;
        load_width = 5'd22;
      end
      FIELD_AUX_CELLS: begin
        load_value = next_layout.aux_cells;
        load_width = 5'd22;
      end
      default: begin
      end
    endcase
  end

  // CONTROL
  fb_clock_gate u_control_gate (
    .clk(clk),
    .enable(restart || (state != BUILD_IDLE)),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      page_complete <= 1'b0;
    end else if (restart) begin
      state <= BUILD_START;
      page_complete <= 1'b0;
    end else begin
      case (state)
        BUILD_START: begin
          state <= BUILD_FIELDS;
        end
        BUILD_FIELDS: begin
          if (page_end) begin
            state <= BUILD_PAD;
          end
        end
        BUILD_PAD: begin
          state <= BUILD_CRC;
        end
        BUILD_CRC: begin
          state <= BUILD_IDLE;
          page_complete <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // DATAPATH
  // The word register is the SRAM write data. A full word is written in the cycle after its last bit,
  // while the register already takes the first bit of the next word.
  fb_clock_gate u_build_gate (
    .clk(clk),
    .enable(state != BUILD_IDLE),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  assign data_bit = shifter[21];

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= FIELD_FRAME_IDX;
      plp <= '0;
      shifter <= '0;
      bits_left <= '0;
      word_position <= '0;
      word <= '0;
      word_index <= '0;
      write_enable <= 1'b0;
    end else begin
      case (state)
        BUILD_START: begin
          field <= load_field;
          plp <= load_plp;
          shifter <= load_value;
          bits_left <= load_width;
          word_position <= '0;
          word_index <= '0;
          write_enable <= 1'b0;
        end
        BUILD_FIELDS: begin
          if (field_end) begin
            field <= load_field;
            plp <= load_plp;
            shifter <= load_value;
            bits_left <= load_width;
          end else begin
            shifter <= {shifter[20:0], 1'b0};
            bits_left <= bits_left - 5'd1;
          end
          for (int b = 0; b < 32; b++) begin
            if (5'(31 - b) == word_position) begin
              word[b] <= data_bit;
            end else if (word_position == 5'd0) begin
              word[b] <= 1'b0;
            end
          end
          word_position <= word_position + 5'd1;
          write_enable <= (word_position == 5'd31) || page_end;
          word_index <= word_index + 5'(write_enable);
        end
        BUILD_PAD: begin
          // last field word at the SRAM, CRC word next
          word <= crc;
          write_enable <= 1'b1;
          word_index <= word_index + 5'd1;
        end
        default: begin
          // CRC word at the SRAM
          write_enable <= 1'b0;
          word_index <= word_index + 5'd1;
        end
      endcase
    end
  end

  // CRC OVER THE FIELD BITS
  fb_crc32 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(state == BUILD_START),
    .init_value(next_layout.l1_crc_init),
    .shift(state == BUILD_FIELDS),
    .data_bit(data_bit),
    .crc(crc)
  );

  // OUTPUTS
  assign write_address = {page_select, 2'b00, word_index};
  assign write_data = word;
  assign page_words = word_index;

endmodule
