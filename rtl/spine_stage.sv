// ============================================================================
// spine_stage.sv   spine flop stage beside one bank
// ============================================================================

module spine_stage
  import gha_pkg::TAG_W;
(
  input  logic             clk_core,
  input  logic             south_reset_n,
  output logic             bank_reset_n,

  // from the crossbar
  input  logic             south_req_valid,
  input  logic             south_req_nack,
  input  logic [2:0]       south_req_op,
  input  logic [4:0]       south_req_core,
  input  logic [7:0]       south_req_set,
  input  logic [TAG_W-1:0] south_req_tag,
  input  logic             south_ctl_commit,
  input  logic             south_ctl_rollback,
  input  logic [9:0]       south_ctl_hw_threshold,
  input  logic             south_ctl_inject_write,
  input  logic             south_ctl_inject_arm,
  input  logic [1:0]       south_ctl_inject_target,
  input  logic [5:0]       south_ctl_inject_bit_a,
  input  logic [5:0]       south_ctl_inject_bit_b,
  input  logic [15:0]      south_ctl_epoch,

  // to the bank
  output logic             req_valid,
  output logic             req_nack,
  output logic [2:0]       req_op,
  output logic [4:0]       req_core,
  output logic [7:0]       req_set,
  output logic [TAG_W-1:0] req_tag,
  output logic             ctl_commit,
  output logic             ctl_rollback,
  output logic [9:0]       ctl_hw_threshold,
  output logic             ctl_inject_write,
  output logic             ctl_inject_arm,
  output logic [1:0]       ctl_inject_target,
  output logic [5:0]       ctl_inject_bit_a,
  output logic [5:0]       ctl_inject_bit_b,
  output logic [15:0]      ctl_epoch,

  // from the bank
  input  logic             rsp_valid,
  input  logic [59:0]      rsp_data,
  input  logic             sts_ready,
  input  logic [9:0]       sts_log_count,
  input  logic             sts_highwater,
  input  logic             sts_replay_done,
  input  logic             sts_replay_failed,
  input  logic             sts_ecc_corrected,
  input  logic             sts_ecc_uncorrectable,
  input  logic             sts_inject_done,

  // to the south end
  output logic             south_rsp_valid,
  output logic [59:0]      south_rsp_data,
  output logic             south_sts_ready,
  output logic [9:0]       south_sts_log_count,
  output logic             south_sts_highwater,
  output logic             south_sts_replay_done,
  output logic             south_sts_replay_failed,
  output logic             south_sts_ecc_corrected,
  output logic             south_sts_ecc_uncorrectable,
  output logic             south_sts_inject_done
);

  // ---------------------------------------------------------------------------
  // Bank reset stage
  // ---------------------------------------------------------------------------

  // The reset takes one more flop here, beside the bank, because the bank
  // stands far from the south strip.
  always_ff @(posedge clk_core) begin
    bank_reset_n <= south_reset_n;
  end

  // ---------------------------------------------------------------------------
  // Up stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!bank_reset_n) begin
      req_valid        <= 1'b0;
      req_nack         <= 1'b0;
      ctl_commit       <= 1'b0;
      ctl_rollback     <= 1'b0;
      ctl_inject_write <= 1'b0;
      ctl_inject_arm   <= 1'b0;
    end else begin
      req_valid        <= south_req_valid;
      req_nack         <= south_req_nack;
      ctl_commit       <= south_ctl_commit;
      ctl_rollback     <= south_ctl_rollback;
      ctl_inject_write <= south_ctl_inject_write;
      ctl_inject_arm   <= south_ctl_inject_arm;
    end
  end

  always_ff @(posedge clk_core) begin
    req_op            <= south_req_op;
    req_core          <= south_req_core;
    req_set           <= south_req_set;
    req_tag           <= south_req_tag;
    ctl_hw_threshold  <= south_ctl_hw_threshold;
    ctl_inject_target <= south_ctl_inject_target;
    ctl_inject_bit_a  <= south_ctl_inject_bit_a;
    ctl_inject_bit_b  <= south_ctl_inject_bit_b;
    ctl_epoch         <= south_ctl_epoch;
  end

  // ---------------------------------------------------------------------------
  // Down stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!bank_reset_n) begin
      south_rsp_valid             <= 1'b0;
      south_sts_ready             <= 1'b0;
      south_sts_highwater         <= 1'b0;
      south_sts_replay_done       <= 1'b0;
      south_sts_replay_failed     <= 1'b0;
      south_sts_ecc_corrected     <= 1'b0;
      south_sts_ecc_uncorrectable <= 1'b0;
      south_sts_inject_done       <= 1'b0;
    end else begin
      south_rsp_valid             <= rsp_valid;
      south_sts_ready             <= sts_ready;
      south_sts_highwater         <= sts_highwater;
      south_sts_replay_done       <= sts_replay_done;
      south_sts_replay_failed     <= sts_replay_failed;
      south_sts_ecc_corrected     <= sts_ecc_corrected;
      south_sts_ecc_uncorrectable <= sts_ecc_uncorrectable;
      south_sts_inject_done       <= sts_inject_done;
    end
  end

  always_ff @(posedge clk_core) begin
    south_rsp_data      <= rsp_data;
    south_sts_log_count <= sts_log_count;
  end

endmodule
