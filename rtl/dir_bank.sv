// =============================================================================
// dir_bank.sv   directory bank partition of Gerfalcon-HA
// =============================================================================

// The four-bank derivative's bank is a cell of its own name, so that the
// views of both products can stand in one library.
`ifdef GHA_FOUR_BANKS
module dir_bank4
`else
module dir_bank
`endif
  import gha_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic             req_valid,
  input  logic             req_nack,
  input  logic [2:0]       req_op,
  input  logic [4:0]       req_core,
  input  logic [7:0]       req_set,
  input  logic [TAG_W-1:0] req_tag,

  input  logic             ctl_commit,
  input  logic             ctl_rollback,
  input  logic [9:0]       ctl_hw_threshold,
  input  logic             ctl_inject_write,
  input  logic             ctl_inject_arm,
  input  logic [1:0]       ctl_inject_target,
  input  logic [5:0]       ctl_inject_bit_a,
  input  logic [5:0]       ctl_inject_bit_b,
  input  logic [15:0]      ctl_epoch,

  output logic             rsp_valid,
  output logic [59:0]      rsp_data,

  output logic             sts_ready,
  output logic [9:0]       sts_log_count,
  output logic             sts_highwater,
  output logic             sts_replay_done,
  output logic             sts_replay_failed,
  output logic             sts_ecc_corrected,
  output logic             sts_ecc_uncorrectable,
  output logic             sts_inject_done,

  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Reset retime
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  // S0 to S2
  logic [1:0]                 read_half_enable;
  logic [6:0]                 read_row;
  logic [7:0]                 s1_set;
  logic                       s0_live;
  logic                       s1_live;
  logic                       rollback;
  logic [9:0]                 hw_threshold;
  logic                       s2_valid;
  logic                       s2_live;
  logic                       s2_commit;
  request_t                   s2_request;
  logic [3:0][CODEWORD_W-1:0] read_data;

  // S3
  logic                       s3_valid;
  logic                       s3_live;
  logic                       s3_commit;
  logic [7:0]                 s3_set;
  logic [15:0]                s3_set_group;
  logic [15:0]                s3_set_member;
  logic [ENTRY_TAG_W-1:0]     s3_tag;
  logic [31:0]                s3_core_onehot;
  logic                       s3_read;
  logic                       s3_read_own;
  logic                       s3_evict;
  logic                       s3_invalidate;
  logic                       s3_unsupported;
  logic                       s3_same_set_ahead;
  entry_t [3:0]               s3_base;
  logic [3:0]                 s3_base_valid;
  logic [3:0]                 s3_base_evicting;
  logic [3:0]                 s3_base_tag_equal;
  logic [3:0]                 s3_corrected;
  logic [3:0]                 s3_uncorrectable;

  // S4 and the arrays it changes
  logic [3:0]                 s3_logged;
  logic [2:0]                 s3_plru;
  logic                       log_full;
  logic [8:0]                 log_tail;
  logic [15:0]                epoch;
  logic                       append;
  logic                       plru_update;
  logic [3:0]                 target_way;
  logic [1:0]                 target_index;
  logic                       s4_valid;
  logic                       s4_live;
  logic [2:0]                 s4_status;
  logic                       s4_write;
  logic [3:0]                 s4_write_way;
  logic [1:0]                 s4_way;
  logic [7:0]                 s4_set;
  entry_t                     s4_new_value;
  entry_t                     s4_old_value;
  logic                       s4_append;
  logic [8:0]                 s4_record;
  logic                       s4_corrected;
  logic                       s4_uncorrectable;

  // S5 and write history
  logic [63:0]                directory_mask;
  logic [63:0]                code_mask;
  logic [31:0]                record_mask;
  logic [15:0]                epoch_mask;
  logic [CODEWORD_W-1:0]      directory_data;
  logic [CODEWORD_W-1:0]      log_code;
  logic [RECORD_W-1:0]        log_record;
  logic                       s5_live;
  logic [3:0]                 s5_write_way;
  logic [7:0]                 s5_set;
  entry_t                     s5_value;
  logic [3:0]                 history_write_way;
  logic [7:0]                 history_set;
  entry_t                     history_value;

  // Replay and initialization
  logic                       pipeline_busy;
  logic                       replay_read;
  logic [8:0]                 replay_record;
  logic [CODEWORD_W-1:0]      read_code;
  logic [RECORD_W-1:0]        read_word;
  logic                       replay_write;
  logic [1:0]                 replay_way;
  logic [7:0]                 replay_set;
  logic [CODEWORD_W-1:0]      replay_data;
  logic                       replay_clear;
  logic                       init_write;
  logic [6:0]                 init_row;

  // ---------------------------------------------------------------------------
  // S0 to S2 request stages
  // ---------------------------------------------------------------------------

  bank_input u_input (
    .clk              (clk_core),
    .reset            (reset),
    .req_valid        (req_valid),
    .req_nack         (req_nack),
    .req_op           (req_op),
    .req_core         (req_core),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .ctl_commit       (ctl_commit),
    .ctl_rollback     (ctl_rollback),
    .ctl_hw_threshold (ctl_hw_threshold),
    .read_half_enable (read_half_enable),
    .read_row         (read_row),
    .s1_set           (s1_set),
    .s0_live          (s0_live),
    .s1_live          (s1_live),
    .rollback         (rollback),
    .hw_threshold     (hw_threshold),
    .s2_valid         (s2_valid),
    .s2_live          (s2_live),
    .s2_commit        (s2_commit),
    .s2_request       (s2_request)
  );

  // ---------------------------------------------------------------------------
  // Directory array
  // ---------------------------------------------------------------------------

  dir_array u_directory (
    .clk              (clk_core),
    .reset            (reset),
    .read_half_enable (read_half_enable),
    .read_row         (read_row),
    .s1_set           (s1_set),
    .read_data        (read_data),
    .request_write    (s4_write),
    .request_way      (s4_way),
    .request_set      (s4_set),
    .request_data     (directory_data),
    .replay_write     (replay_write),
    .replay_way       (replay_way),
    .replay_set       (replay_set),
    .replay_data      (replay_data),
    .init_write       (init_write),
    .init_row         (init_row)
  );

  // ---------------------------------------------------------------------------
  // S3 check and merge
  // ---------------------------------------------------------------------------

  bank_check u_check (
    .clk               (clk_core),
    .reset             (reset),
    .s2_valid          (s2_valid),
    .s2_live           (s2_live),
    .s2_commit         (s2_commit),
    .s2_request        (s2_request),
    .read_data         (read_data),
    .s4_write_way      (s4_write_way),
    .s4_set            (s4_set),
    .s4_value          (s4_new_value),
    .s5_write_way      (s5_write_way),
    .s5_set            (s5_set),
    .s5_value          (s5_value),
    .history_write_way (history_write_way),
    .history_set       (history_set),
    .history_value     (history_value),
    .s3_valid          (s3_valid),
    .s3_live           (s3_live),
    .s3_commit         (s3_commit),
    .s3_set            (s3_set),
    .s3_set_group      (s3_set_group),
    .s3_set_member     (s3_set_member),
    .s3_tag            (s3_tag),
    .s3_core_onehot    (s3_core_onehot),
    .s3_read           (s3_read),
    .s3_read_own       (s3_read_own),
    .s3_evict          (s3_evict),
    .s3_invalidate     (s3_invalidate),
    .s3_unsupported    (s3_unsupported),
    .s3_same_set_ahead (s3_same_set_ahead),
    .s3_base           (s3_base),
    .s3_base_valid     (s3_base_valid),
    .s3_base_evicting  (s3_base_evicting),
    .s3_base_tag_equal (s3_base_tag_equal),
    .s3_corrected      (s3_corrected),
    .s3_uncorrectable  (s3_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // S4 update, flags, pseudo-LRU bits and log count
  // ---------------------------------------------------------------------------

  logged_flags u_flags (
    .clk        (clk_core),
    .reset      (reset),
    .scan_en    (scan_en),
    .read_set   (s2_request.set),
    .s3_logged  (s3_logged),
    .slot_live  (s3_live),
    .set_group  (s3_set_group),
    .set_member (s3_set_member),
    .append     (append),
    .way        (target_way),
    .clear_all  (s3_commit | replay_clear)
  );

  plru_bits u_plru (
    .clk        (clk_core),
    .reset      (reset),
    .scan_en    (scan_en),
    .read_set   (s2_request.set),
    .s3_plru    (s3_plru),
    .slot_live  (s3_live),
    .set_group  (s3_set_group),
    .set_member (s3_set_member),
    .update     (plru_update),
    .way        (target_index)
  );

  log_control u_log_control (
    .clk          (clk_core),
    .reset        (reset),
    .append       (append),
    .commit       (s3_commit),
    .replay_clear (replay_clear),
    .hw_threshold (hw_threshold),
    .log_count    (sts_log_count),
    .log_full     (log_full),
    .log_tail     (log_tail),
    .epoch        (epoch),
    .highwater    (sts_highwater)
  );

  bank_update u_update (
    .clk               (clk_core),
    .reset             (reset),
    .s3_valid          (s3_valid),
    .s3_live           (s3_live),
    .s3_set            (s3_set),
    .s3_tag            (s3_tag),
    .s3_core_onehot    (s3_core_onehot),
    .s3_read           (s3_read),
    .s3_read_own       (s3_read_own),
    .s3_evict          (s3_evict),
    .s3_invalidate     (s3_invalidate),
    .s3_unsupported    (s3_unsupported),
    .s3_same_set_ahead (s3_same_set_ahead),
    .s3_base           (s3_base),
    .s3_base_valid     (s3_base_valid),
    .s3_base_evicting  (s3_base_evicting),
    .s3_base_tag_equal (s3_base_tag_equal),
    .s3_corrected      (s3_corrected),
    .s3_uncorrectable  (s3_uncorrectable),
    .s2_tag            (ENTRY_TAG_W'(s2_request.tag)),
    .s3_logged         (s3_logged),
    .s3_plru           (s3_plru),
    .log_full          (log_full),
    .log_tail          (log_tail),
    .append            (append),
    .plru_update       (plru_update),
    .target_way        (target_way),
    .target_index      (target_index),
    .s4_valid          (s4_valid),
    .s4_live           (s4_live),
    .s4_status         (s4_status),
    .s4_write          (s4_write),
    .s4_write_way      (s4_write_way),
    .s4_way            (s4_way),
    .s4_set            (s4_set),
    .s4_new_value      (s4_new_value),
    .s4_old_value      (s4_old_value),
    .s4_append         (s4_append),
    .s4_record         (s4_record),
    .s4_corrected      (s4_corrected),
    .s4_uncorrectable  (s4_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // S5 encode, response and log write
  // ---------------------------------------------------------------------------

  error_inject u_inject (
    .clk               (clk_core),
    .reset             (reset),
    .ctl_inject_write  (ctl_inject_write),
    .ctl_inject_arm    (ctl_inject_arm),
    .ctl_inject_target (ctl_inject_target),
    .ctl_inject_bit_a  (ctl_inject_bit_a),
    .ctl_inject_bit_b  (ctl_inject_bit_b),
    .directory_write   (s4_write),
    .log_write         (s4_append),
    .directory_mask    (directory_mask),
    .code_mask         (code_mask),
    .record_mask       (record_mask),
    .epoch_mask        (epoch_mask),
    .inject_done       (sts_inject_done)
  );

  bank_write u_write (
    .clk                   (clk_core),
    .reset                 (reset),
    .s4_valid              (s4_valid),
    .s4_live               (s4_live),
    .s4_status             (s4_status),
    .s4_write              (s4_write),
    .s4_write_way          (s4_write_way),
    .s4_way                (s4_way),
    .s4_set                (s4_set),
    .s4_new_value          (s4_new_value),
    .s4_old_value          (s4_old_value),
    .s4_append             (s4_append),
    .s4_corrected          (s4_corrected),
    .s4_uncorrectable      (s4_uncorrectable),
    .epoch                 (epoch),
    .directory_mask        (directory_mask),
    .code_mask             (code_mask),
    .record_mask           (record_mask),
    .epoch_mask            (epoch_mask),
    .directory_data        (directory_data),
    .log_code              (log_code),
    .log_record            (log_record),
    .s5_live               (s5_live),
    .s5_write_way          (s5_write_way),
    .s5_set                (s5_set),
    .s5_value              (s5_value),
    .history_write_way     (history_write_way),
    .history_set           (history_set),
    .history_value         (history_value),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .sts_ecc_corrected     (sts_ecc_corrected),
    .sts_ecc_uncorrectable (sts_ecc_uncorrectable)
  );

  log_store u_log (
    .clk           (clk_core),
    .reset         (reset),
    .append        (s4_append),
    .append_record (s4_record),
    .append_code   (log_code),
    .append_word   (log_record),
    .replay_read   (replay_read),
    .replay_record (replay_record),
    .read_code     (read_code),
    .read_word     (read_word)
  );

  // ---------------------------------------------------------------------------
  // Rollback replay and initialization
  // ---------------------------------------------------------------------------

  assign pipeline_busy = s0_live | s1_live | s2_live | s3_live | s4_live | s5_live;

  // The epoch controller's number, held in a control flop like every other
  // bank input, is what each replayed record must carry.
  logic [15:0] rollback_epoch;

  always_ff @(posedge clk_core) begin
    rollback_epoch <= ctl_epoch;
  end

  replay_engine u_replay (
    .clk               (clk_core),
    .reset             (reset),
    .rollback          (rollback),
    .pipeline_busy     (pipeline_busy),
    .log_count         (sts_log_count),
    .rollback_epoch    (rollback_epoch),
    .replay_read       (replay_read),
    .replay_record     (replay_record),
    .read_code         (read_code),
    .read_word         (read_word),
    .replay_write      (replay_write),
    .replay_way        (replay_way),
    .replay_set        (replay_set),
    .replay_data       (replay_data),
    .replay_clear      (replay_clear),
    .sts_replay_done   (sts_replay_done),
    .sts_replay_failed (sts_replay_failed)
  );

  init_sweep u_init (
    .clk        (clk_core),
    .reset      (reset),
    .init_write (init_write),
    .init_row   (init_row),
    .sts_ready  (sts_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement.
  assign scan_out = '0;

`ifndef SYNTHESIS
  // The rules hold once reset has been high for four edges in a row. From a
  // random start (a gate-level run of the top) the reset flop's own first
  // value can look like a reset that has cleared nothing.
  bit [3:0] reset_history = '0;
  bit       checks_on     = 1'b0;
  always @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) checks_on <= 1'b1;
  end

  no_request_before_ready: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_on) req_valid |-> sts_ready);
`endif

endmodule
