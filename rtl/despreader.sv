// Matched filter of one set, which sums each user's 128 samples weighted by its code chips.
// We first write the set's status word and a zero output for every inactive user. Each pass then
// takes the ready user with the smallest delay and, in user order, up to PASS_USERS - 1 more ready
// users at most three samples later, reads their codes, and reads one sample pair a cycle from both
// banks over the union of their windows before writing each user's sum.
module despreader #(
  parameter int PASS_USERS = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic                  despread_allowed,
  input  logic [7:0]            despread_sets,
  output logic                  despread_done,
  input  logic [14:0]           samples_written,

  input  logic [3:0][15:0][6:0] delay_table,
  input  logic [3:0][15:0][1:0] slip_table,
  input  logic [3:0]            enable_table,
  input  logic [3:0][15:0]      mask_table,

  // The top byte of a sample word is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                  sample0_read_enable,
  output logic [8:0]            sample0_read_address,
  input  logic [31:0]           sample0_read_data,
  output logic                  sample1_read_enable,
  output logic [8:0]            sample1_read_address,
  input  logic [31:0]           sample1_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  code_request,
  output logic                  code_write,
  output logic [7:0]            code_address,
  output logic [63:0]           code_write_data,
  input  logic                  code_grant,
  input  logic                  code_read_valid,
  input  logic [63:0]           code_read_data,

  output logic                  vector_request,
  output logic                  vector_write,
  output logic [7:0]            vector_address,
  output logic [47:0]           vector_write_data,
  input  logic                  vector_grant
);

  typedef enum logic [2:0] {
    IDLE,
    STATUS,
    SELECT,
    CODE,
    LOAD,
    CHIPS,
    WRITE,
    DONE
  } state_t;

  state_t      state;
  logic [15:0] remaining;
  logic [15:0] pending;
  logic [15:0] zeros;
  logic [2:0]  settle;
  logic [1:0]  last_slot;
  logic [1:0]  code_slot;
  logic [1:0]  load_slot;
  logic        load_wait;
  logic [1:0]  write_slot;
  logic        read_enable;
  logic [6:0]  reads_left;
  logic [2:0]  data_valid;
  logic [6:0]  data_pair;
  logic        gated_clk;

  // Tables of the current set
  logic [1:0]        entry;
  logic [15:0][6:0]  delay;
  logic [15:0]       active;
  logic [47:0]       status;

  assign entry = despread_sets[1:0];
  assign delay = delay_table[entry];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      active[k] = enable_table[entry] && mask_table[entry][k] && slip_table[entry][k] == 2'd0;
      status[3 * k +: 3] = {slip_table[entry][k], !active[k]};
    end
  end

  assign pending = remaining & active;
  assign zeros = remaining & ~active;

  // Users whose last sample is written
  // The margin m = samples_written - 128 (q + 1) is taken once, and user k is ready when m >= d_k.
  // A user with a smaller delay is therefore ready no later than one with a larger delay.
  logic [14:0] margin;
  logic [15:0] ready;

  assign margin = samples_written - {despread_sets + 8'd1, 7'd0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ready[k] = !margin[14] && (margin[13:7] != 7'd0 || margin[6:0] >= delay[k]);
    end
  end

  // Next pass, in five registered steps from pending and ready
  // Every step reloads each cycle. A change of pending leaves the result stale for five cycles,
  // which settle counts off before a pass may start. Readiness enters only the last step, so that
  // users of equal delay always become ready for the same pass.
  logic [15:0] upper_smallest;
  logic [15:0] upper_next;
  logic [15:0] smallest;
  logic [15:0] smallest_next;
  logic [15:0] first_mask;
  logic [3:0]  first_user;
  logic [6:0]  first_delay;
  logic        first_found;
  logic [15:0] window;
  logic [15:0] near;
  logic [15:0] taken;
  logic [15:0] pick;
  logic [1:0]  low_bits;

  logic [PASS_USERS-1:0][3:0] next_user;
  logic [PASS_USERS-1:0][1:0] next_offset;
  logic [PASS_USERS-1:0]      next_valid;
  logic [PASS_USERS-1:0][3:0] pass_user;
  logic [PASS_USERS-1:0][1:0] pass_offset;
  logic [PASS_USERS-1:0]      pass_valid;
  logic                       pass_ready;

  // Pending users of the smallest delay, by elimination from the top delay bit down, over bits 6
  // to 3 and then 2 to 0
  function automatic logic [15:0] eliminate(input logic [15:0] candidates, input logic [15:0][6:0] delays,
                                            input int top, input int bottom);
    logic any_zero;
    for (int b = top; b >= bottom; b--) begin
      any_zero = 1'b0;
      for (int k = 0; k < 16; k++) begin
        any_zero = any_zero | (candidates[k] & ~delays[k][b]);
      end
      for (int k = 0; k < 16; k++) begin
        candidates[k] = candidates[k] & ~(any_zero & delays[k][b]);
      end
    end
    return candidates;
  endfunction

  assign upper_next = eliminate(pending, delay, 6, 3);
  assign smallest_next = eliminate(upper_smallest, delay, 2, 0);

  // Every user in smallest has the same delay.
  logic [6:0] smallest_delay;

  always_comb begin
    smallest_delay = '0;
    for (int k = 0; k < 16; k++) begin
      smallest_delay = smallest_delay | (delay[k] & {7{smallest[k]}});
    end
  end

  // Partners in user order
  always_comb begin
    near = window & ready;
    next_user = '0;
    next_offset = '0;
    next_valid = '0;
    next_user[0] = first_user;
    next_valid[0] = first_found;
    taken = '0;
    for (int slot = 1; slot < PASS_USERS; slot++) begin
      pick = (near & ~taken) & (~(near & ~taken) + 16'd1);
      taken = taken | pick;
      next_valid[slot] = pick != 16'd0;
      low_bits = '0;
      for (int k = 0; k < 16; k++) begin
        if (pick[k]) begin
          next_user[slot] = 4'(k);
        end
        low_bits = low_bits | (delay[k][1:0] & {2{pick[k]}});
      end
      next_offset[slot] = low_bits - first_delay[1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    upper_smallest <= upper_next;
    smallest <= smallest_next;

    first_mask <= smallest & (~smallest + 16'd1);
    first_delay <= smallest_delay;
    first_user <= '0;
    for (int k = 15; k >= 0; k--) begin
      if (smallest[k]) begin
        first_user <= 4'(k);
      end
    end
    first_found <= smallest != 16'd0;

    // No lower bound is tested, because no pending user has a smaller delay than the first one.
    for (int k = 0; k < 16; k++) begin
      window[k] <= pending[k] && !first_mask[k] && {1'b0, delay[k]} <= {1'b0, first_delay} + 8'd3;
    end

    pass_user <= next_user;
    pass_offset <= next_offset;
    pass_valid <= next_valid;
    pass_ready <= (first_mask & ready) != 16'd0;
  end

  // Lowest inactive user still to be written
  logic [3:0] zero_user;

  always_comb begin
    zero_user = '0;
    for (int k = 15; k >= 0; k--) begin
      if (zeros[k]) begin
        zero_user = 4'(k);
      end
    end
  end

  // Users of the running pass
  logic [PASS_USERS-1:0][3:0] slot_user;
  logic [PASS_USERS-1:0][1:0] slot_start;
  logic [PASS_USERS-1:0]      slot_shift;
  logic [1:0]                 spread;

  // A user at offset o from the first delay starts at pair ceil(o / 2).
  function automatic logic [1:0] first_pair(input logic [1:0] offset);
    return {offset[1] & offset[0], offset[1] ^ offset[0]};
  endfunction

  always_comb begin
    spread = '0;
    for (int slot = 0; slot < PASS_USERS; slot++) begin
      if (pass_valid[slot] && first_pair(pass_offset[slot]) > spread) begin
        spread = first_pair(pass_offset[slot]);
      end
    end
    last_slot = '0;
    for (int slot = 1; slot < PASS_USERS; slot++) begin
      if (pass_valid[slot]) begin
        last_slot = 2'(slot);
      end
    end
  end

  // Sequence
  logic [1:0] users_last;
  logic       start_pass;

  assign start_pass = zeros == 16'd0 && settle == 3'd0 && pass_valid[0] && pass_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      remaining <= '0;
      settle <= '0;
      users_last <= '0;
      code_slot <= '0;
      load_slot <= '0;
      load_wait <= 1'b0;
      write_slot <= '0;
      read_enable <= 1'b0;
      reads_left <= '0;
      data_valid <= '0;
      data_pair <= '0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      data_valid <= {data_valid[1:0], read_enable};
      if (code_read_valid) begin
        load_slot <= load_slot + 2'd1;
      end
      if (read_enable) begin
        reads_left <= reads_left - 7'd1;
        if (reads_left == 7'd0) begin
          read_enable <= 1'b0;
        end
      end
      if (data_valid[2]) begin
        data_pair <= data_pair + 7'd1;
      end

      case (state)
        IDLE: begin
          if (despread_allowed) begin
            remaining <= '1;
            settle <= 3'd5;
            state <= STATUS;
          end
        end
        STATUS: begin
          if (vector_grant) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          code_slot <= '0;
          load_slot <= '0;
          load_wait <= 1'b0;
          write_slot <= '0;
          data_pair <= '0;
          if (zeros != 16'd0) begin
            remaining[zero_user] <= 1'b0;
            users_last <= '0;
            state <= WRITE;
          end else if (start_pass) begin
            for (int slot = 0; slot < PASS_USERS; slot++) begin
              if (pass_valid[slot]) begin
                remaining[pass_user[slot]] <= 1'b0;
              end
            end
            settle <= 3'd5;
            users_last <= last_slot;
            reads_left <= 7'd63 + 7'(spread);
            state <= CODE;
          end
        end
        CODE: begin
          if (code_grant) begin
            code_slot <= code_slot + 2'd1;
            if (code_slot == users_last) begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          load_wait <= 1'b1;
          if (load_wait) begin
            read_enable <= 1'b1;
            state <= CHIPS;
          end
        end
        CHIPS: begin
          if (data_valid == 3'b100 && !read_enable) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (vector_grant) begin
            write_slot <= write_slot + 2'd1;
            if (write_slot == users_last) begin
              state <= remaining == 16'd0 ? DONE : SELECT;
            end
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign despread_done = state == DONE;

  // Datapath, clocked only while a set is in progress
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // Users and sample addresses of the next pass
  logic [8:0] odd_address;
  logic [8:0] even_address;
  logic       odd_first;

  always_ff @(posedge gated_clk) begin
    if (state == SELECT) begin
      slot_user <= pass_user;
      for (int slot = 0; slot < PASS_USERS; slot++) begin
        slot_start[slot] <= first_pair(pass_offset[slot]);
        slot_shift[slot] <= pass_offset[slot][0];
      end
      if (zeros != 16'd0) begin
        slot_user[0] <= zero_user;
      end
      odd_first <= first_delay[0];
      odd_address <= {despread_sets[2:0], first_delay[6:1]};
      even_address <= {despread_sets[2:0], first_delay[6:1]} + 9'(first_delay[0]);
    end else if (read_enable) begin
      odd_address <= odd_address + 9'd1;
      even_address <= even_address + 9'd1;
    end
  end

  // Sample pairs, aligned to the first user's parity
  // A pass with an even first delay reads (E[k], O[k]) and one with an odd first delay
  // (O[k], E[k + 1]). A user of the other parity adds the second sample of the pair before,
  // kept in held, to the first sample of the current pair.
  // Both pair sums are registered, a third cycle after the two of the memories. To keep the pass
  // at 70 + 2n + ceil((d_max - d_min) / 2) cycles, the reads start as the last code returns.
  logic [23:0]        held;
  logic [23:0]        first_sample;
  logic signed [12:0] aligned_i;
  logic signed [12:0] aligned_q;
  logic signed [12:0] shifted_i;
  logic signed [12:0] shifted_q;

  assign first_sample = odd_first ? sample1_read_data[23:0] : sample0_read_data[23:0];

  always_ff @(posedge gated_clk) begin
    held <= odd_first ? sample0_read_data[23:0] : sample1_read_data[23:0];
    aligned_i <= 13'(signed'(sample0_read_data[11:0])) + 13'(signed'(sample1_read_data[11:0]));
    aligned_q <= 13'(signed'(sample0_read_data[23:12])) + 13'(signed'(sample1_read_data[23:12]));
    shifted_i <= 13'(signed'(held[11:0])) + 13'(signed'(first_sample[11:0]));
    shifted_q <= 13'(signed'(held[23:12])) + 13'(signed'(first_sample[23:12]));
  end

  // The despreader is first at the code arbiter, so every code is in before the first chip.
  always_ff @(posedge clk) begin
    if (reset_n && data_valid[2] && data_pair == 7'd0) begin
      assert (load_slot == users_last + 2'd1)
        else $error("code read returned late");
    end
  end

  // One code register and one pair of sums per user of the pass
  logic [63:0]        code [PASS_USERS];
  logic signed [19:0] sum_i [PASS_USERS];
  logic signed [19:0] sum_q [PASS_USERS];

  for (genvar slot = 0; slot < PASS_USERS; slot++) begin : g_slot
    logic               chip_valid;
    logic [6:0]         chip;
    logic signed [12:0] pair_i;
    logic signed [12:0] pair_q;

    assign chip = data_pair - 7'(slot_start[slot]);
    assign chip_valid = data_valid[2] && chip < 7'd64;
    assign pair_i = slot_shift[slot] ? shifted_i : aligned_i;
    assign pair_q = slot_shift[slot] ? shifted_q : aligned_q;

    always_ff @(posedge gated_clk) begin
      if (code_read_valid && load_slot == 2'(slot)) begin
        code[slot] <= code_read_data;
      end else if (chip_valid) begin
        code[slot] <= code[slot] >> 1;
      end

      if (state == SELECT) begin
        sum_i[slot] <= '0;
        sum_q[slot] <= '0;
      end else if (chip_valid) begin
        sum_i[slot] <= code[slot][0] ? sum_i[slot] - 20'(pair_i) : sum_i[slot] + 20'(pair_i);
        sum_q[slot] <= code[slot][0] ? sum_q[slot] - 20'(pair_q) : sum_q[slot] + 20'(pair_q);
      end
    end
  end

  // Sample reads, one pair a cycle from both banks
  assign sample0_read_enable = read_enable;
  assign sample0_read_address = even_address;
  assign sample1_read_enable = read_enable;
  assign sample1_read_address = odd_address;

  // Slot reads use only the index bits that the slots need, because the slot counters step one
  // past the pass's last slot. A read past the end of the arrays is undefined, and the equivalence
  // check finds no proof with it. With PASS_USERS = 3 the index can pass the end again.
  localparam int SLOT_BITS = PASS_USERS > 1 ? $clog2(PASS_USERS) : 1;

  // Code reads, one per user of the pass
  assign code_request = state == CODE;
  assign code_write = 1'b0;
  assign code_address = {despread_sets[3:0], slot_user[code_slot[SLOT_BITS-1:0]]};
  assign code_write_data = '0;

  // Status word first, then one matched-filter output per user
  logic signed [19:0] write_i;
  logic signed [19:0] write_q;

  assign write_i = sum_i[write_slot[SLOT_BITS-1:0]];
  assign write_q = sum_q[write_slot[SLOT_BITS-1:0]];

  assign vector_request = state == STATUS || state == WRITE;
  assign vector_write = 1'b1;
  assign vector_address = state == STATUS ? {5'b11110, despread_sets[2:0]}
                                          : {2'b00, despread_sets[1:0], slot_user[write_slot[SLOT_BITS-1:0]]};
  assign vector_write_data = state == STATUS ? status : {{4{write_q[19]}}, write_q, {4{write_i[19]}}, write_i};

endmodule
