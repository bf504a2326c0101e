// Prints the cycles of each factorization, solve and estimate, for the schedule figures
module engine_schedule_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       idle,
  input logic       solving,
  input logic [1:0] factor_part,
  input logic [3:0] step_index,
  input logic       factor_done,
  input logic       solve_done
);

  int cycle = 0;
  int start = 0;
  int part_cycles[3];
  int step_cycles[15];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n || idle) begin
      start <= cycle + 1;
      part_cycles <= '{default: 0};
      step_cycles <= '{default: 0};
    end else if (solving) begin
      step_cycles[step_index] <= step_cycles[step_index] + 1;
    end else begin
      part_cycles[factor_part] <= part_cycles[factor_part] + 1;
    end

    if (reset_n && factor_done)
      $display("SCHEDULE factor start %0d cycles %0d parts %0d %0d %0d", start, cycle - start + 1,
               part_cycles[0], part_cycles[1], part_cycles[2] + 1);
    if (reset_n && solve_done) begin
      $write("SCHEDULE solve start %0d cycles %0d steps", start, cycle - start + 1);
      for (int step = 0; step < 15; step++)
        $write(" %0d", step_cycles[step] + (step == step_index ? 1 : 0));
      $write("\n");
    end
  end

endmodule

module estimate_schedule_probe (
  input logic clk,
  input logic reset_n,
  input logic idle,
  input logic estimate_done
);

  int cycle = 0;
  int start = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n || idle)
      start <= cycle + 1;
    if (reset_n && estimate_done)
      $display("SCHEDULE estimate start %0d cycles %0d", start, cycle - start + 1);
  end

endmodule

// Parts of a factorization: 0 for Y (the F1 states), 1 for S (F2), 2 for the Cholesky panels (F3)
bind solve_engine engine_schedule_probe u_engine_schedule_probe (
  .clk(clk),
  .reset_n(reset_n),
  .idle(state == IDLE),
  .solving(solving),
  .factor_part(state >= F3_PANEL ? 2'd2 : state >= F2_WAVE ? 2'd1 : 2'd0),
  .step_index(step_index),
  .factor_done(factor_done),
  .solve_done(solve_done)
);

bind corr_estimator estimate_schedule_probe u_estimate_schedule_probe (
  .clk(clk),
  .reset_n(reset_n),
  .idle(state == IDLE),
  .estimate_done(estimate_done)
);
