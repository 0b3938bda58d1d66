// Clock gate stand-in with the kit cell's function, for proofs that depend on which edges a gated register sees.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic enable_latched;         // open while the clock is low

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
