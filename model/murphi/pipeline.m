-- ============================================================================
-- pipeline.m   Gerfalcon-HA bank pipeline, cycle by cycle
-- ============================================================================
-- Cut to finish in under five minutes on four threads: the log holds one
-- record and set 0 sees read own and clean evict only.

const
  WAYS:          2;
  TAGS:          3;
  LOG_SIZE:      1;
  HW_THRESHOLD:  1;

  -- deliberate breaks, all false for the design
  BREAK_NO_HISTORY:     false;   -- S3 merge ignores the write history
  BREAK_NO_LAST_WRITE:  false;   -- S2 flop ignores the last-write register
  BREAK_WAY_COMPARE:    false;   -- forwarding matches the way and ignores the set
  BREAK_LOG_ARRAY:      false;   -- record takes the S2 flop value, not the forwarded one
  BREAK_LATE_TABLES:    false;   -- flags, pseudo-LRU bits and log count change at S5
  BREAK_NO_REARM:       false;   -- rollback leaves the high-water report disarmed
  BREAK_PREPARED_VALUE: false;   -- S4 writes the entry prepared at S3, without the slot one ahead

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
  Distance:  0..5;                 -- 0 for the array
  Sources:   array [Place] of Distance;
  Engine:    enum { Idle, Drain, Read, Flush, Done };
  Cycles:    0..12+LOG_SIZE;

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
    source:    Sources;           -- only for the covers
    raw:       Entries;           -- only for BREAK_LOG_ARRAY
    plru:      Way;               -- only for BREAK_PREPARED_VALUE
  end;

  Flop: record
    kind:      Kind;
    result:    Outcome;
    source:    Distance;          -- only for the covers
  end;

  Write: record
    valid:     boolean;
    place:     Place;
    value:     Entry;
  end;

  LogRecord: record
    place:     Place;
    old:       Entry;
  end;

  LogWrite: record
    valid:     boolean;
    address:   Address;
    entry:     LogRecord;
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
  s5Live:        boolean;
  history:       Write;
  writeRegister: Write;
  lastWrite:     Write;
  directory:     Entries;
  tables:        Tables;
  logWrite:      LogWrite;
  log:           array [Address] of LogRecord;

  -- ----------------------------------------------------------------------------
  -- rollback and replay
  -- ----------------------------------------------------------------------------
  rollingBack:   boolean;         -- ctl_rollback, every slot granted is nacked
  rollback:      boolean;         -- bank input flop of ctl_rollback
  engine:        Engine;
  remaining:     Count;
  inFlight:      array [0..3] of boolean;
  fetchAddress:  Address;
  readout:       LogRecord;
  readCode:      LogRecord;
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
  undefine s.source;
  undefine s.raw;
  undefine s.plru;
end;

procedure NoWrite(var w: Write);
begin
  w.valid := false;
  undefine w.place;
  undefine w.value;
end;

procedure NoLogWrite(var w: LogWrite);
begin
  w.valid := false;
  undefine w.address;
  undefine w.entry;
end;

function Live(kind: Kind): boolean;
begin
  return kind = Request | kind = Other;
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
  return Live(f.kind) & f.result.write & Matches(f.result.place, p);
end;

function Holds(w: Write; p: Place): boolean;
begin
  return w.valid & Matches(w.place, p);
end;

function CommandBusy(): boolean;
begin
  return rollingBack | engine != Idle | s0.kind = Marker | s1.kind = Marker
       | s2.kind = Marker | s3.kind = Marker | s4.kind = Marker;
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

procedure Store(var e: Entries; w: Write);
begin
  if w.valid then
    e[w.place] := w.value;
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
  busy:     boolean;
  count:    Count;
  wasBack:  boolean;
  read:     Entries;
  next2:    Stage;
  next3:    Stage;
  code:     Op;
  view:     Entries;
  source:   Sources;
  prepared: Tables;
  mine:     Outcome;
  theirs:   Outcome;
  next4:    Flop;
  request:  Write;
  replay:   Write;
  flight:   array [0..3] of boolean;
begin
  busy := Live(s0.kind) | Live(s1.kind) | Live(s2.kind) | Live(s3.kind)
        | Live(s4.kind) | s5Live;
  count := tables.count;
  wasBack := rollingBack;
  flight := inFlight;

  if rollingBack then
    assert rollbackAge < 12 + tables.count "rollback done within twelve cycles and the replay";
    rollbackAge := rollbackAge + 1;
  end;

  -- S1: the macros take the address at this edge and return the rows
  -- as they stood before it, so a write at this edge is not seen
  undefine read;
  for q: Place do
    if InSet(s0.kind, q) then
      read[q] := directory[q];
    end;
  end;

  -- S2 flop: the last-write register holds the write that the macros took
  -- at the S1 edge, which the read missed (distance 5)
  next2 := s1;
  for q: Place do
    if InSet(s1.kind, q) then
      next2.source[q] := 0;
      if Holds(lastWrite, q) & !BREAK_NO_LAST_WRITE then
        next2.read[q] := lastWrite.value;
        next2.source[q] := 5;
      end;
    end;
  end;

  -- S3 merge of distances 2 to 4, newest first
  next3 := s2;
  for q: Place do
    if InSet(s2.kind, q) then
      if Writes(s4, q) then
        next3.read[q] := s4.result.value;
        next3.source[q] := 2;
      elsif Holds(s5, q) then
        next3.read[q] := s5.value;
        next3.source[q] := 3;
      elsif Holds(history, q) & !BREAK_NO_HISTORY then
        next3.read[q] := history.value;
        next3.source[q] := 4;
      end;
    end;
  end;
  if BREAK_LOG_ARRAY then
    next3.raw := s2.read;
  end;
  -- the pseudo-LRU bit as S3 reads it, before the S4 edge of the slot ahead
  if BREAK_PREPARED_VALUE then
    next3.plru := tables.plru;
  end;

  -- S4: the slot one ahead, then compare, update, victim, flag test. As in
  -- the bank, S3 prepares only the request and each way's base, and the
  -- whole update is computed here on the distance-1 select.
  next4.kind := s3.kind;
  undefine next4.result;
  next4.source := 0;
  if Live(s3.kind) then
    if s3.kind = Other then
      code := Toggle;
    else
      code := op;
    end;
    view := s3.read;
    source := s3.source;
    for q: Place do
      if InSet(s3.kind, q) then
        if Writes(s4, q) then
          view[q] := s4.result.value;
          source[q] := 1;
        end;
        assert view[q] = shadow[q] "request sees the sequential entry";
      end;
    end;

    assert tables.plru = shadowTables.plru & tables.flag = shadowTables.flag
         & tables.count = shadowTables.count "request sees the sequential tables";
    if BREAK_PREPARED_VALUE then
      -- hit, way choice and new entry from what S3 saw, flag test here
      prepared := tables;
      prepared.plru := s3.plru;
      Decide(code, tag, s3.read, prepared, mine);
    else
      Decide(code, tag, view, tables, mine);
    end;
    if BREAK_LOG_ARRAY & mine.write then
      mine.old := s3.raw[mine.place];
    end;
    Decide(code, tag, shadow, shadowTables, theirs);
    next4.result := mine;
    undefine next4.result.old;
    undefine theirs.old;
    assert next4.result = theirs "request gets the sequential outcome";
    next4.result := mine;
    if mine.write then
      next4.source := source[mine.place];
    end;
    Apply(shadow, theirs);
    Update(shadowTables, theirs);
  end;

  -- replay reads of the log, data before any write at this edge
  NoWrite(replay);
  if inFlight[2] then
    replay.valid := true;
    replay.place := readCode.place;
    replay.value := readCode.old;
  end;
  if inFlight[1] then
    readCode := readout;
  else
    undefine readCode;
  end;
  if inFlight[0] then
    readout := log[fetchAddress];
  else
    undefine readout;
  end;

  -- macros take the write registers, one edge after S5
  Store(directory, writeRegister);
  if logWrite.valid then
    log[logWrite.address] := logWrite.entry;
  end;
  lastWrite := writeRegister;
  history := s5;
  if BREAK_LATE_TABLES & Live(s4.kind) then
    Update(tables, s4.result);
  end;

  -- S5 edge: write registers and S5 flop
  NoWrite(request);
  if Live(s4.kind) & s4.result.write then
    request.valid := true;
    request.place := s4.result.place;
    request.value := s4.result.value;
  end;
  if replay.valid then
    writeRegister := replay;
  else
    writeRegister := request;
  end;
  s5 := request;
  s5Live := Live(s4.kind);

  -- the log register takes a replay read ahead of an append, which is lost
  NoLogWrite(logWrite);
  if engine != Read & Live(s4.kind) & s4.result.append then
    assert !written[s4.result.address] "log record written twice";
    written[s4.result.address] := true;
    logWrite.valid := true;
    logWrite.address := s4.result.address;
    logWrite.entry.place := s4.result.place;
    logWrite.entry.old := s4.result.old;
  end;

  -- S4 edge: flags, pseudo-LRU bits, log count, record address
  s4 := next4;
  if Live(s4.kind) then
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

  -- replay engine, newest record first, once no live slot is left in S0 to S5
  for i: 1..3 do
    inFlight[4 - i] := inFlight[3 - i];
  end;
  inFlight[0] := engine = Read;
  if engine = Read then
    fetchAddress := remaining - 1;
  else
    undefine fetchAddress;
  end;
  switch engine
  case Idle:
    if rollback then
      engine := Drain;
    end;
  case Drain:
    if !busy then
      remaining := count;
      if count = 0 then
        engine := Flush;
      else
        engine := Read;
      end;
    end;
  case Read:
    remaining := remaining - 1;
    if remaining = 0 then
      engine := Flush;
    end;
  case Flush:
    if forall i: 0..3 do !flight[i] end then
      assert directory = epochStart "replay restores the epoch start";
      engine := Done;
      ClearLog(tables, !BREAK_NO_REARM);
      ClearLog(shadowTables, true);
      Forget();
      shadow := epochStart;
      rollingBack := false;
      undefine remaining;
      undefine rollbackAge;
    end;
  case Done:
    if !rollback then
      engine := Idle;
    end;
  end;
  rollback := wasBack;

  -- S0 to S3
  s3 := next3;
  s2 := next2;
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
  s4.source := 0;
  NoWrite(s5);
  s5Live := false;
  NoWrite(history);
  NoWrite(writeRegister);
  NoWrite(lastWrite);
  for p: Place do
    MakeInvalid(directory[p]);
  end;
  tables.plru := 0;
  ClearLog(tables, true);
  NoLogWrite(logWrite);
  rollingBack := false;
  rollback := false;
  engine := Idle;
  undefine remaining;
  for i: 0..3 do
    inFlight[i] := false;
  end;
  undefine fetchAddress;
  undefine readout;
  undefine readCode;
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
  return !rollingBack;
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
  rollingBack := true;
  rollbackAge := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

procedure Pending(var now: Entries; var place: array [Address] of Place;
                  var old: array [Address] of Entry);
begin
  now := directory;
  Store(now, writeRegister);
  for r: Address do
    if isundefined(log[r].place) then
      undefine place[r];
      undefine old[r];
    else
      place[r] := log[r].place;
      old[r] := log[r].old;
    end;
  end;
  if logWrite.valid then
    place[logWrite.address] := logWrite.entry.place;
    old[logWrite.address] := logWrite.entry.old;
  end;
  if Live(s4.kind) then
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
  return engine = Read | engine = Flush | now = shadow;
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
           & (now[p] != epochStart[p] -> tables.flag[p])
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
cover "rollback of a full log"            engine = Read & tables.count = LOG_SIZE;
cover "rollback five slots after an update"
  rollingBack & engine = Idle & !rollback & Live(s4.kind) & s4.result.append;
cover "same entry back to back"
  Live(s4.kind) & s4.result.write & !s4.result.append & s4.source = 1;
cover "same entry at distance 5"
  Live(s4.kind) & s4.result.write & !s4.result.append & s4.source = 5;
cover "update, commit, update at distance 2"  Live(s4.kind) & s4.result.append & s4.source = 2;
cover "update, commit, update at distance 3"  Live(s4.kind) & s4.result.append & s4.source = 3;
cover "update, commit, update at distance 4"  Live(s4.kind) & s4.result.append & s4.source = 4;
cover "update, commit, update at distance 5"  Live(s4.kind) & s4.result.append & s4.source = 5;
