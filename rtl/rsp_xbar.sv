// ============================================================================
// rsp_xbar.sv   grant delay line and response crossbar
// ============================================================================

module rsp_xbar
  import gha_pkg::NUM_BANKS;
  import gha_top_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                output_enable,

  input  logic [NUM_BANKS-1:0]                slot_valid,
  input  logic [NUM_BANKS-1:0][PORT_BITS-1:0] slot_port,

  input  logic [NUM_BANKS-1:0]                bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][59:0]          bank_rsp_data,

  output logic [PORTS-1:0]                    mesh_rsp_valid,
  output logic [PORTS-1:0][63:0]              mesh_rsp_data
);

  logic [NUM_BANKS-1:0][PORT_BITS-1:0] port_delay [GRANT_DELAY];

  logic [NUM_BANKS-1:0]       response_valid;
  logic [NUM_BANKS-1:0][59:0] response_data;

  logic [PORTS-1:0][NUM_BANKS-1:0] route;
  logic [PORTS-1:0]                egress_select;
  logic [PORTS-1:0][59:0]          egress_select_data;

  logic [PORTS-1:0]       egress_valid;
  logic [PORTS-1:0][59:0] egress_data;

  // ---------------------------------------------------------------------------
  // Grant delay line
  // ---------------------------------------------------------------------------

  // The port number needs no reset, because the bank's own valid qualifies it
  // at the response flop.
  always_ff @(posedge clk_core) begin
    port_delay[0] <= slot_port;
    for (int i = 1; i < GRANT_DELAY; i++) begin
      port_delay[i] <= port_delay[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Response flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    response_data <= bank_rsp_data;
  end

  // ---------------------------------------------------------------------------
  // Response multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      egress_select[p]      = 1'b0;
      egress_select_data[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        route[p][b]           = response_valid[b] && port_delay[GRANT_DELAY-1][b] == PORT_BITS'(p);
        egress_select[p]      = egress_select[p] || route[p][b];
        egress_select_data[p] = egress_select_data[p] | ({60{route[p][b]}} & response_data[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egress_valid <= '0;
    end else begin
      egress_valid <= egress_select;
    end
  end

  always_ff @(posedge clk_core) begin
    egress_data <= egress_select_data;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      mesh_rsp_valid[p] = egress_valid[p] && output_enable;
      mesh_rsp_data[p]  = {4'b0000, egress_data[p]};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A slot leaves the crossbar flop at edge 1 and its response leaves the
  // spine stage at edge 9.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check
    fixed_latency: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
      bank_rsp_valid[b] == $past(slot_valid[b], GRANT_DELAY - 1));
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_port_check
    one_response_per_port: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
      $onehot0(route[p]));
  end

endmodule
