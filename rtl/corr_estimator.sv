// Builds R0 and C of one set row by row, one entry of each a cycle.
// For each row we read the row user's codes of this set and of the set before into flops, then
// one column code per entry. A correlation at a relative delay of 2m + r samples is the chip-level
// correlation at shift m plus the one at shift m + r, so one barrel shift, two XORs and two
// population counts give it. Each group of four entries (one memory word per region) takes one of
// three word buffers, reserved when its first code read is granted, so the pipeline never stalls.
module corr_estimator (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic                  estimate_allowed,
  // The code memory holds 16 sets, so the upper count bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            estimated_sets,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  estimate_done,
  output logic                  noise_saturated,

  input  logic [3:0][15:0][6:0] delay_table,
  input  logic [3:0][15:0][1:0] slip_table,
  input  logic [3:0]            enable_table,
  input  logic [3:0][15:0]      mask_table,
  input  logic [3:0][15:0]      sigma2_table,

  output logic                  code_request,
  output logic                  code_write,
  output logic [7:0]            code_address,
  output logic [63:0]           code_write_data,
  input  logic                  code_grant,
  input  logic                  code_read_valid,
  input  logic [63:0]           code_read_data,

  output logic                  corr0_request,
  output logic                  corr0_write,
  output logic [7:0]            corr0_address,
  output logic [63:0]           corr0_write_data,
  input  logic                  corr0_grant,
  output logic                  corr1_request,
  output logic                  corr1_write,
  output logic [7:0]            corr1_address,
  output logic [63:0]           corr1_write_data,
  input  logic                  corr1_grant
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    ROW_NOW,
    ROW_BEFORE,
    COLUMN
  } read_t;

  // Population count of 64 bits as a balanced adder tree
  function automatic logic [6:0] ones64(input logic [63:0] bits);
    logic [1:0] pairs [32];
    logic [2:0] quads [16];
    logic [3:0] octets [8];
    logic [4:0] sixteens [4];
    for (int i = 0; i < 32; i++) begin
      pairs[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 16; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      sixteens[i] = 5'(octets[2 * i]) + 5'(octets[2 * i + 1]);
    end
    return 7'(6'(sixteens[0]) + 6'(sixteens[1])) + 7'(6'(sixteens[2]) + 6'(sixteens[3]));
  endfunction

  state_t      state;
  logic        gated_clk;
  logic        earlier_set;
  logic [1:0]  entry;
  logic [1:0]  entry_before;
  logic [3:0]  set_before;

  assign entry = estimated_sets[1:0];
  assign entry_before = estimated_sets[1:0] - 2'd1;
  assign set_before = estimated_sets[3:0] - 4'd1;

  // Noise-loaded diagonal
  logic [15:0] sigma2;
  logic        diagonal_clipped;
  logic [15:0] diagonal;

  assign sigma2 = sigma2_table[entry];
  assign diagonal_clipped = sigma2[15] || sigma2[14];
  assign diagonal = diagonal_clipped ? 16'h7fff : {2'b01, sigma2[13:0]};

  // Code reads, two row codes then 16 column codes
  read_t       issue_kind;
  logic [3:0]  issue_row;
  logic [3:0]  issue_column;
  logic        issue_finished;
  logic [1:0]  credits;
  logic        group_start;
  logic        reserve;
  logic        release_buffer;

  assign group_start = issue_kind == COLUMN && issue_column[1:0] == 2'd0;
  assign code_request = state == RUN && !issue_finished && (!group_start || credits != 2'd0);
  assign reserve = code_grant && group_start;

  assign code_write = 1'b0;
  assign code_write_data = '0;

  always_comb begin
    case (issue_kind)
      ROW_NOW: code_address = {estimated_sets[3:0], issue_row};
      ROW_BEFORE: code_address = {set_before, issue_row};
      default: code_address = {estimated_sets[3:0], issue_column};
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_kind <= ROW_NOW;
      issue_row <= '0;
      issue_column <= '0;
      issue_finished <= 1'b0;
      credits <= '0;
    end else begin
      if (state == IDLE) begin
        issue_kind <= ROW_NOW;
        issue_row <= '0;
        issue_column <= '0;
        issue_finished <= 1'b0;
        credits <= 2'd3;
      end else begin
        if (code_grant) begin
          case (issue_kind)
            ROW_NOW: issue_kind <= ROW_BEFORE;
            ROW_BEFORE: issue_kind <= COLUMN;
            default: begin
              issue_column <= issue_column + 4'd1;
              if (issue_column == 4'd15) begin
                issue_kind <= ROW_NOW;
                issue_row <= issue_row + 4'd1;
                issue_finished <= issue_row == 4'd15;
              end
            end
          endcase
        end
        credits <= credits - 2'(reserve) + 2'(release_buffer);
      end
    end
  end

  // Read tags
  // The tags shift every cycle, so the third one holds the issue state of the grant that
  // code_read_valid answers three cycles later.
  read_t       tag1_kind;
  read_t       tag2_kind;
  read_t       tag3_kind;
  logic [3:0]  tag1_row;
  logic [3:0]  tag1_column;
  logic [3:0]  tag2_row;
  logic [3:0]  tag2_column;

  // Table lookup, one user a cycle
  // The row user's delays and activity are looked up when its code reads pass the second tag
  // stage and kept for the row, so that a single lookup serves rows and columns.
  logic [1:0]  lookup_set;
  logic [3:0]  lookup_user;
  logic [6:0]  lookup_delay;
  logic        lookup_active;
  logic [6:0]  delay_row;
  logic [6:0]  delay_row_before;
  logic        active_row;
  logic        active_row_before;

  assign lookup_set = tag2_kind == ROW_BEFORE ? entry_before : entry;
  assign lookup_user = tag2_kind == COLUMN ? tag2_column : tag2_row;
  assign lookup_delay = delay_table[lookup_set][lookup_user];
  assign lookup_active = enable_table[lookup_set] && mask_table[lookup_set][lookup_user]
    && slip_table[lookup_set][lookup_user] == 2'd0;

  always_ff @(posedge gated_clk) begin
    if (tag2_kind == ROW_NOW) begin
      delay_row <= lookup_delay;
      active_row <= lookup_active;
    end
    if (tag2_kind == ROW_BEFORE) begin
      delay_row_before <= lookup_delay;
      active_row_before <= lookup_active && earlier_set;
    end
  end

  // Shift parameters of the entry
  // For R0 the column starts offset_now samples after the row. For C the row user's symbol of
  // the set before ends offset_before samples after the column's start.
  logic [7:0]  offset_now;
  logic [7:0]  offset_before;
  logic        swap_next;
  logic [6:0]  distance_now;
  logic [6:0]  distance_before;
  logic        overlap_before;

  assign offset_now = {1'b0, lookup_delay} - {1'b0, delay_row};
  assign offset_before = {1'b0, delay_row_before} - {1'b0, lookup_delay};
  assign swap_next = offset_now[7];
  assign distance_now = swap_next ? 7'(-offset_now) : offset_now[6:0];
  assign distance_before = 7'(-offset_before);
  assign overlap_before = !offset_before[7] && offset_before != 8'd0;

  logic        swap;
  logic [5:0]  shift_now;
  logic        odd_now;
  logic [7:0]  length_now;
  logic        zero_now;
  logic [5:0]  shift_before;
  logic        odd_before;
  logic [6:0]  length_before;
  logic        zero_before;

  always_ff @(posedge gated_clk) begin
    tag1_kind <= issue_kind;
    tag1_row <= issue_row;
    tag1_column <= issue_column;
    tag2_kind <= tag1_kind;
    tag2_row <= tag1_row;
    tag2_column <= tag1_column;
    tag3_kind <= tag2_kind;
    swap <= swap_next;
    shift_now <= distance_now[6:1];
    odd_now <= distance_now[0];
    length_now <= 8'd128 - 8'(distance_now);
    zero_now <= !(active_row && lookup_active);
    shift_before <= distance_before[6:1];
    odd_before <= distance_before[0];
    length_before <= offset_before[6:0];
    zero_before <= !(active_row_before && lookup_active && overlap_before);
  end

  // Row codes
  logic [63:0] code_row;
  logic [63:0] code_row_before;

  always_ff @(posedge gated_clk) begin
    if (code_read_valid && tag3_kind == ROW_NOW) begin
      code_row <= code_read_data;
    end
    if (code_read_valid && tag3_kind == ROW_BEFORE) begin
      code_row_before <= code_read_data;
    end
  end

  // First stage, align, compare and count
  logic [63:0] shifted_now;
  logic [63:0] fixed_now;
  logic [63:0] valid_now;
  logic [63:0] differ_now;
  logic [63:0] differ_now_next;
  logic [63:0] shifted_before;
  logic [63:0] valid_before;
  logic [63:0] differ_before;
  logic [63:0] differ_before_next;

  assign shifted_now = (swap ? code_read_data : code_row) >> shift_now;
  assign fixed_now = swap ? code_row : code_read_data;
  assign valid_now = {64{1'b1}} >> shift_now;
  assign differ_now = (shifted_now ^ fixed_now) & valid_now;
  assign differ_now_next = ((shifted_now >> 1) ^ fixed_now) & (valid_now >> 1);

  assign shifted_before = code_row_before >> shift_before;
  assign valid_before = {64{1'b1}} >> shift_before;
  assign differ_before = (shifted_before ^ code_read_data) & valid_before;
  assign differ_before_next = ((shifted_before >> 1) ^ code_read_data) & (valid_before >> 1);

  logic             counted;
  logic [6:0]       count_now;
  logic [6:0]       count_now_next;
  logic [6:0]       count_before;
  logic [6:0]       count_before_next;
  logic             counted_odd_now;
  logic [7:0]       counted_length_now;
  logic             counted_zero_now;
  logic             counted_odd_before;
  logic [6:0]       counted_length_before;
  logic             counted_zero_before;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counted <= 1'b0;
    end else begin
      counted <= code_read_valid && tag3_kind == COLUMN;
    end
  end

  always_ff @(posedge gated_clk) begin
    count_now <= ones64(differ_now);
    count_now_next <= ones64(differ_now_next);
    count_before <= ones64(differ_before);
    count_before_next <= ones64(differ_before_next);
    counted_odd_now <= odd_now;
    counted_length_now <= length_now;
    counted_zero_now <= zero_now;
    counted_odd_before <= odd_before;
    counted_length_before <= length_before;
    counted_zero_before <= zero_before;
  end

  // Second stage, rho as overlap minus twice the differences
  logic [7:0]        differences_now;
  logic [7:0]        differences_before;
  logic signed [8:0] rho_now;
  logic signed [8:0] rho_before;

  always_comb begin
    differences_now = 8'(count_now) + 8'(counted_odd_now ? count_now_next : count_now);
    differences_before = 8'(count_before) + 8'(counted_odd_before ? count_before_next : count_before);
    rho_now = counted_zero_now ? 9'sd0 : signed'({1'b0, counted_length_now} - {differences_now, 1'b0});
    rho_before = counted_zero_before ? 9'sd0 : signed'({2'b0, counted_length_before} - {differences_before, 1'b0});
  end

  // Word buffers, used in turn
  logic [2:0]             fill_slot;
  logic [1:0]             entry_place;
  logic [2:0]             full;
  logic [2:0][3:0][8:0]   buffer_now;
  logic [2:0][3:0][8:0]   buffer_before;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 3; b++) begin
      if (counted && fill_slot[b]) begin
        buffer_now[b][entry_place] <= rho_now;
        buffer_before[b][entry_place] <= rho_before;
      end
    end
  end

  // Memory writes, R0 word then C word of each buffer
  logic [2:0]  drain_slot;
  logic [3:0][8:0] drain_now;
  logic [3:0][8:0] drain_before;
  logic        drain_region;
  logic [3:0]  drain_row;
  logic [1:0]  drain_word;
  logic        write_request;
  logic        write_grant;
  logic [63:0] write_data;
  logic [7:0]  write_address;
  logic        last_write;

  always_comb begin
    drain_now = '0;
    drain_before = '0;
    for (int b = 0; b < 3; b++) begin
      if (drain_slot[b]) begin
        drain_now = buffer_now[b];
        drain_before = buffer_before[b];
      end
    end
  end

  assign write_request = |(full & drain_slot);
  assign write_grant = estimated_sets[0] ? corr1_grant : corr0_grant;
  assign release_buffer = write_grant && drain_region;
  assign last_write = release_buffer && drain_row == 4'd15 && drain_word == 2'd3;
  assign write_address = {estimated_sets[1], drain_region, drain_row, drain_word};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (drain_region) begin
        write_data[16 * e +: 16] = {drain_before[e], 7'd0};
      end else if (drain_word == drain_row[3:2] && 2'(e) == drain_row[1:0]) begin
        write_data[16 * e +: 16] = diagonal;
      end else begin
        write_data[16 * e +: 16] = {drain_now[e], 7'd0};
      end
    end
  end

  assign corr0_request = write_request && !estimated_sets[0];
  assign corr0_write = 1'b1;
  assign corr0_address = write_address;
  assign corr0_write_data = write_data;
  assign corr1_request = write_request && estimated_sets[0];
  assign corr1_write = 1'b1;
  assign corr1_address = write_address;
  assign corr1_write_data = write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_slot <= 3'b001;
      entry_place <= '0;
      full <= '0;
      drain_slot <= 3'b001;
      drain_region <= 1'b0;
      drain_row <= '0;
      drain_word <= '0;
    end else begin
      if (counted) begin
        entry_place <= entry_place + 2'd1;
        if (entry_place == 2'd3) begin
          fill_slot <= {fill_slot[1:0], fill_slot[2]};
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (counted && entry_place == 2'd3 && fill_slot[b]) begin
          full[b] <= 1'b1;
        end else if (release_buffer && drain_slot[b]) begin
          full[b] <= 1'b0;
        end
      end
      if (write_grant) begin
        drain_region <= !drain_region;
      end
      if (release_buffer) begin
        drain_slot <= {drain_slot[1:0], drain_slot[2]};
        {drain_row, drain_word} <= {drain_row, drain_word} + 6'd1;
      end
    end
  end

  // Set sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      earlier_set <= 1'b0;
      noise_saturated <= 1'b0;
    end else begin
      noise_saturated <= state == IDLE && estimate_allowed && diagonal_clipped;
      case (state)
        IDLE: begin
          if (estimate_allowed) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_write) begin
            state <= DONE;
          end
        end
        default: begin
          earlier_set <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign estimate_done = state == DONE;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

endmodule
