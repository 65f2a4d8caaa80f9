// ============================================================================
// gerfalcon_ha.sv   Gerfalcon-HA top level
// ============================================================================

// The four-bank derivative's top and bank carry names of their own, so that
// the views of both products can stand in one library.
`ifdef GHA_FOUR_BANKS
  `define GHA_BANK_CELL dir_bank4
module gerfalcon_ha4
`else
  `define GHA_BANK_CELL dir_bank
module gerfalcon_ha
`endif
  import gha_pkg::NUM_BANKS;
  import gha_pkg::TAG_W;
  import gha_pkg::SCAN_CHAINS;
  import gha_top_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  input  logic                   mesh_req0_valid,
  input  logic [63:0]            mesh_req0_data,
  output logic                   mesh_req0_credit,
  output logic                   mesh_rsp0_valid,
  output logic [63:0]            mesh_rsp0_data,

  input  logic                   mesh_req1_valid,
  input  logic [63:0]            mesh_req1_data,
  output logic                   mesh_req1_credit,
  output logic                   mesh_rsp1_valid,
  output logic [63:0]            mesh_rsp1_data,

  input  logic                   mesh_req2_valid,
  input  logic [63:0]            mesh_req2_data,
  output logic                   mesh_req2_credit,
  output logic                   mesh_rsp2_valid,
  output logic [63:0]            mesh_rsp2_data,

  input  logic                   mesh_req3_valid,
  input  logic [63:0]            mesh_req3_data,
  output logic                   mesh_req3_credit,
  output logic                   mesh_rsp3_valid,
  output logic [63:0]            mesh_rsp3_data,

  output logic                   mesh_link_up,

  input  logic                   epoch_cmd_valid,
  input  logic [1:0]             epoch_cmd_op,
  output logic                   epoch_cmd_ready,
  output logic                   epoch_evt_valid,
  output logic [1:0]             epoch_evt_code,
  input  logic                   epoch_evt_ready,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_reset_n;

  logic [PORTS-1:0]                port_req_valid;
  logic [PORTS-1:0][63:0]          port_req_data;
  logic [PORTS-1:0]                port_req_credit;
  logic [PORTS-1:0]                port_rsp_valid;
  logic [PORTS-1:0][63:0]          port_rsp_data;

  logic [PORTS-1:0][NUM_BANKS-1:0] head_request;
  logic [PORTS-1:0][WORD_BITS-1:0] head_word;
  logic [PORTS-1:0]                head_grant;

  logic [NUM_BANKS-1:0]                slot_valid;
  logic [NUM_BANKS-1:0]                slot_nack;
  logic [NUM_BANKS-1:0][2:0]           slot_op;
  logic [NUM_BANKS-1:0][4:0]           slot_core;
  logic [NUM_BANKS-1:0][7:0]           slot_set;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     slot_tag;
  logic [NUM_BANKS-1:0]                slot_commit;
  logic [NUM_BANKS-1:0]                slot_rollback;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] slot_port;

  logic [NUM_BANKS-1:0]                bank_reset_n;
  logic [NUM_BANKS-1:0]                bank_req_valid;
  logic [NUM_BANKS-1:0]                bank_req_nack;
  logic [NUM_BANKS-1:0][2:0]           bank_req_op;
  logic [NUM_BANKS-1:0][4:0]           bank_req_core;
  logic [NUM_BANKS-1:0][7:0]           bank_req_set;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     bank_req_tag;
  logic [NUM_BANKS-1:0]                bank_ctl_commit;
  logic [NUM_BANKS-1:0]                bank_ctl_rollback;
  logic [NUM_BANKS-1:0][9:0]           bank_ctl_hw_threshold;
  logic [NUM_BANKS-1:0]                bank_ctl_inject_write;
  logic [NUM_BANKS-1:0]                bank_ctl_inject_arm;
  logic [NUM_BANKS-1:0][1:0]           bank_ctl_inject_target;
  logic [NUM_BANKS-1:0][5:0]           bank_ctl_inject_bit_a;
  logic [NUM_BANKS-1:0][5:0]           bank_ctl_inject_bit_b;
  logic [NUM_BANKS-1:0][15:0]          bank_ctl_epoch;

  logic [NUM_BANKS-1:0]                bank_rsp_valid;
  logic [NUM_BANKS-1:0][59:0]          bank_rsp_data;
  logic [NUM_BANKS-1:0]                bank_sts_ready;
  logic [NUM_BANKS-1:0][9:0]           bank_sts_log_count;
  logic [NUM_BANKS-1:0]                bank_sts_highwater;
  logic [NUM_BANKS-1:0]                bank_sts_replay_done;
  logic [NUM_BANKS-1:0]                bank_sts_replay_failed;
  logic [NUM_BANKS-1:0]                bank_sts_ecc_corrected;
  logic [NUM_BANKS-1:0]                bank_sts_ecc_uncorrectable;
  logic [NUM_BANKS-1:0]                bank_sts_inject_done;

  logic [NUM_BANKS-1:0]                south_rsp_valid;
  logic [NUM_BANKS-1:0][59:0]          south_rsp_data;
  logic [NUM_BANKS-1:0]                south_sts_ready;
  logic [NUM_BANKS-1:0][9:0]           south_sts_log_count;
  logic [NUM_BANKS-1:0]                south_sts_highwater;
  logic [NUM_BANKS-1:0]                south_sts_replay_done;
  logic [NUM_BANKS-1:0]                south_sts_replay_failed;
  logic [NUM_BANKS-1:0]                south_sts_ecc_corrected;
  logic [NUM_BANKS-1:0]                south_sts_ecc_uncorrectable;
  logic [NUM_BANKS-1:0]                south_sts_inject_done;

  logic                                commit_slot;
  logic                                nack_active;
  logic                                rollback_active;
  logic                                link_up;
  logic                                command_busy;
  logic                                rollback_failed;
  logic [15:0]                         epoch_number;
  logic [NUM_BANKS-1:0]                highwater_status;

  logic                                request_level;
  logic                                held_write;
  logic [9:0]                          held_address;
  logic [31:0]                         held_wdata;
  logic                                core_acknowledge;
  logic [31:0]                         core_rdata;

  logic [9:0]                          hw_threshold;
  logic                                inject_write;
  logic [NUM_BANKS-1:0]                inject_arm;
  logic [1:0]                          inject_target;
  logic [5:0]                          inject_bit_a;
  logic [5:0]                          inject_bit_b;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // The synchroniser output gates the handshake outputs at once. The flop
  // behind it resets the rest of the top one edge later.
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_sync_n;
  end

  // ---------------------------------------------------------------------------
  // Mesh ports
  // ---------------------------------------------------------------------------

  assign port_req_valid[0] = mesh_req0_valid;
  assign port_req_valid[1] = mesh_req1_valid;
  assign port_req_valid[2] = mesh_req2_valid;
  assign port_req_valid[3] = mesh_req3_valid;
  assign port_req_data[0]  = mesh_req0_data;
  assign port_req_data[1]  = mesh_req1_data;
  assign port_req_data[2]  = mesh_req2_data;
  assign port_req_data[3]  = mesh_req3_data;

  assign mesh_req0_credit = port_req_credit[0];
  assign mesh_req1_credit = port_req_credit[1];
  assign mesh_req2_credit = port_req_credit[2];
  assign mesh_req3_credit = port_req_credit[3];
  assign mesh_rsp0_valid  = port_rsp_valid[0];
  assign mesh_rsp1_valid  = port_rsp_valid[1];
  assign mesh_rsp2_valid  = port_rsp_valid[2];
  assign mesh_rsp3_valid  = port_rsp_valid[3];
  assign mesh_rsp0_data   = port_rsp_data[0];
  assign mesh_rsp1_data   = port_rsp_data[1];
  assign mesh_rsp2_data   = port_rsp_data[2];
  assign mesh_rsp3_data   = port_rsp_data[3];

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    mesh_ingress u_ingress (
      .clk_core      (clk_core),
      .rst_n         (core_reset_n),
      .output_enable (core_reset_sync_n),
      .mesh_valid    (port_req_valid[p]),
      .mesh_data     (port_req_data[p]),
      .mesh_credit   (port_req_credit[p]),
      .head_request  (head_request[p]),
      .head_word     (head_word[p]),
      .head_grant    (head_grant[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------

  req_xbar u_req_xbar (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n),
    .head_request    (head_request),
    .head_word       (head_word),
    .head_grant      (head_grant),
    .commit_slot     (commit_slot),
    .nack_active     (nack_active),
    .rollback_active (rollback_active),
    .slot_valid      (slot_valid),
    .slot_nack       (slot_nack),
    .slot_op         (slot_op),
    .slot_core       (slot_core),
    .slot_set        (slot_set),
    .slot_tag        (slot_tag),
    .slot_commit     (slot_commit),
    .slot_rollback   (slot_rollback),
    .slot_port       (slot_port)
  );

  // ---------------------------------------------------------------------------
  // Spine stages
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_spine
    spine_stage u_spine_stage (
      .clk_core                    (clk_core),
      .south_reset_n               (core_reset_n),
      .bank_reset_n                (bank_reset_n[b]),
      .south_req_valid             (slot_valid[b]),
      .south_req_nack              (slot_nack[b]),
      .south_req_op                (slot_op[b]),
      .south_req_core              (slot_core[b]),
      .south_req_set               (slot_set[b]),
      .south_req_tag               (slot_tag[b]),
      .south_ctl_commit            (slot_commit[b]),
      .south_ctl_rollback          (slot_rollback[b]),
      .south_ctl_hw_threshold      (hw_threshold),
      .south_ctl_inject_write      (inject_write),
      .south_ctl_inject_arm        (inject_arm[b]),
      .south_ctl_inject_target     (inject_target),
      .south_ctl_inject_bit_a      (inject_bit_a),
      .south_ctl_inject_bit_b      (inject_bit_b),
      .south_ctl_epoch             (epoch_number),
      .req_valid                   (bank_req_valid[b]),
      .req_nack                    (bank_req_nack[b]),
      .req_op                      (bank_req_op[b]),
      .req_core                    (bank_req_core[b]),
      .req_set                     (bank_req_set[b]),
      .req_tag                     (bank_req_tag[b]),
      .ctl_commit                  (bank_ctl_commit[b]),
      .ctl_rollback                (bank_ctl_rollback[b]),
      .ctl_hw_threshold            (bank_ctl_hw_threshold[b]),
      .ctl_inject_write            (bank_ctl_inject_write[b]),
      .ctl_inject_arm              (bank_ctl_inject_arm[b]),
      .ctl_inject_target           (bank_ctl_inject_target[b]),
      .ctl_inject_bit_a            (bank_ctl_inject_bit_a[b]),
      .ctl_inject_bit_b            (bank_ctl_inject_bit_b[b]),
      .ctl_epoch                   (bank_ctl_epoch[b]),
      .rsp_valid                   (bank_rsp_valid[b]),
      .rsp_data                    (bank_rsp_data[b]),
      .sts_ready                   (bank_sts_ready[b]),
      .sts_log_count               (bank_sts_log_count[b]),
      .sts_highwater               (bank_sts_highwater[b]),
      .sts_replay_done             (bank_sts_replay_done[b]),
      .sts_replay_failed           (bank_sts_replay_failed[b]),
      .sts_ecc_corrected           (bank_sts_ecc_corrected[b]),
      .sts_ecc_uncorrectable       (bank_sts_ecc_uncorrectable[b]),
      .sts_inject_done             (bank_sts_inject_done[b]),
      .south_rsp_valid             (south_rsp_valid[b]),
      .south_rsp_data              (south_rsp_data[b]),
      .south_sts_ready             (south_sts_ready[b]),
      .south_sts_log_count         (south_sts_log_count[b]),
      .south_sts_highwater         (south_sts_highwater[b]),
      .south_sts_replay_done       (south_sts_replay_done[b]),
      .south_sts_replay_failed     (south_sts_replay_failed[b]),
      .south_sts_ecc_corrected     (south_sts_ecc_corrected[b]),
      .south_sts_ecc_uncorrectable (south_sts_ecc_uncorrectable[b]),
      .south_sts_inject_done       (south_sts_inject_done[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // The banks are written out one by one, because the hardened block is
  // placed by these instance names and a generate scope would change them.
  // Chains 2b and 2b+1 pass through bank b. The top's own four chains are
  // stitched after placement.
  `GHA_BANK_CELL u_bank_0 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[0]),
    .req_valid             (bank_req_valid[0]),
    .req_nack              (bank_req_nack[0]),
    .req_op                (bank_req_op[0]),
    .req_core              (bank_req_core[0]),
    .req_set               (bank_req_set[0]),
    .req_tag               (bank_req_tag[0]),
    .ctl_commit            (bank_ctl_commit[0]),
    .ctl_rollback          (bank_ctl_rollback[0]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[0]),
    .ctl_inject_write      (bank_ctl_inject_write[0]),
    .ctl_inject_arm        (bank_ctl_inject_arm[0]),
    .ctl_inject_target     (bank_ctl_inject_target[0]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[0]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[0]),
    .ctl_epoch             (bank_ctl_epoch[0]),
    .rsp_valid             (bank_rsp_valid[0]),
    .rsp_data              (bank_rsp_data[0]),
    .sts_ready             (bank_sts_ready[0]),
    .sts_log_count         (bank_sts_log_count[0]),
    .sts_highwater         (bank_sts_highwater[0]),
    .sts_replay_done       (bank_sts_replay_done[0]),
    .sts_replay_failed     (bank_sts_replay_failed[0]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[0]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[0]),
    .sts_inject_done       (bank_sts_inject_done[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[1:0]),
    .scan_out              (scan_out[1:0])
  );

  `GHA_BANK_CELL u_bank_1 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[1]),
    .req_valid             (bank_req_valid[1]),
    .req_nack              (bank_req_nack[1]),
    .req_op                (bank_req_op[1]),
    .req_core              (bank_req_core[1]),
    .req_set               (bank_req_set[1]),
    .req_tag               (bank_req_tag[1]),
    .ctl_commit            (bank_ctl_commit[1]),
    .ctl_rollback          (bank_ctl_rollback[1]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[1]),
    .ctl_inject_write      (bank_ctl_inject_write[1]),
    .ctl_inject_arm        (bank_ctl_inject_arm[1]),
    .ctl_inject_target     (bank_ctl_inject_target[1]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[1]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[1]),
    .ctl_epoch             (bank_ctl_epoch[1]),
    .rsp_valid             (bank_rsp_valid[1]),
    .rsp_data              (bank_rsp_data[1]),
    .sts_ready             (bank_sts_ready[1]),
    .sts_log_count         (bank_sts_log_count[1]),
    .sts_highwater         (bank_sts_highwater[1]),
    .sts_replay_done       (bank_sts_replay_done[1]),
    .sts_replay_failed     (bank_sts_replay_failed[1]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[1]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[1]),
    .sts_inject_done       (bank_sts_inject_done[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:2]),
    .scan_out              (scan_out[3:2])
  );

  `GHA_BANK_CELL u_bank_2 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[2]),
    .req_valid             (bank_req_valid[2]),
    .req_nack              (bank_req_nack[2]),
    .req_op                (bank_req_op[2]),
    .req_core              (bank_req_core[2]),
    .req_set               (bank_req_set[2]),
    .req_tag               (bank_req_tag[2]),
    .ctl_commit            (bank_ctl_commit[2]),
    .ctl_rollback          (bank_ctl_rollback[2]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[2]),
    .ctl_inject_write      (bank_ctl_inject_write[2]),
    .ctl_inject_arm        (bank_ctl_inject_arm[2]),
    .ctl_inject_target     (bank_ctl_inject_target[2]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[2]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[2]),
    .ctl_epoch             (bank_ctl_epoch[2]),
    .rsp_valid             (bank_rsp_valid[2]),
    .rsp_data              (bank_rsp_data[2]),
    .sts_ready             (bank_sts_ready[2]),
    .sts_log_count         (bank_sts_log_count[2]),
    .sts_highwater         (bank_sts_highwater[2]),
    .sts_replay_done       (bank_sts_replay_done[2]),
    .sts_replay_failed     (bank_sts_replay_failed[2]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[2]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[2]),
    .sts_inject_done       (bank_sts_inject_done[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5:4]),
    .scan_out              (scan_out[5:4])
  );

  `GHA_BANK_CELL u_bank_3 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[3]),
    .req_valid             (bank_req_valid[3]),
    .req_nack              (bank_req_nack[3]),
    .req_op                (bank_req_op[3]),
    .req_core              (bank_req_core[3]),
    .req_set               (bank_req_set[3]),
    .req_tag               (bank_req_tag[3]),
    .ctl_commit            (bank_ctl_commit[3]),
    .ctl_rollback          (bank_ctl_rollback[3]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[3]),
    .ctl_inject_write      (bank_ctl_inject_write[3]),
    .ctl_inject_arm        (bank_ctl_inject_arm[3]),
    .ctl_inject_target     (bank_ctl_inject_target[3]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[3]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[3]),
    .ctl_epoch             (bank_ctl_epoch[3]),
    .rsp_valid             (bank_rsp_valid[3]),
    .rsp_data              (bank_rsp_data[3]),
    .sts_ready             (bank_sts_ready[3]),
    .sts_log_count         (bank_sts_log_count[3]),
    .sts_highwater         (bank_sts_highwater[3]),
    .sts_replay_done       (bank_sts_replay_done[3]),
    .sts_replay_failed     (bank_sts_replay_failed[3]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[3]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[3]),
    .sts_inject_done       (bank_sts_inject_done[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:6]),
    .scan_out              (scan_out[7:6])
  );

  // Banks 4 to 7 stand in the eight-bank product only.
`ifndef GHA_FOUR_BANKS
  `GHA_BANK_CELL u_bank_4 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[4]),
    .req_valid             (bank_req_valid[4]),
    .req_nack              (bank_req_nack[4]),
    .req_op                (bank_req_op[4]),
    .req_core              (bank_req_core[4]),
    .req_set               (bank_req_set[4]),
    .req_tag               (bank_req_tag[4]),
    .ctl_commit            (bank_ctl_commit[4]),
    .ctl_rollback          (bank_ctl_rollback[4]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[4]),
    .ctl_inject_write      (bank_ctl_inject_write[4]),
    .ctl_inject_arm        (bank_ctl_inject_arm[4]),
    .ctl_inject_target     (bank_ctl_inject_target[4]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[4]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[4]),
    .ctl_epoch             (bank_ctl_epoch[4]),
    .rsp_valid             (bank_rsp_valid[4]),
    .rsp_data              (bank_rsp_data[4]),
    .sts_ready             (bank_sts_ready[4]),
    .sts_log_count         (bank_sts_log_count[4]),
    .sts_highwater         (bank_sts_highwater[4]),
    .sts_replay_done       (bank_sts_replay_done[4]),
    .sts_replay_failed     (bank_sts_replay_failed[4]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[4]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[4]),
    .sts_inject_done       (bank_sts_inject_done[4]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[9:8]),
    .scan_out              (scan_out[9:8])
  );

  `GHA_BANK_CELL u_bank_5 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[5]),
    .req_valid             (bank_req_valid[5]),
    .req_nack              (bank_req_nack[5]),
    .req_op                (bank_req_op[5]),
    .req_core              (bank_req_core[5]),
    .req_set               (bank_req_set[5]),
    .req_tag               (bank_req_tag[5]),
    .ctl_commit            (bank_ctl_commit[5]),
    .ctl_rollback          (bank_ctl_rollback[5]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[5]),
    .ctl_inject_write      (bank_ctl_inject_write[5]),
    .ctl_inject_arm        (bank_ctl_inject_arm[5]),
    .ctl_inject_target     (bank_ctl_inject_target[5]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[5]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[5]),
    .ctl_epoch             (bank_ctl_epoch[5]),
    .rsp_valid             (bank_rsp_valid[5]),
    .rsp_data              (bank_rsp_data[5]),
    .sts_ready             (bank_sts_ready[5]),
    .sts_log_count         (bank_sts_log_count[5]),
    .sts_highwater         (bank_sts_highwater[5]),
    .sts_replay_done       (bank_sts_replay_done[5]),
    .sts_replay_failed     (bank_sts_replay_failed[5]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[5]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[5]),
    .sts_inject_done       (bank_sts_inject_done[5]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:10]),
    .scan_out              (scan_out[11:10])
  );

  `GHA_BANK_CELL u_bank_6 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[6]),
    .req_valid             (bank_req_valid[6]),
    .req_nack              (bank_req_nack[6]),
    .req_op                (bank_req_op[6]),
    .req_core              (bank_req_core[6]),
    .req_set               (bank_req_set[6]),
    .req_tag               (bank_req_tag[6]),
    .ctl_commit            (bank_ctl_commit[6]),
    .ctl_rollback          (bank_ctl_rollback[6]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[6]),
    .ctl_inject_write      (bank_ctl_inject_write[6]),
    .ctl_inject_arm        (bank_ctl_inject_arm[6]),
    .ctl_inject_target     (bank_ctl_inject_target[6]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[6]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[6]),
    .ctl_epoch             (bank_ctl_epoch[6]),
    .rsp_valid             (bank_rsp_valid[6]),
    .rsp_data              (bank_rsp_data[6]),
    .sts_ready             (bank_sts_ready[6]),
    .sts_log_count         (bank_sts_log_count[6]),
    .sts_highwater         (bank_sts_highwater[6]),
    .sts_replay_done       (bank_sts_replay_done[6]),
    .sts_replay_failed     (bank_sts_replay_failed[6]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[6]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[6]),
    .sts_inject_done       (bank_sts_inject_done[6]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[13:12]),
    .scan_out              (scan_out[13:12])
  );

  `GHA_BANK_CELL u_bank_7 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_reset_n[7]),
    .req_valid             (bank_req_valid[7]),
    .req_nack              (bank_req_nack[7]),
    .req_op                (bank_req_op[7]),
    .req_core              (bank_req_core[7]),
    .req_set               (bank_req_set[7]),
    .req_tag               (bank_req_tag[7]),
    .ctl_commit            (bank_ctl_commit[7]),
    .ctl_rollback          (bank_ctl_rollback[7]),
    .ctl_hw_threshold      (bank_ctl_hw_threshold[7]),
    .ctl_inject_write      (bank_ctl_inject_write[7]),
    .ctl_inject_arm        (bank_ctl_inject_arm[7]),
    .ctl_inject_target     (bank_ctl_inject_target[7]),
    .ctl_inject_bit_a      (bank_ctl_inject_bit_a[7]),
    .ctl_inject_bit_b      (bank_ctl_inject_bit_b[7]),
    .ctl_epoch             (bank_ctl_epoch[7]),
    .rsp_valid             (bank_rsp_valid[7]),
    .rsp_data              (bank_rsp_data[7]),
    .sts_ready             (bank_sts_ready[7]),
    .sts_log_count         (bank_sts_log_count[7]),
    .sts_highwater         (bank_sts_highwater[7]),
    .sts_replay_done       (bank_sts_replay_done[7]),
    .sts_replay_failed     (bank_sts_replay_failed[7]),
    .sts_ecc_corrected     (bank_sts_ecc_corrected[7]),
    .sts_ecc_uncorrectable (bank_sts_ecc_uncorrectable[7]),
    .sts_inject_done       (bank_sts_inject_done[7]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:14]),
    .scan_out              (scan_out[15:14])
  );
`endif

  assign scan_out[SCAN_CHAINS-1:2*NUM_BANKS] = '0;

  // ---------------------------------------------------------------------------
  // Response crossbar
  // ---------------------------------------------------------------------------

  rsp_xbar u_rsp_xbar (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .output_enable  (core_reset_sync_n),
    .slot_valid     (slot_valid),
    .slot_port      (slot_port),
    .bank_rsp_valid (south_rsp_valid),
    .bank_rsp_data  (south_rsp_data),
    .mesh_rsp_valid (port_rsp_valid),
    .mesh_rsp_data  (port_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Epoch controller
  // ---------------------------------------------------------------------------

  epoch_ctrl u_epoch_ctrl (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .output_enable      (core_reset_sync_n),
    .epoch_cmd_valid    (epoch_cmd_valid),
    .epoch_cmd_op       (epoch_cmd_op),
    .epoch_cmd_ready    (epoch_cmd_ready),
    .epoch_evt_valid    (epoch_evt_valid),
    .epoch_evt_code     (epoch_evt_code),
    .epoch_evt_ready    (epoch_evt_ready),
    .bank_ready         (south_sts_ready),
    .bank_highwater     (south_sts_highwater),
    .bank_replay_done   (south_sts_replay_done),
    .bank_replay_failed (south_sts_replay_failed),
    .commit_slot        (commit_slot),
    .nack_active        (nack_active),
    .rollback_active    (rollback_active),
    .link_up            (link_up),
    .mesh_link_up       (mesh_link_up),
    .command_busy       (command_busy),
    .rollback_failed    (rollback_failed),
    .epoch_number       (epoch_number),
    .highwater_status   (highwater_status)
  );

  // ---------------------------------------------------------------------------
  // Register port and registers
  // ---------------------------------------------------------------------------

  reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .rst_core_n       (rst_core_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request_level    (request_level),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  csr_block u_csr_block (
    .clk_core               (clk_core),
    .rst_n                  (core_reset_n),
    .request_level          (request_level),
    .held_write             (held_write),
    .held_address           (held_address),
    .held_wdata             (held_wdata),
    .acknowledge            (core_acknowledge),
    .read_data              (core_rdata),
    .link_up                (link_up),
    .nack_active            (nack_active),
    .command_busy           (command_busy),
    .rollback_failed        (rollback_failed),
    .epoch_number           (epoch_number),
    .highwater_status       (highwater_status),
    .bank_log_count         (south_sts_log_count),
    .bank_ecc_corrected     (south_sts_ecc_corrected),
    .bank_ecc_uncorrectable (south_sts_ecc_uncorrectable),
    .bank_inject_done       (south_sts_inject_done),
    .hw_threshold           (hw_threshold),
    .inject_write           (inject_write),
    .inject_arm             (inject_arm),
    .inject_target          (inject_target),
    .inject_bit_a           (inject_bit_a),
    .inject_bit_b           (inject_bit_b)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Every bank answers at S5, seven edges after its slot left the crossbar.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check
    bank_latency: assert property (@(posedge clk_core) disable iff (core_reset_n !== 1'b1 || core_reset_sync_n !== 1'b1)
      bank_rsp_valid[b] == $past(slot_valid[b], BANK_STAGES + 1));
  end

endmodule

`undef GHA_BANK_CELL
