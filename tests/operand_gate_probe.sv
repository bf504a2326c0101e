// Times the solve engine's operand-file gates and checks every operand read against its entry
module operand_gate_probe #(
  parameter int LANES = 8
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  stepping,
  input logic                  after_dense,
  input logic                  in_place,
  input logic                  prior_complete,
  input logic                  complete,
  input logic                  complete_generation,
  input logic [3:0]            step_index,
  input logic [31:0]           entry_valid,
  input logic [31:0]           entry_generation,
  input logic                  write,
  input logic [4:0]            write_index,
  input logic [LANES-1:0]      lane_read,
  input logic [LANES-1:0][4:0] lane_index,
  input logic [LANES-1:0]      lane_generation
);

  int cycle = 0;
  int last_write[32];

  // Open gate
  bit open = 0;
  bit open_dense;
  string open_kind;
  int open_cycle;
  int open_step;
  int alone_first[32];

  // Totals
  int dense_gates = 0;
  int place_gates = 0;
  int closed_early = 0;
  int reads = 0;
  int foreign_reads = 0;

  initial begin
    if (LANES != 8)
      $fatal(1, "operand_gate_probe: the bind below lists 8 lanes, the engine has %0d", LANES);
    last_write = '{default: -1};
  end

  // The engine reads complete only in two windows: step_ready while S_STEP waits to start a
  // triangular solve after a dense step, and the prior_complete latch during a backward solve in
  // place. A bit of the AND stuck at 1 therefore changes the design only if its entry is the one
  // entry not usable in a cycle of a window, so each gate lists the entries that ever were.
  always @(posedge clk) begin
    logic [31:0] usable;
    logic [31:0] missing;
    bit dense_window;
    bit place_window;

    cycle <= cycle + 1;

    if (!reset_n) begin
      open = 0;
      last_write = '{default: -1};
    end else begin
      // Reads
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read[lane]) begin
          reads++;
          if (!entry_valid[lane_index[lane]] || entry_generation[lane_index[lane]] != lane_generation[lane]) begin
            foreign_reads++;
            if (foreign_reads <= 10)
              $display("OPERAND read of entry %0d at generation %0d by lane %0d, entry valid %0d generation %0d (clk cycle %0d)",
                       lane_index[lane], lane_generation[lane], lane, entry_valid[lane_index[lane]],
                       entry_generation[lane_index[lane]], cycle);
          end
        end
      end

      // Gates
      dense_window = stepping && after_dense;
      place_window = !stepping && in_place && !prior_complete;
      if (dense_window || place_window) begin
        if (!open) begin
          open = 1;
          open_dense = dense_window;
          open_kind = dense_window ? "dense" : "in_place";
          open_cycle = cycle;
          open_step = dense_window ? int'(step_index) : int'(step_index) - 1;
          alone_first = '{default: -1};
        end

        usable = entry_valid & ~(entry_generation ^ {32{complete_generation}});
        missing = ~usable;
        if (!complete && $onehot(missing)) begin
          for (int entry = 0; entry < 32; entry++)
            if (missing[entry] && alone_first[entry] < 0)
              alone_first[entry] = cycle;
        end

        if (complete) begin
          if (open_dense)
            dense_gates++;
          else
            place_gates++;
          $write("OPERAND gate step %0d %s waited %0d early", open_step, open_kind, cycle - open_cycle);
          for (int entry = 0; entry < 32; entry++)
            if (alone_first[entry] >= 0)
              $write(" %0d:%0d", entry, cycle - alone_first[entry]);
          $write(" leads");
          for (int entry = 0; entry < 32; entry++)
            $write(" %0d", last_write[entry] < 0 ? -1 : cycle - last_write[entry]);
          $write("\n");
          open = 0;
        end
      end else if (open) begin
        closed_early++;
        $display("OPERAND gate of step %0d closed before it passed (clk cycle %0d)", open_step, cycle);
        open = 0;
      end

      if (write)
        last_write[write_index] = cycle;
    end
  end

  final
    $display("OPERAND summary: %0d dense gates, %0d in-place gates, %0d closed before passing, %0d reads, %0d of another generation",
             dense_gates, place_gates, closed_early, reads, foreign_reads);

endmodule

// A lane takes a word of the operand file with a product that is not a square, with a capture from
// the operand file (state CAPTURE, source SOURCE_OPERAND, both 2), and with its retiring job's scale
`define OPERAND_READ(lane) (g_lane[lane].u_lane.issue && !g_lane[lane].u_lane.square_now \
  || g_lane[lane].u_lane.state == 3'd2 && g_lane[lane].u_lane.capture_ready && g_lane[lane].u_lane.capture_source == 2'd2 \
  || g_lane[lane].u_lane.retire_capture)

bind solve_engine operand_gate_probe #(.LANES(LANES)) u_operand_gate_probe (
  .clk(clk),
  .reset_n(reset_n),
  .stepping(state == S_STEP),
  .after_dense(program_after_dense),
  .in_place(step_in_place),
  .prior_complete(prior_complete),
  .complete(operands_complete),
  .complete_generation(step_generation ^ (step_in_place && !prior_complete)),
  .step_index(step_index),
  .entry_valid(u_operands.entry_valid),
  .entry_generation(u_operands.entry_generation),
  .write(operand_write),
  .write_index(operand_write_index),
  .lane_read({`OPERAND_READ(7), `OPERAND_READ(6), `OPERAND_READ(5), `OPERAND_READ(4),
              `OPERAND_READ(3), `OPERAND_READ(2), `OPERAND_READ(1), `OPERAND_READ(0)}),
  .lane_index(lane_operand_index),
  .lane_generation(lane_operand_generation)
);
