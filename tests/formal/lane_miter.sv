// Lane against a changed copy, both behind the core's reset synchronizer and one operand file
module lane_miter (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic job_valid,
  input logic [4:0] job_count,
  input logic [3:0] job_first,
  input logic job_down,
  input logic job_dual,
  input logic job_square,
  input logic [4:0] job_base_i,
  input logic [4:0] job_base_q,
  input logic [1:0] job_bias_source_i,
  input logic [4:0] job_bias_index_i,
  input logic [1:0] job_scale_source_i,
  input logic [4:0] job_scale_index_i,
  input logic [1:0] job_bias_source_q,
  input logic [4:0] job_bias_index_q,
  input logic [1:0] job_scale_source_q,
  input logic [4:0] job_scale_index_q,
  input logic job_consume_bias,
  input logic job_addend,
  input logic job_capture_first,
  input logic job_bias_first,
  input logic job_pair,
  input logic job_consume_terms,
  input logic job_term_generation,
  input logic job_bias_generation,
  input logic [17:0] job_tag,
  input logic external_write,
  input logic [23:0] external_bias_i,
  input logic [23:0] external_bias_q,
  input logic [15:0] external_addend_i,
  input logic [15:0] external_addend_q,
  input logic vector_clear,
  input logic [3:0] word_write_enable,
  input logic [1:0] word_write_index,
  input logic [63:0] word_write_data,
  input logic entry_write_enable,
  input logic [3:0] entry_write_index,
  input logic [15:0] entry_write_data,
  input logic [1:0] copy_word_index,
  input logic [15:0] operand_data,
  input logic [31:0] file_valid,
  input logic [31:0] file_generation,
  input logic operand_write,
  input logic [4:0] operand_write_index,
  input logic result_ready
);

  logic lane_reset_n;

  logic [1:0] job_ready;
  logic [1:0] lane_idle;
  logic [1:0] issuing;
  logic [1:0] retiring;
  logic [1:0] emitting;
  logic [1:0] external_free;
  logic [1:0][63:0] copy_word_data;
  logic [1:0][3:0] copy_word_valid;
  logic [1:0][15:0] entry_valid;
  logic [1:0] terms_reading;
  logic [1:0][3:0] term_next;
  logic [1:0] term_down;
  logic [1:0] bias_pending;
  logic [1:0][3:0] bias_pending_index;
  logic [1:0][4:0] operand_index;
  logic [1:0] operand_generation;
  logic [1:0] operand_valid;
  logic [1:0] operand_scale_read;
  logic [1:0][4:0] probe_index;
  logic [1:0] probe_valid;
  logic [1:0][1:0] half_in_use;
  logic [1:0] result_valid;
  logic [1:0] result_part;
  logic [1:0][39:0] result_accumulator;
  logic [1:0][23:0] result_bias;
  logic [1:0][15:0] result_scale;
  logic [1:0] result_use_scale;
  logic [1:0][15:0] result_addend;
  logic [1:0][17:0] result_tag;

  // In functional mode the lanes see the core's reset through its synchronizer.
  reset_synchronizer u_reset_sync (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (1'b0),
    .reset_out_n (lane_reset_n)
  );

  // Each copy reads the valid and generation bits of the same file at its own index
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      operand_valid[copy] = file_valid[operand_index[copy]]
                            && (file_generation[operand_index[copy]] == operand_generation[copy]);
      probe_valid[copy] = file_valid[probe_index[copy]] && !file_generation[probe_index[copy]];
    end
  end

`define LANE_PORTS(copy) \
    .clk                (clk), \
    .reset_n            (lane_reset_n), \
    .scan_enable        (scan_enable), \
    .job_valid          (job_valid), \
    .job_count          (job_count), \
    .job_first          (job_first), \
    .job_down           (job_down), \
    .job_dual           (job_dual), \
    .job_square         (job_square), \
    .job_base_i         (job_base_i), \
    .job_base_q         (job_base_q), \
    .job_bias_source_i  (job_bias_source_i), \
    .job_bias_index_i   (job_bias_index_i), \
    .job_scale_source_i (job_scale_source_i), \
    .job_scale_index_i  (job_scale_index_i), \
    .job_bias_source_q  (job_bias_source_q), \
    .job_bias_index_q   (job_bias_index_q), \
    .job_scale_source_q (job_scale_source_q), \
    .job_scale_index_q  (job_scale_index_q), \
    .job_consume_bias   (job_consume_bias), \
    .job_addend         (job_addend), \
    .job_capture_first  (job_capture_first), \
    .job_bias_first     (job_bias_first), \
    .job_pair           (job_pair), \
    .job_consume_terms  (job_consume_terms), \
    .job_term_generation(job_term_generation), \
    .job_bias_generation(job_bias_generation), \
    .job_tag            (job_tag), \
    .external_write     (external_write), \
    .external_bias_i    (external_bias_i), \
    .external_bias_q    (external_bias_q), \
    .external_addend_i  (external_addend_i), \
    .external_addend_q  (external_addend_q), \
    .vector_clear       (vector_clear), \
    .word_write_enable  (word_write_enable), \
    .word_write_index   (word_write_index), \
    .word_write_data    (word_write_data), \
    .entry_write_enable (entry_write_enable), \
    .entry_write_index  (entry_write_index), \
    .entry_write_data   (entry_write_data), \
    .copy_word_index    (copy_word_index), \
    .operand_data       (operand_data), \
    .operand_valid      (operand_valid[copy]), \
    .probe_valid        (probe_valid[copy]), \
    .operand_write      (operand_write), \
    .operand_write_index(operand_write_index), \
    .result_ready       (result_ready), \
    .job_ready          (job_ready[copy]), \
    .lane_idle          (lane_idle[copy]), \
    .issuing            (issuing[copy]), \
    .retiring           (retiring[copy]), \
    .emitting           (emitting[copy]), \
    .external_free      (external_free[copy]), \
    .copy_word_data     (copy_word_data[copy]), \
    .copy_word_valid    (copy_word_valid[copy]), \
    .entry_valid        (entry_valid[copy]), \
    .terms_reading      (terms_reading[copy]), \
    .term_next          (term_next[copy]), \
    .term_down          (term_down[copy]), \
    .bias_pending       (bias_pending[copy]), \
    .bias_pending_index (bias_pending_index[copy]), \
    .operand_index      (operand_index[copy]), \
    .operand_generation (operand_generation[copy]), \
    .operand_scale_read (operand_scale_read[copy]), \
    .probe_index        (probe_index[copy]), \
    .half_in_use        (half_in_use[copy]), \
    .result_valid       (result_valid[copy]), \
    .result_part        (result_part[copy]), \
    .result_accumulator (result_accumulator[copy]), \
    .result_bias        (result_bias[copy]), \
    .result_scale       (result_scale[copy]), \
    .result_use_scale   (result_use_scale[copy]), \
    .result_addend      (result_addend[copy]), \
    .result_tag         (result_tag[copy])

  mac_lane u_reference (`LANE_PORTS(0));

  mac_lane_changed u_changed (`LANE_PORTS(1));

  // Both start in reset, later resets free
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!reset_n);

`ifdef DUAL_SCALE_RULE
  // The sequencer gives a dual job its scale from the lane's vector (triangular rows) or from the
  // held values (dense steps), never from the operand file. The generation sent with such a
  // capture then reaches nothing but the lane's own operand_valid, so it is left out below.
  always_comb
    if (job_valid && job_dual)
      assume (job_scale_source_i != 2'd2 && job_scale_source_q != 2'd2);
`endif

  // Every output but result_accumulator equal in every cycle
  always_comb begin
    if (started) begin
      assert (job_ready[0] == job_ready[1]);
      assert (lane_idle[0] == lane_idle[1]);
      assert (issuing[0] == issuing[1]);
      assert (retiring[0] == retiring[1]);
      assert (emitting[0] == emitting[1]);
      assert (external_free[0] == external_free[1]);
      assert (copy_word_data[0] == copy_word_data[1]);
      assert (copy_word_valid[0] == copy_word_valid[1]);
      assert (entry_valid[0] == entry_valid[1]);
      assert (terms_reading[0] == terms_reading[1]);
      assert (term_next[0] == term_next[1]);
      assert (term_down[0] == term_down[1]);
      assert (bias_pending[0] == bias_pending[1]);
      assert (bias_pending_index[0] == bias_pending_index[1]);
      assert (operand_index[0] == operand_index[1]);
`ifndef DUAL_SCALE_RULE
      assert (operand_generation[0] == operand_generation[1]);
`endif
      assert (operand_scale_read[0] == operand_scale_read[1]);
      assert (probe_index[0] == probe_index[1]);
      assert (half_in_use[0] == half_in_use[1]);
      assert (result_valid[0] == result_valid[1]);
      assert (result_part[0] == result_part[1]);
      assert (result_bias[0] == result_bias[1]);
      assert (result_scale[0] == result_scale[1]);
      assert (result_use_scale[0] == result_use_scale[1]);
      assert (result_addend[0] == result_addend[1]);
      assert (result_tag[0] == result_tag[1]);
    end
  end

  // result_accumulator is held by the inputs of the accumulators and the multiplier, which are
  // the same logic in both copies, as in lane_accumulator_miter. Outside reset only, since a flop
  // without a reset may differ until the first edge of one.
  always_comb begin
    if (started && lane_reset_n) begin
      assert (u_reference.output_accumulator == u_changed.output_accumulator);
      assert (u_reference.clear_accumulator == u_changed.clear_accumulator);
      assert (u_reference.stage_read_valid == u_changed.stage_read_valid);
      assert (u_reference.stage_read_a == u_changed.stage_read_a);
      assert (u_reference.stage_read_b == u_changed.stage_read_b);
      assert (u_reference.stage_partial_valid == u_changed.stage_partial_valid);
      assert (u_reference.stage_product_valid == u_changed.stage_product_valid);
      if (u_reference.stage_product_valid)
        assert (u_reference.stage_product_part == u_changed.stage_product_part);
    end
  end

endmodule
