// Prints each soft output transfer of the top-level testbench, so that two runs can be compared line by line
module soft_trace (
  input logic        clk,
  input int          cycle,
  input logic        soft_valid,
  input logic        soft_ready,
  input logic [3:0]  soft_user,
  input logic [15:0] soft_i,
  input logic [15:0] soft_q,
  input logic        soft_erasure,
  input logic [1:0]  soft_slip
);

  int count = 0;

  always @(posedge clk) begin
    if (soft_valid && soft_ready) begin
      $display("SOFT %0d cycle %0d user %0d i %04h q %04h erasure %b slip %0d",
               count, cycle, soft_user, soft_i, soft_q, soft_erasure, soft_slip);
      count <= count + 1;
    end
  end

endmodule

bind mud_top_tb soft_trace u_soft_trace (.*);
