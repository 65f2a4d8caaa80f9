// ============================================================================
// req_xbar.sv   per-bank arbiters and request crossbar
// ============================================================================

module req_xbar
  import gha_pkg::NUM_BANKS;
  import gha_pkg::BANK_BITS;
  import gha_pkg::TAG_W;
  import gha_top_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,

  input  logic [PORTS-1:0][NUM_BANKS-1:0]     head_request,
  input  logic [PORTS-1:0][WORD_BITS-1:0]      head_word,
  output logic [PORTS-1:0]                     head_grant,

  input  logic                                 commit_slot,
  input  logic                                 nack_active,
  input  logic                                 rollback_active,

  output logic [NUM_BANKS-1:0]                 slot_valid,
  output logic [NUM_BANKS-1:0]                 slot_nack,
  output logic [NUM_BANKS-1:0][2:0]            slot_op,
  output logic [NUM_BANKS-1:0][4:0]            slot_core,
  output logic [NUM_BANKS-1:0][7:0]            slot_set,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]      slot_tag,
  output logic [NUM_BANKS-1:0]                 slot_commit,
  output logic [NUM_BANKS-1:0]                 slot_rollback,
  output logic [NUM_BANKS-1:0][PORT_BITS-1:0]  slot_port
);

  logic [PORTS-1:0][2:0]           head_op;
  logic [PORTS-1:0][4:0]           head_core;
  logic [PORTS-1:0][7:0]           head_set;
  logic [PORTS-1:0][TAG_W-1:0]     head_tag;

  logic [NUM_BANKS-1:0][PORTS-1:0] request;
  logic [NUM_BANKS-1:0][PORTS-1:0] priority_mask;
  logic [NUM_BANKS-1:0][PORTS-1:0] masked_request;
  logic [NUM_BANKS-1:0][PORTS-1:0] grant;
  logic [NUM_BANKS-1:0]            granted;

  logic [NUM_BANKS-1:0][2:0]           grant_op;
  logic [NUM_BANKS-1:0][4:0]           grant_core;
  logic [NUM_BANKS-1:0][7:0]           grant_set;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     grant_tag;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] grant_port;

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_op[p]   = head_word[p][2:0];
      head_core[p] = head_word[p][7:3];
      head_set[p]  = head_word[p][8 + BANK_BITS +: 8];
      head_tag[p]  = head_word[p][16 + BANK_BITS +: TAG_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiters
  // ---------------------------------------------------------------------------

  // No request is granted in the slot that carries the commit marker.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = head_request[p][b] && !commit_slot;
      end
    end
  end

  // The mask holds the ports after the last one granted. Where none of them
  // requests, the lowest requesting port wins.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      masked_request[b] = request[b] & priority_mask[b];
      if (masked_request[b] != '0) begin
        grant[b] = masked_request[b] & (~masked_request[b] + 1'b1);
      end else begin
        grant[b] = request[b] & (~request[b] + 1'b1);
      end
      granted[b] = request[b] != '0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        priority_mask[b] <= '1;
      end else if (granted[b]) begin
        priority_mask[b] <= ~(grant[b] | (grant[b] - 1'b1));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_grant[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        head_grant[p] = head_grant[p] || grant[b][p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_op[b]   = '0;
      grant_core[b] = '0;
      grant_set[b]  = '0;
      grant_tag[b]  = '0;
      grant_port[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        grant_op[b]   = grant_op[b]   | ({3{grant[b][p]}} & head_op[p]);
        grant_core[b] = grant_core[b] | ({5{grant[b][p]}} & head_core[p]);
        grant_set[b]  = grant_set[b]  | ({8{grant[b][p]}} & head_set[p]);
        grant_tag[b]  = grant_tag[b]  | ({TAG_W{grant[b][p]}} & head_tag[p]);
        grant_port[b] = grant_port[b] | ({PORT_BITS{grant[b][p]}} & PORT_BITS'(p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar flop
  // ---------------------------------------------------------------------------

  // The commit marker and the rise of the rollback level travel with the
  // slots, so every bank sees them between the same two requests.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_nack     <= '0;
      slot_commit   <= '0;
      slot_rollback <= '0;
    end else begin
      slot_valid    <= granted;
      slot_nack     <= granted & {NUM_BANKS{nack_active}};
      slot_commit   <= {NUM_BANKS{commit_slot}};
      slot_rollback <= {NUM_BANKS{rollback_active}};
    end
  end

  always_ff @(posedge clk_core) begin
    slot_op   <= grant_op;
    slot_core <= grant_core;
    slot_set  <= grant_set;
    slot_tag  <= grant_tag;
    slot_port <= grant_port;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check
    one_grant_per_bank: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
      $onehot0(grant[b]));
  end

  marker_slot_empty: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    commit_slot |-> head_grant == '0);

endmodule
