// =============================================================================
// replay_engine.sv   rollback drain and log replay, newest record first
// =============================================================================

module replay_engine
  import gha_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  rollback,
  input  logic                  pipeline_busy,
  input  logic [9:0]            log_count,
  input  logic [15:0]           rollback_epoch,

  output logic                  replay_read,
  output logic [8:0]            replay_record,
  input  logic [CODEWORD_W-1:0] read_code,
  input  logic [RECORD_W-1:0]   read_word,

  output logic                  replay_write,
  output logic [1:0]            replay_way,
  output logic [7:0]            replay_set,
  output logic [CODEWORD_W-1:0] replay_data,

  output logic                  replay_clear,
  output logic                  sts_replay_done,
  output logic                  sts_replay_failed
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    FLUSH,
    DONE
  } replay_state_t;

  replay_state_t            state;
  logic [9:0]               remaining;
  logic [3:0]               in_flight;
  logic [RECORD_DATA_W-1:0] record;
  logic                     record_uncorrectable;
  logic                     record_stale;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A read takes four edges to reach the directory write register, and the
  // macro takes it at the fifth, so the flush waits for in_flight to empty.
  assign replay_read   = (state == READ);
  assign replay_record = remaining[8:0] - 9'd1;
  assign replay_clear  = (state == FLUSH) & (in_flight == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      remaining       <= '0;
      in_flight       <= '0;
      sts_replay_done <= 1'b0;
    end
    else begin
      in_flight <= {in_flight[2:0], replay_read};
      case (state)
        IDLE: begin
          if (rollback) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            remaining <= log_count;
            state     <= (log_count == '0) ? FLUSH : READ;
          end
        end
        READ: begin
          remaining <= remaining - 10'd1;
          if (remaining == 10'd1) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (in_flight == '0) begin
            state           <= DONE;
            sts_replay_done <= 1'b1;
          end
        end
        DONE: begin
          if (!rollback) begin
            state           <= IDLE;
            sts_replay_done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record check and write-back
  // ---------------------------------------------------------------------------

  secded_32_26_decode u_decode (
    .codeword      (read_word),
    .data          (record),
    .corrected     (),
    .uncorrectable (record_uncorrectable)
  );

  // A record of another epoch is written back all the same: the rollback has
  // failed, so every request gets nack until the core reset sweeps the array.
  assign record_stale = record[25:10] != rollback_epoch;

  // The old codeword goes back as stored, errors included.
  assign replay_write = in_flight[2] & ~record_uncorrectable;
  assign replay_set   = record[7:0];
  assign replay_way   = record[9:8];
  assign replay_data  = read_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_replay_failed <= 1'b0;
    end
    else if (in_flight[2] & (record_uncorrectable | record_stale)) begin
      sts_replay_failed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay rules
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The rules hold once reset has been high for four edges in a row. From a
  // random start (a gate-level run of the top) the reset flop's own first
  // value can look like a reset that has cleared nothing.
  bit [3:0] reset_history = '0;
  bit       checks_on     = 1'b0;
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) checks_on <= 1'b1;
  end

  replay_after_drain: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) (state == READ || state == FLUSH) |-> !pipeline_busy);
`endif

endmodule
