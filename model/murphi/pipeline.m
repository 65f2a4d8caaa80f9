-- ============================================================================
-- pipeline.m   Gerfalcon-HA bank pipeline, cycle by cycle
-- ============================================================================
-- Cut to finish in under five minutes on four threads: the log holds one
-- record and set 0 sees read own and clean evict only. With read shared
-- added the check takes about 13 minutes, and with a two-record log it does
-- not finish in 15.

const
  WAYS:          2;
  TAGS:          3;
  LOG_SIZE:      1;
  HW_THRESHOLD:  1;

  -- deliberate breaks, all false for the design
  BREAK_SHORT_HISTORY:  false;   -- write history holds one entry, not two
  BREAK_WAY_COMPARE:    false;   -- forwarding matches the way and ignores the set
  BREAK_LOG_ARRAY:      false;   -- record takes the array value, not the forwarded one
  BREAK_LATE_TABLES:    false;   -- flags, pseudo-LRU bits and log count change at S5
  BREAK_NO_REARM:       false;   -- rollback leaves the high-water report disarmed

type
  Way:       0..WAYS-1;
  Place:     0..WAYS;              -- ways of set 0, then way 0 of set 1
  Tag:       scalarset(TAGS);
  State:     enum { Invalid, Modified, Evicting };
  Entry:     record state: State; tag: Tag; end;
  Entries:   array [Place] of Entry;
  Op:        enum { ReadOwn, CleanEvict, Toggle };
  Status:    enum { Hit, Allocated, Displaced, Retry, LogFull, Miss };
  Kind:      enum { Bubble, Request, Other, Marker };
  Address:   0..LOG_SIZE-1;
  Count:     0..LOG_SIZE;
  Distance:  0..4;
  Phase:     enum { Serving, Draining, Replaying };
  Cycles:    0..5+LOG_SIZE;

  Outcome: record
    status:    Status;
    write:     boolean;
    place:     Place;
    value:     Entry;
    old:       Entry;
    append:    boolean;
    address:   Address;
    report:    boolean;
  end;

  Stage: record
    kind:      Kind;
    read:      Entries;
  end;

  Flop: record
    kind:      Kind;
    result:    Outcome;
    crossing:  Distance;          -- only for the covers
  end;

  Write: record
    valid:     boolean;
    place:     Place;
    value:     Entry;
    marker:    boolean;
  end;

  LogRecord: record
    place:     Place;
    old:       Entry;
  end;

  Tables: record
    plru:      Way;
    flag:      array [Place] of boolean;
    count:     Count;
    armed:     boolean;
  end;

var
  -- ----------------------------------------------------------------------------
  -- bank
  -- ----------------------------------------------------------------------------
  s0:            Stage;
  s1:            Stage;
  s2:            Stage;
  s3:            Stage;
  s4:            Flop;
  s5:            Write;
  history:       array [0..1] of Write;
  directory:     Entries;
  tables:        Tables;
  log:           array [Address] of LogRecord;
  phase:         Phase;
  replay:        Count;
  rollbackAge:   Cycles;

  -- ----------------------------------------------------------------------------
  -- sequential reference
  -- ----------------------------------------------------------------------------
  shadow:        Entries;
  shadowTables:  Tables;
  epochStart:    Entries;
  reported:      boolean;
  written:       array [Address] of boolean;

-- ============================================================================
-- Common procedures
-- ============================================================================

procedure MakeInvalid(var e: Entry);
begin
  e.state := Invalid;
  undefine e.tag;
end;

procedure Fill(var s: Stage; kind: Kind);
begin
  s.kind := kind;
  undefine s.read;
end;

procedure NoWrite(var w: Write);
begin
  w.valid := false;
  undefine w.place;
  undefine w.value;
  w.marker := false;
end;

function InSet(kind: Kind; p: Place): boolean;
begin
  return (kind = Request & p < WAYS) | (kind = Other & p = WAYS);
end;

function Matches(target: Place; p: Place): boolean;
begin
  if BREAK_WAY_COMPARE then
    return target % WAYS = p % WAYS;
  end;
  return target = p;
end;

function Writes(f: Flop; p: Place): boolean;
begin
  return (f.kind = Request | f.kind = Other) & f.result.write & Matches(f.result.place, p);
end;

function Holds(w: Write; p: Place): boolean;
begin
  return w.valid & Matches(w.place, p);
end;

function Busy(s: Stage): boolean;
begin
  return s.kind != Bubble;
end;

function CommandBusy(): boolean;
begin
  return phase != Serving | s0.kind = Marker | s1.kind = Marker | s2.kind = Marker
       | s3.kind = Marker | s4.kind = Marker;
end;

-- ============================================================================
-- Directory outcome, shared by the bank and the reference
-- ============================================================================

procedure Decide(op: Op; tag: Tag; view: Entries; t: Tables; var o: Outcome);
var
  found:   boolean;
  hit:     Way;
  free:    boolean;
  lowest:  Way;
begin
  undefine o;
  o.status := Miss;
  o.write := false;
  o.append := false;
  o.report := false;

  -- set 1 stands for the other sets of the bank
  if op = Toggle then
    o.status := Hit;
    o.write := true;
    o.place := WAYS;
    MakeInvalid(o.value);
    if view[WAYS].state = Invalid then
      o.value.state := Modified;
    end;
  else

    -- tag compare, lowest invalid way
    found := false;
    free := false;
    for w: Way do
      if !found & view[w].state != Invalid & view[w].tag = tag then
        found := true;
        hit := w;
      end;
      if !free & view[w].state = Invalid then
        free := true;
        lowest := w;
      end;
    end;

    -- new entry
    if op = CleanEvict then
      if found then
        o.status := Hit;
        o.write := true;
        o.place := hit;
        MakeInvalid(o.value);
      end;
    elsif found then
      if view[hit].state = Evicting then
        o.status := Retry;
      else
        o.status := Hit;
        o.write := true;
        o.place := hit;
        o.value := view[hit];
      end;
    elsif free then
      o.status := Allocated;
      o.write := true;
      o.place := lowest;
      o.value.state := Modified;
      o.value.tag := tag;
    elsif exists w: Way do view[w].state = Evicting end then
      o.status := Retry;
    else
      o.status := Displaced;
      o.write := true;
      o.place := t.plru;
      o.value := view[t.plru];
      o.value.state := Evicting;
    end;
  end;

  -- flag test and record address
  if o.write then
    o.old := view[o.place];
    if !t.flag[o.place] then
      if t.count = LOG_SIZE then
        o.status := LogFull;
        o.write := false;
        undefine o.place;
        undefine o.value;
        undefine o.old;
      else
        o.append := true;
        o.address := t.count;
        o.report := t.armed & t.count + 1 >= HW_THRESHOLD;
      end;
    end;
  end;
end;

procedure Update(var t: Tables; o: Outcome);
begin
  if o.write & o.place < WAYS then
    t.plru := WAYS - 1 - o.place;
  end;
  if o.append then
    assert t.count < LOG_SIZE "log count wraps";
    t.flag[o.place] := true;
    t.count := t.count + 1;
  end;
  if o.report then
    t.armed := false;
  end;
end;

procedure ClearLog(var t: Tables; rearm: boolean);
begin
  for p: Place do
    t.flag[p] := false;
  end;
  t.count := 0;
  if rearm then
    t.armed := true;
  end;
end;

procedure Apply(var e: Entries; o: Outcome);
begin
  if o.write then
    e[o.place] := o.value;
  end;
end;

procedure Forget();
begin
  reported := false;
  for r: Address do
    written[r] := false;
    undefine log[r];
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure Edge(input: Kind; op: Op; tag: Tag);
var
  drained:  boolean;
  code:     Op;
  read:     Entries;
  view:     Entries;
  mine:     Outcome;
  theirs:   Outcome;
  next4:    Flop;
  p:        Place;
begin
  drained := phase = Draining & !Busy(s0) & !Busy(s1) & !Busy(s2) & !Busy(s3)
           & s4.kind = Bubble;

  -- S1: the macros take the address at this edge and return the rows
  -- as they stood before it, so a write at this edge is not seen
  undefine read;
  for q: Place do
    if InSet(s0.kind, q) then
      read[q] := directory[q];
    end;
  end;

  if phase != Serving then
    assert rollbackAge < 5 + LOG_SIZE "rollback done within five cycles and the replay";
    rollbackAge := rollbackAge + 1;
  end;

  -- S4 forwarding, newest first
  next4.kind := s3.kind;
  undefine next4.result;
  next4.crossing := 0;
  if s3.kind = Request | s3.kind = Other then
    if s3.kind = Other then
      code := Toggle;
    else
      code := op;
    end;
    undefine view;
    for q: Place do
      if InSet(s3.kind, q) then
        if Writes(s4, q) then
          view[q] := s4.result.value;
        elsif Holds(s5, q) then
          view[q] := s5.value;
        elsif Holds(history[0], q) then
          view[q] := history[0].value;
        elsif Holds(history[1], q) & !BREAK_SHORT_HISTORY then
          view[q] := history[1].value;
        else
          view[q] := s3.read[q];
        end;
        assert view[q] = shadow[q] "request sees the sequential entry";
      end;
    end;

    -- S4 compare, update, victim, flag test
    assert tables.plru = shadowTables.plru & tables.flag = shadowTables.flag
         & tables.count = shadowTables.count "request sees the sequential tables";
    Decide(code, tag, view, tables, mine);
    if BREAK_LOG_ARRAY & mine.write then
      mine.old := s3.read[mine.place];
    end;
    Decide(code, tag, shadow, shadowTables, theirs);
    next4.result := mine;
    undefine next4.result.old;
    undefine theirs.old;
    assert next4.result = theirs "request gets the sequential outcome";
    next4.result := mine;
    Apply(shadow, theirs);
    Update(shadowTables, theirs);

    -- distance back to an update of the same entry across a commit marker
    if mine.append then
      p := mine.place;
      if Holds(s5, p) & s4.kind = Marker then
        next4.crossing := 2;
      elsif Holds(history[0], p) & !Writes(s4, p) & !Holds(s5, p)
          & (s4.kind = Marker | s5.marker) then
        next4.crossing := 3;
      elsif Holds(history[1], p) & !Writes(s4, p) & !Holds(s5, p) & !Holds(history[0], p)
          & (s4.kind = Marker | s5.marker | history[0].marker) then
        next4.crossing := 4;
      end;
    end;
  end;

  -- S5 edge: directory and log capture the S4 flop
  if s4.kind = Request | s4.kind = Other then
    Apply(directory, s4.result);
    if s4.result.append then
      assert !written[s4.result.address] "log record written twice";
      written[s4.result.address] := true;
      log[s4.result.address].place := s4.result.place;
      log[s4.result.address].old := s4.result.old;
    end;
    if BREAK_LATE_TABLES then
      Update(tables, s4.result);
    end;
  end;

  -- S5 flop and write history
  history[1] := history[0];
  history[0] := s5;
  NoWrite(s5);
  if s4.kind = Request | s4.kind = Other then
    if s4.result.write then
      s5.valid := true;
      s5.place := s4.result.place;
      s5.value := s4.result.value;
    end;
  end;
  s5.marker := s4.kind = Marker;

  -- S4 edge: flags, pseudo-LRU bits, log count, record address
  s4 := next4;
  if s4.kind = Request | s4.kind = Other then
    if !BREAK_LATE_TABLES then
      Update(tables, s4.result);
    end;
    if s4.result.report then
      assert !reported "high-water reported twice";
      reported := true;
    end;
  end;
  if s4.kind = Marker then
    ClearLog(tables, true);
    ClearLog(shadowTables, true);
    Forget();
    epochStart := shadow;
  end;

  -- replay, newest record first, once every accepted request has left S5
  if drained then
    phase := Replaying;
    replay := tables.count;
  end;
  if phase = Replaying then
    if replay > 0 then
      directory[log[replay - 1].place] := log[replay - 1].old;
      replay := replay - 1;
    end;
    if replay = 0 then
      assert directory = epochStart "replay restores the epoch start";
      ClearLog(tables, !BREAK_NO_REARM);
      ClearLog(shadowTables, true);
      Forget();
      shadow := epochStart;
      phase := Serving;
      undefine replay;
      undefine rollbackAge;
    end;
  end;

  -- S0 to S3
  s3 := s2;
  s2 := s1;
  s1 := s0;
  s1.read := read;
  Fill(s0, input);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "directory swept"
begin
  Fill(s0, Bubble);
  Fill(s1, Bubble);
  Fill(s2, Bubble);
  Fill(s3, Bubble);
  s4.kind := Bubble;
  undefine s4.result;
  s4.crossing := 0;
  NoWrite(s5);
  NoWrite(history[0]);
  NoWrite(history[1]);
  for p: Place do
    MakeInvalid(directory[p]);
  end;
  tables.plru := 0;
  ClearLog(tables, true);
  phase := Serving;
  undefine replay;
  undefine rollbackAge;
  shadow := directory;
  shadowTables := tables;
  epochStart := directory;
  Forget();
end;

-- ============================================================================
-- Inputs, one a cycle
-- ============================================================================

function Allowed(input: Kind): boolean;
begin
  if input = Bubble then
    return true;
  elsif input = Marker then
    return !CommandBusy();
  end;
  return phase = Serving;
end;

-- A request takes its opcode and tag when it reaches S4, because no stage
-- before S4 uses them. Requests granted in a rollback are nacked and pass
-- as bubbles.
ruleset input: Kind; op: Op; tag: Tag do
  rule "clock, set 0 request at S4"
    Allowed(input) & s3.kind = Request & op != Toggle
  ==>
  begin
    Edge(input, op, tag);
  end;
end;

ruleset input: Kind do
  rule "clock"
    Allowed(input) & s3.kind != Request
  ==>
  var op: Op; tag: Tag;
  begin
    undefine op;
    undefine tag;
    Edge(input, op, tag);
  end;
end;

rule "rollback accepted"
  !CommandBusy()
==>
begin
  phase := Draining;
  rollbackAge := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

procedure Pending(var now: Entries; var place: array [Address] of Place;
                  var old: array [Address] of Entry);
begin
  now := directory;
  for r: Address do
    if isundefined(log[r].place) then
      undefine place[r];
      undefine old[r];
    else
      place[r] := log[r].place;
      old[r] := log[r].old;
    end;
  end;
  if s4.kind = Request | s4.kind = Other then
    Apply(now, s4.result);
    if s4.result.append then
      place[s4.result.address] := s4.result.place;
      old[s4.result.address] := s4.result.old;
    end;
  end;
end;

function SequentialDirectory(): boolean;
var now: Entries; place: array [Address] of Place; old: array [Address] of Entry;
begin
  Pending(now, place, old);
  return phase = Replaying | now = shadow;
end;

function LogExact(): boolean;
var now: Entries; place: array [Address] of Place; old: array [Address] of Entry;
begin
  Pending(now, place, old);
  return forall r: Address do r < tables.count -> old[r] = epochStart[place[r]] end;
end;

function FlagsMatch(): boolean;
var now: Entries; place: array [Address] of Place; old: array [Address] of Entry;
begin
  Pending(now, place, old);
  return forall p: Place do
           tables.flag[p] = exists r: Address do r < tables.count & place[r] = p end
           & (directory[p] != epochStart[p] -> tables.flag[p])
         end;
end;

invariant "directory equals the sequential directory"
  SequentialDirectory();

invariant "log holds the epoch-start values"
  LogExact();

invariant "flags agree with the log and cover every change"
  FlagsMatch();

invariant "high-water reported once the threshold is reached"
  tables.count >= HW_THRESHOLD -> reported;

cover "displaced"                         s4.kind = Request & s4.result.status = Displaced;
cover "retry on evicting"                 s4.kind = Request & s4.result.status = Retry;
cover "retry on full log"                 s4.kind = Request & s4.result.status = LogFull;
cover "other set full log"                s4.kind = Other & s4.result.status = LogFull;
cover "rollback of a full log"            phase = Draining & tables.count = LOG_SIZE;
cover "update, commit, update at distance 2"  s4.crossing = 2;
cover "update, commit, update at distance 3"  s4.crossing = 3;
cover "update, commit, update at distance 4"  s4.crossing = 4;
cover "same entry back to back"
  s4.kind = Request & s4.result.write & Holds(s5, s4.result.place) & !s4.result.append;
