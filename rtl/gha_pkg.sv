// =============================================================================
// gha_pkg.sv   sizes, codes and entry layout of Gerfalcon-HA
// =============================================================================

package gha_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // GHA_FOUR_BANKS selects the smaller accepted size.
`ifdef GHA_FOUR_BANKS
  localparam int NUM_BANKS        = 4;
`else
  localparam int NUM_BANKS        = 8;
`endif
  localparam int BANK_BITS        = $clog2(NUM_BANKS);
  localparam int TAG_W            = 24 - BANK_BITS;
  localparam int SCAN_CHAINS_BANK = 2;
  localparam int SCAN_CHAINS      = 2*NUM_BANKS + 4;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------

  localparam logic [2:0] OP_LOOKUP      = 3'd0;
  localparam logic [2:0] OP_READ_SHARED = 3'd1;
  localparam logic [2:0] OP_READ_OWN    = 3'd2;
  localparam logic [2:0] OP_CLEAN_EVICT = 3'd3;
  localparam logic [2:0] OP_WRITEBACK   = 3'd4;
  localparam logic [2:0] OP_INVALIDATE  = 3'd5;

  // ---------------------------------------------------------------------------
  // Response status
  // ---------------------------------------------------------------------------

  localparam logic [2:0] STATUS_HIT           = 3'd0;
  localparam logic [2:0] STATUS_ALLOCATED     = 3'd1;
  localparam logic [2:0] STATUS_DISPLACED     = 3'd2;
  localparam logic [2:0] STATUS_NACK          = 3'd3;
  localparam logic [2:0] STATUS_RETRY         = 3'd4;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd5;
  localparam logic [2:0] STATUS_MISS          = 3'd6;
  localparam logic [2:0] STATUS_UNSUPPORTED   = 3'd7;

  // ---------------------------------------------------------------------------
  // Entry states
  // ---------------------------------------------------------------------------

  localparam logic [2:0] STATE_INVALID   = 3'd0;
  localparam logic [2:0] STATE_SHARED    = 3'd1;
  localparam logic [2:0] STATE_EXCLUSIVE = 3'd2;
  localparam logic [2:0] STATE_MODIFIED  = 3'd3;
  localparam logic [2:0] STATE_EVICTING  = 3'd4;

  // ---------------------------------------------------------------------------
  // Entry and log layout
  // ---------------------------------------------------------------------------

  // The tag field is 22 bits at both bank counts, its top bit zero with 8 banks.
  localparam int ENTRY_TAG_W  = 22;
  localparam int ENTRY_W      = 57;
  localparam int CODEWORD_W   = 64;
  localparam int RECORD_DATA_W = 26;
  localparam int RECORD_W     = 32;
  localparam int LOG_RECORDS  = 512;

  typedef struct packed {
    logic [ENTRY_TAG_W-1:0] tag;
    logic [2:0]             state;
    logic [31:0]            sharers;
  } entry_t;

  typedef struct packed {
    logic [2:0]       op;
    logic [4:0]       core;
    logic [7:0]       set;
    logic [TAG_W-1:0] tag;
  } request_t;

  // ---------------------------------------------------------------------------
  // Hsiao SEC-DED check matrices
  // ---------------------------------------------------------------------------

  // Data bit i takes the i-th odd-weight column of weight three or more, in
  // order of weight and then value, and check bit k the unit column k. Both
  // codes use every odd-weight column, so every odd syndrome names one bit,
  // and the all-zero word is a codeword.

  function automatic int count_ones(int value);
    int ones;
    ones = 0;
    for (int position = 0; position < 8; position++) begin
      ones += (value >> position) & 1;
    end
    return ones;
  endfunction

  function automatic logic [6:0] hsiao_column(int check_bits, int index);
    int found;
    logic [6:0] column;
    found  = 0;
    column = '0;
    for (int weight = 3; weight <= check_bits; weight += 2) begin
      for (int value = 1; value < (1 << check_bits); value++) begin
        if (count_ones(value) == weight) begin
          if (found == index) begin
            column = 7'(value);
          end
          found++;
        end
      end
    end
    return column;
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_check_mask(int check);
    logic [ENTRY_W-1:0] mask;
    for (int position = 0; position < ENTRY_W; position++) begin
      mask[position] = hsiao_column(7, position)[check];
    end
    return mask;
  endfunction

  function automatic logic [RECORD_DATA_W-1:0] record_check_mask(int check);
    logic [RECORD_DATA_W-1:0] mask;
    for (int position = 0; position < RECORD_DATA_W; position++) begin
      mask[position] = hsiao_column(6, position)[check];
    end
    return mask;
  endfunction

endpackage
