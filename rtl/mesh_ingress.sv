// ============================================================================
// mesh_ingress.sv   request port ingress and credit FIFO
// ============================================================================

module mesh_ingress
  import gha_pkg::NUM_BANKS;
  import gha_pkg::BANK_BITS;
  import gha_top_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 output_enable,

  input  logic                 mesh_valid,
  input  logic [63:0]          mesh_data,
  output logic                 mesh_credit,

  output logic [NUM_BANKS-1:0] head_request,
  output logic [WORD_BITS-1:0] head_word,
  input  logic                 head_grant
);

  // The FIFO is a head register in front of a ring of the remaining entries.
  localparam int RING_DEPTH = FIFO_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH);

  logic                 ingress_valid;
  logic [WORD_BITS-1:0] ingress_word;
  logic [NUM_BANKS-1:0] ingress_bank;

  logic                 head_valid;
  logic                 head_held;
  logic [WORD_BITS-1:0] held_word;
  logic [NUM_BANKS-1:0] held_bank;

  logic [WORD_BITS-1:0]  ring_word [RING_DEPTH];
  logic [RING_DEPTH-1:0] read_slot;
  logic [RING_DEPTH-1:0] write_slot;
  logic [COUNT_BITS-1:0] ring_count;
  logic                  ring_empty;
  logic [WORD_BITS-1:0]  ring_head_word;
  logic [NUM_BANKS-1:0]  ring_head_bank;

  logic take_ring;
  logic take_ingress;
  logic keep_ingress;

  logic credit_pulse;

  // ---------------------------------------------------------------------------
  // Ingress flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= mesh_valid;
    end
  end

  // Bits 63:40 of the request word are ignored.
  always_ff @(posedge clk_core) begin
    ingress_word <= mesh_data[WORD_BITS-1:0];
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ingress_bank[b] = ingress_word[8 +: BANK_BITS] == BANK_BITS'(b);
    end
  end

  // ---------------------------------------------------------------------------
  // Head with fall-through
  // ---------------------------------------------------------------------------

  // A request that finds the FIFO empty is offered to the arbiters straight
  // from the ingress flop, so it can be granted one edge after ingress. The
  // bank of a held head is kept decoded to shorten the grant loop.
  assign head_valid   = head_held || ingress_valid;
  assign head_request = head_held ? held_bank : (ingress_bank & {NUM_BANKS{ingress_valid}});
  assign head_word    = head_held ? held_word : ingress_word;

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  assign take_ring    = head_held && head_grant && !ring_empty;
  assign take_ingress = ingress_valid && (head_held ? (head_grant && ring_empty) : !head_grant);
  assign keep_ingress = ingress_valid && head_held && !(head_grant && ring_empty);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else begin
      head_held <= take_ring || take_ingress || (head_held && !head_grant);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_ring) begin
      held_word <= ring_head_word;
      held_bank <= ring_head_bank;
    end else if (take_ingress) begin
      held_word <= ingress_word;
      held_bank <= ingress_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  // Every arriving word is written at the write slot, and the slot only
  // advances when the word stays in the ring. The credits guarantee that the
  // slot is free, so the write enable does not wait for the grant.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (ingress_valid && write_slot[i]) begin
        ring_word[i] <= ingress_word;
      end
    end
  end

  always_comb begin
    ring_head_word = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_head_word = ring_head_word | ({WORD_BITS{read_slot[i]}} & ring_word[i]);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ring_head_bank[b] = ring_head_word[8 +: BANK_BITS] == BANK_BITS'(b);
    end
  end

  assign ring_empty = ring_count == '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_slot  <= RING_DEPTH'(1);
      write_slot <= RING_DEPTH'(1);
      ring_count <= '0;
    end else begin
      if (take_ring) begin
        read_slot <= {read_slot[RING_DEPTH-2:0], read_slot[RING_DEPTH-1]};
      end
      if (keep_ingress) begin
        write_slot <= {write_slot[RING_DEPTH-2:0], write_slot[RING_DEPTH-1]};
      end
      if (keep_ingress && !take_ring) begin
        ring_count <= ring_count + 1'b1;
      end else if (take_ring && !keep_ingress) begin
        ring_count <= ring_count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= head_grant;
    end
  end

  assign mesh_credit = credit_pulse && output_enable;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The mesh stop holds 8 credits, so an arriving word never finds the head
  // register and the whole ring taken.
  fifo_no_overflow: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
    ingress_valid && head_held |-> ring_count < COUNT_BITS'(RING_DEPTH));

  grant_only_head: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
    head_grant |-> head_valid);

  head_filled_first: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || output_enable !== 1'b1)
    !head_held |-> ring_empty);

endmodule
