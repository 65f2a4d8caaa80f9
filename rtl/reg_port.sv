// ============================================================================
// reg_port.sv   register port handshake on clk_reg
// ============================================================================

module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [9:0]  held_address,
  output logic [31:0] held_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  logic reg_reset_sync_n;
  logic reg_reset_n;
  logic core_running;

  logic acknowledge_sync;
  logic acknowledge_out;
  logic released;
  logic port_idle;
  logic take;
  logic capture;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .rst_sync_n (reg_reset_sync_n)
  );

  always_ff @(posedge clk_reg) begin
    reg_reset_n <= reg_reset_sync_n;
  end

  // A core reset clears this flag at once, so reg_ack is withheld while the
  // core side may have lost the access.
  reset_sync u_core_flag_sync (
    .clk        (clk_reg),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_running)
  );

  // ---------------------------------------------------------------------------
  // Acknowledge from the core
  // ---------------------------------------------------------------------------

  sync_2ff u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_reset_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  assign port_idle = !request_level && !acknowledge_sync && !acknowledge_out;
  assign take      = reg_req && port_idle;

  // Address, write and data are not reset, so that a register reset never
  // changes them while the core may be sampling them.
  always_ff @(posedge clk_reg) begin
    if (take) begin
      held_write   <= reg_write;
      held_address <= reg_addr[11:2];
      held_wdata   <= reg_wdata;
    end
  end

  // A request that the master has given up (reg_req low before its
  // acknowledge, after a core reset) still completes inside, but raises no
  // reg_ack.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      released      <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
      released      <= 1'b0;
    end else begin
      if (acknowledge_sync && (released || !reg_req)) begin
        request_level <= 1'b0;
      end
      if (request_level && !reg_req) begin
        released <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  assign capture = acknowledge_sync && !acknowledge_out && request_level && reg_req && !released;

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      acknowledge_out <= 1'b0;
    end else begin
      acknowledge_out <= acknowledge_sync && (acknowledge_out || capture);
    end
  end

  // The core holds its read data while its acknowledge is high.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (capture) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = acknowledge_out && reg_reset_sync_n && core_running;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  read_data_held: assert property (@(posedge clk_reg) disable iff (reg_reset_n !== 1'b1 || reg_reset_sync_n !== 1'b1)
    acknowledge_out && $past(acknowledge_out) |-> $stable(reg_rdata));

  held_while_up: assert property (@(posedge clk_reg) disable iff (reg_reset_n !== 1'b1 || reg_reset_sync_n !== 1'b1)
    request_level && $past(request_level) |->
      $stable(held_address) && $stable(held_wdata) && $stable(held_write));

endmodule
