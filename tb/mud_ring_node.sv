`timescale 1ns / 1ps

// Behavioural ring node for the testbench, holding one frame like the block's own slave
module mud_ring_node (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [6:0]  node,
  input  int          accept_percent,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  logic [15:0] registers [0:255];
  logic        full;
  logic [31:0] held;
  logic        accept;

  // Register file and held frame
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      full = 1'b0;
      held = '0;
      accept = 1'b0;
      for (int address = 0; address < 256; address++)
        registers[address] = {8'(address) ^ 8'hC3, 8'(address)};
    end else begin
      if (out_valid && out_ready)
        full = 1'b0;

      if (in_valid && in_ready) begin
        full = 1'b1;
        held = in_data;
        if (in_data[31:25] == node) begin
          if (in_data[24])
            registers[in_data[23:16]] = in_data[15:0];
          else
            held[15:0] = registers[in_data[23:16]];
        end
      end

      accept = accept_percent >= 100 || $urandom_range(99, 0) < accept_percent;
    end
  end

  // Outputs change on the falling edge, as the bench's own do.
  always @(negedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      in_ready <= !full && accept;
      out_valid <= full;
      out_data <= held;
    end
  end

endmodule
