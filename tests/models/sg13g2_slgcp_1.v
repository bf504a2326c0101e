// Clock gate with test enable: a latch open while CLK is low, then an AND.
// Yosys's read_liberty leaves this cell out, so the netlist simulations take this model.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
