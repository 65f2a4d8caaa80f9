// ============================================================================
// gha_bench_pkg.sv   request book, random source and bank choice
// ============================================================================

package gha_bench_pkg;

  import gha_ref_pkg::NUM_BANKS;

  localparam int PORTS = 4;

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------

  // The cases name banks as written for eight banks, so that the eight-bank
  // runs stay as they were. A bank that is missing is replaced by the one
  // given, or else by its number modulo NUM_BANKS.
  function automatic int bank_of(int number, int instead = -1);
    if (number < NUM_BANKS) return number;
    return (instead >= 0) ? instead : number % NUM_BANKS;
  endfunction

  // The bank in the other half of the array, bank b ^ 4 with eight banks.
  function automatic int far_bank(int bank);
    return bank ^ (NUM_BANKS / 2);
  endfunction

  // Port p's bank where each port takes a bank of its own, 2p with eight banks.
  function automatic int port_bank(int port);
    return port * NUM_BANKS / PORTS;
  endfunction

  // --------------------------------------------------------------------------
  // Request book
  // --------------------------------------------------------------------------

  typedef struct {
    int        port;
    bit [63:0] word;
    longint    presented;
    longint    granted;
    longint    answered;
    bit [63:0] expected;
    bit [63:0] actual;
    bit        done;
    bit        lost;
  } txn_t;

  typedef struct {
    int     id;
    longint not_before;
  } pend_t;

  // Kept in a class so that the many call sites stay small.
  class gha_book;
    txn_t      txns    [$];
    pend_t     pending [PORTS][$];
    bit [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
      repeat (16) void'(rand64());
    endfunction

    // xorshift, so that runs repeat across simulators
    function bit [63:0] rand64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned rand_below(int unsigned n);
      return int'(rand64() % 64'(n));
    endfunction

    // Bits 63:40 of every request carry random junk, which the design ignores.
    function int issue(int port, bit [2:0] op, bit [4:0] core, bit [31:0] addr, longint not_before);
      txn_t      t;
      pend_t     p;
      bit [63:0] junk = rand64();
      t.port      = port;
      t.word      = {junk[63:40], addr, core, op};
      t.presented = -1;
      t.granted   = -1;
      t.answered  = -1;
      t.expected  = 0;
      t.actual    = 0;
      t.done      = 0;
      t.lost      = 0;
      txns.push_back(t);
      p.id         = txns.size() - 1;
      p.not_before = not_before;
      pending[port].push_back(p);
      return p.id;
    endfunction
  endclass

endpackage
