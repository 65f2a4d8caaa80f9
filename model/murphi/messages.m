-- ============================================================================
-- messages.m   cores, home agent and directory messages
-- ============================================================================

const
  CORES:          2;
  LINES:          2;
  FIFO_DEPTH:     3;               -- a grant or put ack, and one probe for each line

  -- deliberate breaks, all false for the design
  BREAK_USE_NACK:         false;   -- home agent takes a nack as allocated
  BREAK_EVICT_INVALIDATE: false;   -- eviction ends with one invalidate, not a clean evict per sharer
  BREAK_UNORDERED:        false;   -- messages to one core may pass each other
  BREAK_COMMIT_OPEN:      false;   -- commit taken while transactions are open
  BREAK_HOLD_RETRY:       false;   -- home agent holds a retried request instead of bouncing it

type
  Core:        scalarset(CORES);
  Line:        scalarset(LINES);
  Value:       0..1;
  Depth:       0..FIFO_DEPTH;
  Cores:       array [Core] of boolean;

  -- ----------------------------------------------------------------------------
  -- directory, one set of one way
  -- ----------------------------------------------------------------------------
  DirState:    enum { Invalid, Shared, Exclusive, Modified, Evicting };
  Entry: record
    state:     DirState;
    tag:       Line;
    sharers:   Cores;
  end;
  DirOp:       enum { ReadShared, ReadOwn, CleanEvict, Writeback, Invalidate };
  Status:      enum { Hit, Allocated, Displaced, Retry, Nack, Miss };
  Response: record
    status:    Status;
    state:     DirState;
    tag:       Line;
    sharers:   Cores;
  end;

  -- ----------------------------------------------------------------------------
  -- cores
  -- ----------------------------------------------------------------------------
  CacheState:  enum { I, S, E, M, IS_D, IM_D, SM_D, MI_A, EI_A, SI_A, II_A };
  Copy: record
    state:     CacheState;
    data:      Value;
  end;
  Caches:      array [Core] of array [Line] of Copy;

  -- ----------------------------------------------------------------------------
  -- messages
  -- ----------------------------------------------------------------------------
  ToCore:      enum { Data, Inv, Down, PutAck, Bounce };
  Message: record
    kind:      ToCore;
    line:      Line;
    data:      Value;
    grant:     CacheState;
  end;
  Fifo: record
    count:     Depth;
    slot:      array [0..FIFO_DEPTH-1] of Message;
  end;
  Ack: record
    valid:     boolean;
    data:      Value;
  end;

  -- ----------------------------------------------------------------------------
  -- home agent
  -- ----------------------------------------------------------------------------
  CoreOp:      enum { GetS, GetM, PutS, PutM };
  Phase:       enum { Idle, Queued, Active, Waiting, Probing };
  Transaction: record
    phase:     Phase;
    op:        CoreOp;
    line:      Line;
    data:      Value;
    grant:     CacheState;
    victim:    Line;
    victims:   Cores;
    pending:   Cores;
  end;
  Lock: record
    held:      boolean;
    owner:     Core;
  end;

var
  entry:       Entry;
  logged:      boolean;
  logFull:     boolean;
  cache:       Caches;
  memory:      array [Line] of Value;
  toCore:      array [Core] of Fifo;
  ack:         array [Core] of array [Line] of Ack;
  home:        array [Core] of Transaction;
  lock:        array [Line] of Lock;
  nacking:     boolean;
  rollbacks:   0..1;

  -- checks and epoch start
  latest:      array [Line] of Value;
  savedEntry:  Entry;
  savedCache:  Caches;
  savedMemory: array [Line] of Value;
  savedLatest: array [Line] of Value;

-- ============================================================================
-- Common procedures
-- ============================================================================

procedure MakeInvalid(var e: Entry);
begin
  e.state := Invalid;
  undefine e.tag;
  for c: Core do
    e.sharers[c] := false;
  end;
end;

procedure Drop(var t: Transaction);
begin
  undefine t;
  t.phase := Idle;
end;

function Holds(s: CacheState): boolean;
begin
  return s = S | s = E | s = M | s = SM_D;
end;

function Stable(s: CacheState): boolean;
begin
  return s = I | s = S | s = E | s = M;
end;

function CoreBusy(c: Core): boolean;
begin
  return exists l: Line do !Stable(cache[c][l].state) end | home[c].phase != Idle;
end;

function Only(c: Core): Cores;
var set: Cores;
begin
  for d: Core do
    set[d] := d = c;
  end;
  return set;
end;

function Nobody(set: Cores): boolean;
begin
  return forall c: Core do !set[c] end;
end;

procedure Send(c: Core; kind: ToCore; l: Line);
var m: Message;
begin
  assert toCore[c].count < FIFO_DEPTH "message queue to a core overflows";
  undefine m;
  m.kind := kind;
  m.line := l;
  toCore[c].slot[toCore[c].count] := m;
  toCore[c].count := toCore[c].count + 1;
end;

procedure SendData(c: Core; l: Line; grant: CacheState);
begin
  Send(c, Data, l);
  toCore[c].slot[toCore[c].count - 1].data := memory[l];
  toCore[c].slot[toCore[c].count - 1].grant := grant;
end;

procedure Take(c: Core; position: Depth);
begin
  for i: 0..FIFO_DEPTH-2 do
    if i >= position & i + 1 < toCore[c].count then
      toCore[c].slot[i] := toCore[c].slot[i + 1];
    end;
  end;
  toCore[c].count := toCore[c].count - 1;
  undefine toCore[c].slot[toCore[c].count];
end;

procedure Reply(c: Core; l: Line; withData: boolean);
begin
  assert !ack[c][l].valid "ack channel overflows";
  ack[c][l].valid := true;
  if withData then
    ack[c][l].data := cache[c][l].data;
  end;
end;

procedure SetCopy(c: Core; l: Line; s: CacheState);
begin
  cache[c][l].state := s;
  if s = I | s = IS_D | s = IM_D | s = II_A then
    undefine cache[c][l].data;
  end;
end;

-- ============================================================================
-- Directory, as the bank answers one request
-- ============================================================================

procedure Access(op: DirOp; l: Line; c: Core; var r: Response);
var hit: boolean; next: Entry; writes: boolean;
begin
  undefine r;
  if nacking then
    r.status := Nack;
    return;
  end;
  hit := entry.state != Invalid & entry.tag = l;
  next := entry;
  writes := false;
  r.status := Miss;

  if op = ReadShared | op = ReadOwn then
    if hit & entry.state = Evicting then
      r.status := Retry;
    elsif hit then
      r.status := Hit;
      r.state := entry.state;
      r.sharers := entry.sharers;
      writes := true;
      if op = ReadOwn then
        next.state := Modified;
        next.sharers := Only(c);
      elsif entry.sharers != Only(c) then
        next.state := Shared;
        next.sharers[c] := true;
      end;
    elsif entry.state = Invalid then
      r.status := Allocated;
      writes := true;
      next.tag := l;
      next.sharers := Only(c);
      if op = ReadOwn then
        next.state := Modified;
      else
        next.state := Exclusive;
      end;
    elsif entry.state = Evicting then
      r.status := Retry;
    else
      r.status := Displaced;
      r.state := entry.state;
      r.tag := entry.tag;
      r.sharers := entry.sharers;
      writes := true;
      next.state := Evicting;
    end;

  elsif op = CleanEvict | op = Writeback then
    if hit then
      r.status := Hit;
      r.state := entry.state;
      r.sharers := entry.sharers;
      writes := true;
      next.sharers[c] := false;
      if Nobody(next.sharers) then
        MakeInvalid(next);
      end;
    end;

  elsif hit then
    r.status := Hit;
    r.state := entry.state;
    r.sharers := entry.sharers;
    writes := true;
    MakeInvalid(next);
  end;

  -- the first write of the entry in an epoch needs a log record
  if writes & !logged & logFull then
    undefine r;
    r.status := Retry;
  elsif writes then
    entry := next;
    logged := true;
  end;
end;

-- ============================================================================
-- Home agent
-- ============================================================================

procedure Finish(c: Core);
var l: Line;
begin
  l := home[c].line;
  SendData(c, l, home[c].grant);
  lock[l].held := false;
  undefine lock[l].owner;
  Drop(home[c]);
end;

procedure Start(c: Core; r: Response);
var l: Line; probe: ToCore;
begin
  l := home[c].line;
  lock[l].held := true;
  lock[l].owner := c;
  home[c].phase := Active;
  for d: Core do
    home[c].pending[d] := false;
  end;

  -- grant and probes from the old entry
  if r.status = Allocated | r.status = Nack then
    if home[c].op = GetS then
      home[c].grant := E;
    else
      home[c].grant := M;
    end;
  elsif home[c].op = GetS then
    assert r.sharers != Only(c) "read shared from a listed core";
    home[c].grant := S;
    if r.state = Exclusive | r.state = Modified then
      home[c].pending := r.sharers;
    end;
  else
    assert !(r.sharers = Only(c) & r.state != Shared) "read own from the owner";
    home[c].grant := M;
    home[c].pending := r.sharers;
    home[c].pending[c] := false;
  end;
  if home[c].op = GetS then
    probe := Down;
  else
    probe := Inv;
  end;
  for d: Core do
    if home[c].pending[d] then
      Send(d, probe, l);
    end;
  end;

  if Nobody(home[c].pending) then
    Finish(c);
  end;
end;

ruleset c: Core do
  rule "home agent sends a core request to the directory"
    home[c].phase = Queued & !lock[home[c].line].held
  ==>
  var r: Response; l: Line; op: DirOp;
  begin
    l := home[c].line;
    switch home[c].op
      case GetS: op := ReadShared;
      case GetM: op := ReadOwn;
      case PutS: op := CleanEvict;
      else       op := Writeback;
    end;
    Access(op, l, c, r);

    -- a retry has changed nothing, and the core sends the request again
    if r.status = Retry & !BREAK_HOLD_RETRY then
      Send(c, Bounce, l);
      Drop(home[c]);
    elsif home[c].op = PutS | home[c].op = PutM then
      if r.status = Hit | r.status = Miss then
        if home[c].op = PutM & r.status = Hit then
          if r.sharers[c] then
            memory[l] := home[c].data;
          end;
        end;
        Send(c, PutAck, l);
        Drop(home[c]);
      end;
    else
      switch r.status
        case Hit, Allocated:
          Start(c, r);
        case Displaced:
          home[c].phase := Waiting;
          home[c].victim := r.tag;
          home[c].victims := r.sharers;
        case Nack:
          if BREAK_USE_NACK then
            Start(c, r);
          end;
        case Retry:
        else
          error "miss on a read";
      end;
    end;
  end;

  rule "eviction takes the victim line"
    home[c].phase = Waiting & !lock[home[c].victim].held
  ==>
  var v: Line;
  begin
    v := home[c].victim;
    lock[v].held := true;
    lock[v].owner := c;
    home[c].phase := Probing;
    home[c].pending := home[c].victims;
    for d: Core do
      if home[c].pending[d] then
        Send(d, Inv, v);
      end;
    end;
  end;
end;

ruleset d: Core; l: Line do
  rule "home agent takes an ack"
    ack[d][l].valid
  ==>
  var c: Core; r: Response; withData: boolean; done: boolean;
  begin
    assert lock[l].held "ack for a line with no transaction";
    c := lock[l].owner;
    assert home[c].pending[d] "ack from a core that was not probed";
    withData := !isundefined(ack[d][l].data);
    done := true;

    -- owner data goes to memory only while the directory still lists the owner
    if home[c].phase = Active | BREAK_EVICT_INVALIDATE then
      if withData then
        memory[l] := ack[d][l].data;
      end;
    else
      if withData then
        Access(Writeback, l, d, r);
      else
        Access(CleanEvict, l, d, r);
      end;
      if r.status = Nack then
        done := false;
      elsif withData & r.status = Hit then
        if r.sharers[d] then
          memory[l] := ack[d][l].data;
        end;
      end;
    end;

    if done then
      undefine ack[d][l];
      ack[d][l].valid := false;
      home[c].pending[d] := false;
      if Nobody(home[c].pending) then
        if home[c].phase = Active then
          Finish(c);
        else
          if BREAK_EVICT_INVALIDATE then
            Access(Invalidate, l, d, r);
          end;
          lock[l].held := false;
          undefine lock[l].owner;
          home[c].phase := Queued;
          undefine home[c].victim;
          undefine home[c].victims;
          undefine home[c].pending;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Cores
-- ============================================================================

procedure Request(c: Core; l: Line; op: CoreOp; next: CacheState);
begin
  undefine home[c];
  home[c].phase := Queued;
  home[c].op := op;
  home[c].line := l;
  if op = PutM then
    home[c].data := cache[c][l].data;
  end;
  SetCopy(c, l, next);
end;

ruleset c: Core; l: Line do
  rule "core reads"
    cache[c][l].state = I & !CoreBusy(c) & !nacking
  ==>
  begin
    Request(c, l, GetS, IS_D);
  end;

  rule "core reads to write"
    cache[c][l].state = I & !CoreBusy(c) & !nacking
  ==>
  begin
    Request(c, l, GetM, IM_D);
  end;

  rule "core upgrades"
    cache[c][l].state = S & !CoreBusy(c) & !nacking
  ==>
  begin
    Request(c, l, GetM, SM_D);
  end;

  rule "core drops a clean copy"
    (cache[c][l].state = S | cache[c][l].state = E) & !CoreBusy(c) & !nacking
  ==>
  begin
    if cache[c][l].state = S then
      Request(c, l, PutS, SI_A);
    else
      Request(c, l, PutS, EI_A);
    end;
  end;

  rule "core writes back"
    cache[c][l].state = M & !CoreBusy(c) & !nacking
  ==>
  begin
    Request(c, l, PutM, MI_A);
  end;

  rule "core writes"
    cache[c][l].state = E | cache[c][l].state = M
  ==>
  begin
    cache[c][l].state := M;
    cache[c][l].data := 1 - cache[c][l].data;
    latest[l] := cache[c][l].data;
  end;
end;

ruleset c: Core; position: 0..FIFO_DEPTH-1 do
  rule "core takes a message"
    position < toCore[c].count & (position = 0 | BREAK_UNORDERED)
  ==>
  var m: Message; l: Line; s: CacheState;
  begin
    m := toCore[c].slot[position];
    l := m.line;
    s := cache[c][l].state;
    Take(c, position);

    switch m.kind
      case Data:
        if s = IS_D then
          assert m.grant = S | m.grant = E "read granted as owner";
          SetCopy(c, l, m.grant);
        elsif s = IM_D | s = SM_D then
          assert m.grant = M "write granted shared";
          SetCopy(c, l, M);
        else
          error "data a core did not ask for";
        end;
        cache[c][l].data := m.data;

      case Inv:
        switch s
          case S, SI_A:
            Reply(c, l, false);
          case E, M, MI_A, EI_A:
            Reply(c, l, true);
          case SM_D:
            Reply(c, l, false);
            SetCopy(c, l, IM_D);
          case I, IS_D, IM_D, II_A:
            Reply(c, l, false);
        end;
        switch s
          case S, E, M:
            SetCopy(c, l, I);
          case MI_A, EI_A, SI_A:
            SetCopy(c, l, II_A);
          else
        end;

      case Down:
        switch s
          case E, M:
            Reply(c, l, true);
            SetCopy(c, l, S);
          case MI_A, EI_A:
            Reply(c, l, true);
            SetCopy(c, l, SI_A);
          else
            error "downgrade a core does not expect";
        end;

      case PutAck:
        switch s
          case MI_A, EI_A, SI_A, II_A:
            SetCopy(c, l, I);
          else
            error "put ack a core does not expect";
        end;

      case Bounce:
        switch s
          case IS_D, IM_D, II_A:
            SetCopy(c, l, I);
          case SM_D, SI_A:
            SetCopy(c, l, S);
          case EI_A:
            SetCopy(c, l, E);
          case MI_A:
            SetCopy(c, l, M);
          else
            error "retry a core does not expect";
        end;
    end;
  end;
end;

-- ============================================================================
-- Epoch commands
-- ============================================================================

function Quiet(): boolean;
begin
  return forall c: Core do
           home[c].phase = Idle & toCore[c].count = 0
           & forall l: Line do Stable(cache[c][l].state) & !ack[c][l].valid end
         end;
end;

rule "other sets fill the log"
  !logFull & !nacking
==>
begin
  logFull := true;
end;

rule "commit"
  !nacking & ((Quiet() & entry.state != Evicting) | BREAK_COMMIT_OPEN)
==>
begin
  logged := false;
  logFull := false;
  savedEntry := entry;
  savedCache := cache;
  savedMemory := memory;
  savedLatest := latest;
end;

rule "rollback accepted"
  !nacking & rollbacks > 0
==>
begin
  nacking := true;
  rollbacks := rollbacks - 1;
end;

-- The processor and the memory controller roll their own state back to the
-- commit point at the same time, and every message in flight is dropped.
rule "rollback done"
  nacking
==>
begin
  entry := savedEntry;
  logged := false;
  logFull := false;
  cache := savedCache;
  memory := savedMemory;
  latest := savedLatest;
  for c: Core do
    Drop(home[c]);
    undefine toCore[c];
    toCore[c].count := 0;
    for l: Line do
      undefine ack[c][l];
      ack[c][l].valid := false;
    end;
  end;
  for l: Line do
    lock[l].held := false;
    undefine lock[l].owner;
  end;
  nacking := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset done"
begin
  MakeInvalid(entry);
  logged := false;
  logFull := false;
  for c: Core do
    Drop(home[c]);
    undefine toCore[c];
    toCore[c].count := 0;
    for l: Line do
      cache[c][l].state := I;
      undefine cache[c][l].data;
      undefine ack[c][l];
      ack[c][l].valid := false;
    end;
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
    lock[l].held := false;
    undefine lock[l].owner;
  end;
  nacking := false;
  rollbacks := 1;
  savedEntry := entry;
  savedCache := cache;
  savedMemory := memory;
  savedLatest := latest;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer"
  forall l: Line do forall c: Core do
    (cache[c][l].state = E | cache[c][l].state = M)
    -> forall d: Core do d != c -> !Holds(cache[d][l].state) end
  end end;

function Probed(c: Core; l: Line): boolean;
begin
  return lock[l].held & home[lock[l].owner].pending[c];
end;

-- A holder may have left the sharers only while its probe is out.
invariant "directory lists every holder"
  forall l: Line do forall c: Core do
    Holds(cache[c][l].state)
    -> (entry.state != Invalid & entry.tag = l & entry.sharers[c]) | Probed(c, l)
  end end;

invariant "every copy holds the latest value"
  forall l: Line do forall c: Core do
    Holds(cache[c][l].state) -> cache[c][l].data = latest[l]
  end end;

liveness "every request completes"
  rollbacks = 1 | Quiet();

function Bounced(l: Line): boolean;
begin
  return exists c: Core do toCore[c].count > 0 & toCore[c].slot[0].kind = Bounce
                          & toCore[c].slot[0].line = l end;
end;

cover "displaced"                  exists c: Core do home[c].phase = Probing end;
cover "retry on the victim"        entry.state = Evicting & Bounced(entry.tag);
cover "retry on the victim's set"
  entry.state = Evicting & exists l: Line do l != entry.tag & Bounced(l) end;
cover "put during an eviction"
  entry.state = Evicting & exists c: Core do
    home[c].phase = Queued & (home[c].op = PutS | home[c].op = PutM) & home[c].line = entry.tag
  end;
cover "retry for a full log"       logFull & !logged & exists l: Line do Bounced(l) end;
cover "nack window with open work" nacking & !Quiet();
cover "probe of a core in IS_D"
  exists c: Core do exists l: Line do
    cache[c][l].state = IS_D & toCore[c].count > 0
    & toCore[c].slot[0].kind = Inv & toCore[c].slot[0].line = l
  end end;
