// Fixed-priority access to one single-port memory, requester 0 first. The granted request is
// registered into the memory inputs at the end of the grant cycle, and a granted read is
// answered with read_valid three cycles after its grant, when the wrapper's read_data holds
// the word. A requester holds its request and payload until it sees its grant.

module memory_arbiter #(
  parameter int REQUESTERS = 2,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic [REQUESTERS-1:0]                    request,
  input  logic [REQUESTERS-1:0]                    write,
  input  logic [REQUESTERS-1:0][ADDRESS_BITS-1:0]  address,
  input  logic [REQUESTERS-1:0][DATA_BITS-1:0]     write_data,
  output logic [REQUESTERS-1:0]                    grant,
  output logic [REQUESTERS-1:0]                    read_valid,

  output logic                                     memory_enable,
  output logic                                     memory_write,
  output logic [ADDRESS_BITS-1:0]                  memory_address,
  output logic [DATA_BITS-1:0]                     memory_write_data
);

  logic                    selected_write;
  logic [ADDRESS_BITS-1:0] selected_address;
  logic [DATA_BITS-1:0]    selected_data;
  logic [REQUESTERS-1:0]   read_granted;
  logic [REQUESTERS-1:0]   read_issued;
  logic [REQUESTERS-1:0]   read_sampled;

  // Priority grant
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      grant[index] = request[index] & ~taken;
      taken = taken | request[index];
    end
  end

  // Granted request, one-hot select
  always_comb begin
    selected_write = 1'b0;
    selected_address = '0;
    selected_data = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      selected_write = selected_write | (grant[index] & write[index]);
      selected_address = selected_address | (address[index] & {ADDRESS_BITS{grant[index]}});
      selected_data = selected_data | (write_data[index] & {DATA_BITS{grant[index]}});
    end
  end

  assign read_granted = grant & ~write;

  // Memory inputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= |request;
      memory_write <= selected_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= selected_address;
    memory_write_data <= selected_data;
  end

  // Read return
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= '0;
      read_sampled <= '0;
      read_valid <= '0;
    end else begin
      read_issued <= read_granted;
      read_sampled <= read_issued;
      read_valid <= read_sampled;
    end
  end

endmodule
