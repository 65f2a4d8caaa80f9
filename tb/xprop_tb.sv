// ============================================================================
// xprop_tb.sv   four-state check of control outputs under reset
// ============================================================================

module xprop_tb;

  localparam int K = gha_pkg::SCAN_CHAINS;

  logic          clk_core = 1'b0;
  logic          clk_reg  = 1'b0;
  logic          rst_core_n;
  logic          rst_reg_n;
  logic [63:0]   zero_word = '0;
  logic [K-1:0]  scan_in   = '0;
  logic [K-1:0]  scan_out;

  logic [3:0]    credit;
  logic [3:0]    rsp_valid;
  logic [63:0]   rsp_data [4];
  logic          mesh_link_up;
  logic          epoch_cmd_ready;
  logic          epoch_evt_valid;
  logic [1:0]    epoch_evt_code;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  int            failures = 0;

`ifdef GHA_FOUR_BANKS
  gerfalcon_ha4 dut (
`else
  gerfalcon_ha dut (
`endif
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .mesh_req0_valid  (1'b0),
    .mesh_req0_data   (zero_word),
    .mesh_req0_credit (credit[0]),
    .mesh_rsp0_valid  (rsp_valid[0]),
    .mesh_rsp0_data   (rsp_data[0]),
    .mesh_req1_valid  (1'b0),
    .mesh_req1_data   (zero_word),
    .mesh_req1_credit (credit[1]),
    .mesh_rsp1_valid  (rsp_valid[1]),
    .mesh_rsp1_data   (rsp_data[1]),
    .mesh_req2_valid  (1'b0),
    .mesh_req2_data   (zero_word),
    .mesh_req2_credit (credit[2]),
    .mesh_rsp2_valid  (rsp_valid[2]),
    .mesh_rsp2_data   (rsp_data[2]),
    .mesh_req3_valid  (1'b0),
    .mesh_req3_data   (zero_word),
    .mesh_req3_credit (credit[3]),
    .mesh_rsp3_valid  (rsp_valid[3]),
    .mesh_rsp3_data   (rsp_data[3]),
    .mesh_link_up     (mesh_link_up),
    .epoch_cmd_valid  (1'b0),
    .epoch_cmd_op     (2'd0),
    .epoch_cmd_ready  (epoch_cmd_ready),
    .epoch_evt_valid  (epoch_evt_valid),
    .epoch_evt_code   (epoch_evt_code),
    .epoch_evt_ready  (1'b0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (12'h0),
    .reg_wdata        (32'h0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Control outputs must be known and low while either reset is low.
  task automatic check_outputs(string when);
    logic [8:0] control;
    control = {credit, rsp_valid, mesh_link_up};
    if ($isunknown(control) || control !== '0) begin
      failures++;
      $display("ERROR %s: credits %b, response valids %b, mesh_link_up %b", when, credit, rsp_valid,
               mesh_link_up);
    end
    if ($isunknown({epoch_cmd_ready, epoch_evt_valid, reg_ack}) ||
        {epoch_cmd_ready, epoch_evt_valid, reg_ack} !== 3'b000) begin
      failures++;
      $display("ERROR %s: epoch_cmd_ready %b, epoch_evt_valid %b, reg_ack %b", when, epoch_cmd_ready,
               epoch_evt_valid, reg_ack);
    end
  endtask

  initial begin
    // resets fall from unknown with no clock running
    #(1ns);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(2ns);
    check_outputs("resets low, no clock");

    // a few clocks of each domain with both resets still low
    repeat (6) begin
      #(0.45ns) clk_core = 1'b1;
      #(0.45ns) clk_core = 1'b0;
      check_outputs("resets low, clk_core running");
    end
    repeat (4) begin
      #(5ns) clk_reg = 1'b1;
      #(5ns) clk_reg = 1'b0;
      check_outputs("resets low, clk_reg running");
    end
    repeat (12) begin
      #(0.45ns) clk_core = 1'b1;
      #(0.45ns) clk_core = 1'b0;
      check_outputs("resets low, both clocks run");
      if (clk_reg === 1'b0) #(0.3ns) clk_reg = 1'b1;
      else                  #(0.3ns) clk_reg = 1'b0;
      check_outputs("resets low, both clocks run");
    end

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d control outputs unknown or high under reset", failures);
    end
    $finish;
  end

endmodule
