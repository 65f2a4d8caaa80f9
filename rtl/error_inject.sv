// =============================================================================
// error_inject.sv   planted bit errors for the next encoded write
// =============================================================================

module error_inject (
  input  logic        clk,
  input  logic        reset,

  input  logic        ctl_inject_write,
  input  logic        ctl_inject_arm,
  input  logic [1:0]  ctl_inject_target,
  input  logic [5:0]  ctl_inject_bit_a,
  input  logic [5:0]  ctl_inject_bit_b,

  input  logic        directory_write,
  input  logic        log_write,

  output logic [63:0] directory_mask,
  output logic [63:0] code_mask,
  output logic [31:0] record_mask,
  output logic [15:0] epoch_mask,
  output logic        inject_done
);

  localparam logic [1:0] TARGET_DIRECTORY = 2'd0;
  localparam logic [1:0] TARGET_CODE      = 2'd1;
  localparam logic [1:0] TARGET_RECORD    = 2'd2;
  localparam logic [1:0] TARGET_EPOCH     = 2'd3;

  logic        armed;
  logic [1:0]  target;
  logic [5:0]  bit_a;
  logic [5:0]  bit_b;
  logic [63:0] flip;
  logic        planted;

  // ---------------------------------------------------------------------------
  // Arm register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      armed       <= 1'b0;
      inject_done <= 1'b0;
    end
    else begin
      inject_done <= planted;
      if (ctl_inject_write) begin
        armed <= ctl_inject_arm;
      end
      else if (planted) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_inject_arm) begin
      target <= ctl_inject_target;
      bit_a  <= ctl_inject_bit_a;
      bit_b  <= ctl_inject_bit_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Masks
  // ---------------------------------------------------------------------------

  // Bits a and b of the stored word are inverted, a single bit where they are equal.
  assign flip = (64'd1 << bit_a) | (64'd1 << bit_b);

  assign directory_mask = (armed && target == TARGET_DIRECTORY) ? flip : '0;
  assign code_mask      = (armed && target == TARGET_CODE) ? flip : '0;
  assign record_mask    = (armed && target == TARGET_RECORD) ? flip[31:0] : '0;

  // The epoch field is changed ahead of the encoder, so that the record word
  // has correct check bits and names another epoch.
  assign epoch_mask     = (armed && target == TARGET_EPOCH) ? flip[15:0] : '0;

  assign planted = armed & (((target == TARGET_DIRECTORY) & directory_write) | ((target != TARGET_DIRECTORY) & log_write));

endmodule
