// Vector-memory arbiter with the sky130 wrapper against the wrapper with read_issued stuck at 1
module vector_return (
  input logic             clk,
  input logic             reset_n,
  input logic [2:0]       request,
  input logic [2:0]       write,
  input logic [2:0][7:0]  address,
  input logic [2:0][47:0] write_data
);

  logic [2:0]  grant;
  logic [2:0]  read_valid;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [47:0] memory_write_data;
  logic [47:0] read_data;
  logic [47:0] changed_read_data;

  memory_arbiter #(.REQUESTERS(3), .ADDRESS_BITS(8), .DATA_BITS(48)) u_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .request           (request),
    .write             (write),
    .address           (address),
    .write_data        (write_data),
    .grant             (grant),
    .read_valid        (read_valid),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data)
  );

  mem_1p_256x48 u_reference (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  mem_1p_256x48_changed u_changed (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (changed_read_data)
  );

  // Starts in reset, later resets free
  logic [2:0]  started = 3'd0;
  logic [1:0]  read_access;
  logic [47:0] read_word;
  logic [47:0] returned_word;

  always_ff @(posedge clk) begin
    started <= {started[1:0], 1'b1};
    read_access <= {read_access[0], memory_enable & ~memory_write};
    read_word <= memory_write_data;
    returned_word <= read_word;
  end

  always_comb
    if (!started[0])
      assume (!reset_n);

  // A return needs a real read two cycles before and carries that read's word in both wrappers
  always_comb begin
    if (started[2]) begin
      assert (!(read_valid[0] && read_valid[1]) && !(read_valid[0] && read_valid[2])
              && !(read_valid[1] && read_valid[2]));
      if (read_valid != 3'b000) begin
        assert (read_access[1]);
        assert (read_data == returned_word);
        assert (changed_read_data == read_data);
      end
    end
  end

endmodule
