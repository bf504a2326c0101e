`timescale 1ns / 1ps

// Self-checking top-level testbench of mud_top
module mud_top_tb;

  // Case limits
  localparam int SET_LIMIT = 32;
  localparam int SAMPLE_LIMIT = 128 * (SET_LIMIT + 1);
  localparam int TRACK_LIMIT = 16 * (SET_LIMIT + 1);
  localparam int SOFT_LIMIT = 16 * SET_LIMIT;
  localparam int RETURN_LIMIT = 4096;

  // Ring nodes
  localparam logic [6:0] NODE = 7'h15;
  localparam logic [6:0] NEXT_NODE = 7'h2A;

  // Registers
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] NOISE_LOADING = 8'h01;
  localparam logic [7:0] USER_MASK = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] SET_COUNT = 8'h08;
  localparam logic [7:0] ERROR_FLAGS = 8'h09;
  localparam logic [7:0] SLIP_COUNT = 8'h0A;
  localparam logic [7:0] BLOCK_ID = 8'h0F;
  localparam logic [15:0] BLOCK_ID_VALUE = 16'h4D55;
  localparam logic [15:0] TRACK_ORDER = 16'h0010;

  // Source and sink modes
  localparam int LINE_RATE = 0;
  localparam int NEVER_IDLE = 1;
  localparam int RANDOM_GAPS = 2;
  localparam int JUST_IN_TIME = 3;
  localparam int LATEST = 4;

  // Engine cycles a set with a source that is never idle, and how far the first soft transfers of
  // a run may stray from them in total (specification, Engine of release 1.1, As built)
  localparam int ENGINE_SET_CYCLES = 2353;

  // Line rate: two samples a chip at 1.92 Mcps
  localparam real SAMPLE_PERIOD_NS = 1000.0 / (2 * 1.92);

  // The block may take up to this many clk cycles for a set's 16 tracking transfers, counted from
  // the first offer of user 0 (interface, section Tracking). The latest tracking phase offers a set
  // the first whole number of sample periods longer than this before its first sample is due.
  localparam int TRACK_HOLD_CYCLES = 400;

  // Longest configuration copy after a core reset, from the RTL of the crossing: the request and
  // the answer each cross a two-stage synchronizer, the ring answers once its channel has been free
  // for two cycles and sends the toggle a cycle after the data, and the core applies the copy three
  // cycles after its capture.
  localparam int COPY_RING_CYCLES = 8;
  localparam int COPY_CLK_CYCLES = 16;
  localparam real RING_PERIOD_NS = 50.0;

  // Pivots case: the set whose tracking waits for the solve of the set before it
  // (testbench notes, section Pivots)
  localparam int HELD_SET = 4;
  localparam int HELD_CYCLES = 1000;

  // One user's despreading, 64 chips and the code read
  localparam int DESPREAD_CYCLES = 72;

  // Watchdogs
  localparam int WATCHDOG_CYCLES = 3000000;
  localparam int SILENCE_CYCLES = 200000;
  localparam int RING_TIMEOUT = 5000;
  localparam int STATUS_SETTLE = 40;

  // Status loop after a ring reset (interface, section Resets). The ring loads the status on its
  // third edge after the core's toggle flips, and the core flips it again within three clk
  // periods of that load.
  localparam int STATUS_RING_EDGES = 3;
  localparam int STATUS_CORE_EDGES = 3;

  // Status around a core reset (interface, section Resets). A read returns the values from before
  // the fall of rst_n until this many ring_clk periods after it rises, or values captured after the
  // rise, and only the latter from then on.
  localparam int STATUS_RESET_TAIL = 6;
  localparam int STATUS_READ_ROUNDS = 4;

  // Both resets together, started in ring cycles 5 to 8 after a ring reset alone. The ring then
  // loads the status in cycles 2, 5, 8 and so on, and the core's toggle is high from two or three
  // clk periods after the load of cycle 5 until as long after that of cycle 8. Starts 6 and 7 meet
  // it high with the acknowledge settled. At start 8 the core can still take in the acknowledge
  // that has just risen and capture the cleared counts, and at start 5 the toggle is low.
  localparam int BOTH_RESETS_FIRST = 5;
  localparam int BOTH_RESETS_REPEATS = 4;

  // Soft output of a symbol at most four symbol periods after its last sample
  localparam int LATENCY_SAMPLES = 512;

  // Core reset placement, in clk cycles after a port event (testbench notes, section Core resets)
  localparam int SOLVE_RESET_FIRST = 100;
  localparam int SOLVE_RESET_LAST = 300;
  localparam int ESTIMATE_RESET_LAST = 16;
  localparam int FACTOR_RESET_FIRST = 320;
  localparam int FACTOR_RESET_LAST = 640;
  localparam int SOLVE_PHASE = 0;
  localparam int ESTIMATE_PHASE = 1;
  localparam int FACTOR_PHASE = 2;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [3:0]  trk_user = '0;
  logic [63:0] trk_code = '0;
  logic [6:0]  trk_delay = '0;
  logic [1:0]  trk_slip = '0;
  logic        soft_valid;
  logic        soft_ready = 1'b0;
  logic [3:0]  soft_user;
  logic [15:0] soft_i;
  logic [15:0] soft_q;
  logic        soft_erasure;
  logic [1:0]  soft_slip;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [31:0] ring_out_data;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_out;

  // Return path through the modeled next node
  logic        next_reset_n = 1'b1;
  int          next_accept_percent = 100;
  logic        return_valid;
  logic        return_ready = 1'b0;
  logic [31:0] return_data;

  mud_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_user      (trk_user),
    .trk_code      (trk_code),
    .trk_delay     (trk_delay),
    .trk_slip      (trk_slip),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_user     (soft_user),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .soft_erasure  (soft_erasure),
    .soft_slip     (soft_slip),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_node  (NODE),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  mud_ring_node next_node (
    .clk           (ring_clk),
    .reset_n       (next_reset_n),
    .node          (NEXT_NODE),
    .accept_percent(next_accept_percent),
    .in_valid      (ring_out_valid),
    .in_ready      (ring_out_ready),
    .in_data       (ring_out_data),
    .out_valid     (return_valid),
    .out_ready     (return_ready),
    .out_data      (return_data)
  );

  // Run state
  string test_name = "";
  int    errors = 0;
  int    cycle = 0;
  real   period_ns = 8.68;
  real   clk_half = 4.34;

  // Line rate in clk cycles, set from the period
  int    sample_spacing;
  int    latency_limit;
  int    track_lead_samples;
  int    copy_cycles;
  int    wait_margin;
  int    status_reset_cycles;
  int    status_current_cycle;

  // Plusargs that break the stimulus, each to show one check failing
  bit    early_tracking = 1'b0;
  bit    late_tracking = 1'b0;
  bit    late_reset = 1'b0;
  bit    lookahead_behind = 1'b0;
  bit    tracking_pause = 1'b0;
  bit    status_read_late = 1'b0;
  int    decoder_drift = 0;

  // Case data
  logic [31:0] case_info [0:3];
  logic [32:0] case_config [0:SET_LIMIT];
  logic [72:0] case_track [0:TRACK_LIMIT-1];
  logic [23:0] case_samples [0:SAMPLE_LIMIT-1];
  logic [38:0] case_soft [0:SOFT_LIMIT-1];
  int          set_total = 0;
  int          sample_total = 0;
  int          track_total = 0;
  int          soft_total = 0;

  // Sample source
  bit sample_on = 1'b0;
  int sample_mode = LINE_RATE;
  int sample_next = 0;
  int sample_gap = 0;
  int sample_gap_max = 0;
  int sample_epoch = 0;
  int sample_cycle [SAMPLE_LIMIT];
  int sample_offered [SAMPLE_LIMIT];
  int hold_longest = 0;
  bit copy_after_reset = 1'b0;
  bit sample_offer = 1'b0;
  logic [23:0] sample_word = '0;

  // Tracking source
  bit          track_on = 1'b0;
  int          track_mode = JUST_IN_TIME;
  int          track_next = 0;
  int          track_gate = 0;
  int          track_gap = 0;
  int          track_gap_max = 0;
  int          track_cycle [TRACK_LIMIT];
  int          track_offered [SET_LIMIT + 1];
  int          track_slips = 0;
  int          lookahead_blocked = 0;
  int          lookahead_streak = 0;
  int          lookahead_longest = 0;
  int          misorder_index = -1;
  int          forced_slip_index [2] = '{-1, -1};
  logic [1:0]  forced_slip [2] = '{2'd0, 2'd0};
  bit          track_offer = 1'b0;
  logic [72:0] track_word = '0;
  logic [3:0]  track_user = '0;
  logic [1:0]  track_slip = '0;

  // Soft sink
  bit          soft_on = 1'b0;
  int          soft_percent = 100;
  bit          soft_stall = 1'b0;
  int          soft_expected = 0;
  int          soft_next = 0;
  int          soft_cycle [SOFT_LIMIT];
  int          soft_offer_cycle [SET_LIMIT];
  int          last_soft_cycle = 0;
  bit          soft_held = 1'b0;
  logic [38:0] soft_held_word = '0;
  int          stall_blocked = 0;
  int          drift_count = 0;
  bit          drift_hold = 1'b0;
  bit          soft_accept = 1'b0;
  logic [38:0] soft_word;

  assign soft_word = {soft_slip, soft_erasure, soft_user, soft_q, soft_i};

  // Ring master
  logic [31:0] ring_queue [$];
  int          ring_gap = 0;
  int          ring_gap_max = 0;
  int          return_percent = 100;
  int          ring_issued = 0;
  int          ring_returned = 0;
  logic [31:0] ring_log [RETURN_LIMIT];
  realtime     ring_take_time [RETURN_LIMIT];
  int          ring_taken = 0;
  bit          ring_out_held = 1'b0;
  logic [31:0] ring_out_held_data = '0;
  bit          poll_on = 1'b0;
  bit          ring_offer = 1'b0;
  logic [31:0] ring_offer_data = '0;
  bit          return_accept = 1'b0;

  // Register mirrors
  logic        mirror_enable = 1'b0;
  logic [15:0] mirror_noise = 16'h0000;
  logic [15:0] mirror_mask = 16'hFFFF;
  logic [15:0] next_registers [0:255];

  // Reset checks
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  bit copy_watch = 1'b0;
  int ring_edges_since_reset = 0;
  int reset_faults = 0;

  // Ring cycle in which a status read after a ring reset was taken
  bit status_watch = 1'b0;
  int status_edges = 0;
  int status_taken = -1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (clk cycle %0d)", test_name, message, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Clocks and line rate
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    sample_spacing = int'(SAMPLE_PERIOD_NS / period_ns);
    latency_limit = LATENCY_SAMPLES * sample_spacing;
    track_lead_samples = TRACK_HOLD_CYCLES / sample_spacing + 1;
    copy_cycles = int'($ceil(COPY_RING_CYCLES * RING_PERIOD_NS / period_ns)) + COPY_CLK_CYCLES;
    wait_margin = DESPREAD_CYCLES + sample_spacing;
    status_reset_cycles = STATUS_RING_EDGES;
    status_current_cycle = 2 * STATUS_RING_EDGES - 1
                           + int'($ceil(STATUS_CORE_EDGES * period_ns / RING_PERIOD_NS));
    $display("note: line rate %0d cycles a sample, latency limit %0d cycles (period %0.2f ns)",
             sample_spacing, latency_limit, period_ns);
    forever #(clk_half) clk = ~clk;
  end

  // The odd offset keeps ring_clk edges off every clk edge at 8.68 ns.
  initial begin
    #3.71;
    forever #25 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog, %0d clk cycles", test_name, cycle);
      $finish;
    end
    if (soft_on && soft_next < soft_expected && cycle - last_soft_cycle > SILENCE_CYCLES) begin
      $display("BENCH FAIL %s: watchdog, no soft output for %0d cycles, %0d of %0d received",
               test_name, SILENCE_CYCLES, soft_next, soft_expected);
      $finish;
    end
  end

  always @(posedge ring_clk)
    if (copy_watch)
      ring_edges_since_reset <= ring_edges_since_reset + 1;

  // Edge 1 is the first after ring_rst_n rises, and the port is usable from edge 3 (cycle 0).
  always @(posedge ring_clk)
    if (status_watch) begin
      status_edges++;
      if (ring_in_valid && ring_in_ready && status_taken < 0)
        status_taken = status_edges;
    end

  // Case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_info[index])
      case_info[index] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    set_total = int'(case_info[0]);
    sample_total = int'(case_info[1]);
    soft_total = int'(case_info[2]);
    track_total = 16 * (set_total + 1);
    if (set_total < 4 || set_total > SET_LIMIT || sample_total > SAMPLE_LIMIT
        || sample_total < 128 * (set_total + 1) || soft_total != 16 * (set_total - 2)) begin
      $display("BENCH FAIL %s: case %s is missing or out of range (sets %0d, samples %0d, outputs %0d)",
               test_name, name, set_total, sample_total, soft_total);
      $finish;
    end
    $readmemh({folder, "config.hex"}, case_config, 0, set_total);
    $readmemh({folder, "track.hex"}, case_track, 0, track_total - 1);
    $readmemh({folder, "samples.hex"}, case_samples, 0, sample_total - 1);
    $readmemh({folder, "soft.hex"}, case_soft, 0, soft_total - 1);
    $display("case %s: %0d sets, %0d samples, %0d outputs, flags %02h",
             name, set_total, sample_total, soft_total, case_info[3]);
  endtask

  // Sample source
  always @(posedge clk) begin
    if (smp_valid && sample_next < SAMPLE_LIMIT && sample_offered[sample_next] == WATCHDOG_CYCLES)
      sample_offered[sample_next] = cycle;

    if (smp_valid && smp_ready) begin
      if (copy_watch && ring_edges_since_reset < 2)
        fail($sformatf("sample %0d accepted %0d ring_clk edges after the core reset, before a configuration copy could arrive",
                       sample_next, ring_edges_since_reset));
      sample_cycle[sample_next] = cycle;
      sample_next++;
      sample_gap = $urandom_range(sample_gap_max, 0);
    end else if (!smp_valid && sample_gap > 0) begin
      sample_gap--;
    end

    sample_offer = sample_on && sample_next < sample_total
                   && (sample_mode == NEVER_IDLE
                       || (sample_mode == LINE_RATE && cycle >= sample_epoch + sample_spacing * sample_next)
                       || (sample_mode == RANDOM_GAPS && sample_gap == 0));
    if (sample_offer)
      sample_word = case_samples[sample_next];
  end

  // Inputs change on the falling edge, away from any buffered copy of the rising one.
  always @(negedge clk) begin
    smp_valid <= sample_offer;
    smp_i <= sample_word[11:0];
    smp_q <= sample_word[23:12];
    trk_valid <= track_offer;
    trk_user <= track_user;
    trk_code <= track_word[63:0];
    trk_delay <= track_word[70:64];
    trk_slip <= track_slip;
    soft_ready <= soft_accept;
  end

  // Tracking source
  always @(posedge clk) begin
    if (trk_valid && track_next % 16 == 0 && track_offered[track_next / 16] == WATCHDOG_CYCLES)
      track_offered[track_next / 16] = cycle;

    // Waits of a set's first transfer that only the look-ahead bound explains, because sample
    // 128(t - 3) - 1 is the last one that set t - 4 needs at delay 0.
    if (track_next >= 64 && track_next % 16 == 0 && trk_valid && !trk_ready && rst_n
        && sample_next <= 128 * (track_next / 16 - 3) - 1) begin
      lookahead_blocked++;
      lookahead_streak++;
      if (lookahead_streak > lookahead_longest)
        lookahead_longest = lookahead_streak;
    end else begin
      lookahead_streak = 0;
    end

    if (trk_valid && trk_ready) begin
      if (copy_watch && ring_edges_since_reset < 2)
        fail($sformatf("tracking transfer %0d accepted %0d ring_clk edges after the core reset, before a configuration copy could arrive",
                       track_next, ring_edges_since_reset));
      track_cycle[track_next] = cycle;
      if (trk_slip != 2'd0)
        track_slips++;
      track_next++;
      track_gap = $urandom_range(track_gap_max, 0);
    end else if (!trk_valid && track_gap > 0) begin
      track_gap--;
    end

    track_offer = track_on && track_next < track_total && track_next < track_gate
                  && (track_mode == NEVER_IDLE
                      || (track_mode == JUST_IN_TIME && (track_next < 32 || sample_next >= 128 * (track_next / 16 - 1)))
                      || (track_mode == LATEST
                          && sample_next >= 128 * (track_next / 16) - track_lead_samples + 1 + int'(late_tracking))
                      || (track_mode == RANDOM_GAPS && track_gap == 0))
                  && !(tracking_pause && track_next == 16 * 6 + 8
                       && cycle < sample_epoch + sample_spacing * (128 * 6 + 3));
    if (track_offer) begin
      track_word = case_track[track_next];
      track_user = track_next == misorder_index ? 4'(track_next + 5) : 4'(track_next);
      track_slip = case_track[track_next][72:71];
      for (int index = 0; index < 2; index++)
        if (track_next == forced_slip_index[index])
          track_slip = forced_slip[index];
    end
  end

  // Soft sink
  function automatic string soft_text(input logic [38:0] word);
    return $sformatf("user %0d i %0d q %0d erasure %0d slip %0d", word[35:32],
                     $signed(word[15:0]), $signed(word[31:16]), word[36], word[38:37]);
  endfunction

  always @(posedge clk) begin
    if (soft_held && (!soft_valid || soft_word != soft_held_word))
      fail($sformatf("soft output withdrawn or changed before its transfer: held %s, now valid %0d %s",
                     soft_text(soft_held_word), soft_valid, soft_text(soft_word)));
    soft_held = soft_valid && !soft_ready && rst_n;
    soft_held_word = soft_word;

    if (soft_valid && soft_ready)
      drift_count = 0;
    drift_hold = decoder_drift > 0 && soft_next % 16 == 0 && drift_count < decoder_drift * (soft_next / 16);
    if (drift_hold && soft_valid)
      drift_count++;

    // First offer of each set's first transfer, whatever the decoder does
    if (soft_valid && soft_next % 16 == 0 && soft_next < SOFT_LIMIT && soft_offer_cycle[soft_next / 16] == 0)
      soft_offer_cycle[soft_next / 16] = cycle;

    if (soft_valid && soft_ready) begin
      if (soft_next >= soft_expected)
        fail($sformatf("soft output beyond the %0d expected: %s", soft_expected, soft_text(soft_word)));
      else if (soft_word != case_soft[soft_next])
        fail($sformatf("soft output of set %0d user %0d: got %s, expected %s", soft_next / 16, soft_next % 16,
                       soft_text(soft_word), soft_text(case_soft[soft_next])));
      if (soft_next < SOFT_LIMIT)
        soft_cycle[soft_next] = cycle;
      soft_next++;
      last_soft_cycle = cycle;
    end

    if (soft_stall && smp_valid && !smp_ready)
      stall_blocked++;

    soft_accept = soft_on && !soft_stall && !drift_hold && (soft_percent >= 100 || $urandom_range(99, 0) < soft_percent);
  end

  always @(negedge rst_n)
    soft_held = 1'b0;

  // Ports held inactive in reset
  always @(posedge clk or negedge clk) begin
    if (core_checks && !rst_n && (soft_valid || smp_ready || trk_ready) && reset_faults < 3) begin
      reset_faults++;
      fail($sformatf("core reset asserted but soft_valid %0d smp_ready %0d trk_ready %0d",
                     soft_valid, smp_ready, trk_ready));
    end
  end

  // Ring master: sender, return path and slave checks
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_take_time[ring_taken % RETURN_LIMIT] = $realtime;
      ring_taken++;
      void'(ring_queue.pop_front());
      ring_gap = $urandom_range(ring_gap_max, 0);
    end else if (!ring_in_valid && ring_gap > 0) begin
      ring_gap--;
    end

    ring_offer = ring_queue.size() > 0 && ring_gap == 0;
    if (ring_offer)
      ring_offer_data = ring_queue[0];
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_offer;
    ring_in_data <= ring_offer_data;
    return_ready <= return_accept;
  end

  always @(posedge ring_clk) begin
    if (return_valid && return_ready) begin
      ring_log[ring_returned % RETURN_LIMIT] = return_data;
      ring_returned++;
    end
    return_accept = return_percent >= 100 || $urandom_range(99, 0) < return_percent;
  end

  always @(posedge ring_clk) begin
    if (ring_checks && !ring_rst_n && (ring_in_ready || ring_out_valid) && reset_faults < 3) begin
      reset_faults++;
      fail($sformatf("ring reset asserted but ring_in_ready %0d ring_out_valid %0d", ring_in_ready, ring_out_valid));
    end
    if (ring_out_held && (!ring_out_valid || ring_out_data != ring_out_held_data))
      fail($sformatf("ring_out frame %08h withdrawn or changed before its transfer", ring_out_held_data));
    if (ring_checks && ring_rst_n && ring_out_valid && !ring_out_ready && ring_in_ready)
      fail("ring_in_ready high while a frame waits for ring_out_ready");
    ring_out_held = ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_out_held_data = ring_out_data;
  end

  always @(negedge ring_rst_n)
    ring_out_held = 1'b0;

  // Ring transactions
  function automatic logic [31:0] frame(input logic [6:0] node, input logic write, input logic [7:0] address,
                                        input logic [15:0] data);
    return {node, write, address, data};
  endfunction

  function automatic logic [15:0] next_reset_value(input logic [7:0] address);
    return {address ^ 8'hC3, address};
  endfunction

  task automatic ring_issue(input logic [31:0] outgoing, output int ticket);
    ticket = ring_issued;
    ring_issued++;
    ring_queue.push_back(outgoing);
  endtask

  task automatic ring_collect(input int ticket, output logic [31:0] answer);
    int waited;
    waited = 0;
    while (ring_returned <= ticket) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        $display("BENCH FAIL %s: watchdog, ring frame %0d not back after %0d ring_clk cycles (%0d sent, %0d back)",
                 test_name, ticket, RING_TIMEOUT, ring_issued, ring_returned);
        $finish;
      end
    end
    answer = ring_log[ticket % RETURN_LIMIT];
  endtask

  task automatic ring_drain();
    logic [31:0] answer;
    if (ring_issued > 0)
      ring_collect(ring_issued - 1, answer);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int ticket;
    logic [31:0] outgoing;
    logic [31:0] answer;
    outgoing = frame(NODE, 1'b1, address, data);
    ring_issue(outgoing, ticket);
    ring_collect(ticket, answer);
    if (answer != outgoing)
      fail($sformatf("write frame %08h came back as %08h", outgoing, answer));
    case (address)
      CONTROL: mirror_enable = data[0];
      NOISE_LOADING: mirror_noise = data;
      USER_MASK: mirror_mask = data;
      default: ;
    endcase
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    int ticket;
    logic [31:0] outgoing;
    logic [31:0] answer;
    outgoing = frame(NODE, 1'b0, address, 16'hA5C3);
    ring_issue(outgoing, ticket);
    ring_collect(ticket, answer);
    if (answer[31:16] != outgoing[31:16])
      fail($sformatf("read frame %08h came back as %08h", outgoing, answer));
    data = answer[15:0];
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    ring_read(address, data);
    if (data != expected)
      fail($sformatf("%s (0x%02h) reads %04h, expected %04h", name, address, data, expected));
  endtask

  // Pulses ring_rst_n with no frame in flight and reads one register as the first frame after it.
  // The read arrives one ring cycle after the port becomes usable, so the slave must still
  // execute it against the reset values.
  task automatic ring_reset_first_read(input logic [7:0] address, output logic [15:0] data);
    int ticket;
    logic [31:0] answer;
    @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    mirror_enable = 1'b0;
    mirror_noise = 16'h0000;
    mirror_mask = 16'hFFFF;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_issue(frame(NODE, 1'b0, address, 16'h3C5A), ticket);
    ring_collect(ticket, answer);
    if (answer[31:16] != {NODE, 1'b0, address})
      fail($sformatf("first read of 0x%02h after a ring reset came back as %08h", address, answer));
    data = answer[15:0];
  endtask

  // Pulses ring_rst_n with no frame in flight, holds it until the given number of soft outputs
  // has left, and reads one register taken in ring cycle `delay` after the port becomes usable.
  // +status_read_late takes every such read one cycle later than asked.
  task automatic status_read_after_reset(input logic [7:0] address, input int delay, input int outputs,
                                         output logic [15:0] data, output int sets_at_reset,
                                         output int sets_after);
    int ticket;
    int late;
    logic [31:0] answer;
    late = status_read_late ? 1 : 0;
    ring_rst_n = 1'b0;
    sets_at_reset = soft_next / 16;
    repeat (2) @(posedge ring_clk);
    while (soft_next < outputs)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    sets_after = soft_next / 16;
    mirror_enable = 1'b0;
    mirror_noise = 16'h0000;
    mirror_mask = 16'hFFFF;
    status_edges = 0;
    status_taken = -1;
    status_watch = 1'b1;

    repeat (1 + delay + late) @(posedge ring_clk);
    #1;
    ring_issue(frame(NODE, 1'b0, address, 16'h3C5A), ticket);
    ring_collect(ticket, answer);
    status_watch = 1'b0;
    if (answer[31:16] != {NODE, 1'b0, address})
      fail($sformatf("read of 0x%02h after a ring reset came back as %08h", address, answer));
    if (status_taken - 3 != delay + late)
      fail($sformatf("read of 0x%02h meant for ring cycle %0d after a ring reset was taken in cycle %0d",
                     address, delay + late, status_taken - 3));
    data = answer[15:0];
  endtask

  // Value of a status read taken in ring cycle `delay` after the port became usable
  function automatic logic [15:0] status_expected(input int delay, input logic [15:0] at_reset,
                                                  input logic [15:0] current);
    if (delay < status_reset_cycles)
      return 16'h0000;
    if (delay < status_current_cycle)
      return at_reset;
    return current;
  endfunction

  function automatic string status_phase(input int delay);
    if (delay < status_reset_cycles)
      return "reset value";
    if (delay < status_current_cycle)
      return "value at the reset";
    return "current value";
  endfunction

  // One ring reset per delay, each held across the end of a set, so that the count captured as
  // the reset began, the count after it and the reset value all differ.
  task automatic check_status_window_sets();
    logic [15:0] value;
    int set;
    int sets_at_reset;
    int sets_after;
    $display("status after a ring reset: reset value in ring cycles 0 to %0d, the value at the reset to %0d, the current value from %0d",
             status_reset_cycles - 1, status_current_cycle - 1, status_current_cycle);
    for (int delay = 0; delay <= status_current_cycle + 1; delay++) begin
      set = (soft_next + 15) / 16;
      if (16 * (set + 1) > soft_total) begin
        fail($sformatf("case has too few sets left for a ring reset across set %0d", set));
        return;
      end
      while (soft_next <= 16 * set)
        @(negedge clk);
      status_read_after_reset(SET_COUNT, delay, 16 * (set + 1), value, sets_at_reset, sets_after);
      if (sets_at_reset != set || sets_after != set + 1)
        fail($sformatf("ring reset meant to span the end of set %0d found %0d sets out at its start and %0d at its end",
                       set, sets_at_reset, sets_after));
      else if (value != status_expected(delay, 16'(set), 16'(set + 1)))
        fail($sformatf("SET_COUNT (0x08) read in ring cycle %0d after a ring reset across the end of set %0d returned %0d, expected %0d (%s)",
                       delay, set, value, status_expected(delay, 16'(set), 16'(set + 1)), status_phase(delay)));
      else
        $display("SET_COUNT read in ring cycle %0d after a ring reset across the end of set %0d: %0d (%s)",
                 delay, set, value, status_phase(delay));
    end
  endtask

  // Static status values on both sides of each window edge
  task automatic check_status_window_static(input logic [7:0] address, input logic [15:0] current, input string name);
    logic [15:0] value;
    int sets_at_reset;
    int sets_after;
    int delays [4] = '{0, status_reset_cycles - 1, status_reset_cycles, status_current_cycle};
    foreach (delays[index]) begin
      repeat (4) @(posedge ring_clk);
      #7.3;
      status_read_after_reset(address, delays[index], 0, value, sets_at_reset, sets_after);
      if (value != status_expected(delays[index], current, current))
        fail($sformatf("%s (0x%02h) read in ring cycle %0d after a ring reset returned %04h, expected %04h (%s)",
                       name, address, delays[index], value, status_expected(delays[index], current, current),
                       status_phase(delays[index])));
      else
        $display("%s read in ring cycle %0d after a ring reset: %04h (%s)", name, delays[index], value,
                 status_phase(delays[index]));
    end
  endtask

  // Expected answer of a frame while the core is idle and the registers are static
  function automatic logic [31:0] static_answer(input logic [31:0] outgoing);
    logic [7:0] address;
    logic [15:0] value;
    address = outgoing[23:16];
    if (outgoing[31:25] == NEXT_NODE) begin
      if (outgoing[24]) begin
        next_registers[address] = outgoing[15:0];
        return outgoing;
      end
      return {outgoing[31:16], next_registers[address]};
    end
    if (outgoing[31:25] != NODE)
      return outgoing;
    if (outgoing[24]) begin
      case (address)
        CONTROL: mirror_enable = outgoing[0];
        NOISE_LOADING: mirror_noise = outgoing[15:0];
        USER_MASK: mirror_mask = outgoing[15:0];
        default: ;
      endcase
      return outgoing;
    end
    case (address)
      CONTROL: value = {15'd0, mirror_enable};
      NOISE_LOADING: value = mirror_noise;
      USER_MASK: value = mirror_mask;
      BLOCK_ID: value = BLOCK_ID_VALUE;
      default: value = 16'h0000;
    endcase
    return {outgoing[31:16], value};
  endfunction

  // Issues a burst of frames without waiting, then checks every answer in order.
  task automatic ring_burst(input logic [31:0] frames [$], input string what);
    int tickets [$];
    logic [31:0] expected [$];
    logic [31:0] answer;
    int ticket;
    foreach (frames[index]) begin
      expected.push_back(static_answer(frames[index]));
      ring_issue(frames[index], ticket);
      tickets.push_back(ticket);
    end
    foreach (tickets[index]) begin
      ring_collect(tickets[index], answer);
      if (answer != expected[index])
        fail($sformatf("%s: frame %08h came back as %08h, expected %08h", what, frames[index], answer,
                       expected[index]));
    end
  endtask

  // Configuration
  task automatic configure(input int set_index);
    logic [32:0] word;
    word = case_config[set_index];
    ring_write(CONTROL, {15'd0, word[32]});
    ring_write(NOISE_LOADING, word[15:0]);
    ring_write(USER_MASK, word[31:16]);
    ring_write(COMMIT, 16'h0001);
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  function automatic int gate_after(input int set_index);
    for (int set = set_index + 1; set <= set_total; set++)
      if (case_config[set] != case_config[set - 1])
        return 16 * set + 15;
    return track_total;
  endfunction

  // User 15 of a set whose configuration changes waits until the new values are applied.
  task automatic follow_config_changes();
    for (int set = 1; set <= set_total; set++) begin
      if (case_config[set] == case_config[set - 1])
        continue;
      while (track_next < 16 * set)
        @(negedge clk);
      configure(set);
      track_gate = gate_after(set);
    end
  endtask

  // Traffic
  task automatic clear_traffic();
    sample_next = 0;
    sample_gap = 0;
    track_next = 0;
    track_gap = 0;
    track_slips = 0;
    lookahead_blocked = 0;
    lookahead_streak = 0;
    lookahead_longest = 0;
    soft_next = 0;
    drift_count = 0;
    soft_held = 1'b0;
    for (int index = 0; index < SAMPLE_LIMIT; index++) begin
      sample_cycle[index] = WATCHDOG_CYCLES;
      sample_offered[index] = WATCHDOG_CYCLES;
    end
    for (int index = 0; index < TRACK_LIMIT; index++)
      track_cycle[index] = 0;
    for (int set = 0; set <= SET_LIMIT; set++)
      track_offered[set] = WATCHDOG_CYCLES;
    for (int index = 0; index < SOFT_LIMIT; index++)
      soft_cycle[index] = 0;
    for (int set = 0; set < SET_LIMIT; set++)
      soft_offer_cycle[set] = 0;
    sample_epoch = cycle;
    last_soft_cycle = cycle;
    soft_expected = soft_total;
    track_gate = gate_after(0);
  endtask

  task automatic start_traffic(input int samples, input int tracking, input int soft_ready_percent);
    @(negedge clk);
    sample_mode = samples;
    track_mode = tracking;
    soft_percent = soft_ready_percent;
    copy_after_reset = 1'b0;
    clear_traffic();
    sample_on = 1'b1;
    track_on = 1'b1;
    soft_on = 1'b1;
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    sample_on = 1'b0;
    track_on = 1'b0;
    soft_on = 1'b0;
  endtask

  task automatic wait_outputs();
    while (soft_next < soft_expected)
      @(negedge clk);
  endtask

  task automatic wait_samples(input int count);
    while (sample_next < count)
      @(negedge clk);
  endtask

  // Status after the last output
  task automatic check_status(input logic [15:0] flags, input logic [15:0] sets);
    logic [15:0] slips;
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    slips = 16'(track_slips);
    ring_check(ERROR_FLAGS, flags, "ERROR_FLAGS");
    ring_check(SET_COUNT, sets, "SET_COUNT");
    ring_check(SLIP_COUNT, slips, "SLIP_COUNT");
    repeat (200) @(posedge clk);
    if (soft_next != soft_expected)
      fail($sformatf("%0d soft outputs received, expected %0d", soft_next, soft_expected));
  endtask

  // Resets
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    next_reset_n = 1'b0;
    for (int address = 0; address < 256; address++)
      next_registers[address] = next_reset_value(8'(address));
    repeat (2) @(posedge clk);
    core_checks = 1'b1;
    // A flop with an asynchronous clear that starts low sees no falling edge, so the ring's
    // outputs are judged only from the second ring_clk edge of the reset on.
    @(posedge ring_clk);
    #1;
    ring_checks = 1'b1;
    repeat (3) @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b1;
    next_reset_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.9;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
  endtask

  // Restarts the sources with sample 0 and tracking transfer 0 offered at the first edge after rst_n rises.
  task automatic core_reset(input int hold_cycles);
    @(posedge clk);
    #(clk_half * 0.6);
    rst_n = 1'b0;
    sample_on = 1'b0;
    track_on = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    clear_traffic();
    track_gate = track_total;
    sample_on = 1'b1;
    track_on = 1'b1;
    copy_after_reset = 1'b1;
    @(posedge clk);
    #(clk_half * 0.7);
    rst_n = 1'b1;
    ring_edges_since_reset = 0;
    copy_watch = 1'b1;
    sample_epoch = cycle;
  endtask

  // Reads SET_COUNT, ERROR_FLAGS and SLIP_COUNT in turn on back-to-back frames, and gives for each
  // read the ring_clk periods from `since` to the edge on which the slave took it.
  task automatic status_burst(input realtime since, output logic [15:0] values [$], output real periods [$]);
    logic [7:0]  addresses [3] = '{SET_COUNT, ERROR_FLAGS, SLIP_COUNT};
    int          tickets [$];
    int          ticket;
    logic [31:0] answer;
    values.delete();
    periods.delete();
    for (int count = 0; count < 3 * STATUS_READ_ROUNDS; count++) begin
      ring_issue(frame(NODE, 1'b0, addresses[count % 3], 16'h3C5A), ticket);
      tickets.push_back(ticket);
    end
    foreach (tickets[count]) begin
      ring_collect(tickets[count], answer);
      if (answer[31:16] != {NODE, 1'b0, addresses[count % 3]})
        fail($sformatf("read of 0x%02h near a core reset came back as %08h", addresses[count % 3], answer));
      values.push_back(answer[15:0]);
      periods.push_back((ring_take_time[tickets[count] % RETURN_LIMIT] - since) / RING_PERIOD_NS);
    end
  endtask

  // Holds rst_n low across a burst of status reads, then reads again from its release. Nothing may
  // count meanwhile, so a read can only return the values from before the reset or 0.
  task automatic check_status_core_reset(input logic [15:0] flags, input logic [15:0] sets,
                                         input logic [15:0] slips);
    string       names [3] = '{"SET_COUNT (0x08)", "ERROR_FLAGS (0x09)", "SLIP_COUNT (0x0a)"};
    logic [15:0] at_reset [3];
    logic [15:0] values [$];
    real         periods [$];
    real         cleared_from;
    int          index;

    at_reset = '{sets, flags, slips};

    // Reads with the core in reset
    @(posedge clk);
    #(clk_half * 0.5);
    rst_n = 1'b0;
    status_burst($realtime, values, periods);
    foreach (values[count]) begin
      index = count % 3;
      if (values[count] != at_reset[index])
        fail($sformatf("%s read %.1f ring_clk periods after rst_n fell returned %04h, expected %04h from before the core reset",
                       names[index], periods[count], values[count], at_reset[index]));
    end
    $display("status during a core reset: %0d reads from %.1f to %.1f ring_clk periods after rst_n fell",
             values.size(), periods[0], periods[$]);

    // Reads after the release
    @(posedge clk);
    #(clk_half * 0.5);
    rst_n = 1'b1;
    status_burst($realtime, values, periods);
    cleared_from = -1.0;
    foreach (values[count]) begin
      index = count % 3;
      if (periods[count] < STATUS_RESET_TAIL && values[count] != at_reset[index] && values[count] != 16'h0000)
        fail($sformatf("%s read %.1f ring_clk periods after rst_n rose returned %04h, expected %04h from before the core reset or 0000",
                       names[index], periods[count], values[count], at_reset[index]));
      if (periods[count] >= STATUS_RESET_TAIL && values[count] != 16'h0000)
        fail($sformatf("%s read %.1f ring_clk periods after rst_n rose returned %04h, expected 0000 (cleared)",
                       names[index], periods[count], values[count]));
      if (at_reset[index] != 16'h0000 && values[count] != 16'h0000)
        cleared_from = -1.0;
      else if (at_reset[index] != 16'h0000 && cleared_from < 0.0)
        cleared_from = periods[count];
    end
    $display("status after a core reset: %0d reads from %.1f to %.1f ring_clk periods after rst_n rose, 0 from %.1f on",
             values.size(), periods[0], periods[$], cleared_from);
  endtask

  // Tracking transfers 0 to 3 on a core that has taken none since its reset, user 1 sent as user 6
  // and users 2 and 3 with a slip, so the ring must show TRACK_ORDER and a slip count of 2.
  task automatic raise_status();
    @(negedge clk);
    clear_traffic();
    soft_expected = 0;
    track_gate = 4;
    misorder_index = 1;
    forced_slip_index = '{2, 3};
    forced_slip = '{2'd1, 2'd3};
    track_mode = NEVER_IDLE;
    track_on = 1'b1;
    for (int waited = 0; waited < 2000 && track_next < 4; waited++)
      @(negedge clk);
    if (track_next < 4)
      fail($sformatf("only %0d tracking transfers accepted after the configuration copy", track_next));
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    ring_check(ERROR_FLAGS, TRACK_ORDER, "ERROR_FLAGS");
    ring_check(SLIP_COUNT, 16'd2, "SLIP_COUNT");
    ring_check(SET_COUNT, 16'd0, "SET_COUNT");
  endtask

  // Pulls rst_n and ring_rst_n low together while the status is held, releases the ring first and
  // reads the status twice over with rst_n still low, then again from the release of rst_n. Both
  // sides of the loop are cleared, so every read must return 0 (interface, section Resets).
  task automatic check_status_both_resets();
    string       names [3] = '{"SET_COUNT (0x08)", "ERROR_FLAGS (0x09)", "SLIP_COUNT (0x0a)"};
    logic [15:0] values [$];
    logic [15:0] more [$];
    real         periods [$];
    real         later [$];
    realtime     released;
    int          start;
    int          held_wrong;
    int          after_wrong;

    for (int repeat_index = 0; repeat_index < BOTH_RESETS_REPEATS; repeat_index++) begin
      start = BOTH_RESETS_FIRST + repeat_index;
      raise_status();
      track_on = 1'b0;

      // Ring reset alone
      @(posedge ring_clk);
      #7.3;
      ring_rst_n = 1'b0;
      mirror_enable = 1'b0;
      mirror_noise = 16'h0000;
      mirror_mask = 16'hFFFF;
      repeat (3) @(posedge ring_clk);
      #11.9;
      ring_rst_n = 1'b1;

      // Both resets from ring cycle `start`, ring released first
      repeat (3 + start) @(posedge ring_clk);
      #7.3;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (2) @(posedge ring_clk);
      #11.9;
      ring_rst_n = 1'b1;
      released = $realtime;

      // Reads with rst_n low
      status_burst(released, values, periods);
      status_burst(released, more, later);
      values = {values, more};
      periods = {periods, later};
      held_wrong = 0;
      foreach (values[count])
        if (values[count] != 16'h0000) begin
          if (held_wrong == 0)
            fail($sformatf("%s read %.1f ring_clk periods after ring_rst_n rose, with rst_n low, returned %04h, expected 0000 (both resets from ring cycle %0d after a ring reset)",
                           names[count % 3], periods[count], values[count], start));
          held_wrong++;
        end

      // Reads after the release of rst_n
      @(posedge clk);
      #(clk_half * 0.5);
      rst_n = 1'b1;
      status_burst($realtime, more, later);
      after_wrong = 0;
      foreach (more[count])
        if (more[count] != 16'h0000) begin
          if (after_wrong == 0)
            fail($sformatf("%s read %.1f ring_clk periods after rst_n rose returned %04h, expected 0000 (both resets from ring cycle %0d after a ring reset)",
                           names[count % 3], later[count], more[count], start));
          after_wrong++;
        end

      $display("status after both resets from ring cycle %0d: %0d reads from %.1f to %.1f ring_clk periods after ring_rst_n rose with rst_n low, %0d from %.1f to %.1f after rst_n rose, %0d and %0d not 0",
               start, values.size(), periods[0], periods[$], more.size(), later[0], later[$], held_wrong,
               after_wrong);
    end
  endtask

  // Reports the first wrong value only, so that the soft outputs still get their share of the error limit.
  task automatic ring_poll();
    logic [15:0] flags;
    bit reported;
    reported = 1'b0;
    while (poll_on) begin
      ring_check(BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");
      ring_check(NOISE_LOADING, mirror_noise, "NOISE_LOADING");
      ring_read(ERROR_FLAGS, flags);
      if (flags != 16'h0000 && !reported) begin
        fail($sformatf("ERROR_FLAGS (0x09) reads %04h while polled, expected 0000", flags));
        reported = 1'b1;
      end
      repeat ($urandom_range(12, 2)) @(posedge ring_clk);
    end
  endtask

  // Figures
  function automatic int worst_latency();
    int worst;
    int latency;
    int last;
    worst = 0;
    for (int index = 0; index < soft_total; index++) begin
      last = 128 * (index / 16) + int'(case_track[index][70:64]) + 127;
      latency = soft_cycle[index] - sample_cycle[last];
      if (latency > worst)
        worst = latency;
    end
    return worst;
  endfunction

  task automatic report_latency(input string prefix = "");
    $display("FIGURE %slatency_cycles %0d", prefix, worst_latency());
  endtask

  // Largest delay of a set and the number of users that have it
  function automatic int largest_delay(input int set, output int users);
    int largest;
    int delay;
    largest = 0;
    users = 0;
    for (int user = 0; user < 16; user++) begin
      delay = int'(case_track[16 * set + user][70:64]);
      if (delay > largest) begin
        largest = delay;
        users = 0;
      end
      if (delay == largest)
        users++;
    end
    return largest;
  endfunction

  // Users of a set that share one delay, so that their last samples coincide
  function automatic int users_on_one_sample(input int set);
    int most;
    int count;
    most = 0;
    for (int user = 0; user < 16; user++) begin
      count = 0;
      for (int other = 0; other < 16; other++)
        if (case_track[16 * set + other][70:64] == case_track[16 * set + user][70:64])
          count++;
      if (count > most)
        most = count;
    end
    return most;
  endfunction

  // The solve of set s + 2 is timed when that set has one user at its largest delay. It can wait
  // for the engine when set s + 1 queues 15 or more users for the despreader, so the case must
  // hold such pairs.
  task automatic check_timed_sets();
    int users;
    int timed;
    int queued;
    timed = 0;
    queued = 0;
    for (int set = 0; set < soft_total / 16; set++) begin
      void'(largest_delay(set + 2, users));
      if (users != 1)
        continue;
      timed++;
      if (users_on_one_sample(set + 1) >= 15)
        queued++;
    end
    if (timed == 0 || queued == 0)
      fail($sformatf("case has %0d timed sets, %0d of them after a set with 15 users ending on one sample; the run needs both",
                     timed, queued));
    else
      $display("%0d timed sets, %0d of them after a set with 15 users ending on one sample", timed, queued);
  endtask

  function automatic bit user_active(input int set, input int user);
    return case_config[set][32] && case_config[set][16 + user] && case_track[16 * set + user][72:71] == 2'd0;
  endfunction

  // A set p whose 16 users are all active at delay 127 queues every user on one sample. The set
  // after it must start one sample later with at least three active users at delays 0 to 3, one of
  // them at 0, so that one pass of the wrong set could take them. Both solves must give outputs.
  task automatic check_queue_sets();
    int late_users;
    int near_users;
    int zero_users;
    int pairs;
    pairs = 0;
    for (int set = 2; set < soft_total / 16 + 1; set++) begin
      late_users = 0;
      near_users = 0;
      zero_users = 0;
      for (int user = 0; user < 16; user++) begin
        if (user_active(set, user) && case_track[16 * set + user][70:64] == 7'd127)
          late_users++;
        if (user_active(set + 1, user) && case_track[16 * (set + 1) + user][70:64] <= 7'd3)
          near_users++;
        if (user_active(set + 1, user) && case_track[16 * (set + 1) + user][70:64] == 7'd0)
          zero_users++;
      end
      if (late_users == 16 && near_users >= 3 && zero_users >= 1) begin
        $display("set %0d: 16 users at delay 127, then %0d users at delays 0 to 3 (%0d at 0) in set %0d",
                 set, near_users, zero_users, set + 1);
        pairs++;
      end
    end
    if (pairs == 0)
      fail("case has no set with 16 active users at delay 127 followed by three or more at delays 0 to 3; the run needs one");
  endtask

  // A user at delay 0 in set s - 1 that reports delay 127 with an extra slip in set s, where three
  // or more active users end on sample 128s + 254. Passes of two users leave at least one of them
  // waiting, and the slipped user, at the same delay, must stay out of every pass. Set s must give
  // outputs.
  task automatic check_slip_queue();
    int late_users;
    int rises;
    rises = 0;
    for (int set = 1; set < soft_total / 16; set++) begin
      late_users = 0;
      for (int user = 0; user < 16; user++)
        if (user_active(set, user) && case_track[16 * set + user][70:64] == 7'd127)
          late_users++;
      if (late_users < 3)
        continue;
      for (int user = 0; user < 16; user++) begin
        if (user_active(set - 1, user) && case_track[16 * (set - 1) + user][70:64] == 7'd0
            && case_track[16 * set + user][72:64] == {2'd2, 7'd127}) begin
          $display("set %0d: user %0d rises from delay 0 to 127 with an extra slip beside %0d active users at 127",
                   set, user, late_users);
          rises++;
        end
      end
    end
    if (rises == 0)
      fail("case has no user rising from delay 0 to 127 with an extra slip in a set with three or more active users at 127; the run needs one");
  endtask

  // For the set p + 1 after each set p with 16 active users at delay 127: cycles from the sample
  // that completes it to the first soft output of set p - 2, which leaves once the solve of p has
  // ended and the factorization of p + 1 may start.
  task automatic report_factor_lead(input string prefix = "");
    int late_users;
    int users;
    int complete;
    int lead;
    int least;
    least = WATCHDOG_CYCLES;
    for (int set = 2; set < soft_total / 16 + 1; set++) begin
      late_users = 0;
      for (int user = 0; user < 16; user++)
        if (user_active(set, user) && case_track[16 * set + user][70:64] == 7'd127)
          late_users++;
      if (late_users < 16)
        continue;
      complete = sample_cycle[128 * (set + 1) + largest_delay(set + 1, users) + 127];
      lead = soft_cycle[16 * (set - 2)] - complete;
      if (lead < least)
        least = lead;
      $display("set %0d complete %0d cycles before the first soft output of set %0d; first soft outputs of sets %0d and %0d %0d cycles apart",
               set + 1, lead, set - 2, set - 2, set - 1, soft_cycle[16 * (set - 1)] - soft_cycle[16 * (set - 2)]);
    end
    if (least < WATCHDOG_CYCLES)
      $display("FIGURE %sfactor_lead_cycles %0d", prefix, least);
  endtask

  // Cycles from the sample that completes set s + 2 to the first soft output of set s, for the
  // timed sets only, because users that end on one sample are despread one after another and start
  // the solve later for that reason alone.
  function automatic void solve_gaps(output int gaps [$], output int sets [$]);
    int largest;
    int users;
    gaps.delete();
    sets.delete();
    for (int set = 0; set < soft_total / 16; set++) begin
      largest = largest_delay(set + 2, users);
      if (users == 1) begin
        gaps.push_back(soft_cycle[16 * set] - sample_cycle[128 * (set + 2) + largest + 127]);
        sets.push_back(set);
      end
    end
  endfunction

  function automatic int least_gap(input int gaps [$]);
    int least;
    least = gaps.size() > 0 ? gaps[0] : 0;
    foreach (gaps[index])
      if (gaps[index] < least)
        least = gaps[index];
    return least;
  endfunction

  // A wait is the excess over the fastest timed set. In the solve-wait run the waits are figures
  // only, since an engine that meets its period budget can still wait there behind the
  // despreading queue.
  task automatic report_waits(input string prefix = "");
    int gaps [$];
    int sets [$];
    int reference;
    int longest;
    int waits;
    solve_gaps(gaps, sets);
    reference = least_gap(gaps);
    waits = 0;
    longest = 0;
    foreach (gaps[index]) begin
      if (gaps[index] > reference + wait_margin)
        waits++;
      if (gaps[index] - reference > longest)
        longest = gaps[index] - reference;
    end
    $display("solve of set s + 2 waited in %0d of %0d sets, by up to %0d cycles; %0d cycles from its last sample to the first soft output of set s without a wait",
             waits, gaps.size(), longest, reference);
    $display("FIGURE %ssolve_waits %0d", prefix, waits);
    $display("FIGURE %ssolve_wait_cycles %0d", prefix, longest);
  endtask

  // The workload has no despreading queue, so at line rate every solve from set 2 on must start as
  // early after its set's last sample as the fastest one did.
  task automatic check_solve_gaps();
    int gaps [$];
    int sets [$];
    int reference;
    int longest;
    int longest_set;
    int late;
    solve_gaps(gaps, sets);
    if (gaps.size() < 3) begin
      fail($sformatf("case has %0d timed sets, too few to compare the solve gaps", gaps.size()));
      return;
    end
    reference = least_gap(gaps);
    late = 0;
    longest = 0;
    longest_set = 0;
    foreach (gaps[index]) begin
      if (sets[index] < 2)
        continue;
      if (gaps[index] - reference > longest) begin
        longest = gaps[index] - reference;
        longest_set = sets[index];
      end
      if (gaps[index] > reference + wait_margin)
        late++;
    end
    if (late > 0)
      fail($sformatf("solve of set s + 2 waited in %0d of %0d sets from 2 on, by up to %0d cycles (set %0d) over the least gap of %0d; the margin is %0d",
                     late, gaps.size() - 2, longest, longest_set, reference, wait_margin));
    else
      $display("solve gaps from set 2 on at most %0d cycles over the least of %0d, within the margin of %0d",
               longest, reference, wait_margin);
  endtask

  // The tracking of set s is first offered only once sample 128s - k has been accepted, the
  // latest phase that the solve-wait run offers. check_tracking_lead holds the other side.
  task automatic check_tracking_phase();
    int margin;
    int least;
    int early;
    int first_early;
    int last_sample;
    least = WATCHDOG_CYCLES;
    early = 0;
    first_early = 0;
    for (int set = 1; set <= set_total; set++) begin
      last_sample = 128 * set - track_lead_samples;
      margin = track_offered[set] - sample_cycle[last_sample];
      if (margin <= 0) begin
        if (early == 0)
          first_early = set;
        early++;
      end
      if (margin < least)
        least = margin;
    end
    if (early > 0)
      fail($sformatf("tracking of %0d of %0d sets offered before sample 128s - %0d was accepted (first set %0d, at worst %0d cycles early)",
                     early, set_total, track_lead_samples, first_early, 1 - least));
    else
      $display("tracking of each set offered at least %0d cycles after sample 128s - %0d was accepted", least,
               track_lead_samples);
  endtask

  // User 0 of set s must be offered at least the interface's tracking bound before sample 128s is
  // due at line rate. The block's side of the bound is held by check_sample_holds.
  task automatic check_tracking_lead();
    int lead;
    int least;
    int short_sets;
    int first_short;
    least = WATCHDOG_CYCLES;
    short_sets = 0;
    first_short = 0;
    for (int set = 1; set <= set_total; set++) begin
      lead = sample_epoch + sample_spacing * 128 * set - track_offered[set];
      if (lead < TRACK_HOLD_CYCLES) begin
        if (short_sets == 0)
          first_short = set;
        short_sets++;
      end
      if (lead < least)
        least = lead;
    end
    if (short_sets > 0)
      fail($sformatf("tracking of %0d of %0d sets offered less than %0d cycles before their first sample was due (first set %0d, at worst %0d cycles)",
                     short_sets, set_total, TRACK_HOLD_CYCLES, first_short, least));
    else
      $display("tracking of each set offered at least %0d cycles before its first sample was due", least);
  endtask

  // A due sample must be taken within one sample period of its offer, or the block falls behind
  // the line. The tracking rule may hold the samples of a set until its transfers are complete,
  // which the interface bounds from the first offer of user 0, and after a core reset the
  // transfers of set 0 also wait for the configuration copy.
  function automatic int hold_allowed(input int index);
    int set;
    int tracked;
    set = index / 128;
    tracked = track_offered[set] + TRACK_HOLD_CYCLES + (set == 0 && copy_after_reset ? copy_cycles : 0);
    return tracked - sample_offered[index] > sample_spacing ? tracked - sample_offered[index] : sample_spacing;
  endfunction

  task automatic check_sample_holds();
    int hold;
    int over;
    int first_over;
    int first_hold;
    int first_allowed;
    over = 0;
    first_over = 0;
    first_hold = 0;
    first_allowed = 0;
    for (int index = 0; index < sample_next; index++) begin
      hold = sample_cycle[index] - sample_offered[index];
      if (hold > hold_longest)
        hold_longest = hold;
      if (hold > hold_allowed(index)) begin
        if (over == 0) begin
          first_over = index;
          first_hold = hold;
          first_allowed = hold_allowed(index);
        end
        over++;
      end
    end
    if (over > 0)
      fail($sformatf("%0d due samples held longer than the interface allows (first sample %0d, %0d cycles against %0d)",
                     over, first_over, first_hold, first_allowed));
  endtask

  task automatic report_holds(input string prefix = "");
    $display("FIGURE %ssample_hold_cycles %0d", prefix, hold_longest);
  endtask

  // Only for runs at line rate with the decoder always ready
  task automatic check_latency();
    int worst;
    worst = worst_latency();
    if (worst > latency_limit)
      fail($sformatf("worst latency %0d cycles, over the limit of %0d (four symbol periods)", worst, latency_limit));
  endtask

  task automatic report_spacing();
    int first;
    int last;
    int sets;
    sets = soft_total / 16;
    first = soft_cycle[16 * 3 + 15];
    last = soft_cycle[16 * (sets - 1) + 15];
    $display("FIGURE cycles_per_set %0d", (last - first + (sets - 4) / 2) / (sets - 4));
  endtask

  // The first transfer of a set is offered a fixed time after the engine's solve of set s + 2,
  // apart from the cycles that the output unit's first read waits at the vector memory. A change
  // of the engine's program costs whole cycles in every set, so the span from set 1 to the last
  // set but one must be within one cycle a set of the specification's figure. The last set is
  // left out, since the case has no samples after it and its offer comes a cycle early.
  task automatic check_engine_cycles();
    int sets;
    int spans;
    int span;
    int expected;
    sets = soft_total / 16;
    spans = sets - 3;
    span = soft_offer_cycle[sets - 2] - soft_offer_cycle[1];
    expected = ENGINE_SET_CYCLES * spans;
    $display("FIGURE engine_cycles_per_set %0d", (span + spans / 2) / spans);
    $display("note: first transfers of sets 1 and %0d offered %0d cycles apart, %0d sets of %0d cycles give %0d",
             sets - 2, span, spans, ENGINE_SET_CYCLES, expected);
    $write("note: spacing of the first offers from set 1 on:");
    for (int set = 2; set < sets; set++)
      $write(" %0d", soft_offer_cycle[set] - soft_offer_cycle[set - 1]);
    $write("\n");
    if (span - expected >= spans || expected - span >= spans)
      fail($sformatf("engine takes %0d cycles over %0d sets against %0d, outside one cycle a set", span, spans,
                     expected));
  endtask

  // Set t may only be accepted after set t - 4 can have been despread.
  task automatic check_lookahead();
    int first_sample;
    for (int index = 64; index < track_next; index++) begin
      first_sample = 128 * (index / 16 - 3) - 1;
      if (track_cycle[index] <= sample_cycle[first_sample]) begin
        fail($sformatf("tracking of set %0d user %0d accepted in cycle %0d, but sample %0d came only in cycle %0d",
                       index / 16, index % 16, track_cycle[index], first_sample, sample_cycle[first_sample]));
        break;
      end
    end
  endtask

  // Runs
  task automatic run_case(input string name, input int samples, input int tracking, input int soft_ready_percent);
    load_case(name);
    power_up();
    configure(0);
    start_traffic(samples, tracking, soft_ready_percent);
    follow_config_changes();
    wait_outputs();
    check_lookahead();
    if (samples == LINE_RATE && soft_ready_percent == 100) begin
      check_latency();
      check_sample_holds();
    end
    check_status(16'(case_info[3]), 16'(soft_total / 16));
  endtask

  // The bench of the sign-off takes twelve runs at most, so the solve-wait run carries this case as
  // its second part, with figures of its own. +test=queue runs it alone.
  task automatic run_queue();
    string case_name;
    if (!$value$plusargs("queue_case=%s", case_name))
      case_name = "queue";
    hold_longest = 0;
    run_case(case_name, LINE_RATE, LATEST, 100);
    check_queue_sets();
    check_tracking_phase();
    check_tracking_lead();
    report_latency("queue_");
    report_holds("queue_");
    report_waits("queue_");
    report_factor_lead("queue_");
  endtask

  function automatic string phase_name(input int phase);
    if (phase == SOLVE_PHASE)
      return "solve";
    if (phase == ESTIMATE_PHASE)
      return "estimate";
    return "factorization";
  endfunction

  // Waits for the port event that places a reset in the given phase of set p, then for the offset.
  task automatic place_core_reset(input int phase, input int set, output string where);
    int anchor;
    int offset;
    int last_sample;
    int users;
    if (phase == SOLVE_PHASE) begin
      last_sample = 128 * set + largest_delay(set, users) + 127;
      wait_samples(last_sample + 1);
      anchor = sample_cycle[last_sample];
      offset = $urandom_range(SOLVE_RESET_LAST, SOLVE_RESET_FIRST);
    end else begin
      while (soft_next <= 16 * (set - 2))
        @(negedge clk);
      anchor = soft_cycle[16 * (set - 2)];
      offset = phase == ESTIMATE_PHASE ? $urandom_range(ESTIMATE_RESET_LAST, 0)
                                       : $urandom_range(FACTOR_RESET_LAST, FACTOR_RESET_FIRST);
    end
    if (late_reset)
      offset += 128 * sample_spacing;
    if (phase == SOLVE_PHASE)
      where = $sformatf("solve of set %0d, %0d cycles after its last sample", set, offset);
    else
      where = $sformatf("%s of set %0d, %0d cycles after the first soft output of set %0d",
                        phase_name(phase), set + 2, offset, set - 2);
    while (cycle < anchor + offset)
      @(negedge clk);

    // The solve of p has not ended while set p - 2 has not started to leave, and the estimate and
    // factorization of p + 2 come before the solve of p + 1, whose set p - 1 has not left.
    if (phase == SOLVE_PHASE && soft_next > 16 * (set - 2))
      fail($sformatf("core reset meant for the %s came after the first soft output of set %0d", where, set - 2));
    if (phase != SOLVE_PHASE && (soft_next > 16 * (set - 1) || track_next < 16 * (set + 3)))
      fail($sformatf("core reset meant for the %s found %0d soft outputs and %0d tracking transfers taken",
                     where, soft_next, track_next));
  endtask

  // Each reset restarts the case from set 0. The copy that every core reset asks for changes the
  // handshake's parity, so the two runs meet each phase at both parities.
  task automatic run_core_reset(input int commits);
    int hold;
    int set;
    string where;
    load_case("workload");
    power_up();
    configure(0);
    for (int count = 1; count < commits; count++) begin
      ring_write(COMMIT, 16'h0001);
      repeat (20) @(posedge clk);
    end
    start_traffic(LINE_RATE, JUST_IN_TIME, 100);
    poll_on = 1'b1;
    fork
      ring_poll();
    join_none
    for (int phase = SOLVE_PHASE; phase <= FACTOR_PHASE; phase++) begin
      set = $urandom_range(5, 3);
      place_core_reset(phase, set, where);
      check_sample_holds();
      hold = $urandom_range(6, 2);
      $display("core reset in the %s, after %0d samples and %0d soft outputs, %0d cycles", where, sample_next,
               soft_next, hold + 1);
      core_reset(hold);
    end
    wait_outputs();
    copy_watch = 1'b0;
    poll_on = 1'b0;
    ring_drain();
    check_lookahead();
    check_latency();
    check_sample_holds();
    report_holds();
    check_status(16'(case_info[3]), 16'(soft_total / 16));
    stop_traffic();
    check_status_core_reset(16'(case_info[3]), 16'(soft_total / 16), 16'(track_slips));
  endtask

  task automatic run_ring_reset();
    int tickets [5];
    logic [31:0] answer;
    logic [15:0] expected [5] = '{16'h0000, 16'h0000, 16'hFFFF, 16'h0000, BLOCK_ID_VALUE};
    logic [7:0] addresses [5] = '{CONTROL, NOISE_LOADING, USER_MASK, COMMIT, BLOCK_ID};
    logic [6:0] foreign [3] = '{NEXT_NODE, 7'h14, 7'h55};
    logic [31:0] frames [$];
    logic [15:0] value;
    int sets_before;
    load_case("workload");
    power_up();
    configure(0);
    start_traffic(LINE_RATE, JUST_IN_TIME, 100);
    wait_samples(128 * 5 + $urandom_range(127, 0));
    ring_check(BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");
    @(posedge ring_clk);
    #7.3;
    $display("ring reset after %0d samples and %0d soft outputs", sample_next, soft_next);
    ring_rst_n = 1'b0;
    repeat ($urandom_range(5, 2)) @(posedge ring_clk);
    foreach (addresses[index])
      ring_issue(frame(NODE, 1'b0, addresses[index], 16'h3C5A), tickets[index]);
    @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    mirror_enable = 1'b0;
    mirror_noise = 16'h0000;
    mirror_mask = 16'hFFFF;
    foreach (tickets[index]) begin
      ring_collect(tickets[index], answer);
      if (answer != frame(NODE, 1'b0, addresses[index], expected[index]))
        fail($sformatf("read of 0x%02h after the ring reset came back as %08h, expected data %04h",
                       addresses[index], answer, expected[index]));
    end

    // Registers written without a commit leave the core's configuration alone.
    ring_write(NOISE_LOADING, 16'h7FFF);
    ring_write(USER_MASK, 16'h0F0F);
    ring_check(NOISE_LOADING, 16'h7FFF, "NOISE_LOADING");
    ring_check(USER_MASK, 16'h0F0F, "USER_MASK");

    // COMMIT writes for other nodes copy nothing here, so the outputs stay bit exact.
    frames.delete();
    foreach (foreign[index]) begin
      frames.push_back(frame(foreign[index], 1'b1, COMMIT, 16'h0001));
      frames.push_back(frame(NODE, 1'b0, COMMIT, 16'hFFFF));
    end
    ring_burst(frames, "COMMIT for other nodes");

    // A second ring reset with the first read late, then SET_COUNT refreshed from the core
    ring_reset_first_read(SET_COUNT, value);
    if (value != 16'h0000)
      fail($sformatf("first read of SET_COUNT (0x08) after a ring reset returned %04h, expected the reset value 0000",
                     value));
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    sets_before = soft_next / 16;
    repeat (12) @(posedge ring_clk);
    ring_read(SET_COUNT, value);
    if (int'(value) < sets_before || int'(value) > soft_next / 16)
      fail($sformatf("SET_COUNT (0x08) reads %0d after a ring reset, but %0d to %0d sets left in the last 12 ring cycles",
                     value, sets_before, soft_next / 16));

    // Status reads around the window, each after a ring reset across the end of a set
    check_status_window_sets();
    wait_outputs();
    check_lookahead();
    check_latency();
    check_sample_holds();
    report_holds();
    check_status(16'(case_info[3]), 16'(soft_total / 16));
  endtask

  // Any other hold of a set's first transfer is shorter than the tracking bound.
  task automatic run_lookahead();
    run_case("workload", LINE_RATE, lookahead_behind ? JUST_IN_TIME : NEVER_IDLE, 100);
    report_holds();
    if (lookahead_longest <= TRACK_HOLD_CYCLES)
      fail($sformatf("the look-ahead bound held a set's first transfer for at most %0d cycles at once, not more than %0d",
                     lookahead_longest, TRACK_HOLD_CYCLES));
    else
      $display("the look-ahead bound held a set's first transfer for %0d cycles, at most %0d at once",
               lookahead_blocked, lookahead_longest);
  endtask

  task automatic run_long_stall();
    int stall_start;
    load_case("workload");
    power_up();
    configure(0);
    start_traffic(LINE_RATE, JUST_IN_TIME, 100);
    while (soft_next < 8)
      @(negedge clk);
    soft_stall = 1'b1;
    stall_start = cycle;
    stall_blocked = 0;
    repeat (40000) @(negedge clk);
    soft_stall = 1'b0;
    $display("decoder stalled from cycle %0d for 40000 cycles at output %0d; smp_ready held a sample back for %0d cycles",
             stall_start, soft_next, stall_blocked);
    if (stall_blocked == 0)
      fail("smp_ready never fell during the decoder stall");
    wait_outputs();
    check_lookahead();
    check_status(16'(case_info[3]), 16'(soft_total / 16));
  endtask

  task automatic run_register_map();
    logic [31:0] frames [$];
    logic [6:0] others [$] = '{7'h14, 7'h17, 7'h11, 7'h1D, 7'h05, 7'h35, 7'h55, 7'h00, 7'h7F, NEXT_NODE};
    logic [15:0] value;
    logic [31:0] random_frame;
    int ticket;
    logic [31:0] answer;

    load_case("workload");
    power_up();
    soft_on = 1'b1;
    soft_expected = 0;
    last_soft_cycle = cycle;

    // Reset values of the whole map, with frames for other nodes in between
    for (int base = 0; base < 256; base += 16) begin
      frames.delete();
      for (int address = base; address < base + 16; address++) begin
        frames.push_back(frame(NODE, 1'b0, 8'(address), 16'($urandom)));
        if (address % 4 == 0)
          frames.push_back(frame(others[$urandom_range(others.size() - 1, 0)], 1'($urandom), 8'(address),
                                 16'($urandom)));
      end
      ring_burst(frames, "reset values");
    end

    // Read-write registers, every bit both ways
    for (int pattern = 0; pattern < 4; pattern++) begin
      value = pattern == 0 ? 16'hFFFF : pattern == 1 ? 16'h0000 : pattern == 2 ? 16'hA5A5 : 16'h5A5A;
      frames.delete();
      frames.push_back(frame(NODE, 1'b1, CONTROL, value));
      frames.push_back(frame(NODE, 1'b1, NOISE_LOADING, value));
      frames.push_back(frame(NODE, 1'b1, USER_MASK, ~value));
      frames.push_back(frame(NODE, 1'b0, CONTROL, 16'h0000));
      frames.push_back(frame(NODE, 1'b0, NOISE_LOADING, 16'h0000));
      frames.push_back(frame(NODE, 1'b0, USER_MASK, 16'h0000));
      ring_burst(frames, "read-write registers");
    end

    // Read-only and unknown addresses ignore writes
    frames.delete();
    frames.push_back(frame(NODE, 1'b1, CONTROL, 16'h0001));
    frames.push_back(frame(NODE, 1'b1, NOISE_LOADING, 16'h1357));
    frames.push_back(frame(NODE, 1'b1, USER_MASK, 16'h8642));
    for (int address = 4; address < 256; address++)
      if (address < 8'h10 || address % 7 == 0 || address >= 8'h80)
        frames.push_back(frame(NODE, 1'b1, 8'(address), 16'hFFFF ^ 16'(address)));
    ring_burst(frames, "writes to read-only and unknown addresses");
    for (int base = 0; base < 256; base += 32) begin
      frames.delete();
      for (int address = base; address < base + 32; address++)
        frames.push_back(frame(NODE, 1'b0, 8'(address), 16'h0000));
      ring_burst(frames, "map after writes");
    end

    // Writes for other nodes pass through and change nothing here
    frames.delete();
    foreach (others[index]) begin
      frames.push_back(frame(others[index], 1'b1, NOISE_LOADING, 16'hDEAD));
      frames.push_back(frame(others[index], 1'b1, CONTROL, 16'h0000));
      frames.push_back(frame(NODE, 1'b0, NOISE_LOADING, 16'h0000));
      frames.push_back(frame(others[index], 1'b0, USER_MASK, 16'hBEEF));
      frames.push_back(frame(others[index], 1'b1, COMMIT, 16'h0001));
      frames.push_back(frame(NODE, 1'b0, COMMIT, 16'h0000));
    end
    frames.push_back(frame(NODE, 1'b0, CONTROL, 16'h0000));
    ring_burst(frames, "frames for other nodes");

    // Random interleaving, with back-pressure on both ring ports
    next_accept_percent = 40;
    return_percent = 60;
    ring_gap_max = 3;
    for (int round = 0; round < 6; round++) begin
      frames.delete();
      for (int count = 0; count < 24; count++) begin
        case ($urandom_range(5, 0))
          0: random_frame = frame(NODE, 1'b0, 8'($urandom_range(15, 0)), 16'($urandom));
          1: random_frame = frame(NODE, 1'b1, 8'($urandom_range(2, 0)), 16'($urandom));
          2: random_frame = frame(NEXT_NODE, 1'($urandom), 8'($urandom), 16'($urandom));
          3: random_frame = frame(NODE, 1'b0, 8'($urandom), 16'($urandom));
          default: random_frame = $urandom;
        endcase
        if (random_frame[31:25] == NODE && random_frame[24] && random_frame[23:16] == COMMIT)
          random_frame[24] = 1'b0;
        frames.push_back(random_frame);
      end
      ring_burst(frames, "interleaved frames");
    end
    next_accept_percent = 100;
    return_percent = 100;
    ring_gap_max = 0;

    // COMMIT pending: the core is held in reset, so no copy can be acknowledged.
    @(posedge clk);
    #(clk_half * 0.4);
    rst_n = 1'b0;
    ring_write(CONTROL, 16'h0001);
    ring_write(NOISE_LOADING, 16'h0100);
    ring_write(USER_MASK, 16'h00FF);
    ring_write(COMMIT, 16'h0001);
    ring_write(COMMIT, 16'h0001);
    ring_read(COMMIT, value);
    if (value[0] != 1'b1)
      fail($sformatf("COMMIT reads %04h with a copy waiting while the core is in reset", value));
    repeat (5) @(posedge ring_clk);
    ring_read(COMMIT, value);
    if (value[0] != 1'b1)
      fail($sformatf("COMMIT reads %04h later with the copy still waiting", value));
    @(posedge clk);
    #(clk_half * 0.3);
    rst_n = 1'b1;
    for (int attempt = 0; attempt < 100 && value[0]; attempt++) begin
      repeat (4) @(posedge ring_clk);
      ring_read(COMMIT, value);
    end
    if (value[0])
      fail("COMMIT pending bit never cleared after the core left reset");
    ring_check(CONTROL, 16'h0001, "CONTROL");

    // Status: a misordered user and two slips
    raise_status();
    ring_write(ERROR_FLAGS, 16'h0000);
    ring_write(SLIP_COUNT, 16'h0000);
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    ring_check(ERROR_FLAGS, TRACK_ORDER, "ERROR_FLAGS");
    ring_check(SLIP_COUNT, 16'd2, "SLIP_COUNT");

    // A ring reset clears the status until the core refreshes it
    ring_reset_first_read(ERROR_FLAGS, value);
    if (value != 16'h0000)
      fail($sformatf("first read of ERROR_FLAGS (0x09) after a ring reset returned %04h, expected the reset value 0000",
                     value));
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    ring_check(ERROR_FLAGS, TRACK_ORDER, "ERROR_FLAGS");
    ring_check(SLIP_COUNT, 16'd2, "SLIP_COUNT");
    ring_check(USER_MASK, 16'hFFFF, "USER_MASK");

    // Reset value, then the refreshed status, around the window after a ring reset
    check_status_window_static(ERROR_FLAGS, TRACK_ORDER, "ERROR_FLAGS");
    check_status_window_static(SLIP_COUNT, 16'd2, "SLIP_COUNT");

    // A core reset clears the status, which reaches the ring only once the core runs again
    track_on = 1'b0;
    check_status_core_reset(TRACK_ORDER, 16'd0, 16'd2);

    // Both resets together clear the status on both sides of the loop
    check_status_both_resets();
    ring_check(BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");
    ring_issue(frame(7'h7F, 1'b1, 8'hFF, 16'hFFFF), ticket);
    ring_collect(ticket, answer);
    if (answer != 32'hFFFF_FFFF)
      fail($sformatf("frame FFFFFFFF for node 7F came back as %08h", answer));
  endtask

  // Scan mode bypasses both reset synchronizers (interface, section Resets). A ring reset then
  // clears the registers while ring_rst_n is low, and a frame that waits at the release is taken on
  // the first ring_clk edge after it. The core's ports stay inactive while rst_n is low, which the
  // checks of every run hold.
  task automatic run_scan_resets();
    int ticket;
    int edges;
    logic [31:0] answer;
    bit tracking_open;

    ring_write(NOISE_LOADING, 16'h2C5A);
    @(posedge ring_clk);
    #7.3;
    scan_mode = 1'b1;

    @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    mirror_enable = 1'b0;
    mirror_noise = 16'h0000;
    mirror_mask = 16'hFFFF;
    ring_issue(frame(NODE, 1'b0, NOISE_LOADING, 16'h3C5A), ticket);
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_queue.size() > 0 && edges < 8) begin
      @(posedge ring_clk);
      #1;
      edges++;
    end
    if (edges != 1)
      fail($sformatf("scan mode: frame waiting at the release of ring_rst_n taken %0d ring_clk edges after it, expected the first",
                     edges));
    ring_collect(ticket, answer);
    if (answer != frame(NODE, 1'b0, NOISE_LOADING, 16'h0000))
      fail($sformatf("scan mode: read of NOISE_LOADING (0x01) after a ring reset came back as %08h, expected data 0000",
                     answer));

    @(posedge clk);
    #(clk_half * 0.5);
    tracking_open = trk_ready;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(clk_half * 0.5);
    rst_n = 1'b1;
    if (!tracking_open)
      fail("scan mode: trk_ready low before the core reset, so the reset could not be seen");

    repeat (4) @(posedge ring_clk);
    #7.3;
    scan_mode = 1'b0;
    ring_check(BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");
    ring_check(NOISE_LOADING, 16'h0000, "NOISE_LOADING");
  endtask

  // The estimate of set t writes the correlation bank that also holds set t - 2, whose C the solve
  // of set t - 1 reads, and it meets that solve only when the tracking of set t comes late. This
  // holds the first transfer of set t back until the given number of cycles after sample 128t - 1
  // was accepted (testbench notes, section Pivots).
  task automatic hold_tracking(input int set, input int hold_cycles);
    track_gate = 16 * set;
    wait_samples(128 * set);
    while (cycle < sample_cycle[128 * set - 1] + hold_cycles)
      @(negedge clk);
    track_gate = gate_after(set - 1);
  endtask

  task automatic run_pivots();
    load_case("pivots");
    power_up();
    configure(0);
    start_traffic(LINE_RATE, JUST_IN_TIME, 100);
    fork
      hold_tracking(HELD_SET, HELD_CYCLES);
    join_none
    follow_config_changes();
    wait_outputs();
    $display("tracking of set %0d first offered %0d cycles after sample %0d was accepted", HELD_SET,
             track_offered[HELD_SET] - sample_cycle[128 * HELD_SET - 1], 128 * HELD_SET - 1);
    if (track_offered[HELD_SET] - sample_cycle[128 * HELD_SET - 1] < HELD_CYCLES)
      fail($sformatf("tracking of set %0d offered before its hold ended", HELD_SET));
    check_lookahead();
    check_latency();
    check_sample_holds();
    check_status(16'(case_info[3]), 16'(soft_total / 16));
  endtask

  // Main
  initial begin
    int seed;
    string case_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    early_tracking = $test$plusargs("early_tracking");
    late_tracking = $test$plusargs("late_tracking");
    late_reset = $test$plusargs("late_reset");
    lookahead_behind = $test$plusargs("lookahead_behind");
    tracking_pause = $test$plusargs("tracking_pause");
    status_read_late = $test$plusargs("status_read_late");
    if (status_read_late)
      $display("note: +status_read_late takes each status read after a ring reset one ring cycle after the cycle it is checked for");
    void'($value$plusargs("decoder_drift=%d", decoder_drift));

    if (test_name == "workload") begin
      run_case("workload", LINE_RATE, JUST_IN_TIME, 100);
      check_solve_gaps();
      report_latency();
      report_holds();
    end else if (test_name == "solve_wait") begin
      if (!$value$plusargs("case=%s", case_name))
        case_name = "solve_wait";
      run_case(case_name, LINE_RATE, early_tracking ? JUST_IN_TIME : LATEST, 100);
      check_timed_sets();
      check_tracking_phase();
      check_tracking_lead();
      report_latency();
      report_holds();
      report_waits();
      stop_traffic();
      run_queue();
    end else if (test_name == "queue") begin
      run_queue();
    end else if (test_name == "throughput") begin
      run_case("workload", NEVER_IDLE, NEVER_IDLE, 80);
      report_spacing();
      check_engine_cycles();
    end else if (test_name == "slips") begin
      if (!$value$plusargs("slips_case=%s", case_name))
        case_name = "slips";
      run_case(case_name, LINE_RATE, JUST_IN_TIME, 100);
      check_slip_queue();
      report_holds();
    end else if (test_name == "stress") begin
      run_case("stress", LINE_RATE, JUST_IN_TIME, 100);
      stop_traffic();
      run_case("saturation", LINE_RATE, JUST_IN_TIME, 100);
      stop_traffic();
      run_case("scale_clip", LINE_RATE, JUST_IN_TIME, 100);
      report_holds();
    end else if (test_name == "backpressure") begin
      sample_gap_max = 40;
      track_gap_max = 6;
      ring_gap_max = 4;
      next_accept_percent = 50;
      return_percent = 60;
      run_case("slips", RANDOM_GAPS, RANDOM_GAPS, 50);
    end else if (test_name == "core_reset_odd") begin
      run_core_reset(1);
    end else if (test_name == "core_reset_even") begin
      run_core_reset(2);
    end else if (test_name == "ring_reset") begin
      run_ring_reset();
    end else if (test_name == "ring") begin
      run_register_map();
      run_scan_resets();
    end else if (test_name == "lookahead") begin
      run_lookahead();
    end else if (test_name == "long_stall") begin
      run_long_stall();
      stop_traffic();
      run_pivots();
    end else if (test_name == "pivots") begin
      run_pivots();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    repeat (10) @(posedge ring_clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
