// Operand file: 32 x 16-bit flops, one write port, one read port per lane.
// Each entry has its own clock gate, a valid bit that the lanes wait on and a
// generation bit that tells a step's values from those of the step before.
module operand_file #(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_enable,

    input  logic                    write_enable,
    input  logic [4:0]              write_index,
    input  logic [15:0]             write_data,
    input  logic                    write_generation,

    input  logic                    clear_low,
    input  logic                    clear_high,

    input  logic [LANES-1:0][4:0]   read_index,
    input  logic [LANES-1:0]        read_generation,
    output logic [LANES-1:0][15:0]  read_data,
    output logic [LANES-1:0]        read_valid,

    // Valid bit alone, for a lane's retiring job
    input  logic [LANES-1:0][4:0]   probe_index,
    output logic [LANES-1:0]        probe_valid,

    // Every entry valid and of this generation
    input  logic                    complete_generation,
    output logic                    complete
);

    logic [31:0][15:0] entry;
    logic [31:0]       entry_valid;
    logic [31:0]       entry_generation;

    // Entries
    for (genvar index = 0; index < 32; index++) begin : g_entry
        logic        gated_clk;
        logic        load;
        logic [15:0] value;

        assign load = write_enable && (write_index == 5'(index));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= write_data;
        end

        assign entry[index] = value;
    end

    // Valid and generation bits
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= '0;
            entry_generation <= '0;
        end else begin
            for (int index = 0; index < 32; index++) begin
                if (write_enable && write_index == 5'(index)) begin
                    entry_valid[index] <= 1'b1;
                    entry_generation[index] <= write_generation;
                end else if ((index < 16 && clear_low) || (index >= 16 && clear_high)) begin
                    entry_valid[index] <= 1'b0;
                end
            end
        end
    end

    assign complete = &(entry_valid & ~(entry_generation ^ {32{complete_generation}}));

    // Read ports. The generation is compared on every entry ahead of the
    // select, so it runs beside the valid bit and not after the data.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_read
        logic [31:0] usable;

        assign usable = entry_valid & ~(entry_generation ^ {32{read_generation[lane]}});
        assign read_data[lane] = entry[read_index[lane]];
        assign read_valid[lane] = usable[read_index[lane]];
        assign probe_valid[lane] = entry_valid[probe_index[lane]] && !entry_generation[probe_index[lane]];
    end

endmodule
