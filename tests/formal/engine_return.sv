// Factor and correlation returns of the solve engine, with its lanes, operand file and pivot unit cut out
module engine_return (
  input logic             clk,
  input logic             reset_n,
  input logic             factor_allowed,
  input logic [7:0]       factored_sets,
  input logic             solve_allowed,
  input logic [7:0]       solved_sets,
  input logic [1:0][63:0] factor_read_data,
  input logic [1:0]       corr_read_valid,
  input logic [1:0][63:0] corr_read_data,
  input logic             vector_read_valid,
  input logic [47:0]      vector_read_data
);

  solve_engine u_engine (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_enable       (1'b0),
    .factor_allowed    (factor_allowed),
    .factored_sets     (factored_sets),
    .factor_done       (),
    .solve_allowed     (solve_allowed),
    .solved_sets       (solved_sets),
    .solve_done        (),
    .pivot_floor       (),
    .factor_saturated  (),
    .solve_saturated   (),
    .factor_enable     (),
    .factor_write      (),
    .factor_address    (),
    .factor_write_data (),
    .factor_read_data  (factor_read_data),
    .corr_request      (),
    .corr_address      (),
    .corr_read_valid   (corr_read_valid),
    .corr_read_data    (corr_read_data),
    .vector_request    (),
    .vector_write      (),
    .vector_address    (),
    .vector_write_data (),
    .vector_read_valid (vector_read_valid),
    .vector_read_data  (vector_read_data)
  );

  // Starts in reset, later resets free
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!reset_n);

  // A valid return names a factor or correlation memory, and its word reaches a lane only then.
  // The other uses of returned_word sit inside the engine's own test of returned.valid.
  always_comb begin
    if (started && reset_n) begin
      if (u_engine.returned.valid)
        assert (u_engine.returned.memory inside {3'd1, 3'd2, 3'd3, 3'd4});
      if (u_engine.lane_word_enable != '0 && !u_engine.y_word_write)
        assert (u_engine.returned.valid);
      if (u_engine.return_entry_enable != '0)
        assert (u_engine.returned.valid);
    end
  end

endmodule
