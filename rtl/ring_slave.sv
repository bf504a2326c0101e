// Ring node with the configuration and status registers. Every arriving frame is held in
// one frame register and forwarded from it; a frame addressed to this node is executed on
// arrival, a write updating its register and a read leaving with the register's value in
// its data field. A COMMIT write gives a one-cycle commit pulse to the configuration crossing.

module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  input  logic [6:0]  ring_in_node,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  output logic        control_enable,
  output logic [15:0] noise_loading,
  output logic [15:0] user_mask,
  output logic        commit,
  input  logic        commit_pending,

  input  logic [15:0] status_set_count,
  input  logic [4:0]  status_flags,
  input  logic [15:0] status_slip_count
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] NOISE_LOADING = 8'h01;
  localparam logic [7:0] USER_MASK = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] SET_COUNT = 8'h08;
  localparam logic [7:0] ERROR_FLAGS = 8'h09;
  localparam logic [7:0] SLIP_COUNT = 8'h0a;
  localparam logic [7:0] BLOCK_ID = 8'h0f;
  localparam logic [15:0] BLOCK_ID_VALUE = 16'h4d55;

  logic        frame_valid;
  logic [31:0] frame_data;
  logic        accept;
  logic        addressed;
  logic        write_access;
  logic [7:0]  register_address;
  logic [15:0] write_value;
  logic [15:0] read_value;

  // Frame fields
  assign register_address = ring_in_data[23:16];
  assign write_value = ring_in_data[15:0];
  assign addressed = ring_in_data[31:25] == ring_in_node;
  assign write_access = ring_in_data[24];

  // Frame register
  // Ready follows the synchronized reset, so a frame can be taken at the first edge after release.
  assign ring_in_ready = ring_reset_n & ~frame_valid;
  assign accept = ring_in_valid & ring_in_ready;
  assign ring_out_valid = frame_valid;
  assign ring_out_data = frame_data;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_valid <= 1'b0;
    end else if (accept) begin
      frame_valid <= 1'b1;
    end else if (ring_out_ready) begin
      frame_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_data[31:16] <= ring_in_data[31:16];
      frame_data[15:0] <= (addressed & ~write_access) ? read_value : write_value;
    end
  end

  // Register reads
  always_comb begin
    case (register_address)
      CONTROL: read_value = {15'd0, control_enable};
      NOISE_LOADING: read_value = noise_loading;
      USER_MASK: read_value = user_mask;
      COMMIT: read_value = {15'd0, commit_pending};
      SET_COUNT: read_value = status_set_count;
      ERROR_FLAGS: read_value = {11'd0, status_flags};
      SLIP_COUNT: read_value = status_slip_count;
      BLOCK_ID: read_value = BLOCK_ID_VALUE;
      default: read_value = 16'd0;
    endcase
  end

  // Register writes
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      control_enable <= 1'b0;
      noise_loading <= 16'h0000;
      user_mask <= 16'hffff;
      commit <= 1'b0;
    end else begin
      commit <= accept & addressed & write_access & (register_address == COMMIT);
      if (accept & addressed & write_access) begin
        case (register_address)
          CONTROL: control_enable <= write_value[0];
          NOISE_LOADING: noise_loading <= write_value;
          USER_MASK: user_mask <= write_value;
          default: ;
        endcase
      end
    end
  end

endmodule
