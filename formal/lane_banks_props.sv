// Read-control properties of the banked lane memory, bound into the IHP wrapper for the proof.
module fb_lane_banks_props (
  input logic       clk,
  input logic       rst_n,
  input logic       read_enable,
  input logic [9:0] read_address,
  input logic       read_capture,
  input logic       capture_bank
);

  logic       started = 1'b0;           // the first cycle is in reset
  logic       read_done = 1'b0;
  logic       read_done_twice = 1'b0;
  logic       read_parity = 1'b0;
  logic       read_parity_twice = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    read_done <= rst_n && read_enable;
    read_done_twice <= rst_n && read_done;
    read_parity <= read_address[0];
    read_parity_twice <= read_parity;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    if (started && rst_n) begin
      bank_read_alternates: assert (!(read_enable && read_done && read_address[0] == read_parity));
      capture_two_after_read: assert (!read_capture || read_done_twice);
      capture_from_read_bank: assert (!read_capture || capture_bank == read_parity_twice);
    end
  end

endmodule

bind fb_sram_1024x32 fb_lane_banks_props u_props (.*);
