// Counts the sets that each unit has finished and derives from the counts which unit may
// start its next set. Every unit works on the set numbered by its own count; the
// permissions keep the memory slots of a set alive until its last reader is done. The
// status counters and sticky error flags for the ring registers are kept here as well.

module window_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        tracking_done,
  input  logic        estimate_done,
  input  logic        factor_done,
  input  logic        despread_done,
  input  logic        solve_done,
  input  logic        output_done,

  output logic [7:0]  tracking_sets,
  output logic [7:0]  estimated_sets,
  output logic [7:0]  factored_sets,
  output logic [7:0]  despread_sets,
  output logic [7:0]  solved_sets,
  output logic [7:0]  output_sets,

  output logic        track_allowed,
  output logic        estimate_allowed,
  output logic        despread_allowed,
  output logic        factor_allowed,
  output logic        solve_allowed,
  output logic        output_allowed,

  input  logic        pivot_floor,
  input  logic        factor_saturated,
  input  logic        solve_saturated,
  input  logic        noise_saturated,
  input  logic        track_order_error,
  input  logic        slip_event,

  output logic [15:0] sets_out,
  output logic [4:0]  flags,
  output logic [15:0] slip_count
);

  // Set counts wrap at 256, so a >= b is taken as the sign of the 8-bit difference.
  function automatic logic at_least(input logic [7:0] left, input logic [7:0] right);
    logic signed [7:0] difference;
    difference = left - right;
    return difference >= 0;
  endfunction

  function automatic logic ahead(input logic [7:0] left, input logic [7:0] right);
    logic signed [7:0] difference;
    difference = left - right;
    return difference > 0;
  endfunction

  // Set counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tracking_sets <= 8'd0;
      estimated_sets <= 8'd0;
      factored_sets <= 8'd0;
      despread_sets <= 8'd0;
      solved_sets <= 8'd0;
      output_sets <= 8'd0;
    end else begin
      tracking_sets <= tracking_sets + {7'd0, tracking_done};
      estimated_sets <= estimated_sets + {7'd0, estimate_done};
      factored_sets <= factored_sets + {7'd0, factor_done};
      despread_sets <= despread_sets + {7'd0, despread_done};
      solved_sets <= solved_sets + {7'd0, solve_done};
      output_sets <= output_sets + {7'd0, output_done};
    end
  end

  // Permissions
  assign track_allowed = at_least(despread_sets + 8'd3, tracking_sets)
                       & at_least(estimated_sets + 8'd2, tracking_sets);
  assign estimate_allowed = ahead(tracking_sets, estimated_sets)
                          & at_least(solved_sets + 8'd1, estimated_sets);
  assign despread_allowed = ahead(tracking_sets, despread_sets)
                          & at_least(solved_sets + 8'd1, despread_sets);
  assign factor_allowed = ahead(estimated_sets, factored_sets)
                        & at_least(solved_sets, factored_sets);
  assign solve_allowed = ahead(factored_sets, solved_sets)
                       & ahead(despread_sets, solved_sets)
                       & at_least(output_sets + 8'd5, solved_sets);
  assign output_allowed = at_least(solved_sets, output_sets + 8'd3);

  // Status
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sets_out <= 16'd0;
      flags <= 5'd0;
      slip_count <= 16'd0;
    end else begin
      sets_out <= sets_out + {15'd0, output_done};
      flags <= flags | {track_order_error, noise_saturated, solve_saturated, factor_saturated, pivot_floor};
      slip_count <= slip_count + {15'd0, slip_event};
    end
  end

endmodule
