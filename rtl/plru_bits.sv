// =============================================================================
// plru_bits.sv   pseudo-LRU tree bits of the 256 sets
// =============================================================================

module plru_bits (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  read_set,
  output logic [2:0]  s3_plru,

  input  logic        slot_live,
  input  logic [15:0] set_group,
  input  logic [15:0] set_member,

  input  logic        update,
  input  logic [1:0]  way
);

  logic [255:0][2:0] tree;

  // ---------------------------------------------------------------------------
  // Read into S3, by the S2 set
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    s3_plru <= tree[read_set];
  end

  // ---------------------------------------------------------------------------
  // Sixteen groups of sixteen sets, each behind its own clock gate
  // ---------------------------------------------------------------------------

  // A group's clock runs for every live slot of the group, and each set keeps
  // its own write enable. The gate enable then comes from S3 flops, not from
  // the end of the S4 loop, which would leave too little time before the gate.
  // Touching way w points the bits on its path away from it: bit 0 to the
  // other pair, and the pair's own bit to the other way of the pair.
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_clk;
    logic group_enable;

    assign group_enable = reset | (slot_live & set_group[group]);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      logic       touch;
      logic [2:0] bits;

      assign touch = update & set_group[group] & set_member[member];

      always_ff @(posedge group_clk) begin
        if (reset) begin
          bits <= '0;
        end
        else if (touch) begin
          bits[0] <= ~way[1];
          if (way[1]) begin
            bits[2] <= ~way[0];
          end
          else begin
            bits[1] <= ~way[0];
          end
        end
      end

      assign tree[16*group + member] = bits;
    end
  end

endmodule
