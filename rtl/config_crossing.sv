// Carries the configuration from the ring domain into the core, and the status words back by a
// free-running toggle loop. A commit loads the held configuration and then toggles a request,
// which the core takes into a shadow and applies three cycles later unless the ring went into
// reset meanwhile. A core without a configuration asks for one with a level, and the ring
// answers with the held value. After either reset the core ignores request edges until the
// ring has been up for three cycles, so both sides realign without sending a copy. The status
// loop is cleared only when both resets are asserted, and a core reset alone only pauses it.

module config_crossing (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        commit,
  input  logic        control_enable,
  input  logic [15:0] noise_loading,
  input  logic [15:0] user_mask,
  output logic        commit_pending,
  output logic [15:0] status_set_count,
  output logic [4:0]  status_flags,
  output logic [15:0] status_slip_count,

  // Core side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        status_reset_n,
  input  logic        ring_alive,
  output logic        config_valid,
  output logic        config_enable,
  output logic [15:0] config_mask,
  output logic [15:0] config_sigma2,
  input  logic [15:0] sets_out,
  input  logic [4:0]  flags,
  input  logic [15:0] slip_count
);

  // Ring side
  logic        held_enable;
  logic [15:0] held_mask;
  logic [15:0] held_sigma2;
  logic        request_toggle;
  logic        toggle_next;
  logic        commit_waiting;
  logic [1:0]  free_history;
  logic        acknowledge_seen;
  logic        copy_wanted_seen;
  logic        channel_free;
  logic        load_commit;
  logic        answer_core;
  logic        status_seen;
  logic        status_acknowledge;

  // Core side
  logic        request_seen;
  logic        acknowledge;
  logic [2:0]  ring_history;
  logic        settled;
  logic        capture;
  logic        shadow_enable;
  logic [15:0] shadow_mask;
  logic [15:0] shadow_sigma2;
  logic [2:0]  shadow_age;
  logic        copy_wanted;
  logic        status_toggle;
  logic        status_acknowledge_seen;
  logic        core_running;
  logic        status_capture;
  logic [15:0] sampled_set_count;
  logic [4:0]  sampled_flags;
  logic [15:0] sampled_slip_count;
  logic [15:0] snapshot_set_count;
  logic [4:0]  snapshot_flags;
  logic [15:0] snapshot_slip_count;

  // Ring side: synchronizers from the core
  synchronizer u_sync_acknowledge (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  synchronizer u_sync_copy_wanted (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .data_in(copy_wanted),
    .data_out(copy_wanted_seen)
  );

  synchronizer u_sync_status_toggle (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .data_in(status_toggle),
    .data_out(status_seen)
  );

  // Ring side: request channel
  assign channel_free = (request_toggle == acknowledge_seen) & ~toggle_next;
  assign load_commit = channel_free & (commit | commit_waiting);
  // The acknowledge and the fall of copy_wanted come through separate synchronizers. Waiting
  // two cycles after the channel frees keeps an answered level from being answered twice.
  assign answer_core = channel_free & (&free_history) & copy_wanted_seen & ~commit & ~commit_waiting;
  assign commit_pending = commit_waiting | ~channel_free;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      held_enable <= 1'b0;
      held_mask <= 16'hffff;
      held_sigma2 <= 16'h0000;
      request_toggle <= 1'b0;
      toggle_next <= 1'b0;
      commit_waiting <= 1'b0;
      free_history <= 2'b00;
    end else begin
      if (load_commit) begin
        held_enable <= control_enable;
        held_mask <= user_mask;
        held_sigma2 <= noise_loading;
      end
      // The toggle leaves one ring cycle after the data, so the data has settled at the
      // core before the toggle can be seen there.
      toggle_next <= load_commit | answer_core;
      request_toggle <= request_toggle ^ toggle_next;
      commit_waiting <= (commit_waiting | commit) & ~load_commit;
      free_history <= {free_history[0], channel_free};
    end
  end

  // Ring side: status capture
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
      status_set_count <= 16'd0;
      status_flags <= 5'd0;
      status_slip_count <= 16'd0;
    end else begin
      status_acknowledge <= status_seen;
      if (status_seen != status_acknowledge) begin
        status_set_count <= snapshot_set_count;
        status_flags <= snapshot_flags;
        status_slip_count <= snapshot_slip_count;
      end
    end
  end

  // Core side: synchronizers from the ring
  synchronizer u_sync_request (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  synchronizer u_sync_status_acknowledge (
    .clk(clk),
    .reset_n(status_reset_n),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_seen)
  );

  // Core side: request detection
  // request_seen is valid two cycles after either reset, so edges are taken only after three.
  assign settled = ring_alive & (&ring_history);
  assign capture = settled & (request_seen != acknowledge);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_history <= 3'b000;
      acknowledge <= 1'b0;
    end else begin
      ring_history <= {ring_history[1:0], ring_alive};
      acknowledge <= request_seen;
    end
  end

  // Core side: shadow and apply
  always_ff @(posedge clk) begin
    if (capture) begin
      shadow_enable <= held_enable;
      shadow_mask <= held_mask;
      shadow_sigma2 <= held_sigma2;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_age <= 3'b000;
      config_valid <= 1'b0;
      config_enable <= 1'b0;
      config_mask <= 16'h0000;
      config_sigma2 <= 16'h0000;
      copy_wanted <= 1'b0;
    end else begin
      // A ring reset in the three cycles may have changed the held value under the capture.
      shadow_age <= {shadow_age[1:0], capture} & {3{ring_alive}};
      if (shadow_age[2] & ring_alive) begin
        config_valid <= 1'b1;
        config_enable <= shadow_enable;
        config_mask <= shadow_mask;
        config_sigma2 <= shadow_sigma2;
      end
      copy_wanted <= settled & ~config_valid & ~capture & ~(|shadow_age);
    end
  end

  // Core side: status snapshot
  // The snapshot has no reset, because a core reset that cleared it could meet the ring edge that
  // loads it. It takes the counts from a register one cycle behind them, so the words it captures
  // were stable for a whole cycle. At the edge that a core reset meets, that register can take a
  // mix of counts being cleared, so the toggle flips only while the core runs. Such a capture is
  // then never offered to the ring, and the next one replaces it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign status_capture = status_acknowledge_seen == status_toggle;

  always_ff @(posedge clk) begin
    sampled_set_count <= sets_out;
    sampled_flags <= flags;
    sampled_slip_count <= slip_count;
    if (status_capture) begin
      snapshot_set_count <= sampled_set_count;
      snapshot_flags <= sampled_flags;
      snapshot_slip_count <= sampled_slip_count;
    end
  end

  always_ff @(posedge clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      status_toggle <= 1'b0;
    end else if (status_capture & core_running) begin
      status_toggle <= ~status_toggle;
    end
  end

endmodule
