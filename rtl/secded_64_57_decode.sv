// =============================================================================
// secded_64_57_decode.sv   Hsiao (64,57) check and correct
// =============================================================================

module secded_64_57_decode
  import gha_pkg::*;
(
  input  logic [CODEWORD_W-1:0] codeword,
  output logic [ENTRY_W-1:0]    data,
  output logic [ENTRY_W-1:0]    error_bits,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [6:0]         syndrome;

  // Syndrome
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_syndrome
    localparam logic [ENTRY_W-1:0] MASK = entry_check_mask(bit_index);
    assign syndrome[bit_index] = codeword[ENTRY_W+bit_index] ^ (^(codeword[ENTRY_W-1:0] & MASK));
  end

  // Correction
  for (genvar position = 0; position < ENTRY_W; position++) begin : g_flip
    localparam logic [6:0] COLUMN = hsiao_column(7, position);
    assign error_bits[position] = (syndrome == COLUMN);
  end

  assign data = codeword[ENTRY_W-1:0] ^ error_bits;

  // Odd syndromes are single errors, even nonzero ones double
  assign corrected     = ^syndrome;
  assign uncorrectable = (syndrome != '0) & ~(^syndrome);

endmodule
