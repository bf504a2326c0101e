// Tracking intake into the code memory and the per-set delay, slip and configuration tables
module code_store (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  trk_valid,
  output logic                  trk_ready,
  input  logic [3:0]            trk_user,
  input  logic [63:0]           trk_code,
  input  logic [6:0]            trk_delay,
  input  logic [1:0]            trk_slip,

  input  logic                  config_valid,
  input  logic                  config_enable,
  input  logic [15:0]           config_mask,
  input  logic [15:0]           config_sigma2,

  input  logic                  track_allowed,
  // The code memory holds 16 sets, so the upper count bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            tracking_sets,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  tracking_done,
  output logic                  slip_event,
  output logic                  track_order_error,

  output logic                  code_request,
  output logic                  code_write,
  output logic [7:0]            code_address,
  output logic [63:0]           code_write_data,
  input  logic                  code_grant,

  output logic [3:0][15:0][6:0] delay_table,
  output logic [3:0][15:0][1:0] slip_table,
  output logic [3:0]            enable_table,
  output logic [3:0][15:0]      mask_table,
  output logic [3:0][15:0]      sigma2_table
);

  logic        ready;
  logic        pending;
  logic [3:0]  user;
  logic [63:0] code;
  logic        transfer;
  logic [1:0]  entry;

  assign transfer = trk_valid && ready;
  assign entry = tracking_sets[1:0];

  // Handshake and user sequence
  // Ready is registered and stays low for the cycle of tracking_done, so that track_allowed has
  // seen the new tracking_sets before the next set can start.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
      user <= '0;
      tracking_done <= 1'b0;
      slip_event <= 1'b0;
      track_order_error <= 1'b0;
    end else begin
      ready <= config_valid && track_allowed && !transfer && !pending && !tracking_done;
      slip_event <= transfer && trk_slip != 2'd0;
      track_order_error <= transfer && trk_user != user;
      tracking_done <= pending && code_grant && user == 4'd15;
      if (transfer) begin
        pending <= 1'b1;
      end else if (code_grant) begin
        pending <= 1'b0;
        user <= user + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      code <= trk_code;
    end
  end

  assign trk_ready = ready;

  // Code memory write
  assign code_request = pending;
  assign code_write = 1'b1;
  assign code_address = {tracking_sets[3:0], user};
  assign code_write_data = code;

  // Set tables
  always_ff @(posedge clk) begin
    if (transfer) begin
      delay_table[entry][user] <= trk_delay;
      slip_table[entry][user] <= {trk_slip[1], trk_slip[0] && !trk_slip[1]};
      if (user == 4'd15) begin
        enable_table[entry] <= config_enable;
        mask_table[entry] <= config_mask;
        sigma2_table[entry] <= config_sigma2;
      end
    end
  end

endmodule
