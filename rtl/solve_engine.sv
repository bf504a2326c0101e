// Block Cholesky and solve engine.
// A factorization pass builds Y[p], S = R0[p] - Y Y^T and the Cholesky factor of
// S, and a solve pass runs the forward solve, the backward solve over three
// symbols, the refinement of set p - 2 and its correction. Every value is one
// dot product on a lane, finished by the shared result path (bias, rounding,
// saturation, scale by a reciprocal pivot) and written to the operand file, a
// lane's vector or memory. The sequencer only loads operands and starts jobs;
// the lanes wait on valid bits, so data dependencies need no schedule.
module solve_engine #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_enable,

    // Sequencing
    input  logic                factor_allowed,
    input  logic [7:0]          factored_sets,
    output logic                factor_done,
    input  logic                solve_allowed,
    input  logic [7:0]          solved_sets,
    output logic                solve_done,

    // Flags
    output logic                pivot_floor,
    output logic                factor_saturated,
    output logic                solve_saturated,

    // Factor memories
    output logic [1:0]          factor_enable,
    output logic [1:0]          factor_write,
    output logic [1:0][7:0]     factor_address,
    output logic [1:0][63:0]    factor_write_data,
    input  logic [1:0][63:0]    factor_read_data,

    // Correlation memories, first requester of each arbiter
    output logic [1:0]          corr_request,
    output logic [1:0][7:0]     corr_address,
    input  logic [1:0]          corr_read_valid,
    input  logic [1:0][63:0]    corr_read_data,

    // Vector memory, first requester of its arbiter
    output logic                vector_request,
    output logic                vector_write,
    output logic [7:0]          vector_address,
    output logic [47:0]         vector_write_data,
    input  logic                vector_read_valid,
    input  logic [47:0]         vector_read_data
);

    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int QUEUE_DEPTH = 8;
    localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

    // Job tag: row (3:0), pivot row (7:4), result kept in memory (8), result
    // destination (11:9), rounding form (13:12) and vector-memory page (17:14).
    // A result carries its own form and page, so that results of two steps can
    // share the result path.
    localparam int TAG_BITS = 18;

    // Broadcast rows of S: 16 for columns 8 to 15, then 8 for columns 0 to 7
    localparam logic [4:0] S_ROWS = 5'd24;
    localparam logic [4:0] S_SECOND = 5'd16;

    // Capture sources
    localparam logic [1:0] SOURCE_EXTERNAL = 2'd0;
    localparam logic [1:0] SOURCE_VECTOR = 2'd1;
    localparam logic [1:0] SOURCE_OPERAND = 2'd2;

    // Result destinations (job tag bits 11:9)
    localparam logic [2:0] DEST_MEMORY = 3'd0;
    localparam logic [2:0] DEST_TRIANGLE = 3'd1;
    localparam logic [2:0] DEST_LANE = 3'd2;
    localparam logic [2:0] DEST_GATHER = 3'd3;
    localparam logic [2:0] DEST_PIVOT = 3'd5;
    localparam logic [2:0] DEST_LANE_GATHER = 3'd6;

    // Memories of a read
    localparam logic [2:0] MEMORY_NONE = 3'd0;
    localparam logic [2:0] MEMORY_FACTOR0 = 3'd1;
    localparam logic [2:0] MEMORY_FACTOR1 = 3'd2;
    localparam logic [2:0] MEMORY_CORR0 = 3'd3;
    localparam logic [2:0] MEMORY_CORR1 = 3'd4;
    localparam logic [2:0] MEMORY_VECTOR = 3'd5;

    // Routing of returned words
    localparam logic [2:0] ROUTE_VECTOR_WORD = 3'd0;
    localparam logic [2:0] ROUTE_VECTOR_COLUMN = 3'd1;
    localparam logic [2:0] ROUTE_OPERAND_ROW = 3'd2;
    localparam logic [2:0] ROUTE_OPERAND_VECTOR = 3'd3;
    localparam logic [2:0] ROUTE_EXTERNAL = 3'd4;
    localparam logic [2:0] ROUTE_MATRIX_BIAS = 3'd6;
    localparam logic [2:0] ROUTE_VECTOR_DIAGONAL = 3'd7;

    // Bias conversions
    localparam logic [1:0] CONVERT_SHORT = 2'd0;
    localparam logic [1:0] CONVERT_MATCHED = 2'd1;
    localparam logic [1:0] CONVERT_WIDE = 2'd2;

    // Solve step kinds
    localparam logic [2:0] STEP_LOAD = 3'd0;
    localparam logic [2:0] STEP_DENSE_ROW = 3'd1;
    localparam logic [2:0] STEP_DENSE_COLUMN = 3'd2;
    localparam logic [2:0] STEP_FORWARD = 3'd3;
    localparam logic [2:0] STEP_BACKWARD = 3'd4;
    localparam logic [2:0] STEP_END = 3'd5;

    // Rounding forms of the result path's first stage: bias shift, output
    // shift and width
    localparam logic [1:0] FORM_SHORT = 2'd0;
    localparam logic [1:0] FORM_FIRST_RESIDUAL = 2'd1;
    localparam logic [1:0] FORM_RESIDUAL = 2'd2;
    localparam logic [1:0] FORM_LAST_RESIDUAL = 2'd3;

    // Vector memory kinds
    localparam logic [1:0] KIND_MATCHED = 2'd0;
    localparam logic [1:0] KIND_FORWARD = 2'd1;
    localparam logic [1:0] KIND_FINAL = 2'd2;
    localparam logic [1:0] KIND_SCRATCH = 2'd3;

    //------------------------------------------------------------------
    // Lanes and operand file
    //------------------------------------------------------------------

    logic [LANES-1:0]        lane_job_valid;
    logic                    operand_write;
    logic [4:0]              operand_write_index;
    logic                    operands_complete;
    logic                    program_after_dense;
    logic                    dense_hold;
    logic [LANES-1:0]        lane_job_ready;
    logic [LANES-1:0]        lane_idle;
    logic [LANES-1:0]        lane_issuing;
    logic [LANES-1:0]        lane_retiring;
    logic [LANES-1:0]        lane_emitting;
    logic [LANES-1:0]        lane_external_free;
    logic [LANES-1:0][15:0]  lane_entry_valid;
    logic [LANES-1:0]        lane_terms_reading;
    logic [LANES-1:0][3:0]   lane_term_next;
    logic [LANES-1:0]        lane_term_down;
    logic                    job_consume_terms;
    logic                    job_term_generation;
    logic                    job_bias_generation;
    logic [LANES-1:0]        lane_operand_generation;
    logic [LANES-1:0][1:0]   lane_half_in_use;
    logic [LANES-1:0][4:0]   lane_probe_index;
    logic [LANES-1:0]        lane_probe_valid;
    logic [LANES-1:0]        lane_vector_clear;
    logic [LANES-1:0][3:0]   lane_word_enable;
    logic [1:0]              lane_word_index;
    logic [63:0]             lane_word_data;
    logic [LANES-1:0]        lane_entry_enable;
    logic [LANES-1:0][3:0]   lane_entry_index;
    logic [LANES-1:0][15:0]  lane_entry_data;
    logic [LANES-1:0][1:0]   lane_copy_index;
    logic [LANES-1:0][63:0]  lane_copy_data;
    logic [LANES-1:0][3:0]   lane_copy_valid;
    logic [LANES-1:0]        lane_bias_pending;
    logic [LANES-1:0][3:0]   lane_bias_pending_index;
    logic [LANES-1:0]        lane_external_write;
    logic [LANES-1:0][23:0]  lane_external_bias_i;
    logic [LANES-1:0][23:0]  lane_external_bias_q;
    logic [15:0]             external_addend_i;
    logic [15:0]             external_addend_q;
    logic [LANES-1:0][4:0]   lane_operand_index;
    logic [LANES-1:0][15:0]  lane_operand_data;
    logic [LANES-1:0]        lane_operand_valid;
    logic [LANES-1:0]        lane_scale_read;
    logic [LANES-1:0]        lane_result_valid;
    logic [LANES-1:0]        lane_result_ready;
    logic [LANES-1:0]        lane_result_part;
    logic [LANES-1:0][39:0]  lane_result_accumulator;
    logic [LANES-1:0][23:0]  lane_result_bias;
    logic [LANES-1:0][15:0]  lane_result_scale;
    logic [LANES-1:0]        lane_result_use_scale;
    logic [LANES-1:0][15:0]  lane_result_addend;
    logic [LANES-1:0][TAG_BITS-1:0] lane_result_tag;

    // Job fields, shared by every lane
    logic [4:0]  job_count;
    logic [3:0]  job_first;
    logic        job_down;
    logic        job_dual;
    logic        job_square;
    logic [4:0]  job_base_i;
    logic [1:0]  job_bias_source;
    logic [4:0]  job_bias_index_i;
    logic [4:0]  job_bias_index_q;
    logic [1:0]  job_bias_source_q;
    logic [1:0]  job_scale_source;
    logic [4:0]  job_scale_index;
    logic [1:0]  job_scale_source_q;
    logic        job_consume_bias;
    logic        job_addend;
    logic        job_capture_first;
    logic        job_bias_first;
    logic [TAG_BITS-1:0] job_tag;

    logic [LANES-1:0][TAG_BITS-1:0] lane_job_tag;
    logic [LANES-1:0][4:0]  lane_job_base;
    logic [LANES-1:0]       lane_job_pair;

    // Stream state that the sequencer reads ahead of the streams themselves
    logic [4:0]             s_given_rows;
    logic                   step_ready;
    logic [3:0]             dense_page;
    logic [15:0]            dense_written;
    logic [4:0]             back_row;
    logic [1:0]             back_word;
    logic                   back_active;
    logic                   back_issue;
    logic [LANES-1:0][1:0]  back_index;
    logic [4:0]             preload_row;
    logic [1:0]             preload_word;
    logic [LANE_BITS-1:0]   preload_lane;
    logic                   preload_issue;
    logic                   step_generation;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        mac_lane #(
            .TAG_BITS (TAG_BITS)
        ) u_lane (
            .clk                (clk),
            .reset_n            (reset_n),
            .scan_enable        (scan_enable),
            .job_valid          (lane_job_valid[lane]),
            .job_ready          (lane_job_ready[lane]),
            .lane_idle          (lane_idle[lane]),
            .issuing            (lane_issuing[lane]),
            .retiring           (lane_retiring[lane]),
            .emitting           (lane_emitting[lane]),
            .job_count          (job_count),
            .job_first          (job_first),
            .job_down           (job_down),
            .job_dual           (job_dual),
            .job_square         (job_square),
            .job_base_i         (lane_job_base[lane]),
            .job_base_q         (5'd16),
            .job_bias_source_i  (job_bias_source),
            .job_bias_index_i   (job_bias_index_i),
            .job_scale_source_i (job_scale_source),
            .job_scale_index_i  (job_scale_index),
            .job_bias_source_q  (job_bias_source_q),
            .job_bias_index_q   (job_bias_index_q),
            .job_scale_source_q (job_scale_source_q),
            .job_scale_index_q  (job_scale_index),
            .job_consume_bias   (job_consume_bias),
            .job_addend         (job_addend),
            .job_capture_first  (job_capture_first),
            .job_bias_first     (job_bias_first),
            .job_pair           (lane_job_pair[lane]),
            .job_consume_terms  (job_consume_terms),
            .job_term_generation(job_term_generation),
            .job_bias_generation(job_bias_generation),
            .job_tag            (lane_job_tag[lane]),
            .external_write     (lane_external_write[lane]),
            .external_bias_i    (lane_external_bias_i[lane]),
            .external_bias_q    (lane_external_bias_q[lane]),
            .external_addend_i  (external_addend_i),
            .external_addend_q  (external_addend_q),
            .external_free      (lane_external_free[lane]),
            .vector_clear       (lane_vector_clear[lane]),
            .word_write_enable  (lane_word_enable[lane]),
            .word_write_index   (lane_word_index),
            .word_write_data    (lane_word_data),
            .entry_write_enable (lane_entry_enable[lane]),
            .entry_write_index  (lane_entry_index[lane]),
            .entry_write_data   (lane_entry_data[lane]),
            .copy_word_index    (lane_copy_index[lane]),
            .copy_word_data     (lane_copy_data[lane]),
            .copy_word_valid    (lane_copy_valid[lane]),
            .entry_valid        (lane_entry_valid[lane]),
            .terms_reading      (lane_terms_reading[lane]),
            .term_next          (lane_term_next[lane]),
            .term_down          (lane_term_down[lane]),
            .bias_pending       (lane_bias_pending[lane]),
            .bias_pending_index (lane_bias_pending_index[lane]),
            .operand_index      (lane_operand_index[lane]),
            .operand_generation (lane_operand_generation[lane]),
            .operand_data       (lane_operand_data[lane]),
            .operand_valid      (lane_operand_valid[lane]),
            .operand_scale_read (lane_scale_read[lane]),
            .probe_index        (lane_probe_index[lane]),
            .probe_valid        (lane_probe_valid[lane]),
            .operand_write      (operand_write),
            .operand_write_index(operand_write_index),
            .half_in_use        (lane_half_in_use[lane]),
            .result_valid       (lane_result_valid[lane]),
            .result_ready       (lane_result_ready[lane]),
            .result_part        (lane_result_part[lane]),
            .result_accumulator (lane_result_accumulator[lane]),
            .result_bias        (lane_result_bias[lane]),
            .result_scale       (lane_result_scale[lane]),
            .result_use_scale   (lane_result_use_scale[lane]),
            .result_addend      (lane_result_addend[lane]),
            .result_tag         (lane_result_tag[lane])
        );
    end

    logic [15:0] operand_write_data;
    logic        operand_write_generation;
    logic        operand_clear_low;
    logic        operand_clear_high;

    operand_file #(
        .LANES (LANES)
    ) u_operands (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_enable  (scan_enable),
        .write_enable (operand_write),
        .write_index  (operand_write_index),
        .write_data   (operand_write_data),
        .write_generation (operand_write_generation),
        .clear_low    (operand_clear_low),
        .clear_high   (operand_clear_high),
        .read_index   (lane_operand_index),
        .read_generation (lane_operand_generation),
        .read_data    (lane_operand_data),
        .read_valid   (lane_operand_valid),
        .probe_index  (lane_probe_index),
        .probe_valid  (lane_probe_valid),
        .complete_generation (step_generation ^ (step_in_place && !prior_complete)),
        .complete     (operands_complete)
    );

    //------------------------------------------------------------------
    // Sequencer registers
    //------------------------------------------------------------------

    typedef enum logic [5:0] {
        IDLE,
        F_START,
        F1_ZERO,
        F1_WAVE,
        F1_ROW_PREPARE,
        F1_ROW_LOAD,
        F1_ROW_JOBS,
        F2_WAVE,
        F2_VECTOR_LOAD,
        F2_ROWS,
        F3_PANEL,
        F3_FIRST_PIVOT,
        F3_COLUMN_PREPARE,
        F3_COLUMN_FILL,
        F3_COLUMN_JOBS,
        F3_PIVOT_SQUARES,
        F3_PANEL_END,
        F_DONE,
        S_START,
        S_STEP,
        S_DENSE,
        S_ROW_WAIT,
        S_ROW_BIAS,
        S_ROW_ADDEND,
        S_ROW_LOAD,
        S_STEP_END,
        S_DONE
    } state_t;

    state_t state;

    logic [1:0]  set_number;
    logic        factor_history;
    logic [1:0]  solve_history;
    logic        solving;

    logic [4:0]  row;
    logic [4:0]  column_base;
    logic [4:0]  column;
    logic [LANE_BITS:0] lane_index;
    logic [1:0]  word_index;
    logic [1:0]  group;
    logic [3:0]  step_index;

    logic [LANES-1:0][3:0] lane_column;
    logic [1:0][4:0]       half_row;

    logic [4:0] panel_first;
    logic [4:0] panel_last;

    //------------------------------------------------------------------
    // Quiescence
    //------------------------------------------------------------------

    logic result_path_busy;
    logic reads_in_flight;
    logic queue_empty;
    logic copier_busy;
    logic pivot_busy;
    logic quiet;

    assign quiet = (&lane_idle) && !(|lane_result_valid) && !result_path_busy && !reads_in_flight
                   && queue_empty && !copier_busy && !pivot_busy && !load_active;

    //------------------------------------------------------------------
    // Solve program
    //------------------------------------------------------------------

    logic [2:0]  step_kind;
    logic [2:0]  step_matrix_memory;
    logic [7:0]  step_matrix_base;
    logic [7:0]  step_bias_base;
    logic [1:0]  step_bias_convert;
    logic        step_has_addend;
    logic [7:0]  step_addend_base;
    logic [1:0]  step_form;
    logic        step_reverse;
    logic        step_in_place;
    logic        step_has_destination;
    logic [7:0]  step_destination_base;
    logic        step_final;

    logic [2:0]  program_kind;
    logic [2:0]  program_matrix_memory;
    logic [7:0]  program_matrix_base;
    logic [7:0]  program_bias_base;
    logic [1:0]  program_bias_convert;
    logic        program_has_addend;
    logic [7:0]  program_addend_base;
    logic [1:0]  program_form;
    logic        program_reverse;
    logic        program_generation;
    logic        program_in_place;
    logic        program_has_destination;
    logic [7:0]  program_destination_base;
    logic        program_final;
    logic        program_zero_load;

    // Dense waves start every lane at once, each lane's row in its tag; in S
    // each lane takes its broadcast rows on its own
    logic [LANES-1:0][4:0] lane_next_row;
    logic [LANES-1:0][1:0] dense_lane_wave;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_job_tag[lane] = job_tag;
            lane_job_base[lane] = job_base_i;
            lane_job_pair[lane] = (state == F3_COLUMN_JOBS) && (column_base + 5'(lane) == column + 5'd1);
            if (state == S_DENSE) begin
                lane_job_tag[lane][3:0] = {dense_lane_wave[lane][0] ^ step_reverse, 3'(lane)};
            end else if (state == F1_ROW_JOBS) begin
                lane_job_tag[lane][7:4] = 4'(column_base + 5'(lane));
            end else if (state == F2_ROWS) begin
                lane_job_tag[lane][3:0] = s_row_of(lane_next_row[lane]);
                lane_job_tag[lane][7:4] = (lane_next_row[lane] < S_SECOND) ? 4'(LANES + lane) : 4'(lane);
                lane_job_base[lane] = {lane_next_row[lane][0], 4'd0};
            end
        end
    end

    function automatic logic [2:0] factor_memory(input logic [1:0] set);
        return set[0] ? MEMORY_FACTOR1 : MEMORY_FACTOR0;
    endfunction

    function automatic logic [2:0] corr_memory(input logic [1:0] set);
        return set[0] ? MEMORY_CORR1 : MEMORY_CORR0;
    endfunction

    function automatic logic [7:0] matrix_base(input logic [1:0] set, input logic region);
        return {set[1], region, 6'd0};
    endfunction

    function automatic logic [7:0] vector_base(input logic [1:0] kind, input logic [1:0] slot);
        return {kind, slot, 4'd0};
    endfunction

    logic [1:0] set_back_one;
    logic [1:0] set_back_two;
    logic [1:0] set_back_three;

    assign set_back_one = set_number - 2'd1;
    assign set_back_two = set_number - 2'd2;
    assign set_back_three = set_number - 2'd3;

    always_comb begin
        program_kind = STEP_END;
        program_matrix_memory = MEMORY_NONE;
        program_matrix_base = '0;
        program_bias_base = '0;
        program_bias_convert = CONVERT_SHORT;
        program_has_addend = 1'b0;
        program_addend_base = '0;
        program_form = FORM_SHORT;
        program_reverse = 1'b0;
        program_generation = 1'b0;
        program_in_place = 1'b0;
        program_has_destination = 1'b0;
        program_destination_base = '0;
        program_final = 1'b0;
        program_zero_load = 1'b0;

        case (step_index)
            // b = z[p] - Y[p] y[p-1]
            4'd0: begin
                if (solve_history != 2'd0) begin
                    program_kind = STEP_LOAD;
                    program_bias_base = vector_base(KIND_FORWARD, set_back_one);
                end
            end
            4'd1: begin
                if (solve_history != 2'd0) begin
                    program_kind = STEP_DENSE_ROW;
                    program_matrix_memory = factor_memory(set_number);
                    program_matrix_base = matrix_base(set_number, 1'b1);
                    program_bias_base = vector_base(KIND_MATCHED, set_number[1:0]);
                    program_bias_convert = CONVERT_MATCHED;
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd0);
                end
            end
            // y[p]
            4'd2: begin
                program_kind = STEP_FORWARD;
                program_generation = 1'b1;
                program_matrix_memory = factor_memory(set_number);
                program_matrix_base = matrix_base(set_number, 1'b0);
                if (solve_history != 2'd0) begin
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd0);
                end else begin
                    program_bias_base = vector_base(KIND_MATCHED, set_number[1:0]);
                    program_bias_convert = CONVERT_MATCHED;
                end
                program_has_destination = 1'b1;
                program_destination_base = vector_base(KIND_FORWARD, set_number[1:0]);
            end
            // x[p]
            4'd3: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_BACKWARD;
                    program_matrix_memory = factor_memory(set_number);
                    program_matrix_base = matrix_base(set_number, 1'b0);
                    program_in_place = 1'b1;
                end
            end
            // g = y[p-1] - Y[p]^T x[p]
            4'd4: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_DENSE_COLUMN;
                    program_matrix_memory = factor_memory(set_number);
                    program_matrix_base = matrix_base(set_number, 1'b1);
                    program_bias_base = vector_base(KIND_FORWARD, set_back_one);
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd0);
                    program_reverse = 1'b1;
                end
            end
            // x[p-1]
            4'd5: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_BACKWARD;
                    program_generation = 1'b1;
                    program_matrix_memory = factor_memory(set_back_one);
                    program_matrix_base = matrix_base(set_back_one, 1'b0);
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd0);
                end
            end
            // h = y[p-2] - Y[p-1]^T x[p-1]
            4'd6: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_DENSE_COLUMN;
                    program_generation = 1'b1;
                    program_matrix_memory = factor_memory(set_back_one);
                    program_matrix_base = matrix_base(set_back_one, 1'b1);
                    program_bias_base = vector_base(KIND_FORWARD, set_back_two);
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd0);
                    program_reverse = 1'b1;
                end
            end
            // residual, first term: z[p-2] - C[p-1] x[p-1]
            4'd7: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_DENSE_ROW;
                    program_generation = 1'b1;
                    program_matrix_memory = corr_memory(set_back_one);
                    program_matrix_base = matrix_base(set_back_one, 1'b1);
                    program_bias_base = vector_base(KIND_MATCHED, set_back_two);
                    program_bias_convert = CONVERT_WIDE;
                    program_form = FORM_FIRST_RESIDUAL;
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd2);
                end
            end
            // x[p-2]
            4'd8: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_BACKWARD;
                    program_matrix_memory = factor_memory(set_back_two);
                    program_matrix_base = matrix_base(set_back_two, 1'b0);
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd0);
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd1);
                end
            end
            // residual, second term: - R0[p-2] x[p-2]
            4'd9: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_DENSE_ROW;
                    program_matrix_memory = corr_memory(set_back_two);
                    program_matrix_base = matrix_base(set_back_two, 1'b0);
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd2);
                    program_bias_convert = CONVERT_WIDE;
                    program_form = FORM_RESIDUAL;
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd2);
                end
            end
            // final estimate of set p-3 into the operand file
            4'd10: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_LOAD;
                    program_bias_base = vector_base(KIND_FINAL, set_back_three);
                    program_zero_load = (solve_history == 2'd2);
                end
            end
            // residual, third term: - C[p-2]^T xhat[p-3]
            4'd11: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_DENSE_COLUMN;
                    program_matrix_memory = corr_memory(set_back_two);
                    program_matrix_base = matrix_base(set_back_two, 1'b1);
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd2);
                    program_bias_convert = CONVERT_WIDE;
                    program_form = FORM_LAST_RESIDUAL;
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd0);
                end
            end
            // correction, forward
            4'd12: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_FORWARD;
                    program_generation = 1'b1;
                    program_matrix_memory = factor_memory(set_back_two);
                    program_matrix_base = matrix_base(set_back_two, 1'b0);
                    program_bias_base = vector_base(KIND_SCRATCH, 2'd0);
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_SCRATCH, 2'd0);
                end
            end
            // correction, backward, and the final estimate of set p-2
            4'd13: begin
                if (solve_history >= 2'd2) begin
                    program_kind = STEP_BACKWARD;
                    program_matrix_memory = factor_memory(set_back_two);
                    program_matrix_base = matrix_base(set_back_two, 1'b0);
                    program_in_place = 1'b1;
                    program_has_addend = 1'b1;
                    program_addend_base = vector_base(KIND_SCRATCH, 2'd1);
                    program_has_destination = 1'b1;
                    program_destination_base = vector_base(KIND_FINAL, set_back_two);
                    program_final = 1'b1;
                end
            end
            default: begin
                program_kind = STEP_END;
            end
        endcase
    end

    //------------------------------------------------------------------
    // Memory operations of the sequencer
    //------------------------------------------------------------------

    logic        read_issue;
    logic [2:0]  read_memory;
    logic [7:0]  read_address;
    logic [2:0]  read_route;
    logic [LANES-1:0] read_lanes;
    logic [3:0]  read_target;
    logic [3:0]  read_mask;
    logic [1:0]  read_convert;
    logic        read_half;
    logic        read_accepted;

    logic        write_issue;
    logic [2:0]  write_memory;
    logic [7:0]  write_address;
    logic [63:0] write_data;
    logic        write_accepted;

    logic [63:0] transpose_word;

    // Writes of the result path
    logic        result_memory_write;
    logic [2:0]  result_write_memory;
    logic [7:0]  result_write_address;
    logic [63:0] result_write_data;

    // Two request streams, one to the factor and correlation memories and one
    // to the vector memory; on each the result path writes first, then the
    // sequencer. A load of zeros (MEMORY_NONE) runs on the vector stream.
    logic [2:0]  port_memory;
    logic        port_write;
    logic [7:0]  port_address;
    logic [63:0] port_data;
    logic        port_valid;
    logic        read_on_vector;
    logic        result_vector_write;

    logic        bias_issue;
    logic [7:0]  bias_address;
    logic [LANES-1:0] bias_lanes;
    logic        bias_accepted;

    typedef struct packed {
        logic             valid;
        logic [2:0]       memory;
        logic [2:0]       route;
        logic [LANES-1:0] lanes;
        logic [3:0]       target;
        logic [3:0]       mask;
        logic [1:0]       convert;
        logic [1:0]       group;
        logic             half;
    } return_t;

    return_t [2:0] return_pipe;
    return_t       returned;
    return_t [2:0] vector_pipe;
    return_t       vector_returned;

    // A load of a vector into the operand file runs on the vector port as a stream of its own,
    // beside the dense step after it, whose terms wait on the loaded entries.
    logic       load_active;
    logic [3:0] load_row;
    logic [3:0] load_page;
    logic       load_zero;
    logic       load_issue;
    logic       load_accepted;

    assign load_issue = load_active && queue_room;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            load_active <= 1'b0;
            load_row <= '0;
            load_page <= '0;
            load_zero <= 1'b0;
        end else if (state == S_STEP && step_ready && program_kind == STEP_LOAD && step_index != 4'd14) begin
            load_active <= 1'b1;
            load_row <= '0;
            load_page <= program_bias_base[7:4];
            load_zero <= program_zero_load;
        end else if (load_accepted) begin
            load_row <= load_row + 4'd1;
            if (load_row == 4'd15) begin
                load_active <= 1'b0;
            end
        end
    end

    // Dense step as streams. Each lane has two outputs of the step, l and
    // l + 8, whose jobs it takes in turn (l + 8 first where a backward solve
    // follows). A lane joins the step once its last job has issued every
    // product and only emits, so that a dense step can start while the
    // triangular solve before it still runs its last rows; its terms then wait
    // in the operand file for that solve's results. Its bias waits until the
    // lane no longer emits, since a held value would replace the addend that
    // the emitting job still sends.
    // The loads of a lane's second job go into its vector behind the first,
    // which frees each entry as it reads it, and the second bias is read once
    // the lane has taken the first, so that nothing lands on a value in use.
    logic [6:0]             dense_load_count;
    logic [4:0]             dense_bias_count;
    logic [LANES-1:0]       dense_joined;
    logic [LANES-1:0]       dense_join;
    logic                   dense_lane_major;
    logic                   dense_down;
    logic                   dense_load_wave;
    logic [1:0]             dense_load_word;
    logic [LANE_BITS-1:0]   dense_load_lane;
    logic [3:0]             dense_load_row;
    logic                   dense_load_group;
    logic                   dense_load_free;
    logic                   dense_load_issue;
    logic                   dense_bias_wave;
    logic [LANE_BITS-1:0]   dense_bias_lane;
    logic                   dense_done;

    assign dense_load_wave = dense_load_count[5];
    assign dense_bias_wave = dense_bias_count[3];
    assign dense_bias_lane = dense_bias_count[2:0];

    // Lanes that join one by one take their words lane by lane (row form) or
    // group by group (column form); lanes that start together interleave.
    // After a backward solve the terms run from 15 down, as its results come,
    // and the words are loaded in that order.
    always_comb begin
        if (dense_lane_major) begin
            dense_load_lane = dense_load_count[4:2];
            dense_load_word = dense_load_count[1:0] ^ {2{dense_down}};
            dense_load_group = dense_load_count[4];
            dense_load_row = dense_load_count[3:0] ^ {4{dense_down}};
        end else begin
            dense_load_lane = dense_load_count[2:0];
            dense_load_word = dense_load_count[4:3] ^ {2{dense_down}};
            dense_load_group = dense_load_count[0];
            dense_load_row = dense_load_count[4:1] ^ {4{dense_down}};
        end
    end

    always_comb begin
        dense_load_free = 1'b1;
        if (step_kind == STEP_DENSE_ROW) begin
            if (!dense_joined[dense_load_lane]) begin
                dense_load_free = 1'b0;
            end
            if (dense_load_wave) begin
                if (lane_entry_valid[dense_load_lane][4 * dense_load_word +: 4] != 4'd0) begin
                    dense_load_free = 1'b0;
                end
                for (int stage = 0; stage < 3; stage++) begin
                    if (return_pipe[stage].valid && return_pipe[stage].lanes[dense_load_lane]
                        && return_pipe[stage].target[1:0] == dense_load_word) begin
                        dense_load_free = 1'b0;
                    end
                end
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_column[lane][2] == dense_load_group
                    && (!dense_joined[lane] || (dense_load_wave && lane_entry_valid[lane][dense_load_row]))) begin
                    dense_load_free = 1'b0;
                end
            end
            if (dense_load_wave) begin
                for (int stage = 0; stage < 3; stage++) begin
                    if (return_pipe[stage].valid && return_pipe[stage].target == dense_load_row
                        && return_pipe[stage].group[0] == dense_load_group) begin
                        dense_load_free = 1'b0;
                    end
                end
            end
        end
    end

    assign dense_load_issue = (state == S_DENSE) && !dense_load_count[6] && dense_load_free;

    always_comb begin
        bias_issue = (state == S_DENSE) && !dense_bias_count[4] && dense_joined[dense_bias_lane]
                     && !lane_emitting[dense_bias_lane];
        if (dense_bias_wave) begin
            bias_issue = bias_issue && lane_external_free[dense_bias_lane];
            for (int stage = 0; stage < 3; stage++) begin
                if (vector_pipe[stage].valid && vector_pipe[stage].lanes[dense_bias_lane]) begin
                    bias_issue = 1'b0;
                end
            end
        end
        bias_address = step_bias_base | {4'd0, dense_bias_wave ^ step_reverse, 3'(dense_bias_lane)};
        bias_lanes = '0;
        bias_lanes[dense_bias_lane] = 1'b1;
    end

    always_comb begin
        dense_done = dense_load_count[6] && dense_bias_count[4];
        for (int lane = 0; lane < LANES; lane++) begin
            dense_join[lane] = (state == S_DENSE) && !dense_joined[lane] && (lane_idle[lane] || lane_emitting[lane]);
            if (dense_lane_wave[lane] != 2'd2) begin
                dense_done = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dense_load_count <= '0;
            dense_bias_count <= '0;
            dense_lane_wave <= '0;
            dense_joined <= '0;
        end else if (state != S_DENSE) begin
            dense_load_count <= '0;
            dense_bias_count <= '0;
            dense_lane_wave <= '0;
            dense_joined <= '0;
        end else begin
            if (dense_load_issue && read_accepted) begin
                dense_load_count <= dense_load_count + 7'd1;
            end
            if (bias_accepted) begin
                dense_bias_count <= dense_bias_count + 5'd1;
            end
            dense_joined <= dense_joined | dense_join;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_job_valid[lane]) begin
                    dense_lane_wave[lane] <= dense_lane_wave[lane] + 2'd1;
                end
            end
        end
    end

    logic        vector_port_valid;
    logic        vector_port_write;
    logic [7:0]  vector_port_address;
    logic [47:0] vector_port_data;
    logic        vector_read_accepted;

    assign read_on_vector = (read_memory == MEMORY_VECTOR) || (read_memory == MEMORY_NONE);
    assign result_vector_write = result_memory_write && (result_write_memory == MEMORY_VECTOR);

    always_comb begin
        port_valid = 1'b0;
        port_memory = MEMORY_NONE;
        port_write = 1'b0;
        port_address = '0;
        port_data = '0;
        read_accepted = 1'b0;
        write_accepted = 1'b0;
        if (result_memory_write && !result_vector_write) begin
            port_valid = 1'b1;
            port_memory = result_write_memory;
            port_write = 1'b1;
            port_address = result_write_address;
            port_data = result_write_data;
        end else if (read_issue && !read_on_vector) begin
            port_valid = 1'b1;
            port_memory = read_memory;
            port_address = read_address;
            read_accepted = 1'b1;
        end else if (write_issue) begin
            port_valid = 1'b1;
            port_memory = write_memory;
            port_write = 1'b1;
            port_address = write_address;
            port_data = write_data;
            write_accepted = 1'b1;
        end

        vector_port_valid = 1'b0;
        vector_port_write = 1'b0;
        vector_port_address = '0;
        vector_port_data = '0;
        vector_read_accepted = 1'b0;
        load_accepted = 1'b0;
        bias_accepted = 1'b0;
        if (result_vector_write) begin
            vector_port_valid = 1'b1;
            vector_port_write = 1'b1;
            vector_port_address = result_write_address;
            vector_port_data = result_write_data[47:0];
        end else if (read_issue && read_on_vector) begin
            vector_port_valid = (read_memory == MEMORY_VECTOR);
            vector_port_address = read_address;
            vector_read_accepted = 1'b1;
            read_accepted = 1'b1;
        end else if (load_issue) begin
            vector_port_valid = !load_zero;
            vector_port_address = {load_page, load_row};
            load_accepted = 1'b1;
        end else if (bias_issue) begin
            vector_port_valid = 1'b1;
            vector_port_address = bias_address;
            bias_accepted = 1'b1;
        end
    end

    // Factor memory registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            factor_enable <= '0;
            factor_write <= '0;
        end else begin
            factor_enable[0] <= port_valid && (port_memory == MEMORY_FACTOR0);
            factor_enable[1] <= port_valid && (port_memory == MEMORY_FACTOR1);
            factor_write[0] <= port_valid && port_write && (port_memory == MEMORY_FACTOR0);
            factor_write[1] <= port_valid && port_write && (port_memory == MEMORY_FACTOR1);
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid && (port_memory == MEMORY_FACTOR0)) begin
            factor_address[0] <= port_address;
            factor_write_data[0] <= port_data;
        end
        if (port_valid && (port_memory == MEMORY_FACTOR1)) begin
            factor_address[1] <= port_address;
            factor_write_data[1] <= port_data;
        end
    end

    // Correlation and vector requests go to the arbiters, which register them
    assign corr_request[0] = port_valid && (port_memory == MEMORY_CORR0);
    assign corr_request[1] = port_valid && (port_memory == MEMORY_CORR1);
    assign corr_address[0] = port_address;
    assign corr_address[1] = port_address;
    assign vector_request = vector_port_valid;
    assign vector_write = vector_port_write;
    assign vector_address = vector_port_address;
    assign vector_write_data = vector_port_data;

    //------------------------------------------------------------------
    // Read returns, three cycles after the decision
    //------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            return_pipe <= '0;
            vector_pipe <= '0;
        end else begin
            vector_pipe[0] <= '0;
            vector_pipe[0].valid <= vector_read_accepted || load_accepted || bias_accepted;
            vector_pipe[0].convert <= vector_read_accepted ? read_convert
                                      : load_accepted ? CONVERT_SHORT : step_bias_convert;
            if (vector_read_accepted) begin
                vector_pipe[0].memory <= read_memory;
                vector_pipe[0].route <= read_route;
                vector_pipe[0].lanes <= read_lanes;
                vector_pipe[0].target <= read_target;
            end else if (load_accepted) begin
                vector_pipe[0].memory <= load_zero ? MEMORY_NONE : MEMORY_VECTOR;
                vector_pipe[0].route <= ROUTE_OPERAND_VECTOR;
                vector_pipe[0].target <= load_row;
            end else begin
                vector_pipe[0].memory <= MEMORY_VECTOR;
                vector_pipe[0].route <= ROUTE_EXTERNAL;
                vector_pipe[0].lanes <= bias_lanes;
            end
            vector_pipe[1] <= vector_pipe[0];
            vector_pipe[2] <= vector_pipe[1];

            return_pipe[0].valid <= read_accepted && !read_on_vector;
            return_pipe[0].memory <= read_memory;
            return_pipe[0].route <= read_route;
            return_pipe[0].lanes <= read_lanes;
            return_pipe[0].target <= read_target;
            return_pipe[0].mask <= read_mask;
            return_pipe[0].convert <= read_convert;
            return_pipe[0].group <= read_address[1:0];
            return_pipe[0].half <= read_half;
            return_pipe[1] <= return_pipe[0];
            return_pipe[2] <= return_pipe[1];
        end
    end

    assign returned = return_pipe[2];
    assign vector_returned = vector_pipe[2];

    // The engine is first at both arbiters, so its reads return on a fixed cycle
    always_ff @(posedge clk) begin
        if (reset_n && returned.valid && (returned.memory == MEMORY_CORR0 || returned.memory == MEMORY_CORR1)) begin
            assert (corr_read_valid[returned.memory == MEMORY_CORR1])
                else $error("correlation read returned late");
        end
        if (reset_n && vector_returned.valid && vector_returned.memory == MEMORY_VECTOR) begin
            assert (vector_read_valid)
                else $error("vector read returned late");
        end
        if (reset_n && returned.valid && vector_returned.valid) begin
            assert (returned.route != ROUTE_OPERAND_ROW && returned.route != ROUTE_MATRIX_BIAS
                    && returned.route != ROUTE_VECTOR_DIAGONAL)
                else $error("a matrix word for the operand file or a lane's bias met a vector word");
        end
    end
    assign reads_in_flight = return_pipe[0].valid || return_pipe[1].valid || return_pipe[2].valid
                             || vector_pipe[0].valid || vector_pipe[1].valid || vector_pipe[2].valid;

    logic [63:0] returned_word;
    logic [47:0] vector_word;

    always_comb begin
        case (returned.memory)
            MEMORY_FACTOR0: returned_word = factor_read_data[0];
            MEMORY_FACTOR1: returned_word = factor_read_data[1];
            MEMORY_CORR0: returned_word = corr_read_data[0];
            MEMORY_CORR1: returned_word = corr_read_data[1];
            default: returned_word = '0;
        endcase
    end

    assign vector_word = (vector_returned.memory == MEMORY_VECTOR) ? vector_read_data : '0;

    // Matched-filter sums enter the solve as Q4 values
    logic        convert_clipped;

    logic [1:0][23:0]        returned_field;
    logic [1:0][23:0]        returned_value;
    logic [1:0]              returned_clipped;
    logic signed [23:0]      returned_rounded [2];
    logic [23:0]             returned_i;
    logic [23:0]             returned_q;
    logic                    clipped_i;
    logic                    clipped_q;

    assign returned_field[0] = vector_word[23:0];
    assign returned_field[1] = vector_word[47:24];

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            returned_rounded[part] = ($signed(returned_field[part]) + 24'sd4) >>> 3;
            returned_clipped[part] = 1'b0;
            if (vector_returned.convert == CONVERT_MATCHED) begin
                if (returned_rounded[part] > 24'sd32767) begin
                    returned_value[part] = 24'd32767;
                    returned_clipped[part] = 1'b1;
                end else if (returned_rounded[part] < -24'sd32768) begin
                    returned_value[part] = 24'hFF8000;
                    returned_clipped[part] = 1'b1;
                end else begin
                    returned_value[part] = returned_rounded[part];
                end
            end else if (vector_returned.convert == CONVERT_WIDE) begin
                returned_value[part] = returned_field[part];
            end else begin
                returned_value[part] = {{8{returned_field[part][15]}}, returned_field[part][15:0]};
            end
        end
    end

    assign returned_i = returned_value[0];
    assign returned_q = returned_value[1];
    assign clipped_i = returned_clipped[0];
    assign clipped_q = returned_clipped[1];

    assign convert_clipped = vector_returned.valid && (clipped_i || clipped_q);

    // Lane vector writes and external values from returns
    logic [LANES-1:0]       return_entry_enable;
    logic [LANES-1:0][15:0] return_entry_data;
    logic                   y_word_write;
    logic [LANE_BITS-1:0]   y_word_lane;
    logic [3:0]             y_word_row;
    logic [15:0]            y_word_value;

    always_comb begin
        lane_word_enable = '0;
        lane_word_index = returned.target[1:0];
        lane_word_data = returned_word;
        lane_external_write = '0;
        external_addend_i = returned_i[15:0];
        external_addend_q = returned_q[15:0];
        return_entry_enable = '0;
        return_entry_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_external_bias_i[lane] = returned_i;
            lane_external_bias_q[lane] = returned_q;
            if (returned.valid && returned.lanes[lane]) begin
                case (returned.route)
                    ROUTE_VECTOR_WORD: begin
                        lane_word_enable[lane] = returned.mask;
                    end
                    ROUTE_VECTOR_DIAGONAL: begin
                        lane_word_enable[lane] = returned.mask;
                        lane_external_write[lane] = 1'b1;
                        lane_external_bias_i[lane] = {{8{returned_word[16 * lane_column[lane][1:0] + 15]}},
                                                      returned_word[16 * lane_column[lane][1:0] +: 16]};
                        lane_external_bias_q[lane] = lane_external_bias_i[lane];
                    end
                    ROUTE_VECTOR_COLUMN: begin
                        if (lane_column[lane][2] == returned.group[0]) begin
                            return_entry_enable[lane] = 1'b1;
                            return_entry_data[lane] = returned_word[16 * lane_column[lane][1:0] +: 16];
                        end
                    end
                    ROUTE_MATRIX_BIAS: begin
                        if (lane_column[lane][2] == returned.group[0]) begin
                            lane_external_write[lane] = 1'b1;
                            lane_external_bias_i[lane] = {{8{returned_word[16 * lane_column[lane][1:0] + 15]}},
                                                          returned_word[16 * lane_column[lane][1:0] +: 16]};
                        end
                    end
                    default: begin
                    end
                endcase
            end
            if (vector_returned.valid && vector_returned.lanes[lane] && vector_returned.route == ROUTE_EXTERNAL) begin
                lane_external_write[lane] = 1'b1;
            end
        end
        if (y_word_write) begin
            lane_word_enable[y_word_lane] = 4'(1) << y_word_row[1:0];
            lane_word_index = y_word_row[3:2];
            lane_word_data = {4{y_word_value}};
        end
    end

    //------------------------------------------------------------------
    // Operand file write queue
    //------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0][20:0] queue;
    logic [QUEUE_BITS-1:0]        queue_head;
    logic [20:0]                  queue_front;
    logic [$clog2(QUEUE_DEPTH):0] queue_count;
    logic [$clog2(QUEUE_DEPTH):0] queue_reserved;
    logic [2:0]                   queue_push_count;
    logic [3:0][20:0]             queue_push;
    logic                         queue_pop;

    always_comb begin
        queue_push_count = '0;
        queue_push = '0;
        if (returned.valid && returned.route == ROUTE_OPERAND_ROW) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (returned.mask[entry]) begin
                    queue_push[queue_push_count[1:0]] = {returned.half, returned.target + 4'(entry),
                                                         returned_word[16 * entry +: 16]};
                    queue_push_count = queue_push_count + 3'd1;
                end
            end
        end else if (vector_returned.valid && vector_returned.route == ROUTE_OPERAND_VECTOR) begin
            queue_push[0] = {1'b0, vector_returned.target, returned_i[15:0]};
            queue_push[1] = {1'b1, vector_returned.target, returned_q[15:0]};
            queue_push_count = 3'd2;
        end
    end

    logic pivot_writes_operand;
    logic result_writes_operand;
    logic copier_writes_operand;

    assign queue_empty = (queue_count == '0);
    assign queue_pop = !queue_empty && !pivot_writes_operand && !result_writes_operand && !copier_writes_operand;

    // A ring: the entries of a word go in behind the last ones, the front
    // leaves when the write port is free
    assign queue_front = queue[queue_head];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= '0;
            queue_count <= '0;
        end else begin
            queue_head <= queue_head + QUEUE_BITS'(queue_pop);
            queue_count <= queue_count - ($clog2(QUEUE_DEPTH)+1)'(queue_pop)
                           + ($clog2(QUEUE_DEPTH)+1)'(queue_push_count);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (3'(entry) < queue_push_count) begin
                queue[queue_head + QUEUE_BITS'(queue_count) + QUEUE_BITS'(entry)] <= queue_push[entry];
            end
        end
    end

    // Entries promised to the queue by reads in flight
    logic [$clog2(QUEUE_DEPTH):0] in_flight_entries;

    always_comb begin
        in_flight_entries = '0;
        for (int stage = 0; stage < 3; stage++) begin
            if (return_pipe[stage].valid && return_pipe[stage].route == ROUTE_OPERAND_ROW) begin
                in_flight_entries = in_flight_entries + 4'd4;
            end
            if (vector_pipe[stage].valid && vector_pipe[stage].route == ROUTE_OPERAND_VECTOR) begin
                in_flight_entries = in_flight_entries + 4'd2;
            end
        end
        queue_reserved = queue_count + in_flight_entries;
    end

    logic queue_room;

    assign queue_room = (int'(queue_reserved) + 4) <= QUEUE_DEPTH;

    //------------------------------------------------------------------
    // Result path
    //------------------------------------------------------------------

    logic                 taken_valid;
    logic [LANE_BITS-1:0] taken_lane;
    logic                 sticky_valid;
    logic [LANE_BITS-1:0] sticky_lane;

    always_comb begin
        taken_valid = 1'b0;
        taken_lane = '0;
        if (sticky_valid && lane_result_valid[sticky_lane]) begin
            taken_valid = 1'b1;
            taken_lane = sticky_lane;
        end else begin
            for (int lane = LANES - 1; lane >= 0; lane--) begin
                if (lane_result_valid[lane]) begin
                    taken_valid = 1'b1;
                    taken_lane = LANE_BITS'(lane);
                end
            end
        end
    end

    always_comb begin
        lane_result_ready = '0;
        if (taken_valid) begin
            lane_result_ready[taken_lane] = 1'b1;
        end
    end

    logic [2:0] taken_destination;

    assign taken_destination = lane_result_tag[taken_lane][11:9];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sticky_valid <= 1'b0;
            sticky_lane <= '0;
        end else begin
            sticky_valid <= taken_valid && !lane_result_part[taken_lane]
                            && (taken_destination == DEST_MEMORY || taken_destination == DEST_TRIANGLE);
            sticky_lane <= taken_lane;
        end
    end

    // Stage one: bias, rounding and saturation
    logic [4:0]  active_bias_shift;
    logic [4:0]  active_out_shift;
    logic        active_wide;

    always_comb begin
        case (lane_result_tag[taken_lane][13:12])
            FORM_FIRST_RESIDUAL: begin
                active_bias_shift = 5'd11;
                active_out_shift = 5'd10;
                active_wide = 1'b1;
            end
            FORM_RESIDUAL: begin
                active_bias_shift = 5'd10;
                active_out_shift = 5'd10;
                active_wide = 1'b1;
            end
            FORM_LAST_RESIDUAL: begin
                active_bias_shift = 5'd10;
                active_out_shift = 5'd10;
                active_wide = 1'b0;
            end
            default: begin
                active_bias_shift = 5'd14;
                active_out_shift = 5'd14;
                active_wide = 1'b0;
            end
        endcase
    end

    logic signed [47:0] biased;
    logic signed [47:0] rounded_sum;
    logic signed [23:0] first_value;
    logic               first_clipped;

    always_comb begin
        biased = ($signed({{24{lane_result_bias[taken_lane][23]}}, lane_result_bias[taken_lane]}) <<< active_bias_shift)
                 - $signed({{8{lane_result_accumulator[taken_lane][39]}}, lane_result_accumulator[taken_lane]});
        rounded_sum = (biased + (48'sd1 <<< (active_out_shift - 5'd1))) >>> active_out_shift;
        first_clipped = 1'b0;
        if (active_wide) begin
            if (rounded_sum > 48'sd8388607) begin
                first_value = 24'sd8388607;
                first_clipped = 1'b1;
            end else if (rounded_sum < -48'sd8388608) begin
                first_value = -24'sd8388608;
                first_clipped = 1'b1;
            end else begin
                first_value = rounded_sum[23:0];
            end
        end else begin
            if (rounded_sum > 48'sd32767) begin
                first_value = 24'sd32767;
                first_clipped = 1'b1;
            end else if (rounded_sum < -48'sd32768) begin
                first_value = -24'sd32768;
                first_clipped = 1'b1;
            end else begin
                first_value = rounded_sum[23:0];
            end
        end
    end

    logic                 stage_one_valid;
    logic [LANE_BITS-1:0] stage_one_lane;
    logic                 stage_one_part;
    logic signed [23:0]   stage_one_value;
    logic                 stage_one_clipped;
    logic                 stage_one_use_scale;
    logic [15:0]          stage_one_scale;
    logic [15:0]          stage_one_addend;
    logic [TAG_BITS-1:0] stage_one_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_one_valid <= 1'b0;
        end else begin
            stage_one_valid <= taken_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (taken_valid) begin
            stage_one_lane <= taken_lane;
            stage_one_part <= lane_result_part[taken_lane];
            stage_one_value <= first_value;
            stage_one_clipped <= first_clipped;
            stage_one_use_scale <= lane_result_use_scale[taken_lane];
            stage_one_scale <= lane_result_scale[taken_lane];
            stage_one_addend <= lane_result_addend[taken_lane];
            stage_one_tag <= lane_result_tag[taken_lane];
        end
    end

    // Pivots leave the result path here
    logic stage_one_pivot;

    assign stage_one_pivot = stage_one_valid
                             && (stage_one_tag[11:9] == DEST_PIVOT);

    // Stage two: scale product
    logic                 stage_two_valid;
    logic [LANE_BITS-1:0] stage_two_lane;
    logic                 stage_two_part;
    logic signed [31:0]   stage_two_product;
    logic signed [23:0]   stage_two_value;
    logic                 stage_two_clipped;
    logic                 stage_two_use_scale;
    logic [15:0]          stage_two_addend;
    logic [TAG_BITS-1:0] stage_two_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_two_valid <= 1'b0;
        end else begin
            stage_two_valid <= stage_one_valid && !stage_one_pivot;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_one_valid) begin
            stage_two_lane <= stage_one_lane;
            stage_two_part <= stage_one_part;
            stage_two_product <= $signed(stage_one_value[15:0]) * $signed(stage_one_scale);
            stage_two_value <= stage_one_value;
            stage_two_clipped <= stage_one_clipped;
            stage_two_use_scale <= stage_one_use_scale;
            stage_two_addend <= stage_one_addend;
            stage_two_tag <= stage_one_tag;
        end
    end

    assign result_path_busy = stage_one_valid || stage_two_valid;

    // Stage three: rounding of the scaled value, final sum, writes
    logic signed [31:0] scaled_rounded;
    logic signed [23:0] final_value;
    logic               final_clipped;
    logic signed [17:0] estimate_sum;
    logic signed [15:0] estimate;
    logic               estimate_clipped;

    always_comb begin
        scaled_rounded = (stage_two_product + 32'sd2048) >>> 12;
        final_clipped = stage_two_clipped;
        if (!stage_two_use_scale) begin
            final_value = stage_two_value;
        end else if (scaled_rounded > 32'sd32767) begin
            final_value = 24'sd32767;
            final_clipped = 1'b1;
        end else if (scaled_rounded < -32'sd32768) begin
            final_value = -24'sd32768;
            final_clipped = 1'b1;
        end else begin
            final_value = 24'(scaled_rounded);
        end

        estimate_sum = 18'($signed(stage_two_addend)) + 18'((final_value + 24'sd8) >>> 4);
        estimate_clipped = 1'b0;
        if (estimate_sum > 18'sd32767) begin
            estimate = 16'sd32767;
            estimate_clipped = 1'b1;
        end else if (estimate_sum < -18'sd32768) begin
            estimate = -16'sd32768;
            estimate_clipped = 1'b1;
        end else begin
            estimate = estimate_sum[15:0];
        end
    end

    logic [2:0]  stage_two_destination;
    logic [3:0]  stage_two_row;
    logic        final_estimate;

    assign stage_two_destination = stage_two_tag[11:9];
    assign stage_two_row = stage_two_tag[3:0];
    assign final_estimate = solving && step_final;

    // Packing of I and Q into vector words
    logic [23:0] packed_i;

    always_ff @(posedge clk) begin
        if (stage_two_valid && !stage_two_part) begin
            packed_i <= final_estimate ? {{8{estimate[15]}}, estimate} : final_value;
        end
    end

    // Part I in the hold register until its part Q passes. Parts leave a lane
    // one by one, and a part Q packed with another lane's part I would write a
    // wrong word without any other sign.
    logic                 hold_busy;
    logic [LANE_BITS-1:0] hold_lane;
    logic                 stage_two_dual;

    assign stage_two_dual = stage_two_valid
                            && (stage_two_destination == DEST_MEMORY || stage_two_destination == DEST_TRIANGLE);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_busy <= 1'b0;
            hold_lane <= '0;
        end else if (stage_two_dual) begin
            hold_busy <= !stage_two_part;
            hold_lane <= stage_two_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n && stage_two_dual) begin
            if (stage_two_part) begin
                assert (hold_busy && hold_lane == stage_two_lane)
                    else $error("part Q of lane %0d not paired with its own part I", stage_two_lane);
            end else begin
                assert (!hold_busy)
                    else $error("part I of lane %0d while lane %0d's part I is held", stage_two_lane, hold_lane);
            end
        end
    end

    // Gather of Y and S rows, one word a lane. A row of S ends at its diagonal.
    logic [LANES-1:0][63:0] gather;
    logic                   gathered;
    logic                   gather_last;
    logic [3:0]             gather_column;

    assign gathered = stage_two_valid
                      && (stage_two_destination == DEST_GATHER || stage_two_destination == DEST_LANE_GATHER);
    assign gather_column = stage_two_tag[7:4];
    assign gather_last = (stage_two_row[1:0] == 2'd3)
                         || (stage_two_destination == DEST_GATHER && stage_two_row == gather_column);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gather <= '0;
        end else if (gathered) begin
            if (gather_last) begin
                gather[stage_two_lane] <= '0;
            end else begin
                case (stage_two_row[1:0])
                    2'd0: gather[stage_two_lane][15:0] <= final_value[15:0];
                    2'd1: gather[stage_two_lane][31:16] <= final_value[15:0];
                    default: gather[stage_two_lane][47:32] <= final_value[15:0];
                endcase
            end
        end
    end

    logic [63:0] gather_word;

    always_comb begin
        gather_word = '0;
        result_memory_write = 1'b0;
        result_write_memory = MEMORY_VECTOR;
        result_write_address = '0;
        result_write_data = '0;
        if (stage_two_valid && stage_two_part && stage_two_tag[8]
            && (stage_two_destination == DEST_MEMORY || stage_two_destination == DEST_TRIANGLE)) begin
            result_memory_write = 1'b1;
            result_write_address = {stage_two_tag[17:14], stage_two_row};
            if (final_estimate) begin
                result_write_data = {16'd0, {8{estimate[15]}}, estimate, packed_i};
            end else begin
                result_write_data = {16'd0, final_value, packed_i};
            end
        end else if (gathered && gather_last) begin
            gather_word = gather[stage_two_lane];
            case (stage_two_row[1:0])
                2'd0: gather_word[15:0] = final_value[15:0];
                2'd1: gather_word[31:16] = final_value[15:0];
                2'd2: gather_word[47:32] = final_value[15:0];
                default: gather_word[63:48] = final_value[15:0];
            endcase
            result_memory_write = 1'b1;
            result_write_memory = factor_memory(set_number);
            result_write_address = matrix_base(set_number, stage_two_destination == DEST_LANE_GATHER)
                                   | {2'd0, gather_column, stage_two_row[3:2]};
            result_write_data = gather_word;
        end
    end

    // Operand file and lane vector writes of the result path
    logic [LANES-1:0]       result_entry_enable;
    logic [3:0]             result_entry_index;
    logic [15:0]            result_entry_data;

    assign result_writes_operand = stage_two_valid && (stage_two_destination == DEST_TRIANGLE);

    // Results of Y go into their lanes by the word port. The first wave's row
    // 15 is not written there, since no later row reads it.
    assign y_word_write = stage_two_valid && stage_two_destination == DEST_LANE_GATHER
                          && !(stage_two_row == 4'd15 && !stage_two_tag[7]);
    assign y_word_lane = stage_two_lane;
    assign y_word_row = stage_two_row;
    assign y_word_value = final_value[15:0];

    always_ff @(posedge clk) begin
        if (reset_n && y_word_write) begin
            assert (!(returned.valid && (returned.route == ROUTE_VECTOR_WORD || returned.route == ROUTE_VECTOR_DIAGONAL)))
                else $error("a result of Y met a word for a lane's vector");
        end
    end
    assign result_entry_index = stage_two_tag[3:0];
    assign result_entry_data = final_value[15:0];

    always_comb begin
        result_entry_enable = '0;
        if (stage_two_valid && stage_two_destination == DEST_LANE) begin
            result_entry_enable[stage_two_lane] = 1'b1;
        end
    end

    //------------------------------------------------------------------
    // Pivot unit
    //------------------------------------------------------------------

    logic        pivot_output_valid;
    logic [15:0] pivot_reciprocal;
    logic        pivot_floor_hit;
    logic [2:0][LANE_BITS+3:0] pivot_owner;

    pivot_unit u_pivot (
        .clk              (clk),
        .reset_n          (reset_n),
        .pivot_valid      (stage_one_pivot),
        .pivot            (stage_one_value[15:0]),
        .reciprocal_valid (pivot_output_valid),
        .reciprocal       (pivot_reciprocal),
        .floor_hit        (pivot_floor_hit)
    );

    always_ff @(posedge clk) begin
        pivot_owner[0] <= {stage_one_lane, stage_one_tag[7:4]};
        pivot_owner[1] <= pivot_owner[0];
        pivot_owner[2] <= pivot_owner[1];
    end

    logic [LANE_BITS-1:0] pivot_lane;
    logic [3:0]           pivot_row;
    logic [2:0]           pivot_stages;

    assign pivot_lane = pivot_owner[2][LANE_BITS+3:4];
    assign pivot_row = pivot_owner[2][3:0];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pivot_stages <= '0;
        end else begin
            pivot_stages <= {pivot_stages[1:0], stage_one_pivot};
        end
    end

    assign pivot_busy = (|pivot_stages) || stage_one_pivot;

    // Pivot loop, from the cycle in which the lane of row j + 1 reads r[j] from
    // the operand file to the first cycle in which r[j + 1] can be read there.
    // The read is the scale capture of that job at its entry; the operand index
    // of a bias capture from the lane's vector can point there too. Pair jobs are dispatched ahead of their reads, so each lane is
    // armed alone. A pivot that misses its half waits for the copier, and the
    // last row of a panel ends the loop in its lane, since no read follows.
    logic [LANES-1:0]      loop_armed;
    logic [LANES-1:0][4:0] loop_entry;
    logic [LANES-1:0]      loop_reads;
    logic                  loop_read;
    logic [LANE_BITS-1:0]  loop_read_lane;
    logic                  loop_open;
    logic                  loop_copied;
    logic [LANE_BITS-1:0]  loop_lane;
    logic [4:0]            loop_target;
    logic [4:0]            loop_cycles;
    logic                  loop_pivot;
    logic                  loop_closes;

    always_comb begin
        loop_read = 1'b0;
        loop_read_lane = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            loop_reads[lane] = loop_armed[lane] && lane_scale_read[lane] && lane_operand_valid[lane]
                               && (lane_operand_index[lane] == loop_entry[lane]);
            if (loop_reads[lane]) begin
                loop_read = 1'b1;
                loop_read_lane = LANE_BITS'(lane);
            end
        end
    end

    assign loop_pivot = loop_open && !loop_copied && pivot_output_valid && (pivot_lane == loop_lane);
    assign loop_closes = (loop_pivot && (pivot_writes_operand || ({1'b0, pivot_row} == panel_last)))
                         || (loop_copied && operand_write && (operand_write_index == loop_target));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loop_armed <= '0;
            loop_entry <= '0;
            loop_open <= 1'b0;
            loop_copied <= 1'b0;
            loop_lane <= '0;
            loop_target <= '0;
            loop_cycles <= '0;
        end else begin
            loop_armed <= loop_armed & ~loop_reads;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_job_valid[lane] && lane_job_pair[lane]) begin
                    loop_armed[lane] <= 1'b1;
                    loop_entry[lane] <= {column[0], column[3:0]};
                end
            end

            if (loop_read) begin
                loop_open <= 1'b1;
                loop_copied <= 1'b0;
                loop_lane <= loop_read_lane;
                loop_cycles <= 5'd1;
            end else if (loop_closes) begin
                loop_open <= 1'b0;
                loop_copied <= 1'b0;
            end else if (loop_open) begin
                if (loop_pivot) begin
                    loop_copied <= 1'b1;
                    loop_target <= {pivot_row[0], pivot_row};
                end
                if (loop_cycles != 5'd31) begin
                    loop_cycles <= loop_cycles + 5'd1;
                end
            end
        end
    end

    logic [4:0] loop_longest;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loop_longest <= '0;
        end else if (loop_closes && (loop_cycles + 5'd1) > loop_longest) begin
            loop_longest <= loop_cycles + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n && loop_open) begin
            assert (loop_cycles < 5'd14)
                else $error("pivot loop longer than 14 cycles");
        end
        if (reset_n && loop_closes && (loop_cycles + 5'd1) > loop_longest) begin
            assert (loop_cycles < 5'd14)
                $display("pivot loop: %0d cycles, the longest so far", loop_cycles + 5'd1);
        end
    end

    assign pivot_writes_operand = pivot_output_valid && (half_row[pivot_row[0]] == {1'b0, pivot_row});

    // The copier leaves r[j] to the pivot unit, so the half of a row that is
    // still to be broadcast must be open to it when its pivot comes.
    always_ff @(posedge clk) begin
        if (reset_n && pivot_output_valid && ({1'b0, pivot_row} < panel_last)) begin
            assert (pivot_writes_operand)
                else $error("pivot %0d came before its row's half was open", pivot_row);
        end
    end

    // Pivot slots go first. The arbitration takes the lowest lane, and in this
    // sequencer the lane of a pivot pair is always the lowest one with a result
    // pending, so no reservation is built; these checks hold that. A result of
    // job A (L[j+1][j], in the lane of row j + 1) or of job B (the diagonal) is
    // taken in the cycle its lane offers it, a pivot is written into its lane
    // and, where its half is open, into the operand file in the cycle it leaves
    // the pivot unit, and no result for a lane's vector gives way to it.
    logic [LANES-1:0] pair_offered;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            pair_offered[lane] = lane_result_valid[lane]
                                 && (lane_result_tag[lane][11:9] == DEST_PIVOT
                                     || (lane_result_tag[lane][11:9] == DEST_LANE
                                         && {1'b0, lane_result_tag[lane][3:0]} + 5'd1 == panel_first + 5'(lane)));
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (pair_offered[lane]) begin
                    assert (lane_result_ready[lane])
                        else $error("pivot-pair result of lane %0d not taken in the cycle it was offered", lane);
                end
                if (result_entry_enable[lane]) begin
                    assert (lane_entry_enable[lane] && lane_entry_index[lane] == result_entry_index)
                        else $error("result for lane %0d's vector not written", lane);
                end
            end
            if (pivot_output_valid) begin
                assert (lane_entry_enable[pivot_lane] && lane_entry_index[pivot_lane] == pivot_row)
                    else $error("pivot %0d not written into its lane", pivot_row);
            end
            if (pivot_writes_operand) begin
                assert (operand_write && operand_write_index == {pivot_row[0], pivot_row}
                        && operand_write_data == pivot_reciprocal)
                    else $error("pivot %0d not first on the operand file's write port", pivot_row);
            end
        end
    end

    //------------------------------------------------------------------
    // Copier of a pivot row from a lane into the operand file: L[j][0] to
    // L[j][j-1], entry by entry as they become final; r[j] is written there by
    // the pivot unit.
    //------------------------------------------------------------------

    logic                 copier_active;
    logic [LANE_BITS-1:0] copier_lane;
    logic                 copier_half;
    logic [3:0]           copier_row;
    logic [4:0]           copier_position;
    logic [3:0]           copier_entry;
    logic                 copier_start;
    logic [LANE_BITS-1:0] copier_start_lane;
    logic [4:0]           copier_start_row;

    assign copier_entry = copier_position[3:0];

    // Entry of the copied lane's word, by a plain select
    logic [63:0] copier_word;
    logic [15:0] copier_data;

    assign copier_word = lane_copy_data[copier_lane];

    always_comb begin
        case (copier_entry[1:0])
            2'd0: copier_data = copier_word[15:0];
            2'd1: copier_data = copier_word[31:16];
            2'd2: copier_data = copier_word[47:32];
            default: copier_data = copier_word[63:48];
        endcase
    end
    assign copier_writes_operand = copier_active && !pivot_writes_operand && !result_writes_operand
                                   && lane_copy_valid[copier_lane][copier_entry[1:0]]
                                   && !(lane_bias_pending[copier_lane]
                                        && lane_bias_pending_index[copier_lane] == copier_entry);
    assign copier_busy = copier_active;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            copier_active <= 1'b0;
            copier_lane <= '0;
            copier_half <= 1'b0;
            copier_row <= '0;
            copier_position <= '0;
        end else if (copier_start) begin
            copier_active <= 1'b1;
            copier_lane <= copier_start_lane;
            copier_half <= copier_start_row[0];
            copier_row <= copier_start_row[3:0];
            copier_position <= '0;
        end else if (copier_writes_operand) begin
            copier_position <= copier_position + 5'd1;
            if (copier_position[3:0] + 4'd1 == copier_row) begin
                copier_active <= 1'b0;
            end
        end
    end

    //------------------------------------------------------------------
    // Operand file write port and lane entry writes
    //------------------------------------------------------------------

    always_comb begin
        operand_write = 1'b0;
        operand_write_index = '0;
        operand_write_data = '0;
        operand_write_generation = 1'b0;
        if (pivot_writes_operand) begin
            operand_write = 1'b1;
            operand_write_index = {pivot_row[0], pivot_row};
            operand_write_data = pivot_reciprocal;
        end else if (result_writes_operand) begin
            operand_write = 1'b1;
            operand_write_index = {stage_two_part, stage_two_tag[3:0]};
            operand_write_data = final_value[15:0];
            operand_write_generation = stage_two_tag[4];
        end else if (copier_writes_operand) begin
            operand_write = 1'b1;
            operand_write_index = {copier_half, copier_entry};
            operand_write_data = copier_data;
        end else if (queue_pop) begin
            operand_write = 1'b1;
            operand_write_index = queue_front[20:16];
            operand_write_data = queue_front[15:0];
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_copy_index[lane] = '0;
            if (copier_active && copier_lane == LANE_BITS'(lane)) begin
                lane_copy_index[lane] = copier_entry[3:2];
            end else if (back_active) begin
                lane_copy_index[lane] = back_index[lane];
            end
            lane_entry_enable[lane] = 1'b0;
            lane_entry_index[lane] = '0;
            lane_entry_data[lane] = '0;
            if (pivot_output_valid && pivot_lane == LANE_BITS'(lane)) begin
                lane_entry_enable[lane] = 1'b1;
                lane_entry_index[lane] = pivot_row;
                lane_entry_data[lane] = pivot_reciprocal;
            end else if (result_entry_enable[lane]) begin
                lane_entry_enable[lane] = 1'b1;
                lane_entry_index[lane] = result_entry_index;
                lane_entry_data[lane] = result_entry_data;
            end else if (return_entry_enable[lane]) begin
                lane_entry_enable[lane] = 1'b1;
                lane_entry_index[lane] = returned.target;
                lane_entry_data[lane] = return_entry_data[lane];
            end
        end
    end

    //------------------------------------------------------------------
    // Sequencer
    //------------------------------------------------------------------

    logic               half_busy;
    logic               half_free;
    logic               cholesky;
    logic               cholesky_panel;
    logic               y_in_lanes;

    // The second Y wave leaves rows 8 to 15 of Y in the lanes, which the first
    // wave of S (columns 8 to 15) reads as they are. Without history Y is only
    // written to memory as zeros, and the lanes hold nothing.
    assign y_in_lanes = (state == F2_WAVE) && (column_base == 5'(LANES)) && factor_history;

    assign cholesky = (state == F3_COLUMN_PREPARE) || (state == F3_COLUMN_FILL) || (state == F3_COLUMN_JOBS)
                      || (state == F3_PIVOT_SQUARES);
    assign cholesky_panel = cholesky || (state == F3_FIRST_PIVOT) || (state == F3_PANEL_END);
    logic [4:0]         lane_row;

    assign panel_first = column_base;
    assign panel_last = ((column_base + 5'(LANES) - 5'd1) > 5'd15) ? 5'd15 : (column_base + 5'(LANES) - 5'd1);
    assign lane_row = column_base + 5'(lane_index);

    always_comb begin
        half_busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_half_in_use[lane][cholesky ? column[0] : (state == F2_ROWS) ? s_given_rows[0] : row[0]]) begin
                half_busy = 1'b1;
            end
        end
    end

    // A column's half can be opened while the copier still fills the other half,
    // so that the pivot of the column's row is written there directly.
    assign half_free = !half_busy && !(copier_busy && (copier_half == column[0]));

    // A panel starts once lane 0 has its row and no lane reads either half (the
    // first one behind S), and a lane takes its jobs once its own row has been
    // loaded, whose first word clears the lane's vector. A load of a row goes
    // ahead of the panel's own reads of rows from memory.
    logic             panel_early;
    logic [LANES-1:0] panel_loaded;

    assign panel_early = (state == F3_PANEL) && (preload_row > column_base) && !(|lane_half_in_use) && queue_empty;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            panel_loaded[lane] = !cholesky_panel || (preload_row > column_base + 5'(lane));
        end
    end

    // While job B of column j waits for its lane, the half of row j + 1 is
    // opened and its copy started as soon as the copier and the half are free,
    // so that the copies of a panel follow each other without the pair's wait.
    // A broadcast from memory still in the queue goes first, since the copier
    // would take the write port from it.
    logic next_half_busy;
    logic next_open;
    logic next_opened;

    always_comb begin
        next_half_busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_half_in_use[lane][!column[0]]) begin
                next_half_busy = 1'b1;
            end
        end
    end

    assign next_open = (state == F3_PIVOT_SQUARES) && !next_opened && !copier_busy && !next_half_busy
                       && queue_empty && (column + 5'd1 < panel_last);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            next_opened <= 1'b0;
        end else if (next_open) begin
            next_opened <= 1'b1;
        end else if (state == F3_COLUMN_PREPARE || state == F3_PANEL) begin
            next_opened <= 1'b0;
        end
    end

    // Whether the current lane has work in this row or column
    logic dispatch_in_range;

    always_comb begin
        dispatch_in_range = lane_index < (LANE_BITS+1)'(LANES);
        case (state)
            F3_FIRST_PIVOT: dispatch_in_range = (lane_index == '0);
            default: begin
            end
        endcase
    end

    // Broadcast dispatch: lanes that still need this row's job
    logic [LANES-1:0] lane_dispatched;
    logic [LANES-1:0] lane_wanted;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (state == F3_COLUMN_JOBS) begin
                lane_wanted[lane] = (column_base + 5'(lane) > column) && (column_base + 5'(lane) <= panel_last);
            end else begin
                lane_wanted[lane] = (column_base + 5'(lane)) <= 5'd15;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane_dispatched <= '0;
        end else if (state == F1_ROW_JOBS || state == F3_COLUMN_JOBS) begin
            lane_dispatched <= lane_dispatched | lane_job_valid;
        end else begin
            lane_dispatched <= '0;
        end
    end

    logic broadcast_complete;

    assign broadcast_complete = &(lane_dispatched | lane_job_valid | ~lane_wanted);

    // Streams of S. Its 24 broadcast rows (Y rows 0 to 15 for columns 8 to
    // 15, then rows 0 to 7 for columns 0 to 7) are numbered in order, and a
    // row is given its half once no lane still has to take or issue the row
    // two before it on that half; the rows' words then go to the queue in
    // order. Each lane takes its rows in order as soon as their half is given,
    // lane l rows 0 to 8 + l of the first pass and rows 0 to l of the second,
    // and takes row l of Y into its vector between the two. A lane holds one
    // bias ahead of its job, so the bias of a row is read for a group of lanes
    // once each has taken the row before and used its bias, with no bias for
    // the group still on its way.
    logic             s_loading;
    logic [4:0]       s_load_row;
    logic [4:0]       s_bias_row;
    logic             s_half_free;
    logic             s_bias_ready;
    logic             s_bias_skip;
    logic             s_done;
    logic [LANES-1:0] s_lane_may_take;
    logic [LANES-1:0] s_reloaded;
    logic [LANE_BITS:0] s_reload_lane;
    logic [1:0]       s_reload_word;
    logic             s_reload_issue;
    logic             s_load_accepted;

    function automatic logic s_wants(input logic [4:0] index, input int lane);
        return (index < S_SECOND) ? (index <= 5'(LANES + lane)) : (index - S_SECOND <= 5'(lane));
    endfunction

    function automatic logic [3:0] s_row_of(input logic [4:0] index);
        return (index < S_SECOND) ? index[3:0] : 4'(index - S_SECOND);
    endfunction

    assign s_loading = (s_load_row < s_given_rows);
    assign s_load_accepted = s_loading && !s_bias_ready && !s_reload_issue && queue_room && read_accepted;
    // A lane's row of Y for the second pass is loaded word by word behind the
    // last job of the first pass, without a clear, and the lane takes its
    // first job of the second pass once the last word has landed.
    logic [LANES-1:0] s_reload_landing;

    assign s_reload_issue = (state == F2_ROWS) && (s_reload_lane != (LANE_BITS+1)'(LANES))
                            && (lane_next_row[s_reload_lane[LANE_BITS-1:0]] >= S_SECOND)
                            && (lane_job_ready[s_reload_lane[LANE_BITS-1:0]]
                                || (lane_issuing[s_reload_lane[LANE_BITS-1:0]]
                                    && lane_term_next[s_reload_lane[LANE_BITS-1:0]] > {s_reload_word, 2'd3}));

    always_comb begin
        s_reload_landing = '0;
        for (int stage = 0; stage < 3; stage++) begin
            if (return_pipe[stage].valid && return_pipe[stage].route == ROUTE_VECTOR_WORD) begin
                s_reload_landing = s_reload_landing | return_pipe[stage].lanes;
            end
        end
    end

    always_comb begin
        logic       lanes_past;
        logic       group_wanted;
        logic       group_taken;
        logic       lanes_done;
        logic [4:0] earlier;

        lanes_past = 1'b1;
        group_wanted = 1'b0;
        group_taken = 1'b1;
        lanes_done = 1'b1;
        earlier = s_given_rows - 5'd2;
        for (int lane = 0; lane < LANES; lane++) begin
            s_lane_may_take[lane] = (lane_next_row[lane] < s_given_rows) && (lane_next_row[lane] < S_ROWS)
                                    && (lane_next_row[lane] < S_SECOND || (s_reloaded[lane] && !s_reload_landing[lane]));
            if ((s_given_rows >= 5'd2) && s_wants(earlier, lane) && (lane_next_row[lane] <= earlier)) begin
                lanes_past = 1'b0;
            end
            if ((1'(lane >> 2) == group[0]) && s_wants(s_bias_row, lane)) begin
                group_wanted = 1'b1;
                if ((lane_next_row[lane] < s_bias_row) || !lane_external_free[lane]
                    || (s_bias_row >= S_SECOND && !s_reloaded[lane])) begin
                    group_taken = 1'b0;
                end
            end
            if (lane_next_row[lane] < S_ROWS) begin
                lanes_done = 1'b0;
            end
        end
        s_half_free = (state == F2_ROWS) && (s_given_rows < S_ROWS) && !half_busy && lanes_past;
        for (int stage = 0; stage < 3; stage++) begin
            if (return_pipe[stage].valid && return_pipe[stage].route == ROUTE_MATRIX_BIAS
                && return_pipe[stage].group[0] == group[0]) begin
                group_taken = 1'b0;
            end
        end
        s_bias_ready = (state == F2_ROWS) && (s_bias_row < S_ROWS) && group_wanted && group_taken;
        s_bias_skip = (state == F2_ROWS) && (s_bias_row < S_ROWS) && !group_wanted;
        s_done = (s_given_rows == S_ROWS) && !s_loading && (s_bias_row == S_ROWS) && lanes_done;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s_given_rows <= '0;
            s_load_row <= '0;
            s_bias_row <= '0;
            lane_next_row <= '0;
            s_reloaded <= '0;
            s_reload_lane <= '0;
            s_reload_word <= '0;
        end else if (state != F2_ROWS) begin
            s_given_rows <= '0;
            s_load_row <= '0;
            s_bias_row <= '0;
            lane_next_row <= '0;
            s_reloaded <= '0;
            s_reload_lane <= '0;
            s_reload_word <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_job_valid[lane]) begin
                    if (lane_next_row[lane] == 5'(LANES + lane)) begin
                        lane_next_row[lane] <= S_SECOND;
                    end else if (lane_next_row[lane] == S_SECOND + 5'(lane)) begin
                        lane_next_row[lane] <= S_ROWS;
                    end else begin
                        lane_next_row[lane] <= lane_next_row[lane] + 5'd1;
                    end
                end
            end
            if (s_half_free) begin
                s_given_rows <= s_given_rows + 5'd1;
            end
            if (s_load_accepted && word_index == 2'd3) begin
                s_load_row <= s_load_row + 5'd1;
            end
            if ((s_bias_ready ? read_accepted : s_bias_skip) && group[0]) begin
                s_bias_row <= s_bias_row + 5'd1;
            end
            if (s_reload_issue && !s_bias_ready && read_accepted) begin
                s_reload_word <= s_reload_word + 2'd1;
                if (s_reload_word == 2'd3) begin
                    s_reloaded[s_reload_lane[LANE_BITS-1:0]] <= 1'b1;
                    s_reload_lane <= s_reload_lane + 1'b1;
                end
            end
        end
    end

    // The columns of a Y wave are loaded as a stream of their own, row by row
    // for both groups of lanes, into read slots that the broadcast rows leave
    // free, and row r of the wave starts once the stream has gone two rows
    // past it, so that its entries have landed. In the second wave a word goes
    // to a group of lanes once each has issued that entry's term in the last
    // row of the first wave. That row is gathered without a lane write, since
    // no later row reads it, and the results of Y reach the lanes by their
    // word ports, so that they never meet a column word on the entry port.
    logic             second_wave;
    logic [5:0]       column_count;
    logic [3:0]       column_row;
    logic             column_free;
    logic             column_issue;
    logic             column_landing;
    logic             column_ahead;
    logic [LANES-1:0] first_wave_passed;

    assign second_wave = (column_base != '0);
    assign column_row = column_count[4:1];

    always_comb begin
        column_free = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (second_wave && lane_column[lane][2] == column_count[0]
                && !(first_wave_passed[lane] || lane_job_ready[lane]
                     || (lane_issuing[lane] && lane_term_next[lane] > column_row))) begin
                column_free = 1'b0;
            end
        end
        column_landing = 1'b0;
        for (int stage = 0; stage < 3; stage++) begin
            if (return_pipe[stage].valid && return_pipe[stage].route == ROUTE_VECTOR_COLUMN) begin
                column_landing = 1'b1;
            end
        end
    end

    assign column_issue = (state == F1_ROW_PREPARE || state == F1_ROW_JOBS) && !column_count[5] && column_free;
    assign column_ahead = (column_count > 6'(2 * row + 5'd5)) || (column_count[5] && !column_landing);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_count <= '0;
            first_wave_passed <= '0;
        end else if (state == F1_WAVE) begin
            column_count <= '0;
            first_wave_passed <= '0;
        end else begin
            if (column_issue && read_accepted) begin
                column_count <= column_count + 6'd1;
            end
            if (second_wave) begin
                first_wave_passed <= first_wave_passed | lane_job_ready;
            end
        end
    end

    // Current lane selection
    logic [LANE_BITS-1:0] current_lane;

    assign current_lane = lane_index[LANE_BITS-1:0];

    // Default job fields
    always_comb begin
        job_count = '0;
        job_first = '0;
        job_down = 1'b0;
        job_dual = 1'b0;
        job_square = 1'b0;
        job_base_i = '0;
        job_bias_source = SOURCE_EXTERNAL;
        job_bias_index_i = '0;
        job_bias_index_q = '0;
        job_bias_source_q = SOURCE_EXTERNAL;
        job_scale_source = SOURCE_EXTERNAL;
        job_scale_index = '0;
        job_scale_source_q = SOURCE_EXTERNAL;
        job_consume_bias = 1'b0;
        job_addend = 1'b0;
        job_capture_first = 1'b0;
        job_bias_first = 1'b0;
        job_consume_terms = 1'b0;
        job_term_generation = 1'b0;
        job_bias_generation = 1'b0;
        job_tag = '0;

        case (state)
            F1_ROW_JOBS: begin
                job_count = row;
                job_base_i = {row[0], 4'd0};
                job_bias_source = SOURCE_VECTOR;
                job_bias_index_i = row;
                job_consume_bias = 1'b1;
                job_scale_source = SOURCE_OPERAND;
                job_scale_index = {row[0], row[3:0]};
                job_bias_first = 1'b1;
                job_tag = {DEST_LANE_GATHER, 5'd0, row[3:0]};
            end
            F2_ROWS: begin
                job_count = 5'd16;
                job_bias_first = 1'b1;
                job_tag = {DEST_GATHER, 9'd0};
            end
            F3_FIRST_PIVOT: begin
                job_count = 5'd0;
                job_bias_first = 1'b1;
                job_tag = {DEST_PIVOT, 1'b0, 4'd0, 4'd0};
            end
            // job B of the pair: the squares of row j + 1, the last one on job A's result
            F3_PIVOT_SQUARES: begin
                job_count = 5'(lane_row);
                job_square = 1'b1;
                job_bias_first = 1'b1;
                job_tag = {DEST_PIVOT, 1'b0, lane_row[3:0], 4'd0};
            end
            F3_COLUMN_JOBS: begin
                job_count = column;
                job_base_i = {column[0], 4'd0};
                job_bias_source = SOURCE_VECTOR;
                job_bias_index_i = {1'b0, column[3:0]};
                job_consume_bias = 1'b1;
                job_scale_source = SOURCE_OPERAND;
                job_scale_index = {column[0], column[3:0]};
                job_bias_first = 1'b1;
                job_tag = {DEST_LANE, 5'd0, column[3:0]};
            end
            S_DENSE: begin
                job_count = 5'd16;
                job_dual = 1'b1;
                job_consume_terms = 1'b1;
                job_down = dense_down;
                job_first = {4{dense_down}};
                job_term_generation = step_generation;
                job_tag = {step_destination_base[7:4], step_form, DEST_MEMORY, 1'b1, 8'd0};
            end
            S_ROW_WAIT: begin
                job_dual = 1'b1;
                job_scale_source = SOURCE_VECTOR;
                job_scale_source_q = SOURCE_VECTOR;
                job_scale_index = row;
                job_addend = step_has_addend;
                job_capture_first = 1'b1;
                job_term_generation = step_generation;
                job_tag = {step_destination_base[7:4], FORM_SHORT, DEST_TRIANGLE, step_has_destination,
                           3'd0, step_generation, row[3:0]};
                // the right-hand side in place: the forward solve's value of this row
                if (step_in_place) begin
                    job_bias_source = SOURCE_OPERAND;
                    job_bias_index_i = {1'b0, row[3:0]};
                    job_bias_source_q = SOURCE_OPERAND;
                    job_bias_index_q = {1'b1, row[3:0]};
                    job_bias_generation = !step_generation;
                end
                if (step_kind == STEP_FORWARD) begin
                    job_count = row;
                end else begin
                    job_count = 5'd15 - row;
                    job_first = 4'd15;
                    job_down = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // Sequencer outputs for this cycle
    always_comb begin
        lane_job_valid = '0;
        lane_vector_clear = '0;
        operand_clear_low = 1'b0;
        operand_clear_high = 1'b0;
        read_issue = 1'b0;
        read_memory = MEMORY_NONE;
        read_address = '0;
        read_route = ROUTE_VECTOR_WORD;
        read_lanes = '0;
        read_target = '0;
        read_mask = 4'hF;
        read_convert = CONVERT_SHORT;
        read_half = row[0];
        write_issue = 1'b0;
        write_memory = MEMORY_NONE;
        write_address = '0;
        copier_start = 1'b0;
        copier_start_lane = '0;
        copier_start_row = column;

        case (state)
            F1_ZERO: begin
                write_issue = 1'b1;
                write_memory = factor_memory(set_number);
                write_address = matrix_base(set_number, 1'b1) | {2'd0, row[3:0], word_index};
            end
            F1_WAVE: begin
                if (quiet) begin
                    lane_vector_clear = '1;
                    operand_clear_low = 1'b1;
                    operand_clear_high = 1'b1;
                end
            end
            F1_ROW_PREPARE: begin
                if (!half_busy && column_ahead) begin
                    operand_clear_low = !row[0];
                    operand_clear_high = row[0];
                end
            end
            F1_ROW_LOAD: begin
                read_issue = queue_room;
                read_memory = factor_memory(set_back_one);
                read_address = matrix_base(set_back_one, 1'b0) | {2'd0, row[3:0], word_index};
                read_route = ROUTE_OPERAND_ROW;
                read_target = {word_index, 2'd0};
                for (int entry = 0; entry < 4; entry++) begin
                    read_mask[entry] = ({word_index, 2'(entry)} <= row[3:0]);
                end
            end
            F1_ROW_JOBS, F3_COLUMN_JOBS: begin
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_job_valid[lane] = lane_job_ready[lane] && !lane_dispatched[lane] && lane_wanted[lane]
                                           && panel_loaded[lane];
                end
            end
            F3_FIRST_PIVOT, F3_PIVOT_SQUARES: begin
                lane_job_valid[current_lane] = lane_job_ready[current_lane] && dispatch_in_range
                                               && panel_loaded[current_lane];
                if (next_open) begin
                    operand_clear_low = column[0];
                    operand_clear_high = !column[0];
                    copier_start = 1'b1;
                    copier_start_lane = LANE_BITS'(column + 5'd1 - panel_first);
                    copier_start_row = column + 5'd1;
                end
            end
            F2_WAVE, F3_PANEL: begin
                if (quiet) begin
                    lane_vector_clear = {LANES{state == F2_WAVE && !y_in_lanes}};
                    operand_clear_low = 1'b1;
                    operand_clear_high = 1'b1;
                end
            end
            F2_VECTOR_LOAD: begin
                read_issue = 1'b1;
                read_memory = factor_memory(set_number);
                read_address = matrix_base(set_number, 1'b1) | {2'd0, 4'(lane_row), word_index};
                read_route = ROUTE_VECTOR_WORD;
                read_lanes[current_lane] = 1'b1;
                read_target = {2'd0, word_index};
            end
            F2_ROWS: begin
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_job_valid[lane] = lane_job_ready[lane] && s_lane_may_take[lane];
                end
                if (s_bias_ready) begin
                    read_issue = 1'b1;
                    read_memory = corr_memory(set_number);
                    read_address = matrix_base(set_number, 1'b0)
                                   | {2'd0, s_row_of(s_bias_row), s_bias_row < S_SECOND, group[0]};
                    read_route = ROUTE_MATRIX_BIAS;
                    for (int lane = 0; lane < LANES; lane++) begin
                        read_lanes[lane] = s_wants(s_bias_row, lane);
                    end
                end else if (s_reload_issue) begin
                    read_issue = 1'b1;
                    read_memory = factor_memory(set_number);
                    read_address = matrix_base(set_number, 1'b1) | {2'd0, 4'(s_reload_lane), s_reload_word};
                    read_route = ROUTE_VECTOR_WORD;
                    read_lanes[s_reload_lane[LANE_BITS-1:0]] = 1'b1;
                    read_target = {2'd0, s_reload_word};
                end else if (s_loading) begin
                    read_issue = queue_room;
                    read_memory = factor_memory(set_number);
                    read_address = matrix_base(set_number, 1'b1) | {2'd0, s_row_of(s_load_row), word_index};
                    read_route = ROUTE_OPERAND_ROW;
                    read_target = {word_index, 2'd0};
                    read_half = s_load_row[0];
                end
                if (s_half_free) begin
                    operand_clear_low = !s_given_rows[0];
                    operand_clear_high = s_given_rows[0];
                end
            end
            F3_COLUMN_PREPARE: begin
                if (half_free && !next_opened) begin
                    operand_clear_low = !column[0];
                    operand_clear_high = column[0];
                end
            end
            F3_COLUMN_FILL: begin
                if (column < panel_first) begin
                    read_issue = queue_room;
                    read_memory = factor_memory(set_number);
                    read_address = matrix_base(set_number, 1'b0) | {2'd0, column[3:0], word_index};
                    read_route = ROUTE_OPERAND_ROW;
                    read_target = {word_index, 2'd0};
                    read_half = column[0];
                    for (int entry = 0; entry < 4; entry++) begin
                        read_mask[entry] = ({word_index, 2'(entry)} <= column[3:0]);
                    end
                end else begin
                    copier_start = !copier_busy && (column != panel_first || panel_first != '0);
                    copier_start_lane = LANE_BITS'(column - panel_first);
                end
            end
            S_STEP: begin
                if (step_ready && !program_in_place && !program_after_dense
                    && (program_kind == STEP_LOAD || program_kind == STEP_FORWARD || program_kind == STEP_BACKWARD)) begin
                    operand_clear_low = 1'b1;
                    operand_clear_high = 1'b1;
                end
            end
            S_DENSE: begin
                lane_vector_clear = dense_join;
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_job_valid[lane] = lane_job_ready[lane] && dense_joined[lane] && (dense_lane_wave[lane] < 2'd2);
                end
                read_issue = dense_load_issue;
                read_memory = step_matrix_memory;
                if (step_kind == STEP_DENSE_ROW) begin
                    read_address = step_matrix_base
                                   | {2'd0, dense_load_wave ^ step_reverse, 3'(dense_load_lane), dense_load_word};
                    read_route = ROUTE_VECTOR_WORD;
                    read_lanes[dense_load_lane] = 1'b1;
                    read_target = {2'd0, dense_load_word};
                end else begin
                    read_address = step_matrix_base | {2'd0, dense_load_row, dense_load_wave ^ step_reverse, dense_load_group};
                    read_route = ROUTE_VECTOR_COLUMN;
                    read_lanes = '1;
                    read_target = dense_load_row;
                end
            end
            S_ROW_WAIT: begin
                if (lane_job_ready[current_lane] && !dense_hold && row_may_start) begin
                    lane_vector_clear[current_lane] = 1'b1;
                    lane_job_valid[current_lane] = 1'b1;
                end
            end
            S_ROW_BIAS: begin
                read_issue = !((step_bias_base[7:4] == dense_page) && !dense_written[row[3:0]]);
                read_memory = MEMORY_VECTOR;
                read_address = step_bias_base | {4'd0, row[3:0]};
                read_route = ROUTE_EXTERNAL;
                read_lanes[current_lane] = 1'b1;
                read_convert = step_bias_convert;
            end
            S_ROW_ADDEND: begin
                read_issue = 1'b1;
                read_memory = MEMORY_VECTOR;
                read_address = step_addend_base | {4'd0, row[3:0]};
                read_route = ROUTE_EXTERNAL;
                read_lanes[current_lane] = 1'b1;
            end
            S_ROW_LOAD: begin
                read_issue = 1'b1;
                read_memory = step_matrix_memory;
                read_lanes[current_lane] = 1'b1;
                read_address = step_matrix_base | {2'd0, row[3:0], word_index};
                read_route = ROUTE_VECTOR_WORD;
                read_target = {2'd0, word_index};
            end
            default: begin
            end
        endcase

        if (column_issue) begin
            read_issue = 1'b1;
            read_memory = corr_memory(set_number);
            read_address = matrix_base(set_number, 1'b1) | {2'd0, column_row, column_base[3], column_count[0]};
            read_route = ROUTE_VECTOR_COLUMN;
            read_lanes = '1;
            read_target = column_row;
        end

        if (preload_issue) begin
            read_issue = 1'b1;
            read_memory = factor_memory(set_number);
            read_address = matrix_base(set_number, 1'b0) | {2'd0, preload_row[3:0], preload_word};
            read_route = (preload_word == preload_row[3:2]) ? ROUTE_VECTOR_DIAGONAL : ROUTE_VECTOR_WORD;
            read_lanes = '0;
            read_lanes[preload_lane] = 1'b1;
            read_target = {2'd0, preload_word};
            for (int entry = 0; entry < 4; entry++) begin
                read_mask[entry] = ({preload_word, 2'(entry)} < preload_row[3:0]);
            end
            if (preload_word == '0) begin
                lane_vector_clear[preload_lane] = 1'b1;
            end
        end

        if (cholesky_panel) begin
            write_issue = back_issue;
            write_memory = factor_memory(set_number);
            write_address = matrix_base(set_number, 1'b0) | {2'd0, back_row[3:0], back_word};
        end
    end

    // Panel write-back: each row keeps its own entries up to the diagonal and
    // takes the column of L above it from the lanes of the rows below, so the
    // backward solves can load rows instead of columns. A row is written back
    // while the panel runs, as soon as it and its column are final, and shares
    // the lanes' copy ports with the copier, which goes first.
    logic                  back_final;
    logic [LANES-1:0]      back_lanes;

    assign back_active = cholesky_panel && (back_row <= panel_last);

    always_comb begin
        logic [4:0] lane_row_of;
        logic [4:0] entry_of;

        back_final = (column > back_row) || (state == F3_PANEL_END);
        back_lanes = '0;
        back_index = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_row_of = panel_first + 5'(lane);
            back_index[lane] = (lane_row_of == back_row) ? back_word : back_row[3:2];
            if (lane_row_of == back_row) begin
                back_lanes[lane] = 1'b1;
                for (int entry = 0; entry < 16; entry++) begin
                    if (5'(entry) <= back_row && !lane_entry_valid[lane][entry]) begin
                        back_final = 1'b0;
                    end
                end
                if (lane_bias_pending[lane] && {1'b0, lane_bias_pending_index[lane]} <= back_row) begin
                    back_final = 1'b0;
                end
            end else if (lane_row_of > back_row && lane_row_of <= panel_last) begin
                if (!lane_entry_valid[lane][back_row[3:0]]
                    || (lane_bias_pending[lane] && lane_bias_pending_index[lane] == back_row[3:0])) begin
                    back_final = 1'b0;
                end
                for (int entry = 0; entry < 4; entry++) begin
                    entry_of = {1'b0, back_word, 2'(entry)};
                    if (entry_of == lane_row_of) begin
                        back_lanes[lane] = 1'b1;
                    end
                end
            end
        end
        back_issue = back_active && back_final
                     && !(copier_active && back_lanes[copier_lane] && back_index[copier_lane] != copier_entry[3:2]);
    end

    // Rows of S go into the lanes ahead of their panel. Lane l takes row l
    // once S has written that row, which is the lane's last job of S, and row
    // 8 + l once row l of the first panel has been written back and the copier
    // has left the lane, which is the lane's last use in that panel.
    logic [LANES-1:0]     s_row_written;

    assign preload_lane = preload_row[LANE_BITS-1:0];

    always_comb begin
        if (preload_row < 5'(LANES)) begin
            preload_issue = ((state == F2_ROWS && !s_bias_ready && !s_reload_issue && !(s_loading && queue_room))
                             || ((state == F3_PANEL || cholesky_panel) && column_base == '0))
                            && s_row_written[preload_lane];
        end else begin
            preload_issue = (preload_row < 5'd16)
                            && (((state == F3_PANEL || cholesky_panel) && column_base != '0)
                                || (cholesky_panel && column_base == '0 && {1'b0, back_row} > preload_row - 5'(LANES)))
                            && !(copier_active && copier_lane == preload_lane);
        end
        preload_issue = preload_issue && lane_idle[preload_lane];
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            preload_row <= '0;
            preload_word <= '0;
            s_row_written <= '0;
        end else if (state == F_START) begin
            preload_row <= '0;
            preload_word <= '0;
            s_row_written <= '0;
        end else begin
            if (preload_issue && read_accepted) begin
                preload_word <= preload_word + 2'd1;
                if (preload_word == preload_row[3:2]) begin
                    preload_word <= '0;
                    preload_row <= preload_row + 5'd1;
                end
            end
            if (gathered && gather_last && stage_two_destination == DEST_GATHER
                && stage_two_row == gather_column && gather_column < 4'(LANES)) begin
                s_row_written[gather_column[LANE_BITS-1:0]] <= 1'b1;
            end
        end
    end

    // Rows above the panel take only the panel's words of their column
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            back_row <= '0;
            back_word <= '0;
        end else if (state == F3_PANEL) begin
            back_row <= '0;
            back_word <= (panel_first != '0) ? panel_first[3:2] : 2'd0;
        end else if (back_issue && write_accepted) begin
            back_word <= back_word + 2'd1;
            if (back_word == panel_last[3:2]) begin
                back_word <= (back_row + 5'd1 < panel_first) ? panel_first[3:2] : 2'd0;
                back_row <= back_row + 5'd1;
            end
        end
    end

    always_comb begin
        transpose_word = '0;
        for (int entry = 0; entry < 4; entry++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if ({1'b0, back_word, 2'(entry)} <= back_row) begin
                    if (5'(lane) == back_row - panel_first) begin
                        transpose_word[16 * entry +: 16] = lane_copy_data[lane][16 * entry +: 16];
                    end
                end else if (5'(lane) == {1'b0, back_word, 2'(entry)} - panel_first) begin
                    case (back_row[1:0])
                        2'd0: transpose_word[16 * entry +: 16] = lane_copy_data[lane][15:0];
                        2'd1: transpose_word[16 * entry +: 16] = lane_copy_data[lane][31:16];
                        2'd2: transpose_word[16 * entry +: 16] = lane_copy_data[lane][47:32];
                        default: transpose_word[16 * entry +: 16] = lane_copy_data[lane][63:48];
                    endcase
                end
            end
        end
    end

    always_comb begin
        write_data = cholesky_panel ? transpose_word : '0;
    end

    // Column of each lane for column loads and matrix biases
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane_column <= '0;
        end else begin
            if (((state == F1_WAVE || state == F2_WAVE) && quiet) || (state == S_DENSE) || (state == F3_PANEL)
                || (state == F1_WAVE && second_wave)) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_column[lane] <= 4'(column_base + 5'(lane));
                end
            end
            if (state == S_ROW_WAIT) begin
                lane_column[current_lane] <= row[3:0];
            end
        end
    end

    // Rows held by the operand file halves during the Cholesky
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            half_row <= {5'h10, 5'h10};
        end else if (state == F3_PANEL) begin
            half_row <= {5'h10, 5'h10};
        end else if (state == F3_COLUMN_PREPARE && half_free && !next_opened) begin
            half_row[column[0]] <= column;
        end else if (next_open) begin
            half_row[!column[0]] <= column + 5'd1;
        end
    end


    // A step may start before the one before it has drained. A dense step
    // starts once the step before has dispatched its last job or read (its
    // lanes join as they become idle, and its terms wait in the operand file),
    // and a triangular solve or a load once every dense product has been
    // issued, so that no lane still reads the operand file that it clears.
    // Results of both steps then share the result path, each by its own tag,
    // and a row's bias from the dense step is read only once it is written.

    always_comb begin
        step_ready = quiet;
        if ((step_kind == STEP_FORWARD || step_kind == STEP_BACKWARD || step_kind == STEP_LOAD
             || step_kind == STEP_DENSE_ROW || step_kind == STEP_DENSE_COLUMN)
            && (program_kind == STEP_DENSE_ROW || program_kind == STEP_DENSE_COLUMN)) begin
            step_ready = 1'b1;
        end
        if (step_kind == STEP_FORWARD && program_kind == STEP_BACKWARD && program_in_place) begin
            step_ready = 1'b1;
        end
        if (program_after_dense) begin
            step_ready = operands_complete;
        end
        if ((step_kind == STEP_DENSE_ROW || step_kind == STEP_DENSE_COLUMN) && program_kind == STEP_LOAD) begin
            step_ready = !(|lane_issuing) && queue_empty
                         && !(return_pipe[0].valid || return_pipe[1].valid || return_pipe[2].valid);
        end
    end

    // A backward solve in place takes its first row, row 15, as soon as the
    // forward solve before it has dispatched its last row: that row reads no
    // term, and its bias waits for y[15] by its generation. Every other row
    // waits until the forward solve has written every entry, so that no value
    // of the step before it is left for a term's one generation bit to take.
    logic prior_complete;
    logic row_may_start;

    assign row_may_start = !step_in_place || prior_complete || (row == 5'd15);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prior_complete <= 1'b0;
        end else if (state == S_STEP) begin
            prior_complete <= 1'b0;
        end else if (step_in_place && operands_complete) begin
            prior_complete <= 1'b1;
        end
    end

    // A triangular solve after a dense step keeps the operand file, whose
    // values it tells from its own by their generation, and takes row i only
    // once every dense job has read entry i, so that it never overwrites a
    // value still to be read. Like a backward solve in place, it starts only
    // once the step that wrote the operand file last has written every entry,
    // so that no value two generations back is left for its one bit to mistake.
    assign program_after_dense = (step_kind == STEP_DENSE_ROW || step_kind == STEP_DENSE_COLUMN)
                                 && (program_kind == STEP_FORWARD || program_kind == STEP_BACKWARD);

    always_comb begin
        dense_hold = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_terms_reading[lane]
                && (lane_term_down[lane] ? (lane_term_next[lane] >= row[3:0]) : (lane_term_next[lane] <= row[3:0]))) begin
                dense_hold = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dense_page <= '0;
            dense_written <= '1;
        end else if (state == S_STEP && step_ready
                     && (program_kind == STEP_DENSE_ROW || program_kind == STEP_DENSE_COLUMN)) begin
            dense_page <= program_destination_base[7:4];
            dense_written <= '0;
        end else if (result_vector_write && stage_two_destination == DEST_MEMORY
                     && stage_two_tag[17:14] == dense_page) begin
            dense_written[stage_two_row] <= 1'b1;
        end
    end

    // State machine
    logic row_next;

    assign row_next = read_accepted && (state == S_ROW_LOAD)
                      && ((step_kind == STEP_FORWARD) ? (word_index == row[3:2]) : (word_index == 2'd3));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            set_number <= '0;
            factor_history <= 1'b0;
            solve_history <= '0;
            solving <= 1'b0;
            row <= '0;
            column_base <= '0;
            column <= '0;
            lane_index <= '0;
            word_index <= '0;
            group <= '0;
            step_index <= '0;
            step_kind <= STEP_END;
            dense_lane_major <= 1'b0;
            dense_down <= 1'b0;
            step_matrix_memory <= MEMORY_NONE;
            step_matrix_base <= '0;
            step_bias_base <= '0;
            step_bias_convert <= CONVERT_SHORT;
            step_has_addend <= 1'b0;
            step_addend_base <= '0;
            step_form <= FORM_SHORT;
            step_reverse <= 1'b0;
            step_generation <= 1'b0;
            step_in_place <= 1'b0;
            step_has_destination <= 1'b0;
            step_destination_base <= '0;
            step_final <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (solve_allowed) begin
                        state <= S_START;
                        set_number <= solved_sets[1:0];
                        solving <= 1'b1;
                        step_index <= '0;
                    end else if (factor_allowed) begin
                        state <= F_START;
                        set_number <= factored_sets[1:0];
                        solving <= 1'b0;
                    end
                end

                //------------------------------------------------------
                // Factorization, first part: Y = (L[p-1]^-1 C[p])^T
                //------------------------------------------------------
                F_START: begin
                    column_base <= '0;
                    row <= '0;
                    word_index <= '0;
                    state <= factor_history ? F1_WAVE : F1_ZERO;
                end

                F1_ZERO: begin
                    if (write_accepted) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == 2'd3) begin
                            row <= row + 5'd1;
                            if (row == 5'd15) begin
                                state <= F2_WAVE;
                                column_base <= 5'(LANES);
                            end
                        end
                    end
                end

                F1_WAVE: begin
                    if (quiet || second_wave) begin
                        row <= '0;
                        word_index <= '0;
                        state <= F1_ROW_PREPARE;
                    end
                end

                F1_ROW_PREPARE: begin
                    if (!half_busy && column_ahead) begin
                        word_index <= '0;
                        state <= F1_ROW_LOAD;
                    end
                end

                F1_ROW_LOAD: begin
                    if (read_accepted) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == row[3:2]) begin
                            lane_index <= '0;
                            state <= F1_ROW_JOBS;
                        end
                    end
                end

                F1_ROW_JOBS: begin
                    if (broadcast_complete) begin
                        lane_index <= '0;
                        row <= row + 5'd1;
                        state <= (row == 5'd15) ? F1_WAVE : F1_ROW_PREPARE;
                        if (row == 5'd15) begin
                            if (column_base + 5'(LANES) > 5'd15) begin
                                column_base <= 5'(LANES);
                                state <= F2_WAVE;
                            end else begin
                                column_base <= column_base + 5'(LANES);
                            end
                        end
                        word_index <= '0;
                    end
                end

                //------------------------------------------------------
                // Factorization, second part: S = R0[p] - Y Y^T
                //------------------------------------------------------
                F2_WAVE: begin
                    if (quiet || y_in_lanes) begin
                        lane_index <= '0;
                        word_index <= '0;
                        group <= column_base[3:2];
                        state <= y_in_lanes ? F2_ROWS : F2_VECTOR_LOAD;
                    end
                end

                F2_VECTOR_LOAD: begin
                    if (read_accepted) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == 2'd3) begin
                            lane_index <= lane_index + 1'b1;
                            if (lane_row + 5'd1 > 5'd15 || lane_index + 1'b1 == (LANE_BITS+1)'(LANES)) begin
                                lane_index <= '0;
                                state <= F2_ROWS;
                            end
                        end
                    end
                end

                F2_ROWS: begin
                    if (s_load_accepted) begin
                        word_index <= word_index + 2'd1;
                    end
                    if (s_bias_ready ? read_accepted : s_bias_skip) begin
                        group[0] <= !group[0];
                    end
                    if (s_done) begin
                        column_base <= '0;
                        state <= F3_PANEL;
                    end
                end

                //------------------------------------------------------
                // Factorization, third part: Cholesky of S in panels
                //------------------------------------------------------
                F3_PANEL: begin
                    if ((quiet && (preload_row == ((column_base == '0) ? 5'(LANES) : 5'd16))) || panel_early) begin
                        lane_index <= '0;
                        word_index <= '0;
                        column <= '0;
                        state <= (column_base == '0) ? F3_FIRST_PIVOT : F3_COLUMN_PREPARE;
                    end
                end

                F3_FIRST_PIVOT: begin
                    if (lane_job_ready[0]) begin
                        state <= F3_COLUMN_PREPARE;
                    end
                end

                F3_COLUMN_PREPARE: begin
                    if (column == panel_last) begin
                        state <= F3_PANEL_END;
                    end else if (next_opened) begin
                        lane_index <= (LANE_BITS+1)'(column + 5'd1 - panel_first);
                        state <= F3_COLUMN_JOBS;
                    end else if (half_free) begin
                        word_index <= '0;
                        state <= F3_COLUMN_FILL;
                    end
                end

                F3_COLUMN_FILL: begin
                    if (column >= panel_first) begin
                        if (!copier_busy) begin
                            lane_index <= (LANE_BITS+1)'(column + 5'd1 - panel_first);
                            state <= F3_COLUMN_JOBS;
                        end
                    end else if (read_accepted && !preload_issue) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == column[3:2]) begin
                            lane_index <= '0;
                            state <= F3_COLUMN_JOBS;
                        end
                    end
                end

                F3_COLUMN_JOBS: begin
                    if (broadcast_complete) begin
                        if (column + 5'd1 >= panel_first) begin
                            lane_index <= (LANE_BITS+1)'(column + 5'd1 - panel_first);
                            state <= F3_PIVOT_SQUARES;
                        end else begin
                            column <= column + 5'd1;
                            state <= F3_COLUMN_PREPARE;
                        end
                    end
                end

                F3_PIVOT_SQUARES: begin
                    if (lane_job_ready[current_lane]) begin
                        column <= column + 5'd1;
                        state <= F3_COLUMN_PREPARE;
                    end
                end

                F3_PANEL_END: begin
                    if (!back_active) begin
                        if (column_base + 5'(LANES) > 5'd15) begin
                            state <= F_DONE;
                        end else begin
                            column_base <= column_base + 5'(LANES);
                            state <= F3_PANEL;
                        end
                    end
                end

                F_DONE: begin
                    if (quiet) begin
                        factor_history <= 1'b1;
                        state <= IDLE;
                    end
                end

                //------------------------------------------------------
                // Solve
                //------------------------------------------------------
                S_START: begin
                    state <= S_STEP;
                end

                S_STEP: begin
                    if (step_ready) begin
                        dense_lane_major <= (step_kind == STEP_FORWARD || step_kind == STEP_BACKWARD);
                        dense_down <= (step_kind == STEP_BACKWARD);
                        step_kind <= program_kind;
                        step_matrix_memory <= program_matrix_memory;
                        step_matrix_base <= program_matrix_base;
                        step_bias_base <= program_bias_base;
                        step_bias_convert <= program_bias_convert;
                        step_has_addend <= program_has_addend;
                        step_addend_base <= program_addend_base;
                        step_form <= program_form;
                        step_reverse <= program_reverse;
                        step_generation <= program_generation;
                        step_in_place <= program_in_place;
                        step_has_destination <= program_has_destination;
                        step_destination_base <= program_destination_base;
                        step_final <= program_final;
                        row <= '0;
                        column_base <= '0;
                        lane_index <= '0;
                        word_index <= '0;
                        if (step_index == 4'd14) begin
                            state <= S_DONE;
                        end else begin
                            step_index <= step_index + 4'd1;
                            case (program_kind)
                                STEP_LOAD: state <= S_STEP;
                                STEP_DENSE_ROW, STEP_DENSE_COLUMN: state <= S_DENSE;
                                STEP_FORWARD: state <= S_ROW_WAIT;
                                STEP_BACKWARD: begin
                                    row <= 5'd15;
                                    state <= S_ROW_WAIT;
                                end
                                default: state <= S_STEP;
                            endcase
                        end
                    end
                end

                S_DENSE: begin
                    if (dense_done) begin
                        state <= S_STEP;
                    end
                end

                S_ROW_WAIT: begin
                    if (lane_job_ready[current_lane] && !dense_hold && row_may_start) begin
                        word_index <= (step_kind == STEP_FORWARD) ? 2'd0 : row[3:2];
                        if (!step_in_place) begin
                            state <= S_ROW_BIAS;
                        end else begin
                            state <= step_has_addend ? S_ROW_ADDEND : S_ROW_LOAD;
                        end
                    end
                end

                S_ROW_BIAS: begin
                    if (read_accepted) begin
                        state <= S_ROW_LOAD;
                    end
                end

                S_ROW_ADDEND: begin
                    if (read_accepted) begin
                        state <= S_ROW_LOAD;
                    end
                end

                S_ROW_LOAD: begin
                    if (read_accepted) begin
                        word_index <= word_index + 2'd1;
                    end
                end

                S_DONE: begin
                    if (quiet) begin
                        if (solve_history != 2'd3) begin
                            solve_history <= solve_history + 2'd1;
                        end
                        solving <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (row_next) begin
                lane_index <= (lane_index + 1'b1 == (LANE_BITS+1)'(LANES)) ? '0 : lane_index + 1'b1;
                if ((step_kind == STEP_FORWARD && row == 5'd15) || (step_kind == STEP_BACKWARD && row == 5'd0)) begin
                    state <= S_STEP;
                end else begin
                    row <= (step_kind == STEP_FORWARD) ? row + 5'd1 : row - 5'd1;
                    state <= S_ROW_WAIT;
                end
            end
        end
    end

    assign factor_done = (state == F_DONE) && quiet;
    assign solve_done = (state == S_DONE) && quiet;

    //------------------------------------------------------------------
    // Flags
    //------------------------------------------------------------------

    logic result_clipped;

    assign result_clipped = (stage_two_valid && final_clipped)
                            || (stage_two_valid && stage_two_part && final_estimate && estimate_clipped)
                            || (stage_two_valid && !stage_two_part && final_estimate && estimate_clipped)
                            || (stage_one_valid && stage_one_pivot && stage_one_clipped)
                            || convert_clipped;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pivot_floor <= 1'b0;
            factor_saturated <= 1'b0;
            solve_saturated <= 1'b0;
        end else begin
            pivot_floor <= pivot_floor_hit;
            factor_saturated <= result_clipped && !solving;
            solve_saturated <= result_clipped && solving;
        end
    end

endmodule
