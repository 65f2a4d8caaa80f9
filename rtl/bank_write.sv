// =============================================================================
// bank_write.sv   stage S5: encode, response and write history
// =============================================================================

module bank_write
  import gha_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   s4_valid,
  input  logic                   s4_live,
  input  logic [2:0]             s4_status,
  input  logic                   s4_write,
  input  logic [3:0]             s4_write_way,
  input  logic [1:0]             s4_way,
  input  logic [7:0]             s4_set,
  input  entry_t                 s4_new_value,
  input  entry_t                 s4_old_value,
  input  logic                   s4_append,
  input  logic                   s4_corrected,
  input  logic                   s4_uncorrectable,
  input  logic [15:0]            epoch,

  input  logic [63:0]            directory_mask,
  input  logic [63:0]            code_mask,
  input  logic [31:0]            record_mask,
  input  logic [15:0]            epoch_mask,

  output logic [CODEWORD_W-1:0]  directory_data,
  output logic [CODEWORD_W-1:0]  log_code,
  output logic [RECORD_W-1:0]    log_record,

  output logic                   s5_live,
  output logic [3:0]             s5_write_way,
  output logic [7:0]             s5_set,
  output entry_t                 s5_value,
  output logic [3:0]             history_write_way,
  output logic [7:0]             history_set,
  output entry_t                 history_value,

  output logic                   rsp_valid,
  output logic [59:0]            rsp_data,
  output logic                   sts_ecc_corrected,
  output logic                   sts_ecc_uncorrectable
);

  logic [CODEWORD_W-1:0]    new_codeword;
  logic [CODEWORD_W-1:0]    old_codeword;
  logic [RECORD_W-1:0]      record_codeword;
  logic [59:0]              response;

  // ---------------------------------------------------------------------------
  // Encoders
  // ---------------------------------------------------------------------------

  secded_64_57_encode u_encode_new (
    .data     (s4_new_value),
    .codeword (new_codeword)
  );

  secded_64_57_encode u_encode_old (
    .data     (s4_old_value),
    .codeword (old_codeword)
  );

  secded_32_26_encode u_encode_record (
    .data     ({epoch ^ epoch_mask, s4_way, s4_set}),
    .codeword (record_codeword)
  );

  // Planted errors reach the stored words only, never the history
  assign directory_data = new_codeword ^ directory_mask;
  assign log_code       = old_codeword ^ code_mask;
  assign log_record     = record_codeword ^ record_mask;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_comb begin
    response = {57'd0, s4_status};
    if (s4_status == STATUS_HIT) begin
      response[37:3] = {s4_old_value.sharers, s4_old_value.state};
    end
    else if (s4_status == STATUS_DISPLACED) begin
      response[59:3] = {s4_old_value.tag, s4_old_value.sharers, s4_old_value.state};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid             <= 1'b0;
      s5_live               <= 1'b0;
      sts_ecc_corrected     <= 1'b0;
      sts_ecc_uncorrectable <= 1'b0;
    end
    else begin
      rsp_valid             <= s4_valid;
      s5_live               <= s4_live;
      sts_ecc_corrected     <= s4_corrected;
      sts_ecc_uncorrectable <= s4_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= s4_valid ? response : '0;
  end

  // ---------------------------------------------------------------------------
  // Write history
  // ---------------------------------------------------------------------------

  // The S5 entry is the write now in the directory write register, and the
  // history entry the one that the macros took at the last edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_write_way      <= '0;
      history_write_way <= '0;
    end
    else begin
      s5_write_way      <= s4_write_way;
      history_write_way <= s5_write_way;
    end
  end

  always_ff @(posedge clk) begin
    s5_set        <= s4_set;
    s5_value      <= s4_new_value;
    history_set   <= s5_set;
    history_value <= s5_value;
  end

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

  write_way_matches: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) $onehot0(s4_write_way) && (s4_write == (s4_write_way != '0)));
  append_needs_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) s4_append |-> s4_write);
`endif

endmodule
