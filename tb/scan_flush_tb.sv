// ============================================================================
// scan_flush_tb.sv   scan shift through every chain of a netlist
// ============================================================================

// Chain lengths and inversions come from scan_chains_pkg, which the chain
// tracer writes from the routed netlist. The product's chain counts are held
// against it here.

`ifdef GHA_FOUR_BANKS
  `define SCAN_BANKS 4
`else
  `define SCAN_BANKS 8
`endif

module scan_flush_check #(
  parameter int PATTERN_BITS = 256,
  parameter int EXPECTED     = 0
) (
  output logic                                 clk,
  output logic [scan_chains_pkg::CHAINS-1:0]   scan_in,
  input  logic [scan_chains_pkg::CHAINS-1:0]   scan_out
);

  import scan_chains_pkg::*;

  localparam int PERIOD_NS = 10;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SHIFTS = longest() + PATTERN_BITS;

  bit stream [CHAINS][SHIFTS];
  int errors [CHAINS];
  int compared [CHAINS];
  int failed_chains = 0;

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  // Walking one, walking zero, then xorshift bits seeded by the chain number,
  // so that chains that were crossed or swapped show too.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int position = 0; position < SHIFTS; position++) begin
        if (position < 16) begin
          stream[chain][position] = position == chain % 16;
        end else if (position < 32) begin
          stream[chain][position] = position - 16 != (chain + 8) % 16;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][position] = state[0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // scan_out is read at each falling edge, and scan_in then takes its next
  // bit. After rising edge n, a chain of L flops shows the bit that was given
  // before edge n-L+1.
  initial begin
    #0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (shift < SHIFTS) scan_in[chain] = stream[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < PATTERN_BITS) failed_chains++;
    end
    if (CHAINS != EXPECTED) begin
      $display("chains: %0d in the netlist, %0d in the product", CHAINS, EXPECTED);
      failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains did not shift the pattern", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Bank
// ----------------------------------------------------------------------------

module scan_flush_bank_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef GHA_FOUR_BANKS
  dir_bank4 dut (
`else
  dir_bank dut (
`endif
    .clk_core   (clk),
    .rst_core_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush_check #(.EXPECTED(2)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Top, with the banks' own netlists inside
// ----------------------------------------------------------------------------

module scan_flush_top_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift at the same 10 ns period.
`ifdef GHA_FOUR_BANKS
  gerfalcon_ha4 dut (
`else
  gerfalcon_ha dut (
`endif
    .clk_core   (clk),
    .rst_core_n (1'b0),
    .clk_reg    (clk),
    .rst_reg_n  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush_check #(.EXPECTED(2 * `SCAN_BANKS + 4)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
