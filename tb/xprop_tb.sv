// ============================================================================
// xprop_tb.sv   four-state check of control outputs through reset
// ============================================================================

// Three copies of the top start unknown side by side and release their resets
// in different orders, so that every order begins from power-up.
module xprop_tb;

  localparam int K        = gha_pkg::SCAN_CHAINS;
  localparam int UNITS    = 3;
  localparam int CYCLES   = 400;
  localparam int HOLD     = 50;
  localparam int CONTROLS = 12;

  // control bits, in the order of control_name
  localparam logic [CONTROLS-1:0] CORE_GATED = 12'hfff;
  localparam logic [CONTROLS-1:0] IDLE_LOW   = 12'b1111_1111_0011;

  logic             clk_core = 1'b0;
  logic             clk_reg  = 1'b0;
  logic [UNITS-1:0] rst_core_n;
  logic [UNITS-1:0] rst_reg_n;
  logic [63:0]      zero_word = '0;
  logic [K-1:0]     scan_in   = '0;

  logic [UNITS-1:0] link_up_of;
  logic [UNITS-1:0] ready_of;
  logic             watching = 1'b0;
  string            phase    = "resets low, no clock";
  int               phase_number = 0;
  int               failures = 0;

  function automatic string order_name(int unit);
    case (unit)
      0:       return "core first";
      1:       return "register first";
      default: return "together";
    endcase
  endfunction

  function automatic string control_name(int index);
    if (index >= 8) return $sformatf("mesh_req%0d_credit", index - 8);
    if (index >= 4) return $sformatf("mesh_rsp%0d_valid", index - 4);
    case (index)
      3:       return "mesh_link_up";
      2:       return "epoch_cmd_ready";
      1:       return "epoch_evt_valid";
      default: return "reg_ack";
    endcase
  endfunction

  // ==========================================================================
  // Units
  // ==========================================================================

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    logic [3:0]         credit;
    logic [3:0]         rsp_valid;
    logic [3:0][63:0]   rsp_data;
    logic               mesh_link_up;
    logic               epoch_cmd_ready;
    logic               epoch_evt_valid;
    logic [1:0]         epoch_evt_code;
    logic               reg_ack;
    logic [31:0]        reg_rdata;
    logic [K-1:0]       scan_out;
    logic [CONTROLS-1:0] control;

`ifdef GHA_FOUR_BANKS
    gerfalcon_ha4 dut (
`else
    gerfalcon_ha dut (
`endif
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n[u]),
      .clk_reg          (clk_reg),
      .rst_reg_n        (rst_reg_n[u]),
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

    assign control       = {credit, rsp_valid, mesh_link_up, epoch_cmd_ready, epoch_evt_valid, reg_ack};
    assign link_up_of[u] = mesh_link_up;
    assign ready_of[u]   = epoch_cmd_ready;

    // Each fault is printed once a phase, and counted at every change.
    logic [CONTROLS-1:0] seen_unknown = '0;
    logic [CONTROLS-1:0] seen_high    = '0;
    logic [5:0]          seen_data    = '0;

    function automatic void fault(string what);
      $display("ERROR %0.3f ns, %s, %s: %s", $realtime, order_name(u), phase, what);
    endfunction

    task automatic check_unit();
      logic [CONTROLS-1:0] must_be_low;
      logic                faulty;

      must_be_low = IDLE_LOW | (rst_core_n[u] === 1'b0 ? CORE_GATED : '0) | (rst_reg_n[u] === 1'b0 ? 12'b1 : '0);
      faulty      = 1'b0;

      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          faulty = 1'b1;
          if (!seen_unknown[index]) fault({control_name(index), " unknown"});
          seen_unknown[index] = 1'b1;
        end else if (must_be_low[index] && control[index]) begin
          faulty = 1'b1;
          if (!seen_high[index]) fault({control_name(index), " high"});
          seen_high[index] = 1'b1;
        end
      end

      // data outputs where their valid is high
      for (int port = 0; port < 4; port++) begin
        if (rsp_valid[port] === 1'b1 && $isunknown(rsp_data[port])) begin
          faulty = 1'b1;
          if (!seen_data[port]) fault($sformatf("mesh_rsp%0d_data unknown", port));
          seen_data[port] = 1'b1;
        end
      end
      if (epoch_evt_valid === 1'b1 && $isunknown(epoch_evt_code)) begin
        faulty = 1'b1;
        if (!seen_data[4]) fault("epoch_evt_code unknown");
        seen_data[4] = 1'b1;
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        faulty = 1'b1;
        if (!seen_data[5]) fault("reg_rdata unknown");
        seen_data[5] = 1'b1;
      end

      if (faulty) failures++;
    endtask

    // Outputs settle within their time step, so each change is checked one
    // picosecond later. Clock and reset edges lie at least 10 ps apart.
    always begin
      @(control, rsp_data, epoch_evt_code, reg_rdata, rst_core_n[u], rst_reg_n[u], watching, phase_number);
      if (watching) begin
        #(1ps);
        check_unit();
      end
    end

    always @(phase_number) begin
      seen_unknown = '0;
      seen_high    = '0;
      seen_data    = '0;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges of clk_core fall on 10 ps steps and those of clk_reg 20 ps off
  // them modulo 50 ps, so no two coincide. Resets move on odd picoseconds.
  initial begin
    #(4ns);
    forever #(0.45ns) clk_core = ~clk_core;
  end

  initial begin
    #(6.12ns);
    forever #(5ns) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic next_phase(string name);
    phase = name;
    phase_number++;
    $display("%0.3f ns: %s", $realtime, name);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(0.203ns);
  endtask

  // Link and command ready must be up in each unit whose core is out of reset.
  task automatic check_link();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst_core_n[unit] === 1'b1 && (link_up_of[unit] !== 1'b1 || ready_of[unit] !== 1'b1)) begin
        failures++;
        $display("ERROR %0.3f ns, %s, %s: mesh_link_up %b, epoch_cmd_ready %b at the end", $realtime,
                 order_name(unit), phase, link_up_of[unit], ready_of[unit]);
      end
    end
  endtask

  initial begin
    // resets fall from unknown with no clock running
    #(1.003ns);
    rst_core_n = '0;
    rst_reg_n  = '0;
    watching   = 1'b1;
    $display("%0.3f ns: %s", $realtime, phase);
    #(2ns);

    next_phase("resets low, clocks running");
    core_cycles(HOLD);

    // units 0 to 2: core, register, both
    next_phase("first release");
    rst_core_n = 3'b101;
    rst_reg_n  = 3'b110;
    core_cycles(CYCLES);
    check_link();

    next_phase("second release");
    rst_core_n = '1;
    rst_reg_n  = '1;
    core_cycles(CYCLES);
    check_link();

    // units 0 to 2: core alone, register alone, both
    next_phase("reset again");
    rst_core_n = 3'b010;
    rst_reg_n  = 3'b001;
    core_cycles(HOLD);
    check_link();

    next_phase("release again");
    rst_core_n = '1;
    rst_reg_n  = '1;
    core_cycles(CYCLES);
    check_link();

    watching = 1'b0;
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d checks of control outputs failed", failures);
    end
    $finish;
  end

endmodule
