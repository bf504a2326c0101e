// One multiply-accumulate lane of the solve engine.
// A job is a dot product over up to 16 terms for one or two accumulators: the
// first operand comes from the lane's own 16-entry vector, the second from the
// operand file or from the vector itself (squares). The lane waits on the valid
// bits of both stores, so the sequencer can start jobs before their data exist.
// A single-accumulator job that has issued its products moves to the retiring
// context, where it waits for its scale and the result path on its own
// accumulator while the next job issues on the other one. A dual job has the
// lane alone and captures, then emits each part as its products are in.
module mac_lane #(
    parameter int TAG_BITS = 18
) (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_enable,

    // Job
    input  logic              job_valid,
    output logic              job_ready,
    output logic              lane_idle,
    output logic              issuing,
    output logic              retiring,
    output logic              emitting,
    input  logic [4:0]        job_count,
    input  logic [3:0]        job_first,
    input  logic              job_down,
    input  logic              job_dual,
    input  logic              job_square,
    input  logic [4:0]        job_base_i,
    input  logic [4:0]        job_base_q,
    input  logic [1:0]        job_bias_source_i,
    input  logic [4:0]        job_bias_index_i,
    input  logic [1:0]        job_scale_source_i,
    input  logic [4:0]        job_scale_index_i,
    input  logic [1:0]        job_bias_source_q,
    input  logic [4:0]        job_bias_index_q,
    input  logic [1:0]        job_scale_source_q,
    input  logic [4:0]        job_scale_index_q,
    input  logic              job_consume_bias,
    input  logic              job_addend,
    input  logic              job_capture_first,
    input  logic              job_bias_first,
    input  logic              job_pair,
    input  logic              job_consume_terms,
    input  logic              job_term_generation,
    input  logic              job_bias_generation,
    input  logic [TAG_BITS-1:0] job_tag,

    // External bias and addend
    input  logic              external_write,
    input  logic [23:0]       external_bias_i,
    input  logic [23:0]       external_bias_q,
    input  logic [15:0]       external_addend_i,
    input  logic [15:0]       external_addend_q,
    output logic              external_free,

    // Vector writes
    input  logic              vector_clear,
    input  logic [3:0]        word_write_enable,
    input  logic [1:0]        word_write_index,
    input  logic [63:0]       word_write_data,
    input  logic              entry_write_enable,
    input  logic [3:0]        entry_write_index,
    input  logic [15:0]       entry_write_data,

    // Vector word read for copies
    input  logic [1:0]        copy_word_index,
    output logic [63:0]       copy_word_data,
    output logic [3:0]        copy_word_valid,
    output logic [15:0]       entry_valid,
    output logic              terms_reading,
    output logic [3:0]        term_next,
    output logic              term_down,
    output logic              bias_pending,
    output logic [3:0]        bias_pending_index,

    // Operand file port, the valid bit of the retiring job's scale and the file's writes
    output logic [4:0]        operand_index,
    output logic              operand_generation,
    input  logic [15:0]       operand_data,
    input  logic              operand_valid,
    output logic              operand_scale_read,
    output logic [4:0]        probe_index,
    input  logic              probe_valid,
    input  logic              operand_write,
    input  logic [4:0]        operand_write_index,
    output logic [1:0]        half_in_use,

    // Results
    output logic              result_valid,
    input  logic              result_ready,
    output logic              result_part,
    output logic [39:0]       result_accumulator,
    output logic [23:0]       result_bias,
    output logic [15:0]       result_scale,
    output logic              result_use_scale,
    output logic [15:0]       result_addend,
    output logic [TAG_BITS-1:0] result_tag
);

    localparam logic [1:0] SOURCE_EXTERNAL = 2'd0;
    localparam logic [1:0] SOURCE_VECTOR = 2'd1;
    localparam logic [1:0] SOURCE_OPERAND = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        PRODUCTS,
        CAPTURE,
        EMIT,
        HANDOFF
    } state_t;

    state_t state;

    // Issuing job
    logic [4:0]  remaining;
    logic [3:0]  term;
    logic        down;
    logic        dual;
    logic        square;
    logic [4:0]  base_i;
    logic [4:0]  base_q;
    logic [1:0]  bias_source [2];
    logic [4:0]  bias_index [2];
    logic [1:0]  scale_source [2];
    logic [4:0]  scale_index [2];
    logic        consume_bias;
    logic        addend_needed;
    logic        capture_first;
    logic        bias_first;
    logic        pair;
    logic        consume_terms;
    logic        term_generation;
    logic        bias_generation;
    logic [TAG_BITS-1:0] tag;
    logic        part;
    logic        capture_step;
    logic        output_accumulator;
    logic        single_accumulator;

    // Retiring job
    logic        retire_busy;
    logic        retire_scale_wanted;
    logic        retire_use_scale;
    logic [4:0]  retire_scale_index;
    logic        retire_pair;
    logic [TAG_BITS-1:0] retire_tag;
    logic        scale_ready;

    // Captured values, by accumulator
    logic [23:0] bias [2];
    logic [15:0] scale [2];
    logic [23:0] held_bias [2];
    logic [15:0] held_addend [2];
    logic [1:0]  held_valid;

    // Lane vector
    logic [15:0][15:0] vector;
    logic [15:0]       vector_valid;

    // Multiplier pipeline
    logic               issue;
    logic               issue_accumulator;
    logic [3:0]         vector_index;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic               stage_read_valid;
    logic               stage_read_part;
    logic signed [15:0] stage_read_a;
    logic signed [15:0] stage_read_b;
    logic               stage_partial_valid;
    logic               stage_partial_part;
    logic signed [23:0] partial_high;
    logic signed [24:0] partial_low;
    logic               stage_product_valid;
    logic               stage_product_part;
    logic signed [31:0] product;
    logic signed [39:0] accumulator [2];
    logic               pipeline_busy;
    logic [1:0]         part_busy;

    // Clock gate
    logic lane_active;
    logic gated_clk;

    assign lane_active = (state != IDLE) || retire_busy || job_valid || pipeline_busy || vector_clear
                         || (|word_write_enable) || entry_write_enable || external_write;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_active),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    assign job_ready = (state == IDLE);
    assign lane_idle = (state == IDLE) && !retire_busy;
    assign issuing = (state == PRODUCTS);
    assign retiring = retire_busy;
    assign emitting = (state == EMIT);

    assign issue_accumulator = dual ? part : single_accumulator;

    // Retiring job: scale capture and result
    logic retire_taken;
    logic retire_free;
    logic pair_hold;
    logic retire_capture;

    // Job A of a pivot pair reads r[j] only once its own products are in and
    // job B, issuing behind it, has at most three squares left before the one
    // that waits for A. The pivot loop then holds no square that could have
    // been issued before it.
    assign pair_hold = retire_pair
                       && (part_busy[output_accumulator]
                           || !((state == PRODUCTS || state == CAPTURE) && square && remaining <= 5'd4));

    assign retire_capture = retire_busy && retire_scale_wanted && scale_ready && !pair_hold;
    assign retire_taken = retire_busy && result_valid && result_ready;
    assign retire_free = !retire_busy || retire_taken;

    // Operand selection
    logic capture_source_is_vector;
    logic [4:0] capture_index;
    logic [1:0] capture_source;
    logic       capture_accumulator;

    assign capture_source = capture_step ? scale_source[part] : bias_source[part];
    assign capture_index = capture_step ? scale_index[part] : bias_index[part];
    assign capture_source_is_vector = (capture_source == SOURCE_VECTOR);
    assign capture_accumulator = issue_accumulator;

    always_comb begin
        vector_index = term;
        operand_index = (part ? base_q : base_i) + {1'b0, term};
        if (state == CAPTURE) begin
            vector_index = capture_index[3:0];
            operand_index = capture_index;
        end
        if (retire_capture) begin
            operand_index = retire_scale_index;
        end
    end

    assign operand_scale_read = retire_capture || ((state == CAPTURE) && capture_step);

    // A retiring job belongs to the factorization, whose values are all of generation 0
    assign operand_generation = !retire_capture
                                && (((state == CAPTURE) && !capture_step) ? bias_generation : term_generation);

    logic square_now;
    logic operands_ready;

    assign square_now = square && !dual;

    assign operand_a = vector[vector_index];
    assign operand_b = square_now ? vector[vector_index] : operand_data;
    assign operands_ready = vector_valid[vector_index] && (square_now || (operand_valid && !retire_capture));
    assign issue = (state == PRODUCTS) && operands_ready;

    // Capture readiness
    logic capture_ready;
    logic takes_external;

    assign takes_external = !capture_step && ((capture_source == SOURCE_EXTERNAL) || addend_needed);

    always_comb begin
        capture_ready = !takes_external || held_valid[dual ? part : 1'b0];
        if (capture_source == SOURCE_OPERAND) begin
            capture_ready = capture_ready && operand_valid && !retire_capture;
        end else if (capture_source == SOURCE_VECTOR) begin
            capture_ready = capture_ready && vector_valid[capture_index[3:0]];
        end
    end

    // A single job whose bias is already held takes it as it is accepted, since
    // that capture needs no read port, and issues its first product at once
    logic early_bias;

    assign early_bias = (state == IDLE) && job_valid && !job_dual && job_bias_first && !job_addend
                        && (job_bias_source_i == SOURCE_EXTERNAL) && (job_count != 5'd0) && held_valid[0];

    // A single job hands its accumulator, scale and tag to the retiring context
    // once its bias is taken and its products are issued
    logic handoff;

    assign handoff = !dual && retire_free
                     && ((state == HANDOFF)
                         || ((state == PRODUCTS) && issue && bias_first && remaining == 5'd1)
                         || ((state == CAPTURE) && capture_ready && remaining == 5'd0));

    // Control
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            remaining <= '0;
            term <= '0;
            down <= 1'b0;
            dual <= 1'b0;
            square <= 1'b0;
            base_i <= '0;
            base_q <= '0;
            consume_bias <= 1'b0;
            addend_needed <= 1'b0;
            capture_first <= 1'b0;
            bias_first <= 1'b0;
            pair <= 1'b0;
            consume_terms <= 1'b0;
            term_generation <= 1'b0;
            bias_generation <= 1'b0;
            tag <= '0;
            part <= 1'b0;
            capture_step <= 1'b0;
            output_accumulator <= 1'b0;
            single_accumulator <= 1'b0;
            for (int index = 0; index < 2; index++) begin
                bias_source[index] <= SOURCE_EXTERNAL;
                bias_index[index] <= '0;
                scale_source[index] <= SOURCE_EXTERNAL;
                scale_index[index] <= '0;
                bias[index] <= '0;
                scale[index] <= '0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (job_valid) begin
                        remaining <= job_count;
                        term <= job_first;
                        down <= job_down;
                        dual <= job_dual;
                        square <= job_square;
                        base_i <= job_base_i;
                        base_q <= job_base_q;
                        bias_source[0] <= job_bias_source_i;
                        bias_index[0] <= job_bias_index_i;
                        scale_source[0] <= job_scale_source_i;
                        scale_index[0] <= job_scale_index_i;
                        bias_source[1] <= job_bias_source_q;
                        bias_index[1] <= job_bias_index_q;
                        scale_source[1] <= job_scale_source_q;
                        scale_index[1] <= job_scale_index_q;
                        consume_bias <= job_consume_bias;
                        addend_needed <= job_addend;
                        capture_first <= job_capture_first;
                        bias_first <= job_bias_first;
                        pair <= job_pair;
                        consume_terms <= job_consume_terms;
                        term_generation <= job_term_generation;
                        bias_generation <= job_bias_generation;
                        tag <= job_tag;
                        part <= 1'b0;
                        capture_step <= 1'b0;
                        single_accumulator <= retire_busy && !output_accumulator;
                        if (early_bias) begin
                            bias[retire_busy && !output_accumulator] <= held_bias[0];
                            state <= PRODUCTS;
                        end else if (job_count == 5'd0 || job_capture_first || job_bias_first) begin
                            state <= CAPTURE;
                        end else begin
                            state <= PRODUCTS;
                        end
                    end
                end

                PRODUCTS: begin
                    if (issue) begin
                        if (dual && !part) begin
                            part <= 1'b1;
                        end else begin
                            part <= 1'b0;
                            term <= down ? term - 4'd1 : term + 4'd1;
                            remaining <= remaining - 5'd1;
                            if (remaining == 5'd1) begin
                                if (capture_first) begin
                                    state <= EMIT;
                                    output_accumulator <= 1'b0;
                                end else if (!bias_first) begin
                                    state <= CAPTURE;
                                end else begin
                                    state <= handoff ? IDLE : HANDOFF;
                                end
                            end
                        end
                    end
                end

                CAPTURE: begin
                    if (capture_ready) begin
                        if (!capture_step) begin
                            if (capture_source == SOURCE_EXTERNAL) begin
                                bias[capture_accumulator] <= held_bias[dual ? part : 1'b0];
                            end else if (capture_source_is_vector) begin
                                bias[capture_accumulator] <= {{8{operand_a[15]}}, operand_a};
                            end else begin
                                bias[capture_accumulator] <= {{8{operand_data[15]}}, operand_data};
                            end
                        end else begin
                            scale[capture_accumulator] <= capture_source_is_vector ? operand_a : operand_data;
                        end
                        if (!dual) begin
                            // the scale of a single job is taken by the retiring context
                            if (remaining != 5'd0 && (capture_first || bias_first)) begin
                                state <= PRODUCTS;
                            end else begin
                                state <= handoff ? IDLE : HANDOFF;
                            end
                        end else if (!capture_step && scale_source[part] != SOURCE_EXTERNAL) begin
                            capture_step <= 1'b1;
                        end else begin
                            capture_step <= 1'b0;
                            if (!part) begin
                                part <= 1'b1;
                            end else if (capture_first && remaining != 5'd0) begin
                                state <= PRODUCTS;
                                part <= 1'b0;
                            end else begin
                                state <= EMIT;
                                output_accumulator <= 1'b0;
                            end
                        end
                    end
                end

                HANDOFF: begin
                    if (handoff) begin
                        state <= IDLE;
                    end
                end

                EMIT: begin
                    if (result_valid && result_ready) begin
                        if (!output_accumulator) begin
                            output_accumulator <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            // The retiring job: its accumulator, which the result port selects, and its scale
            if (handoff) begin
                output_accumulator <= single_accumulator;
            end
            if (retire_capture) begin
                scale[output_accumulator] <= operand_data;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            retire_busy <= 1'b0;
            retire_scale_wanted <= 1'b0;
            retire_use_scale <= 1'b0;
            retire_scale_index <= '0;
            retire_pair <= 1'b0;
            retire_tag <= '0;
            scale_ready <= 1'b0;
        end else begin
            if (handoff) begin
                retire_busy <= 1'b1;
                retire_scale_wanted <= (scale_source[0] != SOURCE_EXTERNAL);
                retire_use_scale <= (scale_source[0] != SOURCE_EXTERNAL);
                retire_scale_index <= scale_index[0];
                retire_pair <= pair;
                retire_tag <= tag;
            end else if (retire_taken) begin
                retire_busy <= 1'b0;
            end else if (retire_capture) begin
                retire_scale_wanted <= 1'b0;
            end

            // An entry once valid stays so while a job waits on its half, so the
            // valid bit or a write seen in this cycle holds for the next. The
            // probe follows the retiring job, or the issuing one when none
            // retires; a hand-over behind a leaving job is looked at again.
            scale_ready <= (probe_valid || (operand_write && operand_write_index == probe_index))
                           && !(handoff && retire_busy);
        end
    end

    assign probe_index = retire_busy ? retire_scale_index : scale_index[0];

    // Halves of the operand file that this lane still reads
    always_comb begin
        half_in_use = '0;
        if ((state == PRODUCTS || state == CAPTURE) && !square_now) begin
            half_in_use[base_i[4]] = 1'b1;
        end
        if (retire_busy && retire_scale_wanted) begin
            half_in_use[retire_scale_index[4]] = 1'b1;
        end
    end

    // External values
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            held_valid <= '0;
            for (int index = 0; index < 2; index++) begin
                held_bias[index] <= '0;
                held_addend[index] <= '0;
            end
        end else begin
            if (vector_clear) begin
                held_valid <= '0;
            end
            if (state == CAPTURE && capture_ready && takes_external) begin
                held_valid[dual ? part : 1'b0] <= 1'b0;
            end
            if (early_bias) begin
                held_valid[0] <= 1'b0;
            end
            if (external_write) begin
                held_bias[0] <= external_bias_i;
                held_bias[1] <= external_bias_q;
                held_addend[0] <= external_addend_i;
                held_addend[1] <= external_addend_q;
                held_valid <= 2'b11;
            end
        end
    end

    assign external_free = !held_valid[0] && !(dual && held_valid[1]);
    assign entry_valid = vector_valid;

    // A job that consumes its terms, and the term it reads next
    assign terms_reading = (state == PRODUCTS) && consume_terms;
    assign term_next = term;
    assign term_down = down;

    // Lane vector
    logic consume_now;

    assign consume_now = (state == CAPTURE) && capture_ready && !capture_step
                         && capture_source_is_vector && consume_bias;

    // A job that consumes its terms frees each vector entry once its last part
    // has been read, so that the next job's row can be loaded behind it
    logic consume_term_now;

    assign consume_term_now = issue && consume_terms && (!dual || part);

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            vector_valid <= '0;
        end else begin
            for (int index = 0; index < 16; index++) begin
                if (entry_write_enable && entry_write_index == 4'(index)) begin
                    vector_valid[index] <= 1'b1;
                end else if (word_write_enable[index % 4] && word_write_index == 2'(index / 4)) begin
                    vector_valid[index] <= 1'b1;
                end else if (vector_clear) begin
                    vector_valid[index] <= 1'b0;
                end else if (consume_now && capture_index[3:0] == 4'(index)) begin
                    vector_valid[index] <= 1'b0;
                end else if (consume_term_now && vector_index == 4'(index)) begin
                    vector_valid[index] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int index = 0; index < 16; index++) begin
            if (entry_write_enable && entry_write_index == 4'(index)) begin
                vector[index] <= entry_write_data;
            end else if (word_write_enable[index % 4] && word_write_index == 2'(index / 4)) begin
                vector[index] <= word_write_data[16 * (index % 4) +: 16];
            end
        end
    end

    // Bias still in the vector: a copy of that entry would take the old value
    assign bias_pending = consume_bias && (bias_source[0] == SOURCE_VECTOR)
                          && (((state == CAPTURE) && !capture_step && !part) || ((state == PRODUCTS) && !bias_first));
    assign bias_pending_index = bias_index[0][3:0];

    // Copy port
    for (genvar entry = 0; entry < 4; entry++) begin : g_copy
        assign copy_word_data[16 * entry +: 16] = vector[4 * copy_word_index + entry];
        assign copy_word_valid[entry] = vector_valid[4 * copy_word_index + entry];
    end

    // Read stage
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_read_valid <= 1'b0;
            stage_read_part <= 1'b0;
        end else begin
            stage_read_valid <= issue;
            stage_read_part <= issue_accumulator;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issue) begin
            stage_read_a <= operand_a;
            stage_read_b <= operand_b;
        end
    end

    // Partial products: the multiply is split on the second operand's bytes
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_partial_valid <= 1'b0;
            stage_partial_part <= 1'b0;
        end else begin
            stage_partial_valid <= stage_read_valid;
            stage_partial_part <= stage_read_part;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage_read_valid) begin
            partial_high <= stage_read_a * $signed(stage_read_b[15:8]);
            partial_low <= stage_read_a * $signed({1'b0, stage_read_b[7:0]});
        end
    end

    // Final add
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_product_valid <= 1'b0;
            stage_product_part <= 1'b0;
        end else begin
            stage_product_valid <= stage_partial_valid;
            stage_product_part <= stage_partial_part;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage_partial_valid) begin
            product <= (32'(partial_high) <<< 8) + 32'(partial_low);
        end
    end

    // Accumulate. A new job clears only its own accumulators, since the
    // retiring job's last products may still be on their way into the other.
    logic [1:0] clear_accumulator;

    always_comb begin
        clear_accumulator = '0;
        if (state == IDLE && job_valid) begin
            if (job_dual) begin
                clear_accumulator = 2'b11;
            end else begin
                clear_accumulator[retire_busy && !output_accumulator] = 1'b1;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            accumulator[0] <= '0;
            accumulator[1] <= '0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (clear_accumulator[index]) begin
                    accumulator[index] <= '0;
                end else if (stage_product_valid && stage_product_part == 1'(index)) begin
                    accumulator[index] <= accumulator[index] + 40'(product);
                end
            end
        end
    end

    assign pipeline_busy = stage_read_valid || stage_partial_valid || stage_product_valid;

    // Products of each part still ahead of the accumulator, registered so that
    // the request to the result path comes from a flop. Part I of a dual job
    // leaves as soon as its own products are in, without waiting for part Q.
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            part_busy <= '0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                part_busy[index] <= (issue && issue_accumulator == 1'(index))
                                    || (stage_read_valid && stage_read_part == 1'(index))
                                    || (stage_partial_valid && stage_partial_part == 1'(index));
            end
        end
    end

    // Result: the retiring job is older and goes first. Its accumulator and a
    // dual job's emitted part share one flop, since they never meet in a lane.
    assign result_valid = (retire_busy ? !retire_scale_wanted : (state == EMIT)) && !part_busy[output_accumulator];
    assign result_part = !retire_busy && output_accumulator;
    assign result_accumulator = accumulator[output_accumulator];
    assign result_bias = bias[output_accumulator];
    assign result_scale = scale[output_accumulator];
    assign result_use_scale = retire_busy ? retire_use_scale : (scale_source[output_accumulator] != SOURCE_EXTERNAL);
    assign result_addend = held_addend[output_accumulator];
    assign result_tag = retire_busy ? retire_tag : tag;

    always_ff @(posedge clk) begin
        if (reset_n && job_valid && job_ready) begin
            assert (!(job_dual && retire_busy))
                else $error("dual job offered while a single job retires");
            assert (job_dual || (job_scale_source_i != SOURCE_VECTOR && !job_capture_first))
                else $error("single job with its scale in the vector or its captures first");
        end
    end

endmodule
