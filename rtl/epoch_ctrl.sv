// ============================================================================
// epoch_ctrl.sv   commit and rollback sequencing, epoch events
// ============================================================================

module epoch_ctrl
  import gha_pkg::NUM_BANKS;
  import gha_top_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 output_enable,

  input  logic                 epoch_cmd_valid,
  input  logic [1:0]           epoch_cmd_op,
  output logic                 epoch_cmd_ready,
  output logic                 epoch_evt_valid,
  output logic [1:0]           epoch_evt_code,
  input  logic                 epoch_evt_ready,

  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] bank_highwater,
  input  logic [NUM_BANKS-1:0] bank_replay_done,
  input  logic [NUM_BANKS-1:0] bank_replay_failed,

  output logic                 commit_slot,
  output logic                 nack_active,
  output logic                 rollback_active,

  output logic                 link_up,
  output logic                 mesh_link_up,
  output logic                 command_busy,
  output logic                 rollback_failed,
  output logic [15:0]          epoch_number,
  output logic [NUM_BANKS-1:0] highwater_status
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_COMMIT,
    PHASE_ROLLBACK,
    PHASE_RESERVED
  } phase_t;

  localparam int COUNT_BITS = $clog2(COMMIT_CYCLES);

  // Values that the sideband inputs choose between are kept nets, so that
  // synthesis cannot merge the input gates back into the state decode.
  phase_t            state;
  (* keep *) phase_t state_base;
  phase_t            state_next;
  phase_t            command_phase;
  logic              held;
  (* keep *) logic   held_base;
  (* keep *) logic   held_if_ready;
  logic              held_next;
  logic              idle;

  logic            command_ready;
  logic            command_ready_next;
  logic            ready_allowed;
  (* keep *) logic ready_stays;
  (* keep *) logic ready_if_valid;
  (* keep *) logic ready_returns;
  logic            link_up_next;
  logic            accept;
  logic            command_commit;
  logic            command_rollback;

  logic [COUNT_BITS-1:0]            drain_count;
  (* keep *) logic [COUNT_BITS-1:0] drain_base;
  (* keep *) logic [COUNT_BITS-1:0] drain_if_valid;

  logic                            rollback_end;
  (* keep *) logic                 nack_base;
  (* keep *) logic                 rollback_base;
  logic [NUM_BANKS-1:0]            replay_seen_low;
  (* keep *) logic [NUM_BANKS-1:0] seen_low_base;
  (* keep *) logic [NUM_BANKS-1:0] seen_low_if_valid;
  logic                            replay_complete;
  logic                            replay_failure;

  logic            event_valid;
  (* keep *) logic event_valid_base;
  (* keep *) logic event_valid_if_ready;
  logic [1:0]      event_code;
  logic            event_free;
  logic            completion;
  logic            clear_highwater;
  logic [1:0]      completion_code;

  logic                 commit_clear;

  logic [NUM_BANKS-1:0][1:0] highwater_count;
  logic [NUM_BANKS-1:0]      highwater_pending;
  logic [NUM_BANKS-1:0]      highwater_next;
  logic                      highwater_load;

  // ---------------------------------------------------------------------------
  // Link up
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else if (bank_ready == '1) begin
      link_up <= 1'b1;
    end
  end

  assign mesh_link_up = link_up && output_enable;

  // ---------------------------------------------------------------------------
  // Command channel
  // ---------------------------------------------------------------------------

  // The sideband inputs arrive late in the cycle. Each flop that they reach
  // takes them through one or two gates, and every other term of its next
  // value is decoded from flops beforehand.
  assign epoch_cmd_ready = command_ready && output_enable;
  assign accept          = epoch_cmd_valid && epoch_cmd_ready;

  assign command_commit   = epoch_cmd_op == COMMAND_COMMIT;
  assign command_rollback = epoch_cmd_op == COMMAND_ROLLBACK;

  always_comb begin
    case (epoch_cmd_op)
      COMMAND_COMMIT:   command_phase = PHASE_COMMIT;
      COMMAND_ROLLBACK: command_phase = PHASE_ROLLBACK;
      default:          command_phase = PHASE_RESERVED;
    endcase
  end

  assign event_free = !event_valid;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // A bank's replay end counts only after its done level has been seen low
  // in this rollback, because the level of the previous rollback can still
  // be on its way down the spine when a new one is accepted.
  assign replay_complete = (replay_seen_low & bank_replay_done) == '1;
  assign replay_failure  = bank_replay_failed != '0;

  always_comb begin
    completion = 1'b0;
    case (state)
      PHASE_COMMIT:   completion = event_free && drain_count == '0;
      PHASE_ROLLBACK: completion = event_free && replay_complete;
      PHASE_RESERVED: completion = event_free;
      default:        completion = 1'b0;
    endcase
  end

  assign completion_code = (state == PHASE_ROLLBACK && replay_failure) ? EVENT_FAILED : EVENT_DONE;
  // A commit clears the status when the marker's log clear, seen through the
  // bank's status path, has passed: after the last report of the old epoch
  // and before the first of the new one. A rollback clears it at completion,
  // since no request changes an entry while nack is on.
  assign commit_clear    = state == PHASE_COMMIT && drain_count == COUNT_BITS'(MARKER_STATUS_CYCLES);
  assign clear_highwater = commit_clear || (completion && state == PHASE_ROLLBACK);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // A completion returns the phase to idle and holds the controller until
  // its event is taken. Ready implies idle, where the phase without a
  // command stays idle, so an accepted command only sets phase bits.
  assign idle       = state == PHASE_IDLE && !held;
  assign state_base = completion ? PHASE_IDLE : state;
  assign state_next = phase_t'(state_base | (accept ? command_phase : PHASE_IDLE));

  assign held_base     = held || completion;
  assign held_if_ready = held ? !epoch_evt_valid : completion;
  assign held_next     = epoch_evt_ready ? held_if_ready : held_base;

  // Ready rises with mesh_link_up, so it looks at the link's next value.
  assign link_up_next   = link_up || bank_ready == '1;
  assign ready_allowed  = link_up_next && !rollback_failed;
  assign ready_stays    = ready_allowed && idle;
  assign ready_if_valid = ready_stays && !epoch_cmd_ready;
  assign ready_returns  = ready_allowed && held && epoch_evt_valid;

  assign command_ready_next = (epoch_cmd_valid ? ready_if_valid : ready_stays)
                           || (ready_returns && epoch_evt_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= PHASE_IDLE;
      held          <= 1'b0;
      command_ready <= 1'b0;
    end else begin
      state         <= state_next;
      held          <= held_next;
      command_ready <= command_ready_next;
    end
  end

  assign command_busy = !idle;

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_slot <= 1'b0;
    end else begin
      commit_slot <= accept && command_commit;
    end
  end

  assign drain_base     = (drain_count != '0) ? drain_count - 1'b1 : drain_count;
  assign drain_if_valid = epoch_cmd_ready ? COUNT_BITS'(COMMIT_CYCLES - 1) : drain_base;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      drain_count <= epoch_cmd_valid ? drain_if_valid : drain_base;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      epoch_number <= '0;
    end else if (completion && state == PHASE_COMMIT) begin
      epoch_number <= epoch_number + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rollback
  // ---------------------------------------------------------------------------

  // Nack starts with the first grant after acceptance and the rollback level
  // enters the crossbar flop with that grant. After a failed replay nack
  // stays on until the core reset.
  assign rollback_end  = completion && state == PHASE_ROLLBACK;
  assign nack_base     = rollback_end ? replay_failure : nack_active;
  assign rollback_base = rollback_active && !rollback_end;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      nack_active     <= 1'b0;
      rollback_active <= 1'b0;
    end else begin
      nack_active     <= accept ? command_rollback || nack_base : nack_base;
      rollback_active <= accept ? command_rollback || rollback_base : rollback_base;
    end
  end

  // No rollback ends in the idle phase, where commands are accepted, so the
  // failure flag takes no command input.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rollback_failed <= 1'b0;
    end else if (rollback_end) begin
      rollback_failed <= replay_failure;
    end
  end

  assign seen_low_base     = replay_seen_low | ~bank_replay_done;
  assign seen_low_if_valid = epoch_cmd_ready ? '0 : seen_low_base;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      replay_seen_low <= '0;
    end else begin
      replay_seen_low <= epoch_cmd_valid ? seen_low_if_valid : seen_low_base;
    end
  end

  // ---------------------------------------------------------------------------
  // High-water reports
  // ---------------------------------------------------------------------------

  // A report that arrives in the cycle of a clear belongs to the new epoch,
  // so setting wins over clearing.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      highwater_status <= '0;
    end else if (clear_highwater) begin
      highwater_status <= bank_highwater;
    end else begin
      highwater_status <= highwater_status | bank_highwater;
    end
  end

  assign highwater_next = highwater_pending & (~highwater_pending + 1'b1);
  assign highwater_load = event_free && !completion && highwater_pending != '0;

  // Each bank counts its waiting reports, so that a report of the new epoch
  // does not merge with one of the old epoch that still waits behind a
  // completion event.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_highwater
    assign highwater_pending[b] = highwater_count[b] != 2'd0;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        highwater_count[b] <= 2'd0;
      end else if (bank_highwater[b] && !(highwater_load && highwater_next[b]) && highwater_count[b] != 2'd3) begin
        highwater_count[b] <= highwater_count[b] + 2'd1;
      end else if (!bank_highwater[b] && highwater_load && highwater_next[b]) begin
        highwater_count[b] <= highwater_count[b] - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------

  // The register loads only while empty, so the event ready input goes no
  // further than the valid flop and the command state.
  assign event_valid_base     = event_valid || completion || highwater_load;
  assign event_valid_if_ready = event_valid_base && !epoch_evt_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= epoch_evt_ready ? event_valid_if_ready : event_valid_base;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_code <= EVENT_DONE;
    end else if (completion) begin
      event_code <= completion_code;
    end else if (highwater_load) begin
      event_code <= EVENT_HIGHWATER;
    end
  end

  assign epoch_evt_valid = event_valid && output_enable;
  assign epoch_evt_code  = event_code;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  event_held: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
    epoch_evt_valid && !epoch_evt_ready |=> epoch_evt_valid && $stable(epoch_evt_code));

  accept_only_idle: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
    accept |-> idle);

  // A bank's failure flag is final by the time its done level rises, which
  // is when the completion samples it.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check
    failure_before_done: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
      bank_replay_done[b] && $past(bank_replay_done[b]) |-> $stable(bank_replay_failed[b]));
  end

`ifndef SYNTHESIS
  // Review finding D7. A bank reports replay done or failed only in a
  // rollback and for the five edges that its level takes to fall after
  // the completion, never from reset to the first rollback. A failed level
  // may stay until the core reset.
  localparam int REPLAY_FALL_EDGES = 5;

  int replay_tail;
  always @(posedge clk_core) begin
    if (rst_n !== 1'b1)       replay_tail <= 0;
    else if (rollback_active) replay_tail <= REPLAY_FALL_EDGES;
    else if (replay_tail > 0) replay_tail <= replay_tail - 1;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_replay_status
    replay_done_in_rollback: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
      bank_replay_done[b] |-> rollback_active || replay_tail > 0)
      else $error("bank %0d reports replay done outside a rollback", b);
    replay_failed_in_rollback: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
      bank_replay_failed[b] |-> rollback_active || replay_tail > 0 || rollback_failed)
      else $error("bank %0d reports replay failed outside a rollback", b);
  end
`endif

endmodule
