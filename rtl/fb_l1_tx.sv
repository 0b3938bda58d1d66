// Streams the next frame's complete L1 page from the L1 SRAM to the L1 encoder.
module fb_l1_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PAGE AND FRAME STATE
  input  logic        page_complete,
  input  logic [4:0]  page_words,
  input  logic        page_select,
  input  logic        stream_allowed,
  input  logic        frame_start,
  output logic        stream_start,        // the page starts streaming at this edge
  output logic        page_started,        // the next frame's page has started streaming
  output logic        next_page_streamed,  // the encoder has taken its last word

  // L1 SRAM READ PORT
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        read_capture,

  // L1 ENCODER
  output logic        l1_tx_valid,
  input  logic        l1_tx_ready,
  output logic [31:0] l1_tx_data,
  output logic        l1_tx_last
);

  localparam int DEPTH = 3;

  logic              reading;             // words of the page remain to be read
  logic [4:0]        read_index;
  logic              read_last;
  logic              pending;             // read data arrives in this cycle
  logic              pending_last;
  logic [DEPTH-1:0]  entry_valid;
  logic [1:0]        count;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [31:0]       entry_data [DEPTH];
  logic [DEPTH-1:0]  entry_last;
  logic              output_load;
  logic              pop;
  logic              sequence_clk;
  logic              data_clk;

  // STREAM START
  assign stream_start = page_complete && !page_started && stream_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_started <= 1'b0;
      next_page_streamed <= 1'b0;
    end else if (frame_start) begin
      page_started <= 1'b0;
      next_page_streamed <= 1'b0;
    end else begin
      page_started <= page_started | stream_start;
      next_page_streamed <= next_page_streamed | (l1_tx_valid & l1_tx_last & l1_tx_ready);
    end
  end

  // SRAM READS
  // Reads stop while the capture FIFO, the read in flight and the output register hold four words.
  // The count leaves out this cycle's transfer, so three entries are needed for one word per cycle.
  assign read_last = (read_index + 5'd1) == page_words;
  assign read_enable = reading && ((3'(count) + 3'(pending) + 3'(l1_tx_valid)) < 3'd4);
  assign read_address = {page_select, 2'b00, read_index};

  // The read sequence, the entry flags and the pointers all hold unless a page starts, a word is
  // read or taken into an entry, or an entry is popped.
  fb_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(stream_start || read_enable || pending || pop),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
    end else begin
      if (stream_start) begin
        reading <= 1'b1;
        read_index <= '0;
      end else if (read_enable) begin
        reading <= !read_last;
        read_index <= read_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      pending <= read_enable;
      pending_last <= read_last;
    end
  end

  assign read_capture = pending;

  // CAPTURE FIFO
  // Read data is taken into an entry in the cycle after its read, since the SRAM does not hold it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] data_q;
    logic        last_q;

    fb_clock_gate u_gate (
      .clk(clk),
      .enable(pending && (write_pointer == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        last_q <= 1'b0;
      end else begin
        data_q <= read_data;
        last_q <= pending_last;
      end
    end

    assign entry_data[e] = data_q;
    assign entry_last[e] = last_q;
  end

  // Each entry has its own valid flag, which keeps l1_tx_ready two gates away from the flags and pointers.
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign output_load = l1_tx_ready || !l1_tx_valid;
  assign pop = output_load && entry_valid[read_pointer];

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (pending && (write_pointer == 2'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && (read_pointer == 2'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (pending) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // l1_tx_ready selects the register's next value directly, one multiplexer ahead of the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_tx_valid <= 1'b0;
      l1_tx_last <= 1'b0;
    end else if (output_load) begin
      l1_tx_valid <= entry_valid[read_pointer];
      l1_tx_last <= entry_last[read_pointer];
    end
  end

  // With the output and the head entry both empty, the data register already holds the head entry's
  // word, since the last load took it and a write to that entry sets its flag.
  fb_clock_gate u_data_gate (
    .clk(clk),
    .enable(output_load && (entry_valid[read_pointer] || l1_tx_valid)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_tx_data <= '0;
    end else begin
      l1_tx_data <= entry_data[read_pointer];
    end
  end

  // The head moves only on a pop, and the entries and the register reset alike, so the word held
  // must be the head entry's whenever a load finds both empty.
  // A random start can hold the reset low with no edge on it, which clears nothing in simulation.
  // Shift mode opens every clock gate, so the entries load while the register holds. The check stops
  // at a clock edge in shift mode out of reset and starts again at the next reset.
  int resets_seen;
  int resets_before_shift;      // resets seen at the last edge in shift mode

  initial resets_seen = 0;
  initial resets_before_shift = 0;

  always @(negedge rst_n) begin
    resets_seen <= resets_seen + 1;
  end

  always @(posedge clk) begin
    if (scan_en && rst_n) begin
      resets_before_shift <= resets_seen;
    end
    if (resets_seen != resets_before_shift && !scan_en && rst_n && output_load && !entry_valid[read_pointer]
        && !l1_tx_valid) begin
      data_holds_head: assert (l1_tx_data == entry_data[read_pointer]);
    end
  end

endmodule
