// =============================================================================
// log_store.sv   log macros for 512 records and their registers
// =============================================================================

module log_store (
  input  logic        clk,
  input  logic        reset,

  input  logic        append,
  input  logic [8:0]  append_record,
  input  logic [63:0] append_code,
  input  logic [31:0] append_word,

  input  logic        replay_read,
  input  logic [8:0]  replay_record,
  output logic [63:0] read_code,
  output logic [31:0] read_word
);

  logic [1:0]       pair_enable;
  logic             write;
  logic [7:0]       address;
  logic [63:0]      code_data;
  logic [31:0]      word_data;
  logic             upper_read;
  logic [1:0][63:0] code_out;
  logic [1:0][31:0] word_out;

  // ---------------------------------------------------------------------------
  // Macro registers
  // ---------------------------------------------------------------------------

  // Records 0 to 255 are in the lower pair and 256 to 511 in the upper pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_enable <= '0;
      write       <= 1'b0;
    end
    else if (replay_read) begin
      pair_enable <= {replay_record[8], ~replay_record[8]};
      write       <= 1'b0;
    end
    else begin
      pair_enable <= {append_record[8], ~append_record[8]} & {2{append}};
      write       <= append;
    end
  end

  always_ff @(posedge clk) begin
    address   <= replay_read ? replay_record[7:0] : append_record[7:0];
    code_data <= append_code;
    word_data <= append_word;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    sram_sp_256x64 u_code (
      .clk        (clk),
      .enable     (pair_enable[pair]),
      .write      (write),
      .address    (address),
      .write_data (code_data),
      .read_data  (code_out[pair])
    );

    sram_sp_256x32 u_word (
      .clk        (clk),
      .enable     (pair_enable[pair]),
      .write      (write),
      .address    (address),
      .write_data (word_data),
      .read_data  (word_out[pair])
    );
  end

  // ---------------------------------------------------------------------------
  // Read flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    upper_read <= pair_enable[1];
    read_code  <= upper_read ? code_out[1] : code_out[0];
    read_word  <= upper_read ? word_out[1] : word_out[0];
  end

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

  one_log_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(append && replay_read));
`endif

endmodule
