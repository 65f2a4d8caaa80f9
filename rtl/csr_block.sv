// ============================================================================
// csr_block.sv   configuration and status registers
// ============================================================================

module csr_block
  import gha_pkg::NUM_BANKS;
  import gha_pkg::BANK_BITS;
  import gha_top_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,

  // from the register port, clk_reg
  input  logic                       request_level,
  input  logic                       held_write,
  input  logic [9:0]                 held_address,
  input  logic [31:0]                held_wdata,
  output logic                       acknowledge,
  output logic [31:0]                read_data,

  // status
  input  logic                       link_up,
  input  logic                       nack_active,
  input  logic                       command_busy,
  input  logic                       rollback_failed,
  input  logic [15:0]                epoch_number,
  input  logic [NUM_BANKS-1:0]       highwater_status,
  input  logic [NUM_BANKS-1:0][9:0]  bank_log_count,
  input  logic [NUM_BANKS-1:0]       bank_ecc_corrected,
  input  logic [NUM_BANKS-1:0]       bank_ecc_uncorrectable,
  input  logic [NUM_BANKS-1:0]       bank_inject_done,

  // configuration
  output logic [9:0]                 hw_threshold,
  output logic                       inject_write,
  output logic [NUM_BANKS-1:0]       inject_arm,
  output logic [1:0]                 inject_target,
  output logic [5:0]                 inject_bit_a,
  output logic [5:0]                 inject_bit_b
);

  logic request_sync;
  logic execute;
  logic write_access;

  logic       inject_access;
  logic [2:0] inject_bank;
  logic       inject_armed;
  logic       inject_bank_valid;
  logic [3:0] inject_history;
  logic       inject_planted;

  logic [NUM_BANKS-1:0][15:0] corrected_count;
  logic [NUM_BANKS-1:0][15:0] uncorrectable_count;

  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // The access runs once, at the rise of the synchronised request, and its
  // acknowledge and read data hold until the request falls.
  assign execute      = request_sync && !acknowledge;
  assign write_access = execute && held_write;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (execute) begin
      read_data <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // HW_THRESHOLD
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hw_threshold <= HW_THRESHOLD_RESET;
    end else if (write_access && held_address == REGISTER_HW_THRESHOLD) begin
      hw_threshold <= held_wdata[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // ERR_INJECT
  // ---------------------------------------------------------------------------

  assign inject_access     = write_access && held_address == REGISTER_ERR_INJECT;
  assign inject_bank_valid = 32'(held_wdata[2:0]) < NUM_BANKS;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inject_bank   <= '0;
      inject_target <= '0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
    end else if (inject_access) begin
      inject_bank   <= held_wdata[2:0];
      inject_target <= held_wdata[5:4];
      inject_bit_a  <= held_wdata[13:8];
      inject_bit_b  <= held_wdata[21:16];
    end
  end

  // A done that arrives within four edges of a write belongs to the arm that
  // the write replaced: the write reaches the bank two edges later, and a
  // plant of the old arm up to then takes two more edges to come back.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inject_history <= '0;
    end else begin
      inject_history <= {inject_history[2:0], inject_access};
    end
  end

  assign inject_planted = bank_inject_done[inject_bank[BANK_BITS-1:0]] && inject_history == '0;

  // The bank clears the armed bit by reporting that the error is planted.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_access) begin
      inject_armed <= held_wdata[31] && inject_bank_valid;
    end else if (inject_planted) begin
      inject_armed <= 1'b0;
    end
  end

  // Every write replaces the arm of every bank, and arms at most the one named.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inject_write <= 1'b0;
    end else begin
      inject_write <= inject_access;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        inject_arm[b] <= 1'b0;
      end else begin
        inject_arm[b] <= inject_access && held_wdata[31] && held_wdata[2:0] == 3'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        corrected_count[b]     <= '0;
        uncorrectable_count[b] <= '0;
      end else begin
        if (bank_ecc_corrected[b] && corrected_count[b] != '1) begin
          corrected_count[b] <= corrected_count[b] + 1'b1;
        end
        if (bank_ecc_uncorrectable[b] && uncorrectable_count[b] != '1) begin
          uncorrectable_count[b] <= uncorrectable_count[b] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (held_address)
      REGISTER_ID:           read_value = {ID_PREFIX, 8'(NUM_BANKS)};
      REGISTER_STATUS:       read_value = {epoch_number, 12'b0, rollback_failed, command_busy, nack_active, link_up};
      REGISTER_HW_THRESHOLD: read_value = {22'b0, hw_threshold};
      REGISTER_HW_STATUS:    read_value = 32'(highwater_status);
      REGISTER_ERR_INJECT:   read_value = {inject_armed, 9'b0, inject_bit_b, 2'b0, inject_bit_a, 2'b0, inject_target, 1'b0, inject_bank};
      default:               read_value = '0;
    endcase
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (held_address == REGISTER_LOG_COUNT + 10'(b)) begin
        read_value = {22'b0, bank_log_count[b]};
      end
      if (held_address == REGISTER_ECC_CORRECTED + 10'(b)) begin
        read_value = {16'b0, corrected_count[b]};
      end
      if (held_address == REGISTER_ECC_UNCORRECT + 10'(b)) begin
        read_value = {16'b0, uncorrectable_count[b]};
      end
    end
  end

endmodule
