// =============================================================================
// init_sweep.sv   invalid codeword into every directory row after reset
// =============================================================================

module init_sweep (
  input  logic       clk,
  input  logic       reset,

  output logic       init_write,
  output logic [6:0] init_row,
  output logic       sts_ready
);

  logic [7:0] row_count;
  logic       written;

  // ---------------------------------------------------------------------------
  // Row counter
  // ---------------------------------------------------------------------------

  assign init_write = ~row_count[7];
  assign init_row   = row_count[6:0];

  // The last row reaches the write register as the count reaches 128 and the
  // macros one edge later, so ready follows two edges behind.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      written   <= 1'b0;
      sts_ready <= 1'b0;
    end
    else begin
      if (init_write) begin
        row_count <= row_count + 8'd1;
      end
      written   <= row_count[7];
      sts_ready <= written;
    end
  end

endmodule
