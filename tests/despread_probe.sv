// Prints the cycles of each despreader pass, less those lost at the arbiters, beside
// 70 + 2n + ceil((d_max - d_min) / 2)
module despread_pass_probe #(
  parameter int PASS_USERS = 3
) (
  input logic                       clk,
  input logic                       reset_n,
  input logic [7:0]                 despread_sets,
  input logic                       selecting,
  input logic                       start_pass,
  input logic                       writing,
  input logic                       vector_request,
  input logic                       vector_grant,
  input logic                       code_request,
  input logic                       code_grant,
  input logic [1:0]                 write_slot,
  input logic [1:0]                 users_last,
  input logic [PASS_USERS-1:0]      pass_valid,
  input logic [PASS_USERS-1:0][3:0] pass_user,
  input logic [15:0][6:0]           delay
);

  int cycle = 0;
  int start = -1;
  int users;
  int lowest;
  int highest;
  string members;
  int stalls;
  int passes = 0;
  int mismatches = 0;
  int stalled = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      start <= -1;
    end else if (selecting && start_pass) begin
      start <= cycle;
      stalls = 0;
      users = 0;
      lowest = 127;
      highest = 0;
      members = "";
      for (int slot = 0; slot < PASS_USERS; slot++) begin
        if (pass_valid[slot]) begin
          users++;
          if (delay[pass_user[slot]] < lowest)
            lowest = delay[pass_user[slot]];
          if (delay[pass_user[slot]] > highest)
            highest = delay[pass_user[slot]];
          members = {members, $sformatf(" %0d@%0d", pass_user[slot], delay[pass_user[slot]])};
        end
      end
    end else if (writing && vector_grant && write_slot == users_last && start >= 0) begin
      passes++;
      if (stalls > 0)
        stalled++;
      if (cycle - start + 1 - stalls != 70 + 2 * users + (highest - lowest + 1) / 2)
        mismatches++;
      $display("DESPREAD set %0d users %0d spread %0d cycles %0d stalled %0d formula %0d start %0d:%s", despread_sets,
               users, highest - lowest, cycle - start + 1 - stalls, stalls, 70 + 2 * users + (highest - lowest + 1) / 2,
               start, members);
      start <= -1;
    end else if (start >= 0 && (code_request && !code_grant || vector_request && !vector_grant)) begin
      stalls++;
    end
  end

  final
    $display("DESPREAD passes %0d, %0d of them stalled at an arbiter, %0d whose own cycles differ from the formula",
             passes, stalled, mismatches);

endmodule

bind despreader despread_pass_probe #(.PASS_USERS(PASS_USERS)) u_despread_pass_probe (
  .clk(clk),
  .reset_n(reset_n),
  .despread_sets(despread_sets),
  .selecting(state == SELECT),
  .start_pass(start_pass),
  .writing(state == WRITE),
  .vector_request(vector_request),
  .vector_grant(vector_grant),
  .code_request(code_request),
  .code_grant(code_grant),
  .write_slot(write_slot),
  .users_last(users_last),
  .pass_valid(pass_valid),
  .pass_user(pass_user),
  .delay(delay)
);
