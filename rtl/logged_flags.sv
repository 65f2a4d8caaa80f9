// =============================================================================
// logged_flags.sv   logged flag of each of the 1,024 entries
// =============================================================================

module logged_flags (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  read_set,
  output logic [3:0]  s3_logged,

  input  logic        slot_live,
  input  logic [15:0] set_group,
  input  logic [15:0] set_member,

  input  logic        append,
  input  logic [3:0]  way,
  input  logic        clear_all
);

  logic [255:0][3:0] flag;
  logic              clear;

  assign clear = reset | clear_all;

  // ---------------------------------------------------------------------------
  // Read into S3, by the S2 set
  // ---------------------------------------------------------------------------

  // The S4 edge of the slot one ahead changes the flags after this read, so
  // a clear at that edge is applied here and its append at S4.
  always_ff @(posedge clk) begin
    if (clear_all) begin
      s3_logged <= '0;
    end
    else begin
      s3_logged <= flag[read_set];
    end
  end

  // ---------------------------------------------------------------------------
  // Sixteen groups of sixteen sets, each behind its own clock gate
  // ---------------------------------------------------------------------------

  // A group's clock runs for every live slot of the group, and each set keeps
  // its own write enable. The gate enable then comes from S3 flops, not from
  // the end of the S4 loop, which would leave too little time before the gate.

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_clk;
    logic group_enable;

    assign group_enable = clear | (slot_live & set_group[group]);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      logic [3:0] mark;
      logic [3:0] entry_flag;

      assign mark = way & {4{append & set_group[group] & set_member[member]}};

      always_ff @(posedge group_clk) begin
        if (clear) begin
          entry_flag <= '0;
        end
        else begin
          entry_flag <= entry_flag | mark;
        end
      end

      assign flag[16*group + member] = entry_flag;
    end
  end

endmodule
