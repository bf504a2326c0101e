// Read returns of the correlation-memory arbiter against the access that the macro saw
module memory_return (
  input logic            clk,
  input logic            reset_n,
  input logic [1:0]      request,
  input logic [1:0]      write,
  input logic [1:0][7:0] address
);

  logic [1:0] grant;
  logic [1:0] read_valid;
  logic       memory_enable;
  logic       memory_write;

  memory_arbiter #(.REQUESTERS(2), .ADDRESS_BITS(8), .DATA_BITS(64)) u_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .request           (request),
    .write             (write),
    .address           (address),
    .write_data        ('0),
    .grant             (grant),
    .read_valid        (read_valid),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (),
    .memory_write_data ()
  );

  // Starts in reset, then runs with reset_n high
  logic [2:0] started = 3'd0;
  logic [1:0] read_access;

  always_ff @(posedge clk) begin
    started <= {started[1:0], 1'b1};
    read_access <= {read_access[0], memory_enable & ~memory_write};
  end

  always_comb begin
    if (!started[0])
      assume (!reset_n);
    else
      assume (reset_n);
  end

  // A read return needs a read, not a write, two cycles before it
  always_comb begin
    if (started[2]) begin
      assert (!(read_valid[0] && read_valid[1]));
      if (read_valid != 2'b00)
        assert (read_access[1]);
    end
  end

endmodule
