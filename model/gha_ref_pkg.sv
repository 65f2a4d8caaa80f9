// ============================================================================
// gha_ref_pkg.sv   transaction-level reference model of Gerfalcon-HA
// ============================================================================

package gha_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes and encodings
  // --------------------------------------------------------------------------

`ifdef GHA_FOUR_BANKS
  localparam int NUM_BANKS = 4;
`else
  localparam int NUM_BANKS = 8;
`endif
  localparam int BANK_BITS   = $clog2(NUM_BANKS);
  localparam int TAG_W       = 32 - 8 - BANK_BITS;
  localparam int ENTRY_TAG_W = 22;
  localparam int SETS        = 256;
  localparam int WAYS        = 4;
  localparam int LOG_DEPTH   = 512;

  typedef bit [TAG_W-1:0] tag_t;

  localparam bit [31:0] ID_VALUE        = 32'h4748_0100 | NUM_BANKS;
  localparam bit [9:0]  HW_RESET        = 10'd448;
  localparam bit [31:0] ERR_INJECT_MASK = 32'h803F_3F37;

  localparam bit [2:0] OP_LOOKUP      = 3'd0;
  localparam bit [2:0] OP_READ_SHARED = 3'd1;
  localparam bit [2:0] OP_READ_OWN    = 3'd2;
  localparam bit [2:0] OP_CLEAN_EVICT = 3'd3;
  localparam bit [2:0] OP_WRITEBACK   = 3'd4;
  localparam bit [2:0] OP_INVALIDATE  = 3'd5;
  // Release 1.2: opcodes 6 and 7 are unsupported (interface 3.1).
  localparam bit [2:0] OP_UNSUPPORTED_6 = 3'd6;
  localparam bit [2:0] OP_UNSUPPORTED_7 = 3'd7;

  localparam bit [2:0] ST_HIT           = 3'd0;
  localparam bit [2:0] ST_ALLOCATED     = 3'd1;
  localparam bit [2:0] ST_DISPLACED     = 3'd2;
  localparam bit [2:0] ST_NACK          = 3'd3;
  localparam bit [2:0] ST_RETRY         = 3'd4;
  localparam bit [2:0] ST_UNCORRECTABLE = 3'd5;
  localparam bit [2:0] ST_MISS          = 3'd6;
  localparam bit [2:0] ST_UNSUPPORTED   = 3'd7;

  localparam bit [2:0] S_INVALID   = 3'd0;
  localparam bit [2:0] S_SHARED    = 3'd1;
  localparam bit [2:0] S_EXCLUSIVE = 3'd2;
  localparam bit [2:0] S_MODIFIED  = 3'd3;
  localparam bit [2:0] S_EVICTING  = 3'd4;

  localparam bit [1:0] CMD_COMMIT   = 2'd0;
  localparam bit [1:0] CMD_ROLLBACK = 2'd1;

  localparam bit [1:0] EV_DONE            = 2'd0;
  localparam bit [1:0] EV_HIGH_WATER      = 2'd1;
  localparam bit [1:0] EV_ROLLBACK_FAILED = 2'd2;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_STATUS      = 12'h004;
  localparam bit [11:0] A_HW_THRESHOLD = 12'h008;
  localparam bit [11:0] A_HW_STATUS   = 12'h00C;
  localparam bit [11:0] A_ERR_INJECT  = 12'h010;
  localparam bit [11:0] A_LOG_COUNT   = 12'h020;
  localparam bit [11:0] A_ECC_CORR    = 12'h040;
  localparam bit [11:0] A_ECC_UNCORR  = 12'h060;

  // Field order matches the codeword data bits: tag 56:35, state 34:32,
  // sharers 31:0. The tag field is 22 bits at both bank counts, its top bit
  // zero with eight banks.
  typedef struct packed {
    logic [ENTRY_TAG_W-1:0] tag;
    logic [2:0]  state;
    logic [31:0] sharers;
  } entry_t;

  typedef struct {
    entry_t     old;
    bit [63:0]  old_flips;
    bit [31:0]  word_flips;
    bit [15:0]  epoch_flips;
    bit [7:0]   set;
    bit [1:0]   way;
    bit [15:0]  epoch;
  } record_t;

  // --------------------------------------------------------------------------
  // Word helpers
  // --------------------------------------------------------------------------

  function automatic bit [63:0] request_word(bit [2:0] op, bit [4:0] core, bit [31:0] addr);
    /* verilator no_inline_task */
    return {24'h0, addr, core, op};
  endfunction

  function automatic bit [31:0] line_address(int bank, int set, tag_t tag);
    /* verilator no_inline_task */
    return {tag, set[7:0], bank[BANK_BITS-1:0]};
  endfunction

  function automatic bit [ENTRY_TAG_W-1:0] line_tag(bit [31:0] addr);
    /* verilator no_inline_task */
    return ENTRY_TAG_W'(addr >> (BANK_BITS + 8));
  endfunction

  function automatic bit [63:0] response_word(bit [2:0] status, bit [2:0] state = 0,
                                              bit [31:0] sharers = 0, bit [ENTRY_TAG_W-1:0] tag = 0);
    /* verilator no_inline_task */
    return {4'h0, tag, sharers, state, status};
  endfunction

  function automatic string status_name(bit [2:0] status);
    /* verilator no_inline_task */
    case (status)
      ST_HIT:           return "hit";
      ST_ALLOCATED:     return "allocated";
      ST_DISPLACED:     return "displaced";
      ST_NACK:          return "nack";
      ST_RETRY:         return "retry";
      ST_UNCORRECTABLE: return "uncorrectable";
      ST_MISS:          return "miss";
      ST_UNSUPPORTED:   return "unsupported";
      default:          return "unused";
    endcase
  endfunction

  function automatic string response_text(bit [63:0] word);
    /* verilator no_inline_task */
    return $sformatf("%s state=%0d sharers=%08h tag=%06h top=%0h", status_name(word[2:0]),
                     word[5:3], word[37:6], word[59:38], word[63:60]);
  endfunction

  // --------------------------------------------------------------------------
  // One bank
  // --------------------------------------------------------------------------

  class gha_bank;
    entry_t    dir     [SETS][WAYS];
    bit [63:0] flips   [SETS][WAYS];
    longint    written [SETS][WAYS];
    bit [2:0]  plru    [SETS];
    bit        logged  [SETS][WAYS];
    record_t   log_records [LOG_DEPTH];
    int        log_count;
    bit        hw_armed;
    bit        hw_reported;
    int        ecc_corrected;
    int        ecc_uncorrectable;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        plru[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          dir[s][w]     = '0;
          flips[s][w]   = 0;
          written[s][w] = -1000;
          logged[s][w]  = 0;
        end
      end
      log_count         = 0;
      hw_armed          = 1;
      hw_reported       = 0;
      ecc_corrected     = 0;
      ecc_uncorrectable = 0;
    endfunction

    function void clear_log();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          logged[s][w] = 0;
      log_count   = 0;
      hw_armed    = 1;
      hw_reported = 0;
    endfunction

    function int victim(int set);
      bit [2:0] bits = plru[set];
      if (!bits[0]) return bits[1] ? 1 : 0;
      return bits[2] ? 3 : 2;
    endfunction

    function void touch(int set, int way);
      if (way < 2) begin
        plru[set][0] = 1;
        plru[set][1] = (way == 0);
      end else begin
        plru[set][0] = 0;
        plru[set][2] = (way == 2);
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Whole array, requests in grant order
  // --------------------------------------------------------------------------

  class gha_ref_model;
    gha_bank   bank [NUM_BANKS];
    bit [15:0] epoch;
    bit [9:0]  hw_threshold;
    bit [31:0] err_inject;
    int        hw_reports;

    // details of the last request, for directed tests
    int        last_bank;
    int        last_set;
    int        last_way;
    bit        last_wrote;
    bit        last_appended;

    function new();
      foreach (bank[b]) bank[b] = new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (bank[b]) bank[b].reset();
      epoch        = 0;
      hw_threshold = HW_RESET;
      err_inject   = 0;
      hw_reports   = 0;
    endfunction

    // Plant check for one write of a target in a bank. ERR_INJECT holds one
    // arm, and a write replaces an arm that has not planted, so only the
    // bank that the last write names can plant, where that write set bit 31.
    function bit [63:0] plant(int b, int target);
      bit [63:0] mask;
      if (!err_inject[31] || err_inject[2:0] != b[2:0] || err_inject[5:4] != target[1:0])
        return 0;
      mask = 0;
      mask[err_inject[13:8]]  = 1'b1;
      mask[err_inject[21:16]] = 1'b1;
      err_inject[31] = 1'b0;
      return mask;
    endfunction

    // Returns the response word. grant is the cycle at whose end the request
    // was granted, and it decides which ways are forwarded.
    function bit [63:0] request(bit [63:0] word, longint grant, bit nack);
      bit [2:0]  op      = word[2:0];
      bit [4:0]  core    = word[7:3];
      bit [31:0] addr    = word[39:8];
      int        b       = addr[BANK_BITS-1:0];
      int        set     = addr[BANK_BITS+7:BANK_BITS];
      bit [ENTRY_TAG_W-1:0] tag = line_tag(addr);
      bit [31:0] me      = 32'h1 << core;
      gha_bank   bk      = bank[b];
      entry_t    seen    [WAYS];
      bit        corrected     = 0;
      bit        uncorrectable = 0;
      int        hit_way = -1;
      int        way     = -1;
      int        free_way = -1;
      bit        evicting_in_set = 0;
      bit [2:0]  status;
      bit        unsupported;
      bit        write   = 0;
      entry_t    next;
      bit [63:0] reply;

      last_bank     = b;
      last_set      = set;
      last_way      = -1;
      last_wrote    = 0;
      last_appended = 0;
      unsupported   = (op == OP_UNSUPPORTED_6) || (op == OP_UNSUPPORTED_7);
      // Opcodes 6 and 7 (release 1.2) are answered unsupported, with every
      // other field zero, and change nothing: no write, no log record, no
      // flag and no pseudo-LRU update. A nack takes precedence. The array is
      // still read and checked as for a lookup, so the ECC counters count
      // them as they would count a lookup of the same set, but unsupported
      // takes precedence over uncorrectable.
      if (nack) return response_word(ST_NACK);

      // read and check the four ways
      for (int w = 0; w < WAYS; w++) begin
        int errors;
        seen[w] = bk.dir[set][w];
        errors  = (grant - bk.written[set][w] <= 4) ? 0 : $countones(bk.flips[set][w]);
        if (errors == 1) corrected = 1;
        if (errors >= 2) uncorrectable = 1;
      end
      // A request with both a corrected and an uncorrectable way counts in
      // both counters (interface section 4).
      if (corrected && bk.ecc_corrected < 16'hFFFF) bk.ecc_corrected++;
      if (uncorrectable) begin
        if (bk.ecc_uncorrectable < 16'hFFFF) bk.ecc_uncorrectable++;
        return response_word(unsupported ? ST_UNSUPPORTED : ST_UNCORRECTABLE);
      end
      if (unsupported) return response_word(ST_UNSUPPORTED);

      for (int w = 0; w < WAYS; w++) begin
        if (seen[w].state != S_INVALID && seen[w].tag == tag && hit_way < 0) hit_way = w;
        if (seen[w].state == S_INVALID && free_way < 0) free_way = w;
        if (seen[w].state == S_EVICTING) evicting_in_set = 1;
      end

      // directory outcome
      reply = 0;
      next  = '0;
      case (op)
        OP_READ_SHARED, OP_READ_OWN: begin
          if (hit_way >= 0) begin
            entry_t old;
            old = seen[hit_way];
            way = hit_way;
            if (old.state == S_EVICTING) begin
              status = ST_RETRY;
            end else begin
              status = ST_HIT;
              reply  = response_word(ST_HIT, old.state, old.sharers);
              write  = 1;
              if (op == OP_READ_OWN)
                next = '{tag: tag, state: S_MODIFIED, sharers: me};
              else if (old.sharers == me)
                next = old;
              else
                next = '{tag: tag, state: S_SHARED, sharers: old.sharers | me};
            end
          end else if (free_way >= 0) begin
            way    = free_way;
            status = ST_ALLOCATED;
            reply  = response_word(ST_ALLOCATED);
            write  = 1;
            next   = '{tag: tag, state: (op == OP_READ_OWN) ? S_MODIFIED : S_EXCLUSIVE, sharers: me};
          end else if (evicting_in_set) begin
            status = ST_RETRY;
          end else begin
            entry_t old;
            way    = bk.victim(set);
            old    = seen[way];
            status = ST_DISPLACED;
            reply  = response_word(ST_DISPLACED, old.state, old.sharers, old.tag);
            write  = 1;
            next   = '{tag: old.tag, state: S_EVICTING, sharers: old.sharers};
          end
        end
        OP_CLEAN_EVICT, OP_WRITEBACK: begin
          if (hit_way >= 0) begin
            entry_t    old;
            bit [31:0] left;
            old    = seen[hit_way];
            left   = old.sharers & ~me;
            way    = hit_way;
            status = ST_HIT;
            reply  = response_word(ST_HIT, old.state, old.sharers);
            write  = 1;
            next   = (left == 0) ? entry_t'('0) : '{tag: old.tag, state: old.state, sharers: left};
          end else begin
            status = ST_MISS;
          end
        end
        OP_INVALIDATE: begin
          if (hit_way >= 0) begin
            entry_t old;
            old    = seen[hit_way];
            way    = hit_way;
            status = ST_HIT;
            reply  = response_word(ST_HIT, old.state, old.sharers);
            write  = 1;
            next   = '0;
          end else begin
            status = ST_MISS;
          end
        end
        default: begin
          if (hit_way >= 0) begin
            way    = hit_way;
            status = ST_HIT;
            reply  = response_word(ST_HIT, seen[hit_way].state, seen[hit_way].sharers);
          end else begin
            status = ST_MISS;
          end
        end
      endcase

      // log and write
      if (write && !bk.logged[set][way]) begin
        if (bk.log_count >= LOG_DEPTH) begin
          write  = 0;
          status = ST_RETRY;
        end else begin
          record_t rec;
          rec.old         = seen[way];
          rec.set         = set[7:0];
          rec.way         = way[1:0];
          rec.epoch       = epoch;
          rec.old_flips   = plant(b, 1);
          rec.word_flips  = 32'(plant(b, 2));
          rec.epoch_flips = 16'(plant(b, 3));
          bk.log_records[bk.log_count] = rec;
          bk.log_count++;
          bk.logged[set][way] = 1;
          last_appended = 1;
          if (bk.hw_armed && bk.log_count >= hw_threshold) begin
            bk.hw_armed    = 0;
            bk.hw_reported = 1;
            hw_reports++;
          end
        end
      end
      if (write) begin
        bk.dir[set][way]     = next;
        bk.flips[set][way]   = plant(b, 0);
        bk.written[set][way] = grant;
      end
      if (status == ST_HIT || status == ST_ALLOCATED || status == ST_DISPLACED)
        bk.touch(set, way);

      last_way   = way;
      last_wrote = write;
      if (status == ST_RETRY || status == ST_MISS) reply = response_word(status);
      return reply;
    endfunction

    // ------------------------------------------------------------------------
    // Epoch commands
    // ------------------------------------------------------------------------

    function void commit();
      foreach (bank[b]) bank[b].clear_log();
      epoch++;
    endfunction

    // Replays every log from newest to oldest. A record word that cannot be
    // read, or a corrected one that names another epoch, makes the rollback
    // fail. The counts are left in members, because Verilator folded a
    // returned flag to zero here.
    int unreadable_records;
    int stale_records;

    function void rollback();
      record_t rec;
      unreadable_records = 0;
      stale_records      = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = bank[b].log_count - 1; i >= 0; i--) begin
          rec = bank[b].log_records[i];
          if ($countones(rec.word_flips) >= 2) begin
            unreadable_records++;
          end else begin
            // a record of another epoch is still written back
            if ((rec.epoch ^ rec.epoch_flips) != epoch) stale_records++;
            bank[b].dir[rec.set][rec.way]     = rec.old;
            bank[b].flips[rec.set][rec.way]   = rec.old_flips;
            bank[b].written[rec.set][rec.way] = -1000;
          end
        end
        bank[b].clear_log();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    // The status bits that follow the sideband are given by the caller.
    function bit [31:0] reg_read(bit [11:0] addr, bit link_up, bit nack_active,
                                 bit in_progress, bit failed);
      bit [11:0] a = {addr[11:2], 2'b00};
      int        b = a[4:2];
      if (a == A_ID)           return ID_VALUE;
      if (a == A_STATUS)       return {epoch, 12'h0, failed, in_progress, nack_active, link_up};
      if (a == A_HW_THRESHOLD) return {22'h0, hw_threshold};
      if (a == A_HW_STATUS) begin
        bit [31:0] value = 0;
        foreach (bank[i]) value[i] = bank[i].hw_reported;
        return value;
      end
      if (a == A_ERR_INJECT)   return err_inject;
      if (b < NUM_BANKS) begin
        if (a[11:5] == A_LOG_COUNT[11:5])  return 32'(bank[b].log_count);
        if (a[11:5] == A_ECC_CORR[11:5])   return 32'(bank[b].ecc_corrected);
        if (a[11:5] == A_ECC_UNCORR[11:5]) return 32'(bank[b].ecc_uncorrectable);
      end
      return 0;
    endfunction

    function void reg_write(bit [11:0] addr, bit [31:0] data);
      bit [11:0] a = {addr[11:2], 2'b00};
      if (a == A_HW_THRESHOLD) hw_threshold = data[9:0];
      if (a == A_ERR_INJECT) begin
        err_inject = data & ERR_INJECT_MASK;
        // No bank answers for a missing one, so the arm is refused at once
        // rather than left set for good.
        if (data[2:0] >= NUM_BANKS) err_inject[31] = 1'b0;
      end
    endfunction
  endclass

endpackage
