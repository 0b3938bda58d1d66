`timescale 1ns/1ps

module fb_port_trace #(
  parameter string PLUSARG = "trace"           // names the file
) (
  input logic        clk,
  input logic        rst_n,
  input logic        cell_valid,
  input logic        cell_ready,
  input logic [31:0] cell_data,
  input logic        cell_first,
  input logic        cell_last,
  input logic        cell_frame,
  input logic [1:0]  cell_kind,
  input logic [7:0]  lane_ready,
  input logic        l1_tx_valid,
  input logic [31:0] l1_tx_data,
  input logic        l1_tx_last,
  input logic        l1_rx_ready,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [1:0]  s_axi_rresp,
  input logic [31:0] s_axi_rdata
);

  int     file;
  string  path;
  longint cycle = 0;
  bit     started = 1'b0;                      // from the first assertion of rst_n

  initial begin
    if (!$value$plusargs({PLUSARG, "=%s"}, path)) begin
      $display("TRACE ERROR no +%s file given", PLUSARG);
      $finish;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("TRACE ERROR cannot write %s", path);
      $finish;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // One line per clk cycle, sampled half a cycle after the edge. Cell and L1 data fields are printed
  // only while their valid is high, since the two kits' memories leave different words on idle read
  // ports. Every AXI output comes from a flop with a reset, so the AXI fields are printed in every
  // cycle.
  // scan_out is left out. The sky130 netlist ties it low, while in the IHP netlist each bit is the
  // last flop of a scan chain, which follows the function even with scan_en and test_mode low.
  always @(negedge clk) begin
    if (!rst_n) started = 1'b1;
    if (started) begin
      if (cell_valid)
        $fwrite(file, "%0d 1 %b %08x %b%b%b %0d", cycle, cell_ready, cell_data, cell_first, cell_last, cell_frame, cell_kind);
      else
        $fwrite(file, "%0d 0 %b - - -", cycle, cell_ready);
      if (l1_tx_valid)
        $fwrite(file, " %02x 1 %08x %b %b", lane_ready, l1_tx_data, l1_tx_last, l1_rx_ready);
      else
        $fwrite(file, " %02x 0 - - %b", lane_ready, l1_rx_ready);
      $fwrite(file, " %b%b %b %0d %b %b %0d %08x\n", s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
              s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata);
    end
  end

  final $fclose(file);

endmodule
