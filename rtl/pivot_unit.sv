// Reciprocal square root of a Q14 pivot, in Q12.
// The pivot is clamped to the floor, normalized by an even shift into
// [8192, 32767], seeded from a 192-entry table and refined by one Newton step.
// Three register stages; the result leaves combinationally from the last one,
// so the caller writes it on the fourth edge after the pivot arrives.
module pivot_unit (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        pivot_valid,
    input  logic [15:0] pivot,

    output logic        reciprocal_valid,
    output logic [15:0] reciprocal,
    output logic        floor_hit
);

    localparam logic signed [15:0] PIVOT_FLOOR = 16'sd264;

    // Floor and normalization
    logic signed [15:0] floored;
    logic [1:0]         shift;
    logic [14:0]        mantissa;
    logic [12:0]        seed;

    assign floored = ($signed(pivot) < PIVOT_FLOOR) ? PIVOT_FLOOR : $signed(pivot);

    always_comb begin
        if (floored >= 16'sd8192) begin
            shift = 2'd0;
        end else if (floored >= 16'sd2048) begin
            shift = 2'd1;
        end else if (floored >= 16'sd512) begin
            shift = 2'd2;
        end else begin
            shift = 2'd3;
        end
        mantissa = 15'(floored[14:0] << (2 * shift));
    end

    rsqrt_seed_table u_table (
        .index (mantissa[14:7]),
        .seed  (seed)
    );

    // Stage 1
    logic        stage_one_valid;
    logic [14:0] stage_one_mantissa;
    logic [1:0]  stage_one_shift;
    logic [12:0] stage_one_seed;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_one_valid <= 1'b0;
            floor_hit <= 1'b0;
        end else begin
            stage_one_valid <= pivot_valid;
            floor_hit <= pivot_valid && ($signed(pivot) < PIVOT_FLOOR);
        end
    end

    always_ff @(posedge clk) begin
        if (pivot_valid) begin
            stage_one_mantissa <= mantissa;
            stage_one_shift <= shift;
            stage_one_seed <= seed;
        end
    end

    // Stage 2: seed squared
    logic        stage_two_valid;
    logic [14:0] stage_two_mantissa;
    logic [1:0]  stage_two_shift;
    logic [12:0] stage_two_seed;
    logic [16:0] stage_two_square;
    logic [25:0] seed_square;

    assign seed_square = stage_one_seed * stage_one_seed;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_two_valid <= 1'b0;
        end else begin
            stage_two_valid <= stage_one_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_one_valid) begin
            stage_two_mantissa <= stage_one_mantissa;
            stage_two_shift <= stage_one_shift;
            stage_two_seed <= stage_one_seed;
            stage_two_square <= 17'((seed_square + 26'd256) >> 9);
        end
    end

    // Stage 3: Newton error term
    logic        stage_three_valid;
    logic [1:0]  stage_three_shift;
    logic [12:0] stage_three_seed;
    logic signed [18:0] stage_three_error;
    logic [31:0] scaled;
    logic [18:0] rounded;

    assign scaled = stage_two_mantissa * stage_two_square;
    assign rounded = 19'((scaled + 32'd4096) >> 13);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_three_valid <= 1'b0;
        end else begin
            stage_three_valid <= stage_two_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_two_valid) begin
            stage_three_shift <= stage_two_shift;
            stage_three_seed <= stage_two_seed;
            stage_three_error <= $signed(19'd196608) - $signed(rounded);
        end
    end

    // Refined reciprocal
    logic signed [32:0] refined_product;
    logic signed [15:0] refined;
    logic [18:0]        widened;

    assign refined_product = $signed({1'b0, stage_three_seed}) * stage_three_error;
    assign refined = 16'((refined_product + 33'sd65536) >>> 17);
    assign widened = 19'(refined) << stage_three_shift;

    assign reciprocal_valid = stage_three_valid;
    assign reciprocal = (widened > 19'd32767) ? 16'd32767 : widened[15:0];

endmodule
