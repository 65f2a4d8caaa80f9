// =============================================================================
// dir_bank_r6_tb.sv   bank testbench for lines differing in address bit 31
// =============================================================================

module dir_bank_r6_tb;
  import gha_pkg::*;

  // ---------------------------------------------------------------------------
  // Address split
  // ---------------------------------------------------------------------------

  // The split follows NUM_BANKS alone, not the package's TAG_W, so that a
  // tag sized wrongly for the bank count shows up as aliasing lines.
  localparam int BANK_FIELD = $clog2(NUM_BANKS);
  localparam int SET_LOW    = BANK_FIELD;
  localparam int TAG_LOW    = BANK_FIELD + 8;
  localparam int TAG_BITS   = 32 - TAG_LOW;

  localparam int LATENCY    = 5;

  // Release 1.2: opcodes 6 and 7 are answered unsupported, status 7 with
  // every other field zero, and change nothing. Named here, so that the
  // bench does not rest on the RTL package for it.
  localparam logic [2:0] OP_UNSUPPORTED_6 = 3'd6;
  localparam logic [2:0] OP_UNSUPPORTED_7 = 3'd7;
  localparam logic [2:0] RSP_UNSUPPORTED  = 3'd7;
  localparam int EDGE_LIMIT = 3000;

  // ---------------------------------------------------------------------------
  // Clock, reset and the bank
  // ---------------------------------------------------------------------------

  real  period_ns  = 0.9;
  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;

  logic             req_valid = 1'b0;
  logic [2:0]       req_op    = 3'd0;
  logic [4:0]       req_core  = 5'd0;
  logic [7:0]       req_set   = 8'd0;
  logic [TAG_W-1:0] req_tag   = '0;

  logic             rsp_valid;
  logic [59:0]      rsp_data;
  logic             sts_ready;
  logic [9:0]       sts_log_count;
  logic             sts_highwater;
  logic             sts_replay_done;
  logic             sts_replay_failed;
  logic             sts_ecc_corrected;
  logic             sts_ecc_uncorrectable;
  logic             sts_inject_done;
  logic [1:0]       scan_out;

`ifdef GHA_FOUR_BANKS
  dir_bank4 dut (
`else
  dir_bank dut (
`endif
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .req_valid             (req_valid),
    .req_nack              (1'b0),
    .req_op                (req_op),
    .req_core              (req_core),
    .req_set               (req_set),
    .req_tag               (req_tag),
    .ctl_commit            (1'b0),
    .ctl_rollback          (1'b0),
    .ctl_hw_threshold      (10'd448),
    .ctl_inject_write      (1'b0),
    .ctl_inject_arm        (1'b0),
    .ctl_inject_target     (2'd3),
    .ctl_inject_bit_a      (6'd0),
    .ctl_inject_bit_b      (6'd0),
    .ctl_epoch             (16'd0),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .sts_ready             (sts_ready),
    .sts_log_count         (sts_log_count),
    .sts_highwater         (sts_highwater),
    .sts_replay_done       (sts_replay_done),
    .sts_replay_failed     (sts_replay_failed),
    .sts_ecc_corrected     (sts_ecc_corrected),
    .sts_ecc_uncorrectable (sts_ecc_uncorrectable),
    .sts_inject_done       (sts_inject_done),
    .scan_en               (1'b0),
    .scan_in               (2'b00),
    .scan_out              (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk_core = ~clk_core;
  end

  // ---------------------------------------------------------------------------
  // Checking and watchdog
  // ---------------------------------------------------------------------------

  int checks = 0;
  int errors = 0;
  int edges  = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR edge %0d: %s", edges, message);
    end
  endfunction

  always @(posedge clk_core) begin
    edges++;
    if (edges > EDGE_LIMIT) begin
      $display("ERROR watchdog: no verdict after %0d edges", EDGE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Directory model of the sets in use
  // ---------------------------------------------------------------------------

  entry_t     directory [256][4];
  logic [2:0] plru      [256];

  initial begin
    for (int set = 0; set < 256; set++) begin
      plru[set] = '0;
      for (int way = 0; way < 4; way++) directory[set][way] = '0;
    end
  end

  function automatic logic [59:0] response(logic [2:0] status, logic [2:0] state = '0,
                                           logic [31:0] sharers = '0, logic [21:0] tag = '0);
    return {tag, sharers, state, status};
  endfunction

  function automatic string fields(logic [59:0] word);
    return $sformatf("status %0d state %0d sharers %h tag %h", word[2:0], word[5:3], word[37:6], word[59:38]);
  endfunction

  function automatic int victim(logic [7:0] set);
    if (!plru[set][0]) return plru[set][1] ? 1 : 0;
    return plru[set][2] ? 3 : 2;
  endfunction

  function automatic void touch(logic [7:0] set, int way);
    if (way < 2) begin
      plru[set][0] = 1'b1;
      plru[set][1] = (way == 0);
    end
    else begin
      plru[set][0] = 1'b0;
      plru[set][2] = (way == 2);
    end
  endfunction

  // Lookup, read own and the unsupported opcodes 6 and 7 are the only
  // opcodes modelled.
  function automatic logic [59:0] predict(logic [2:0] op, int core, logic [7:0] set, logic [21:0] tag);
    logic [31:0] owner    = 32'h1 << core;
    int          hit      = -1;
    int          free     = -1;
    bit          evicting = 1'b0;
    int          way;
    entry_t      old;

    for (int w = 3; w >= 0; w--) begin
      if (directory[set][w].state != STATE_INVALID && directory[set][w].tag == tag) hit = w;
      if (directory[set][w].state == STATE_INVALID) free = w;
      if (directory[set][w].state == STATE_EVICTING) evicting = 1'b1;
    end

    // no write, no pseudo-LRU update
    if (op == OP_UNSUPPORTED_6 || op == OP_UNSUPPORTED_7) return response(RSP_UNSUPPORTED);

    if (op == OP_LOOKUP) begin
      if (hit < 0) return response(STATUS_MISS);
      touch(set, hit);
      return response(STATUS_HIT, directory[set][hit].state, directory[set][hit].sharers);
    end

    check(op == OP_READ_OWN, $sformatf("opcode %0d is not modelled", op));
    if (hit >= 0) begin
      old = directory[set][hit];
      if (old.state == STATE_EVICTING) return response(STATUS_RETRY);
      directory[set][hit] = '{tag: tag, state: STATE_MODIFIED, sharers: owner};
      touch(set, hit);
      return response(STATUS_HIT, old.state, old.sharers);
    end
    if (free >= 0) begin
      directory[set][free] = '{tag: tag, state: STATE_MODIFIED, sharers: owner};
      touch(set, free);
      return response(STATUS_ALLOCATED);
    end
    if (evicting) return response(STATUS_RETRY);
    way = victim(set);
    old = directory[set][way];
    directory[set][way].state = STATE_EVICTING;
    touch(set, way);
    return response(STATUS_DISPLACED, old.state, old.sharers, old.tag);
  endfunction

  // ---------------------------------------------------------------------------
  // Requests and responses
  // ---------------------------------------------------------------------------

  typedef struct {
    string       label;
    int          edge_s0;
    logic [59:0] expected;
  } slot_t;

  slot_t pending [$];
  bit    armed = 1'b0;

  function automatic logic [7:0] set_of(logic [31:0] address);
    return address[SET_LOW +: 8];
  endfunction

  function automatic logic [21:0] tag_of(logic [31:0] address);
    return 22'(address >> TAG_LOW);
  endfunction

  // The tag is cut to the port width on purpose. A tag port one bit short
  // then loses address bit 31, and the two lines meet in one entry.
  task automatic send(string label, logic [2:0] op, int core, logic [31:0] address);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_op    = op;
    req_core  = 5'(core);
    req_set   = set_of(address);
    req_tag   = TAG_W'(tag_of(address));
    pending.push_back('{label, edges + 1, predict(op, core, set_of(address), tag_of(address))});
  endtask

  task automatic drain();
    @(negedge clk_core);
    req_valid = 1'b0;
    while (pending.size() != 0) @(negedge clk_core);
  endtask

  always @(negedge clk_core) begin
    slot_t slot;
    if (armed && rsp_valid !== 1'b0) begin
      if (rsp_valid !== 1'b1 || pending.size() == 0) begin
        check(1'b0, $sformatf("rsp_valid is %b with no request outstanding", rsp_valid));
      end
      else begin
        slot = pending.pop_front();
        check(edges - slot.edge_s0 == LATENCY,
              $sformatf("%s: response %0d edges after S0, expected %0d", slot.label, edges - slot.edge_s0, LATENCY));
        check(rsp_data === slot.expected,
              $sformatf("%s: got %s, expected %s", slot.label, fields(rsp_data), fields(slot.expected)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status outputs from reset to the first request
  // ---------------------------------------------------------------------------

  // Nothing is judged before three edges of reset, by which every flop of the
  // bank has its reset value whatever state it started from.
  localparam int RESET_EDGES = 3;

  // The bank's reset flop releases at the first edge, the 128 rows enter the
  // write register at the next 128, and sts_ready follows two edges later.
  localparam int READY_EDGE  = 1 + 128 + 2;

  int reset_edges   = 0;
  int release_edges = 0;
  int idle_samples  = 0;
  bit requested     = 1'b0;
  bit idle_faulted  = 1'b0;
  bit ready_faulted = 1'b0;

  function automatic string busy_outputs();
    string names = "";
    if (rsp_valid             !== 1'b0) names = {names, " rsp_valid"};
    if (sts_log_count         !== '0)   names = {names, " sts_log_count"};
    if (sts_highwater         !== 1'b0) names = {names, " sts_highwater"};
    if (sts_replay_done       !== 1'b0) names = {names, " sts_replay_done"};
    if (sts_replay_failed     !== 1'b0) names = {names, " sts_replay_failed"};
    if (sts_ecc_corrected     !== 1'b0) names = {names, " sts_ecc_corrected"};
    if (sts_ecc_uncorrectable !== 1'b0) names = {names, " sts_ecc_uncorrectable"};
    if (sts_inject_done       !== 1'b0) names = {names, " sts_inject_done"};
    return names;
  endfunction

  // The sideband is tied off here, so the first request is the first command.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) reset_edges++;
    else release_edges++;
    if (req_valid === 1'b1) requested = 1'b1;
  end

  always @(negedge clk_core) begin
    string busy;
    bit    ready_expected;
    if (reset_edges >= RESET_EDGES) begin
      if (!requested) begin
        idle_samples++;
        busy = busy_outputs();
        if (busy != "" && !idle_faulted) begin
          check(1'b0, $sformatf("not idle before the first request, %0d edges after release:%s", release_edges, busy));
          idle_faulted = 1'b1;
        end
      end

      ready_expected = (release_edges >= READY_EDGE);
      if (!ready_faulted && sts_ready !== ready_expected) begin
        check(1'b0, $sformatf("sts_ready is %b %0d edges after release, expected %b (rise at edge %0d)",
                              sts_ready, release_edges, ready_expected, READY_EDGE));
        ready_faulted = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  logic [31:0] line_a;
  logic [31:0] line_b;
  logic [31:0] line_c;
  logic [31:0] line_d;
  logic [31:0] line_e;
  logic [31:0] line_u [6];
  string       test_name = "r6";

  // No entry is planted with an error here, so no request, a lookup or an
  // unsupported one, may raise an ECC status pulse.
  bit ecc_faulted = 1'b0;

  always @(negedge clk_core) begin
    if (armed && !ecc_faulted && (sts_ecc_corrected !== 1'b0 || sts_ecc_uncorrectable !== 1'b0)) begin
      check(1'b0, $sformatf("ECC status pulse (corrected %b, uncorrectable %b) with no error planted",
                            sts_ecc_corrected, sts_ecc_uncorrectable));
      ecc_faulted = 1'b1;
    end
  end

  function automatic logic [31:0] line_at(int set, int tag);
    return (32'(tag) << TAG_LOW) | (32'(set) << SET_LOW);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("NUM_BANKS %0d: set addr[%0d:%0d], tag addr[31:%0d] (%0d bits), TAG_W %0d",
             NUM_BANKS, SET_LOW + 7, SET_LOW, TAG_LOW, TAG_BITS, TAG_W);
    check(test_name == "r6", $sformatf("unknown test %s", test_name));

    // Reset and directory sweep
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    while (sts_ready !== 1'b1) @(negedge clk_core);
    armed = 1'b1;

    // Idle after the sweep
    repeat (8) @(negedge clk_core);

    // Lines 0x0000_0000 and 0x8000_0000, one request at a time
    line_a = 32'h0000_0000;
    line_b = 32'h8000_0000;
    check(set_of(line_a) == set_of(line_b) && (tag_of(line_a) ^ tag_of(line_b)) == 22'(1) << (TAG_BITS - 1),
          "lines A and B must share a set and differ in the top tag bit");
    send("read own A by core 1", OP_READ_OWN, 1, line_a);
    drain();
    send("read own B by core 2", OP_READ_OWN, 2, line_b);
    drain();
    send("lookup A", OP_LOOKUP, 0, line_a);
    drain();
    send("lookup B", OP_LOOKUP, 0, line_b);
    drain();

    // Same pattern in an upper-half set, back to back through forwarding
    line_a = 32'h3A5C_96D0;
    line_b = line_a | 32'h8000_0000;
    line_c = line_a ^ 32'h0040_0000;
    line_d = line_a ^ 32'h0000_0800;
    line_e = line_a ^ 32'h4000_0000;
    send("read own A2 by core 1", OP_READ_OWN, 1, line_a);
    send("read own B2 by core 2", OP_READ_OWN, 2, line_b);
    send("lookup A2", OP_LOOKUP, 0, line_a);
    send("lookup B2", OP_LOOKUP, 0, line_b);
    drain();

    // Fill the set and steer the victim to B2
    send("read own C2 by core 3", OP_READ_OWN, 3, line_c);
    drain();
    send("read own D2 by core 4", OP_READ_OWN, 4, line_d);
    drain();
    send("lookup A2 to steer", OP_LOOKUP, 0, line_a);
    drain();
    send("lookup C2 to steer", OP_LOOKUP, 0, line_c);
    drain();
    check(directory[set_of(line_a)][victim(set_of(line_a))].tag == tag_of(line_b),
          "the sequence must leave B2 as the pseudo-LRU victim");

    // Displacement of B2 carries every tag bit
    send("read own E2 by core 5, displaces B2", OP_READ_OWN, 5, line_e);
    drain();
    send("lookup B2 while evicting", OP_LOOKUP, 0, line_b);
    drain();
    send("lookup A2 after displacement", OP_LOOKUP, 0, line_a);
    drain();
    send("read own E2 again, set still full", OP_READ_OWN, 5, line_e);
    drain();

    // Release 1.2: opcodes 6 and 7 at hit and miss, one at a time and back to
    // back. The lines of a fresh set alternate in address bit 31.
    for (int w = 0; w < 6; w++) line_u[w] = line_at(8'h45, 16'h0100 + w) | (w % 2 ? 32'h8000_0000 : 32'h0);
    send("opcode 6 miss in an empty set", OP_UNSUPPORTED_6, 7, line_u[0]);
    drain();
    send("opcode 7 miss in an empty set", OP_UNSUPPORTED_7, 7, line_u[1]);
    drain();
    send("lookup U0 after the opcodes, still a miss", OP_LOOKUP, 0, line_u[0]);
    drain();
    for (int w = 0; w < 4; w++) send($sformatf("read own U%0d by core %0d", w, w + 1), OP_READ_OWN, w + 1, line_u[w]);
    drain();
    send("opcode 6 hit on U1", OP_UNSUPPORTED_6, 9, line_u[1]);
    drain();
    send("opcode 7 hit on U2", OP_UNSUPPORTED_7, 9, line_u[2]);
    drain();
    send("lookup U1 to steer", OP_LOOKUP, 0, line_u[1]);
    drain();
    send("lookup U3 to steer", OP_LOOKUP, 0, line_u[3]);
    drain();
    check(victim(set_of(line_u[0])) == 0, "the steering must leave way 0 (U0) as the pseudo-LRU victim");
    // as lookups, these two would turn the victim to way 2
    send("opcode 6 hit on the victim U0", OP_UNSUPPORTED_6, 9, line_u[0]);
    send("opcode 7 hit on the victim U0, back to back", OP_UNSUPPORTED_7, 9, line_u[0]);
    send("opcode 6 miss in the full set, back to back", OP_UNSUPPORTED_6, 9, line_u[4]);
    drain();
    check(directory[set_of(line_u[0])][victim(set_of(line_u[0]))].tag == tag_of(line_u[0]),
          "opcodes 6 and 7 must leave U0 as the pseudo-LRU victim");
    send("read own U4 displaces U0", OP_READ_OWN, 5, line_u[4]);
    drain();
    send("opcode 7 hit on the evicting U0", OP_UNSUPPORTED_7, 9, line_u[0]);
    drain();
    send("opcode 6 miss in the full set with U0 evicting", OP_UNSUPPORTED_6, 9, line_u[5]);
    drain();
    // back to back on one entry around a write
    send("opcode 6 hit on U1 before a write", OP_UNSUPPORTED_6, 9, line_u[1]);
    send("read own U1 by core 6, next cycle", OP_READ_OWN, 6, line_u[1]);
    send("opcode 7 hit on U1 after the write, next cycle", OP_UNSUPPORTED_7, 9, line_u[1]);
    send("lookup U1 after the write", OP_LOOKUP, 0, line_u[1]);
    send("lookup U0 still evicting", OP_LOOKUP, 0, line_u[0]);
    send("lookup U2 unchanged", OP_LOOKUP, 0, line_u[2]);
    drain();

    // No late or extra responses
    repeat (2 * LATENCY) @(negedge clk_core);
    check(pending.size() == 0, "responses are missing");
    check(requested && idle_samples > READY_EDGE, $sformatf("the idle watch covered only %0d edges", idle_samples));

    $display("%0d checks, %0d errors, %0d edges", checks, errors, edges);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
