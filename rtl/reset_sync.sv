// ============================================================================
// reset_sync.sv   reset synchroniser, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // These two flops take the raw reset at their asynchronous clear and stay
  // out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_sync_n = stage_second;

endmodule
