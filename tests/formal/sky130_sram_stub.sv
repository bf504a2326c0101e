// Port 0 of the sky130 SRAM macro as its output is seen at rising edges
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic        read_cycle;
  logic [31:0] read_word;
  logic [31:0] released;

  // A read returns the data bus of its own cycle. The arbiter passes a requester's free write
  // data on reads too, so every read returns an arbitrary word, and two copies of the wrapper
  // fed the same inputs get the same one without sharing any memory contents.
  always_ff @(posedge clk0) begin
    read_cycle <= ~csb0 & web0;
    read_word <= din0;
  end

  // The kit's model drives x after every rising edge and a word only after a read's falling
  // edge, so the output is left free outside the cycle after a read.
  assign dout0 = read_cycle ? read_word : released;

endmodule
