// Output unit against a changed copy, each behind its own vector-memory arbiter
module soft_output_miter (
  input logic        clk,
  input logic        reset_n,
  input logic [1:0]  other_request,
  input logic [1:0]  other_write,
  input logic        soft_ready,
  input logic        output_allowed,
  input logic [7:0]  output_sets,
  input logic [47:0] vector_read_data
);

  logic [1:0]       soft_valid;
  logic [1:0][3:0]  soft_user;
  logic [1:0][15:0] soft_i;
  logic [1:0][15:0] soft_q;
  logic [1:0]       soft_erasure;
  logic [1:0][1:0]  soft_slip;
  logic [1:0]       output_done;
  logic [1:0]       vector_request;
  logic [1:0][7:0]  vector_address;
  logic [1:0][2:0]  grant;
  logic [1:0][2:0]  read_valid;

  // Reference copy
  memory_arbiter #(.REQUESTERS(3), .ADDRESS_BITS(8), .DATA_BITS(48)) u_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .request           ({vector_request[0], other_request}),
    .write             ({1'b0, other_write}),
    .address           ({vector_address[0], 16'd0}),
    .write_data        ('0),
    .grant             (grant[0]),
    .read_valid        (read_valid[0]),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_write_data ()
  );

  soft_output u_reference (
    .clk               (clk),
    .reset_n           (reset_n),
    .soft_valid        (soft_valid[0]),
    .soft_ready        (soft_ready),
    .soft_user         (soft_user[0]),
    .soft_i            (soft_i[0]),
    .soft_q            (soft_q[0]),
    .soft_erasure      (soft_erasure[0]),
    .soft_slip         (soft_slip[0]),
    .output_allowed    (output_allowed),
    .output_sets       (output_sets),
    .output_done       (output_done[0]),
    .vector_request    (vector_request[0]),
    .vector_address    (vector_address[0]),
    .vector_grant      (grant[0][2]),
    .vector_read_valid (read_valid[0][2]),
    .vector_read_data  (vector_read_data)
  );

  // Changed copy
  memory_arbiter #(.REQUESTERS(3), .ADDRESS_BITS(8), .DATA_BITS(48)) u_changed_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .request           ({vector_request[1], other_request}),
    .write             ({1'b0, other_write}),
    .address           ({vector_address[1], 16'd0}),
    .write_data        ('0),
    .grant             (grant[1]),
    .read_valid        (read_valid[1]),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_write_data ()
  );

  soft_output_changed u_changed (
    .clk               (clk),
    .reset_n           (reset_n),
    .soft_valid        (soft_valid[1]),
    .soft_ready        (soft_ready),
    .soft_user         (soft_user[1]),
    .soft_i            (soft_i[1]),
    .soft_q            (soft_q[1]),
    .soft_erasure      (soft_erasure[1]),
    .soft_slip         (soft_slip[1]),
    .output_allowed    (output_allowed),
    .output_sets       (output_sets),
    .output_done       (output_done[1]),
    .vector_request    (vector_request[1]),
    .vector_address    (vector_address[1]),
    .vector_grant      (grant[1][2]),
    .vector_read_valid (read_valid[1][2]),
    .vector_read_data  (vector_read_data)
  );

  // Both start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!reset_n);

  // Every transfer equal, and the same memory traffic
  always_comb begin
    if (started && reset_n) begin
      assert (soft_valid[0] == soft_valid[1]);
      assert (output_done[0] == output_done[1]);
      assert (vector_request[0] == vector_request[1]);
      assert (vector_address[0] == vector_address[1]);
      if (soft_valid[0]) begin
        assert (soft_user[0] == soft_user[1]);
        assert (soft_i[0] == soft_i[1]);
        assert (soft_q[0] == soft_q[1]);
        assert (soft_erasure[0] == soft_erasure[1]);
        assert (soft_slip[0] == soft_slip[1]);
      end
    end
  end

endmodule
