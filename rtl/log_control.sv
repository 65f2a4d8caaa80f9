// =============================================================================
// log_control.sv   log count, high-water report and epoch number
// =============================================================================

module log_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        append,
  input  logic        commit,
  input  logic        replay_clear,
  input  logic [9:0]  hw_threshold,

  output logic [9:0]  log_count,
  output logic        log_full,
  output logic [8:0]  log_tail,
  output logic [15:0] epoch,
  output logic        highwater
);

  logic armed;
  logic reaches_threshold;
  logic clear;

  assign clear             = commit | replay_clear;
  assign log_full          = log_count[9];
  assign log_tail          = log_count[8:0];
  assign reaches_threshold = (log_count + 10'd1) >= hw_threshold;

  // ---------------------------------------------------------------------------
  // Count and high-water, changed at the S4 edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      log_count <= '0;
      armed     <= 1'b1;
      highwater <= 1'b0;
    end
    else begin
      highwater <= append & armed & reaches_threshold;
      if (clear) begin
        log_count <= '0;
        armed     <= 1'b1;
      end
      else if (append) begin
        log_count <= log_count + 10'd1;
        if (reaches_threshold) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
    end
    else if (commit) begin
      epoch <= epoch + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Log rules
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The rules hold once reset has been high for four edges in a row. From a
  // random start (a gate-level run of the top) the reset flop's own first
  // value can look like a reset that has cleared nothing.
  bit [3:0] reset_history = '0;
  bit       checks_on     = 1'b0;
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) checks_on <= 1'b1;
  end

  count_within_log: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) log_count <= 10'd512);
  no_append_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) append |-> !log_full);
  no_append_at_clear: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(append && clear));
`endif

endmodule
