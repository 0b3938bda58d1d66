`timescale 1ns/1ps

// Release 1.5's RTL, its modules renamed r15_, beside the bench's dut on the same input wires.
module fb_release_lockstep (
  input logic         clk,
  input logic         axi_aclk,
  input logic         rst_n,
  input logic         axi_aresetn,
  input logic         scan_en,
  input logic         test_mode,
  input logic [15:0]  scan_in,
  input logic [7:0]   lane_valid,
  input logic [255:0] lane_cell,
  input logic         cell_ready,
  input logic         l1_tx_ready,
  input logic         l1_rx_valid,
  input logic [31:0]  l1_rx_cell,
  input logic         l1_rx_last,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_awvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_wvalid,
  input logic         s_axi_bready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_arvalid,
  input logic         s_axi_rready,

  // OUTPUTS OF THE DUT
  input logic [15:0]  scan_out,
  input logic [7:0]   lane_ready,
  input logic         cell_valid,
  input logic [31:0]  cell_data,
  input logic         cell_first,
  input logic         cell_last,
  input logic         cell_frame,
  input logic [1:0]   cell_kind,
  input logic         l1_tx_valid,
  input logic [31:0]  l1_tx_data,
  input logic         l1_tx_last,
  input logic         l1_rx_ready,
  input logic         s_axi_awready,
  input logic         s_axi_wready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_bvalid,
  input logic         s_axi_arready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rvalid
);

  // OUTPUTS OF RELEASE 1.5
  logic [15:0] release_scan_out;
  logic [7:0]  release_lane_ready;
  logic        release_cell_valid;
  logic [31:0] release_cell_data;
  logic        release_cell_first;
  logic        release_cell_last;
  logic        release_cell_frame;
  logic [1:0]  release_cell_kind;
  logic        release_l1_tx_valid;
  logic [31:0] release_l1_tx_data;
  logic        release_l1_tx_last;
  logic        release_l1_rx_ready;
  logic        release_s_axi_awready;
  logic        release_s_axi_wready;
  logic [1:0]  release_s_axi_bresp;
  logic        release_s_axi_bvalid;
  logic        release_s_axi_arready;
  logic [31:0] release_s_axi_rdata;
  logic [1:0]  release_s_axi_rresp;
  logic        release_s_axi_rvalid;

  r15_frame_builder u_release (
    .clk            (clk),
    .axi_aclk       (axi_aclk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out),
    .lane_valid     (lane_valid),
    .lane_ready     (release_lane_ready),
    .lane_cell      (lane_cell),
    .cell_valid     (release_cell_valid),
    .cell_ready     (cell_ready),
    .cell_data      (release_cell_data),
    .cell_first     (release_cell_first),
    .cell_last      (release_cell_last),
    .cell_frame     (release_cell_frame),
    .cell_kind      (release_cell_kind),
    .l1_tx_valid    (release_l1_tx_valid),
    .l1_tx_ready    (l1_tx_ready),
    .l1_tx_data     (release_l1_tx_data),
    .l1_tx_last     (release_l1_tx_last),
    .l1_rx_valid    (l1_rx_valid),
    .l1_rx_ready    (release_l1_rx_ready),
    .l1_rx_cell     (l1_rx_cell),
    .l1_rx_last     (l1_rx_last),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (release_s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (release_s_axi_wready),
    .s_axi_bresp    (release_s_axi_bresp),
    .s_axi_bvalid   (release_s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (release_s_axi_arready),
    .s_axi_rdata    (release_s_axi_rdata),
    .s_axi_rresp    (release_s_axi_rresp),
    .s_axi_rvalid   (release_s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // RUN STATE
  real    period_ns;
  longint cycle = 0;                           // clk rising edges, as the bench counts them
  longint compared = 0;
  longint cells = 0;
  longint first_cycle = -1;
  int     differences = 0;
  int     axi_resets_alone = 0;                // AXI resets asserted with rst_n high
  int     core_resets_alone = 0;               // core resets asserted with axi_aresetn high

  initial begin
    period_ns = 9.943;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  task automatic compare_port(input string name, input logic [31:0] current, input logic [31:0] previous);
    if (current !== previous) begin
      $display("RELEASE MISS cycle %0d, port %s: current RTL %0h, release 1.5 %0h", cycle, name, current, previous);
      differences++;
    end
  endtask

  always @(negedge axi_aresetn) begin
    if (first_cycle >= 0 && rst_n) axi_resets_alone++;
  end

  always @(negedge rst_n) begin
    if (first_cycle >= 0 && axi_aresetn) core_resets_alone++;
  end

  // COMPARISON
  // Ports are sampled three quarters into each clk cycle. The bench moves its inputs on the rising
  // edge, a quarter period after it and on the falling edge, so every output has settled by then.
  always @(posedge clk) begin
    cycle++;
    #(period_ns * 0.75);
    if (first_cycle < 0 && !rst_n) first_cycle = cycle;
    if (first_cycle >= 0) begin
      compare_port("scan_out", 32'(scan_out), 32'(release_scan_out));
      compare_port("lane_ready", 32'(lane_ready), 32'(release_lane_ready));
      compare_port("cell_valid", 32'(cell_valid), 32'(release_cell_valid));
      compare_port("cell_data", cell_data, release_cell_data);
      compare_port("cell_first", 32'(cell_first), 32'(release_cell_first));
      compare_port("cell_last", 32'(cell_last), 32'(release_cell_last));
      compare_port("cell_frame", 32'(cell_frame), 32'(release_cell_frame));
      compare_port("cell_kind", 32'(cell_kind), 32'(release_cell_kind));
      compare_port("l1_tx_valid", 32'(l1_tx_valid), 32'(release_l1_tx_valid));
      compare_port("l1_tx_data", l1_tx_data, release_l1_tx_data);
      compare_port("l1_tx_last", 32'(l1_tx_last), 32'(release_l1_tx_last));
      compare_port("l1_rx_ready", 32'(l1_rx_ready), 32'(release_l1_rx_ready));
      compare_port("s_axi_awready", 32'(s_axi_awready), 32'(release_s_axi_awready));
      compare_port("s_axi_wready", 32'(s_axi_wready), 32'(release_s_axi_wready));
      compare_port("s_axi_bresp", 32'(s_axi_bresp), 32'(release_s_axi_bresp));
      compare_port("s_axi_bvalid", 32'(s_axi_bvalid), 32'(release_s_axi_bvalid));
      compare_port("s_axi_arready", 32'(s_axi_arready), 32'(release_s_axi_arready));
      compare_port("s_axi_rdata", s_axi_rdata, release_s_axi_rdata);
      compare_port("s_axi_rresp", 32'(s_axi_rresp), 32'(release_s_axi_rresp));
      compare_port("s_axi_rvalid", 32'(s_axi_rvalid), 32'(release_s_axi_rvalid));
      compared++;
      if (cell_valid && cell_ready) cells++;

      // The first cycle that differs ends the run, so its lines are the last ones of the log.
      if (differences > 0) $finish;
    end
  end

  final begin
    $display("RELEASE LOCKSTEP: %0d cycles compared from cycle %0d, %0d cells taken, %0d port differences", compared,
             first_cycle, cells, differences);
    $display("RELEASE AXI RESETS: %0d alone before the end of the comparison", axi_resets_alone);
    $display("RELEASE CORE RESETS: %0d alone before the end of the comparison", core_resets_alone);
  end

endmodule

bind fb_tb fb_release_lockstep u_release_lockstep (.*);
