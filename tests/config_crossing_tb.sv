`timescale 1ns / 1ps

// Ring reset swept across a configuration copy of config_crossing, core reset across status loads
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

  // Status sweep clocks
  // At 76.8 MHz clk is high for 6.50 ns and low for 6.52 ns. The period stays 13.02 ns, and every
  // clk edge stays on the 20 ps grid of the 115.2 MHz clock, which the ring edges miss by 10 ps.
  localparam int RATES = 2;
  localparam realtime CLK_LOW [RATES] = '{4.34ns, 6.52ns};
  localparam realtime CLK_HIGH [RATES] = '{4.34ns, 6.50ns};
  localparam int RATE_RING_PHASES [RATES] = '{8, 12};
  localparam realtime RING_PERIOD = 2 * RING_HALF;

  // Status counts
  localparam logic [15:0] SET_STEP = 16'h9e37;
  localparam logic [15:0] EPOCH_STEP = 16'h2468;
  localparam logic [15:0] SLIP_STEP = 16'h5b1d;
  localparam int FLAG_INTERVAL = 47;
  localparam int FLAG_ORDER [5] = '{3, 0, 4, 2, 1};

  // Load window
  // At the slow corners (sky130 ss 100C 1.60 V, sg13g2 slow 1.08 V 125C) the ring flops need up to
  // 0.27 ns of setup and no hold when both edges are sharp. The window adds margin for slower data
  // edges and for ring_clk skew between the toggle's synchronizer and the status registers. Both
  // sides are whole steps of the 40 ps grid, so no rst_n edge lands on a side of the window.
  localparam realtime LOAD_SETUP = 0.4ns;
  localparam realtime LOAD_HOLD = 0.4ns;

  // Status read bounds, in ring_clk periods
  localparam int STALE_LIMIT = 10;
  localparam int RESET_TAIL = 6;

  // Core reset placement
  // rst_n falls at an offset from the load edge LEAD_LOADS loads after the first one, since loads
  // come on every third ring_clk edge. The ring edges lie 30 ps past the 40 ps grid. The offsets
  // lie 20 ps past it and the low times on it, so both edges of rst_n keep 10 ps from every clk
  // edge and 20 ps from every ring edge.
  localparam int LEAD_LOADS = 4;
  localparam int NEAR_STEPS = 200;
  localparam realtime NEAR_FIRST = -3.98ns;
  localparam realtime NEAR_STEP = 0.04ns;
  localparam int ACROSS_STEPS = 128;
  localparam realtime ACROSS_FIRST = -94.98ns;
  localparam realtime ACROSS_STEP = 1.48ns;
  localparam int MIN_SPACING_PS = 10;

  // For rises near a load, rst_n falls after the core has sent that load's toggle, so the load
  // still comes, and rises at the near offsets from it.
  localparam realtime RISES_NEAR_FALL = -40.02ns;

  // Status groups
  localparam int FALLS_NEAR = 0;
  localparam int FALLS_ACROSS = 1;
  localparam int RISES_NEAR = 2;
  localparam int GROUPS = 3;

  // The shortest low time is one clk period, rounded up to the grid at 76.8 MHz
  localparam int LOW_TIMES = 8;
  localparam realtime LOW_TIME [RATES][LOW_TIMES] = '{
    '{8.68ns, 21.08ns, 47.96ns, 76.04ns, 118.84ns, 163.00ns, 251.96ns, 400.04ns},
    '{13.04ns, 21.08ns, 47.96ns, 76.04ns, 118.84ns, 163.00ns, 251.96ns, 400.04ns}
  };

  // Status waits, in ring_clk periods
  localparam int LOAD_TIMEOUT = 40;
  localparam int RESUME_PERIODS = 24;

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
  realtime clk_low = CLK_HALF;
  realtime clk_high = CLK_HALF;
  realtime ring_start;

  always begin
    wait (clocks_on);
    while (clocks_on) begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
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
  logic status_reset_n;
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

  reset_synchronizer u_reset_sync_status (
    .clk         (clk),
    .reset_in_n  (rst_n | ring_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (status_reset_n)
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

  // Core's status counts, cleared with the core. The set count steps by a large odd number every
  // cycle, so neighbouring values differ in many bits and none comes back within a phase. Each
  // core reset changes the step, so no value from before a reset comes back after it.
  logic [15:0] set_count;
  logic [4:0]  error_flags;
  logic [15:0] slip_count;
  logic [15:0] set_step;
  int          count_cycles;
  int          count_epoch = 0;

  always @(negedge core_reset_n) count_epoch++;

  assign set_step = SET_STEP + EPOCH_STEP * count_epoch[15:0];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      set_count <= 16'd0;
      error_flags <= 5'd0;
      slip_count <= 16'd0;
      count_cycles <= 0;
    end else begin
      count_cycles <= count_cycles + 1;
      set_count <= set_count + set_step;
      if (count_cycles % 3 == 2)
        slip_count <= slip_count + SLIP_STEP;
      if (count_cycles % FLAG_INTERVAL == FLAG_INTERVAL - 1)
        error_flags <= error_flags | (5'b00001 << FLAG_ORDER[(count_cycles / FLAG_INTERVAL) % 5]);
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
    .status_reset_n    (status_reset_n),
    .ring_alive        (ring_alive),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_mask       (config_mask),
    .config_sigma2     (config_sigma2),
    .sets_out          (set_count),
    .flags             (error_flags),
    .slip_count        (slip_count)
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

  // Status sweep records
  typedef enum int {
    NO_FIRST_LOAD,
    LOAD_WINDOW,
    NEVER_HELD,
    STALE,
    STALE_AROUND_RESET,
    TAKEN_IN_RESET,
    NO_RESUME,
    CROWDED_EDGES,
    STATUS_FAULT_KINDS
  } status_fault_t;

  typedef struct {
    logic [36:0] value;
    realtime     start;
    realtime     finish;
  } held_t;

  bit [STATUS_FAULT_KINDS-1:0] status_faults;
  string                       status_detail;
  int                          status_fault_phases [STATUS_FAULT_KINDS];
  int                          status_failed_phases = 0;
  string                       status_gaps = "";

  function automatic string show_counts(input logic [36:0] value);
    return $sformatf("set count %h flags %b slip count %h", value[36:21], value[20:16],
                     value[15:0]);
  endfunction

  function automatic string status_fault_text(input int kind);
    case (kind)
      NO_FIRST_LOAD:      return "exposed no status after the bring-up";
      LOAD_WINDOW:        return "changed a snapshot word within the window of a load";
      NEVER_HELD:         return "exposed a status the counts never held";
      STALE:              return "exposed a status older than the bound of a read";
      STALE_AROUND_RESET: return "exposed a status older than the bound before the fall of rst_n";
      TAKEN_IN_RESET:     return "exposed a status that the counts held only while rst_n was low";
      NO_RESUME:          return "exposed no status taken after rst_n rose";
      CROWDED_EDGES:      return "put two clock or reset edges closer than 10 ps";
      default:            return "unknown fault";
    endcase
  endfunction

  function automatic void status_note(input int kind, input string detail);
    if (status_faults == '0)
      status_detail = $sformatf("%s (%s at %t)", status_fault_text(kind), detail, $realtime);
    status_faults[kind] = 1'b1;
  endfunction

  // History of the counts
  bit          status_on = 1'b0;
  logic [36:0] status_counts;
  held_t       history [$];

  assign status_counts = {set_count, error_flags, slip_count};

  // Counts that change on one clk edge pass through mixes that last no time, which are dropped.
  always @(status_counts) begin
    if (status_on) begin
      if (history[$].start == $realtime) begin
        history[$].value = status_counts;
      end else begin
        history[$].finish = $realtime;
        history.push_back('{status_counts, $realtime, 0.0ns});
      end
    end
  end

  // Phase state
  int      status_loads;
  realtime first_load_time;
  realtime last_load_time;
  realtime snapshot_change_time = 0.0ns;
  bit      status_fallen;
  bit      status_risen;
  realtime status_fall_time;
  realtime status_rise_time;
  bit      fall_inside;
  bit      rise_inside;
  bit      resumed;
  real     phase_staleness;
  real     phase_reset_staleness;
  realtime phase_before;
  realtime phase_after;

  // Check of the exposed status against the bounds of a read. Until rst_n rises, a read may only
  // show counts held before its fall. From the rise to the end of the tail, counts held at or
  // after the rise are allowed as well.
  function automatic void check_exposed();
    logic [36:0] shown;
    bit          around_reset;
    realtime     last_held;
    real         staleness;
    int          index;

    shown = {status_set_count, status_flags, status_slip_count};
    around_reset = status_fallen &&
                   (!status_risen || $realtime <= status_rise_time + RESET_TAIL * RING_PERIOD);

    index = history.size() - 1;
    while (index >= 0 && history[index].value !== shown) index--;
    if (index < 0) begin
      status_note(NEVER_HELD, show_counts(shown));
      return;
    end

    last_held = (index == history.size() - 1) ? $realtime : history[index].finish;
    if (status_risen && history[index].start > status_rise_time) resumed = 1'b1;

    if (!around_reset) begin
      staleness = ($realtime - last_held) / RING_PERIOD;
      if (staleness > phase_staleness) phase_staleness = staleness;
      if (staleness > STALE_LIMIT)
        status_note(STALE, $sformatf("%s, held until %t, allowed back to %t", show_counts(shown),
                                     last_held, $realtime - STALE_LIMIT * RING_PERIOD));
    end else if (history[index].start < status_fall_time) begin
      staleness = (status_fall_time - last_held) / RING_PERIOD;
      if (staleness > phase_reset_staleness) phase_reset_staleness = staleness;
      if (staleness > STALE_LIMIT)
        status_note(STALE_AROUND_RESET,
                    $sformatf("%s, held until %t, allowed back to %t", show_counts(shown),
                              last_held, status_fall_time - STALE_LIMIT * RING_PERIOD));
    end else if (!status_risen || last_held < status_rise_time) begin
      status_note(TAKEN_IN_RESET,
                  $sformatf("%s, held from %t to %t, rst_n low from %t", show_counts(shown),
                            history[index].start, last_held, status_fall_time));
    end
  endfunction

  // A frame can be taken on every ring_clk edge, and reads the registers as they were before it.
  // Reads are checked from the second load on, because the value of the first load after the
  // bring-up comes under the rule for a ring reset.
  always @(posedge ring_clk) begin
    if (status_on) begin
      if (status_loads > 1) check_exposed();

      if (ring_reset_n && dut.status_seen != dut.status_acknowledge) begin
        if ($realtime - snapshot_change_time < phase_before)
          phase_before = $realtime - snapshot_change_time;
        if ($realtime - snapshot_change_time <= LOAD_SETUP)
          status_note(LOAD_WINDOW, $sformatf("snapshot changed %.3f ns before this load edge",
                                             $realtime - snapshot_change_time));
        if (status_fallen && $realtime - status_fall_time <= LOAD_SETUP) fall_inside = 1'b1;
        if (status_risen && $realtime - status_rise_time <= LOAD_SETUP) rise_inside = 1'b1;
        if (status_loads == 0) first_load_time = $realtime;
        last_load_time = $realtime;
        status_loads++;
      end
    end
  end

  // Snapshot changes after a load
  always @(dut.snapshot_set_count or dut.snapshot_flags or dut.snapshot_slip_count) begin
    if (status_on && status_loads > 0) begin
      if ($realtime - last_load_time < phase_after)
        phase_after = $realtime - last_load_time;
      if ($realtime - last_load_time <= LOAD_HOLD)
        status_note(LOAD_WINDOW, $sformatf("snapshot changed %.3f ns after a load edge",
                                           $realtime - last_load_time));
    end
    snapshot_change_time = $realtime;
  end

  // Edge spacing, in whole ps because differences of realtime carry rounding
  realtime clk_edge_time = 0.0ns;
  realtime ring_edge_time = 0.0ns;
  realtime reset_edge_time = 0.0ns;

  function automatic void check_spacing(input string name, input realtime first,
                                        input realtime second);
    longint gap;

    gap = longint'(($realtime - (first > second ? first : second)) * 1000.0);
    if (status_on && gap < MIN_SPACING_PS)
      status_note(CROWDED_EDGES, $sformatf("%s edge %0d ps after another edge", name, gap));
  endfunction

  always @(clk) begin
    check_spacing("clk", ring_edge_time, reset_edge_time);
    clk_edge_time = $realtime;
  end

  always @(ring_clk) begin
    check_spacing("ring_clk", clk_edge_time, reset_edge_time);
    ring_edge_time = $realtime;
  end

  always @(rst_n or ring_rst_n) begin
    check_spacing("reset", clk_edge_time, ring_edge_time);
    reset_edge_time = $realtime;
  end

  function automatic string rate_name(input int rate);
    return rate == 0 ? "115.2 MHz" : "76.8 MHz";
  endfunction

  // A status phase brings both domains up and waits for the first load. rst_n then falls
  // fall_offset from a later load edge, stays low for low_time, and the loop must resume.
  task automatic run_status_phase(input int rate, input int ring_phase, input realtime fall_offset,
                                  input realtime low_time);
    int periods;

    // Whole bench in reset, clocks stopped
    status_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1'b0;
    #200ns;
    clk_low = CLK_LOW[rate];
    clk_high = CLK_HIGH[rate];
    ring_start = RING_FIRST_START + ring_phase * RING_START_STEP;
    history.delete();
    history.push_back('{status_counts, $realtime, 0.0ns});
    status_faults = '0;
    status_detail = "";
    status_loads = 0;
    status_fallen = 1'b0;
    status_risen = 1'b0;
    fall_inside = 1'b0;
    rise_inside = 1'b0;
    resumed = 1'b0;
    phase_staleness = 0.0;
    phase_reset_staleness = 0.0;
    phase_before = 1us;
    phase_after = 1us;
    status_on = 1'b1;
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    #3.1ns rst_n = 1'b1;
    #5.2ns ring_rst_n = 1'b1;

    // First status on the ring
    periods = 0;
    while (status_loads == 0 && periods < LOAD_TIMEOUT) begin
      @(negedge ring_clk);
      periods++;
    end

    if (status_loads == 0) begin
      status_note(NO_FIRST_LOAD, $sformatf("%0d ring_clk periods after the bring-up", periods));
    end else begin
      // Core reset
      #(first_load_time + LEAD_LOADS * 3 * RING_PERIOD + fall_offset - $realtime);
      if ($realtime - last_load_time <= LOAD_HOLD) fall_inside = 1'b1;
      status_fall_time = $realtime;
      status_fallen = 1'b1;
      rst_n = 1'b0;
      #(low_time);
      if ($realtime - last_load_time <= LOAD_HOLD) rise_inside = 1'b1;
      status_rise_time = $realtime;
      status_risen = 1'b1;
      rst_n = 1'b1;

      // Loop resumes
      repeat (RESUME_PERIODS) @(negedge ring_clk);
      if (!resumed)
        status_note(NO_RESUME, $sformatf("rst_n rose at %t", status_rise_time));
    end
    status_on = 1'b0;

    if (status_faults != '0) begin
      status_failed_phases++;
      for (int kind = 0; kind < STATUS_FAULT_KINDS; kind++)
        if (status_faults[kind]) status_fault_phases[kind]++;
      if (status_failed_phases <= DETAIL_LIMIT)
        $display("  %s, ring start %.2f ns, rst_n falls %.2f ns %s a load edge for %.2f ns: %s",
                 rate_name(rate), ring_start, fall_offset < 0 ? -fall_offset : fall_offset,
                 fall_offset < 0 ? "before" : "after", low_time, status_detail);
    end
  endtask

  function automatic string group_name(input int group);
    case (group)
      FALLS_NEAR:   return $sformatf("rst_n falling within %.2f ns of a load edge", -NEAR_FIRST);
      FALLS_ACROSS:
        return $sformatf("rst_n falling from %.2f ns before to %.2f ns after a load edge",
                         -ACROSS_FIRST, ACROSS_FIRST + (ACROSS_STEPS - 1) * ACROSS_STEP);
      default:      return $sformatf("rst_n rising within %.2f ns of a load edge", -NEAR_FIRST);
    endcase
  endfunction

  // Nearest snapshot changes to a load edge at one clk rate
  realtime rate_change_before;
  realtime rate_change_after;

  // One group of status phases at one clk rate. Where the low time is free, it rotates with the
  // ring start, so every fall offset meets several low times.
  task automatic status_group(input int rate, input int group);
    int      steps;
    realtime offset;
    int      group_phases = 0;
    int      group_failed = 0;
    int      falls_inside = 0;
    int      rises_inside = 0;
    int      row_falls;
    int      row_rises;
    int      row_failed;
    real     staleness = 0.0;
    real     reset_staleness = 0.0;
    int      failed_before;

    steps = group == FALLS_ACROSS ? ACROSS_STEPS : NEAR_STEPS;
    for (int ring_phase = 0; ring_phase < RATE_RING_PHASES[rate]; ring_phase++) begin
      row_falls = 0;
      row_rises = 0;
      row_failed = 0;
      for (int step = 0; step < steps; step++) begin
        offset = group == FALLS_ACROSS ? ACROSS_FIRST + step * ACROSS_STEP
                                       : NEAR_FIRST + step * NEAR_STEP;
        failed_before = status_failed_phases;
        if (group == RISES_NEAR)
          run_status_phase(rate, ring_phase, RISES_NEAR_FALL, offset - RISES_NEAR_FALL);
        else
          run_status_phase(rate, ring_phase, offset,
                           LOW_TIME[rate][(step + ring_phase) % LOW_TIMES]);
        if (status_failed_phases != failed_before) row_failed++;
        if (fall_inside) row_falls++;
        if (rise_inside) row_rises++;
        if (phase_staleness > staleness) staleness = phase_staleness;
        if (phase_reset_staleness > reset_staleness) reset_staleness = phase_reset_staleness;
        if (phase_before < rate_change_before) rate_change_before = phase_before;
        if (phase_after < rate_change_after) rate_change_after = phase_after;
      end
      group_phases += steps;
      falls_inside += row_falls;
      rises_inside += row_rises;
      group_failed += row_failed;
      $display("  %s, ring start %.2f ns: %0d phases, %0d falls and %0d rises inside a load window, %0d failed",
               rate_name(rate), ring_start, steps, row_falls, row_rises, row_failed);
    end

    $display("config_crossing_tb: status at %s, %s: %0d phases, %0d falls and %0d rises inside a load window, %0d failed, reads at most %.2f ring_clk periods stale, or %.2f before the fall of rst_n around a reset",
             rate_name(rate), group_name(group), group_phases, falls_inside, rises_inside,
             group_failed, staleness, reset_staleness);
    if ((group == FALLS_NEAR && falls_inside == 0) || (group == RISES_NEAR && rises_inside == 0))
      status_gaps = {status_gaps, status_gaps == "" ? "" : "; ",
                     $sformatf("no phase of %s met a load window at %s", group_name(group),
                               rate_name(rate))};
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
    foreach (status_fault_phases[kind]) status_fault_phases[kind] = 0;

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

    for (int rate = 0; rate < RATES; rate++) begin
      rate_change_before = 1us;
      rate_change_after = 1us;
      for (int group = 0; group < GROUPS; group++) status_group(rate, group);
      $display("config_crossing_tb: status at %s: snapshot changes at least %.2f ns before and %.2f ns after a load edge",
               rate_name(rate), rate_change_before, rate_change_after);
    end

    reasons = "";
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      if (fault_phases[kind] > 0)
        reasons = {reasons, reasons == "" ? "" : "; ",
                   $sformatf("%0d phases %s", fault_phases[kind], fault_text(kind))};
    end
    for (int kind = 0; kind < STATUS_FAULT_KINDS; kind++) begin
      if (status_fault_phases[kind] > 0)
        reasons = {reasons, reasons == "" ? "" : "; ",
                   $sformatf("%0d status phases %s", status_fault_phases[kind],
                             status_fault_text(kind))};
    end
    if (status_gaps != "")
      reasons = {reasons, reasons == "" ? "" : "; ", status_gaps};
    if (failed_phases == 0 && status_failed_phases == 0 && status_gaps == "")
      $display("CROSSING PASS");
    else
      $error("CROSSING FAIL: %s", reasons);
    $finish;
  end

  initial begin
    #100ms;
    $error("CROSSING FAIL: time-out");
    $finish;
  end

endmodule
