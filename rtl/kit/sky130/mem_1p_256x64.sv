// 256 x 64 single-port memory on two macros side by side, read data registered at the next rising edge

module mem_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic        read_issued;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data[31:0]),
    .dout0(low_read_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'h00),
    .dout1()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data[63:32]),
    .dout0(high_read_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'h00),
    .dout1()
  );

  // The macros drive their outputs after the falling edge and let them go at the next rising
  // edge, so the word is taken only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data[31:0] <= low_read_data;
      read_data[63:32] <= high_read_data;
    end
  end

endmodule
