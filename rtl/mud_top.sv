// Auburn-MUD multiuser detector, top level.
module mud_top #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,

    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [3:0]  trk_user,
    input  logic [63:0] trk_code,
    input  logic [6:0]  trk_delay,
    input  logic [1:0]  trk_slip,

    output logic        soft_valid,
    input  logic        soft_ready,
    output logic [3:0]  soft_user,
    output logic [15:0] soft_i,
    output logic [15:0] soft_q,
    output logic        soft_erasure,
    output logic [1:0]  soft_slip,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [31:0] ring_in_data,
    input  logic [6:0]  ring_in_node,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [31:0] ring_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------

    logic core_reset_n;
    logic ring_reset_n;
    logic ring_alive;
    logic both_resets_n;
    logic status_reset_n;

    reset_synchronizer u_reset_sync_core (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    reset_synchronizer u_reset_sync_ring (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_reset_n)
    );

    // The status loop's handshake in the core is cleared only while both resets are low, so that
    // a reset of either domain alone never clears it under the other's load.
    assign both_resets_n = rst_n | ring_rst_n;

    reset_synchronizer u_reset_sync_status (
        .clk         (clk),
        .reset_in_n  (both_resets_n),
        .scan_mode   (scan_mode),
        .reset_out_n (status_reset_n)
    );

    // The ring's reset, seen from the core, blocks configuration copies. It enters as data, so
    // that the flag falls on a clk edge too: an asynchronous fall would reach the shadow's data
    // inputs between edges.
    synchronizer u_sync_ring_alive (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (ring_rst_n),
        .data_out (ring_alive)
    );

    //------------------------------------------------------------------
    // Ring domain and configuration
    //------------------------------------------------------------------

    logic        control_enable;
    logic [15:0] noise_loading;
    logic [15:0] user_mask;
    logic        commit;
    logic        commit_pending;
    logic [15:0] status_set_count;
    logic [4:0]  status_flags;
    logic [15:0] status_slip_count;

    ring_slave u_ring_slave (
        .ring_clk          (ring_clk),
        .ring_reset_n      (ring_reset_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_ready     (ring_in_ready),
        .ring_in_data      (ring_in_data),
        .ring_in_node      (ring_in_node),
        .ring_out_valid    (ring_out_valid),
        .ring_out_ready    (ring_out_ready),
        .ring_out_data     (ring_out_data),
        .control_enable    (control_enable),
        .noise_loading     (noise_loading),
        .user_mask         (user_mask),
        .commit            (commit),
        .commit_pending    (commit_pending),
        .status_set_count  (status_set_count),
        .status_flags      (status_flags),
        .status_slip_count (status_slip_count)
    );

    logic        config_valid;
    logic        config_enable;
    logic [15:0] config_mask;
    logic [15:0] config_sigma2;
    logic [15:0] sets_out;
    logic [4:0]  flags;
    logic [15:0] slip_count;

    config_crossing u_config_crossing (
        .ring_clk          (ring_clk),
        .ring_reset_n      (ring_reset_n),
        .commit            (commit),
        .control_enable    (control_enable),
        .noise_loading     (noise_loading),
        .user_mask         (user_mask),
        .commit_pending    (commit_pending),
        .status_set_count  (status_set_count),
        .status_flags      (status_flags),
        .status_slip_count (status_slip_count),
        .clk               (clk),
        .reset_n           (core_reset_n),
        .status_reset_n    (status_reset_n),
        .ring_alive        (ring_alive),
        .config_valid      (config_valid),
        .config_enable     (config_enable),
        .config_mask       (config_mask),
        .config_sigma2     (config_sigma2),
        .sets_out          (sets_out),
        .flags             (flags),
        .slip_count        (slip_count)
    );

    //------------------------------------------------------------------
    // Window sequencer
    //------------------------------------------------------------------

    logic       tracking_done;
    logic       estimate_done;
    logic       factor_done;
    logic       despread_done;
    logic       solve_done;
    logic       output_done;
    logic [7:0] tracking_sets;
    logic [7:0] estimated_sets;
    logic [7:0] factored_sets;
    logic [7:0] despread_sets;
    logic [7:0] solved_sets;
    logic [7:0] output_sets;
    logic       track_allowed;
    logic       estimate_allowed;
    logic       despread_allowed;
    logic       factor_allowed;
    logic       solve_allowed;
    logic       output_allowed;
    logic       pivot_floor;
    logic       factor_saturated;
    logic       solve_saturated;
    logic       noise_saturated;
    logic       track_order_error;
    logic       slip_event;

    window_sequencer u_window_sequencer (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .tracking_done     (tracking_done),
        .estimate_done     (estimate_done),
        .factor_done       (factor_done),
        .despread_done     (despread_done),
        .solve_done        (solve_done),
        .output_done       (output_done),
        .tracking_sets     (tracking_sets),
        .estimated_sets    (estimated_sets),
        .factored_sets     (factored_sets),
        .despread_sets     (despread_sets),
        .solved_sets       (solved_sets),
        .output_sets       (output_sets),
        .track_allowed     (track_allowed),
        .estimate_allowed  (estimate_allowed),
        .despread_allowed  (despread_allowed),
        .factor_allowed    (factor_allowed),
        .solve_allowed     (solve_allowed),
        .output_allowed    (output_allowed),
        .pivot_floor       (pivot_floor),
        .factor_saturated  (factor_saturated),
        .solve_saturated   (solve_saturated),
        .noise_saturated   (noise_saturated),
        .track_order_error (track_order_error),
        .slip_event        (slip_event),
        .sets_out          (sets_out),
        .flags             (flags),
        .slip_count        (slip_count)
    );

    //------------------------------------------------------------------
    // Front end
    //------------------------------------------------------------------

    logic        sample0_write_enable;
    logic [8:0]  sample0_write_address;
    logic [31:0] sample0_write_data;
    logic        sample1_write_enable;
    logic [8:0]  sample1_write_address;
    logic [31:0] sample1_write_data;
    logic        sample0_read_enable;
    logic [8:0]  sample0_read_address;
    logic [31:0] sample0_read_data;
    logic        sample1_read_enable;
    logic [8:0]  sample1_read_address;
    logic [31:0] sample1_read_data;
    logic [14:0] samples_written;

    sample_store u_sample_store (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .smp_valid             (smp_valid),
        .smp_ready             (smp_ready),
        .smp_i                 (smp_i),
        .smp_q                 (smp_q),
        .config_valid          (config_valid),
        .tracking_sets         (tracking_sets),
        .despread_sets         (despread_sets),
        .sample0_write_enable  (sample0_write_enable),
        .sample0_write_address (sample0_write_address),
        .sample0_write_data    (sample0_write_data),
        .sample1_write_enable  (sample1_write_enable),
        .sample1_write_address (sample1_write_address),
        .sample1_write_data    (sample1_write_data),
        .samples_written       (samples_written)
    );

    logic [3:0][15:0][6:0] delay_table;
    logic [3:0][15:0][1:0] slip_table;
    logic [3:0]            enable_table;
    logic [3:0][15:0]      mask_table;
    logic [3:0][15:0]      sigma2_table;

    // Code memory requesters: despreader, estimator, code store
    logic [2:0]        code_request;
    logic [2:0]        code_write;
    logic [2:0][7:0]   code_address;
    logic [2:0][63:0]  code_write_data;
    logic [2:0]        code_grant;
    logic [2:0]        code_read_valid;
    logic [63:0]       code_read_data;

    code_store u_code_store (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .trk_valid         (trk_valid),
        .trk_ready         (trk_ready),
        .trk_user          (trk_user),
        .trk_code          (trk_code),
        .trk_delay         (trk_delay),
        .trk_slip          (trk_slip),
        .config_valid      (config_valid),
        .config_enable     (config_enable),
        .config_mask       (config_mask),
        .config_sigma2     (config_sigma2),
        .track_allowed     (track_allowed),
        .tracking_sets     (tracking_sets),
        .tracking_done     (tracking_done),
        .slip_event        (slip_event),
        .track_order_error (track_order_error),
        .code_request      (code_request[2]),
        .code_write        (code_write[2]),
        .code_address      (code_address[2]),
        .code_write_data   (code_write_data[2]),
        .code_grant        (code_grant[2]),
        .delay_table       (delay_table),
        .slip_table        (slip_table),
        .enable_table      (enable_table),
        .mask_table        (mask_table),
        .sigma2_table      (sigma2_table)
    );

    // Vector memory requesters: solve engine, despreader, soft output
    logic [2:0]        vector_request;
    logic [2:0]        vector_write;
    logic [2:0][7:0]   vector_address;
    logic [2:0][47:0]  vector_write_data;
    logic [2:0]        vector_grant;
    logic [2:0]        vector_read_valid;
    logic [47:0]       vector_read_data;

    despreader u_despreader (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .despread_allowed     (despread_allowed),
        .despread_sets        (despread_sets),
        .despread_done        (despread_done),
        .samples_written      (samples_written),
        .delay_table          (delay_table),
        .slip_table           (slip_table),
        .enable_table         (enable_table),
        .mask_table           (mask_table),
        .sample0_read_enable  (sample0_read_enable),
        .sample0_read_address (sample0_read_address),
        .sample0_read_data    (sample0_read_data),
        .sample1_read_enable  (sample1_read_enable),
        .sample1_read_address (sample1_read_address),
        .sample1_read_data    (sample1_read_data),
        .code_request         (code_request[0]),
        .code_write           (code_write[0]),
        .code_address         (code_address[0]),
        .code_write_data      (code_write_data[0]),
        .code_grant           (code_grant[0]),
        .code_read_valid      (code_read_valid[0]),
        .code_read_data       (code_read_data),
        .vector_request       (vector_request[1]),
        .vector_write         (vector_write[1]),
        .vector_address       (vector_address[1]),
        .vector_write_data    (vector_write_data[1]),
        .vector_grant         (vector_grant[1])
    );

    // Correlation memory requesters: solve engine, estimator
    logic [1:0][1:0]       corr_request;
    logic [1:0][1:0]       corr_write;
    logic [1:0][1:0][7:0]  corr_address;
    logic [1:0][1:0][63:0] corr_write_data;
    logic [1:0][1:0]       corr_grant;
    logic [1:0][1:0]       corr_read_valid;
    logic [1:0][63:0]      corr_read_data;

    corr_estimator u_corr_estimator (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_enable      (scan_en),
        .estimate_allowed (estimate_allowed),
        .estimated_sets   (estimated_sets),
        .estimate_done    (estimate_done),
        .noise_saturated  (noise_saturated),
        .delay_table      (delay_table),
        .slip_table       (slip_table),
        .enable_table     (enable_table),
        .mask_table       (mask_table),
        .sigma2_table     (sigma2_table),
        .code_request     (code_request[1]),
        .code_write       (code_write[1]),
        .code_address     (code_address[1]),
        .code_write_data  (code_write_data[1]),
        .code_grant       (code_grant[1]),
        .code_read_valid  (code_read_valid[1]),
        .code_read_data   (code_read_data),
        .corr0_request    (corr_request[0][1]),
        .corr0_write      (corr_write[0][1]),
        .corr0_address    (corr_address[0][1]),
        .corr0_write_data (corr_write_data[0][1]),
        .corr0_grant      (corr_grant[0][1]),
        .corr1_request    (corr_request[1][1]),
        .corr1_write      (corr_write[1][1]),
        .corr1_address    (corr_address[1][1]),
        .corr1_write_data (corr_write_data[1][1]),
        .corr1_grant      (corr_grant[1][1])
    );

    //------------------------------------------------------------------
    // Solve engine
    //------------------------------------------------------------------

    logic [1:0]       factor_enable;
    logic [1:0]       factor_write;
    logic [1:0][7:0]  factor_address;
    logic [1:0][63:0] factor_write_data;
    logic [1:0][63:0] factor_read_data;
    logic [1:0]       engine_corr_request;
    logic [1:0][7:0]  engine_corr_address;

    solve_engine #(
        .LANES (LANES)
    ) u_solve_engine (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_enable       (scan_en),
        .factor_allowed    (factor_allowed),
        .factored_sets     (factored_sets),
        .factor_done       (factor_done),
        .solve_allowed     (solve_allowed),
        .solved_sets       (solved_sets),
        .solve_done        (solve_done),
        .pivot_floor       (pivot_floor),
        .factor_saturated  (factor_saturated),
        .solve_saturated   (solve_saturated),
        .factor_enable     (factor_enable),
        .factor_write      (factor_write),
        .factor_address    (factor_address),
        .factor_write_data (factor_write_data),
        .factor_read_data  (factor_read_data),
        .corr_request      (engine_corr_request),
        .corr_address      (engine_corr_address),
        .corr_read_valid   ({corr_read_valid[1][0], corr_read_valid[0][0]}),
        .corr_read_data    (corr_read_data),
        .vector_request    (vector_request[0]),
        .vector_write      (vector_write[0]),
        .vector_address    (vector_address[0]),
        .vector_write_data (vector_write_data[0]),
        .vector_read_valid (vector_read_valid[0]),
        .vector_read_data  (vector_read_data)
    );

    assign corr_request[0][0] = engine_corr_request[0];
    assign corr_request[1][0] = engine_corr_request[1];
    assign corr_write[0][0] = 1'b0;
    assign corr_write[1][0] = 1'b0;
    assign corr_address[0][0] = engine_corr_address[0];
    assign corr_address[1][0] = engine_corr_address[1];
    assign corr_write_data[0][0] = '0;
    assign corr_write_data[1][0] = '0;

    //------------------------------------------------------------------
    // Soft output
    //------------------------------------------------------------------

    soft_output u_soft_output (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .soft_valid        (soft_valid),
        .soft_ready        (soft_ready),
        .soft_user         (soft_user),
        .soft_i            (soft_i),
        .soft_q            (soft_q),
        .soft_erasure      (soft_erasure),
        .soft_slip         (soft_slip),
        .output_allowed    (output_allowed),
        .output_sets       (output_sets),
        .output_done       (output_done),
        .vector_request    (vector_request[2]),
        .vector_address    (vector_address[2]),
        .vector_grant      (vector_grant[2]),
        .vector_read_valid (vector_read_valid[2]),
        .vector_read_data  (vector_read_data)
    );

    assign vector_write[2] = 1'b0;
    assign vector_write_data[2] = '0;

    //------------------------------------------------------------------
    // Memories
    //------------------------------------------------------------------

    mem_2p_512x32 u_sample0 (
        .clk           (clk),
        .write_enable  (sample0_write_enable),
        .write_address (sample0_write_address),
        .write_data    (sample0_write_data),
        .read_enable   (sample0_read_enable),
        .read_address  (sample0_read_address),
        .read_data     (sample0_read_data)
    );

    mem_2p_512x32 u_sample1 (
        .clk           (clk),
        .write_enable  (sample1_write_enable),
        .write_address (sample1_write_address),
        .write_data    (sample1_write_data),
        .read_enable   (sample1_read_enable),
        .read_address  (sample1_read_address),
        .read_data     (sample1_read_data)
    );

    logic        code_enable;
    logic        code_memory_write;
    logic [7:0]  code_memory_address;
    logic [63:0] code_memory_data;

    memory_arbiter #(
        .REQUESTERS   (3),
        .ADDRESS_BITS (8),
        .DATA_BITS    (64)
    ) u_code_arbiter (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .request           (code_request),
        .write             (code_write),
        .address           (code_address),
        .write_data        (code_write_data),
        .grant             (code_grant),
        .read_valid        (code_read_valid),
        .memory_enable     (code_enable),
        .memory_write      (code_memory_write),
        .memory_address    (code_memory_address),
        .memory_write_data (code_memory_data)
    );

    mem_1p_256x64 u_code (
        .clk        (clk),
        .enable     (code_enable),
        .write      (code_memory_write),
        .address    (code_memory_address),
        .write_data (code_memory_data),
        .read_data  (code_read_data)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_corr
        logic        enable;
        logic        memory_write;
        logic [7:0]  memory_address;
        logic [63:0] memory_data;

        memory_arbiter #(
            .REQUESTERS   (2),
            .ADDRESS_BITS (8),
            .DATA_BITS    (64)
        ) u_corr_arbiter (
            .clk               (clk),
            .reset_n           (core_reset_n),
            .request           (corr_request[bank]),
            .write             (corr_write[bank]),
            .address           (corr_address[bank]),
            .write_data        (corr_write_data[bank]),
            .grant             (corr_grant[bank]),
            .read_valid        (corr_read_valid[bank]),
            .memory_enable     (enable),
            .memory_write      (memory_write),
            .memory_address    (memory_address),
            .memory_write_data (memory_data)
        );
    end

    mem_1p_256x64 u_corr0 (
        .clk        (clk),
        .enable     (g_corr[0].enable),
        .write      (g_corr[0].memory_write),
        .address    (g_corr[0].memory_address),
        .write_data (g_corr[0].memory_data),
        .read_data  (corr_read_data[0])
    );

    mem_1p_256x64 u_corr1 (
        .clk        (clk),
        .enable     (g_corr[1].enable),
        .write      (g_corr[1].memory_write),
        .address    (g_corr[1].memory_address),
        .write_data (g_corr[1].memory_data),
        .read_data  (corr_read_data[1])
    );

    mem_1p_256x64 u_factor0 (
        .clk        (clk),
        .enable     (factor_enable[0]),
        .write      (factor_write[0]),
        .address    (factor_address[0]),
        .write_data (factor_write_data[0]),
        .read_data  (factor_read_data[0])
    );

    mem_1p_256x64 u_factor1 (
        .clk        (clk),
        .enable     (factor_enable[1]),
        .write      (factor_write[1]),
        .address    (factor_address[1]),
        .write_data (factor_write_data[1]),
        .read_data  (factor_read_data[1])
    );

    logic        vector_enable;
    logic        vector_memory_write;
    logic [7:0]  vector_memory_address;
    logic [47:0] vector_memory_data;

    memory_arbiter #(
        .REQUESTERS   (3),
        .ADDRESS_BITS (8),
        .DATA_BITS    (48)
    ) u_vector_arbiter (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .request           (vector_request),
        .write             (vector_write),
        .address           (vector_address),
        .write_data        (vector_write_data),
        .grant             (vector_grant),
        .read_valid        (vector_read_valid),
        .memory_enable     (vector_enable),
        .memory_write      (vector_memory_write),
        .memory_address    (vector_memory_address),
        .memory_write_data (vector_memory_data)
    );

    mem_1p_256x48 u_vector (
        .clk        (clk),
        .enable     (vector_enable),
        .write      (vector_memory_write),
        .address    (vector_memory_address),
        .write_data (vector_memory_data),
        .read_data  (vector_read_data)
    );

endmodule
