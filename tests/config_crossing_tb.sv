`timescale 1ns / 1ps

// Ring reset swept across a configuration copy of config_crossing
module config_crossing_tb;

  localparam realtime CLK_HALF = 4.34ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_RESET_TIME = 110ns;

  // Waits in clk cycles
  localparam int APPLY_TIMEOUT = 600;
  localparam int SETTLE_CYCLES = 60;
  localparam int STABLE_CYCLES = 400;
  localparam int WINDOW_MARGIN = 8;
  localparam int DETAIL_LIMIT = 12;

  // Sweep
  localparam int RING_PHASES = 8;
  localparam int OFFSETS = 5;

  // The ring clock starts step across one clk period, so the commit meets every clk phase. The
  // starts and the reset offsets keep every ring edge and every edge of ring_rst_n at least 10 ps
  // from the clk edges and from each other (the periods share a 40 ps grid). No two events then
  // share a time step, so the order of the sweep does not depend on the simulator.
  localparam realtime RING_FIRST_START = 7.31ns;
  localparam realtime RING_START_STEP = 1.08ns;
  localparam realtime RESET_OFFSET [OFFSETS] = '{0.02ns, 2.16ns, 4.30ns, 6.52ns, 8.66ns};

  typedef struct packed {
    logic        valid;
    logic        enable;
    logic [15:0] mask;
    logic [15:0] sigma2;
  } configuration_t;

  // The new configuration is the complement of the old one in every field, so any mix of the two
  // matches neither. Neither matches the ring's reset values.
  localparam configuration_t RING_DEFAULT = {1'b1, 1'b0, 16'hffff, 16'h0000};
  localparam configuration_t OLD_CONFIG = {1'b1, 1'b1, 16'h5a3c, 16'h0c35};
  localparam configuration_t NEW_CONFIG = {1'b1, 1'b0, 16'ha5c3, 16'hf3ca};
  localparam configuration_t LATER_CONFIG = {1'b1, 1'b1, 16'h00ff, 16'h0400};

  typedef enum int {
    BRING_UP,
    OLD_APPLY,
    MIXED,
    LATE_CHANGE,
    WENT_BACK,
    OFF_EDGE,
    UNSETTLED,
    UNSTABLE,
    LATER_APPLY,
    NO_RESET_APPLY,
    FAULT_KINDS
  } fault_t;

  localparam int END_OLD = 0;
  localparam int END_NEW = 1;
  localparam int END_OTHER = 2;

  // Clocks, stopped between phases
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  bit      clocks_on = 1'b0;
  realtime ring_start;

  always begin
    wait (clocks_on);
    while (clocks_on) begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  always begin
    wait (clocks_on);
    #(ring_start);
    while (clocks_on) begin
      #(RING_HALF) ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
    end
  end

  // Resets, as the top level builds them
  logic rst_n;
  logic ring_rst_n;
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_alive;

  reset_synchronizer u_reset_sync_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_reset_sync_ring (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (ring_reset_n)
  );

  synchronizer u_sync_ring_alive (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (ring_rst_n),
    .data_out (ring_alive)
  );

  // Ring registers and commit pulse
  logic           write_request = 1'b0;
  logic           commit_request = 1'b0;
  configuration_t write_value;
  logic           control_enable;
  logic [15:0]    noise_loading;
  logic [15:0]    user_mask;
  logic           commit;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      control_enable <= 1'b0;
      noise_loading <= 16'h0000;
      user_mask <= 16'hffff;
      commit <= 1'b0;
    end else begin
      commit <= commit_request;
      if (write_request) begin
        control_enable <= write_value.enable;
        noise_loading <= write_value.sigma2;
        user_mask <= write_value.mask;
      end
    end
  end

  // Design
  logic        commit_pending;
  logic [15:0] status_set_count;
  logic [4:0]  status_flags;
  logic [15:0] status_slip_count;
  logic        config_valid;
  logic        config_enable;
  logic [15:0] config_mask;
  logic [15:0] config_sigma2;

  config_crossing dut (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .commit            (commit),
    .control_enable    (control_enable),
    .noise_loading     (noise_loading),
    .user_mask         (user_mask),
    .commit_pending    (commit_pending),
    .status_set_count  (status_set_count),
    .status_flags      (status_flags),
    .status_slip_count (status_slip_count),
    .clk               (clk),
    .reset_n           (core_reset_n),
    .ring_alive        (ring_alive),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_mask       (config_mask),
    .config_sigma2     (config_sigma2),
    .sets_out          (16'd0),
    .flags             (5'd0),
    .slip_count        (16'd0)
  );

  configuration_t applied;
  assign applied = {config_valid, config_enable, config_mask, config_sigma2};

  // Fault records
  bit [FAULT_KINDS-1:0] phase_faults;
  string                phase_detail;
  int                   fault_phases [FAULT_KINDS];
  int                   failed_phases = 0;

  function automatic string show(input configuration_t value);
    return $sformatf("valid %b enable %b mask %h sigma2 %h", value.valid, value.enable, value.mask,
                     value.sigma2);
  endfunction

  function automatic string fault_text(input int kind);
    case (kind)
      BRING_UP:       return "did not take the ring's reset values after both resets";
      OLD_APPLY:      return "did not apply the first configuration exactly";
      MIXED:          return "showed a value that is neither the old nor the new configuration";
      LATE_CHANGE:    return "changed later than two clk edges after ring_rst_n fell";
      WENT_BACK:      return "went back from the new configuration to the old one";
      OFF_EDGE:       return "changed between clk edges";
      UNSETTLED:      return "ended on neither the old nor the new configuration";
      UNSTABLE:       return "changed after settling";
      LATER_APPLY:    return "did not apply a commit made after the ring reset";
      NO_RESET_APPLY: return "did not apply the new configuration without a ring reset";
      default:        return "unknown fault";
    endcase
  endfunction

  function automatic void note(input int kind, input string detail);
    if (phase_faults == '0)
      phase_detail = $sformatf("%s (%s at %t)", fault_text(kind), detail, $realtime);
    phase_faults[kind] = 1'b1;
  endfunction

  // Monitor of the applied value
  bit             watching = 1'b0;
  bit             counting = 1'b0;
  bit             reset_fell = 1'b0;
  int             commit_edges = 0;
  int             fall_edges = 0;
  realtime        last_edge_time = 0.0ns;
  configuration_t previous;
  int             change_count;
  int             change_edge;
  int             change_fall_edges;

  always @(posedge clk) begin
    last_edge_time = $realtime;
    if (counting) commit_edges++;
    if (reset_fell) fall_edges++;
  end

  always @(negedge ring_rst_n) begin
    if (watching && !reset_fell) begin
      reset_fell = 1'b1;
      fall_edges = 0;
    end
  end

  // The value is sampled between edges, so each clk cycle is checked once. A copy may still be
  // applied on the first two edges after ring_rst_n falls, because the core only sees the fall
  // through its synchronizer.
  always @(negedge clk) begin
    if (watching) begin
      if (applied !== OLD_CONFIG && applied !== NEW_CONFIG)
        note(MIXED, show(applied));
      if (applied !== previous) begin
        if (change_count == 0) begin
          change_edge = commit_edges;
          change_fall_edges = reset_fell ? fall_edges : -1;
        end
        change_count++;
        if (previous === NEW_CONFIG && applied === OLD_CONFIG)
          note(WENT_BACK, show(applied));
        if (reset_fell && fall_edges > 2)
          note(LATE_CHANGE, $sformatf("clk edge %0d after the fall, %s", fall_edges, show(applied)));
      end
      previous = applied;
    end
  end

  always @(applied) begin
    if (watching && $realtime != last_edge_time)
      note(OFF_EDGE, show(applied));
  end

  // Ring accesses
  task automatic ring_commit(input configuration_t value);
    @(posedge ring_clk);
    write_value <= value;
    write_request <= 1'b1;
    @(posedge ring_clk);
    write_request <= 1'b0;
    commit_request <= 1'b1;
    @(posedge ring_clk);
    commit_request <= 1'b0;
    // Returns on the edge at which the crossing samples commit
    @(posedge ring_clk);
  endtask

  task automatic wait_while(input configuration_t value);
    int cycles = 0;
    while (applied === value && cycles < APPLY_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // A phase brings both domains up, applies the old configuration and commits the new one. The
  // ring reset falls reset_offset after the reset_edge-th clk edge that follows the commit, where
  // edge 0 is the ring edge that takes the commit.
  task automatic run_phase(input int ring_phase, input int reset_edge, input realtime reset_offset,
                           input bit with_reset, output int outcome);
    configuration_t settled;
    int             settled_changes;
    int             cycles;

    // Whole bench in reset, clocks stopped
    watching = 1'b0;
    counting = 1'b0;
    reset_fell = 1'b0;
    phase_faults = '0;
    phase_detail = "";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1'b0;
    #200ns;
    ring_start = RING_FIRST_START + ring_phase * RING_START_STEP;
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    #3.1ns rst_n = 1'b1;
    #5.2ns ring_rst_n = 1'b1;

    // Core's own request, answered with the ring's reset values
    cycles = 0;
    while (applied.valid !== 1'b1 && cycles < APPLY_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (applied !== RING_DEFAULT)
      note(BRING_UP, show(applied));

    // First configuration
    ring_commit(OLD_CONFIG);
    wait_while(RING_DEFAULT);
    if (applied !== OLD_CONFIG)
      note(OLD_APPLY, show(applied));
    repeat (4) @(posedge ring_clk);

    // Second configuration
    previous = applied;
    change_count = 0;
    change_edge = 0;
    change_fall_edges = -1;
    watching = 1'b1;
    ring_commit(NEW_CONFIG);
    commit_edges = 0;
    counting = 1'b1;
    if (with_reset) begin
      repeat (reset_edge) @(posedge clk);
      #(reset_offset) ring_rst_n = 1'b0;
      #(RING_RESET_TIME) ring_rst_n = 1'b1;
    end

    // Settle, then hold
    repeat (SETTLE_CYCLES) @(negedge clk);
    settled = applied;
    settled_changes = change_count;
    if (settled === OLD_CONFIG) begin
      outcome = END_OLD;
    end else if (settled === NEW_CONFIG) begin
      outcome = END_NEW;
    end else begin
      outcome = END_OTHER;
      note(UNSETTLED, show(settled));
    end
    if (!with_reset && outcome != END_NEW)
      note(NO_RESET_APPLY, show(settled));
    repeat (STABLE_CYCLES) @(negedge clk);
    if (change_count != settled_changes)
      note(UNSTABLE, show(applied));
    watching = 1'b0;
    counting = 1'b0;

    // The crossing must still take a commit
    ring_commit(LATER_CONFIG);
    wait_while(settled);
    if (applied !== LATER_CONFIG)
      note(LATER_APPLY, show(applied));

    if (phase_faults != '0) begin
      failed_phases++;
      for (int kind = 0; kind < FAULT_KINDS; kind++)
        if (phase_faults[kind]) fault_phases[kind]++;
      if (failed_phases <= DETAIL_LIMIT) begin
        if (with_reset)
          $display("  ring start %.2f ns, reset %.2f ns after clk edge %0d: %s", ring_start,
                   reset_offset, reset_edge, phase_detail);
        else
          $display("  ring start %.2f ns, no reset: %s", ring_start, phase_detail);
      end
    end
  endtask

  // Sweep
  int phases = 0;
  int old_ends = 0;
  int new_ends = 0;
  int other_ends = 0;
  int early_falls = 0;

  initial begin
    int    outcome;
    int    apply_edge;
    string row;
    string reasons;

    $timeformat(-9, 2, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (fault_phases[kind]) fault_phases[kind] = 0;

    for (int ring_phase = 0; ring_phase < RING_PHASES; ring_phase++) begin
      run_phase(ring_phase, 0, 0.0ns, 1'b0, outcome);
      apply_edge = change_edge;
      $display("ring start %.2f ns: without a reset the new configuration is applied on clk edge %0d after the commit",
               ring_start, apply_edge);
      if (apply_edge < 1) apply_edge = 24;

      for (int reset_edge = 0; reset_edge <= apply_edge + WINDOW_MARGIN; reset_edge++) begin
        row = "";
        for (int offset = 0; offset < OFFSETS; offset++) begin
          run_phase(ring_phase, reset_edge, RESET_OFFSET[offset], 1'b1, outcome);
          phases++;
          case (outcome)
            END_OLD: begin old_ends++; row = {row, " old"}; end
            END_NEW: begin new_ends++; row = {row, " new"}; end
            default: begin other_ends++; row = {row, " ???"}; end
          endcase
          if (outcome == END_NEW && change_fall_edges inside {[1:2]}) early_falls++;
        end
        $display("  reset after clk edge %2d:%s", reset_edge, row);
      end
    end

    $display("config_crossing_tb: %0d phases, %0d ended on the old configuration, %0d on the new, %0d on neither",
             phases, old_ends, new_ends, other_ends);
    $display("config_crossing_tb: %0d phases applied the new configuration on the first or second clk edge after ring_rst_n fell",
             early_falls);

    reasons = "";
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      if (fault_phases[kind] > 0)
        reasons = {reasons, reasons == "" ? "" : "; ",
                   $sformatf("%0d phases %s", fault_phases[kind], fault_text(kind))};
    end
    if (failed_phases == 0)
      $display("CROSSING PASS");
    else
      $error("CROSSING FAIL: %s", reasons);
    $finish;
  end

  initial begin
    #50ms;
    $error("CROSSING FAIL: time-out");
    $finish;
  end

endmodule
