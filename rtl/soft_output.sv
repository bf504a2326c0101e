// Sends the soft symbols of one set, numbered by output_sets, when output_allowed is high.
// It first reads the set's status word from the vector memory, then reads and presents the
// estimate of each user in turn, with the erasure and slip from the status word; an erased
// user leaves as zero. output_done follows the transfer of user 15.

module soft_output (
  input  logic        clk,
  input  logic        reset_n,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [3:0]  soft_user,
  output logic [15:0] soft_i,
  output logic [15:0] soft_q,
  output logic        soft_erasure,
  output logic [1:0]  soft_slip,

  input  logic        output_allowed,
  input  logic [7:0]  output_sets,
  output logic        output_done,

  output logic        vector_request,
  output logic [7:0]  vector_address,
  input  logic        vector_grant,
  input  logic        vector_read_valid,
  input  logic [47:0] vector_read_data
);

  localparam logic [1:0] KIND_ESTIMATE = 2'd2;
  localparam logic [3:0] STATUS_PAGE = 4'b1111;

  logic        reading_status;
  logic        reading_user;
  logic        idle;
  logic        start;
  logic        transfer;
  logic [47:0] status_word;
  logic [2:0]  user_status;
  logic [1:0]  slot;

  assign slot = output_sets[1:0];
  assign idle = ~reading_status & ~reading_user & ~soft_valid;
  // output_sets moves one cycle after output_done, so the next set waits for it.
  assign start = idle & output_allowed & ~output_done;
  assign transfer = soft_valid & soft_ready;
  assign user_status = status_word[3 * soft_user +: 3];

  // Vector memory address
  always_comb begin
    if (reading_status) begin
      vector_address = {STATUS_PAGE, 1'b0, output_sets[2:0]};
    end else begin
      vector_address = {KIND_ESTIMATE, slot, soft_user};
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading_status <= 1'b0;
      reading_user <= 1'b0;
      soft_valid <= 1'b0;
      vector_request <= 1'b0;
      soft_user <= 4'd0;
      output_done <= 1'b0;
    end else begin
      output_done <= 1'b0;
      if (vector_grant) begin
        vector_request <= 1'b0;
      end

      if (start) begin
        reading_status <= 1'b1;
        vector_request <= 1'b1;
        soft_user <= 4'd0;
      end

      if (reading_status & vector_read_valid) begin
        reading_status <= 1'b0;
        reading_user <= 1'b1;
        vector_request <= 1'b1;
      end

      if (reading_user & vector_read_valid) begin
        reading_user <= 1'b0;
        soft_valid <= 1'b1;
      end

      if (transfer) begin
        soft_valid <= 1'b0;
        if (soft_user == 4'd15) begin
          output_done <= 1'b1;
        end else begin
          soft_user <= soft_user + 4'd1;
          reading_user <= 1'b1;
          vector_request <= 1'b1;
        end
      end
    end
  end

  // Status word and symbol
  always_ff @(posedge clk) begin
    if (reading_status & vector_read_valid) begin
      status_word <= vector_read_data;
    end
    if (reading_user & vector_read_valid) begin
      soft_erasure <= user_status[0];
      soft_slip <= user_status[2:1];
      soft_i <= user_status[0] ? 16'd0 : vector_read_data[15:0];
      soft_q <= user_status[0] ? 16'd0 : vector_read_data[39:24];
    end
  end

endmodule
