`timescale 1ns / 1ps

// Two copies of mud_top chained on one ring, each answering only its own node number
module two_node_tb;

  // Ring nodes. B differs from A in bit 0 only.
  localparam logic [6:0] NODE_A = 7'h15;
  localparam logic [6:0] NODE_B = 7'h14;
  localparam logic [6:0] NODE [2] = '{NODE_A, NODE_B};
  localparam logic [6:0] NODE_OTHER = 7'h2A;

  // Registers
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] NOISE_LOADING = 8'h01;
  localparam logic [7:0] USER_MASK = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] SET_COUNT = 8'h08;
  localparam logic [7:0] ERROR_FLAGS = 8'h09;
  localparam logic [7:0] SLIP_COUNT = 8'h0A;
  localparam logic [7:0] BLOCK_ID = 8'h0F;
  localparam logic [15:0] BLOCK_ID_VALUE = 16'h4D55;
  localparam logic [15:0] NOISE_SAT = 16'h0008;

  // Configuration of each block. A's noise loading is above 0x3FFF, so only A's core can set NOISE_SAT.
  localparam logic [15:0] NOISE_VALUE [2] = '{16'h4A31, 16'h1234};
  localparam logic [15:0] MASK_VALUE [2] = '{16'h5A5A, 16'h0FF0};

  // Traffic
  localparam int SETS_FED = 7;
  localparam int SETS_CHECKED = 3;
  localparam int QUIET_CYCLES = 8000;

  // Watchdogs
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RING_TIMEOUT = 2000;
  localparam int RETURN_LIMIT = 1024;
  localparam int STATUS_SETTLE = 40;
  localparam int ERROR_LIMIT = 200;
  localparam int STEP_REPORTS = 3;

  // Shared ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [6:0] node_b = NODE_B;

  // Core ports of each block
  logic        smp_valid [2] = '{1'b0, 1'b0};
  logic        smp_ready [2];
  logic        trk_valid [2] = '{1'b0, 1'b0};
  logic        trk_ready [2];
  logic [3:0]  trk_user [2] = '{4'd0, 4'd0};
  logic [63:0] trk_code [2] = '{64'd0, 64'd0};
  logic        soft_valid [2];
  logic [3:0]  soft_user [2];
  logic [15:0] soft_i [2];
  logic [15:0] soft_q [2];
  logic        soft_erasure [2];
  logic [1:0]  soft_slip [2];
  logic [8:0]  scan_out [2];

  // Ring: bench, A, link, B, bench
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic        link_valid;
  logic        link_ready;
  logic [31:0] link_data;
  logic        return_valid;
  logic        return_ready = 1'b0;
  logic [31:0] return_data;

  mud_top block_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[0]),
    .smp_ready     (smp_ready[0]),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .trk_valid     (trk_valid[0]),
    .trk_ready     (trk_ready[0]),
    .trk_user      (trk_user[0]),
    .trk_code      (trk_code[0]),
    .trk_delay     (7'd0),
    .trk_slip      (2'd0),
    .soft_valid    (soft_valid[0]),
    .soft_ready    (1'b1),
    .soft_user     (soft_user[0]),
    .soft_i        (soft_i[0]),
    .soft_q        (soft_q[0]),
    .soft_erasure  (soft_erasure[0]),
    .soft_slip     (soft_slip[0]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_node  (NODE_A),
    .ring_out_valid(link_valid),
    .ring_out_ready(link_ready),
    .ring_out_data (link_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out[0])
  );

  mud_top block_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[1]),
    .smp_ready     (smp_ready[1]),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .trk_valid     (trk_valid[1]),
    .trk_ready     (trk_ready[1]),
    .trk_user      (trk_user[1]),
    .trk_code      (trk_code[1]),
    .trk_delay     (7'd0),
    .trk_slip      (2'd0),
    .soft_valid    (soft_valid[1]),
    .soft_ready    (1'b1),
    .soft_user     (soft_user[1]),
    .soft_i        (soft_i[1]),
    .soft_q        (soft_q[1]),
    .soft_erasure  (soft_erasure[1]),
    .soft_slip     (soft_slip[1]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (link_valid),
    .ring_in_ready (link_ready),
    .ring_in_data  (link_data),
    .ring_in_node  (node_b),
    .ring_out_valid(return_valid),
    .ring_out_ready(return_ready),
    .ring_out_data (return_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out[1])
  );

  // Run state
  string step_name = "reset";
  int    step_errors = 0;
  int    errors = 0;
  int    cycle = 0;

  // Ring master
  logic [31:0] ring_queue [$];
  int          ring_gap = 0;
  int          ring_gap_max = 0;
  int          return_percent = 100;
  bit          ring_offer = 1'b0;
  logic [31:0] ring_offer_data = '0;
  bit          return_accept = 1'b0;
  int          ring_issued = 0;
  int          ring_returned = 0;
  int          link_count = 0;
  logic [31:0] ring_log [RETURN_LIMIT];
  logic [31:0] link_log [RETURN_LIMIT];
  bit          link_held = 1'b0;
  logic [31:0] link_held_data = '0;
  bit          return_held = 1'b0;
  logic [31:0] return_held_data = '0;

  // Register mirrors, and the blocks whose COMMIT may read either way
  logic [15:0] mirror [2][256];
  bit          cores_held = 1'b0;
  bit          commit_loose [2] = '{1'b0, 1'b0};

  // Traffic
  bit          traffic_on = 1'b0;
  int          sample_next [2] = '{0, 0};
  int          track_next [2] = '{0, 0};
  bit          sample_offer [2] = '{1'b0, 1'b0};
  bit          track_offer [2] = '{1'b0, 1'b0};
  int          soft_count [2] = '{0, 0};
  int          last_soft_cycle = 0;
  bit          applied_enable [2] = '{1'b0, 1'b0};
  logic [15:0] applied_mask [2] = '{16'h0000, 16'h0000};

  function automatic void verdict();
    begin_step("");
    if (errors == 0) begin
      $display("TWO NODE PASS");
      $finish;
    end else begin
      $fatal(1, "TWO NODE FAIL: %0d errors", errors);
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    step_errors++;
    if (step_errors <= STEP_REPORTS)
      $display("TWO NODE FAIL %s: %s (%0d frames sent, clk cycle %0d)", step_name, message, ring_issued, cycle);
    if (errors >= ERROR_LIMIT)
      verdict();
  endfunction

  // Only the first few errors of a step are printed, so that every step gets its say.
  function automatic void begin_step(input string name);
    if (step_errors > STEP_REPORTS)
      $display("TWO NODE FAIL %s: %0d more errors", step_name, step_errors - STEP_REPORTS);
    step_name = name;
    step_errors = 0;
  endfunction

  // Clocks
  initial forever #4.34 clk = ~clk;

  // The odd offset keeps ring_clk edges off every clk edge.
  initial begin
    #3.71;
    forever #25 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog, %0d clk cycles", cycle));
      verdict();
    end
  end

  // Ring sender
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      void'(ring_queue.pop_front());
      ring_gap = $urandom_range(ring_gap_max, 0);
    end else if (!ring_in_valid && ring_gap > 0) begin
      ring_gap--;
    end

    ring_offer = ring_queue.size() > 0 && ring_gap == 0;
    if (ring_offer)
      ring_offer_data = ring_queue[0];
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_offer;
    ring_in_data <= ring_offer_data;
    return_ready <= return_accept;
  end

  // Link and return logs
  always @(posedge ring_clk) begin
    if (link_valid && link_ready) begin
      if (link_count >= ring_issued)
        fail($sformatf("block A sent frame %08h with no frame outstanding", link_data));
      link_log[link_count % RETURN_LIMIT] = link_data;
      link_count++;
    end
    if (return_valid && return_ready) begin
      if (ring_returned >= link_count)
        fail($sformatf("block B returned frame %08h that never left block A", return_data));
      ring_log[ring_returned % RETURN_LIMIT] = return_data;
      ring_returned++;
    end
    return_accept = return_percent >= 100 || $urandom_range(99, 0) < return_percent;
  end

  // A frame once offered is held until taken, on both hops
  always @(posedge ring_clk) begin
    if (link_held && (!link_valid || link_data != link_held_data))
      fail($sformatf("block A withdrew or changed frame %08h before block B took it", link_held_data));
    if (return_held && (!return_valid || return_data != return_held_data))
      fail($sformatf("block B withdrew or changed frame %08h before its transfer", return_held_data));
    link_held = ring_rst_n && link_valid && !link_ready;
    link_held_data = link_data;
    return_held = ring_rst_n && return_valid && !return_ready;
    return_held_data = return_data;
  end

  // Ring transactions
  function automatic logic [31:0] frame(input logic [6:0] node, input logic write, input logic [7:0] address,
                                        input logic [15:0] data);
    return {node, write, address, data};
  endfunction

  function automatic void reset_mirror(input int block);
    for (int address = 0; address < 256; address++)
      mirror[block][address] = 16'h0000;
    mirror[block][USER_MASK] = 16'hFFFF;
    mirror[block][BLOCK_ID] = BLOCK_ID_VALUE;
  endfunction

  // Expected frame after one block, from the block's mirror
  function automatic logic [31:0] execute(input int block, input logic [31:0] incoming);
    logic [7:0] address;
    address = incoming[23:16];
    if (incoming[31:25] != NODE[block])
      return incoming;
    if (!incoming[24])
      return {incoming[31:16], mirror[block][address]};
    case (address)
      CONTROL: mirror[block][CONTROL] = {15'd0, incoming[0]};
      NOISE_LOADING, USER_MASK: mirror[block][address] = incoming[15:0];
      COMMIT: if (cores_held) mirror[block][COMMIT] = 16'h0001;
      default: ;
    endcase
    return incoming;
  endfunction

  function automatic string describe(input logic [31:0] outgoing);
    string access;
    access = outgoing[24] ? "write" : "read";
    return $sformatf("node %02h %s 0x%02h (%08h)", outgoing[31:25], access, outgoing[23:16], outgoing);
  endfunction

  // A COMMIT read of a block with a copy in flight may return either value of bit 0.
  function automatic bit loose_read(input int block, input logic [31:0] incoming);
    return commit_loose[block] && incoming[31:25] == NODE[block] && !incoming[24] && incoming[23:16] == COMMIT;
  endfunction

  task automatic ring_collect(input int ticket, output logic [31:0] link_frame, output logic [31:0] answer);
    int waited;
    waited = 0;
    while (ring_returned <= ticket) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("watchdog, frame %0d not back after %0d ring_clk cycles (%0d sent, %0d past A, %0d back)",
                       ticket, RING_TIMEOUT, ring_issued, link_count, ring_returned));
        verdict();
      end
    end
    link_frame = link_log[ticket % RETURN_LIMIT];
    answer = ring_log[ticket % RETURN_LIMIT];
  endtask

  // Sends a burst without waiting, then checks each frame on the link and on return, in order.
  // B's expectation is taken from the frame that really left A, after A's has been checked.
  task automatic ring_burst(input logic [31:0] frames [$], output logic [31:0] answers [$]);
    int          tickets [$];
    logic [31:0] after_a [$];
    bit          loose_a [$];
    bit          loose_b [$];
    logic [31:0] link_frame;
    logic [31:0] answer;
    logic [31:0] after_b;
    logic [31:0] compare;
    answers.delete();
    foreach (frames[index]) begin
      loose_a.push_back(loose_read(0, frames[index]));
      loose_b.push_back(loose_read(1, frames[index]));
      after_a.push_back(execute(0, frames[index]));
      tickets.push_back(ring_issued);
      ring_issued++;
      ring_queue.push_back(frames[index]);
    end
    foreach (tickets[index]) begin
      ring_collect(tickets[index], link_frame, answer);
      compare = loose_a[index] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      if ((link_frame & compare) != (after_a[index] & compare))
        fail($sformatf("%s left block A as %08h, expected %08h", describe(frames[index]), link_frame,
                       after_a[index]));
      after_b = execute(1, link_frame);
      if (loose_b[index])
        after_b[0] = answer[0];
      if (answer != after_b)
        fail($sformatf("%s left block B as %08h, expected %08h (it left A as %08h)", describe(frames[index]),
                       answer, after_b, link_frame));
      answers.push_back(answer);
    end
  endtask

  task automatic ring_send(input logic [31:0] frames [$]);
    logic [31:0] answers [$];
    ring_burst(frames, answers);
  endtask

  task automatic ring_read(input int block, input logic [7:0] address, output logic [15:0] data);
    logic [31:0] frames [$];
    logic [31:0] answers [$];
    frames.push_back(frame(NODE[block], 1'b0, address, 16'hA5C3));
    ring_burst(frames, answers);
    data = answers[0][15:0];
  endtask

  // Node numbers that neither block may answer: every one-bit neighbour of A and B, and three more
  function automatic void other_nodes(output logic [6:0] nodes [$]);
    logic [6:0] candidate;
    nodes.delete();
    for (int index = 0; index < 17; index++) begin
      if (index < 7)
        candidate = NODE_A ^ 7'(1 << index);
      else if (index < 14)
        candidate = NODE_B ^ 7'(1 << (index - 7));
      else
        candidate = index == 14 ? NODE_OTHER : index == 15 ? 7'h00 : 7'h7F;
      if (candidate != NODE_A && candidate != NODE_B && !(candidate inside {nodes}))
        nodes.push_back(candidate);
    end
  endfunction

  // Traffic: Walsh codes at delay 0 and zero samples, so every estimate is exactly zero
  function automatic logic [63:0] walsh_code(input int user);
    logic [63:0] code;
    for (int chip = 0; chip < 64; chip++)
      code[chip] = ^(6'(user) & 6'(chip));
    return code;
  endfunction

  always @(posedge clk) begin
    for (int block = 0; block < 2; block++) begin
      if (smp_valid[block] && smp_ready[block])
        sample_next[block]++;
      if (trk_valid[block] && trk_ready[block])
        track_next[block]++;
      sample_offer[block] = traffic_on && sample_next[block] < 128 * SETS_FED;
      track_offer[block] = traffic_on && track_next[block] < 16 * SETS_FED;
    end
  end

  always @(negedge clk) begin
    for (int block = 0; block < 2; block++) begin
      smp_valid[block] <= sample_offer[block];
      trk_valid[block] <= track_offer[block];
      trk_user[block] <= 4'(track_next[block] % 16);
      trk_code[block] <= walsh_code(track_next[block] % 16);
    end
  end

  // Soft outputs against the configuration each block should have applied
  always @(posedge clk) begin
    bit active;
    for (int block = 0; block < 2; block++) begin
      if (rst_n && soft_valid[block]) begin
        active = applied_enable[block] && applied_mask[block][soft_user[block]];
        if (soft_user[block] != 4'(soft_count[block] % 16))
          fail($sformatf("block %s: soft output %0d is for user %0d", block == 0 ? "A" : "B", soft_count[block],
                         soft_user[block]));
        if (soft_erasure[block] == active || soft_i[block] != 16'd0 || soft_q[block] != 16'd0
            || soft_slip[block] != 2'd0)
          fail($sformatf("block %s: set %0d user %0d gave erasure %0d, values %04h %04h, slip %0d with mask %04h, enable %0d",
                         block == 0 ? "A" : "B", soft_count[block] / 16, soft_user[block], soft_erasure[block],
                         soft_i[block], soft_q[block], soft_slip[block], applied_mask[block], applied_enable[block]));
        soft_count[block]++;
        last_soft_cycle = cycle;
      end
    end
  end

  // Waits for a COMMIT of a running core to read 0
  task automatic wait_commit_done(input int block);
    logic [15:0] value;
    commit_loose[block] = 1'b1;
    value = 16'h0001;
    for (int attempt = 0; attempt < 20 && value[0]; attempt++) begin
      repeat (2) @(posedge ring_clk);
      ring_read(block, COMMIT, value);
    end
    if (value != 16'h0000)
      fail($sformatf("block %s: COMMIT still reads %04h with the core running", block == 0 ? "A" : "B", value));
    commit_loose[block] = 1'b0;
    mirror[block][COMMIT] = 16'h0000;
  endtask

  // Main
  initial begin
    logic [31:0] frames [$];
    logic [31:0] answers [$];
    logic [6:0]  nodes [$];
    static logic [7:0] addresses [9] = '{CONTROL, NOISE_LOADING, USER_MASK, COMMIT, SET_COUNT,
                                         ERROR_FLAGS, SLIP_COUNT, BLOCK_ID, 8'h04};
    logic [15:0] commit_reads [$];
    logic [15:0] value;

    if ($test$plusargs("same_node"))
      node_b = NODE_A;
    $display("block A at node %02h, block B at node %02h", NODE_A, node_b);
    reset_mirror(0);
    reset_mirror(1);
    other_nodes(nodes);

    // Both domains out of reset, then the cores take their first copy
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.9;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // Reset values of both blocks
    begin_step("reset values");
    frames.delete();
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_A, 1'b0, addresses[index], 16'hA5C3));
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'h5A3C));
    end
    ring_send(frames);

    // Own values into each block, with writes to other nodes in between
    begin_step("writes");
    ring_gap_max = 2;
    return_percent = 60;
    frames.delete();
    frames.push_back(frame(NODE_A, 1'b1, CONTROL, 16'hFFFF));
    frames.push_back(frame(NODE_B, 1'b1, NOISE_LOADING, NOISE_VALUE[1]));
    frames.push_back(frame(NODE_A, 1'b1, NOISE_LOADING, NOISE_VALUE[0]));
    frames.push_back(frame(NODE_OTHER, 1'b1, NOISE_LOADING, 16'h7777));
    frames.push_back(frame(NODE_B, 1'b1, USER_MASK, MASK_VALUE[1]));
    frames.push_back(frame(NODE_A, 1'b1, USER_MASK, MASK_VALUE[0]));
    frames.push_back(frame(NODE_B, 1'b1, CONTROL, 16'hFFFE));
    foreach (nodes[index])
      frames.push_back(frame(nodes[index], 1'b1, 8'(index % 3), 16'(16'hC001 + index)));
    ring_send(frames);

    // Read back from both blocks and the other nodes, interleaved
    begin_step("read back");
    frames.delete();
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_A, 1'b0, addresses[index], 16'h1111));
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'h2222));
      frames.push_back(frame(nodes[index % nodes.size()], 1'b0, addresses[index], 16'(16'h3000 + index)));
    end
    foreach (nodes[index])
      frames.push_back(frame(nodes[index], index[0], 8'($urandom), 16'($urandom)));
    ring_send(frames);

    // COMMIT to A with both cores held in reset, so no copy can be acknowledged
    begin_step("commit held");
    ring_gap_max = 0;
    return_percent = 100;
    @(posedge clk);
    #3.1;
    rst_n = 1'b0;
    cores_held = 1'b1;
    repeat (4) @(posedge ring_clk);

    // A held core leaves COMMIT reading 1 after an odd number of copies, with no commit written, so
    // it is only reported here. A ring reset then clears both request channels.
    for (int block = 0; block < 2; block++) begin
      commit_loose[block] = 1'b1;
      ring_read(block, COMMIT, value);
      commit_loose[block] = 1'b0;
      if (value != 16'h0000)
        $display("note: block %s COMMIT reads %04h with its core in reset and no commit pending",
                 block == 0 ? "A" : "B", value);
    end
    @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #11.9;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    reset_mirror(0);
    reset_mirror(1);
    frames.delete();
    frames.push_back(frame(NODE_A, 1'b0, COMMIT, 16'h1234));
    frames.push_back(frame(NODE_B, 1'b0, COMMIT, 16'h1234));
    frames.push_back(frame(NODE_A, 1'b1, CONTROL, 16'h0001));
    frames.push_back(frame(NODE_A, 1'b1, NOISE_LOADING, NOISE_VALUE[0]));
    frames.push_back(frame(NODE_A, 1'b1, USER_MASK, MASK_VALUE[0]));
    frames.push_back(frame(NODE_B, 1'b1, NOISE_LOADING, NOISE_VALUE[1]));
    frames.push_back(frame(NODE_B, 1'b1, USER_MASK, MASK_VALUE[1]));
    ring_send(frames);

    frames.delete();
    frames.push_back(frame(NODE_A, 1'b1, COMMIT, 16'h0001));
    foreach (nodes[index])
      frames.push_back(frame(nodes[index], 1'b1, COMMIT, 16'h0001));
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'h4444));
      frames.push_back(frame(NODE_A, 1'b0, COMMIT, 16'h5555));
    end
    ring_send(frames);
    repeat (10) @(posedge ring_clk);
    ring_read(0, COMMIT, value);
    ring_read(1, COMMIT, value);

    // Cores released. Each core asks its own block for a copy, so B's COMMIT may also read 1 briefly.
    begin_step("commit release");
    @(posedge clk);
    #3.1;
    rst_n = 1'b1;
    cores_held = 1'b0;
    wait_commit_done(0);
    wait_commit_done(1);
    frames.delete();
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_A, 1'b0, addresses[index], 16'h6666));
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'h7777));
    end
    ring_send(frames);

    // COMMIT to A with the cores running, A's COMMIT polled beside B's
    begin_step("commit running");
    commit_loose[0] = 1'b1;
    frames.delete();
    frames.push_back(frame(NODE_A, 1'b1, COMMIT, 16'h0001));
    for (int round = 0; round < 6; round++) begin
      frames.push_back(frame(NODE_A, 1'b0, COMMIT, 16'h0000));
      frames.push_back(frame(NODE_B, 1'b0, COMMIT, 16'h0000));
    end
    ring_burst(frames, answers);
    commit_reads.delete();
    foreach (answers[index])
      if (answers[index][31:25] == NODE_A && !answers[index][24])
        commit_reads.push_back(answers[index][15:0]);
    $display("block A COMMIT after a commit with the core running: %p", commit_reads);
    wait_commit_done(0);
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    frames.delete();
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'h8888));
      frames.push_back(frame(NODE_A, 1'b0, addresses[index], 16'h9999));
    end
    ring_send(frames);

    // B enabled and committed, then the same traffic into both cores
    begin_step("commit B");
    frames.delete();
    frames.push_back(frame(NODE_B, 1'b1, CONTROL, 16'h0001));
    frames.push_back(frame(NODE_B, 1'b1, COMMIT, 16'h0001));
    ring_send(frames);
    wait_commit_done(1);
    repeat (20) @(posedge clk);

    begin_step("traffic");
    for (int block = 0; block < 2; block++) begin
      applied_enable[block] = mirror[block][CONTROL][0];
      applied_mask[block] = mirror[block][USER_MASK];
    end
    @(negedge clk);
    traffic_on = 1'b1;
    while (soft_count[0] < 16 * SETS_CHECKED || soft_count[1] < 16 * SETS_CHECKED)
      @(posedge clk);
    while (cycle - last_soft_cycle < QUIET_CYCLES)
      @(posedge clk);
    traffic_on = 1'b0;
    $display("soft outputs: block A %0d, block B %0d, %0d clk cycles", soft_count[0], soft_count[1], cycle);
    for (int block = 0; block < 2; block++) begin
      if (soft_count[block] < 16 * SETS_CHECKED || soft_count[block] % 16 != 0)
        fail($sformatf("block %s gave %0d soft outputs, expected whole sets and at least %0d", block == 0 ? "A" : "B",
                       soft_count[block], 16 * SETS_CHECKED));
      mirror[block][SET_COUNT] = 16'(soft_count[block] / 16);
      // The loaded diagonal 16384 + sigma^2 clips above 32767, which sets NOISE_SAT.
      mirror[block][ERROR_FLAGS] = (32'(16384) + 32'(mirror[block][NOISE_LOADING]) > 32767) ? NOISE_SAT : 16'h0000;
    end

    // Status of each block after the traffic
    begin_step("status");
    repeat (STATUS_SETTLE) @(posedge ring_clk);
    frames.delete();
    foreach (addresses[index]) begin
      frames.push_back(frame(NODE_A, 1'b0, addresses[index], 16'hAAAA));
      frames.push_back(frame(NODE_B, 1'b0, addresses[index], 16'hBBBB));
      frames.push_back(frame(NODE_OTHER, 1'b0, addresses[index], 16'hCCCC));
    end
    ring_send(frames);

    // Every frame back exactly once
    begin_step("count");
    repeat (50) @(posedge ring_clk);
    if (link_count != ring_issued || ring_returned != ring_issued)
      fail($sformatf("%0d frames sent, %0d left block A, %0d came back", ring_issued, link_count, ring_returned));
    $display("%0d frames sent, %0d came back", ring_issued, ring_returned);
    verdict();
  end

endmodule
