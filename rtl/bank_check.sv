// =============================================================================
// bank_check.sv   stage S3: SEC-DED check and forwarding merge
// =============================================================================

module bank_check
  import gha_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        s2_valid,
  input  logic                        s2_live,
  input  logic                        s2_commit,
  input  request_t                    s2_request,
  input  logic [3:0][CODEWORD_W-1:0]  read_data,

  input  logic [3:0]                  s4_write_way,
  input  logic [7:0]                  s4_set,
  input  entry_t                      s4_value,
  input  logic [3:0]                  s5_write_way,
  input  logic [7:0]                  s5_set,
  input  entry_t                      s5_value,
  input  logic [3:0]                  history_write_way,
  input  logic [7:0]                  history_set,
  input  entry_t                      history_value,

  output logic                        s3_valid,
  output logic                        s3_live,
  output logic                        s3_commit,
  output logic [7:0]                  s3_set,
  output logic [15:0]                 s3_set_group,
  output logic [15:0]                 s3_set_member,
  output logic [ENTRY_TAG_W-1:0]      s3_tag,
  output logic [31:0]                 s3_core_onehot,
  output logic                        s3_read,
  output logic                        s3_read_own,
  output logic                        s3_evict,
  output logic                        s3_invalidate,
  output logic                        s3_unsupported,
  output logic                        s3_same_set_ahead,
  output entry_t [3:0]                s3_base,
  output logic [3:0]                  s3_base_valid,
  output logic [3:0]                  s3_base_evicting,
  output logic [3:0]                  s3_base_tag_equal,
  output logic [3:0]                  s3_corrected,
  output logic [3:0]                  s3_uncorrectable
);

  logic [ENTRY_TAG_W-1:0] tag;
  logic [31:0]            core_onehot;
  entry_t [3:0]           base;
  logic [3:0]             forwarded;
  logic [3:0]             tag_equal;
  logic [3:0]             corrected;
  logic [3:0]             uncorrectable;

  assign tag         = ENTRY_TAG_W'(s2_request.tag);
  assign core_onehot = 32'b1 << s2_request.core;

  // ---------------------------------------------------------------------------
  // Check and merge, per way
  // ---------------------------------------------------------------------------

  // The slots two to four ahead write the array after this read, so their
  // values are taken here, newest first. The slot one ahead is merged at S4,
  // and the slot five ahead, whose write meets this read at one edge, in S2.
  for (genvar way = 0; way < 4; way++) begin : g_way
    entry_t array_value;
    entry_t error_bits;
    entry_t raw_value;
    logic   from_s4;
    logic   from_s5;
    logic   from_history;

    secded_64_57_decode u_decode (
      .codeword      (read_data[way]),
      .data          (array_value),
      .error_bits    (error_bits),
      .corrected     (corrected[way]),
      .uncorrectable (uncorrectable[way])
    );

    assign from_s4      = s4_write_way[way] & (s4_set == s2_request.set);
    assign from_s5      = s5_write_way[way] & (s5_set == s2_request.set);
    assign from_history = history_write_way[way] & (history_set == s2_request.set);

    // The array tag is compared before correction and the error bit applied
    // after, to keep one XOR level off this stage.
    assign raw_value = read_data[way][ENTRY_W-1:0];

    always_comb begin
      if (from_s4) begin
        base[way]      = s4_value;
        tag_equal[way] = (s4_value.tag == tag);
      end
      else if (from_s5) begin
        base[way]      = s5_value;
        tag_equal[way] = (s5_value.tag == tag);
      end
      else if (from_history) begin
        base[way]      = history_value;
        tag_equal[way] = (history_value.tag == tag);
      end
      else begin
        base[way]      = array_value;
        tag_equal[way] = ((raw_value.tag ^ tag ^ error_bits.tag) == '0);
      end
    end

    assign forwarded[way] = from_s4 | from_s5 | from_history;
  end

  // ---------------------------------------------------------------------------
  // S3 flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid         <= 1'b0;
      s3_live          <= 1'b0;
      s3_commit        <= 1'b0;
      s3_corrected     <= '0;
      s3_uncorrectable <= '0;
      s3_unsupported   <= 1'b0;
    end
    else begin
      s3_valid         <= s2_valid;
      s3_live          <= s2_live;
      s3_commit        <= s2_commit;
      s3_corrected     <= corrected & ~forwarded & {4{s2_live}};
      s3_uncorrectable <= uncorrectable & ~forwarded & {4{s2_live}};
      s3_unsupported   <= s2_live & (s2_request.op[2:1] == 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    s3_set            <= s2_request.set;
    s3_set_group      <= 16'd1 << s2_request.set[7:4];
    s3_set_member     <= 16'd1 << s2_request.set[3:0];
    s3_tag            <= tag;
    s3_core_onehot    <= core_onehot;
    s3_read           <= (s2_request.op == OP_READ_SHARED) | (s2_request.op == OP_READ_OWN);
    s3_read_own       <= (s2_request.op == OP_READ_OWN);
    s3_evict          <= (s2_request.op == OP_CLEAN_EVICT) | (s2_request.op == OP_WRITEBACK);
    s3_invalidate     <= (s2_request.op == OP_INVALIDATE);
    s3_same_set_ahead <= (s2_request.set == s3_set);
    s3_base           <= base;
    s3_base_tag_equal <= tag_equal;
    for (int way = 0; way < 4; way++) begin
      s3_base_valid[way]    <= (base[way].state != STATE_INVALID);
      s3_base_evicting[way] <= (base[way].state == STATE_EVICTING);
    end
  end

endmodule
