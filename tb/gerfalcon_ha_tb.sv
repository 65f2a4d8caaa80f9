// ============================================================================
// gerfalcon_ha_tb.sv   self-checking top-level testbench of Gerfalcon-HA
// ============================================================================

// Checks count, and format their message only when they fail.
`define CHECK(condition, message) \
  do begin checks++; if (!(condition)) fail_msg(message); end while (0)

module gerfalcon_ha_tb;
  import gha_ref_pkg::*;
  import gha_bench_pkg::*;

  localparam int K       = 2 * NUM_BANKS + 4;
  localparam int CREDITS = 8;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real  period_ns     = 0.9;
  real  reg_period_ns = 10.0;
  logic clk_core      = 1'b0;
  logic clk_reg       = 1'b0;
  logic rst_core_n    = 1'b1;
  logic rst_reg_n     = 1'b1;

  logic        req_valid  [PORTS];
  logic [63:0] req_data   [PORTS];
  logic        req_credit [PORTS];
  logic        rsp_valid  [PORTS];
  logic [63:0] rsp_data   [PORTS];
  logic        mesh_link_up;

  logic        epoch_cmd_valid = 1'b0;
  logic [1:0]  epoch_cmd_op    = 2'd0;
  logic        epoch_cmd_ready;
  logic        epoch_evt_valid;
  logic [1:0]  epoch_evt_code;
  logic        epoch_evt_ready = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr  = 12'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic          scan_en = 1'b0;
  logic [K-1:0]  scan_in = '0;
  logic [K-1:0]  scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_data[p]  = 64'h0;
    end
  end

  gerfalcon_ha dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .mesh_req0_valid  (req_valid[0]),
    .mesh_req0_data   (req_data[0]),
    .mesh_req0_credit (req_credit[0]),
    .mesh_rsp0_valid  (rsp_valid[0]),
    .mesh_rsp0_data   (rsp_data[0]),
    .mesh_req1_valid  (req_valid[1]),
    .mesh_req1_data   (req_data[1]),
    .mesh_req1_credit (req_credit[1]),
    .mesh_rsp1_valid  (rsp_valid[1]),
    .mesh_rsp1_data   (rsp_data[1]),
    .mesh_req2_valid  (req_valid[2]),
    .mesh_req2_data   (req_data[2]),
    .mesh_req2_credit (req_credit[2]),
    .mesh_rsp2_valid  (rsp_valid[2]),
    .mesh_rsp2_data   (rsp_data[2]),
    .mesh_req3_valid  (req_valid[3]),
    .mesh_req3_data   (req_data[3]),
    .mesh_req3_credit (req_credit[3]),
    .mesh_rsp3_valid  (rsp_valid[3]),
    .mesh_rsp3_data   (rsp_data[3]),
    .mesh_link_up     (mesh_link_up),
    .epoch_cmd_valid  (epoch_cmd_valid),
    .epoch_cmd_op     (epoch_cmd_op),
    .epoch_cmd_ready  (epoch_cmd_ready),
    .epoch_evt_valid  (epoch_evt_valid),
    .epoch_evt_code   (epoch_evt_code),
    .epoch_evt_ready  (epoch_evt_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both resets fall just after time zero, before the first clock edge, so
  // that asynchronous clears see a real edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.103ns);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
  end

  initial begin
    #(period_ns * 0.5 * 1ns);
    forever #(period_ns * 0.5 * 1ns) clk_core = ~clk_core;
  end

  // clk_reg edges fall on whole 10 ps steps, clk_core's on 450 ps ones, and
  // asynchronous stimulus on odd picoseconds, so no two of them coincide.
  initial begin
    #(2.12ns);
    forever #(reg_period_ns * 0.5 * 1ns) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Checking and reporting
  // ==========================================================================

  string  test_name  = "workload";
  int     seed       = 1;
  longint checks     = 0;
  int     errors     = 0;
  longint cycle      = 0;
  longint reg_cycle  = 0;
  longint cycle_limit = 400000;
  bit     finished   = 0;

  gha_ref_model model = new();
  gha_book      book  = new();

  function automatic void fail_msg(string msg);
    errors++;
    if (errors <= 100)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, msg);
    else if (errors == 101)
      $display("ERROR further messages suppressed");
  endfunction

  bit abort_run = 0;

  // The core clock monitor ends the run.
  function automatic void fatal(string msg);
    fail_msg(msg);
    abort_run = 1;
  endfunction

  function automatic bit [63:0] rand64();
    return book.rand64();
  endfunction

  function automatic int unsigned rand_below(int unsigned n);
    return book.rand_below(n);
  endfunction

  // ==========================================================================
  // Transactions
  // ==========================================================================

  int     outstanding [PORTS][$];
  int     slots       [PORTS][$];
  int     credits      [PORTS];
  int     credits_back [PORTS];
  int     bypass       [PORTS];
  int     gen_mode     [PORTS];
  // Credit round trip of the mesh stop: a pulse seen in cycle c lets it send
  // again from cycle c + credit_delay.
  int     credit_delay = 1;
  longint credit_start = 0;
  bit     link_seen    = 0;
  longint link_cycle   = 0;
  longint reset_release_cycle = 0;
  longint responses    = 0;
  longint last_activity = 0;

  function automatic int issue(int port, bit [2:0] op, bit [4:0] core, bit [31:0] addr,
                               longint not_before = 0);
    return book.issue(port, op, core, addr, not_before);
  endfunction

  // ==========================================================================
  // Epoch sideband state
  // ==========================================================================

  bit       cmd_want       = 0;
  bit [1:0] cmd_want_op    = 0;
  longint   cmd_not_before = 0;
  bit       cmd_busy       = 0;
  bit [1:0] cmd_op         = 0;
  longint   cmd_a          = -10;
  bit       cmd_done_seen  = 0;
  bit [1:0] cmd_done_code  = 0;
  longint   cmd_done_cycle = 0;
  int       cmd_count      = 0;
  longint   stop_grant     = -10;
  bit       rollback_failed = 0;
  longint   fail_a         = 0;
  longint   win_a [$];
  longint   win_e [$];
  bit       commit_due     = 0;
  longint   commit_a       = 0;
  bit       rollback_due   = 0;
  longint   rollback_a     = 0;
  longint   rollback_e     = -1;
  bit [1:0] rollback_code  = 0;
  bit       evt_prev_valid = 0;
  bit       evt_prev_ready = 0;
  bit [1:0] evt_prev_code  = 0;
  int       evt_ready_mode = 1;
  int       hw_events_seen = 0;
  bit [1:0] evt_log [$];

  function automatic bit nack_for(longint g);
    if (rollback_failed && g > fail_a) return 1;
    foreach (win_a[i])
      if (g > win_a[i] && (win_e[i] < 0 || g < win_e[i])) return 1;
    return 0;
  endfunction

  function automatic bit nack_active_now();
    return nack_for(cycle);
  endfunction

  // ==========================================================================
  // Register windows
  // ==========================================================================

  bit          reg_read_open = 0;
  bit [11:0]   reg_read_addr = 0;
  bit [31:0]   reg_allowed [$];
  bit          reset_since_ack = 0;
  bit          reg_ack_prev = 0;
  bit [31:0]   reg_rdata_prev = 0;
  int          ack_wait = 0;
  int          ack_low_wait = 0;

  function automatic bit [31:0] reg_expected(bit [11:0] addr);
    return model.reg_read(addr, link_seen, nack_active_now(), cmd_busy, rollback_failed);
  endfunction

  function automatic void reg_allow(bit [31:0] value);
    foreach (reg_allowed[i])
      if (reg_allowed[i] == value) return;
    reg_allowed.push_back(value);
  endfunction

  // The epoch number may step at the commit marker or at the done event,
  // so both are taken while a commit is in progress.
  function automatic void reg_allow_now();
    bit [31:0] value;
    if (!reg_read_open) return;
    value = reg_expected(reg_read_addr);
    reg_allow(value);
    if (cmd_busy && cmd_op == CMD_COMMIT && {reg_read_addr[11:2], 2'b00} == A_STATUS) begin
      value[31:16] = commit_due ? value[31:16] + 16'd1 : value[31:16] - 16'd1;
      reg_allow(value);
    end
  endfunction

  // ==========================================================================
  // Core reset: everything in flight is lost
  // ==========================================================================

  bit core_reset_edge = 0;

  function automatic void flush_core();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < outstanding[p].size(); i++) book.txns[outstanding[p][i]].lost = 1;
      for (int i = 0; i < slots[p].size(); i++)       book.txns[slots[p][i]].lost = 1;
      outstanding[p].delete();
      slots[p].delete();
      credits[p]      = 0;
      credits_back[p] = 0;
      bypass[p]       = 0;
    end
    link_seen       = 0;
    cmd_want        = 0;
    cmd_busy        = 0;
    cmd_done_seen   = 0;
    stop_grant      = -10;
    rollback_failed = 0;
    win_a.delete();
    win_e.delete();
    commit_due      = 0;
    rollback_due    = 0;
    rollback_e      = -1;
    evt_prev_valid  = 0;
    evt_prev_ready  = 0;
    hw_events_seen  = 0;
    model.core_reset();
    reg_allowed.delete();
  endfunction

  always @(negedge rst_core_n) begin
    if ($realtime > 0.2ns) begin
      #(1ps);
      `CHECK(mesh_link_up === 1'b0 && epoch_cmd_ready === 1'b0 && epoch_evt_valid === 1'b0 &&
            reg_ack === 1'b0, "control outputs not low at once after rst_core_n fell");
      for (int p = 0; p < PORTS; p++)
        `CHECK(req_credit[p] === 1'b0 && rsp_valid[p] === 1'b0,
              $sformatf("port %0d credit or response not low at once after rst_core_n fell", p));
      core_reset_edge = 1;
      reset_since_ack = 1;
    end
  end

  always @(negedge rst_reg_n) begin
    if ($realtime > 0.2ns) begin
      #(1ps);
      `CHECK(reg_ack === 1'b0, "reg_ack not low at once after rst_reg_n fell");
      reset_since_ack = 1;
    end
  end

  always @(posedge rst_core_n) reset_release_cycle = cycle;

  // ==========================================================================
  // Core clock monitor and driver
  // ==========================================================================

  task automatic finish_run();
    int tally [8];
    if (finished) return;
    finished = 1;
    foreach (tally[i]) tally[i] = 0;
    foreach (book.txns[i])
      if (book.txns[i].done) tally[book.txns[i].actual[2:0]]++;
    $display("%s: responses hit %0d, allocated %0d, displaced %0d, nack %0d, retry %0d, uncorrectable %0d, miss %0d",
             test_name, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6]);
    $display("%s: %0d cycles, %0d commands, %0d high-water events", test_name, cycle, cmd_count, hw_events_seen);
    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask


  event sampled;
  int   command_wait = 0;

  function automatic void apply_commit();
    model.commit();
    commit_due = 0;
  endfunction

  function automatic void apply_rollback();
    bit failed;
    model.rollback();
    failed = model.unreadable_records != 0 || model.stale_records != 0;
    `CHECK(failed == (rollback_code == EV_ROLLBACK_FAILED),
          $sformatf("rollback accepted at %0d ended with event %0d, model expects event %0d", rollback_a,
                    rollback_code, failed ? EV_ROLLBACK_FAILED : EV_DONE));
    rollback_due = 0;
  endfunction

  function automatic void new_event(bit [1:0] code);
    evt_log.push_back(code);
    case (code)
      EV_HIGH_WATER: hw_events_seen++;
      EV_DONE, EV_ROLLBACK_FAILED: begin
        `CHECK(cmd_busy && !cmd_done_seen, $sformatf("event %0d with no command in progress", code));
        `CHECK(code == EV_DONE || cmd_op == CMD_ROLLBACK, "rollback failed event for another command");
        if (cmd_busy && !cmd_done_seen) begin
          cmd_done_seen  = 1;
          cmd_done_code  = code;
          cmd_done_cycle = cycle;
          if (cmd_op == CMD_ROLLBACK) begin
            rollback_e    = cycle;
            rollback_code = code;
            win_e[win_e.size() - 1] = cycle;
            if (code == EV_ROLLBACK_FAILED) begin
              rollback_failed = 1;
              fail_a          = cmd_a;
            end
          end
        end
      end
      default: `CHECK(0, "event code 3 is not used");
    endcase
  endfunction

  function automatic void monitor_mesh();
    longint g = cycle - 1;
    int     grants [NUM_BANKS];
    bit     wanted [NUM_BANKS];
    bit     eligible [PORTS];
    int     head_bank [PORTS];

    // grants at the end of the previous cycle
    foreach (grants[b]) begin
      grants[b] = 0;
      wanted[b] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      credits[p]     += credits_back[p];
      credits_back[p] = 0;
      eligible[p]     = outstanding[p].size() > 0 && book.txns[outstanding[p][0]].presented <= g - 1;
      head_bank[p]    = eligible[p] ? int'(book.txns[outstanding[p][0]].word[8 +: BANK_BITS]) : 0;
      if (eligible[p]) wanted[head_bank[p]] = 1;
      if (req_credit[p]) begin
        `CHECK(eligible[p], $sformatf("port %0d credit pulse with no request waiting", p));
        if (eligible[p]) grants[head_bank[p]]++;
      end
    end
    foreach (grants[b]) begin
      if (g == stop_grant) begin
        `CHECK(grants[b] == 0, $sformatf("bank %0d granted in the commit marker cycle %0d", b, g));
      end else begin
        `CHECK(grants[b] <= 1, $sformatf("bank %0d granted %0d requests in one cycle", b, grants[b]));
        if (wanted[b]) `CHECK(grants[b] >= 1, $sformatf("bank %0d granted nothing with a request waiting", b));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (eligible[p] && !req_credit[p] && grants[head_bank[p]] > 0) begin
        bypass[p]++;
        `CHECK(bypass[p] <= 3, $sformatf("port %0d passed over %0d times by bank %0d", p, bypass[p],
                                        head_bank[p]));
      end
      if (req_credit[p]) begin
        bypass[p] = 0;
        if (outstanding[p].size() > 0) begin
          int id = outstanding[p].pop_front();
          book.txns[id].granted = g;
          slots[p].push_back(id);
          last_activity = cycle;
        end
        if (credit_delay == 0) credits[p]++;
        else                   credits_back[p]++;
      end
    end

    // responses in their reserved slots
    g = cycle - 11;
    if (commit_due && g > commit_a) apply_commit();
    if (rollback_due && rollback_e >= 0 && g >= rollback_e) apply_rollback();
    for (int p = 0; p < PORTS; p++) begin
      if (slots[p].size() > 0 && book.txns[slots[p][0]].granted + 11 == cycle) begin
        int        id  = slots[p].pop_front();
        bit [63:0] exp = model.request(book.txns[id].word, book.txns[id].granted, nack_for(book.txns[id].granted));
        book.txns[id].expected = exp;
        book.txns[id].actual   = rsp_data[p];
        book.txns[id].answered = cycle;
        book.txns[id].done     = 1;
        responses++;
        last_activity = cycle;
        `CHECK(rsp_valid[p] === 1'b1, $sformatf("port %0d no response in the slot of request %0d (%h)",
                                               p, id, book.txns[id].word));
        if (rsp_valid[p] === 1'b1)
          `CHECK(rsp_data[p] === exp, $sformatf("port %0d request %0d (%h granted %0d): got %s, expected %s",
                                               p, id, book.txns[id].word, book.txns[id].granted,
                                               response_text(rsp_data[p]), response_text(exp)));
      end else begin
        `CHECK(rsp_valid[p] === 1'b0, $sformatf("port %0d response in an unreserved slot", p));
      end
    end
    if (commit_due && cycle >= commit_a + 11) apply_commit();
    if (rollback_due && rollback_e >= 0 && cycle >= rollback_a + 11) apply_rollback();
  endfunction

  function automatic void monitor_core();
    bit expect_ready;

    if (!rst_core_n || core_reset_edge) begin
      flush_core();
      core_reset_edge = 0;
    end
    if (!rst_core_n) begin
      `CHECK(mesh_link_up === 1'b0 && epoch_cmd_ready === 1'b0 && epoch_evt_valid === 1'b0 &&
            reg_ack === 1'b0, "control output high during core reset");
      for (int p = 0; p < PORTS; p++)
        `CHECK(req_credit[p] === 1'b0 && rsp_valid[p] === 1'b0, "credit or response during core reset");
      reg_allow_now();
      return;
    end

    // link
    if (!link_seen) begin
      for (int p = 0; p < PORTS; p++)
        `CHECK(req_credit[p] === 1'b0 && rsp_valid[p] === 1'b0, "credit or response before link-up");
      `CHECK(epoch_evt_valid === 1'b0, "event before link-up");
      if (mesh_link_up === 1'b1) begin
        link_seen    = 1;
        link_cycle   = cycle;
        credit_start = cycle + 1;
        for (int p = 0; p < PORTS; p++) credits[p] = CREDITS;
        `CHECK(cycle - reset_release_cycle >= 128 && cycle - reset_release_cycle <= 256,
              $sformatf("link-up %0d cycles after the core reset", cycle - reset_release_cycle));
      end
    end else begin
      `CHECK(mesh_link_up === 1'b1, "mesh_link_up fell without a core reset");
    end

    // command channel
    expect_ready = link_seen && !cmd_busy && !rollback_failed;
    `CHECK(epoch_cmd_ready === expect_ready,
          $sformatf("epoch_cmd_ready is %b, expected %b", epoch_cmd_ready, expect_ready));

    // events
    if (evt_prev_valid && !evt_prev_ready) begin
      `CHECK(epoch_evt_valid === 1'b1 && epoch_evt_code === evt_prev_code, "event not held until taken");
    end else if (epoch_evt_valid === 1'b1) begin
      new_event(epoch_evt_code);
    end
    evt_prev_valid = (epoch_evt_valid === 1'b1);
    evt_prev_code  = epoch_evt_code;

    if (link_seen) monitor_mesh();
    reg_allow_now();
  endfunction

  function automatic void drive_core();
    // mesh stops
    for (int p = 0; p < PORTS; p++) begin
      bit send = 0;
      if (book.pending[p].size() == 0 && gen_mode[p] != 0) void'(generate_request(p));
      if (rst_core_n && link_seen && cycle >= credit_start && credits[p] > 0 && book.pending[p].size() > 0)
        send = book.pending[p][0].not_before <= cycle;
      if (send) begin
        pend_t item = book.pending[p].pop_front();
        credits[p]--;
        book.txns[item.id].presented = cycle;
        outstanding[p].push_back(item.id);
        req_valid[p] = 1'b1;
        req_data[p]  = book.txns[item.id].word;
      end else begin
        req_valid[p] = 1'b0;
        req_data[p]  = rand64();
      end
    end

    // commands
    epoch_cmd_valid = 1'b0;
    epoch_cmd_op    = 2'(rand64());
    if (cmd_want && rst_core_n && cycle >= cmd_not_before) begin
      epoch_cmd_valid = 1'b1;
      epoch_cmd_op    = cmd_want_op;
      if (epoch_cmd_ready === 1'b1) begin
        cmd_want      = 0;
        cmd_busy      = 1;
        cmd_op        = cmd_want_op;
        cmd_a         = cycle;
        cmd_done_seen = 0;
        cmd_count++;
        if (cmd_op == CMD_COMMIT) begin
          stop_grant = cycle + 1;
          commit_due = 1;
          commit_a   = cycle;
        end
        if (cmd_op == CMD_ROLLBACK) begin
          win_a.push_back(cycle);
          win_e.push_back(-1);
          rollback_due = 1;
          rollback_a   = cycle;
          rollback_e   = -1;
        end
      end
    end

    // events
    case (evt_ready_mode)
      0:       epoch_evt_ready = 1'b0;
      1:       epoch_evt_ready = 1'b1;
      default: epoch_evt_ready = (cmd_busy && cmd_op == CMD_ROLLBACK) ? 1'b1 : (rand_below(4) != 0);
    endcase
    evt_prev_ready = epoch_evt_ready;
    if (evt_prev_valid && epoch_evt_ready && cmd_busy && cmd_done_seen &&
        evt_prev_code == cmd_done_code && cycle >= cmd_done_cycle) begin
      // the completion event is taken at the end of this cycle
      if (evt_prev_code != EV_HIGH_WATER) cmd_busy = 0;
    end
  endfunction

  always begin
    @(negedge clk_core);
    cycle++;
    monitor_core();
    if (cycle > cycle_limit) fatal($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (cmd_busy || cmd_want) command_wait++;
    else                      command_wait = 0;
    if (command_wait > 5000) fatal("watchdog: command not accepted or completed within 5000 cycles");
    if (abort_run) finish_run();
    if (!busy_mesh()) last_activity = cycle;
    if (link_seen && cycle - last_activity > 3000)
      fatal("watchdog: requests waiting with no credit or response for 3000 cycles");
    -> sampled;
    #(1ps);
    drive_core();
  end

  function automatic bit busy_mesh();
    for (int p = 0; p < PORTS; p++)
      if (outstanding[p].size() > 0 || slots[p].size() > 0) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Register clock monitor
  // ==========================================================================

  event reg_sampled;

  always begin
    @(negedge clk_reg);
    reg_cycle++;
    if (!rst_reg_n || !rst_core_n)
      `CHECK(reg_ack === 1'b0, "reg_ack high during a reset");
    if (reg_ack === 1'b1 && !reg_ack_prev)
      `CHECK(reg_req === 1'b1, "reg_ack rose with no request");
    if (reg_ack === 1'b0 && reg_ack_prev && reg_req === 1'b1)
      `CHECK(reset_since_ack, "reg_ack fell before reg_req");
    if (reg_ack === 1'b1 && reg_ack_prev)
      `CHECK(reg_rdata === reg_rdata_prev, "reg_rdata changed while reg_ack was high");
    if (reg_ack === 1'b1) begin
      if (!reg_ack_prev) reset_since_ack = 0;
      ack_wait = 0;
    end else if (reg_req === 1'b1 && rst_reg_n && rst_core_n) begin
      ack_wait++;
      if (ack_wait == 12) `CHECK(0, "reg_ack did not rise within 12 clk_reg cycles");
    end
    if (reg_req === 1'b0) ack_wait = 0;
    if (reg_req === 1'b0 && reg_ack === 1'b1) begin
      ack_low_wait++;
      if (ack_low_wait == 12) `CHECK(0, "reg_ack did not fall within 12 clk_reg cycles of reg_req");
    end else begin
      ack_low_wait = 0;
    end
    reg_ack_prev   = (reg_ack === 1'b1);
    reg_rdata_prev = reg_rdata;
    -> reg_sampled;
  end

  // ==========================================================================
  // Register master, four-phase
  // ==========================================================================

  // Transfers are queued to one master process, which keeps the inlined
  // code of the many callers small.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit        compare;
    bit        abandon;
    bit [31:0] rdata;
    bit        completed;
  } reg_op_t;

  reg_op_t reg_ops [$];
  int      reg_ops_issued   = 0;
  int      reg_ops_finished = 0;
  event    reg_kick;

  // abandon: the master drops its request when rst_reg_n asserts, as a
  // master in the register reset domain would.
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed,
                            input bit compare = 1, input bit abandon = 0);
    reg_op_t op;
    int      ticket = reg_ops_issued++;
    op.write     = write;
    op.addr      = addr;
    op.wdata     = wdata;
    op.compare   = compare;
    op.abandon   = abandon;
    op.rdata     = 0;
    op.completed = 0;
    reg_ops.push_back(op);
    -> reg_kick;
    while (reg_ops_finished <= ticket) @(reg_sampled);
    rdata     = reg_ops[ticket].rdata;
    completed = reg_ops[ticket].completed;
  endtask

  task automatic reg_serve(int ticket);
    int waited = 0;
    bit write = reg_ops[ticket].write;
    bit [11:0] addr = reg_ops[ticket].addr;
    @(reg_sampled);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = reg_ops[ticket].wdata;
    if (!write) begin
      reg_allowed.delete();
      reg_read_addr = addr;
      reg_read_open = 1;
      reg_allow_now();
    end
    forever begin
      @(reg_sampled);
      if (reg_ops[ticket].abandon && !rst_reg_n) begin
        reg_req       = 1'b0;
        reg_read_open = 0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 400) begin
        fatal($sformatf("register access to %03h never acknowledged", addr));
        return;
      end
    end
    reg_ops[ticket].rdata     = reg_rdata;
    reg_ops[ticket].completed = 1;
    if (!write) begin
      bit found = 0;
      reg_read_open = 0;
      foreach (reg_allowed[i])
        if (reg_allowed[i] == reg_rdata) found = 1;
      if (reg_ops[ticket].compare)
        `CHECK(found, $sformatf("register %03h read %08h, expected %08h", addr, reg_rdata,
                               reg_allowed.size() > 0 ? reg_allowed[reg_allowed.size() - 1] : 32'h0));
    end else begin
      model.reg_write(addr, reg_ops[ticket].wdata);
    end
    reg_req   = 1'b0;
    reg_addr  = 12'(rand64());
    reg_wdata = 32'(rand64());
    waited    = 0;
    while (reg_ack === 1'b1) begin
      @(reg_sampled);
      waited++;
      if (waited > 400) begin
        fatal("reg_ack never fell");
        return;
      end
    end
  endtask

  always begin
    while (reg_ops_finished >= reg_ops.size()) @(reg_kick);
    reg_serve(reg_ops_finished);
    reg_ops_finished++;
  end

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
  endtask

  task automatic reg_check(input bit [11:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic reg_write_task(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    reg_access(1, addr, data, unused, done);
  endtask

  task automatic check_registers();
    reg_check(A_ID);
    reg_check(A_STATUS);
    reg_check(A_HW_THRESHOLD);
    reg_check(A_HW_STATUS);
    reg_check(A_ERR_INJECT);
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_check(A_LOG_COUNT  + 12'(4 * b));
      reg_check(A_ECC_CORR   + 12'(4 * b));
      reg_check(A_ECC_UNCORR + 12'(4 * b));
    end
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(sampled);
  endtask

  task automatic wait_link();
    while (!link_seen) @(sampled);
  endtask

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++)
      if (book.pending[p].size() > 0 || outstanding[p].size() > 0 || slots[p].size() > 0 || gen_mode[p] != 0)
        return 0;
    return !cmd_want && !cmd_busy && !commit_due && !rollback_due;
  endfunction

  // Waits for every request and command to finish, and then a little more,
  // because a high-water event may trail the last response.
  task automatic wait_idle();
    while (!quiet()) @(sampled);
    repeat (24) @(sampled);
  endtask

  task automatic wait_txn(int id);
    while (!book.txns[id].done && !book.txns[id].lost) @(sampled);
  endtask

  task automatic expect_word(int id, bit [63:0] word, string what);
    wait_txn(id);
    `CHECK(book.txns[id].done && book.txns[id].actual == word,
          $sformatf("%s: got %s, the specification gives %s", what, response_text(book.txns[id].actual),
                    response_text(word)));
  endtask

  task automatic expect_status(int id, bit [2:0] status, string what);
    wait_txn(id);
    `CHECK(book.txns[id].done && book.txns[id].actual[2:0] == status,
          $sformatf("%s: got %s, the specification gives %s", what, response_text(book.txns[id].actual),
                    status_name(status)));
  endtask

  // Presents a command from cycle at on, and waits for its acceptance.
  task automatic command(bit [1:0] op, output longint accepted, input longint at = 0);
    cmd_want       = 1;
    cmd_want_op    = op;
    cmd_not_before = at;
    while (cmd_want) @(sampled);
    accepted = cmd_a;
  endtask

  task automatic wait_command();
    while (cmd_busy) @(sampled);
  endtask

  task automatic run_command(bit [1:0] op, output bit [1:0] code);
    longint a;
    command(op, a);
    wait_command();
    code = cmd_done_code;
  endtask

  task automatic commit();
    bit [1:0] code;
    run_command(CMD_COMMIT, code);
    `CHECK(code == EV_DONE, "commit not completed with done");
  endtask

  task automatic rollback();
    bit [1:0] code;
    run_command(CMD_ROLLBACK, code);
  endtask

  task automatic check_hw_events();
    `CHECK(hw_events_seen == model.hw_reports,
          $sformatf("%0d high-water events seen, model made %0d reports", hw_events_seen, model.hw_reports));
  endtask

  function automatic bit [31:0] addr_of(int bank, int set, bit [20:0] tag);
    return line_address(bank, set, tag);
  endfunction

  function automatic bit [31:0] one(int core);
    return 32'h1 << core;
  endfunction

  // Release both resets at the given phases and wait for link-up.
  task automatic release_resets(bit reg_first = 1);
    #(40.003ns);
    if (reg_first) begin
      rst_reg_n = 1'b1;
      #(3.331ns);
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #(3.331ns);
      rst_reg_n = 1'b1;
    end
    wait_link();
  endtask

  // Asserts the resets for at least the given time, which the caller makes
  // at least three clk_reg cycles.
  task automatic pulse_reset(bit core, bit regs, real low_ns);
    if (core) rst_core_n = 1'b0;
    if (regs) rst_reg_n  = 1'b0;
    #(low_ns * 1ns);
    if (core) rst_core_n = 1'b1;
    if (regs) rst_reg_n  = 1'b1;
  endtask

  // Fills one bank's log with first updates, allocating ways of sets from
  // first_set upwards, spread over the four ports.
  task automatic fill_log(int bank, int first_set, int count, bit [20:0] tag_base);
    for (int i = 0; i < count; i++) begin
      int set = first_set + i / 4;
      void'(issue(i % PORTS, OP_READ_SHARED, 5'(i % 32), addr_of(bank, set, tag_base + 21'(i % 4))));
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  int        pool_sets [NUM_BANKS][4];
  bit [20:0] pool_tags [8];
  int        pool_cores = 8;

  function automatic bit [2:0] mixed_op();
    int r = rand_below(100);
    if (r < 30) return OP_LOOKUP;
    if (r < 55) return OP_READ_SHARED;
    if (r < 70) return OP_READ_OWN;
    if (r < 80) return OP_CLEAN_EVICT;
    if (r < 88) return OP_WRITEBACK;
    if (r < 96) return OP_INVALIDATE;
    return 3'(6 + rand_below(2));
  endfunction

  function automatic int generate_request(int p);
    bit [31:0] addr = 32'(rand64());
    bit [4:0]  core = 5'(rand64());
    case (gen_mode[p])
      1: return issue(p, OP_LOOKUP, core, addr);
      2: return issue(p, mixed_op(), core, addr);
      default: begin
        int b = rand_below(NUM_BANKS);
        if (rand_below(10) != 0)
          addr = addr_of(b, pool_sets[b][rand_below(4)], pool_tags[rand_below(8)]);
        return issue(p, mixed_op(), 5'(rand_below(pool_cores)), addr);
      end
    endcase
  endfunction

  task automatic traffic(int mode);
    for (int p = 0; p < PORTS; p++) gen_mode[p] = mode;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint start;
    longint count;
    real    rate;
    release_resets();
    traffic(1);
    cycles(400);
    start = cycle;
    count = responses;
    cycles(4000);
    rate = real'(responses - count) / real'(cycle - start);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    traffic(2);
    cycles(300);
    start = cycle;
    count = responses;
    cycles(3000);
    $display("workload: mixed requests sustain %0.3f responses a cycle",
             real'(responses - count) / real'(cycle - start));
    traffic(0);
    wait_idle();
    check_hw_events();
    check_registers();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic test_latency();
    longint worst = 0;
    longint best  = 1000;
    release_resets();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 2; k++) begin
          bit [31:0] addr = addr_of(b, 16 * p + 1, 21'h1F_0000 + 21'(b));
          int        id   = issue(p, k ? OP_LOOKUP : OP_READ_OWN, 5'(p + 8 * k), addr, cycle + 3);
          longint    latency;
          wait_txn(id);
          latency = book.txns[id].answered - book.txns[id].presented - 1;
          `CHECK(book.txns[id].granted == book.txns[id].presented + 1,
                $sformatf("bank %0d port %0d uncontended grant %0d cycles after presentation", b, p,
                          book.txns[id].granted - book.txns[id].presented));
          `CHECK(latency == 11, $sformatf("bank %0d port %0d latency %0d edges", b, p, latency));
          if (latency > worst) worst = latency;
          if (latency < best)  best  = latency;
        end
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);

    // one bank, four ports presenting every cycle: one grant a cycle
    for (int i = 0; i < 64; i++)
      void'(issue(i % PORTS, OP_LOOKUP, 5'(i), addr_of(6, i, 21'(i)), cycle + 4));
    wait_idle();

    // one port, one bank, back to back with no stall
    begin
      int     first = -1;
      int     id;
      for (int i = 0; i < 8; i++) begin
        id = issue(2, OP_READ_SHARED, 5'(i), addr_of(1, 7, 21'h33), cycle + 4);
        if (i == 0) first = id;
      end
      wait_idle();
      for (int i = 0; i < 8; i++)
        `CHECK(book.txns[first + i].granted == book.txns[first].granted + i, "back-to-back requests stalled");
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: directory
  // ==========================================================================

  task automatic test_directory();
    bit [31:0] t0, t1, t2, t3, t4, t5, t6;
    int        id;
    int        b = 3;
    int        s = 17;
    release_resets();

    // outcome table, one request at a time
    t0 = addr_of(b, s, 21'h0_0100);
    t1 = addr_of(b, s, 21'h1_0101);
    t2 = addr_of(b, s, 21'h0_0102);
    t3 = addr_of(b, s, 21'h1F_FFFF);
    t4 = addr_of(b, s, 21'h0_0104);
    t5 = addr_of(b, s, 21'h1A_5A5A);
    t6 = addr_of(b, s, 21'h0_0106);
    id = issue(0, OP_LOOKUP, 1, t0);       expect_word(id, response_word(ST_MISS), "lookup miss");
    id = issue(1, OP_CLEAN_EVICT, 1, t0);  expect_word(id, response_word(ST_MISS), "clean evict miss");
    id = issue(2, OP_WRITEBACK, 1, t0);    expect_word(id, response_word(ST_MISS), "writeback miss");
    id = issue(3, OP_INVALIDATE, 1, t0);   expect_word(id, response_word(ST_MISS), "invalidate miss");
    id = issue(0, OP_READ_SHARED, 1, t0);  expect_word(id, response_word(ST_ALLOCATED), "read shared allocates");
    id = issue(1, OP_LOOKUP, 9, t0);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "allocated exclusive to the reader");
    id = issue(2, OP_READ_SHARED, 1, t0);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "read shared by the only sharer");
    id = issue(3, OP_READ_SHARED, 2, t0);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "read shared by a second core");
    id = issue(0, OP_READ_SHARED, 2, t0);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "shared after a second reader");
    id = issue(1, OP_READ_OWN, 3, t0);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "read own on a shared line");
    id = issue(2, OP_READ_SHARED, 3, t0);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "read shared by the owner");
    id = issue(3, OP_LOOKUP, 0, t0);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "owner keeps modified");
    id = issue(0, OP_CLEAN_EVICT, 4, t0);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "clean evict by a non-sharer");
    id = issue(1, OP_WRITEBACK, 3, t0);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "writeback by the owner");
    id = issue(2, OP_LOOKUP, 3, t0);       expect_word(id, response_word(ST_MISS), "line invalid after writeback");
    id = issue(3, 3'd6, 3, t0);            expect_word(id, response_word(ST_MISS), "reserved opcode 6 misses");

    // fill the set, then displace (the victim is way 0 after ways 0 to 3
    // were allocated in order)
    id = issue(0, OP_READ_OWN, 5, t1);     expect_word(id, response_word(ST_ALLOCATED), "allocate way 0");
    id = issue(1, OP_READ_SHARED, 6, t2);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 1");
    id = issue(2, OP_READ_SHARED, 7, t3);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 2");
    id = issue(3, OP_READ_SHARED, 8, t4);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 3");
    id = issue(0, 3'd7, 8, t3);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(7)), "reserved opcode 7 acts as lookup");
    // the lookup of way 2 above moved the victim to way 0 still
    id = issue(1, OP_READ_SHARED, 9, t5);
    expect_word(id, response_word(ST_DISPLACED, S_MODIFIED, one(5), {1'b0, t1[31:11]}),
                "displacing read shared returns the victim");
    id = issue(2, OP_READ_SHARED, 9, t6);  expect_word(id, response_word(ST_RETRY), "miss in a set with an evicting way");
    id = issue(3, OP_LOOKUP, 9, t1);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(5)), "lookup of the evicting line");
    id = issue(0, OP_READ_SHARED, 9, t1);  expect_word(id, response_word(ST_RETRY), "read shared on evicting");
    id = issue(1, OP_READ_OWN, 9, t1);     expect_word(id, response_word(ST_RETRY), "read own on evicting");
    id = issue(2, OP_READ_SHARED, 10, t2);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(6)), "read shared of another line in the set");
    id = issue(3, OP_CLEAN_EVICT, 5, t1);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(5)), "clean evict removes the last sharer");
    id = issue(0, OP_LOOKUP, 5, t1);       expect_word(id, response_word(ST_MISS), "evicting line gone");
    id = issue(1, OP_READ_SHARED, 9, t5);  expect_word(id, response_word(ST_ALLOCATED), "displacing request sent again");
    id = issue(2, OP_INVALIDATE, 9, t5);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(9)), "invalidate hit");
    id = issue(3, OP_LOOKUP, 9, t5);       expect_word(id, response_word(ST_MISS), "invalidated line");

    // displacement of a shared line with a wide tag and many sharers
    begin
      int        s2 = 200;
      bit [31:0] x  = addr_of(b, s2, 21'h1F_FFFE);
      for (int c = 0; c < 32; c += 3) void'(issue(c % PORTS, OP_READ_SHARED, 5'(c), x));
      wait_idle();
      for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_OWN, 5'(20 + w), addr_of(b, s2, 21'(w))));
      wait_idle();
      // way 0 holds x, ways 1 to 3 were allocated after it
      id = issue(0, OP_READ_OWN, 31, addr_of(b, s2, 21'h0_7777));
      expect_word(id, response_word(ST_DISPLACED, S_SHARED, 32'h4924_9249, 22'h1F_FFFE),
                  "displacing read own returns a shared victim");
    end

    test_second_review_a();
    test_back_to_back_misses();
    test_forwarding();
    test_contention();
    wait_idle();
    check_hw_events();
    check_registers();
  endtask

  // Line X is modified by core 5 in a full set and is the victim. Port 0
  // sends read own for Y, port 1 read own for X by core 7 one cycle later.
  task automatic test_second_review_a();
    int        b = 2;
    int        s = 90;
    bit [31:0] x = addr_of(b, s, 21'h0_0AAA);
    bit [31:0] y = addr_of(b, s, 21'h0_0BBB);
    int        first;
    int        second;
    longint    at;
    void'(issue(0, OP_READ_OWN, 5, x));
    wait_idle();
    for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_SHARED, 5'(w), addr_of(b, s, 21'(16 + w))));
    wait_idle();
    at     = cycle + 4;
    first  = issue(0, OP_READ_OWN, 3, y, at);
    second = issue(1, OP_READ_OWN, 7, x, at + 1);
    expect_word(first, response_word(ST_DISPLACED, S_MODIFIED, one(5), {1'b0, x[31:11]}),
                "read own for Y displaces X");
    expect_word(second, response_word(ST_RETRY), "read own for X while core 5 holds it");
    `CHECK(book.txns[second].granted == book.txns[first].granted + 1, "second-review case not back to back");
    first = issue(2, OP_WRITEBACK, 5, x);
    expect_word(first, response_word(ST_HIT, S_EVICTING, one(5)), "writeback of X on behalf of core 5");
    first = issue(0, OP_READ_OWN, 3, y);
    expect_word(first, response_word(ST_ALLOCATED), "Y sent again after X was removed");

    // the same two requests presented in one cycle
    s  = 91;
    x  = addr_of(b, s, 21'h0_0CCC);
    y  = addr_of(b, s, 21'h0_0DDD);
    void'(issue(0, OP_READ_OWN, 5, x));
    wait_idle();
    for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_SHARED, 5'(w), addr_of(b, s, 21'(32 + w))));
    wait_idle();
    at     = cycle + 4;
    first  = issue(0, OP_READ_OWN, 3, y, at);
    second = issue(1, OP_READ_OWN, 7, x, at);
    wait_txn(first);
    wait_txn(second);
    if (book.txns[first].granted < book.txns[second].granted) begin
      `CHECK(book.txns[first].actual[2:0] == ST_DISPLACED && book.txns[second].actual[2:0] == ST_RETRY,
            "same-cycle case, Y first: X must get retry");
    end else begin
      `CHECK(book.txns[second].actual == response_word(ST_HIT, S_MODIFIED, one(5)) &&
            book.txns[first].actual[2:0] == ST_DISPLACED, "same-cycle case, X first");
    end
    wait_idle();
  endtask

  task automatic test_back_to_back_misses();
    int     b = 4;
    int     s = 12;
    int     first;
    int     second;
    longint at;
    for (int w = 0; w < 4; w++) void'(issue(0, OP_READ_SHARED, 5'(w), addr_of(b, s, 21'(w + 1))));
    wait_idle();
    at     = cycle + 4;
    first  = issue(2, OP_READ_SHARED, 9, addr_of(b, s, 21'h100), at);
    second = issue(3, OP_READ_OWN, 10, addr_of(b, s, 21'h101), at + 1);
    expect_word(first, response_word(ST_DISPLACED, S_EXCLUSIVE, one(0), 22'h1), "first miss to a full set");
    expect_word(second, response_word(ST_RETRY), "second miss to the full set, back to back");
    wait_idle();
  endtask

  // Two requests to one set at grant distances 1 to 4, on different ports.
  task automatic test_forwarding();
    int     b = 5;
    for (int d = 1; d <= 4; d++) begin
      int        s = 20 * d;
      bit [31:0] x = addr_of(b, s, 21'h0_1234);
      bit [31:0] y = addr_of(b, s, 21'h0_5678);
      int        first;
      int        second;
      int        third;
      longint    at;

      // allocation seen by a reader
      at     = cycle + 4;
      first  = issue(0, OP_READ_SHARED, 1, x, at);
      second = issue(1, OP_READ_SHARED, 2, x, at + d);
      third  = issue(2, OP_READ_SHARED, 3, y, at + d + 1);
      expect_word(first, response_word(ST_ALLOCATED), "forwarding: allocation");
      expect_word(second, response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                  $sformatf("forwarding at distance %0d: allocation seen", d));
      expect_word(third, response_word(ST_ALLOCATED), "forwarding: next way allocated");
      `CHECK(book.txns[second].granted - book.txns[first].granted == d, "forwarding distance not as planned");

      // update seen by a lookup, and a second update on top
      at     = cycle + 4;
      first  = issue(3, OP_READ_OWN, 4, x, at);
      second = issue(0, OP_LOOKUP, 0, x, at + d);
      third  = issue(1, OP_READ_SHARED, 5, x, at + d + 1);
      expect_word(first, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "forwarding: read own");
      expect_word(second, response_word(ST_HIT, S_MODIFIED, one(4)),
                  $sformatf("forwarding at distance %0d: read own seen", d));
      expect_word(third, response_word(ST_HIT, S_MODIFIED, one(4)), "forwarding: reader after owner");

      // invalidation seen by an allocation, which takes the lowest free way
      at     = cycle + 4;
      first  = issue(2, OP_INVALIDATE, 0, x, at);
      second = issue(3, OP_READ_OWN, 6, addr_of(b, s, 21'h0_0042), at + d);
      third  = issue(0, OP_LOOKUP, 0, x, at + d + 1);
      expect_word(first, response_word(ST_HIT, S_SHARED, one(4) | one(5)), "forwarding: invalidate");
      expect_word(second, response_word(ST_ALLOCATED), $sformatf("forwarding at distance %0d: freed way", d));
      expect_word(third, response_word(ST_MISS), "forwarding: invalidated line");

      // set full: displacement seen by the next miss
      void'(issue(1, OP_READ_SHARED, 7, addr_of(b, s, 21'h0_0043)));
      void'(issue(2, OP_READ_SHARED, 8, addr_of(b, s, 21'h0_0044)));
      wait_idle();
      at     = cycle + 4;
      first  = issue(3, OP_READ_SHARED, 9, addr_of(b, s, 21'h0_0045), at);
      second = issue(0, OP_READ_SHARED, 10, addr_of(b, s, 21'h0_0046), at + d);
      expect_status(first, ST_DISPLACED, "forwarding: displacement");
      expect_word(second, response_word(ST_RETRY), $sformatf("forwarding at distance %0d: evicting seen", d));

      // a chain of five back-to-back updates of one line
      x  = addr_of(b, s + 1, 21'h0_0047);
      at = cycle + 4;
      for (int i = 0; i < 5; i++)
        void'(issue(i % PORTS, OP_READ_SHARED, 5'(11 + i), x, at + i));
      wait_idle();
      first = issue(1, OP_LOOKUP, 0, x);
      expect_word(first, response_word(ST_HIT, S_SHARED, 32'h0000_F800), "chain of five readers");
    end
  endtask

  // Every port sends to one bank each cycle, and to two banks alternately.
  task automatic test_contention();
    longint at = cycle + 4;
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++)
        void'(issue(p, (i % 3 == 0) ? OP_READ_SHARED : OP_LOOKUP, 5'(p), addr_of((i / 8) % 2, 3 + p, 21'(i % 8)), at));
    wait_idle();
  endtask

  // ==========================================================================
  // Run: epoch
  // ==========================================================================

  task automatic test_epoch();
    release_resets();
    test_empty_rollbacks();
    test_commit_boundary();
    test_update_commit_update();
    test_distance_five();
    test_first_updates_after_commit();
    test_rollback_window();
    test_log_full();
    test_high_water_refill();
    test_event_order();
    test_reserved_commands();
    test_epoch_field_error();
    test_rollback_failed(4, 3, 17);
    for (int b = 0; b < NUM_BANKS; b++) test_rollback_failed(b, 5, 28);
    test_stale_records();
    wait_idle();
    check_registers();
  endtask

  // Requests granted around a commit, with the grant stop in cycle a+1.
  task automatic test_commit_boundary();
    longint a;
    longint at = cycle + 8;
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < PORTS; p++)
        void'(issue(p, OP_READ_SHARED, 5'(p), addr_of(p * 2, 40 + i % 6, 21'(i)), at - 4));
    command(CMD_COMMIT, a, at);
    `CHECK(a == at, "commit not accepted in the planned cycle");
    wait_idle();
    reg_check(A_STATUS);
    check_registers();
    commit();
    commit();
    reg_check(A_STATUS);
  endtask

  // An entry updated by P, the commit marker, then by A at cycle distances 2
  // to 5; a rollback must restore P's value.
  task automatic test_update_commit_update();
    for (int j = 0; j < 4; j++) begin
      int        b  = 1;
      bit [31:0] x  = addr_of(b, 40 + j, 21'h0_2200 + 21'(j));
      int        id_p;
      int        id_a;
      int        id;
      longint    a;
      longint    at;
      id = issue(0, OP_READ_SHARED, 1, x);
      expect_word(id, response_word(ST_ALLOCATED), "R2 setup");
      commit();
      at   = cycle + 8;
      id_p = issue(1, OP_READ_SHARED, 2, x, at - j - 1);
      id_a = issue(2, OP_READ_OWN, 3, x, at + 1);
      command(CMD_COMMIT, a, at);
      `CHECK(a == at, "commit not accepted in the planned cycle");
      wait_command();
      expect_word(id_p, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "R2 update before the commit");
      expect_word(id_a, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "R2 update after the commit");
      `CHECK(book.txns[id_p].granted == a - j && book.txns[id_a].granted == a + 2,
            $sformatf("R2 grants at %0d and %0d, commit accepted at %0d", book.txns[id_p].granted,
                      book.txns[id_a].granted, a));
      rollback();
      id = issue(3, OP_LOOKUP, 0, x);
      expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)),
                  $sformatf("R2 committed value after rollback, distance %0d", j + 2));
      wait_idle();
    end
  endtask

  // A stream of lookups on every port across a rollback.
  task automatic test_rollback_window();
    longint a;
    bit [31:0] x = addr_of(6, 70, 21'h0_0777);
    int id;
    for (int i = 0; i < 16; i++)
      void'(issue(i % PORTS, OP_READ_OWN, 5'(i), addr_of(i % NUM_BANKS, 70 + i / 8, 21'(i))));
    id = issue(0, OP_READ_SHARED, 4, x);
    wait_idle();
    traffic(3);
    cycles(40);
    command(CMD_ROLLBACK, a);
    wait_command();
    cycles(60);

    // a second rollback accepted in the first cycle that ready is high again
    command(CMD_ROLLBACK, a);
    wait_command();
    command(CMD_ROLLBACK, a);
    `CHECK(a == cmd_done_cycle + 1, "second rollback not accepted right after the first");
    wait_command();
    cycles(60);
    traffic(0);
    wait_idle();
    id = issue(1, OP_LOOKUP, 0, x);
    expect_word(id, response_word(ST_MISS), "rollback removes an allocation of the epoch");
    reg_check(A_STATUS);
    check_registers();
    rollback();
    check_registers();
  endtask

  // A bank's log at 511, then two first updates back to back.
  task automatic test_log_full();
    int        b = 5;
    int        first;
    int        second;
    int        id;
    longint    at;
    bit [31:0] x = addr_of(b, 130, 21'h0_1111);
    bit [31:0] y = addr_of(b, 131, 21'h0_2222);
    commit();
    fill_log(b, 0, 511, 21'h0_0400);
    wait_idle();
    reg_check(A_LOG_COUNT + 12'(4 * b));
    `CHECK(model.bank[b].log_count == 511, "log count of the setup is not 511");
    check_hw_events();
    at     = cycle + 4;
    first  = issue(0, OP_READ_SHARED, 1, x, at);
    second = issue(1, OP_READ_SHARED, 2, y, at + 1);
    expect_word(first, response_word(ST_ALLOCATED), "first update at 511 records");
    expect_word(second, response_word(ST_RETRY), "second update with the log full");
    reg_check(A_LOG_COUNT + 12'(4 * b));
    id = issue(2, OP_READ_SHARED, 3, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "update of a logged entry with the log full");
    id = issue(3, OP_READ_OWN, 4, addr_of(b, 0, 21'h0_0400));
    expect_status(id, ST_HIT, "update of a logged entry with the log full");
    id = issue(0, OP_READ_SHARED, 4, addr_of(b, 140, 21'h0_0400));
    expect_word(id, response_word(ST_RETRY), "first update with the log full");
    wait_idle();
    check_registers();
    commit();
    id = issue(1, OP_READ_SHARED, 2, y);
    expect_word(id, response_word(ST_ALLOCATED), "update after the commit cleared the log");

    // two updates of one entry at distance 1 log once
    at     = cycle + 4;
    first  = issue(2, OP_READ_SHARED, 7, addr_of(b, 150, 21'h33), at);
    second = issue(3, OP_READ_SHARED, 8, addr_of(b, 150, 21'h33), at + 1);
    expect_word(second, response_word(ST_HIT, S_EXCLUSIVE, one(7)), "second update of one entry");
    wait_idle();
    `CHECK(model.bank[b].log_count == 2, "log count after two updates of one entry");
    reg_check(A_LOG_COUNT + 12'(4 * b));
    check_registers();
  endtask

  // High-water, rollback, refill: a second report.
  task automatic test_high_water_refill();
    int b = 2;
    int reports;
    commit();
    reports = model.hw_reports;
    fill_log(b, 100, 448, 21'h0_0800);
    wait_idle();
    `CHECK(model.hw_reports == reports + 1 && model.bank[b].hw_reported, "high-water setup");
    check_hw_events();
    check_registers();
    fill_log(b, 212, 12, 21'h0_0800);
    wait_idle();
    check_hw_events();
    rollback();
    wait_idle();
    check_registers();
    fill_log(b, 100, 448, 21'h0_0900);
    wait_idle();
    `CHECK(model.hw_reports == reports + 2, "high-water refill setup");
    check_hw_events();
    check_registers();
    commit();
    check_registers();

    // a programmed threshold
    reg_write_task(A_HW_THRESHOLD, 32'd5);
    fill_log(6, 0, 5, 21'h0_0A00);
    fill_log(7, 0, 4, 21'h0_0A00);
    wait_idle();
    check_hw_events();
    check_registers();
    fill_log(7, 1, 1, 21'h0_0B00);
    wait_idle();
    check_hw_events();
    check_registers();
    reg_write_task(A_HW_THRESHOLD, 32'd448);
    commit();
  endtask

  // Events held while epoch_evt_ready is low, completion first.
  task automatic test_event_order();
    longint a;
    int     first;
    reg_write_task(A_HW_THRESHOLD, 32'd3);
    evt_ready_mode = 0;
    fill_log(0, 0, 3, 21'h0_0C00);
    wait_idle();
    fill_log(1, 0, 3, 21'h0_0C00);
    wait_idle();
    cycles(40);
    `CHECK(epoch_evt_valid === 1'b1 && epoch_evt_code === EV_HIGH_WATER, "high-water event not presented");
    reg_check(A_HW_STATUS);
    first = evt_log.size();
    command(CMD_COMMIT, a);
    cycles(80);
    reg_check(A_STATUS);

    // bank 1 reports again in the new epoch while its first report waits
    fill_log(1, 1, 3, 21'h0_0C40);
    cycles(80);
    evt_ready_mode = 1;
    wait_command();
    cycles(20);
    `CHECK(evt_log.size() == first + 3, $sformatf("%0d events after the commit, expected done and two high-water",
                                                 evt_log.size() - first));
    if (evt_log.size() >= first + 2)
      `CHECK(evt_log[first] == EV_DONE && evt_log[first + 1] == EV_HIGH_WATER,
            "completion event did not go before the pending high-water event");
    `CHECK(first >= 1 && evt_log[first - 1] == EV_HIGH_WATER, "held high-water event");
    check_hw_events();
    reg_write_task(A_HW_THRESHOLD, 32'd448);
    check_registers();
  endtask

  // Reserved commands with traffic: no grant stop, no nack, a done event.
  task automatic test_reserved_commands();
    bit [1:0] code;
    traffic(3);
    cycles(30);
    run_command(2'd2, code);
    `CHECK(code == EV_DONE, "reserved command 2 not completed with done");
    cycles(20);
    run_command(2'd3, code);
    `CHECK(code == EV_DONE, "reserved command 3 not completed with done");
    cycles(30);
    traffic(0);
    wait_idle();
    check_registers();
  endtask

  // A record word of bank b with a two-bit error at bit_a and bit_b:
  // rollback failed, nack until reset. Bits 3 and 17 reach into the epoch
  // field, so the epoch compare sees them too; bits 5 and 28 (a set bit and
  // a check bit) leave the field as it was, so only the decoder's
  // uncorrectable flag can fail the rollback, which is run in every bank.
  task automatic test_rollback_failed(int b, int bit_a, int bit_b);
    bit [1:0] code;
    int       id;
    commit();
    reg_write_task(A_ERR_INJECT, inject(b, 2, bit_a, bit_b));
    reg_check(A_ERR_INJECT);
    fill_log(b, 10, 5, 21'h0_0D00);
    fill_log(b ^ 4, 10, 3, 21'h0_0D00);
    wait_idle();
    reg_check(A_ERR_INJECT);
    traffic(3);
    cycles(20);
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_ROLLBACK_FAILED, $sformatf("rollback with bits %0d and %0d of a record word in bank %0d planted did not fail",
                                                 bit_a, bit_b, b));
    cycles(30);
    traffic(0);
    wait_idle();
    reg_check(A_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      id = issue(p, OP_READ_SHARED, 1, addr_of(p, 3, 21'h0_0E00));
      expect_word(id, response_word(ST_NACK), "request after a failed rollback");
    end
    cycles(20);
    pulse_reset(1, 0, 31.007);
    wait_link();
    reg_check(A_STATUS);
    id = issue(0, OP_READ_SHARED, 1, addr_of(b, 10, 21'h0_0D00));
    expect_word(id, response_word(ST_ALLOCATED), "request after the core reset");
    commit();
  endtask

  // Cases of the pipeline model at distance 5, where a write and a read meet
  // at one macro edge (Gerfalcon-HA specification, section 11.4): an update
  // granted zero to five cycles before a rollback's acceptance is undone,
  // and two updates of one entry five cycles apart log once and are undone
  // together.
  task automatic test_distance_five();
    int        b = 4;
    int        id;
    int        first;
    int        second;
    longint    a;
    longint    at;
    bit [31:0] y = addr_of(b, 99, 21'h0_2655);
    for (int d = 0; d <= 5; d++) begin
      bit [31:0] x = addr_of(b, 90 + d, 21'h0_2600 + 21'(d));
      id = issue(0, OP_READ_SHARED, 1, x);
      expect_word(id, response_word(ST_ALLOCATED), "distance 5 setup");
      wait_idle();
      commit();
      at = cycle + 8;
      id = issue(1, OP_READ_OWN, 2, x, at - d - 1);
      command(CMD_ROLLBACK, a, at);
      `CHECK(a == at, "rollback not accepted in the planned cycle");
      wait_command();
      `CHECK(cmd_done_code == EV_DONE,
             $sformatf("rollback %0d cycles after an update ended with event %0d", d, cmd_done_code));
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "update ahead of the rollback");
      `CHECK(book.txns[id].granted == a - d,
             $sformatf("update granted at %0d, rollback accepted at %0d, planned distance %0d",
                       book.txns[id].granted, a, d));
      id = issue(2, OP_LOOKUP, 0, x);
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                  $sformatf("entry updated %0d cycles before the rollback restored", d));
      wait_idle();
    end

    // two updates of one entry at distance 5 log once
    commit();
    at     = cycle + 4;
    first  = issue(0, OP_READ_SHARED, 9, y, at);
    second = issue(1, OP_READ_OWN, 10, y, at + 5);
    expect_word(first, response_word(ST_ALLOCATED), "first update at distance 5");
    expect_word(second, response_word(ST_HIT, S_EXCLUSIVE, one(9)), "second update of one entry at distance 5");
    `CHECK(book.txns[second].granted == book.txns[first].granted + 5, "second update not at distance 5");
    wait_idle();
    `CHECK(model.bank[b].log_count == 1, "log count after two updates of one entry at distance 5");
    reg_check(A_LOG_COUNT + 12'(4 * b));
    rollback();
    `CHECK(cmd_done_code == EV_DONE, "rollback of two updates at distance 5 did not complete");
    id = issue(2, OP_LOOKUP, 0, y);
    expect_word(id, response_word(ST_MISS), "both updates at distance 5 rolled back");
    wait_idle();
  endtask

  // Empty logs read no record: one right after the core reset, in epoch 0,
  // and one after the commit of a full log, whose records of the old epoch
  // stay in the log macros.
  task automatic test_empty_rollbacks();
    bit [1:0]  code;
    bit [31:0] status;
    int        b = 7;
    int        id;
    reg_read(A_STATUS, status);
    `CHECK(status[31:16] == 16'd0, $sformatf("epoch %0d right after the core reset", status[31:16]));
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback of empty logs in epoch 0 ended with event %0d", code));

    // full log, commit, rollback
    fill_log(b, 100, LOG_DEPTH, 21'h0_4800);
    wait_idle();
    `CHECK(model.bank[b].log_count == LOG_DEPTH, "empty rollback: the setup log is not full");
    reg_check(A_LOG_COUNT + 12'(4 * b));
    commit();
    reg_check(A_LOG_COUNT + 12'(4 * b));
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback of empty logs after a full log ended with event %0d", code));
    id = issue(1, OP_LOOKUP, 0, addr_of(b, 100, 21'h0_4800));
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "committed entry after an empty rollback");
    id = issue(2, OP_LOOKUP, 0, addr_of(b, 227, 21'h0_4803));
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(31)), "last entry of the full log after an empty rollback");
    wait_idle();
  endtask

  // First updates granted two, three and four cycles after a commit's
  // acceptance belong to the new epoch, in four banks. A write granted in
  // cycle a belongs to the old one and stays after the rollback.
  task automatic test_first_updates_after_commit();
    bit [1:0]  code;
    longint    a;
    longint    at;
    int        ids [PORTS][3];
    int        old_ids [PORTS];
    int        id;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        void'(issue(p, OP_READ_SHARED, 1, addr_of(2 * p, 60 + k, 21'h0_4400)));
    wait_idle();
    commit();

    at = cycle + 8;
    for (int p = 0; p < PORTS; p++) begin
      old_ids[p] = issue(p, OP_READ_OWN, 2, addr_of(2 * p, 63, 21'h0_4400), at - 1);
      for (int k = 0; k < 3; k++)
        ids[p][k] = issue(p, OP_READ_OWN, 5'(3 + k), addr_of(2 * p, 60 + k, 21'h0_4400), at + 1 + k);
    end
    command(CMD_COMMIT, a, at);
    `CHECK(a == at, "commit not accepted in the planned cycle");
    wait_command();
    for (int p = 0; p < PORTS; p++) begin
      expect_word(old_ids[p], response_word(ST_HIT, S_EXCLUSIVE, one(1)), "update granted with the commit");
      `CHECK(book.txns[old_ids[p]].granted == a,
             $sformatf("old-epoch update granted at %0d, commit accepted at %0d", book.txns[old_ids[p]].granted, a));
      for (int k = 0; k < 3; k++) begin
        expect_word(ids[p][k], response_word(ST_HIT, S_EXCLUSIVE, one(1)), "first update after the commit");
        `CHECK(book.txns[ids[p][k]].granted == a + 2 + k,
               $sformatf("first update granted at %0d, planned %0d", book.txns[ids[p][k]].granted, a + 2 + k));
      end
    end
    wait_idle();
    reg_check(A_LOG_COUNT);

    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback of updates right behind the commit ended with event %0d", code));
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        id = issue(p, OP_LOOKUP, 0, addr_of(2 * p, 60 + k, 21'h0_4400));
        expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                    $sformatf("bank %0d entry granted %0d cycles after the commit restored", 2 * p, 2 + k));
      end
      id = issue(p, OP_LOOKUP, 0, addr_of(2 * p, 63, 21'h0_4400));
      expect_word(id, response_word(ST_HIT, S_MODIFIED, one(2)), "update granted with the commit kept");
    end
    wait_idle();
  endtask

  // Single errors at both ends of the epoch field are corrected before the
  // compare, so the rollback completes.
  task automatic test_epoch_field_error();
    bit [1:0] code;
    int       id;
    commit();
    fill_log(3, 40, 3, 21'h0_4300);
    wait_idle();
    reg_write_task(A_ERR_INJECT, inject(3, 2, 10, 10));
    id = issue(0, OP_READ_SHARED, 6, addr_of(3, 41, 21'h0_4300));
    expect_word(id, response_word(ST_ALLOCATED), "append with bit 10 of its record word planted");
    reg_write_task(A_ERR_INJECT, inject(7, 2, 25, 25));
    id = issue(1, OP_READ_SHARED, 6, addr_of(7, 240, 21'h0_4300));
    expect_word(id, response_word(ST_ALLOCATED), "append with bit 25 of its record word planted");
    wait_idle();
    reg_check(A_ERR_INJECT);
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback with a single error in the epoch field ended with event %0d", code));
    id = issue(2, OP_LOOKUP, 0, addr_of(3, 41, 21'h0_4300));
    expect_word(id, response_word(ST_MISS), "replay through a corrected epoch field");
    id = issue(3, OP_LOOKUP, 0, addr_of(7, 240, 21'h0_4300));
    expect_word(id, response_word(ST_MISS), "replay through a corrected epoch field");
    wait_idle();
  endtask

  // After a failed rollback every request gets nack and no command is taken
  // until the core reset. The swept array is then served as usual. The log
  // macros still hold records of the failed epoch, and rollbacks in epoch 0
  // must read none of them.
  task automatic expect_failed_until_reset(bit [1:0] code, string what);
    bit [1:0] done_code;
    int       id;
    `CHECK(code == EV_ROLLBACK_FAILED, $sformatf("%s: rollback ended with event %0d", what, code));
    traffic(3);
    cycles(30);
    traffic(0);
    wait_idle();
    reg_check(A_STATUS);
    for (int b = 0; b < NUM_BANKS; b++) begin
      id = issue(b % PORTS, OP_READ_OWN, 5'(b), addr_of(b, 9, 21'h0_4E00));
      expect_word(id, response_word(ST_NACK), $sformatf("%s: request to bank %0d", what, b));
    end
    cycles(20);
    pulse_reset(1, 0, 31.007);
    wait_link();
    reg_check(A_STATUS);
    run_command(CMD_ROLLBACK, done_code);
    `CHECK(done_code == EV_DONE, $sformatf("%s: empty rollback after the core reset ended with event %0d", what,
                                           done_code));
    for (int b = 0; b < NUM_BANKS; b++) begin
      id = issue(b % PORTS, OP_READ_OWN, 5'(b), addr_of(b, 9, 21'h0_4E00));
      expect_word(id, response_word(ST_ALLOCATED), $sformatf("%s: bank %0d after the core reset", what, b));
    end
    wait_idle();
    run_command(CMD_ROLLBACK, done_code);
    `CHECK(done_code == EV_DONE, $sformatf("%s: rollback in epoch 0 after the core reset ended with event %0d",
                                           what, done_code));
    id = issue(0, OP_LOOKUP, 0, addr_of(0, 9, 21'h0_4E00));
    expect_word(id, response_word(ST_MISS), $sformatf("%s: allocation rolled back after the core reset", what));
    wait_idle();
  endtask

  // ERR_INJECT target 3 gives a record of another epoch with correct check
  // bits: one bit in the newest record of bank 6, then two bits in record 0
  // of bank 1, which is replayed last.
  task automatic test_stale_records();
    bit [1:0] code;
    int       id;

    // newest record of bank 6, one bit
    commit();
    fill_log(6, 20, 5, 21'h0_4000);
    fill_log(2, 20, 3, 21'h0_4000);
    wait_idle();
    reg_write_task(A_ERR_INJECT, inject(6, 3, 3, 3));
    reg_check(A_ERR_INJECT);
    id = issue(0, OP_READ_OWN, 9, addr_of(6, 22, 21'h0_4100));
    expect_word(id, response_word(ST_ALLOCATED), "append with its epoch changed");
    wait_idle();
    reg_check(A_ERR_INJECT);
    reg_check(A_LOG_COUNT + 12'd24);
    `CHECK(model.bank[6].log_count == 6 && model.bank[6].log_records[5].epoch_flips == 16'h0008,
           "stale record: the setup did not plant the newest record");
    run_command(CMD_ROLLBACK, code);
    expect_failed_until_reset(code, "record of another epoch in the newest record");

    // record 0 of bank 1, two bits, in epoch 2
    commit();
    commit();
    reg_write_task(A_ERR_INJECT, inject(1, 3, 0, 15));
    fill_log(1, 30, 6, 21'h0_4200);
    fill_log(5, 30, 2, 21'h0_4200);
    wait_idle();
    reg_check(A_ERR_INJECT);
    `CHECK(model.bank[1].log_count == 6 && model.bank[1].log_records[0].epoch_flips == 16'h8001,
           "stale record: the setup did not plant record 0");
    run_command(CMD_ROLLBACK, code);
    expect_failed_until_reset(code, "record of another epoch in record 0");
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================

  function automatic bit [31:0] inject(int bank, int target, int bit_a, int bit_b);
    return 32'h8000_0000 | (32'(bit_b) << 16) | (32'(bit_a) << 8) | (32'(target) << 4) | 32'(bank);
  endfunction

  task automatic test_ecc();
    int        id;
    bit [31:0] x;
    release_resets();

    // single error in a directory entry
    x = addr_of(1, 9, 21'h0_0123);
    reg_write_task(A_ERR_INJECT, inject(1, 0, 7, 7));
    reg_check(A_ERR_INJECT);
    id = issue(0, OP_READ_SHARED, 1, x);
    expect_word(id, response_word(ST_ALLOCATED), "allocation with a planted single error");
    cycles(10);
    reg_check(A_ERR_INJECT);
    id = issue(1, OP_LOOKUP, 2, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "single error corrected");
    id = issue(2, OP_LOOKUP, 2, addr_of(1, 9, 21'h0_0999));
    expect_word(id, response_word(ST_MISS), "other line in the set with a single error");
    wait_idle();
    reg_check(A_ECC_CORR + 12'd4);
    `CHECK(model.bank[1].ecc_corrected == 2, "model corrected count");
    id = issue(3, OP_READ_SHARED, 2, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "update of the corrected entry");
    cycles(10);
    id = issue(0, OP_LOOKUP, 2, x);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "rewritten entry");
    wait_idle();
    reg_check(A_ECC_CORR + 12'd4);

    // single error in a check bit
    reg_write_task(A_ERR_INJECT, inject(1, 0, 61, 61));
    id = issue(1, OP_READ_OWN, 3, addr_of(1, 10, 21'h0_0124));
    cycles(12);
    id = issue(2, OP_LOOKUP, 3, addr_of(1, 10, 21'h0_0124));
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "check bit error corrected");
    wait_idle();
    check_registers();

    // double error in a directory entry
    x = addr_of(2, 33, 21'h0_0456);
    reg_write_task(A_ERR_INJECT, inject(2, 0, 3, 40));
    id = issue(0, OP_READ_OWN, 1, x);
    expect_word(id, response_word(ST_ALLOCATED), "allocation with a planted double error");
    cycles(10);
    id = issue(1, OP_LOOKUP, 1, x);
    expect_word(id, response_word(ST_UNCORRECTABLE), "double error answered uncorrectable");
    id = issue(2, OP_READ_SHARED, 4, addr_of(2, 33, 21'h0_0457));
    expect_word(id, response_word(ST_UNCORRECTABLE), "set with a double error changes nothing");
    id = issue(3, OP_READ_SHARED, 4, addr_of(2, 34, 21'h0_0457));
    expect_word(id, response_word(ST_ALLOCATED), "neighbouring set unaffected");
    wait_idle();
    check_registers();
    rollback();
    id = issue(0, OP_LOOKUP, 1, x);
    expect_word(id, response_word(ST_MISS), "rollback rewrote the damaged way");
    wait_idle();
    check_registers();

    // a forwarded way is not checked
    test_ecc_forwarding();

    // single error in a record word: corrected, rollback completes
    commit();
    reg_write_task(A_ERR_INJECT, inject(5, 2, 9, 9));
    fill_log(5, 50, 6, 21'h0_0F00);
    wait_idle();
    reg_check(A_ERR_INJECT);
    rollback();
    `CHECK(cmd_done_code == EV_DONE, "rollback with a corrected record word did not complete");
    id = issue(1, OP_LOOKUP, 0, addr_of(5, 50, 21'h0_0F00));
    expect_word(id, response_word(ST_MISS), "replay with a corrected record word");
    wait_idle();
    check_registers();

    // target 3 with both bits past the epoch field: the arm is used up and
    // nothing is planted
    reg_write_task(A_ERR_INJECT, inject(4, 3, 16, 40));
    reg_check(A_ERR_INJECT);
    fill_log(4, 50, 3, 21'h0_0F10);
    wait_idle();
    reg_check(A_ERR_INJECT);
    rollback();
    `CHECK(cmd_done_code == EV_DONE, "rollback after target 3 beyond the epoch field did not complete");
    id = issue(2, OP_LOOKUP, 0, addr_of(4, 50, 21'h0_0F10));
    expect_word(id, response_word(ST_MISS), "replay after target 3 beyond the epoch field");
    wait_idle();

    // single error in a logged old codeword shows after the rollback
    reg_write_task(A_ERR_INJECT, inject(6, 1, 20, 20));
    id = issue(2, OP_READ_SHARED, 1, addr_of(6, 60, 21'h0_1001));
    wait_idle();
    rollback();
    id = issue(3, OP_LOOKUP, 1, addr_of(6, 60, 21'h0_1001));
    expect_word(id, response_word(ST_MISS), "restored way with a single error");
    wait_idle();
    reg_check(A_ECC_CORR + 12'd24);

    // double error in a logged old codeword: uncorrectable until core reset
    reg_write_task(A_ERR_INJECT, inject(7, 1, 0, 63));
    id = issue(0, OP_READ_SHARED, 1, addr_of(7, 61, 21'h0_1002));
    wait_idle();
    rollback();
    id = issue(1, OP_LOOKUP, 1, addr_of(7, 61, 21'h0_1002));
    expect_word(id, response_word(ST_UNCORRECTABLE), "restored way with a double error");
    wait_idle();
    check_registers();
    test_ecc_saturation();
    pulse_reset(1, 0, 31.007);
    wait_link();
    id = issue(1, OP_LOOKUP, 1, addr_of(7, 61, 21'h0_1002));
    expect_word(id, response_word(ST_MISS), "core reset rewrote the damaged way");
    wait_idle();
    check_registers();
  endtask

  // Back-to-back grants to bank 3: a double error planted by the first
  // write is not seen at distances 1 and 4, and is seen at distance 8.
  task automatic test_ecc_forwarding();
    bit [31:0] x = addr_of(3, 77, 21'h0_0321);
    longint    at;
    int        ids [12];
    reg_write_task(A_ERR_INJECT, inject(3, 0, 12, 13));
    at = cycle + 6;
    for (int i = 0; i < 12; i++) begin
      case (i)
        1:       ids[i] = issue(3, OP_READ_SHARED, 1, x, at + i);
        2, 5, 9: ids[i] = issue(3, OP_LOOKUP, 0, x, at + i);
        default: ids[i] = issue(3, OP_LOOKUP, 0, addr_of(3, 100 + i, 21'(i)), at + i);
      endcase
    end
    expect_word(ids[1], response_word(ST_ALLOCATED), "ecc forwarding: planted write");
    expect_word(ids[2], response_word(ST_HIT, S_EXCLUSIVE, one(1)), "forwarded way at distance 1 not checked");
    expect_word(ids[5], response_word(ST_HIT, S_EXCLUSIVE, one(1)), "forwarded way at distance 4 not checked");
    expect_word(ids[9], response_word(ST_UNCORRECTABLE), "array read at distance 8 checked");
    for (int i = 1; i < 12; i++)
      `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i, "ecc forwarding stream not back to back");
    wait_idle();
    check_registers();
    rollback();
    wait_idle();

    // A damaged word lands in the array under a newer forwarded value. The
    // rewrite comes 1 or 4 grants after the damaged write, and the read 5
    // after it, so the read takes the rewrite unchecked. A single error
    // must not count either.
    for (int k = 0; k < 4; k++) begin
      int rewrite;
      rewrite = (k % 2) ? 5 : 2;
      x       = addr_of(3, 78 + k, 21'h0_0654);
      reg_write_task(A_ERR_INJECT, (k < 2) ? inject(3, 0, 5, 50) : inject(3, 0, 30, 30));
      at = cycle + 6;
      for (int i = 0; i < 12; i++) begin
        if (i == 1)            ids[i] = issue(3, OP_READ_SHARED, 1, x, at + i);
        else if (i == rewrite) ids[i] = issue(3, OP_READ_SHARED, 2, x, at + i);
        else if (i == 6 || i == 10) ids[i] = issue(3, OP_LOOKUP, 0, x, at + i);
        else                   ids[i] = issue(3, OP_LOOKUP, 0, addr_of(3, 120 + i, 21'(i)), at + i);
      end
      expect_word(ids[rewrite], response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                  $sformatf("rewrite of a damaged entry at distance %0d", rewrite - 1));
      expect_word(ids[6], response_word(ST_HIT, S_SHARED, one(1) | one(2)),
                  $sformatf("damaged array word under a value forwarded from distance %0d", 6 - rewrite));
      expect_word(ids[10], response_word(ST_HIT, S_SHARED, one(1) | one(2)), "rewritten entry in the array");
      for (int i = 1; i < 12; i++)
        `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i, "ecc forwarding stream not back to back");
      wait_idle();
      check_registers();
    end
    rollback();
    wait_idle();
  endtask

  // Both counters saturate at 16 bits: bank 6 set 60 holds a single error
  // and bank 7 set 61 a double one, and lookups to both run side by side.
  task automatic test_ecc_saturation();
    int stride = 0;
    while (model.bank[6].ecc_corrected < 16'hFFFF - 40 || model.bank[7].ecc_uncorrectable < 16'hFFFF - 40) begin
      for (int p = 0; p < PORTS; p++)
        if (book.pending[p].size() < 8)
          void'(issue(p, OP_LOOKUP, 5'(p), addr_of(p < 2 ? 6 : 7, p < 2 ? 60 : 61, 21'(stride++))));
      @(sampled);
    end
    for (int i = 0; i < 80; i++)
      void'(issue(i % PORTS, OP_LOOKUP, 0, addr_of(i % PORTS < 2 ? 6 : 7, i % PORTS < 2 ? 60 : 61, 21'(i))));
    wait_idle();
    `CHECK(model.bank[6].ecc_corrected == 16'hFFFF && model.bank[7].ecc_uncorrectable == 16'hFFFF,
           "counters did not saturate in the model");
    check_registers();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic test_reset_core();
    int     id;
    longint a;
    release_resets(0);

    // R4: every port sends from the first cycle after link-up
    pulse_reset(1, 0, 30.013);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        void'(issue(p, (i % 2) ? OP_READ_SHARED : OP_LOOKUP, 5'(i), addr_of((p + i) % NUM_BANKS, i, 21'(p))));
    id = book.pending[0][0].id;
    wait_link();
    wait_idle();
    `CHECK(book.txns[id].presented == link_cycle + 1, "first request not sent in the cycle after link-up");

    // core reset in mid-traffic, at several phases and lengths
    for (int k = 0; k < 4; k++) begin
      traffic(2);
      cycles(50 + 37 * k);
      #(0.1ns * k + 0.003ns);
      pulse_reset(1, 0, 30.007 + 4.1 * k);
      traffic(0);
      wait_link();
      wait_idle();
      id = issue(k, OP_LOOKUP, 0, addr_of(0, 0, 21'h0));
      expect_word(id, response_word(ST_MISS), "directory cleared by the core reset");
      check_registers();
    end

    // core reset while a command is presented and ready is high
    begin
      longint at = cycle + 5;
      cmd_want       = 1;
      cmd_want_op    = CMD_ROLLBACK;
      cmd_not_before = at;
      while (cycle < at) @(sampled);
      #(0.203ns);
      pulse_reset(1, 0, 30.011);
      `CHECK(!cmd_busy, "command recorded as accepted across the reset");
      wait_link();
      cycles(300);
      `CHECK(cmd_count == 0 || !cmd_busy, "command in progress after reset");
    end

    // core reset while an event is held
    reg_write_task(A_HW_THRESHOLD, 32'd2);
    evt_ready_mode = 0;
    fill_log(3, 0, 2, 21'h0_0100);
    wait_idle();
    cycles(20);
    `CHECK(epoch_evt_valid === 1'b1, "high-water event not presented");
    #(0.127ns);
    pulse_reset(1, 0, 30.003);
    evt_ready_mode = 1;
    wait_link();
    cycles(100);
    reg_check(A_HW_THRESHOLD);

    // core reset during a rollback replay and during the sweep
    fill_log(4, 0, 200, 21'h0_0200);
    wait_idle();
    command(CMD_ROLLBACK, a);
    cycles(40);
    pulse_reset(1, 0, 30.009);
    #(60.013ns);
    pulse_reset(1, 0, 33.001);
    wait_link();
    `CHECK(epoch_cmd_ready === 1'b1, "epoch_cmd_ready low after the reset");
    id = issue(2, OP_LOOKUP, 0, addr_of(4, 0, 21'h0_0200));
    expect_word(id, response_word(ST_MISS), "directory after a reset during rollback");
    commit();

    // register reset alone in mid-traffic: the core side goes on
    traffic(2);
    cycles(30);
    #(0.017ns);
    pulse_reset(0, 1, 30.003);
    cycles(60);
    traffic(0);
    wait_idle();
    `CHECK(link_seen, "link lost on a register reset");
    check_registers();

    // both together, released in either order
    for (int k = 0; k < 2; k++) begin
      traffic(2);
      cycles(40);
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
      #(30.007ns);
      if (k == 0) begin
        rst_reg_n = 1'b1;
        #(7.001ns);
        rst_core_n = 1'b1;
      end else begin
        rst_core_n = 1'b1;
        #(7.001ns);
        rst_reg_n = 1'b1;
      end
      traffic(0);
      wait_link();
      wait_idle();
      check_registers();
    end

    // a command in the first cycle after link-up
    pulse_reset(1, 0, 30.013);
    cmd_want       = 1;
    cmd_want_op    = CMD_COMMIT;
    cmd_not_before = 0;
    wait_link();
    cycles(1);
    `CHECK(cmd_busy && !cmd_want && cmd_a == link_cycle,
           $sformatf("command presented before link-up accepted at %0d, link-up in %0d", cmd_a, link_cycle));
    wait_command();
    reg_check(A_STATUS);
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  // One register transfer with a reset asserted in its k-th clk_reg cycle.
  // kind: 0 core reset, 1 register reset, 2 both.
  task automatic reset_in_transfer(bit write, int kind, int k, bit abandon);
    bit [31:0] data;
    bit        done;
    bit [31:0] before_thr = model.hw_threshold;
    bit [31:0] value      = 32'h0000_0155 ^ 32'(k * 7 + kind);
    fork
      begin
        reg_access(write, A_HW_THRESHOLD, value, data, done, 1, abandon);
      end
      begin
        @(reg_sampled);
        repeat (k) @(reg_sampled);
        #(2.003ns);
        pulse_reset(kind != 1, kind != 0, 30.005);
      end
    join
    if (kind != 1) wait_link();
    cycles(30);
    if (write && !done) begin
      // an abandoned write may or may not take effect, and nothing else changes
      bit [31:0] now;
      bit        ok;
      reg_access(0, A_HW_THRESHOLD, 0, now, ok, 0);
      `CHECK(now == before_thr || now == (value & 32'h3FF),
            $sformatf("abandoned write left HW_THRESHOLD %08h", now));
      model.hw_threshold = now[9:0];
    end
    check_registers();
    reg_write_task(A_HW_THRESHOLD, 32'h0000_0123 ^ 32'(k));
  endtask

  task automatic test_reset_reg();
    bit [31:0] data;
    bit        done;
    longint    start;
    int        length;
    release_resets();

    // a register request already high when the resets rise
    pulse_reset(0, 1, 30.001);
    fork
      begin
        #(1.003ns);
        rst_reg_n = 1'b0;
        #(30.009ns);
        rst_reg_n = 1'b1;
      end
      reg_check(A_ID);
    join
    fork
      begin
        @(reg_sampled);
        #(0.503ns);
        pulse_reset(1, 0, 32.003);
      end
      reg_check(A_HW_THRESHOLD);
    join
    wait_link();

    // served during the sweep
    pulse_reset(1, 0, 30.007);
    reg_check(A_ID);
    reg_check(A_STATUS);
    wait_link();

    // transfer length without resets
    reg_write_task(A_HW_THRESHOLD, 32'h0000_0123);
    start = reg_cycle;
    reg_check(A_HW_THRESHOLD);
    length = int'(reg_cycle - start);
    $display("reset_reg: a read takes %0d clk_reg cycles", length);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k <= length + 1; k++) begin
          reset_in_transfer(write[0], kind, k, 0);
          if (kind == 1) reset_in_transfer(write[0], kind, k, 1);
        end

    // a write of ERR_INJECT cut by register resets never reaches another register
    for (int k = 0; k <= length + 1; k++) begin
      bit [31:0] old_threshold = model.hw_threshold;
      fork
        reg_access(1, A_ERR_INJECT, 32'h0000_0213, data, done, 1, 1);
        begin
          @(reg_sampled);
          repeat (k) @(reg_sampled);
          #(5.007ns);
          pulse_reset(0, 1, 30.005);
        end
      join
      cycles(30);
      if (!done) begin
        reg_access(0, A_ERR_INJECT, 0, data, done, 0);
        `CHECK(data == model.err_inject || data == 32'h0000_0213, $sformatf("ERR_INJECT %08h", data));
        model.err_inject = data;
      end
      `CHECK(old_threshold == model.hw_threshold, "HW_THRESHOLD changed");
      check_registers();
      reg_write_task(A_ERR_INJECT, 32'h0);
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                                32'h0000_0155, 32'h0000_02AA};
    fork
      release_resets();
      begin
        // before link-up, during the sweep
        @(posedge rst_core_n);
        check_registers();
      end
    join
    check_registers();

    // read and write
    foreach (patterns[i]) begin
      reg_write_task(A_HW_THRESHOLD, patterns[i]);
      reg_check(A_HW_THRESHOLD);
      reg_write_task(A_ERR_INJECT, patterns[i] & 32'h7FFF_FFFF);
      reg_check(A_ERR_INJECT);
    end
    reg_write_task(A_ERR_INJECT, 32'hFFFF_FFFF);
    reg_check(A_ERR_INJECT);
    reg_write_task(A_ERR_INJECT, 32'h0);

    // low address bits ignored
    reg_write_task(A_HW_THRESHOLD | 12'h3, 32'h0000_0077);
    reg_check(A_HW_THRESHOLD | 12'h1);
    reg_check(A_HW_THRESHOLD | 12'h2);
    reg_check(A_ID | 12'h3);

    // read-only registers ignore writes
    reg_write_task(A_ID, 32'h1234_5678);
    reg_write_task(A_STATUS, 32'hFFFF_FFFF);
    reg_write_task(A_HW_STATUS, 32'hFFFF_FFFF);
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_write_task(A_LOG_COUNT + 12'(4 * b), 32'h3FF);
      reg_write_task(A_ECC_CORR + 12'(4 * b), 32'hFFFF);
      reg_write_task(A_ECC_UNCORR + 12'(4 * b), 32'hFFFF);
    end
    check_registers();

    // every word address reads as the map gives; unmapped ones ignore writes
    for (int a = 0; a < 4096; a += 4) begin
      reg_check(12'(a));
      if ((a >= 12'h014 && a < 12'h020) || (a >= 12'h080 && a < 12'h100) || a % 64 == 20)
        reg_write_task(12'(a), 32'hFFFF_FFFF);
    end
    check_registers();

    // epoch number and counters after some traffic
    fill_log(3, 0, 9, 21'h0_0100);
    wait_idle();
    check_registers();
    commit();
    commit();
    commit();
    check_registers();
    traffic(3);
    cycles(300);
    traffic(0);
    wait_idle();
    check_registers();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic test_random();
    bit       reset_done = 0;
    int       phases = 60;
    release_resets();
    for (int b = 0; b < NUM_BANKS; b++)
      for (int i = 0; i < 4; i++)
        pool_sets[b][i] = rand_below(SETS);
    foreach (pool_tags[i]) pool_tags[i] = 21'(rand64());
    evt_ready_mode = 2;
    for (int phase = 0; phase < phases; phase++) begin
      int length = 200 + rand_below(900);
      traffic(3);
      for (int p = 0; p < PORTS; p++)
        if (rand_below(5) == 0) gen_mode[p] = 0;
      cycles(rand_below(length));
      case (rand_below(10))
        0, 1, 2, 3: commit();
        4, 5, 6, 7: rollback();
        8: begin
          bit [1:0] code;
          run_command(2'd2 + 2'(rand_below(2)), code);
        end
        default: ;
      endcase
      if (!reset_done && phase > 2 && rand_below(8) == 0) begin
        #(0.001ns * rand_below(900) + 0.003ns);
        pulse_reset(1, rand_below(2), 30.007 + 0.1 * rand_below(40));
        reset_done = 1;
        wait_link();
      end
      cycles(rand_below(length));
      traffic(0);
      wait_idle();
      check_hw_events();
      if (rand_below(3) == 0) check_registers();
      if (rand_below(3) == 0) begin
        reg_write_task(A_HW_THRESHOLD, 32'(4 + rand_below(40)));
        pool_cores = 2 + rand_below(31);
      end
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: arrays
  // ==========================================================================

  int        wanted_ids   [$];
  bit [63:0] wanted_words [$];

  // The tag holds the bank, set and line number, so no two entries of the
  // array share a codeword.
  function automatic bit [31:0] line_of(int bank, int set, int k);
    return addr_of(bank, set, 21'((bank << 17) | (set << 4) | k));
  endfunction

  function automatic bit [21:0] tag_of(int bank, int set, int k);
    bit [31:0] addr = line_of(bank, set, k);
    return {1'b0, addr[31:11]};
  endfunction

  // Port p serves banks p and p + 4, so the ports mostly meet no contention.
  function automatic int port_of(int bank);
    return bank % PORTS;
  endfunction

  function automatic void want(int id, bit [63:0] word);
    wanted_ids.push_back(id);
    wanted_words.push_back(word);
  endfunction

  task automatic check_wanted(string what);
    wait_idle();
    foreach (wanted_ids[i]) begin
      int id = wanted_ids[i];
      `CHECK(book.txns[id].done && book.txns[id].actual == wanted_words[i],
             $sformatf("%s: request %0d (%h) got %s, the specification gives %s", what, id, book.txns[id].word,
                       response_text(book.txns[id].actual), response_text(wanted_words[i])));
    end
    wanted_ids.delete();
    wanted_words.delete();
  endtask

  task automatic check_log_counts(int count, string what);
    for (int b = 0; b < NUM_BANKS; b++)
      `CHECK(model.bank[b].log_count == count,
             $sformatf("%s: bank %0d log holds %0d records, planned %0d", what, b, model.bank[b].log_count, count));
    check_registers();
  endtask

  // Single and forwarded double errors in every bank and way. A core reset
  // then clears the array, the pseudo-LRU bits and the counters.
  task automatic ecc_every_bank();
    int     id;
    int     ids [12];
    longint at;

    // corrected counter of each bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_write_task(A_ERR_INJECT, inject(b, 0, 7 + b, 7 + b));
      id = issue(port_of(b), OP_READ_SHARED, 1, line_of(b, 210, 0));
      expect_word(id, response_word(ST_ALLOCATED), "allocation with a single error");
      cycles(8);
      id = issue(port_of(b), OP_LOOKUP, 2, line_of(b, 210, 0));
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), $sformatf("single error in bank %0d", b));
    end
    wait_idle();
    check_registers();

    // a double error in way w, forwarded at distances 1 and 4, checked at 8
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        int p = port_of(b);
        int s = 200 + w;
        for (int k = 0; k < w; k++) void'(issue(p, OP_READ_SHARED, 5'(k), line_of(b, s, k)));
        wait_idle();
        reg_write_task(A_ERR_INJECT, inject(b, 0, 12 + w, 40 + b));
        at = cycle + 6;
        for (int i = 0; i < 12; i++) begin
          case (i)
            1:       ids[i] = issue(p, OP_READ_SHARED, 9, line_of(b, s, w), at + i);
            2, 5, 9: ids[i] = issue(p, OP_LOOKUP, 0, line_of(b, s, w), at + i);
            default: ids[i] = issue(p, OP_LOOKUP, 0, line_of(b, 100 + i, 0), at + i);
          endcase
        end
        expect_word(ids[1], response_word(ST_ALLOCATED), "damaged allocation");
        expect_word(ids[2], response_word(ST_HIT, S_EXCLUSIVE, one(9)),
                    $sformatf("bank %0d way %0d forwarded at distance 1", b, w));
        expect_word(ids[5], response_word(ST_HIT, S_EXCLUSIVE, one(9)),
                    $sformatf("bank %0d way %0d forwarded at distance 4", b, w));
        expect_word(ids[9], response_word(ST_UNCORRECTABLE),
                    $sformatf("bank %0d way %0d read from the array at distance 8", b, w));
        for (int i = 1; i < 12; i++)
          `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i, "damaged way stream not back to back");
      end
    wait_idle();
    check_registers();
    pulse_reset(1, 0, 31.007);
    wait_link();
    check_registers();
  endtask

  typedef struct {
    bit [2:0]  op;
    bit [4:0]  core;
    bit [31:0] addr;
    bit [63:0] word;
  } step_t;

  function automatic step_t step(bit [2:0] op, int core, bit [31:0] addr, bit [63:0] word);
    step_t result;
    result.op   = op;
    result.core = 5'(core);
    result.addr = addr;
    result.word = word;
    return result;
  endfunction

  function automatic void take(int port, step_t item);
    want(issue(port, item.op, item.core, item.addr), item.word);
  endfunction

  // Lines 0 to 3 fill an empty set, then four misses displace the victims
  // in the order of ways 0, 2, 1 and 3, which puts each tree bit at both
  // values. Each victim is freed by a writeback of its sharer, and the
  // displacing line is sent again.
  function automatic void fill_steps(int b, int s, output step_t steps [16]);
    int order [4] = '{0, 2, 1, 3};
    for (int k = 0; k < 4; k++)
      steps[k] = step(OP_READ_SHARED, k, line_of(b, s, k), response_word(ST_ALLOCATED));
    for (int i = 0; i < 4; i++) begin
      int w = order[i];
      steps[4 + 3 * i]     = step(OP_READ_SHARED, 4 + i, line_of(b, s, 4 + i),
                                  response_word(ST_DISPLACED, S_EXCLUSIVE, one(w), tag_of(b, s, w)));
      steps[4 + 3 * i + 1] = step(OP_WRITEBACK, w, line_of(b, s, w), response_word(ST_HIT, S_EVICTING, one(w)));
      steps[4 + 3 * i + 2] = step(OP_READ_SHARED, 4 + i, line_of(b, s, 4 + i), response_word(ST_ALLOCATED));
    end
  endfunction

  // Two sets of different groups take turns in each bank. A set's requests
  // are then two grants apart, so each one reads the tree bits from the
  // array and not from the update one grant ahead.
  task automatic sweep_sets(int first_set, int count);
    step_t steps [16];
    step_t other [16];
    for (int s = first_set; s < first_set + count / 2; s++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill_steps(b, s, steps);
        fill_steps(b, s + count / 2, other);
        for (int i = 0; i < 16; i++) begin
          take(port_of(b), steps[i]);
          take(port_of(b), other[i]);
        end
      end
    check_wanted("set sweep");
    check_log_counts(4 * count, "set sweep");
    commit();
  endtask

  // A hit in the neighbouring set of the same group, then a displacement
  // two grants later. The hit moves the tree bits of the neighbour only.
  // Even sets look up way 0 of set s + 1, which turns the victim of that
  // set to way 2, and odd sets look up way 2 of set s - 1. The victim is
  // freed and the same line allocated again, so the contents do not change.
  function automatic void neighbour_steps(int b, int s, output step_t steps [4]);
    int line   = (s % 2) ? 5 : 4;
    int seen   = (s % 2) ? 5 : 4;
    steps[0] = step(OP_LOOKUP, 0, line_of(b, s ^ 1, seen), response_word(ST_HIT, S_EXCLUSIVE, one(seen)));
    steps[1] = step(OP_READ_SHARED, 8, line_of(b, s, 8),
                    response_word(ST_DISPLACED, S_EXCLUSIVE, one(line), tag_of(b, s, line)));
    steps[2] = step(OP_WRITEBACK, line, line_of(b, s, line), response_word(ST_HIT, S_EVICTING, one(line)));
    steps[3] = step(OP_READ_SHARED, line, line_of(b, s, line), response_word(ST_ALLOCATED));
  endfunction

  task automatic neighbour_sweep();
    step_t steps [4];
    step_t other [4];
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        neighbour_steps(b, s, steps);
        neighbour_steps(b, s + 128, other);
        for (int i = 0; i < 4; i++) begin
          take(port_of(b), steps[i]);
          take(port_of(b), other[i]);
        end
      end
    check_wanted("neighbour sweep");
    check_log_counts(SETS, "neighbour sweep");
    commit();
  endtask

  // Way w of a swept set holds line way_line[w], exclusive to that core.
  int way_line [4] = '{4, 6, 5, 7};

  // A write to each directory macro, read back from the array at grant
  // distance 5, where the write and the read meet at one macro edge.
  task automatic macro_distance_five();
    int     ids [6];
    longint at;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int m = 0; m < 8; m++) begin
        int p = port_of(b);
        int w = m / 2;
        int s = 128 * (m % 2) + 64 + 8 * m;
        int k = way_line[w];
        at = cycle + 4;
        ids[0] = issue(p, OP_READ_SHARED, 5'(8 + m), line_of(b, s, k), at);
        for (int i = 1; i < 5; i++) ids[i] = issue(p, OP_LOOKUP, 0, line_of(b, s + i, 0), at + i);
        ids[5] = issue(p, OP_LOOKUP, 0, line_of(b, s, k), at + 5);
        expect_word(ids[5], response_word(ST_HIT, S_SHARED, one(k) | one(8 + m)),
                    $sformatf("bank %0d macro %0d read at distance 5", b, m));
        `CHECK(book.txns[ids[5]].granted == book.txns[ids[0]].granted + 5, "macro read not at distance 5");
      end
    wait_idle();
    commit();
  endtask

  // Every entry of sets 0 to 127 is updated once, so each log fills both
  // pairs of macros with 512 distinct old codewords. The rollback must
  // restore each of them.
  task automatic restore_both_pairs();
    bit [1:0] code;
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int w = 0; w < WAYS; w++)
          void'(issue(port_of(b), (s % 2) ? OP_READ_OWN : OP_READ_SHARED, 5'(16 + w), line_of(b, s, way_line[w])));
    wait_idle();
    check_log_counts(LOG_DEPTH, "full log");
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, "rollback of full logs not completed with done");
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int w = 0; w < WAYS; w++) begin
          int k = way_line[w];
          want(issue(port_of(b), OP_LOOKUP, 0, line_of(b, s, k)), response_word(ST_HIT, S_EXCLUSIVE, one(k)));
        end
    check_wanted("entry restored from a full log");
    check_registers();
  endtask

  // One single error at each bit of a record word in each bank, one arm per
  // append. The rollback corrects every record word and restores every
  // entry.
  task automatic record_word_errors(int pass);
    bit [1:0] code;
    int       id;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int position = 0; position < 32; position++) begin
        reg_write_task(A_ERR_INJECT, inject(b, 2, position, position));
        id = issue(port_of(b), OP_READ_SHARED, 5'(24 + pass), line_of(b, 128 + position, way_line[position % 4]));
        wait_txn(id);
      end
    wait_idle();
    check_log_counts(32, "record word errors");
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback with single record word errors ended with event %0d", code));
    for (int b = 0; b < NUM_BANKS; b++)
      for (int position = 0; position < 32; position++) begin
        int k = way_line[position % 4];
        want(issue(port_of(b), OP_LOOKUP, 0, line_of(b, 128 + position, k)),
             response_word(ST_HIT, S_EXCLUSIVE, one(k)));
      end
    check_wanted("entry restored through a corrected record word");
    check_registers();
    commit();
  endtask

  task automatic test_arrays();
    bit [31:0] status;
    release_resets();
    ecc_every_bank();
    sweep_sets(0, 128);
    sweep_sets(128, 128);
    neighbour_sweep();
    restore_both_pairs();
    macro_distance_five();

    // the epoch number is even in the first pass and odd in the second
    reg_read(A_STATUS, status);
    `CHECK(status[16] == 1'b0, "epoch number not even before the record word errors");
    record_word_errors(0);
    record_word_errors(1);
    check_hw_events();
  endtask

  // ==========================================================================
  // Run: protocol
  // ==========================================================================

  step_t plan [$];

  function automatic bit [21:0] tag_field(bit [31:0] addr);
    return {1'b0, addr[31:11]};
  endfunction

  // The steps of the plan go to one bank, spacing grants apart. Lookups of
  // sets 240 to 247, which stay empty, fill the gaps.
  task automatic run_plan(int b, int spacing, string what);
    int     ids [$];
    int     total = (plan.size() - 1) * spacing + 1;
    longint at    = cycle + 4;
    for (int j = 0; j < total; j++) begin
      if (j % spacing == 0)
        ids.push_back(issue(j % PORTS, plan[j / spacing].op, plan[j / spacing].core, plan[j / spacing].addr, at + j));
      else
        void'(issue(j % PORTS, OP_LOOKUP, 0, addr_of(b, 240 + j % 8, 21'h1F_0F00), at + j));
    end
    foreach (ids[i]) begin
      expect_word(ids[i], plan[i].word, $sformatf("%s, step %0d at distance %0d", what, i, spacing));
      `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i * spacing,
             $sformatf("%s, step %0d not granted at distance %0d", what, i, spacing));
    end
    plan.delete();
    wait_idle();
  endtask

  // Way 0 of set s takes line base, read by every core of victim_sharers,
  // and ways 1 to 3 the next three lines, read by first_core onwards. One
  // port keeps this order, which leaves way 0 as the victim.
  task automatic fill_set(int b, int s, bit [20:0] base, bit [31:0] victim_sharers, int first_core);
    for (int c = 0; c < 32; c++)
      if (victim_sharers[c]) void'(issue(0, OP_READ_SHARED, 5'(c), addr_of(b, s, base)));
    for (int k = 1; k < 4; k++)
      void'(issue(0, OP_READ_SHARED, 5'(first_core + k - 1), addr_of(b, s, base + 21'(k))));
    wait_idle();
  endtask

  // Victim V, exclusive to core 1, is displaced, freed by core 1's clean
  // evict and allocated again to core 0. A clean evict and a writeback of
  // core 1 that arrive after that must leave core 0's entry as it is.
  task automatic stale_clean_evict();
    int        b  = 6;
    int        s  = 33;
    bit [31:0] v  = addr_of(b, s, 21'h0_1A00);
    bit [31:0] w2 = addr_of(b, s, 21'h0_1A02);
    bit [31:0] n  = addr_of(b, s, 21'h0_1A04);
    bit [31:0] m  = addr_of(b, s, 21'h0_1A05);
    int        id;

    // V displaced
    fill_set(b, s, 21'h0_1A00, one(1), 2);
    id = issue(0, OP_READ_SHARED, 0, n);
    expect_word(id, response_word(ST_DISPLACED, S_EXCLUSIVE, one(1), tag_field(v)), "stale evict: V displaced");

    // V evicting
    id = issue(1, OP_READ_SHARED, 0, v);
    expect_word(id, response_word(ST_RETRY), "stale evict: read shared of V while evicting");
    id = issue(2, OP_READ_OWN, 0, v);
    expect_word(id, response_word(ST_RETRY), "stale evict: read own of V while evicting");
    id = issue(3, OP_READ_SHARED, 6, m);
    expect_word(id, response_word(ST_RETRY), "stale evict: sixth line while V is evicting");
    id = issue(0, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1)), "stale evict: lookup of evicting V");

    // freed by core 1, allocated again to core 0
    id = issue(1, OP_CLEAN_EVICT, 1, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1)), "stale evict: clean evict of the only sharer");
    id = issue(2, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_MISS), "stale evict: V invalid after its last sharer left");
    id = issue(3, OP_READ_SHARED, 0, v);
    expect_word(id, response_word(ST_ALLOCATED), "stale evict: V allocated again to core 0");

    // late messages of core 1
    id = issue(0, OP_CLEAN_EVICT, 1, v);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "stale evict: late clean evict of core 1");
    id = issue(1, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "stale evict: core 0 kept after the late clean evict");
    id = issue(2, OP_WRITEBACK, 1, v);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "stale evict: late writeback of core 1");
    id = issue(3, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "stale evict: core 0 kept after the late writeback");
    id = issue(0, OP_READ_OWN, 0, v);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "stale evict: read own of core 0");
    id = issue(1, OP_CLEAN_EVICT, 1, v);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(0)), "stale evict: late clean evict on a modified line");
    id = issue(2, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(0)), "stale evict: owner kept");

    // Every request since the displacement touched way 0, so the tree now
    // points at way 2.
    id = issue(3, OP_READ_SHARED, 0, n);
    expect_word(id, response_word(ST_DISPLACED, S_EXCLUSIVE, one(3), tag_field(w2)),
                "stale evict: displacing request sent again");
    wait_idle();

    // at speed, one set for each grant distance
    for (int d = 1; d <= 4; d++) begin
      int        s2 = 40 + d;
      bit [31:0] x  = addr_of(b, s2, 21'h0_1B00);
      fill_set(b, s2, 21'h0_1B00, one(1), 2);
      id = issue(0, OP_READ_SHARED, 0, addr_of(b, s2, 21'h0_1B04));
      expect_word(id, response_word(ST_DISPLACED, S_EXCLUSIVE, one(1), tag_field(x)), "stale evict: X displaced");
      plan.push_back(step(OP_CLEAN_EVICT, 1, x, response_word(ST_HIT, S_EVICTING, one(1))));
      plan.push_back(step(OP_READ_SHARED, 0, x, response_word(ST_ALLOCATED)));
      plan.push_back(step(OP_CLEAN_EVICT, 1, x, response_word(ST_HIT, S_EXCLUSIVE, one(0))));
      plan.push_back(step(OP_WRITEBACK, 1, x, response_word(ST_HIT, S_EXCLUSIVE, one(0))));
      plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_HIT, S_EXCLUSIVE, one(0))));
      run_plan(b, d, "stale evict at speed");
    end
  endtask

  // Victim V is shared by cores 0 to 2. Its way stays evicting through the
  // clean evict of core 0, a clean evict of a core that holds nothing and
  // the writeback of core 2, and is free only after core 1's clean evict.
  task automatic evicting_sharers();
    int        b = 1;
    int        s = 60;
    bit [31:0] v = addr_of(b, s, 21'h0_2B00);
    bit [31:0] n = addr_of(b, s, 21'h0_2B04);
    bit [31:0] m = addr_of(b, s, 21'h0_2B05);
    bit [31:0] a [4];
    int        id;
    for (int k = 0; k < 4; k++) a[k] = addr_of(b, s, 21'h0_2B00 + 21'(k));

    // V shared by three cores, then displaced
    fill_set(b, s, 21'h0_2B00, 32'h0000_0007, 8);
    id = issue(0, OP_READ_OWN, 5, n);
    expect_word(id, response_word(ST_DISPLACED, S_SHARED, one(0) | one(1) | one(2), tag_field(v)),
                "evicting sharers: V displaced");

    // core 0 leaves
    id = issue(1, OP_CLEAN_EVICT, 0, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(0) | one(1) | one(2)), "evicting sharers: clean evict of core 0");
    id = issue(2, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1) | one(2)), "evicting sharers: V evicting after core 0 left");
    id = issue(3, OP_READ_SHARED, 0, v);
    expect_word(id, response_word(ST_RETRY), "evicting sharers: read shared of V");
    id = issue(0, OP_READ_OWN, 3, v);
    expect_word(id, response_word(ST_RETRY), "evicting sharers: read own of V");
    id = issue(1, OP_READ_OWN, 5, n);
    expect_word(id, response_word(ST_RETRY), "evicting sharers: displacing request with two sharers left");
    id = issue(2, OP_READ_SHARED, 6, m);
    expect_word(id, response_word(ST_RETRY), "evicting sharers: another miss in the set");

    // a core that is not a sharer, then core 2
    id = issue(3, OP_CLEAN_EVICT, 7, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1) | one(2)), "evicting sharers: clean evict of a non-sharer");
    id = issue(0, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1) | one(2)), "evicting sharers: non-sharer changed nothing");
    id = issue(1, OP_WRITEBACK, 2, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1) | one(2)), "evicting sharers: writeback of core 2");
    id = issue(2, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1)), "evicting sharers: V evicting with core 1 left");
    id = issue(3, OP_READ_SHARED, 11, a[1]);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(8)), "evicting sharers: other line of the set served");
    id = issue(0, OP_READ_OWN, 5, n);
    expect_word(id, response_word(ST_RETRY), "evicting sharers: displacing request with one sharer left");

    // core 1, the last sharer, frees the way
    id = issue(1, OP_CLEAN_EVICT, 1, v);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(1)), "evicting sharers: clean evict of the last sharer");
    id = issue(2, OP_LOOKUP, 0, v);
    expect_word(id, response_word(ST_MISS), "evicting sharers: V invalid");
    id = issue(3, OP_CLEAN_EVICT, 1, v);
    expect_word(id, response_word(ST_MISS), "evicting sharers: clean evict after the way was freed");
    id = issue(0, OP_READ_OWN, 5, n);
    expect_word(id, response_word(ST_ALLOCATED), "evicting sharers: displacing request sent again");
    id = issue(1, OP_LOOKUP, 0, n);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(5)), "evicting sharers: new line owned");
    id = issue(2, OP_LOOKUP, 0, a[1]);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(8) | one(11)), "evicting sharers: way 1 kept");
    id = issue(3, OP_LOOKUP, 0, a[2]);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(9)), "evicting sharers: way 2 kept");
    id = issue(0, OP_LOOKUP, 0, a[3]);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(10)), "evicting sharers: way 3 kept");
    wait_idle();

    // at speed, four sharers, one set for each grant distance
    for (int d = 1; d <= 4; d++) begin
      int        s2 = 64 + d;
      bit [31:0] x  = addr_of(b, s2, 21'h0_2C00);
      bit [31:0] y  = addr_of(b, s2, 21'h0_2C04);
      fill_set(b, s2, 21'h0_2C00, 32'h0000_000F, 8);
      id = issue(1, OP_READ_OWN, 5, y);
      expect_word(id, response_word(ST_DISPLACED, S_SHARED, 32'h0000_000F, tag_field(x)),
                  "evicting sharers: X displaced");
      plan.push_back(step(OP_CLEAN_EVICT, 0, x, response_word(ST_HIT, S_EVICTING, 32'h0000_000F)));
      plan.push_back(step(OP_READ_SHARED, 6, x, response_word(ST_RETRY)));
      plan.push_back(step(OP_CLEAN_EVICT, 1, x, response_word(ST_HIT, S_EVICTING, 32'h0000_000E)));
      plan.push_back(step(OP_WRITEBACK, 2, x, response_word(ST_HIT, S_EVICTING, 32'h0000_000C)));
      plan.push_back(step(OP_READ_OWN, 5, y, response_word(ST_RETRY)));
      plan.push_back(step(OP_CLEAN_EVICT, 3, x, response_word(ST_HIT, S_EVICTING, 32'h0000_0008)));
      plan.push_back(step(OP_READ_OWN, 5, y, response_word(ST_ALLOCATED)));
      plan.push_back(step(OP_LOOKUP, 0, y, response_word(ST_HIT, S_MODIFIED, one(5))));
      plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_MISS)));
      run_plan(b, d, "evicting sharers at speed");
    end

    // an invalidate frees an evicting way with sharers left
    begin
      bit [31:0] x = addr_of(b, 70, 21'h0_2D00);
      bit [31:0] y = addr_of(b, 70, 21'h0_2D04);
      fill_set(b, 70, 21'h0_2D00, 32'h0000_0003, 8);
      id = issue(1, OP_READ_SHARED, 5, y);
      expect_word(id, response_word(ST_DISPLACED, S_SHARED, one(0) | one(1), tag_field(x)),
                  "evicting sharers: X displaced for the invalidate");
      plan.push_back(step(OP_INVALIDATE, 0, x, response_word(ST_HIT, S_EVICTING, one(0) | one(1))));
      plan.push_back(step(OP_READ_SHARED, 5, y, response_word(ST_ALLOCATED)));
      plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_MISS)));
      run_plan(b, 1, "evicting sharers, invalidate");
    end
  endtask

  // Clean evict, writeback and invalidate of entries whose flag is clear
  // need a record, so they are retried while the log holds 512 records.
  // After the commit they complete, and a rollback then restores them.
  task automatic full_log_retry();
    int        b      = 5;
    bit [31:0] xc     = addr_of(b, 250, 21'h0_3C00);
    bit [31:0] xw     = addr_of(b, 250, 21'h0_3C01);
    bit [31:0] xi     = addr_of(b, 250, 21'h0_3C02);
    bit [31:0] xs     = addr_of(b, 250, 21'h0_3C03);
    bit [31:0] e0     = addr_of(b, 251, 21'h0_3D00);
    bit [31:0] en     = addr_of(b, 251, 21'h0_3D04);
    bit [31:0] xh     = addr_of(b, 252, 21'h0_3E00);
    bit [31:0] absent = addr_of(b, 250, 21'h0_3CFF);
    bit [31:0] count;
    bit [31:0] hw_status;
    bit [1:0]  code;
    int        reports;
    int        id;

    // last epoch: shared, modified and exclusive entries, and an evicting victim
    void'(issue(0, OP_READ_SHARED, 1, xc));
    void'(issue(0, OP_READ_SHARED, 2, xc));
    void'(issue(0, OP_READ_OWN, 3, xw));
    void'(issue(0, OP_READ_SHARED, 4, xi));
    void'(issue(0, OP_READ_SHARED, 5, xs));
    void'(issue(0, OP_READ_SHARED, 14, xh));
    wait_idle();
    fill_set(b, 251, 21'h0_3D00, one(8) | one(9), 10);
    id = issue(2, OP_READ_SHARED, 13, en);
    expect_word(id, response_word(ST_DISPLACED, S_SHARED, one(8) | one(9), tag_field(e0)), "full log: victim displaced");
    commit();
    reports = model.hw_reports;

    // past high-water a first update is still served
    fill_log(b, 0, 500, 21'h0_0500);
    wait_idle();
    `CHECK(model.hw_reports == reports + 1, "full log: no high-water report at 448 records");
    check_hw_events();
    reg_read(A_HW_STATUS, hw_status);
    `CHECK(hw_status == (32'h1 << b), $sformatf("full log: HW_STATUS %08h after high-water", hw_status));
    id = issue(3, OP_CLEAN_EVICT, 14, xh);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(14)), "full log: clean evict above high-water");
    fill_log(b, 125, 11, 21'h0_0500);
    wait_idle();
    reg_read(A_LOG_COUNT + 12'(4 * b), count);
    `CHECK(count == LOG_DEPTH, $sformatf("full log: LOG_COUNT %0d, the setup needs 512", count));

    // log full: every write of a clear flag is retried
    id = issue(0, OP_CLEAN_EVICT, 1, xc);
    expect_word(id, response_word(ST_RETRY), "full log: clean evict");
    id = issue(1, OP_LOOKUP, 0, xc);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "full log: retried clean evict changed nothing");
    id = issue(2, OP_WRITEBACK, 3, xw);
    expect_word(id, response_word(ST_RETRY), "full log: writeback");
    id = issue(3, OP_LOOKUP, 0, xw);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "full log: retried writeback changed nothing");
    id = issue(0, OP_INVALIDATE, 0, xi);
    expect_word(id, response_word(ST_RETRY), "full log: invalidate");
    id = issue(1, OP_LOOKUP, 0, xi);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(4)), "full log: retried invalidate changed nothing");
    id = issue(2, OP_CLEAN_EVICT, 9, xs);
    expect_word(id, response_word(ST_RETRY), "full log: clean evict of a non-sharer");
    id = issue(3, OP_LOOKUP, 0, xs);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(5)), "full log: entry after the non-sharer's retry");
    id = issue(0, OP_CLEAN_EVICT, 8, e0);
    expect_word(id, response_word(ST_RETRY), "full log: clean evict of an evicting entry");
    id = issue(1, OP_WRITEBACK, 9, e0);
    expect_word(id, response_word(ST_RETRY), "full log: writeback of an evicting entry");
    id = issue(2, OP_INVALIDATE, 0, e0);
    expect_word(id, response_word(ST_RETRY), "full log: invalidate of an evicting entry");
    id = issue(3, OP_LOOKUP, 0, e0);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(8) | one(9)), "full log: evicting entry unchanged");
    id = issue(0, OP_READ_SHARED, 13, en);
    expect_word(id, response_word(ST_RETRY), "full log: displacing request while the victim is evicting");

    // misses write nothing
    id = issue(1, OP_CLEAN_EVICT, 1, absent);
    expect_word(id, response_word(ST_MISS), "full log: clean evict miss");
    id = issue(2, OP_WRITEBACK, 1, absent);
    expect_word(id, response_word(ST_MISS), "full log: writeback miss");
    id = issue(3, OP_INVALIDATE, 1, absent);
    expect_word(id, response_word(ST_MISS), "full log: invalidate miss");

    // entries logged in this epoch are served
    id = issue(0, OP_CLEAN_EVICT, 0, addr_of(b, 0, 21'h0_0500));
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(0)), "full log: clean evict of a logged entry");
    id = issue(1, OP_WRITEBACK, 1, addr_of(b, 0, 21'h0_0501));
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)), "full log: writeback of a logged entry");
    id = issue(2, OP_INVALIDATE, 0, addr_of(b, 0, 21'h0_0502));
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(2)), "full log: invalidate of a logged entry");
    for (int k = 0; k < 3; k++) begin
      id = issue(3, OP_LOOKUP, 0, addr_of(b, 0, 21'h0_0500 + 21'(k)));
      expect_word(id, response_word(ST_MISS), "full log: logged entry removed");
    end
    id = issue(0, OP_READ_SHARED, 20, addr_of(b, 0, 21'h0_05FF));
    expect_word(id, response_word(ST_ALLOCATED), "full log: allocation of a logged way");

    // A retried write must not be forwarded to the next request.
    plan.push_back(step(OP_CLEAN_EVICT, 1, xc, response_word(ST_RETRY)));
    plan.push_back(step(OP_LOOKUP, 0, xc, response_word(ST_HIT, S_SHARED, one(1) | one(2))));
    plan.push_back(step(OP_WRITEBACK, 3, xw, response_word(ST_RETRY)));
    plan.push_back(step(OP_LOOKUP, 0, xw, response_word(ST_HIT, S_MODIFIED, one(3))));
    plan.push_back(step(OP_INVALIDATE, 0, xi, response_word(ST_RETRY)));
    plan.push_back(step(OP_LOOKUP, 0, xi, response_word(ST_HIT, S_EXCLUSIVE, one(4))));
    run_plan(b, 1, "full log at speed");
    reg_read(A_LOG_COUNT + 12'(4 * b), count);
    `CHECK(count == LOG_DEPTH, $sformatf("full log: LOG_COUNT %0d after the retries", count));
    check_registers();

    // the commit drains the log, and the same requests complete
    commit();
    reg_read(A_HW_STATUS, hw_status);
    `CHECK(hw_status == 0, $sformatf("full log: HW_STATUS %08h after the commit", hw_status));
    id = issue(1, OP_CLEAN_EVICT, 1, xc);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "drained log: clean evict");
    id = issue(2, OP_LOOKUP, 0, xc);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(2)), "drained log: core 1 removed");
    id = issue(3, OP_WRITEBACK, 3, xw);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "drained log: writeback");
    id = issue(0, OP_LOOKUP, 0, xw);
    expect_word(id, response_word(ST_MISS), "drained log: written-back line invalid");
    id = issue(1, OP_INVALIDATE, 0, xi);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(4)), "drained log: invalidate");
    id = issue(2, OP_LOOKUP, 0, xi);
    expect_word(id, response_word(ST_MISS), "drained log: invalidated line");
    id = issue(3, OP_CLEAN_EVICT, 9, xs);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(5)), "drained log: clean evict of a non-sharer");
    id = issue(0, OP_LOOKUP, 0, xs);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(5)), "drained log: non-sharer changed nothing");
    id = issue(1, OP_CLEAN_EVICT, 8, e0);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(8) | one(9)), "drained log: clean evict of the victim");
    id = issue(2, OP_LOOKUP, 0, e0);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(9)), "drained log: victim still evicting");
    id = issue(3, OP_WRITEBACK, 9, e0);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(9)), "drained log: writeback of the last sharer");
    id = issue(0, OP_READ_SHARED, 13, en);
    expect_word(id, response_word(ST_ALLOCATED), "drained log: displacing request sent again");
    wait_idle();
    reg_read(A_LOG_COUNT + 12'(4 * b), count);
    `CHECK(count == 5, $sformatf("full log: LOG_COUNT %0d after the drained requests, expected 5", count));

    // their records restore the epoch start
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, "full log: rollback not completed with done");
    id = issue(1, OP_LOOKUP, 0, xc);
    expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), "rollback: clean evict undone");
    id = issue(2, OP_LOOKUP, 0, xw);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "rollback: writeback undone");
    id = issue(3, OP_LOOKUP, 0, xi);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(4)), "rollback: invalidate undone");
    id = issue(0, OP_LOOKUP, 0, xs);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(5)), "rollback: unchanged entry");
    id = issue(1, OP_LOOKUP, 0, e0);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(8) | one(9)), "rollback: victim evicting again");
    id = issue(2, OP_LOOKUP, 0, en);
    expect_word(id, response_word(ST_MISS), "rollback: allocation undone");
    wait_idle();
    check_registers();
  endtask

  task automatic test_protocol();
    release_resets();
    stale_clean_evict();
    evicting_sharers();
    full_log_retry();
    check_hw_events();
    check_registers();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    book.seed(seed);
    for (int p = 0; p < PORTS; p++) begin
      credits[p]      = 0;
      credits_back[p] = 0;
      bypass[p]       = 0;
      gen_mode[p]     = 0;
    end
    foreach (pool_sets[b, i]) pool_sets[b][i] = i;
    foreach (pool_tags[i]) pool_tags[i] = 21'(i);
    $display("%s: seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   begin cycle_limit = 40000;  test_workload();    end
      "latency":    begin cycle_limit = 20000;  test_latency();     end
      "directory":  begin cycle_limit = 60000;  test_directory();   end
      "epoch":      begin cycle_limit = 100000; test_epoch();       end
      "ecc":        begin cycle_limit = 200000; test_ecc();         end
      "reset_core": begin cycle_limit = 60000;  test_reset_core();  end
      "reset_reg":  begin cycle_limit = 400000; test_reset_reg();   end
      "registers":  begin cycle_limit = 300000; test_registers();   end
      "random":     begin cycle_limit = 200000; test_random();      end
      "arrays":     begin cycle_limit = 200000; test_arrays();      end
      "protocol":   begin cycle_limit = 40000;  test_protocol();    end
      default: fail_msg($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    check_hw_events();
    finish_run();
  end

endmodule
