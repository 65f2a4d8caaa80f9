// =============================================================================
// bank_update.sv   stage S4: hit, outcome, victim and entry update
// =============================================================================

module bank_update
  import gha_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   s3_valid,
  input  logic                   s3_live,
  input  logic [7:0]             s3_set,
  input  logic [ENTRY_TAG_W-1:0] s3_tag,
  input  logic [31:0]            s3_core_onehot,
  input  logic                   s3_read,
  input  logic                   s3_read_own,
  input  logic                   s3_evict,
  input  logic                   s3_invalidate,
  input  logic                   s3_unsupported,
  input  logic                   s3_same_set_ahead,
  input  entry_t [3:0]           s3_base,
  input  logic [3:0]             s3_base_valid,
  input  logic [3:0]             s3_base_evicting,
  input  logic [3:0]             s3_base_tag_equal,
  input  logic [3:0]             s3_corrected,
  input  logic [3:0]             s3_uncorrectable,
  input  logic [ENTRY_TAG_W-1:0] s2_tag,

  input  logic [3:0]             s3_logged,
  input  logic [2:0]             s3_plru,
  input  logic                   log_full,
  input  logic [8:0]             log_tail,

  output logic                   append,
  output logic                   plru_update,
  output logic [3:0]             target_way,
  output logic [1:0]             target_index,

  output logic                   s4_valid,
  output logic                   s4_live,
  output logic [2:0]             s4_status,
  output logic                   s4_write,
  output logic [3:0]             s4_write_way,
  output logic [1:0]             s4_way,
  output logic [7:0]             s4_set,
  output entry_t                 s4_new_value,
  output entry_t                 s4_old_value,
  output logic                   s4_append,
  output logic [8:0]             s4_record,
  output logic                   s4_corrected,
  output logic                   s4_uncorrectable
);

  logic        s4_new_valid;
  logic        s4_new_evicting;
  logic        s4_next_tag_equal;
  logic        s4_plru_update;
  logic [2:0]  s4_plru;

  logic [3:0]  ahead;
  logic        plru_ahead;
  logic [3:0]  logged;
  logic [2:0]  plru;
  logic [2:0]  new_plru;
  entry_t [3:0] value;
  logic [3:0]  valid;
  logic [3:0]  evicting;
  logic [3:0]  tag_equal;
  logic [3:0]  only_core;
  logic [3:0]  remaining_empty;
  logic [3:0]  next_tag_equal;
  logic [3:0]  hit;
  logic [3:0]  lowest_invalid;
  logic [3:0]  victim;

  logic        hit_any;
  logic        hit_evicting;
  logic        set_full;
  logic        evicting_any;
  logic        uncorrectable;
  logic        corrected;
  logic        read_retry;
  logic        allocate;
  logic        displace;
  logic        update_hit;
  logic        wants_write;
  logic        needs_record;
  logic        log_retry;
  logic        proceed;
  logic        write;

  entry_t      selected;
  logic        selected_only_core;
  logic        selected_remaining_empty;
  entry_t      new_value;
  logic [2:0]  status;

  // ---------------------------------------------------------------------------
  // Ways, with the write of the slot one ahead
  // ---------------------------------------------------------------------------

  // The S4 flop holds the slot one ahead. Its tag match against this slot was
  // found in its own S4 cycle, so only a select is left here.
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign ahead[way]     = s3_same_set_ahead & s4_write_way[way];
    assign value[way]     = ahead[way] ? s4_new_value      : s3_base[way];
    assign valid[way]     = ahead[way] ? s4_new_valid      : s3_base_valid[way];
    assign evicting[way]  = ahead[way] ? s4_new_evicting   : s3_base_evicting[way];
    assign tag_equal[way] = ahead[way] ? s4_next_tag_equal : s3_base_tag_equal[way];
    assign only_core[way] = (value[way].sharers == s3_core_onehot);
    assign hit[way]       = valid[way] & tag_equal[way];

    assign remaining_empty[way] = ((value[way].sharers & ~s3_core_onehot) == '0);
    assign next_tag_equal[way]  = ahead[way] ? (s4_new_value.tag == s2_tag) : (s3_base[way].tag == s2_tag);
  end

  // ---------------------------------------------------------------------------
  // Flags and pseudo-LRU bits, with the change of the slot one ahead
  // ---------------------------------------------------------------------------

  // Both were read at S3, before the S4 edge of the slot one ahead wrote them.
  assign logged     = s3_logged | (s4_write_way & {4{s3_same_set_ahead & s4_append}});
  assign plru_ahead = s3_same_set_ahead & s4_plru_update;
  assign plru       = plru_ahead ? s4_plru : s3_plru;

  // ---------------------------------------------------------------------------
  // Error check
  // ---------------------------------------------------------------------------

  assign uncorrectable = s3_live & |(s3_uncorrectable & ~ahead);
  assign corrected     = s3_live & |(s3_corrected & ~ahead);

  // ---------------------------------------------------------------------------
  // Hit, free way and victim
  // ---------------------------------------------------------------------------

  assign hit_any      = |hit;
  assign hit_evicting = |(hit & evicting);
  assign set_full     = &valid;
  assign evicting_any = |evicting;

  assign lowest_invalid[0] = ~valid[0];
  assign lowest_invalid[1] = ~valid[1] & valid[0];
  assign lowest_invalid[2] = ~valid[2] & valid[1] & valid[0];
  assign lowest_invalid[3] = ~valid[3] & valid[2] & valid[1] & valid[0];

  assign victim[0] = ~plru[0] & ~plru[1];
  assign victim[1] = ~plru[0] &  plru[1];
  assign victim[2] =  plru[0] & ~plru[2];
  assign victim[3] =  plru[0] &  plru[2];

  always_comb begin
    if (hit_any) begin
      target_way = hit;
    end
    else if (set_full) begin
      target_way = victim;
    end
    else begin
      target_way = lowest_invalid;
    end
  end

  assign target_index = {target_way[3] | target_way[2], target_way[3] | target_way[1]};

  // Bits on the path of the touched way point away from it
  assign new_plru[0] = ~target_index[1];
  assign new_plru[1] = target_index[1] ? plru[1] : ~target_index[0];
  assign new_plru[2] = target_index[1] ? ~target_index[0] : plru[2];

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  // A read that misses a full set with an evicting way must wait for that way.
  assign read_retry  = s3_read & (hit_any ? hit_evicting : (set_full & evicting_any));
  assign allocate    = s3_read & ~hit_any & ~set_full;
  assign displace    = s3_read & ~hit_any & set_full & ~evicting_any;
  assign update_hit  = hit_any & ((s3_read & ~hit_evicting) | s3_evict | s3_invalidate);
  assign wants_write = update_hit | allocate | displace;

  // Logged flag and log space
  assign needs_record = wants_write & ~(|(target_way & logged));
  assign log_retry    = needs_record & log_full;

  assign proceed     = s3_live & ~uncorrectable;
  assign write       = proceed & wants_write & ~log_retry;
  assign append      = proceed & needs_record & ~log_full;
  assign plru_update = proceed & (hit_any | allocate | displace) & ~read_retry & ~log_retry & ~s3_unsupported;

  always_comb begin
    if (!s3_live) begin
      status = STATUS_NACK;
    end
    else if (s3_unsupported) begin
      status = STATUS_UNSUPPORTED;
    end
    else if (uncorrectable) begin
      status = STATUS_UNCORRECTABLE;
    end
    else if (read_retry | log_retry) begin
      status = STATUS_RETRY;
    end
    else if (allocate) begin
      status = STATUS_ALLOCATED;
    end
    else if (displace) begin
      status = STATUS_DISPLACED;
    end
    else if (hit_any) begin
      status = STATUS_HIT;
    end
    else begin
      status = STATUS_MISS;
    end
  end

  // ---------------------------------------------------------------------------
  // New entry
  // ---------------------------------------------------------------------------

  always_comb begin
    selected                 = '0;
    selected_only_core       = 1'b0;
    selected_remaining_empty = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if (target_way[way]) begin
        selected                 = selected | value[way];
        selected_only_core       = selected_only_core | only_core[way];
        selected_remaining_empty = selected_remaining_empty | remaining_empty[way];
      end
    end
  end

  always_comb begin
    new_value = '0;
    if (displace) begin
      new_value.tag     = selected.tag;
      new_value.state   = STATE_EVICTING;
      new_value.sharers = selected.sharers;
    end
    else if (allocate | (s3_read_own & hit_any)) begin
      new_value.tag     = s3_tag;
      new_value.state   = s3_read_own ? STATE_MODIFIED : STATE_EXCLUSIVE;
      new_value.sharers = s3_core_onehot;
    end
    else if (s3_read) begin
      new_value.tag     = s3_tag;
      new_value.state   = selected_only_core ? selected.state : STATE_SHARED;
      new_value.sharers = selected.sharers | s3_core_onehot;
    end
    else if (s3_evict & ~selected_remaining_empty) begin
      new_value.tag     = s3_tag;
      new_value.state   = selected.state;
      new_value.sharers = selected.sharers & ~s3_core_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // S4 flop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid         <= 1'b0;
      s4_live          <= 1'b0;
      s4_write         <= 1'b0;
      s4_write_way     <= '0;
      s4_append        <= 1'b0;
      s4_plru_update   <= 1'b0;
      s4_corrected     <= 1'b0;
      s4_uncorrectable <= 1'b0;
    end
    else begin
      s4_valid         <= s3_valid;
      s4_live          <= s3_live;
      s4_write         <= write;
      s4_write_way     <= target_way & {4{write}};
      s4_append        <= append;
      s4_plru_update   <= plru_update;
      s4_corrected     <= corrected;
      s4_uncorrectable <= uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    s4_status         <= status;
    s4_way            <= target_index;
    s4_set            <= s3_set;
    s4_new_value      <= new_value;
    s4_new_valid      <= (new_value.state != STATE_INVALID);
    s4_new_evicting   <= (new_value.state == STATE_EVICTING);
    s4_next_tag_equal <= displace ? |(target_way & next_tag_equal) : (s3_tag == s2_tag);
    s4_old_value      <= selected;
    s4_record         <= log_tail;
    s4_plru           <= new_plru;
  end

  // ---------------------------------------------------------------------------
  // Update rules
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

  one_hit_way: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) s3_live && !uncorrectable |-> $onehot0(hit));
  no_write_when_nack: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !s3_live |-> !write && !append && !plru_update);
`endif

endmodule
