// Lane FIFO memory on the IHP 1024x32 two-port SRAM, port A writing and port B reading.
module fb_sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,          // capture check and bank registers
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        read_capture
);

`ifdef FB_BW10
  // TWO BANKS ON ADDRESS PARITY
  // The 1024x32 macro reads too slowly for the 125.714 MHz clock, so a lane uses two 512x32 macros
  // with even addresses in bank 0. The FIFO reads consecutive addresses, so a bank is read at most
  // every other cycle, and its data is captured two edges after the read (a multicycle path).
  logic [31:0] bank_data [2];
  logic        read_bank;         // bank of the read one cycle ago
  logic        capture_bank;      // bank of the read two cycles ago

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_enable && write_address[0] == 1'(bank);
    assign bank_read = read_enable && read_address[0] == 1'(bank);

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(bank_write),
      .A_WEN(bank_write),
      .A_REN(1'b0),
      .A_ADDR(write_address[9:1]),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(bank_read),
      .B_WEN(1'b0),
      .B_REN(bank_read),
      .B_ADDR(read_address[9:1]),
      .B_DIN(32'd0),
      .B_DLY(1'b1),
      .B_DOUT(bank_data[bank]),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR(9'd0),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
    );
  end

  // The read address only moves with a read, so the bank is registered in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      read_bank <= read_address[0];
      capture_bank <= read_bank;
    end
  end

  assign read_data = capture_bank ? bank_data[1] : bank_data[0];
`else
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

`endif

`ifdef FB_BW10
  // READ CAPTURE WINDOW
  // The multicycle path on the banks' outputs holds only while a bank is never read in two
  // consecutive cycles and its data is captured exactly two edges after the read, from the bank
  // that was read.
  logic read_done;                // read in the previous cycle
  logic read_done_twice;          // read two cycles ago
  logic read_parity_twice;        // bank of the read two cycles ago
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_done_twice <= 1'b0;
      read_parity_twice <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      read_done <= read_enable;
      read_done_twice <= read_done;
      read_parity_twice <= read_bank;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      bank_read_alternates: assert (!(read_enable && read_done && read_address[0] == read_bank));
      capture_two_after_read: assert (!read_capture || read_done_twice);
      capture_from_read_bank: assert (!read_capture || capture_bank == read_parity_twice);
    end
  end
`else
  // READ CAPTURE WINDOW
  // The sky130 macro drives X after an edge without a read, so a reader that
  // captured held data would make the two kits' streams differ.
  // The check waits for the first reset, since a random start holds no meaning.
  logic read_done;                // read in the previous cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      read_done <= read_enable;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      capture_after_read: assert (!read_capture || read_done);
    end
  end

`endif

endmodule
