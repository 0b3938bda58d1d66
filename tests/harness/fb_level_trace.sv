`timescale 1ns/1ps

// A transfer is written with the bench's cycle of the rising edge that takes it, and a reset edge with the
// cycle of the last rising edge before it.
module fb_level_trace (
  input longint        cycle,
  input logic          clk,
  input logic          axi_aclk,
  input logic          rst_n,
  input logic          axi_aresetn,
  input logic [7:0]    lane_valid,
  input logic [7:0]    lane_ready,
  input logic [255:0]  lane_cell,
  input logic          cell_valid,
  input logic          cell_ready,
  input logic [31:0]   cell_data,
  input logic          cell_first,
  input logic          cell_last,
  input logic          cell_frame,
  input logic [1:0]    cell_kind,
  input logic          l1_tx_valid,
  input logic          l1_tx_ready,
  input logic [31:0]   l1_tx_data,
  input logic          l1_tx_last,
  input logic          l1_rx_valid,
  input logic          l1_rx_ready,
  input logic [31:0]   l1_rx_cell,
  input logic          l1_rx_last,
  input logic [11:0]   s_axi_awaddr,
  input logic          s_axi_awvalid,
  input logic          s_axi_awready,
  input logic [31:0]   s_axi_wdata,
  input logic [3:0]    s_axi_wstrb,
  input logic          s_axi_wvalid,
  input logic          s_axi_wready,
  input logic [1:0]    s_axi_bresp,
  input logic          s_axi_bvalid,
  input logic          s_axi_bready,
  input logic [11:0]   s_axi_araddr,
  input logic          s_axi_arvalid,
  input logic          s_axi_arready,
  input logic [31:0]   s_axi_rdata,
  input logic [1:0]    s_axi_rresp,
  input logic          s_axi_rvalid,
  input logic          s_axi_rready
);

  int     file = 0;
  string  path;
  logic [7:0] lane_ready_seen = 8'h00;
  logic       rx_ready_seen = 1'b0;
  logic       cell_waiting = 1'b0;             // the cell on the port was offered at an earlier edge

  initial begin
    if (!$value$plusargs("level_trace=%s", path)) begin
      $display("LEVEL TRACE ERROR no +level_trace file given");
      $finish;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("LEVEL TRACE ERROR cannot write %s", path);
      $finish;
    end
  end

  // RESETS
  // The bench changes a reset a quarter period after a clk edge, never on one.
  always @(rst_n) if (file != 0 && !$isunknown(rst_n)) $fwrite(file, "%0d rst_n %b\n", cycle, rst_n);

  always @(axi_aresetn)
    if (file != 0 && !$isunknown(axi_aresetn)) $fwrite(file, "%0d axi_aresetn %b\n", cycle, axi_aresetn);

  // CORE DOMAIN
  always @(posedge clk) begin
    if (file != 0) begin
      // A cell is written once when it is first offered and once when it is taken, so the sink's stalls
      // can be told apart from the block's own timing.
      if (cell_valid === 1'b1 && !cell_waiting)
        $fwrite(file, "%0d cell_offer %08x %b%b%b %0d\n", cycle, cell_data, cell_first, cell_last, cell_frame,
                cell_kind);
      cell_waiting = cell_valid === 1'b1 && cell_ready !== 1'b1;
      if (cell_valid === 1'b1 && cell_ready === 1'b1)
        $fwrite(file, "%0d cell %08x %b%b%b %0d\n", cycle, cell_data, cell_first, cell_last, cell_frame, cell_kind);
      for (int i = 0; i < 8; i++) begin
        if (lane_valid[i] === 1'b1 && lane_ready[i] === 1'b1)
          $fwrite(file, "%0d lane%0d %08x\n", cycle, i, lane_cell[32*i +: 32]);
        if (lane_ready[i] !== lane_ready_seen[i]) $fwrite(file, "%0d lane_ready%0d %b\n", cycle, i, lane_ready[i]);
      end
      lane_ready_seen = lane_ready;
      if (l1_tx_valid === 1'b1 && l1_tx_ready === 1'b1)
        $fwrite(file, "%0d l1_tx %08x %b\n", cycle, l1_tx_data, l1_tx_last);
      if (l1_rx_valid === 1'b1 && l1_rx_ready === 1'b1)
        $fwrite(file, "%0d l1_rx %08x %b\n", cycle, l1_rx_cell, l1_rx_last);
      if (l1_rx_ready !== rx_ready_seen) $fwrite(file, "%0d l1_rx_ready %b\n", cycle, l1_rx_ready);
      rx_ready_seen = l1_rx_ready;
    end
  end

  // AXI DOMAIN
  always @(posedge axi_aclk) begin
    if (file != 0) begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) $fwrite(file, "%0d axi_aw %03x\n", cycle, s_axi_awaddr);
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        $fwrite(file, "%0d axi_w %08x %x\n", cycle, s_axi_wdata, s_axi_wstrb);
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) $fwrite(file, "%0d axi_b %0d\n", cycle, s_axi_bresp);
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) $fwrite(file, "%0d axi_ar %03x\n", cycle, s_axi_araddr);
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
        $fwrite(file, "%0d axi_r %08x %0d\n", cycle, s_axi_rdata, s_axi_rresp);
    end
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "%0d end\n", cycle);
      $fclose(file);
    end
  end

endmodule
