// =============================================================================
// secded_32_26_encode.sv   Hsiao (32,26) encoder for log record words
// =============================================================================

module secded_32_26_encode
  import gha_pkg::*;
(
  input  logic [RECORD_DATA_W-1:0] data,
  output logic [RECORD_W-1:0]      codeword
);

  logic [5:0] check;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    localparam logic [RECORD_DATA_W-1:0] MASK = record_check_mask(bit_index);
    assign check[bit_index] = ^(data & MASK);
  end

  assign codeword = {check, data};

endmodule
