`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist
module scan_check_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  mud_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .trk_valid     (1'b0),
    .trk_ready     (),
    .trk_user      (4'd0),
    .trk_code      (64'd0),
    .trk_delay     (7'd0),
    .trk_slip      (2'd0),
    .soft_valid    (),
    .soft_ready    (1'b0),
    .soft_user     (),
    .soft_i        (),
    .soft_q        (),
    .soft_erasure  (),
    .soft_slip     (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_ready (),
    .ring_in_data  (32'd0),
    .ring_in_node  (7'h15),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift mode: both clocks at 40 ns, asynchronous to each other
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #7.3ns;
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  int lengths [CHAINS];
  bit finished [CHAINS];
  int failures = 0;

  initial begin
    foreach (lengths[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
    end
  end

  // Each chain takes a 0011 flush of twice its length, then random bits of twice its length.
  // A bit driven on a falling edge must come out at the falling edge exactly a chain length later.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam string CLOCK = chain < CLK_CHAINS ? "clk" : "ring_clk";
    wire shift_clock = chain < CLK_CHAINS ? clk : ring_clk;
    logic drive = 1'b0;
    assign scan_in[chain] = drive;

    initial begin
      bit pattern [$];
      bit received [$];
      int length;
      int flush_errors;
      int random_errors;
      int lag;

      #1ns;
      length = lengths[chain];
      for (int index = 0; index < 2 * length; index++) pattern.push_back(index[1]);
      for (int index = 0; index < 2 * length; index++) pattern.push_back(1'($urandom));

      for (int cycle = 0; cycle < pattern.size() + length; cycle++) begin
        @(negedge shift_clock);
        received.push_back(scan_out[chain]);
        drive = cycle < pattern.size() ? pattern[cycle] : 1'b0;
      end

      // received[k] was sampled just before pattern[k] was driven, so pattern[k] is at received[k + length]
      flush_errors = 0;
      random_errors = 0;
      foreach (pattern[index]) begin
        if (received[index + length] != pattern[index]) begin
          if (index < 2 * length) flush_errors++;
          else random_errors++;
        end
      end

      if (flush_errors == 0 && random_errors == 0) begin
        $display("chain %0d on %s: %0d flops, flush and random pattern out after exactly %0d cycles",
                 chain, CLOCK, length, length);
      end else begin
        failures++;
        lag = -1;
        for (int trial = 0; trial <= 2 * length && lag < 0; trial++) begin
          automatic bit same = 1'b1;
          for (int index = 2 * length; index < pattern.size() && index + trial < received.size() && same; index++)
            if (received[index + trial] != pattern[index]) same = 1'b0;
          if (same) lag = trial;
        end
        if (lag >= 0)
          $display("SCAN CHECK FAIL: chain %0d: %0d flush and %0d random bits wrong; the random pattern comes out after %0d cycles, expected %0d",
                   chain, flush_errors, random_errors, lag, length);
        else
          $display("SCAN CHECK FAIL: chain %0d: %0d flush and %0d random bits wrong; the random pattern comes out at no lag up to %0d",
                   chain, flush_errors, random_errors, 2 * length);
      end
      finished[chain] = 1'b1;
    end
  end

  initial begin
    #2ns;
    wait (finished.and());
    if (failures == 0) begin
      $display("SCAN CHECK PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN CHECK FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("SCAN CHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
