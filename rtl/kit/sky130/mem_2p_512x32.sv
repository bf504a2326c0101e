// 512 x 32 two-port memory: port 0 writes, port 1 reads, read data registered at the next rising edge

module mem_2p_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_issued;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_address),
    .din0(write_data),
    .dout0(),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_address),
    .dout1(macro_read_data)
  );

  // The macro drives its output after the falling edge and lets it go at the next rising
  // edge, so the word is taken only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_read_data;
    end
  end

endmodule
