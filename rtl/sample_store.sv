// Sample intake into the even and odd sample memories
module sample_store (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic        config_valid,
  input  logic [7:0]  tracking_sets,
  input  logic [7:0]  despread_sets,

  output logic        sample0_write_enable,
  output logic [8:0]  sample0_write_address,
  output logic [31:0] sample0_write_data,
  output logic        sample1_write_enable,
  output logic [8:0]  sample1_write_address,
  output logic [31:0] sample1_write_data,

  output logic [14:0] samples_written
);

  logic        ready;
  logic        even_write;
  logic        odd_write;
  logic [8:0]  address;
  logic [23:0] sample;
  logic        transfer;
  logic [7:0]  tracked_ahead;
  logic [7:0]  room_ahead;
  logic        allowed;

  // Acceptance rule for sample n = samples_written
  assign tracked_ahead = tracking_sets - samples_written[14:7];
  assign room_ahead = despread_sets + 8'd8 - samples_written[14:7];
  assign allowed = config_valid && !tracked_ahead[7] && tracked_ahead != 8'd0 && !room_ahead[7] && room_ahead != 8'd0;

  assign transfer = smp_valid && ready;

  // Ready stays low while a write is in flight, because samples_written only counts it one cycle
  // after the write enable. This also keeps smp_ready straight from a flop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
      samples_written <= '0;
    end else begin
      ready <= allowed && !transfer && !even_write && !odd_write;
      even_write <= transfer && !samples_written[0];
      odd_write <= transfer && samples_written[0];
      if (even_write || odd_write) begin
        samples_written <= samples_written + 15'd1;
      end
    end
  end

  // The write port registers load every cycle, since only the cycle after a transfer is used.
  always_ff @(posedge clk) begin
    address <= samples_written[9:1];
    sample <= {smp_q, smp_i};
  end

  assign smp_ready = ready;

  assign sample0_write_enable = even_write;
  assign sample0_write_address = address;
  assign sample0_write_data = {8'd0, sample};
  assign sample1_write_enable = odd_write;
  assign sample1_write_address = address;
  assign sample1_write_data = {8'd0, sample};

endmodule
