// Asynchronous assertion, synchronous release; scan_mode passes the raw reset through

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // A 0 shifted through the stages would reset the domain, so test mode takes the raw reset.
  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
