// =============================================================================
// bank_input.sv   request stages S0 to S2 and directory read address
// =============================================================================

module bank_input
  import gha_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             req_valid,
  input  logic             req_nack,
  input  logic [2:0]       req_op,
  input  logic [4:0]       req_core,
  input  logic [7:0]       req_set,
  input  logic [TAG_W-1:0] req_tag,
  input  logic             ctl_commit,
  input  logic             ctl_rollback,
  input  logic [9:0]       ctl_hw_threshold,

  output logic [1:0]       read_half_enable,
  output logic [6:0]       read_row,
  output logic [7:0]       s1_set,

  output logic             s0_live,
  output logic             s1_live,
  output logic             rollback,
  output logic [9:0]       hw_threshold,

  output logic             s2_valid,
  output logic             s2_live,
  output logic             s2_commit,
  output request_t         s2_request
);

  logic     s0_valid;
  logic     s0_commit;
  request_t s0_request;
  logic     s1_valid;
  logic     s1_commit;
  request_t s1_request;

  // ---------------------------------------------------------------------------
  // S0 input flops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid         <= 1'b0;
      s0_live          <= 1'b0;
      s0_commit        <= 1'b0;
      rollback         <= 1'b0;
      read_half_enable <= '0;
    end
    else begin
      s0_valid         <= req_valid;
      s0_live          <= req_valid & ~req_nack;
      s0_commit        <= ctl_commit;
      rollback         <= ctl_rollback;
      read_half_enable <= {req_set[7], ~req_set[7]} & {2{req_valid & ~req_nack}};
    end
  end

  always_ff @(posedge clk) begin
    s0_request   <= '{op: req_op, core: req_core, set: req_set, tag: req_tag};
    hw_threshold <= ctl_hw_threshold;
  end

  // Four ways of one half are read, row from the low set bits
  assign read_row = s0_request.set[6:0];

  // ---------------------------------------------------------------------------
  // S1 and S2
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid  <= 1'b0;
      s1_live   <= 1'b0;
      s1_commit <= 1'b0;
      s2_valid  <= 1'b0;
      s2_live   <= 1'b0;
      s2_commit <= 1'b0;
    end
    else begin
      s1_valid  <= s0_valid;
      s1_live   <= s0_live;
      s1_commit <= s0_commit;
      s2_valid  <= s1_valid;
      s2_live   <= s1_live;
      s2_commit <= s1_commit;
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= s0_request;
    s2_request <= s1_request;
  end

  assign s1_set = s1_request.set;

  // ---------------------------------------------------------------------------
  // Slot rules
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

  commit_in_empty_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) s0_commit |-> !s0_valid);
  nack_during_rollback: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) rollback && s0_valid |-> !s0_live);
`endif

endmodule
