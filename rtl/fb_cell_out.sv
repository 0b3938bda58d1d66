// Output stage: eleven-way cell mux, output FIFO and cell stream handshake.
module fb_cell_out #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [32*NUM_LANES-1:0]   lane_cells,
  input  logic [31:0]               l1_cell,
  input  logic [31:0]               aux_cell,
  input  logic [31:0]               dummy_cell,
  input  logic [NUM_LANES+2:0]      mux_select,
  input  logic                      mux_first,
  input  logic                      mux_last,
  input  logic                      mux_frame,
  output logic                      cell_valid,
  input  logic                      cell_ready,
  output logic [31:0]               cell_data,
  output logic                      cell_first,
  output logic                      cell_last,
  output logic                      cell_frame,
  output logic [1:0]                cell_kind,
  output logic                      cell_taken
);

  localparam int SELECT_L1 = NUM_LANES;
  localparam int SELECT_AUX = NUM_LANES + 1;
  localparam int SELECT_DUMMY = NUM_LANES + 2;
`ifdef FB_BW10
  localparam int SLOTS = 5;   // one more cell in flight behind the banked lane memories
`else
  localparam int SLOTS = 4;
`endif

  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
    logic        frame;
    logic [1:0]  kind;
  } entry_t;

  logic [31:0]  mux_data;
  entry_t       incoming;
  logic         incoming_valid;
  entry_t       storage [SLOTS];
  logic [2:0]   stored;
`ifdef FB_BW10
  logic [2:0]   write_slot;
  logic [2:0]   read_slot;
`else
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
`endif
  logic         head_free;
  logic         bypass;
  logic         from_storage;
  logic         store;
  logic         head_load;
  logic         head_clk;
  logic         count_clk;
  entry_t       head_next;

  // CELL MUX
  always_comb begin
    mux_data = '0;
    for (int n = 0; n < NUM_LANES; n++) begin
      mux_data = mux_data | ({32{mux_select[n]}} & lane_cells[32*n +: 32]);
    end
    mux_data = mux_data | ({32{mux_select[SELECT_L1]}} & l1_cell);
    mux_data = mux_data | ({32{mux_select[SELECT_AUX]}} & aux_cell);
    mux_data = mux_data | ({32{mux_select[SELECT_DUMMY]}} & dummy_cell);
  end

  assign incoming.data = mux_data;
  assign incoming.first = mux_first;
  assign incoming.last = mux_last;
  assign incoming.frame = mux_frame;
  assign incoming.kind[1] = mux_select[SELECT_AUX] || mux_select[SELECT_DUMMY];
  assign incoming.kind[0] = mux_select[SELECT_L1] || mux_select[SELECT_DUMMY];
  assign incoming_valid = |mux_select;

  // FIFO CONTROL
  // A cell goes straight to the head when nothing waits in the slots, which
  // keeps the decision-to-port latency at four cycles (five with the banked
  // lane memories).
  assign cell_taken = cell_valid && cell_ready;
  assign head_free = !cell_valid || cell_ready;
  assign from_storage = stored != 3'd0 && head_free;
  assign bypass = incoming_valid && stored == 3'd0 && head_free;
  assign store = incoming_valid && !bypass;
  assign head_load = from_storage || bypass;
  assign head_next = stored != 3'd0 ? storage[read_slot] : incoming;

  fb_clock_gate u_count_gate (
    .clk(clk),
    .enable(store || from_storage),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= head_load || (cell_valid && !cell_ready);
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (store && !from_storage) begin
        stored <= stored + 3'd1;
      end else if (!store && from_storage) begin
        stored <= stored - 3'd1;
      end
`ifdef FB_BW10
      if (store) begin
        write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
      end
      if (from_storage) begin
        read_slot <= read_slot == 3'(SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
      end
`else
      if (store) begin
        write_slot <= write_slot + 2'd1;
      end
      if (from_storage) begin
        read_slot <= read_slot + 2'd1;
      end
`endif
    end
  end

  // SLOTS
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic   slot_clk;
    entry_t slot_entry;

    fb_clock_gate u_gate (
      .clk(clk),
`ifdef FB_BW10
      .enable(store && write_slot == 3'(k)),
`else
      .enable(store && write_slot == 2'(k)),
`endif
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_entry <= '0;
      end else begin
        slot_entry <= incoming;
      end
    end

    assign storage[k] = slot_entry;
  end

  // HEAD REGISTER
  fb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_data <= '0;
      cell_first <= 1'b0;
      cell_last <= 1'b0;
      cell_frame <= 1'b0;
      cell_kind <= '0;
    end else begin
      cell_data <= head_next.data;
      cell_first <= head_next.first;
      cell_last <= head_next.last;
      cell_frame <= head_next.frame;
      cell_kind <= head_next.kind;
    end
  end

endmodule
