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

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COMMIT,
    PHASE_ROLLBACK,
    PHASE_RESERVED,
    PHASE_HELD
  } phase_t;

  localparam int COUNT_BITS = $clog2(COMMIT_CYCLES);

  phase_t state;
  phase_t state_next;

  logic command_ready;
  logic command_ready_next;
  logic link_up_next;
  logic accept;

  logic [COUNT_BITS-1:0] drain_count;

  logic [NUM_BANKS-1:0] replay_seen_low;
  logic                 replay_complete;
  logic                 replay_failure;

  logic       event_valid;
  logic [1:0] event_code;
  logic       event_taken;
  logic       event_free;
  logic       completion;
  logic       clear_highwater;
  logic [1:0] completion_code;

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

  assign epoch_cmd_ready = command_ready && output_enable;
  assign accept          = epoch_cmd_valid && epoch_cmd_ready;

  assign event_taken = epoch_evt_valid && epoch_evt_ready;
  assign event_free  = !event_valid;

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

  always_comb begin
    state_next = state;
    case (state)
      PHASE_IDLE: begin
        if (accept) begin
          case (epoch_cmd_op)
            COMMAND_COMMIT:   state_next = PHASE_COMMIT;
            COMMAND_ROLLBACK: state_next = PHASE_ROLLBACK;
            default:          state_next = PHASE_RESERVED;
          endcase
        end
      end
      PHASE_COMMIT,
      PHASE_ROLLBACK,
      PHASE_RESERVED: begin
        if (completion) begin
          state_next = PHASE_HELD;
        end
      end
      PHASE_HELD: begin
        if (event_taken) begin
          state_next = PHASE_IDLE;
        end
      end
      default: state_next = PHASE_IDLE;
    endcase
  end

  // Ready rises with mesh_link_up, so it looks at the link's next value.
  assign link_up_next       = link_up || bank_ready == '1;
  assign command_ready_next = state_next == PHASE_IDLE && link_up_next && !rollback_failed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= PHASE_IDLE;
      command_ready <= 1'b0;
    end else begin
      state         <= state_next;
      command_ready <= command_ready_next;
    end
  end

  assign command_busy = state != PHASE_IDLE;

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_slot <= 1'b0;
    end else begin
      commit_slot <= accept && epoch_cmd_op == COMMAND_COMMIT;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (accept) begin
      drain_count <= COUNT_BITS'(COMMIT_CYCLES - 1);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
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
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      nack_active     <= 1'b0;
      rollback_active <= 1'b0;
      rollback_failed <= 1'b0;
    end else if (accept && epoch_cmd_op == COMMAND_ROLLBACK) begin
      nack_active     <= 1'b1;
      rollback_active <= 1'b1;
    end else if (completion && state == PHASE_ROLLBACK) begin
      nack_active     <= replay_failure;
      rollback_active <= 1'b0;
      rollback_failed <= replay_failure;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      replay_seen_low <= '0;
    end else if (accept) begin
      replay_seen_low <= '0;
    end else begin
      replay_seen_low <= replay_seen_low | ~bank_replay_done;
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
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_code  <= EVENT_DONE;
    end else if (event_taken) begin
      event_valid <= 1'b0;
    end else if (completion) begin
      event_valid <= 1'b1;
      event_code  <= completion_code;
    end else if (highwater_load) begin
      event_valid <= 1'b1;
      event_code  <= EVENT_HIGHWATER;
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
    accept |-> state == PHASE_IDLE);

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
