`timescale 1ns/1ps

module fb_reset_tb;

  parameter real PERIOD_NS = 9.943;
  localparam int CORE_RESET_CYCLES = 16;       // minimum rst_n low time, clk cycles
  localparam int AXI_RESET_CYCLES = 8;         // minimum axi_aresetn low time, axi_aclk cycles
  localparam int CYCLES_BEFORE = 8;
  localparam int CYCLES_AFTER = 64;
  localparam int CONTROLS = 16;

  // PORTS
  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_aresetn = 1'b1;
  logic [15:0]  scan_out;
  logic [7:0]   lane_ready;
  logic         cell_valid;
  logic [31:0]  cell_data;
  logic         cell_first;
  logic         cell_last;
  logic         cell_frame;
  logic [1:0]   cell_kind;
  logic         l1_tx_valid;
  logic [31:0]  l1_tx_data;
  logic         l1_tx_last;
  logic         l1_rx_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  // Every input is held at a defined value from time 0, sinks ready and sources idle.
  frame_builder dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .lane_valid(8'h00),
    .lane_ready(lane_ready),
    .lane_cell(256'd0),
    .cell_valid(cell_valid),
    .cell_ready(1'b1),
    .cell_data(cell_data),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .cell_frame(cell_frame),
    .cell_kind(cell_kind),
    .l1_tx_valid(l1_tx_valid),
    .l1_tx_ready(1'b1),
    .l1_tx_data(l1_tx_data),
    .l1_tx_last(l1_tx_last),
    .l1_rx_valid(1'b0),
    .l1_rx_ready(l1_rx_ready),
    .l1_rx_cell(32'd0),
    .l1_rx_last(1'b0),
    .s_axi_awaddr(12'h000),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1)
  );

  // CLOCKS
  // axi_aclk toggles on every clk rising edge, so its rising edges fall on every other one.
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_aclk = !axi_aclk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // CONTROL OUTPUTS
  string  names [CONTROLS];
  logic   unknown [CONTROLS];
  int     first_miss [CONTROLS];
  int     samples;
  int     cycle = 0;
  bit     watching = 1'b0;
  string  phase = "before";

  initial begin
    names = '{"lane_ready", "cell_valid", "cell_first", "cell_last", "cell_frame", "cell_kind",
              "l1_tx_valid", "l1_tx_last", "l1_rx_ready", "s_axi_awready", "s_axi_wready",
              "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"};
    for (int k = 0; k < CONTROLS; k++) first_miss[k] = -1;
  end

  always @(posedge clk) cycle = cycle + 1;

  // Outputs are sampled half a cycle after each rising edge, when they have settled.
  always @(negedge clk) begin
    unknown[0] = $isunknown(lane_ready);
    unknown[1] = $isunknown(cell_valid);
    unknown[2] = $isunknown(cell_first);
    unknown[3] = $isunknown(cell_last);
    unknown[4] = $isunknown(cell_frame);
    unknown[5] = $isunknown(cell_kind);
    unknown[6] = $isunknown(l1_tx_valid);
    unknown[7] = $isunknown(l1_tx_last);
    unknown[8] = $isunknown(l1_rx_ready);
    unknown[9] = $isunknown(s_axi_awready);
    unknown[10] = $isunknown(s_axi_wready);
    unknown[11] = $isunknown(s_axi_arready);
    unknown[12] = $isunknown(s_axi_bvalid);
    unknown[13] = $isunknown(s_axi_rvalid);
    unknown[14] = $isunknown(s_axi_bresp);
    unknown[15] = $isunknown(s_axi_rresp);
    if (watching) begin
      samples = samples + 1;
      for (int k = 0; k < CONTROLS; k++) begin
        if (unknown[k] && first_miss[k] < 0) begin
          first_miss[k] = cycle;
          $display("MISS %s is unknown in clk cycle %0d (%s release)", names[k], cycle, phase);
        end
      end
    end
  end

  // SEQUENCE
  // The design starts with every flop and memory word unknown. Both resets are asserted a
  // quarter cycle after an edge on which axi_aclk rises and held for exactly their minimum,
  // so the AXI reset sees eight axi_aclk edges.
  int misses;
  int asserted;
  int unknown_at_start;

  initial begin
    samples = 0;
    repeat (CYCLES_BEFORE) @(posedge clk);
    @(posedge axi_aclk);
    #(PERIOD_NS / 4.0);
    unknown_at_start = 0;
    for (int k = 0; k < CONTROLS; k++) unknown_at_start = unknown_at_start + int'(unknown[k]);
    $display("before the resets %0d of %0d control outputs are unknown", unknown_at_start, CONTROLS);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    asserted = cycle;
    $display("resets asserted at %0.3f ns, clocks running", $realtime);

    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    #(PERIOD_NS / 4.0);
    watching = 1'b1;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    phase = "after";
    $display("resets released at %0.3f ns, after %0d clk cycles (%0d axi_aclk cycles)", $realtime,
             cycle - asserted, (cycle - asserted) / 2);
    if (cycle - asserted != CORE_RESET_CYCLES || (cycle - asserted) / 2 != AXI_RESET_CYCLES) begin
      $display("ERROR resets not held for exactly their minimum length");
      $finish;
    end

    repeat (CYCLES_AFTER) @(posedge clk);
    #(PERIOD_NS * 0.75);

    misses = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (first_miss[k] >= 0) misses = misses + 1;
      $display("  %-14s %s", names[k], first_miss[k] < 0 ? "defined" : "UNKNOWN");
    end
    $display("RESET CHECK %0d outputs, %0d samples from the last reset cycle to %0d cycles after release, %0d unknown",
             CONTROLS, samples, CYCLES_AFTER, misses);
    $finish;
  end

endmodule
