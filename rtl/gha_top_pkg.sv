// ============================================================================
// gha_top_pkg.sv   constants of the top level
// ============================================================================

package gha_top_pkg;

  // ---------------------------------------------------------------------------
  // Mesh ports and pipeline
  // ---------------------------------------------------------------------------

  localparam int PORTS       = 4;
  localparam int PORT_BITS   = 2;
  localparam int FIFO_DEPTH  = 8;
  localparam int WORD_BITS   = 40;                 // op, core and address of a request word
  localparam int BANK_STAGES = 6;                  // S0 to S5

  // The port of a grant is delayed from the crossbar flop to the response
  // flop: spine up, six bank stages, spine down and the response flop.
  localparam int GRANT_DELAY = BANK_STAGES + 3;

  // A commit completes when its marker slot has reached the response flop,
  // counted in cycles from the acceptance edge.
  localparam int COMMIT_CYCLES = GRANT_DELAY + 1;

  // Cycles left on the commit count when the marker's log clear has come
  // down the status path: the marker is granted one edge after acceptance,
  // clears the log at the bank's S4 edge six edges later, and its status
  // reaches the controller's flops two edges after that.
  localparam int MARKER_STATUS_CYCLES = COMMIT_CYCLES - 9;

  // ---------------------------------------------------------------------------
  // Epoch sideband
  // ---------------------------------------------------------------------------

  localparam logic [1:0] COMMAND_COMMIT   = 2'd0;
  localparam logic [1:0] COMMAND_ROLLBACK = 2'd1;

  localparam logic [1:0] EVENT_DONE      = 2'd0;
  localparam logic [1:0] EVENT_HIGHWATER = 2'd1;
  localparam logic [1:0] EVENT_FAILED    = 2'd2;

  // ---------------------------------------------------------------------------
  // Registers, by word address
  // ---------------------------------------------------------------------------

  localparam logic [9:0] REGISTER_ID            = 10'h000;
  localparam logic [9:0] REGISTER_STATUS        = 10'h001;
  localparam logic [9:0] REGISTER_HW_THRESHOLD  = 10'h002;
  localparam logic [9:0] REGISTER_HW_STATUS     = 10'h003;
  localparam logic [9:0] REGISTER_ERR_INJECT    = 10'h004;
  localparam logic [9:0] REGISTER_LOG_COUNT     = 10'h008;
  localparam logic [9:0] REGISTER_ECC_CORRECTED = 10'h010;
  localparam logic [9:0] REGISTER_ECC_UNCORRECT = 10'h018;

  localparam logic [23:0] ID_PREFIX          = 24'h4748_01;
  localparam logic [9:0]  HW_THRESHOLD_RESET = 10'd448;

endpackage
