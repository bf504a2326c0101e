`timescale 1ns / 1ps

// Reset from an unknown state: the control outputs must be known once the reset is released
module reset_check_tb;

  localparam realtime CLK_HALF = 4.34ns;
  localparam realtime RING_HALF = 25ns;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 3;
  localparam int IDLE_CYCLES = 400;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_ready;
  logic        trk_ready;
  logic        soft_valid;
  logic [3:0]  soft_user;
  logic [15:0] soft_i;
  logic [15:0] soft_q;
  logic        soft_erasure;
  logic [1:0]  soft_slip;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  mud_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .trk_valid     (1'b0),
    .trk_ready     (trk_ready),
    .trk_user      (4'd0),
    .trk_code      (64'd0),
    .trk_delay     (7'd0),
    .trk_slip      (2'd0),
    .soft_valid    (soft_valid),
    .soft_ready    (1'b1),
    .soft_user     (soft_user),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .soft_erasure  (soft_erasure),
    .soft_slip     (soft_slip),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (32'd0),
    .ring_in_node  (7'h15),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  // The ring clock starts off the core clock's edges, as the two are asynchronous.
  initial begin
    #7.3ns;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int errors = 0;

  task automatic report(string domain, string name, string value);
    errors++;
    if (errors <= 10)
      $display("RESET CHECK: %s output %s is %s at %0t", domain, name, value, $time);
  endtask

  // Core domain: smp_ready, trk_ready, soft_valid, scan_out
  initial begin
    wait (rst_n === 1'b1);
    repeat (RELEASE_EDGES) @(posedge clk);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if ($isunknown(smp_ready)) report("clk", "smp_ready", $sformatf("%b", smp_ready));
      if ($isunknown(trk_ready)) report("clk", "trk_ready", $sformatf("%b", trk_ready));
      if ($isunknown(soft_valid)) report("clk", "soft_valid", $sformatf("%b", soft_valid));
      if ($isunknown(scan_out)) report("clk", "scan_out", $sformatf("%b", scan_out));
    end
    core_checked = 1'b1;
  end

  // Ring domain: ring_in_ready, ring_out_valid
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (RELEASE_EDGES) @(posedge ring_clk);
    repeat (IDLE_CYCLES) begin
      @(negedge ring_clk);
      if ($isunknown(ring_in_ready)) report("ring_clk", "ring_in_ready", $sformatf("%b", ring_in_ready));
      if ($isunknown(ring_out_valid)) report("ring_clk", "ring_out_valid", $sformatf("%b", ring_out_valid));
    end
    ring_checked = 1'b1;
  end

  // Both resets are asserted from the unknown state and held for a few cycles of the slower clock.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #3.1ns;
    rst_n = 1'b1;
    #5.2ns;
    ring_rst_n = 1'b1;
    wait (core_checked && ring_checked);
    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d clk and %0d ring_clk cycles with every control output known",
               IDLE_CYCLES, IDLE_CYCLES);
    end else begin
      $error("RESET CHECK FAIL: %0d unknown control output samples", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("RESET CHECK FAIL: time-out");
    $finish;
  end

endmodule
