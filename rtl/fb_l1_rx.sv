// L1 return buffer: eight coded cells from the L1 encoder, popped in order by the mapper.
module fb_l1_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        l1_rx_valid,
  output logic        l1_rx_ready,
  input  logic [31:0] l1_rx_cell,
  input  logic        l1_rx_last,
  input  logic        pop,
  output logic        holds_cell,
  output logic        holds_two,
  output logic        full,
  output logic [31:0] read_cell,
  output logic        read_last
);

  localparam int SLOTS = 8;

  logic        input_clk;
  logic        offered;
  logic        ready_seen;
  logic [31:0] input_cell;
  logic        input_last;
  logic        accepted;
  logic [32:0] storage [SLOTS];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        pop_done;
  logic        capture_clk;
  logic [3:0]  claimable;         // stored and not yet popped
  logic [4:0]  committed;

  // INPUT FLOPS
  // Every encoder input goes straight into a flop because the port budget
  // leaves no time for logic, so the transfer is formed one cycle later.
  fb_clock_gate u_input_gate (
    .clk(clk),
    .enable(l1_rx_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_cell <= '0;
      input_last <= 1'b0;
    end else begin
      input_cell <= l1_rx_cell;
      input_last <= l1_rx_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      offered <= l1_rx_valid;
      ready_seen <= l1_rx_ready;
    end
  end

  assign accepted = offered && ready_seen;

  // SLOTS
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [32:0] slot_entry;

    fb_clock_gate u_gate (
      .clk(clk),
      .enable(accepted && write_slot == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_entry <= '0;
      end else begin
        slot_entry <= {input_last, input_cell};
      end
    end

    assign storage[k] = slot_entry;
  end

  // POINTERS AND COUNT
  logic pointer_clk;

  fb_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(accepted || pop_done || pop),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
    end else begin
      pop_done <= pop;
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      claimable <= '0;
    end else begin
      if (accepted) begin
        write_slot <= write_slot + 3'd1;
      end
      if (pop_done) begin
        read_slot <= read_slot + 3'd1;
      end
      if (accepted && !pop) begin
        claimable <= claimable + 4'd1;
      end else if (!accepted && pop) begin
        claimable <= claimable - 4'd1;
      end
    end
  end

  assign holds_cell = claimable != 4'd0 || accepted;
  assign holds_two = claimable >= 4'd2 || (claimable == 4'd1 && accepted);
  assign full = claimable == 4'd8 || (claimable == 4'd7 && accepted);

  // READY
  // A transfer is assumed in every cycle where ready was high, because the
  // encoder's valid is only seen a cycle later.
  assign committed = {1'b0, claimable} + {4'd0, accepted} + {4'd0, l1_rx_ready} - {4'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_rx_ready <= 1'b0;
    end else begin
      l1_rx_ready <= committed <= 5'd7;
    end
  end

`ifdef FB_BW10
  // READ CAPTURE
  // The lanes' banked memories take a cycle more to read, so an L1 cell passes a second register to
  // reach the cell multiplexer with them.
  logic [31:0] early_cell;
  logic        early_last;
  logic        pop_done_twice;
  logic        late_clk;

  fb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pop_done),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_cell <= '0;
      early_last <= 1'b0;
    end else begin
      {early_last, early_cell} <= storage[read_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_done_twice <= 1'b0;
    end else begin
      pop_done_twice <= pop_done;
    end
  end

  fb_clock_gate u_late_gate (
    .clk(clk),
    .enable(pop_done_twice),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= '0;
      read_last <= 1'b0;
    end else begin
      read_cell <= early_cell;
      read_last <= early_last;
    end
  end
`else
  // READ CAPTURE
  fb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pop_done),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= '0;
      read_last <= 1'b0;
    end else begin
      {read_last, read_cell} <= storage[read_slot];
    end
  end

`endif

endmodule
