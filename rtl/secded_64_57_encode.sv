// =============================================================================
// secded_64_57_encode.sv   Hsiao (64,57) encoder for directory entries
// =============================================================================

module secded_64_57_encode
  import gha_pkg::*;
(
  input  logic [ENTRY_W-1:0]    data,
  output logic [CODEWORD_W-1:0] codeword
);

  logic [6:0] check;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_check
    localparam logic [ENTRY_W-1:0] MASK = entry_check_mask(bit_index);
    assign check[bit_index] = ^(data & MASK);
  end

  assign codeword = {check, data};

endmodule
