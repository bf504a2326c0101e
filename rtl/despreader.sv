// Matched filter of one set, which sums each user's 128 samples weighted by its code chips.
// We first write the set's status word, then take the lowest remaining user that is either
// inactive or whose last sample is in memory. An active user costs one code read and 64 cycles
// that read one chip (an even and an odd sample) each, an inactive one a zero write.
module despreader (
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
  logic [3:0]  user;
  logic        read_enable;
  logic [5:0]  chip;
  logic [1:0]  data_valid;
  logic        gated_clk;

  logic [63:0] code;
  logic [8:0]  odd_address;
  logic [8:0]  even_address;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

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

  // Users whose last sample is written
  // The margin m = samples_written - 128 (q + 1) is taken once, and user k is ready when m >= d_k.
  // The result is registered to keep the selection path short. Being one cycle late is safe,
  // because samples_written only grows and the set changes at least two cycles before a selection.
  logic [14:0] margin;
  logic [15:0] ready;
  logic [15:0] eligible;
  logic [15:0] candidates;
  logic [3:0]  next_user;
  logic        found;

  assign margin = samples_written - {despread_sets + 8'd1, 7'd0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ready[k] = !margin[14] && (margin[13:7] != 7'd0 || margin[6:0] >= delay[k]);
    end
  end

  always_ff @(posedge clk) begin
    eligible <= ~active | ready;
  end

  assign candidates = remaining & eligible;

  always_comb begin
    next_user = '0;
    found = 1'b0;
    for (int k = 15; k >= 0; k--) begin
      if (candidates[k]) begin
        next_user = 4'(k);
        found = 1'b1;
      end
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      remaining <= '0;
      user <= '0;
      read_enable <= 1'b0;
      chip <= '0;
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], read_enable};
      if (read_enable) begin
        chip <= chip + 6'd1;
        if (chip == 6'd63) begin
          read_enable <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (despread_allowed) begin
            remaining <= '1;
            state <= STATUS;
          end
        end
        STATUS: begin
          if (vector_grant) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (found) begin
            user <= next_user;
            state <= active[next_user] ? CODE : WRITE;
          end
        end
        CODE: begin
          if (code_grant) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (code_read_valid) begin
            read_enable <= 1'b1;
            state <= CHIPS;
          end
        end
        CHIPS: begin
          if (data_valid == 2'b10 && !read_enable) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (vector_grant) begin
            remaining[user] <= 1'b0;
            state <= remaining == (16'd1 << user) ? DONE : SELECT;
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

  logic signed [12:0] pair_i;
  logic signed [12:0] pair_q;

  assign pair_i = 13'(signed'(sample0_read_data[11:0])) + 13'(signed'(sample1_read_data[11:0]));
  assign pair_q = 13'(signed'(sample0_read_data[23:12])) + 13'(signed'(sample1_read_data[23:12]));

  always_ff @(posedge gated_clk) begin
    if (state == LOAD && code_read_valid) begin
      code <= code_read_data;
      odd_address <= {despread_sets[2:0], delay[user][6:1]};
      even_address <= {despread_sets[2:0], delay[user][6:1]} + 9'(delay[user][0]);
    end else begin
      if (read_enable) begin
        odd_address <= odd_address + 9'd1;
        even_address <= even_address + 9'd1;
      end
      if (data_valid[1]) begin
        code <= code >> 1;
      end
    end

    if (state == SELECT) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (data_valid[1]) begin
      sum_i <= code[0] ? sum_i - 20'(pair_i) : sum_i + 20'(pair_i);
      sum_q <= code[0] ? sum_q - 20'(pair_q) : sum_q + 20'(pair_q);
    end
  end

  // Sample reads, one chip a cycle from both banks
  assign sample0_read_enable = read_enable;
  assign sample0_read_address = even_address;
  assign sample1_read_enable = read_enable;
  assign sample1_read_address = odd_address;

  // Code read
  assign code_request = state == CODE;
  assign code_write = 1'b0;
  assign code_address = {despread_sets[3:0], user};
  assign code_write_data = '0;

  // Status word first, then one matched-filter output per user
  assign vector_request = state == STATUS || state == WRITE;
  assign vector_write = 1'b1;
  assign vector_address = state == STATUS ? {5'b11110, despread_sets[2:0]} : {2'b00, despread_sets[1:0], user};
  assign vector_write_data = state == STATUS ? status : {{4{sum_q[19]}}, sum_q, {4{sum_i[19]}}, sum_i};

endmodule
