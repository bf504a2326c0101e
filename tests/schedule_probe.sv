// Prints the cycles of each factorization, solve and estimate, for the schedule figures.
// Solve steps overlap, so a step is timed by its end: the cycle its last result is taken,
// plus the two cycles to its write, or for a load its last write from the operand queue.
module engine_schedule_probe #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             reset_n,
  input logic             idle,
  input logic             solving,
  input logic [1:0]       factor_part,
  input logic [3:0]       step_index,
  input logic [LANES-1:0] job_taken,
  input logic [LANES-1:0] result_taken,
  input logic             load_start,
  input logic             load_write,
  input logic             factor_done,
  input logic             solve_done
);

  int cycle = 0;
  int start = 0;
  int part_cycles[3];
  int step_end[15];
  int lane_step[LANES];
  int load_step;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n || idle) begin
      start <= cycle + 1;
      part_cycles <= '{default: 0};
      step_end <= '{default: 0};
    end else if (!solving) begin
      part_cycles[factor_part] <= part_cycles[factor_part] + 1;
    end

    // The step index has moved past a step once that step is launched
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_taken[lane])
        lane_step[lane] = step_index - 1;
      if (solving && result_taken[lane])
        step_end[lane_step[lane]] <= cycle - start + 3;
    end
    if (load_start)
      load_step = step_index;
    if (solving && load_write)
      step_end[load_step] <= cycle - start + 1;

    if (reset_n && factor_done)
      $display("SCHEDULE factor start %0d cycles %0d parts %0d %0d %0d", start, cycle - start + 1,
               part_cycles[0], part_cycles[1], part_cycles[2] + 1);
    if (reset_n && solve_done) begin
      $write("SCHEDULE solve start %0d cycles %0d ends", start, cycle - start + 1);
      for (int step = 0; step < 14; step++)
        $write(" %0d", step_end[step]);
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
bind solve_engine engine_schedule_probe #(.LANES(LANES)) u_engine_schedule_probe (
  .clk(clk),
  .reset_n(reset_n),
  .idle(state == IDLE),
  .solving(solving),
  .factor_part(state >= F3_PANEL ? 2'd2 : state >= F2_WAVE ? 2'd1 : 2'd0),
  .step_index(step_index),
  .job_taken(lane_job_valid & lane_job_ready),
  .result_taken(lane_result_valid & lane_result_ready),
  .load_start(state == S_STEP && step_ready && program_kind == STEP_LOAD),
  .load_write(queue_pop),
  .factor_done(factor_done),
  .solve_done(solve_done)
);

bind corr_estimator estimate_schedule_probe u_estimate_schedule_probe (
  .clk(clk),
  .reset_n(reset_n),
  .idle(state == IDLE),
  .estimate_done(estimate_done)
);
