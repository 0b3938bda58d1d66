// One PLP lane: input register, 1024-cell SRAM FIFO and read capture register.
module fb_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [31:0] lane_cell,
  input  logic        pop,
  output logic        holds_cell,
  output logic        holds_two,
  output logic [31:0] read_cell
);

  logic        accept;
  logic        input_clk;
  logic [31:0] input_cell;
  logic        input_valid;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        pop_done;
`ifdef FB_BW10
  logic        pop_done_twice;     // read data of the banked memory is ready
`endif
  logic        capture_clk;
  logic [31:0] read_data;
  logic        write_clk;
  logic        read_clk;
  logic        fill_clk;
  logic        fill_change;   // the fill count or a flag can change
  logic        settled;       // a clock edge has passed since reset
  logic [10:0] stored;        // written and not popped
  logic [10:0] stored_next;

  assign accept = lane_valid && lane_ready;

  // INPUT REGISTER
  fb_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_cell <= '0;
    end else begin
      input_cell <= lane_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // POINTERS
  fb_clock_gate u_write_gate (
    .clk(clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  fb_clock_gate u_read_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
    end else begin
      pop_done <= pop;
    end
  end

`ifdef FB_BW10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_done_twice <= 1'b0;
    end else begin
      pop_done_twice <= pop_done;
    end
  end
`endif

  // MEMORY
  fb_sram_1024x32 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(input_valid),
    .write_address(write_pointer),
    .write_data(input_cell),
    .read_enable(pop),
    .read_address(read_pointer),
    .read_data(read_data),
`ifdef FB_BW10
    .read_capture(pop_done_twice)
`else
    .read_capture(pop_done)
`endif
  );

  // READ CAPTURE
  // Read data arrives late in the cycle, so it goes into this register with no
  // logic in between.
  fb_clock_gate u_capture_gate (
    .clk(clk),
`ifdef FB_BW10
    .enable(pop_done_twice),
`else
    .enable(pop_done),
`endif
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= '0;
    end else begin
      read_cell <= read_data;
    end
  end

  // FILL COUNT
  // The flags are formed for both outcomes of the handshake, which then only
  // selects between them, because lane_valid arrives late from the interleaver.
  always_comb begin
    case ({input_valid, pop})
      2'b10:   stored_next = stored + 11'd1;
      2'b01:   stored_next = stored - 11'd1;
      default: stored_next = stored;
    endcase
  end

  // With no accept, write or pop in a cycle, the count and flags would load the values they hold,
  // because the previous cycle's accept is this cycle's write. The reset values of the flags are not
  // such values, so the clock also runs in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  assign fill_change = accept || input_valid || pop || !settled;

  fb_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_change),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      lane_ready <= 1'b0;
      holds_cell <= 1'b0;
      holds_two <= 1'b0;
    end else begin
      stored <= stored_next;
      lane_ready <= accept ? stored_next < 11'd1023 : stored_next < 11'd1024;
      holds_cell <= accept || stored_next != 11'd0;
      holds_two <= accept ? stored_next != 11'd0 : stored_next > 11'd1;
    end
  end

endmodule
