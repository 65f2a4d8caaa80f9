// =============================================================================
// dir_array.sv   directory macros, read stage S2 and write register
// =============================================================================

module dir_array (
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0]       read_half_enable,
  input  logic [6:0]       read_row,
  input  logic [7:0]       s1_set,
  output logic [3:0][63:0] read_data,

  input  logic             request_write,
  input  logic [1:0]       request_way,
  input  logic [7:0]       request_set,
  input  logic [63:0]      request_data,

  input  logic             replay_write,
  input  logic [1:0]       replay_way,
  input  logic [7:0]       replay_set,
  input  logic [63:0]      replay_data,

  input  logic             init_write,
  input  logic [6:0]       init_row
);

  logic [7:0]        write_enable;
  logic [6:0]        write_row;
  logic [63:0]       write_data;
  logic [7:0]        next_enable;
  logic [6:0]        next_row;
  logic [63:0]       next_data;
  logic [7:0]        last_enable;
  logic [6:0]        last_row;
  logic [63:0]       last_data;
  logic [7:0][63:0]  macro_data;

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  // Macro m holds way m/2 for the sets whose bit 7 equals m%2.
  always_comb begin
    next_enable = '0;
    next_row    = request_set[6:0];
    next_data   = request_data;
    if (init_write) begin
      next_enable = '1;
      next_row    = init_row;
      next_data   = '0;
    end
    else if (replay_write) begin
      next_enable[{replay_way, replay_set[7]}] = 1'b1;
      next_row    = replay_set[6:0];
      next_data   = replay_data;
    end
    else if (request_write) begin
      next_enable[{request_way, request_set[7]}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
      last_enable  <= '0;
    end
    else begin
      write_enable <= next_enable;
      last_enable  <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= next_row;
    write_data <= next_data;
    last_row   <= write_row;
    last_data  <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    sram_rf_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_half_enable[macro % 2]),
      .read_address  (read_row),
      .read_data     (macro_data[macro]),
      .write_enable  (write_enable[macro]),
      .write_address (write_row),
      .write_data    (write_data)
    );
  end

  // ---------------------------------------------------------------------------
  // S2 read flop
  // ---------------------------------------------------------------------------

  // A write that the macro takes at the same edge as the read is not seen by
  // the read, so its codeword, as stored, is taken from the last-write register.
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic same_edge_write;

    assign same_edge_write = last_enable[2*way + s1_set[7]] & (last_row == s1_set[6:0]);

    always_ff @(posedge clk) begin
      if (same_edge_write) begin
        read_data[way] <= last_data;
      end
      else if (s1_set[7]) begin
        read_data[way] <= macro_data[2*way + 1];
      end
      else begin
        read_data[way] <= macro_data[2*way];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write rules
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

  one_write_source: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) $onehot0({init_write, replay_write, request_write}));
`endif

endmodule
