// ============================================================================
// gerfalcon_ha_tb.sv   self-checking top-level testbench of Gerfalcon-HA
// ============================================================================

// Checks count, and format their message only when they fail.
`define CHECK(condition, message) \
  do begin checks++; if (!(condition)) fail_msg(message); end while (0)

module gerfalcon_ha_tb;
  import gha_ref_pkg::*;
  import gha_bench_pkg::*;

  localparam int   K          = 2 * NUM_BANKS + 4;
  localparam int   CREDITS    = 8;
  localparam tag_t WIDEST_TAG = '1;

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

`ifdef GHA_FOUR_BANKS
  gerfalcon_ha4 dut (
`else
  gerfalcon_ha dut (
`endif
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

  // Runs paced by clk_reg need more core cycles at a shorter clk_core period,
  // so their limit, given at 0.9 ns, is scaled up and rounded up. It is never
  // scaled down, because part of such a run is still paced by clk_core.
  function automatic longint reg_paced(longint limit);
    longint period_ps = longint'(period_ns * 1000.0);
    if (period_ps >= 900) return limit;
    return (limit * 900 + period_ps - 1) / period_ps;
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
  int          ack_low_most = 0;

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
    $display("%s: responses hit %0d, allocated %0d, displaced %0d, nack %0d, retry %0d, uncorrectable %0d, miss %0d, unsupported %0d",
             test_name, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6], tally[7]);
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
    // The edge that sees reg_req low comes before the first counted sample,
    // so reg_ack may still be high in three samples.
    if (reg_req === 1'b0 && reg_ack === 1'b1 && rst_reg_n && rst_core_n) begin
      ack_low_wait++;
      if (ack_low_wait > ack_low_most) ack_low_most = ack_low_wait;
      if (ack_low_wait == 4)
        `CHECK(0, "reg_ack did not fall within 3 clk_reg cycles of the edge that saw reg_req low");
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
  longint  reg_req_cycle    = 0;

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
    reg_req_cycle = cycle;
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

  function automatic bit [31:0] addr_of(int bank, int set, tag_t tag);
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
  task automatic fill_log(int bank, int first_set, int count, tag_t tag_base);
    for (int i = 0; i < count; i++) begin
      int set = first_set + i / 4;
      void'(issue(i % PORTS, OP_READ_SHARED, 5'(i % 32), addr_of(bank, set, tag_base + tag_t'(i % 4))));
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  int        pool_sets [NUM_BANKS][4];
  tag_t pool_tags [8];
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
          bit [31:0] addr = addr_of(b, 16 * p + 1, 21'h1F_0000 + tag_t'(b));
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
      void'(issue(i % PORTS, OP_LOOKUP, 5'(i), addr_of(bank_of(6), i, tag_t'(i)), cycle + 4));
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
    t3 = addr_of(b, s, WIDEST_TAG);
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
    id = issue(3, 3'd6, 3, t0);            expect_word(id, response_word(ST_UNSUPPORTED), "opcode 6 unsupported on a miss");

    // fill the set, then displace (the victim is way 0 after ways 0 to 3
    // were allocated in order)
    id = issue(0, OP_READ_OWN, 5, t1);     expect_word(id, response_word(ST_ALLOCATED), "allocate way 0");
    id = issue(1, OP_READ_SHARED, 6, t2);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 1");
    id = issue(2, OP_READ_SHARED, 7, t3);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 2");
    id = issue(3, OP_READ_SHARED, 8, t4);  expect_word(id, response_word(ST_ALLOCATED), "allocate way 3");
    id = issue(0, 3'd7, 8, t3);
    expect_word(id, response_word(ST_UNSUPPORTED), "opcode 7 unsupported on a hit");
    // opcode 7 above left the tree bits alone, so the victim is way 0
    id = issue(1, OP_READ_SHARED, 9, t5);
    expect_word(id, response_word(ST_DISPLACED, S_MODIFIED, one(5), line_tag(t1)),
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
      bit [31:0] x  = addr_of(b, s2, WIDEST_TAG - 1);
      for (int c = 0; c < 32; c += 3) void'(issue(c % PORTS, OP_READ_SHARED, 5'(c), x));
      wait_idle();
      for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_OWN, 5'(20 + w), addr_of(b, s2, tag_t'(w))));
      wait_idle();
      // way 0 holds x, ways 1 to 3 were allocated after it
      id = issue(0, OP_READ_OWN, 31, addr_of(b, s2, 21'h0_7777));
      expect_word(id, response_word(ST_DISPLACED, S_SHARED, 32'h4924_9249, line_tag(x)),
                  "displacing read own returns a shared victim");
    end

    test_second_review_a();
    test_back_to_back_misses();
    test_forwarding();
    test_plru_forwarding();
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
    for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_SHARED, 5'(w), addr_of(b, s, tag_t'(16 + w))));
    wait_idle();
    at     = cycle + 4;
    first  = issue(0, OP_READ_OWN, 3, y, at);
    second = issue(1, OP_READ_OWN, 7, x, at + 1);
    expect_word(first, response_word(ST_DISPLACED, S_MODIFIED, one(5), line_tag(x)),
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
    for (int w = 1; w < 4; w++) void'(issue(w, OP_READ_SHARED, 5'(w), addr_of(b, s, tag_t'(32 + w))));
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
    int     b = bank_of(4);
    int     s = 12;
    int     first;
    int     second;
    longint at;
    for (int w = 0; w < 4; w++) void'(issue(0, OP_READ_SHARED, 5'(w), addr_of(b, s, tag_t'(w + 1))));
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
    int     b = bank_of(5);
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

  // A hit and then a miss to one full set, in adjacent slots from one port.
  // The miss reads the tree bits before the hit's S4 edge writes them, so its
  // victim is right only if S4 takes the hit's new bits. A lookup of way 0
  // first moves the victim to the far pair for hits on ways 2 and 3, so that
  // the old bits would name another way in every case.
  task automatic test_plru_forwarding();
    int banks [2] = '{1, bank_of(7)};
    foreach (banks[i])
      for (int h = 0; h < WAYS; h++) begin
        int        b     = banks[i];
        int        s     = 150 + h;
        bit [2:0]  op    = (h % 2) ? OP_READ_SHARED : OP_LOOKUP;
        bit [31:0] miss  = addr_of(b, s, 21'h0_5F00 + tag_t'(h));
        bit [31:0] line [WAYS];
        bit [2:0]  bits  = 0;
        int        stale;
        int        victim;
        int        first;
        int        second;
        longint    at;
        string     what = $sformatf("pseudo-LRU forwarding, bank %0d set %0d, %s hit on way %0d", b, s,
                                    (h % 2) ? "read shared" : "lookup", h);

        // full set
        for (int w = 0; w < WAYS; w++) begin
          line[w] = addr_of(b, s, 21'h0_5000 + tag_t'(16 * h + w));
          void'(issue(0, OP_READ_SHARED, 5'(w), line[w]));
          bits = tree_touch(bits, w);
        end
        if (h >= 2) begin
          void'(issue(0, OP_LOOKUP, 0, line[0]));
          bits = tree_touch(bits, 0);
        end
        wait_idle();
        stale  = tree_victim(bits);
        victim = tree_victim(tree_touch(bits, h));
        `CHECK(victim != stale, {what, ": the case does not tell the new tree bits from the old"});

        // hit, then the miss one slot behind
        at     = cycle + 4;
        first  = issue(2, op, 12, line[h], at);
        second = issue(2, OP_READ_SHARED, 13, miss, at + 1);
        expect_word(first, response_word(ST_HIT, S_EXCLUSIVE, one(h)), {what, ": hit"});
        expect_word(second, response_word(ST_DISPLACED, S_EXCLUSIVE, one(victim), tag_field(line[victim])),
                    $sformatf("%s: the miss must displace way %0d, not way %0d of the old bits", what, victim, stale));
        `CHECK(book.txns[second].granted == book.txns[first].granted + 1,
               {what, ": hit and miss not in adjacent slots"});
      end
    wait_idle();
  endtask

  // Every port sends to one bank each cycle, and to two banks alternately.
  task automatic test_contention();
    longint at = cycle + 4;
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++)
        void'(issue(p, (i % 3 == 0) ? OP_READ_SHARED : OP_LOOKUP, 5'(p), addr_of((i / 8) % 2, 3 + p, tag_t'(i % 8)), at));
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
    test_rollback_failed(bank_of(4), 3, 17);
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
        void'(issue(p, OP_READ_SHARED, 5'(p), addr_of(bank_of(2 * p), 40 + i % 6, tag_t'(i)), at - 4));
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
      bit [31:0] x  = addr_of(b, 40 + j, 21'h0_2200 + tag_t'(j));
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
    bit [31:0] x = addr_of(bank_of(6), 70, 21'h0_0777);
    int id;
    for (int i = 0; i < 16; i++)
      void'(issue(i % PORTS, OP_READ_OWN, 5'(i), addr_of(i % NUM_BANKS, 70 + i / 8, tag_t'(i))));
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

  // A bank's log at 511, then two first updates back to back. With four
  // banks the cases that follow use sets below 128 of every bank, so the log
  // is filled from set 128 there and the single lines move below it.
  task automatic test_log_full();
    int        b     = bank_of(5);
    int        fill  = (NUM_BANKS < 8) ? 128 : 0;
    int        apart = 128 - fill;
    int        first;
    int        second;
    int        id;
    longint    at;
    bit [31:0] x = addr_of(b, apart + 2, 21'h0_1111);
    bit [31:0] y = addr_of(b, apart + 3, 21'h0_2222);
    commit();
    fill_log(b, fill, 511, 21'h0_0400);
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
    id = issue(3, OP_READ_OWN, 4, addr_of(b, fill, 21'h0_0400));
    expect_status(id, ST_HIT, "update of a logged entry with the log full");
    id = issue(0, OP_READ_SHARED, 4, addr_of(b, apart + 12, 21'h0_0400));
    expect_word(id, response_word(ST_RETRY), "first update with the log full");
    wait_idle();
    check_registers();
    commit();
    id = issue(1, OP_READ_SHARED, 2, y);
    expect_word(id, response_word(ST_ALLOCATED), "update after the commit cleared the log");

    // two updates of one entry at distance 1 log once
    at     = cycle + 4;
    first  = issue(2, OP_READ_SHARED, 7, addr_of(b, apart + 22, 21'h33), at);
    second = issue(3, OP_READ_SHARED, 8, addr_of(b, apart + 22, 21'h33), at + 1);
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
    fill_log(bank_of(6), 0, 5, 21'h0_0A00);
    fill_log(bank_of(7), 0, 4, 21'h0_0A00);
    wait_idle();
    check_hw_events();
    check_registers();
    fill_log(bank_of(7), 1, 1, 21'h0_0B00);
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
    fill_log(far_bank(b), 10, 3, 21'h0_0D00);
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
    int        b = bank_of(4);
    int        id;
    int        first;
    int        second;
    longint    a;
    longint    at;
    bit [31:0] y = addr_of(b, 99, 21'h0_2655);
    for (int d = 0; d <= 5; d++) begin
      bit [31:0] x = addr_of(b, 90 + d, 21'h0_2600 + tag_t'(d));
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
    int        b = bank_of(7);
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
        void'(issue(p, OP_READ_SHARED, 1, addr_of(port_bank(p), 60 + k, 21'h0_4400)));
    wait_idle();
    commit();

    at = cycle + 8;
    for (int p = 0; p < PORTS; p++) begin
      old_ids[p] = issue(p, OP_READ_OWN, 2, addr_of(port_bank(p), 63, 21'h0_4400), at - 1);
      for (int k = 0; k < 3; k++)
        ids[p][k] = issue(p, OP_READ_OWN, 5'(3 + k), addr_of(port_bank(p), 60 + k, 21'h0_4400), at + 1 + k);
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
        id = issue(p, OP_LOOKUP, 0, addr_of(port_bank(p), 60 + k, 21'h0_4400));
        expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                    $sformatf("bank %0d entry granted %0d cycles after the commit restored", port_bank(p), 2 + k));
      end
      id = issue(p, OP_LOOKUP, 0, addr_of(port_bank(p), 63, 21'h0_4400));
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
    reg_write_task(A_ERR_INJECT, inject(bank_of(7), 2, 25, 25));
    id = issue(1, OP_READ_SHARED, 6, addr_of(bank_of(7), 240, 21'h0_4300));
    expect_word(id, response_word(ST_ALLOCATED), "append with bit 25 of its record word planted");
    wait_idle();
    reg_check(A_ERR_INJECT);
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback with a single error in the epoch field ended with event %0d", code));
    id = issue(2, OP_LOOKUP, 0, addr_of(3, 41, 21'h0_4300));
    expect_word(id, response_word(ST_MISS), "replay through a corrected epoch field");
    id = issue(3, OP_LOOKUP, 0, addr_of(bank_of(7), 240, 21'h0_4300));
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
    int       b = bank_of(6);

    // newest record of bank 6, one bit
    commit();
    fill_log(b, 20, 5, 21'h0_4000);
    fill_log(far_bank(b), 20, 3, 21'h0_4000);
    wait_idle();
    reg_write_task(A_ERR_INJECT, inject(b, 3, 3, 3));
    reg_check(A_ERR_INJECT);
    id = issue(0, OP_READ_OWN, 9, addr_of(b, 22, 21'h0_4100));
    expect_word(id, response_word(ST_ALLOCATED), "append with its epoch changed");
    wait_idle();
    reg_check(A_ERR_INJECT);
    reg_check(A_LOG_COUNT + 12'(4 * b));
    `CHECK(model.bank[b].log_count == 6 && model.bank[b].log_records[5].epoch_flips == 16'h0008,
           "stale record: the setup did not plant the newest record");
    run_command(CMD_ROLLBACK, code);
    expect_failed_until_reset(code, "record of another epoch in the newest record");

    // record 0 of bank 1, two bits, in epoch 2
    commit();
    commit();
    reg_write_task(A_ERR_INJECT, inject(1, 3, 0, 15));
    fill_log(1, 30, 6, 21'h0_4200);
    fill_log(far_bank(1), 30, 2, 21'h0_4200);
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
    reg_write_task(A_ERR_INJECT, inject(bank_of(5), 2, 9, 9));
    fill_log(bank_of(5), 50, 6, 21'h0_0F00);
    wait_idle();
    reg_check(A_ERR_INJECT);
    rollback();
    `CHECK(cmd_done_code == EV_DONE, "rollback with a corrected record word did not complete");
    id = issue(1, OP_LOOKUP, 0, addr_of(bank_of(5), 50, 21'h0_0F00));
    expect_word(id, response_word(ST_MISS), "replay with a corrected record word");
    wait_idle();
    check_registers();

    // target 3 with both bits past the epoch field: the arm is used up and
    // nothing is planted
    reg_write_task(A_ERR_INJECT, inject(bank_of(4), 3, 16, 40));
    reg_check(A_ERR_INJECT);
    fill_log(bank_of(4), 50, 3, 21'h0_0F10);
    wait_idle();
    reg_check(A_ERR_INJECT);
    rollback();
    `CHECK(cmd_done_code == EV_DONE, "rollback after target 3 beyond the epoch field did not complete");
    id = issue(2, OP_LOOKUP, 0, addr_of(bank_of(4), 50, 21'h0_0F10));
    expect_word(id, response_word(ST_MISS), "replay after target 3 beyond the epoch field");
    wait_idle();

    // single error in a logged old codeword shows after the rollback
    reg_write_task(A_ERR_INJECT, inject(bank_of(6), 1, 20, 20));
    id = issue(2, OP_READ_SHARED, 1, addr_of(bank_of(6), 60, 21'h0_1001));
    wait_idle();
    rollback();
    id = issue(3, OP_LOOKUP, 1, addr_of(bank_of(6), 60, 21'h0_1001));
    expect_word(id, response_word(ST_MISS), "restored way with a single error");
    wait_idle();
    reg_check(A_ECC_CORR + 12'(4 * bank_of(6)));

    // double error in a logged old codeword: uncorrectable until core reset
    reg_write_task(A_ERR_INJECT, inject(bank_of(7), 1, 0, 63));
    id = issue(0, OP_READ_SHARED, 1, addr_of(bank_of(7), 61, 21'h0_1002));
    wait_idle();
    rollback();
    id = issue(1, OP_LOOKUP, 1, addr_of(bank_of(7), 61, 21'h0_1002));
    expect_word(id, response_word(ST_UNCORRECTABLE), "restored way with a double error");
    wait_idle();
    check_registers();
    test_ecc_saturation();
    pulse_reset(1, 0, 31.007);
    wait_link();
    id = issue(1, OP_LOOKUP, 1, addr_of(bank_of(7), 61, 21'h0_1002));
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
        default: ids[i] = issue(3, OP_LOOKUP, 0, addr_of(3, 100 + i, tag_t'(i)), at + i);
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
        else                   ids[i] = issue(3, OP_LOOKUP, 0, addr_of(3, 120 + i, tag_t'(i)), at + i);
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

  // Both counters of every bank saturate at 16 bits. Each bank gets a single
  // error in set 90 and a double one in set 91, and the lookups go round the
  // banks so that the four ports of a cycle meet different banks.
  function automatic bit counters_saturated();
    for (int b = 0; b < NUM_BANKS; b++)
      if (model.bank[b].ecc_corrected != 16'hFFFF || model.bank[b].ecc_uncorrectable != 16'hFFFF) return 0;
    return 1;
  endfunction

  task automatic test_ecc_saturation();
    int id;
    int turn = 0;

    // planted errors
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_write_task(A_ERR_INJECT, inject(b, 0, 11, 11));
      id = issue(b % PORTS, OP_READ_SHARED, 1, addr_of(b, 90, 21'h0_1A00));
      expect_word(id, response_word(ST_ALLOCATED), $sformatf("bank %0d: allocation with a single error", b));
      cycles(10);
      reg_write_task(A_ERR_INJECT, inject(b, 0, 6, 52));
      id = issue(b % PORTS, OP_READ_SHARED, 1, addr_of(b, 91, 21'h0_1A01));
      expect_word(id, response_word(ST_ALLOCATED), $sformatf("bank %0d: allocation with a double error", b));
      cycles(10);
    end
    wait_idle();
    check_registers();

    // lookups up to saturation
    while (!counters_saturated()) begin
      for (int p = 0; p < PORTS; p++)
        if (book.pending[p].size() < 8) begin
          void'(issue(p, OP_LOOKUP, 5'(p), addr_of(turn % NUM_BANKS, 90 + (turn / NUM_BANKS) % 2, tag_t'(turn))));
          turn++;
        end
      @(sampled);
    end

    // past saturation
    for (int i = 0; i < 2 * NUM_BANKS * 64; i++) begin
      while (book.pending[turn % PORTS].size() >= 8) @(sampled);
      void'(issue(turn % PORTS, OP_LOOKUP, 0, addr_of(turn % NUM_BANKS, 90 + (turn / NUM_BANKS) % 2, tag_t'(turn))));
      turn++;
    end
    wait_idle();
    `CHECK(counters_saturated(), "counters did not saturate in the model");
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
        void'(issue(p, (i % 2) ? OP_READ_SHARED : OP_LOOKUP, 5'(i), addr_of((p + i) % NUM_BANKS, i, tag_t'(p))));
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
    fill_log(bank_of(4), 0, 200, 21'h0_0200);
    wait_idle();
    command(CMD_ROLLBACK, a);
    cycles(40);
    pulse_reset(1, 0, 30.009);
    #(60.013ns);
    pulse_reset(1, 0, 33.001);
    wait_link();
    `CHECK(epoch_cmd_ready === 1'b1, "epoch_cmd_ready low after the reset");
    id = issue(2, OP_LOOKUP, 0, addr_of(bank_of(4), 0, 21'h0_0200));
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
    $display("reset_reg: reg_ack seen high in at most %0d samples after reg_req", ack_low_most);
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
    foreach (pool_tags[i]) pool_tags[i] = tag_t'(rand64());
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
    return addr_of(bank, set, tag_t'((bank << 17) | (set << 4) | k));
  endfunction

  function automatic bit [ENTRY_TAG_W-1:0] tag_of(int bank, int set, int k);
    return line_tag(line_of(bank, set, k));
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

  function automatic bit [ENTRY_TAG_W-1:0] tag_field(bit [31:0] addr);
    return line_tag(addr);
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
  task automatic fill_set(int b, int s, tag_t base, bit [31:0] victim_sharers, int first_core);
    for (int c = 0; c < 32; c++)
      if (victim_sharers[c]) void'(issue(0, OP_READ_SHARED, 5'(c), addr_of(b, s, base)));
    for (int k = 1; k < 4; k++)
      void'(issue(0, OP_READ_SHARED, 5'(first_core + k - 1), addr_of(b, s, base + tag_t'(k))));
    wait_idle();
  endtask

  // Victim V, exclusive to core 1, is displaced, freed by core 1's clean
  // evict and allocated again to core 0. A clean evict and a writeback of
  // core 1 that arrive after that must leave core 0's entry as it is.
  task automatic stale_clean_evict();
    int        b  = bank_of(6);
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
    for (int k = 0; k < 4; k++) a[k] = addr_of(b, s, 21'h0_2B00 + tag_t'(k));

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
  // After the commit they complete, and a rollback then restores them. With
  // four banks, bank 1 holds the sets of the cases before, so bank 3 is used.
  task automatic full_log_retry();
    int        b      = bank_of(5, 3);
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
      id = issue(3, OP_LOOKUP, 0, addr_of(b, 0, 21'h0_0500 + tag_t'(k)));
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
  // Run: unsupported (release 1.2)
  // ==========================================================================

  // Opcodes 6 and 7 are answered unsupported, status 7 with every other
  // field zero, and change nothing: no write, no logged flag, no record and
  // no pseudo-LRU update. A nack goes before them; they go before
  // uncorrectable, retry, hit and miss. The array is still read, so the ECC
  // counters count them as they count a lookup of the same set. Besides the
  // explicit expectations below, every response is held against the model.

  // The bench's own copy of the pseudo-LRU tree of interface 3.4, so that the
  // victim expectations do not rest on the model alone.
  function automatic bit [2:0] tree_touch(bit [2:0] bits, int way);
    if (way < 2) begin
      bits[0] = 1'b1;
      bits[1] = (way == 0);
    end else begin
      bits[0] = 1'b0;
      bits[2] = (way == 2);
    end
    return bits;
  endfunction

  function automatic int tree_victim(bit [2:0] bits);
    if (!bits[0]) return bits[1] ? 1 : 0;
    return bits[2] ? 3 : 2;
  endfunction

  function automatic bit [2:0] unsup_op(int k);
    return (k % 2) ? OP_UNSUPPORTED_7 : OP_UNSUPPORTED_6;
  endfunction

  task automatic expect_unsupported(int id, string what);
    expect_word(id, response_word(ST_UNSUPPORTED), what);
  endtask

  // Opcodes 6 and 7, miss and hit, from every port to every bank, one at a
  // time with the fixed latency, then at the saturated rate.
  task automatic unsup_ports_banks();
    int        id;
    bit [31:0] count;
    longint    at;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bit [31:0] x = addr_of(b, 5, 21'h0_6000 + tag_t'(b));
      bit [31:0] m = addr_of(b, 6, 21'h0_6100 + tag_t'(b));
      id = issue(b % PORTS, OP_READ_SHARED, 5'(b), x);
      expect_word(id, response_word(ST_ALLOCATED), "unsupported, every port: setup");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++) begin
          bit [2:0] op  = unsup_op(k);
          bit       hit = k / 2;
          longint   latency;
          id = issue(p, op, 5'(8 + p + k), hit ? x : m, cycle + 3);
          expect_unsupported(id, $sformatf("opcode %0d, %s, bank %0d, port %0d", op, hit ? "hit" : "miss", b, p));
          latency = book.txns[id].answered - book.txns[id].presented - 1;
          `CHECK(book.txns[id].granted == book.txns[id].presented + 1,
                 $sformatf("opcode %0d bank %0d port %0d: uncontended grant %0d cycles after presentation", op, b, p,
                           book.txns[id].granted - book.txns[id].presented));
          `CHECK(latency == 11, $sformatf("opcode %0d bank %0d port %0d: latency %0d edges", op, b, p, latency));
        end
      id = issue((b + 1) % PORTS, OP_LOOKUP, 0, x);
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(b)),
                  $sformatf("bank %0d: entry unchanged after unsupported hits", b));
      id = issue((b + 2) % PORTS, OP_LOOKUP, 0, m);
      expect_word(id, response_word(ST_MISS), $sformatf("bank %0d: unsupported misses allocate nothing", b));
    end

    // every port to one bank in every cycle, then to all banks
    at = cycle + 4;
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++) begin
        int b = (i < 24) ? 3 : (i + p) % NUM_BANKS;
        void'(issue(p, unsup_op(i + p), 5'(p + i), (i % 3 == 0) ? addr_of(b, 6, 21'h0_6100 + tag_t'(b))
                                                                 : addr_of(b, 5, 21'h0_6000 + tag_t'(b)), at));
      end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_read(A_LOG_COUNT + 12'(4 * b), count);
      `CHECK(count == 1, $sformatf("bank %0d: LOG_COUNT %0d after unsupported requests, expected 1", b, count));
    end
    check_registers();
  endtask

  // A full set whose victim is steered by lookups, then opcode op hits way h,
  // which as a lookup would move the victim. The next miss must displace the
  // victim as if the opcode had not come. spacing 0 sends the requests one at
  // a time, otherwise opcode and miss go spacing grants apart.
  task automatic unsup_plru(int b, int s, bit [2:0] op, int cfg, int spacing);
    int        order [2];
    int        h;
    int        v;
    int        id;
    bit [2:0]  bits = 0;
    bit [31:0] line [4];
    bit [31:0] n  = addr_of(b, s, 21'h0_7F00 + tag_t'(s));
    bit [31:0] n2 = addr_of(b, s, 21'h0_7E00 + tag_t'(s));
    string     what = $sformatf("unsupported pseudo-LRU, opcode %0d, bank %0d set %0d, case %0d, spacing %0d",
                                op, b, s, cfg, spacing);
    if (cfg < 2) order = '{1, 3};
    else         order = '{2, 0};
    h = (cfg == 0) ? 0 : (cfg == 1) ? 1 : (cfg == 2) ? 3 : 2;
    for (int w = 0; w < WAYS; w++) begin
      line[w] = addr_of(b, s, 21'h0_7000 + tag_t'(16 * s + w));
      void'(issue(0, OP_READ_SHARED, 5'(w), line[w]));
      bits = tree_touch(bits, w);
    end
    wait_idle();
    foreach (order[i]) begin
      id = issue(1, OP_LOOKUP, 0, line[order[i]]);
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(order[i])), {what, ": steering lookup"});
      bits = tree_touch(bits, order[i]);
    end
    v = tree_victim(bits);
    `CHECK(tree_victim(tree_touch(bits, h)) != v, {what, ": the case does not tell unsupported from lookup"});
    if (spacing == 0) begin
      id = issue(2, op, 9, line[h]);
      expect_unsupported(id, {what, ": hit"});
      id = issue(3, op, 9, n);
      expect_unsupported(id, {what, ": miss in the full set"});
      id = issue(0, OP_READ_SHARED, 10, n);
      expect_word(id, response_word(ST_DISPLACED, S_EXCLUSIVE, one(v), tag_field(line[v])),
                  {what, ": the miss displaces the victim of before the opcode"});
    end else begin
      plan.push_back(step(op, 9, line[h], response_word(ST_UNSUPPORTED)));
      plan.push_back(step(OP_READ_SHARED, 10, n, response_word(ST_DISPLACED, S_EXCLUSIVE, one(v), tag_field(line[v]))));
      run_plan(b, spacing, what);
    end

    // way v is evicting now
    id = issue(1, op, 11, line[v]);
    expect_unsupported(id, {what, ": hit on the evicting entry"});
    id = issue(2, op, 11, n2);
    expect_unsupported(id, {what, ": miss in a full set with an evicting way"});
    id = issue(3, op, 10, n);
    expect_unsupported(id, {what, ": the displacing line while its victim is evicting"});
    id = issue(0, OP_READ_SHARED, 11, n2);
    expect_word(id, response_word(ST_RETRY), {what, ": a read shared in the same set is retried"});
    for (int w = 0; w < WAYS; w++) begin
      id = issue(w, OP_LOOKUP, 0, line[w]);
      expect_word(id, response_word(ST_HIT, (w == v) ? S_EVICTING : S_EXCLUSIVE, one(w)),
                  $sformatf("%s: way %0d unchanged", what, w));
    end
    id = issue(1, OP_WRITEBACK, 5'(v), line[v]);
    expect_word(id, response_word(ST_HIT, S_EVICTING, one(v)), {what, ": writeback frees the evicting way"});
    id = issue(2, op, 10, n);
    expect_unsupported(id, {what, ": miss with the way free again"});
    id = issue(3, OP_READ_SHARED, 10, n);
    expect_word(id, response_word(ST_ALLOCATED), {what, ": displacing request sent again"});
    wait_idle();
  endtask

  // One line, updated and then hit by opcode op at grant distances 1 to 5,
  // and hit by op and then updated. The update after op must still append a
  // record, and the rollback must restore the value from before it.
  task automatic unsup_forwarding();
    int b = 2;
    for (int d = 1; d <= 5; d++)
      for (int k = 0; k < 2; k++) begin
        bit [2:0]  op = unsup_op(k + d);
        int        s  = 160 + 2 * d + k;
        bit [31:0] x  = addr_of(b, s, 21'h0_5100 + tag_t'(s));
        bit [31:0] count;
        int        id;
        string     what = $sformatf("unsupported forwarding, opcode %0d, distance %0d", op, d);
        commit();
        id = issue(0, OP_READ_SHARED, 1, x);
        expect_word(id, response_word(ST_ALLOCATED), {what, ": setup"});

        // read shared, then the opcode
        plan.push_back(step(OP_READ_SHARED, 2, x, response_word(ST_HIT, S_EXCLUSIVE, one(1))));
        plan.push_back(step(op, 3, x, response_word(ST_UNSUPPORTED)));
        plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_HIT, S_SHARED, one(1) | one(2))));
        run_plan(b, d, {what, ", write then opcode"});

        // the opcode, then read own, then the opcode again, in a new epoch
        commit();
        plan.push_back(step(op, 4, x, response_word(ST_UNSUPPORTED)));
        plan.push_back(step(OP_READ_OWN, 5, x, response_word(ST_HIT, S_SHARED, one(1) | one(2))));
        plan.push_back(step(op, 6, x, response_word(ST_UNSUPPORTED)));
        plan.push_back(step(OP_LOOKUP, 0, x, response_word(ST_HIT, S_MODIFIED, one(5))));
        run_plan(b, d, {what, ", opcode then write"});
        reg_read(A_LOG_COUNT + 12'(4 * b), count);
        `CHECK(count == 1, $sformatf("%s: LOG_COUNT %0d, expected 1 (the read own's record only)", what, count));
        rollback();
        `CHECK(cmd_done_code == EV_DONE, {what, ": rollback not completed with done"});
        id = issue(1, OP_LOOKUP, 0, x);
        expect_word(id, response_word(ST_HIT, S_SHARED, one(1) | one(2)), {what, ": rollback restores the read own"});
        wait_idle();
      end
    commit();
  endtask

  // A log of 512 records: unsupported, never retry, and nothing appended.
  // With four banks the cases that follow use sets below 128 of every bank,
  // so the log is filled from set 128 there and the single lines move below.
  task automatic unsup_full_log();
    int        b        = bank_of(5);
    int        fill     = (NUM_BANKS < 8) ? 128 : 0;
    int        apart    = 128 - fill;
    bit [31:0] old_line = addr_of(b, apart + 72, 21'h0_5A00);
    bit [31:0] absent   = addr_of(b, apart + 73, 21'h0_5A01);
    bit [31:0] count;
    int        id;
    id = issue(0, OP_READ_OWN, 3, old_line);
    expect_word(id, response_word(ST_ALLOCATED), "unsupported, full log: setup");
    commit();
    fill_log(b, fill, LOG_DEPTH, 21'h0_5800);
    wait_idle();
    reg_read(A_LOG_COUNT + 12'(4 * b), count);
    `CHECK(count == LOG_DEPTH, $sformatf("unsupported, full log: LOG_COUNT %0d, the setup needs 512", count));
    for (int k = 0; k < 2; k++) begin
      bit [2:0] op = unsup_op(k);
      id = issue(1, op, 9, old_line);
      expect_unsupported(id, $sformatf("full log: opcode %0d hit on an entry whose flag is clear", op));
      id = issue(2, op, 9, addr_of(b, fill, 21'h0_5800));
      expect_unsupported(id, $sformatf("full log: opcode %0d hit on a logged entry", op));
      id = issue(3, op, 9, absent);
      expect_unsupported(id, $sformatf("full log: opcode %0d miss with a free way", op));
      id = issue(0, op, 9, addr_of(b, fill + 1, 21'h0_5BBB));
      expect_unsupported(id, $sformatf("full log: opcode %0d miss in a full set", op));
    end
    id = issue(1, OP_READ_SHARED, 9, absent);
    expect_word(id, response_word(ST_RETRY), "unsupported, full log: an allocation is retried");
    id = issue(2, OP_READ_SHARED, 9, old_line);
    expect_word(id, response_word(ST_RETRY), "unsupported, full log: an update of a clear flag is retried");
    id = issue(3, OP_LOOKUP, 0, old_line);
    expect_word(id, response_word(ST_HIT, S_MODIFIED, one(3)), "unsupported, full log: entry unchanged");
    wait_idle();
    reg_read(A_LOG_COUNT + 12'(4 * b), count);
    `CHECK(count == LOG_DEPTH, $sformatf("unsupported, full log: LOG_COUNT %0d after the requests", count));
    check_hw_events();
    check_registers();
    commit();
  endtask

  // One request on its own, with the change of both ECC counters of bank b
  // held against the given one.
  task automatic ecc_probe(int b, bit [2:0] op, bit [31:0] addr, bit [63:0] word, int d_corr, int d_uncorr,
                           string what);
    bit [31:0] c0, u0, c1, u1;
    int        id;
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), c0);
    reg_read(A_ECC_UNCORR + 12'(4 * b), u0);
    id = issue(b % PORTS, op, 5'(b + 3), addr);
    expect_word(id, word, what);
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), c1);
    reg_read(A_ECC_UNCORR + 12'(4 * b), u1);
    `CHECK(c1 - c0 == d_corr && u1 - u0 == d_uncorr,
           $sformatf("%s: ECC_CORRECTED +%0d, ECC_UNCORRECT +%0d, expected +%0d and +%0d", what, c1 - c0, u1 - u0,
                     d_corr, d_uncorr));
  endtask

  // A stream to bank 3: a write planted with an error, then probes of the
  // line at grant distances 1, 4, 5 and 8 (lookups, or opcodes 6 and 7), and
  // a lookup at 9. Forwarded ways (1 and 4) are not checked.
  task automatic ecc_stream(int s, int bit_a, int bit_b, bit unsup, output int d_corr, output int d_uncorr);
    int        b  = 3;
    int        p  = 3;
    bit [31:0] x  = addr_of(b, s, 21'h0_5E00 + tag_t'(s));
    bit        double_error = (bit_a != bit_b);
    bit [63:0] read_word = double_error ? response_word(ST_UNCORRECTABLE) : response_word(ST_HIT, S_EXCLUSIVE, one(1));
    string     what = $sformatf("unsupported ecc stream, %s error, %s probes", double_error ? "double" : "single",
                                unsup ? "opcode 6/7" : "lookup");
    int        ids [12];
    longint    at;
    bit [31:0] c0, u0, c1, u1;
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), c0);
    reg_read(A_ECC_UNCORR + 12'(4 * b), u0);
    reg_write_task(A_ERR_INJECT, inject(b, 0, bit_a, bit_b));
    at = cycle + 6;
    for (int i = 0; i < 12; i++) begin
      case (i)
        1:          ids[i] = issue(p, OP_READ_SHARED, 1, x, at + i);
        2, 5, 6, 9: ids[i] = issue(p, unsup ? unsup_op(i) : OP_LOOKUP, 0, x, at + i);
        10:         ids[i] = issue(p, OP_LOOKUP, 0, x, at + i);
        default:    ids[i] = issue(p, OP_LOOKUP, 0, addr_of(b, 240 + i % 8, 21'h1F_0F00), at + i);
      endcase
    end
    expect_word(ids[1], response_word(ST_ALLOCATED), {what, ": planted write"});
    expect_word(ids[2], unsup ? response_word(ST_UNSUPPORTED) : response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                {what, ": distance 1, forwarded"});
    expect_word(ids[5], unsup ? response_word(ST_UNSUPPORTED) : response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                {what, ": distance 4, forwarded"});
    expect_word(ids[6], unsup ? response_word(ST_UNSUPPORTED) : read_word, {what, ": distance 5, array"});
    expect_word(ids[9], unsup ? response_word(ST_UNSUPPORTED) : read_word, {what, ": distance 8, array"});
    expect_word(ids[10], read_word, {what, ": lookup at distance 9"});
    for (int i = 1; i < 12; i++)
      `CHECK(book.txns[ids[i]].granted == book.txns[ids[0]].granted + i, {what, ": stream not back to back"});
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), c1);
    reg_read(A_ECC_UNCORR + 12'(4 * b), u1);
    d_corr   = int'(c1 - c0);
    d_uncorr = int'(u1 - u0);
    `CHECK(d_corr == (double_error ? 0 : 3) && d_uncorr == (double_error ? 3 : 0),
           $sformatf("%s: ECC_CORRECTED +%0d, ECC_UNCORRECT +%0d", what, d_corr, d_uncorr));
  endtask

  task automatic unsup_ecc();
    bit [31:0] x  = addr_of(1, 9, 21'h0_5C00);
    bit [31:0] y  = addr_of(1, 9, 21'h0_5C01);
    bit [31:0] x2 = addr_of(2, 33, 21'h0_5D00);
    bit [31:0] y2 = addr_of(2, 33, 21'h0_5D01);
    int        id;
    int        dc [4];
    int        du [4];

    // single error: unsupported, counted as a lookup, the entry not rewritten
    reg_write_task(A_ERR_INJECT, inject(1, 0, 7, 7));
    id = issue(0, OP_READ_SHARED, 1, x);
    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: allocation with a single error");
    cycles(10);
    reg_check(A_ERR_INJECT);
    ecc_probe(1, OP_LOOKUP, x, response_word(ST_HIT, S_EXCLUSIVE, one(1)), 1, 0, "lookup of a corrected entry");
    ecc_probe(1, OP_UNSUPPORTED_6, x, response_word(ST_UNSUPPORTED), 1, 0, "opcode 6 hit on a corrected entry");
    ecc_probe(1, OP_UNSUPPORTED_7, x, response_word(ST_UNSUPPORTED), 1, 0, "opcode 7 hit on a corrected entry");
    ecc_probe(1, OP_UNSUPPORTED_6, y, response_word(ST_UNSUPPORTED), 1, 0, "opcode 6 miss, corrected way in the set");
    ecc_probe(1, OP_UNSUPPORTED_7, y, response_word(ST_UNSUPPORTED), 1, 0, "opcode 7 miss, corrected way in the set");
    ecc_probe(1, OP_LOOKUP, x, response_word(ST_HIT, S_EXCLUSIVE, one(1)), 1, 0,
              "corrected entry still in the array after opcodes 6 and 7");

    // double error: unsupported goes before uncorrectable, counted as a lookup
    reg_write_task(A_ERR_INJECT, inject(2, 0, 3, 40));
    id = issue(0, OP_READ_OWN, 1, x2);
    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: allocation with a double error");
    cycles(10);
    reg_check(A_ERR_INJECT);
    ecc_probe(2, OP_LOOKUP, x2, response_word(ST_UNCORRECTABLE), 0, 1, "lookup of an uncorrectable entry");
    ecc_probe(2, OP_UNSUPPORTED_6, x2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 6 hit on an uncorrectable entry");
    ecc_probe(2, OP_UNSUPPORTED_7, x2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 7 hit on an uncorrectable entry");
    ecc_probe(2, OP_UNSUPPORTED_6, y2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 6 miss in an uncorrectable set");
    ecc_probe(2, OP_UNSUPPORTED_7, y2, response_word(ST_UNSUPPORTED), 0, 1, "opcode 7 miss in an uncorrectable set");
    ecc_probe(2, OP_LOOKUP, x2, response_word(ST_UNCORRECTABLE), 0, 1, "uncorrectable entry after opcodes 6 and 7");
    ecc_probe(2, OP_READ_SHARED, y2, response_word(ST_UNCORRECTABLE), 0, 1, "uncorrectable set changes nothing");

    // a single error in way 0 and a double error in way 1 of one set: both
    // counters step, for a lookup and for opcodes 6 and 7 alike
    reg_write_task(A_ERR_INJECT, inject(1, 0, 9, 9));
    id = issue(0, OP_READ_SHARED, 1, addr_of(1, 12, 21'h0_5C10));
    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: way 0 with a single error");
    wait_idle();
    reg_write_task(A_ERR_INJECT, inject(1, 0, 2, 50));
    id = issue(0, OP_READ_SHARED, 2, addr_of(1, 12, 21'h0_5C11));
    expect_word(id, response_word(ST_ALLOCATED), "unsupported ecc: way 1 with a double error");
    cycles(10);
    ecc_probe(1, OP_LOOKUP, addr_of(1, 12, 21'h0_5C10), response_word(ST_UNCORRECTABLE), 1, 1,
              "lookup of a set with a corrected and an uncorrectable way");
    ecc_probe(1, OP_UNSUPPORTED_6, addr_of(1, 12, 21'h0_5C10), response_word(ST_UNSUPPORTED), 1, 1,
              "opcode 6 in a set with a corrected and an uncorrectable way");
    ecc_probe(1, OP_UNSUPPORTED_7, addr_of(1, 12, 21'h0_5C12), response_word(ST_UNSUPPORTED), 1, 1,
              "opcode 7 miss in a set with a corrected and an uncorrectable way");

    // streams with forwarded and array reads, opcodes against lookups
    ecc_stream(77, 12, 13, 0, dc[0], du[0]);
    ecc_stream(78, 12, 13, 1, dc[1], du[1]);
    ecc_stream(79, 30, 30, 0, dc[2], du[2]);
    ecc_stream(80, 30, 30, 1, dc[3], du[3]);
    `CHECK(dc[1] == dc[0] && du[1] == du[0], "double error stream: opcodes 6/7 not counted as lookups");
    `CHECK(dc[3] == dc[2] && du[3] == du[2], "single error stream: opcodes 6/7 not counted as lookups");
    check_registers();
  endtask

  // Requests granted one cycle before to 150 cycles after a rollback's
  // acceptance, with a log of 200 records in bank 4, so that the last ones
  // meet the replay. From a+1 until the done event they get nack.
  task automatic unsup_rollback();
    int        b = bank_of(4);
    bit [31:0] x = addr_of(b, 60, 21'h0_5F00);
    int        offsets [10] = '{-1, 0, 1, 2, 5, 12, 30, 60, 100, 150};
    int        ids [10];
    longint    a;
    longint    at;
    int        id;
    id = issue(0, OP_READ_SHARED, 2, x);
    expect_word(id, response_word(ST_ALLOCATED), "unsupported rollback: setup");
    commit();
    fill_log(b, 0, 200, 21'h0_5F10);
    wait_idle();
    at = cycle + 8;
    foreach (offsets[i])
      ids[i] = issue(i % PORTS, unsup_op(i), 5'(i), (i % 2) ? x : addr_of(i % NUM_BANKS, 61, 21'h0_5FF0),
                     at + offsets[i] - 1);
    command(CMD_ROLLBACK, a, at);
    `CHECK(a == at, "unsupported rollback: rollback not accepted in the planned cycle");
    wait_command();
    `CHECK(cmd_done_code == EV_DONE, "unsupported rollback: rollback not completed with done");
    $display("unsupported: rollback accepted at %0d, done seen at %0d", a, cmd_done_cycle);
    foreach (offsets[i]) begin
      bit during = offsets[i] >= 1;
      wait_txn(ids[i]);
      `CHECK(book.txns[ids[i]].granted == a + offsets[i],
             $sformatf("unsupported rollback: request granted %0d cycles after the acceptance, planned %0d",
                       book.txns[ids[i]].granted - a, offsets[i]));
      if (during)
        `CHECK(book.txns[ids[i]].granted < cmd_done_cycle,
               $sformatf("unsupported rollback: request planned %0d cycles after the acceptance not granted before the done event",
                         offsets[i]));
      expect_word(ids[i], response_word(during ? ST_NACK : ST_UNSUPPORTED),
                  $sformatf("opcode %0d granted %0d cycles after a rollback's acceptance%s", unsup_op(i), offsets[i],
                            offsets[i] >= 30 ? ", during the replay" : ""));
    end
    for (int k = 0; k < 2; k++) begin
      id = issue(k, unsup_op(k), 1, x);
      expect_unsupported(id, $sformatf("opcode %0d after the rollback", unsup_op(k)));
    end
    id = issue(2, OP_LOOKUP, 0, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(2)), "unsupported rollback: entry of the last epoch kept");
    id = issue(3, OP_LOOKUP, 0, addr_of(b, 0, 21'h0_5F10));
    expect_word(id, response_word(ST_MISS), "unsupported rollback: allocation of the epoch undone");
    wait_idle();
    check_registers();
  endtask

  // After a failed rollback opcodes 6 and 7 get nack on every port and bank,
  // until the core reset.
  task automatic unsup_failed_rollback();
    int        b = bank_of(7);
    bit [31:0] x = addr_of(b, 70, 21'h0_6200);
    bit [1:0]  code;
    int        id;
    id = issue(0, OP_READ_SHARED, 1, x);
    expect_word(id, response_word(ST_ALLOCATED), "unsupported failed rollback: setup");
    commit();
    reg_write_task(A_ERR_INJECT, inject(b, 2, 5, 28));
    fill_log(b, 10, 5, 21'h0_6210);
    wait_idle();
    reg_check(A_ERR_INJECT);
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_ROLLBACK_FAILED, "unsupported failed rollback: the rollback did not fail");
    reg_check(A_STATUS);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++) begin
        id = issue(p, unsup_op(k), 5'(p), x);
        expect_word(id, response_word(ST_NACK), $sformatf("opcode %0d hit after a failed rollback, port %0d",
                                                          unsup_op(k), p));
      end
    for (int bb = 0; bb < NUM_BANKS; bb++) begin
      id = issue(bb % PORTS, unsup_op(bb), 5'(bb), addr_of(bb, 71, 21'h0_6300));
      expect_word(id, response_word(ST_NACK), $sformatf("opcode %0d after a failed rollback, bank %0d",
                                                        unsup_op(bb), bb));
    end
    cycles(20);
    pulse_reset(1, 0, 31.007);
    wait_link();
    reg_check(A_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      id = issue(p, unsup_op(p), 5'(p), x);
      expect_unsupported(id, $sformatf("opcode %0d after the core reset, port %0d", unsup_op(p), p));
    end
    id = issue(0, OP_LOOKUP, 0, x);
    expect_word(id, response_word(ST_MISS), "unsupported failed rollback: directory swept");
    wait_idle();
  endtask

  task automatic test_unsupported();
    release_resets();
    unsup_ports_banks();
    for (int k = 0; k < 8; k++)
      unsup_plru(bank_of(6), 130 + k, unsup_op(k / 4 + k), k % 4, 0);
    for (int d = 1; d <= 5; d++)
      for (int k = 0; k < 2; k++)
        unsup_plru(bank_of(6), 140 + 2 * d + k, unsup_op(k), (d + 2 * k) % 4, d);
    unsup_forwarding();
    unsup_full_log();
    unsup_ecc();
    unsup_rollback();
    unsup_failed_rollback();
    check_hw_events();
    check_registers();
  endtask

  // ==========================================================================
  // Run: missing_bank
  // ==========================================================================

  // ERR_INJECT names the bank numbers 0 to 7 in turn. A bank that is present
  // stays armed until its next directory write takes the error. A write that
  // names a missing bank (4 to 7 with four banks) is refused: bit 31 reads 0
  // at once, and no bank plants anything, whichever target it names.

  task automatic inject_present(int b);
    int        other = (b + 1) % NUM_BANKS;
    bit [31:0] x     = addr_of(b, 30 + b, 21'h0_7200);
    bit [31:0] value;
    bit [31:0] old_count;
    bit [31:0] new_count;
    int        id;
    reg_read(A_ECC_CORR + 12'(4 * b), old_count);
    reg_write_task(A_ERR_INJECT, inject(b, 0, 6 + b, 6 + b));
    reg_read(A_ERR_INJECT, value);
    `CHECK(value[31] == 1'b1, $sformatf("bank %0d: ERR_INJECT reads %08h right after the write", b, value));

    // a write to another bank and a lookup in this one plant nothing
    id = issue(b % PORTS, OP_READ_SHARED, 1, addr_of(other, 20 + b, 21'h0_7100));
    expect_word(id, response_word(ST_ALLOCATED), $sformatf("bank %0d armed: allocation in bank %0d", b, other));
    id = issue((b + 1) % PORTS, OP_LOOKUP, 0, x);
    expect_word(id, response_word(ST_MISS), $sformatf("bank %0d armed: lookup", b));
    wait_idle();
    reg_read(A_ERR_INJECT, value);
    `CHECK(value[31] == 1'b1, $sformatf("bank %0d: ERR_INJECT reads %08h before the bank wrote its directory", b,
                                        value));

    // the bank's next directory write takes the error
    id = issue((b + 2) % PORTS, OP_READ_SHARED, 2, x);
    expect_word(id, response_word(ST_ALLOCATED), $sformatf("bank %0d armed: allocation", b));
    wait_idle();
    reg_read(A_ERR_INJECT, value);
    `CHECK(value[31] == 1'b0, $sformatf("bank %0d: ERR_INJECT reads %08h after the planted write", b, value));
    id = issue((b + 3) % PORTS, OP_LOOKUP, 0, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(2)), $sformatf("bank %0d: planted error corrected", b));
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), new_count);
    `CHECK(new_count == old_count + 1, $sformatf("bank %0d: ECC_CORRECTED went from %0d to %0d over one planted error", b,
                                          old_count, new_count));
  endtask

  // Bits 5 and 12 are a double error in every target: the directory entry
  // and the old codeword read uncorrectable, and a record word or an epoch
  // field so changed fails the next rollback.
  task automatic inject_missing(int number);
    bit [31:0] written = inject(number, number % 4, 5, 12);
    bit [31:0] corrected [NUM_BANKS];
    bit [31:0] damaged   [NUM_BANKS];
    bit [31:0] value;
    int        id;
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_read(A_ECC_CORR + 12'(4 * b), corrected[b]);
      reg_read(A_ECC_UNCORR + 12'(4 * b), damaged[b]);
    end
    reg_write_task(A_ERR_INJECT, written);
    reg_read(A_ERR_INJECT, value);
    `CHECK(value[31] == 1'b0, $sformatf("missing bank %0d: ERR_INJECT reads %08h right after the write of %08h",
                                        number, value, written));

    // a first update in every bank writes each target once
    for (int b = 0; b < NUM_BANKS; b++) begin
      id = issue(b % PORTS, OP_READ_SHARED, 5'(number), addr_of(b, 40 + number, 21'h0_7300));
      expect_word(id, response_word(ST_ALLOCATED), $sformatf("missing bank %0d: allocation in bank %0d", number, b));
    end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      id = issue(b % PORTS, OP_LOOKUP, 0, addr_of(b, 40 + number, 21'h0_7300));
      expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(number)),
                  $sformatf("missing bank %0d: lookup in bank %0d", number, b));
    end
    wait_idle();
    reg_read(A_ERR_INJECT, value);
    `CHECK(value[31] == 1'b0, $sformatf("missing bank %0d: ERR_INJECT reads %08h after the updates", number, value));
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_read(A_ECC_CORR + 12'(4 * b), value);
      `CHECK(value == corrected[b], $sformatf("missing bank %0d: ECC_CORRECTED %0d went from %0d to %0d", number, b,
                                              corrected[b], value));
      reg_read(A_ECC_UNCORR + 12'(4 * b), value);
      `CHECK(value == damaged[b], $sformatf("missing bank %0d: ECC_UNCORRECT %0d went from %0d to %0d", number, b,
                                            damaged[b], value));
    end
  endtask

  task automatic test_missing_bank();
    bit [1:0] code;
    int       id;
    release_resets();
    for (int number = 0; number < 8; number++) begin
      if (number < NUM_BANKS) inject_present(number);
      else                    inject_missing(number);
    end

    // a planted log target would show in the replay
    run_command(CMD_ROLLBACK, code);
    `CHECK(code == EV_DONE, $sformatf("rollback after the writes to missing banks ended with event %0d", code));
    for (int number = NUM_BANKS; number < 8; number++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        id = issue(b % PORTS, OP_LOOKUP, 0, addr_of(b, 40 + number, 21'h0_7300));
        expect_word(id, response_word(ST_MISS), $sformatf("missing bank %0d: bank %0d restored", number, b));
      end
    wait_idle();
    check_hw_events();
    check_registers();
  endtask

  // ==========================================================================
  // Run: registers, ERR_INJECT arm replacement
  // ==========================================================================

  // Only the bank that the last ERR_INJECT write names can plant, and only
  // where that write set bit 31. Each case starts from a core reset.

  task automatic expect_inject(bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(A_ERR_INJECT, data);
    `CHECK(data == value, $sformatf("%s: ERR_INJECT reads %08h, expected %08h", what, data, value));
  endtask

  // A read shared to an empty set of bank b and a lookup of its line. The
  // planted count is the change of the bank's ECC_CORRECTED over both.
  task automatic allocate_and_look(int b, int set, int port, output int planted, input string what);
    bit [31:0] x = addr_of(b, set, tag_t'(21'h0_3C00 + set));
    bit [31:0] old_count;
    bit [31:0] new_count;
    int        id;
    reg_read(A_ECC_CORR + 12'(4 * b), old_count);
    id = issue(port, OP_READ_SHARED, 3, x);
    expect_word(id, response_word(ST_ALLOCATED), {what, ": read shared"});
    cycles(10);
    id = issue(port, OP_LOOKUP, 4, x);
    expect_word(id, response_word(ST_HIT, S_EXCLUSIVE, one(3)), {what, ": lookup"});
    wait_idle();
    reg_read(A_ECC_CORR + 12'(4 * b), new_count);
    planted = new_count - old_count;
  endtask

  function automatic bit [31:0] disarmed(bit [31:0] value);
    return value & 32'h7FFF_FFFF;
  endfunction

  task automatic fresh_start();
    wait_idle();
    pulse_reset(1, 0, 31.007);
    wait_link();
  endtask

  // case A: a second write with bit 31 clear
  task automatic replace_by_disarm();
    int        b     = bank_of(5);
    bit [31:0] armed = inject(b, 0, 7, 7);
    int        planted;
    reg_write_task(A_ERR_INJECT, armed);
    expect_inject(armed, "case A, armed");
    reg_write_task(A_ERR_INJECT, disarmed(armed));
    expect_inject(disarmed(armed), "case A, bit 31 cleared");
    allocate_and_look(b, 21, 0, planted, "case A");
    `CHECK(planted == 0, $sformatf("case A: ECC_CORRECTED %0d +%0d, a write with bit 31 clear left an arm", b,
                                   planted));
    expect_inject(disarmed(armed), "case A, after the write");
  endtask

  // case B: a second write names a missing bank
  task automatic replace_by_refused();
    bit [31:0] armed   = inject(0, 0, 9, 9);
    bit [31:0] refused = inject(4, 0, 9, 9);
    int        planted;
    if (NUM_BANKS > 4) begin
      $display("%s: case B needs a missing bank, so it runs at four banks only", test_name);
      return;
    end
    reg_write_task(A_ERR_INJECT, armed);
    expect_inject(armed, "case B, armed");
    reg_write_task(A_ERR_INJECT, refused);
    expect_inject(disarmed(refused), "case B, refused");
    allocate_and_look(0, 22, 1, planted, "case B");
    `CHECK(planted == 0, $sformatf("case B: ECC_CORRECTED 0 +%0d, a refused write left an arm", planted));
    expect_inject(disarmed(refused), "case B, after the write");
  endtask

  // case C: a second write names another bank
  task automatic replace_by_other_bank();
    bit [31:0] first = inject(0, 0, 5, 5);
    bit [31:0] last  = inject(1, 0, 6, 6);
    int        planted;
    reg_write_task(A_ERR_INJECT, first);
    expect_inject(first, "case C, bank 0 armed");
    reg_write_task(A_ERR_INJECT, last);
    expect_inject(last, "case C, bank 1 armed");
    allocate_and_look(1, 23, 2, planted, "case C, bank 1");
    `CHECK(planted == 1, $sformatf("case C: ECC_CORRECTED 1 +%0d, expected +1 from the last arm", planted));
    expect_inject(disarmed(last), "case C, after the write in bank 1");
    allocate_and_look(0, 24, 3, planted, "case C, bank 0");
    `CHECK(planted == 0, $sformatf("case C: ECC_CORRECTED 0 +%0d, a write to bank 1 left bank 0 armed", planted));
    expect_inject(disarmed(last), "case C, after the write in bank 0");
  endtask

  // Case D: request R plants the first arm while a second write arms the
  // same bank, R presented 20 cycles before to 20 after that write's reg_req
  // rises. Some steps put the write between the plant and the arrival of the
  // bank's done at the registers. R may plant either arm, because the write
  // reaches the bank some cycles after reg_req. The first arm is a single
  // error and the second a double one, so an opcode 6 probe of R's line
  // shows which by the counter that moves, and the model is set to match.
  task automatic stale_done_step(int offset, inout int second_count);
    int        b      = bank_of(3);
    int        set    = 120 + offset;
    bit [31:0] first  = inject(b, 0, 17, 17);
    bit [31:0] second = inject(b, 0, 24, 41);
    bit [31:0] x      = addr_of(b, set, tag_t'(21'h0_4D00));
    bit [31:0] y      = addr_of(b, set + 60, tag_t'(21'h0_4D00));
    bit [31:0] corrected [2];
    bit [31:0] damaged   [2];
    bit [31:0] value;
    bit        done;
    bit        first_planted;
    bit        second_planted;
    real       rise_ns;
    longint    rise;
    int        id;
    string     what;

    reg_write_task(A_ERR_INJECT, first);
    expect_inject(first, $sformatf("case D, offset %0d, first arm", offset));
    reg_read(A_ECC_CORR + 12'(4 * b), corrected[0]);
    reg_read(A_ECC_UNCORR + 12'(4 * b), damaged[0]);

    // R, and the second write, whose reg_req rises two clk_reg periods on
    @(reg_sampled);
    rise_ns = $realtime / 1ns + 2.0 * reg_period_ns;
    @(sampled);
    rise = cycle + longint'($floor((rise_ns - $realtime / 1ns) / period_ns));
    id   = issue(b % PORTS, OP_READ_SHARED, 1, x, rise + offset);
    what = $sformatf("case D, R at %0d cycles from the rise of reg_req", offset);
    @(reg_sampled);
    reg_write_task(A_ERR_INJECT, second);
    expect_word(id, response_word(ST_ALLOCATED), {what, ": R"});
    wait_idle();
    `CHECK(reg_req_cycle == rise && book.txns[id].presented == rise + offset,
           $sformatf("%s: reg_req rose in cycle %0d and R was presented in cycle %0d, planned %0d and %0d", what,
                     reg_req_cycle, book.txns[id].presented, rise, rise + offset));

    // which arm R planted
    id = issue(b % PORTS, OP_UNSUPPORTED_6, 1, x);
    expect_word(id, response_word(ST_UNSUPPORTED), {what, ": probe"});
    wait_idle();
    reg_access(0, A_ECC_CORR + 12'(4 * b), 0, corrected[1], done, 0);
    reg_access(0, A_ECC_UNCORR + 12'(4 * b), 0, damaged[1], done, 0);
    reg_access(0, A_ERR_INJECT, 0, value, done, 0);
    first_planted  = corrected[1] == corrected[0] + 1 && damaged[1] == damaged[0];
    second_planted = corrected[1] == corrected[0] && damaged[1] == damaged[0] + 1;
    `CHECK(first_planted || second_planted,
           $sformatf("%s: ECC_CORRECTED +%0d and ECC_UNCORRECT +%0d at the probe, one arm must show", what,
                     corrected[1] - corrected[0], damaged[1] - damaged[0]));
    if (first_planted)
      `CHECK(value == second, $sformatf("%s: R planted the first arm, ERR_INJECT reads %08h, expected %08h", what,
                                        value, second));
    if (second_planted)
      `CHECK(value == disarmed(second), $sformatf("%s: R planted the second arm, ERR_INJECT reads %08h, expected %08h",
                                                  what, value, disarmed(second)));
    if (second_planted) second_count++;

    // model set to the outcome
    model.bank[b].flips[set][0]     = second_planted ? (64'h1 << 24) | (64'h1 << 41) : 64'h1 << 17;
    model.bank[b].ecc_corrected     = corrected[0] + 32'(first_planted);
    model.bank[b].ecc_uncorrectable = damaged[0] + 32'(second_planted);
    model.err_inject                = second_planted ? disarmed(second) : second;

    // second arm planted exactly once
    id = issue(b % PORTS, OP_READ_SHARED, 2, y);
    expect_word(id, response_word(ST_ALLOCATED), {what, ": next write in the bank"});
    wait_idle();
    id = issue(b % PORTS, OP_LOOKUP, 3, y);
    expect_word(id, second_planted ? response_word(ST_HIT, S_EXCLUSIVE, one(2)) : response_word(ST_UNCORRECTABLE),
                {what, ": lookup of the next write"});
    id = issue(b % PORTS, OP_LOOKUP, 3, x);
    expect_word(id, second_planted ? response_word(ST_UNCORRECTABLE) : response_word(ST_HIT, S_EXCLUSIVE, one(1)),
                {what, ": lookup of R"});
    wait_idle();
    expect_inject(disarmed(second), {what, ": after the next write"});
    reg_check(A_ECC_CORR + 12'(4 * b));
    reg_check(A_ECC_UNCORR + 12'(4 * b));
  endtask

  task automatic stale_done_sweep();
    int second_count = 0;
    for (int offset = -20; offset <= 20; offset++) stale_done_step(offset, second_count);
    $display("%s: case D, R planted the second arm in %0d of 41 steps", test_name, second_count);
  endtask

  task automatic test_arm_replace();
    fresh_start();
    replace_by_disarm();
    fresh_start();
    replace_by_refused();
    fresh_start();
    replace_by_other_bank();
    fresh_start();
    stale_done_sweep();
    check_registers();
  endtask

  // ==========================================================================
  // Run: ecc, double error that aliases a tag
  // ==========================================================================

  // Way 0 holds line X with tag T. Line Y, whose tag is T with bits i and j
  // inverted, is allocated in way 1 with those two bits planted, so that
  // way 1 reads from the array as T with a double error. A lookup of X six
  // grants later reads both ways and is answered uncorrectable.
  task automatic tag_alias_case(int b, int set, tag_t tag, int i, int j);
    tag_t      other = tag ^ (tag_t'(1) << i) ^ (tag_t'(1) << j);
    bit [31:0] x     = addr_of(b, set, tag);
    bit [31:0] y     = addr_of(b, set, other);
    string     what  = $sformatf("tag bits %0d and %0d in bank %0d set %0d", i, j, b, set);
    longint    at;
    int        id;
    int        id_y;
    int        id_x;
    id = issue(0, OP_READ_SHARED, 1, x);
    expect_word(id, response_word(ST_ALLOCATED), {what, ": X allocated"});
    wait_idle();
    reg_write_task(A_ERR_INJECT, inject(b, 0, 35 + i, 35 + j));
    at   = cycle + 4;
    id_y = issue(1, OP_READ_SHARED, 2, y, at);
    id_x = issue(1, OP_LOOKUP, 3, x, at + 6);
    expect_word(id_y, response_word(ST_ALLOCATED), {what, ": Y allocated and planted"});
    expect_word(id_x, response_word(ST_UNCORRECTABLE), {what, ": lookup of X"});
    `CHECK(book.txns[id_x].granted == book.txns[id_y].granted + 6, {what, ": Y and X not granted six cycles apart"});
    wait_idle();
    reg_check(A_ERR_INJECT);
    reg_check(A_ECC_UNCORR + 12'(4 * b));
  endtask

  task automatic test_tag_alias();
    fresh_start();
    tag_alias_case(bank_of(2), 40, tag_t'(21'h0_2A5C), 3, 12);
    tag_alias_case(bank_of(6), 41, tag_t'(21'h1_0F0F), 0, TAG_W - 1);
    check_registers();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    book.seed(seed);
    for (int p = 0; p < PORTS; p++) begin
      credits[p]      = 0;
      credits_back[p] = 0;
      bypass[p]       = 0;
      gen_mode[p]     = 0;
    end
    foreach (pool_sets[b, i]) pool_sets[b][i] = i;
    foreach (pool_tags[i]) pool_tags[i] = tag_t'(i);
    $display("%s: seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   begin cycle_limit = 40000;  test_workload();    end
      "latency":    begin cycle_limit = 20000;  test_latency();     end
      "directory":  begin cycle_limit = 60000;  test_directory();   end
      "epoch":      begin cycle_limit = 100000; test_epoch();       end
      "ecc":        begin cycle_limit = 120000 + NUM_BANKS * 50000; test_ecc(); test_tag_alias(); end
      "reset_core": begin cycle_limit = 60000;  test_reset_core();  end
      "reset_reg":  begin cycle_limit = reg_paced(400000); test_reset_reg(); end
      "registers":  begin cycle_limit = 300000 + reg_paced(150000); test_registers(); test_arm_replace(); end
      "random":     begin cycle_limit = 200000; test_random();      end
      "arrays":     begin cycle_limit = 200000; test_arrays();      end
      "protocol":   begin cycle_limit = 40000;  test_protocol();    end
      "unsupported": begin cycle_limit = 60000; test_unsupported(); end
      "missing_bank": begin cycle_limit = 60000; test_missing_bank(); end
      default: fail_msg($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    check_hw_events();
    finish_run();
  end

endmodule
