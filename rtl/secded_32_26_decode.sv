// =============================================================================
// secded_32_26_decode.sv   Hsiao (32,26) check and correct
// =============================================================================

module secded_32_26_decode
  import gha_pkg::*;
(
  input  logic [RECORD_W-1:0]      codeword,
  output logic [RECORD_DATA_W-1:0] data,
  output logic                     corrected,
  output logic                     uncorrectable
);

  logic [5:0]               syndrome;
  logic [RECORD_DATA_W-1:0] flip;

  // Syndrome
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_syndrome
    localparam logic [RECORD_DATA_W-1:0] MASK = record_check_mask(bit_index);
    assign syndrome[bit_index] = codeword[RECORD_DATA_W+bit_index] ^ (^(codeword[RECORD_DATA_W-1:0] & MASK));
  end

  // Correction
  for (genvar position = 0; position < RECORD_DATA_W; position++) begin : g_flip
    localparam logic [5:0] COLUMN = 6'(hsiao_column(6, position));
    assign flip[position] = (syndrome == COLUMN);
  end

  assign data = codeword[RECORD_DATA_W-1:0] ^ flip;

  // Odd syndromes are single errors, even nonzero ones double
  assign corrected     = ^syndrome;
  assign uncorrectable = (syndrome != '0) & ~(^syndrome);

endmodule
