-- Directory bank pipeline, cycle by cycle: same-set loop, SRAM, table visibility, indices, output queue

const
  TABLE_DEPTH: 2;
  HOLD_LIMIT: 2;
  VERSIONS: 6;
  OUTPUT_DEPTH: 4;
  OUTPUT_QUEUE: true;

  -- Line 2 sits in the other set and checks that the forward selects compare set indices.
  OTHER_SET: false;

  -- Lookups whose new set is forwarded to the update stage (the spec's four).
  FORWARD_DEPTH: 4;

  -- The bank keeps a record of deferred snoops until their replay, so a fill replay issued five or
  -- more cycles after the snoop still sees it.
  DEFER_RECORD: true;

type
  Line: 0..2;
  SetIndex: 0..1;
  Version: 0..VERSIONS - 1;
  Entry: scalarset(TABLE_DEPTH);

  Source: enum { SRC_LOCAL, SRC_SNOOP, SRC_REPLAY };
  Kind: enum { K_READ, K_VICTIM, K_SNOOP };
  ReplayKind: enum { RP_FILL, RP_EVICT, RP_SNOOP, RP_SNP };

  -- what a lookup sees of the table for its line
  View: record
    hit: boolean;
    entry: Entry;
    kind: Kind;
    deferred: boolean;
  end;

  -- table operations made in one update stage
  Operation: record
    alloc0: boolean;
    alloc0_entry: Entry;
    alloc0_line: Line;
    alloc0_kind: Kind;
    alloc1: boolean;
    alloc1_entry: Entry;
    alloc1_line: Line;
    retire: boolean;
    retire_entry: Entry;
    defer: boolean;
    defer_entry: Entry;
    rekind: boolean;
    rekind_entry: Entry;
  end;

  Lookup: record
    valid: boolean;
    source: Source;
    line: Line;
    count: 0..2;
    option: boolean;
    replay: ReplayKind;
    entry: Entry;
    read: Version;
    match: View;
    new_set: Version;
    operation: Operation;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    kind: Kind;
    deferred: boolean;
    mark: boolean;
  end;

  ReferenceEntry: record
    valid: boolean;
    line: Line;
    kind: Kind;
    deferred: boolean;
    mark: boolean;
    replay_issued: boolean;
    fill_done: boolean;
  end;

var
  -- B1 to B5, then the two lookups past B5 that still forward
  stage: array[1..7] of Lookup;
  sram: array[SetIndex] of Version;

  engine: array[Entry] of TableEntry;
  granted: array[Entry] of boolean;
  delay1: Operation;
  delay2: Operation;
  grant_valid: boolean;
  grant_entry: Entry;
  held: array[Entry] of boolean;
  deferred: array[Entry] of boolean;

  output_count: 0..OUTPUT_DEPTH;

  reference: array[Entry] of ReferenceEntry;

function SetOf(l: Line): SetIndex;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function HeldCount(): 0..TABLE_DEPTH;
var n: 0..TABLE_DEPTH;
begin
  n := 0;
  for e: Entry do
    if held[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function SnoopsIn(first: 1..7; last: 1..7): 0..7;
var n: 0..7;
begin
  n := 0;
  for i := first to last do
    if stage[i].valid & stage[i].source = SRC_SNOOP then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearOperation(var o: Operation);
begin
  undefine o;
  o.alloc0 := false;
  o.alloc1 := false;
  o.retire := false;
  o.defer := false;
  o.rekind := false;
end;

procedure ClearLookup(var k: Lookup);
begin
  undefine k;
  k.valid := false;
end;

procedure ClearView(var v: View);
begin
  undefine v;
  v.hit := false;
end;

-- engine compare, ignoring a replay's own entry
procedure EngineMatch(l: Line; is_replay: boolean; own: Entry; var v: View);
begin
  ClearView(v);
  for e: Entry do
    if engine[e].valid & engine[e].line = l & !(is_replay & e = own) then
      v.hit := true;
      v.entry := e;
      v.kind := engine[e].kind;
      v.deferred := engine[e].deferred;
    end;
  end;
end;

-- window: one operation, oldest first, applied to the view of line l
procedure ApplyWindow(o: Operation; l: Line; is_replay: boolean; own: Entry; var v: View);
begin
  if o.retire then
    if v.hit then
      if v.entry = o.retire_entry then
        ClearView(v);
      end;
    end;
  end;
  if o.defer then
    if v.hit then
      if v.entry = o.defer_entry then
        v.deferred := true;
      end;
    end;
  end;
  if o.rekind then
    if v.hit then
      if v.entry = o.rekind_entry then
        v.kind := K_SNOOP;
        v.deferred := false;
      end;
    end;
  end;
  if o.alloc0 then
    if o.alloc0_line = l & !(is_replay & o.alloc0_entry = own) then
      v.hit := true;
      v.entry := o.alloc0_entry;
      v.kind := o.alloc0_kind;
      v.deferred := false;
    end;
  end;
  if o.alloc1 then
    if o.alloc1_line = l & !(is_replay & o.alloc1_entry = own) then
      v.hit := true;
      v.entry := o.alloc1_entry;
      v.kind := K_VICTIM;
      v.deferred := false;
    end;
  end;
end;

procedure ApplyEngine(o: Operation);
begin
  if o.retire then
    engine[o.retire_entry].valid := false;
    undefine engine[o.retire_entry].line;
    undefine engine[o.retire_entry].kind;
    undefine engine[o.retire_entry].deferred;
    undefine engine[o.retire_entry].mark;
  end;
  if o.rekind then
    engine[o.rekind_entry].kind := K_SNOOP;
    engine[o.rekind_entry].deferred := false;
    engine[o.rekind_entry].mark := false;
  end;
  if o.alloc0 then
    engine[o.alloc0_entry].valid := true;
    engine[o.alloc0_entry].line := o.alloc0_line;
    engine[o.alloc0_entry].kind := o.alloc0_kind;
    engine[o.alloc0_entry].deferred := false;
    engine[o.alloc0_entry].mark := false;
    granted[o.alloc0_entry] := false;
  end;
  if o.alloc1 then
    engine[o.alloc1_entry].valid := true;
    engine[o.alloc1_entry].line := o.alloc1_line;
    engine[o.alloc1_entry].kind := K_VICTIM;
    engine[o.alloc1_entry].deferred := false;
    engine[o.alloc1_entry].mark := false;
    granted[o.alloc1_entry] := false;
  end;
end;

procedure Push();
begin
  if OUTPUT_QUEUE then
    assert output_count < OUTPUT_DEPTH "output queue overflow";
    output_count := output_count + 1;
  end;
end;

-- The update stage of the lookup in B3: forward select, table view, checks, next state.
procedure Update(var k: Lookup);
var input: Version;
var v: View;
var r: View;
var found: boolean;
var take: Entry;
var second: Entry;
var n: 0..TABLE_DEPTH;
var is_replay: boolean;
begin
  -- same-set loop: youngest older lookup to the same set, up to FORWARD_DEPTH back
  input := k.read;
  found := false;
  for d := 1 to 4 do
    if !found & d <= FORWARD_DEPTH & stage[3 + d].valid then
      if SetOf(stage[3 + d].line) = SetOf(k.line) then
        input := stage[3 + d].new_set;
        found := true;
      end;
    end;
  end;
  assert input = 0 "update stage sees a stale set";

  -- table view: registered engine match, then the window of the four lookups ahead
  is_replay := k.source = SRC_REPLAY;
  v := k.match;
  for d := 4 to 1 by -1 do
    if stage[3 + d].valid then
      ApplyWindow(stage[3 + d].operation, k.line, is_replay, k.entry, v);
    end;
  end;

  ClearView(r);
  for e: Entry do
    if reference[e].valid & reference[e].line = k.line & !(is_replay & e = k.entry) then
      r.hit := true;
      r.entry := e;
      r.kind := reference[e].kind;
      r.deferred := reference[e].deferred;
    end;
  end;
  assert v.hit = r.hit "busy check differs from the sequential table";
  if v.hit then
    assert v.entry = r.entry & v.kind = r.kind "table match differs from the sequential table";
  end;
  if is_replay & k.replay = RP_FILL then
    v.deferred := DEFER_RECORD & deferred[k.entry];
    for d := 4 to 1 by -1 do
      if stage[3 + d].valid then
        if stage[3 + d].operation.defer & stage[3 + d].operation.defer_entry = k.entry then
          v.deferred := true;
        end;
      end;
    end;
    assert v.deferred = reference[k.entry].deferred "replay sees a stale deferred snoop";
  end;

  k.new_set := (input + 1) % VERSIONS;
  ClearOperation(k.operation);

  -- indices held now, in ascending order
  n := 0;
  for e: Entry do
    if held[e] then
      if n = 0 then
        take := e;
      elsif n = 1 then
        second := e;
      end;
      n := n + 1;
    end;
  end;

  switch k.source
  case SRC_LOCAL:
    if v.hit then
      Push();
    elsif k.count = 0 then
      Push();
    elsif n > k.count + SnoopsIn(1, 2) then
      assert !reference[take].valid "held index still in use";
      k.operation.alloc0 := true;
      k.operation.alloc0_entry := take;
      k.operation.alloc0_line := k.line;
      k.operation.alloc0_kind := K_READ;
      held[take] := false;
      reference[take].valid := true;
      reference[take].line := k.line;
      reference[take].kind := K_READ;
      reference[take].deferred := false;
      reference[take].mark := false;
      reference[take].replay_issued := false;
      reference[take].fill_done := false;
      if k.count = 2 & !exists e: Entry do reference[e].valid & reference[e].line = 1 - k.line end then
        k.operation.alloc1 := true;
        k.operation.alloc1_entry := second;
        k.operation.alloc1_line := 1 - k.line;
        held[second] := false;
        reference[second].valid := true;
        reference[second].line := 1 - k.line;
        reference[second].kind := K_VICTIM;
        reference[second].deferred := false;
        reference[second].mark := false;
        reference[second].replay_issued := false;
        reference[second].fill_done := false;
        Push();
      else
        Push();
      end;
    else
      Push();
    end;

  case SRC_SNOOP:
    if v.hit then
      if v.kind = K_READ & reference[v.entry].mark then
        assert !v.deferred "second deferred snoop";
        k.operation.defer := true;
        k.operation.defer_entry := v.entry;
        deferred[v.entry] := true;
        reference[v.entry].deferred := true;
        Push();
      elsif v.kind = K_READ then
        Push();
      else
        Push();
      end;
    elsif k.option then
      assert n >= 1 "snoop finds no held index";
      assert !reference[take].valid "held index still in use";
      k.operation.alloc0 := true;
      k.operation.alloc0_entry := take;
      k.operation.alloc0_line := k.line;
      k.operation.alloc0_kind := K_SNOOP;
      held[take] := false;
      reference[take].valid := true;
      reference[take].line := k.line;
      reference[take].kind := K_SNOOP;
      reference[take].deferred := false;
      reference[take].mark := false;
      reference[take].replay_issued := false;
      reference[take].fill_done := false;
      Push();
    else
      Push();
    end;

  case SRC_REPLAY:
    switch k.replay
    case RP_FILL:
      Push();
      if v.deferred then
        reference[k.entry].fill_done := true;
        reference[k.entry].replay_issued := false;
      else
        k.operation.retire := true;
        k.operation.retire_entry := k.entry;
        undefine reference[k.entry];
        reference[k.entry].valid := false;
      end;
    case RP_EVICT, RP_SNOOP:
      Push();
      k.operation.retire := true;
      k.operation.retire_entry := k.entry;
      undefine reference[k.entry];
      reference[k.entry].valid := false;
    case RP_SNP:
      deferred[k.entry] := false;
      if k.option then
        Push();
        k.operation.rekind := true;
        k.operation.rekind_entry := k.entry;
        reference[k.entry].kind := K_SNOOP;
        reference[k.entry].deferred := false;
        reference[k.entry].mark := false;
        reference[k.entry].replay_issued := false;
      else
        Push();
        k.operation.retire := true;
        k.operation.retire_entry := k.entry;
        undefine reference[k.entry];
        reference[k.entry].valid := false;
      end;
    endswitch;
  endswitch;
end;

-- Versions are kept relative to the sequential reference, which is 0 for every set, so a state
-- does not repeat itself once for each absolute version.
procedure Rebase(s: SetIndex; var issued: Lookup; write: boolean; write_set: SetIndex; var write_value: Version);
begin
  sram[s] := (sram[s] + VERSIONS - 1) % VERSIONS;
  if write then
    if write_set = s then
      write_value := (write_value + VERSIONS - 1) % VERSIONS;
    end;
  end;
  if issued.valid then
    if SetOf(issued.line) = s then
      issued.read := (issued.read + VERSIONS - 1) % VERSIONS;
    end;
  end;
  for i := 1 to 7 do
    if stage[i].valid then
      if SetOf(stage[i].line) = s then
        if !isundefined(stage[i].read) then
          stage[i].read := (stage[i].read + VERSIONS - 1) % VERSIONS;
        end;
        if !isundefined(stage[i].new_set) then
          stage[i].new_set := (stage[i].new_set + VERSIONS - 1) % VERSIONS;
        end;
      end;
    end;
  end;
end;

-- one clock edge, with the lookup issued on it
procedure Clock(var issued: Lookup);
var k: Lookup;
var write_set: SetIndex;
var write_value: Version;
var write: boolean;
var granted_count: 0..TABLE_DEPTH;
var pick: Entry;
var found: boolean;
begin
  -- SRAM: the write of B5 and the read of B1 on one edge; the read returns the old word
  write := stage[4].valid;
  if write then
    write_set := SetOf(stage[4].line);
    write_value := stage[4].new_set;
  end;
  if issued.valid then
    issued.read := sram[SetOf(issued.line)];
  end;

  -- engine compare for the lookup in B1, on the table as it stood after the last edge
  if stage[1].valid then
    EngineMatch(stage[1].line, stage[1].source = SRC_REPLAY, stage[1].entry, stage[1].match);
  end;

  -- bank grants arrive
  if grant_valid then
    held[grant_entry] := true;
    grant_valid := false;
    undefine grant_entry;
  end;

  -- update stage
  if stage[3].valid then
    k := stage[3];
    Update(k);
    stage[3] := k;
    Rebase(SetOf(k.line), issued, write, write_set, write_value);
  end;

  -- table operations reach the engine two cycles after the update stage
  ApplyEngine(delay2);
  delay2 := delay1;
  if stage[3].valid then
    delay1 := stage[3].operation;
  else
    ClearOperation(delay1);
  end;

  -- the engine grants one free index to a bank holding fewer than HOLD_LIMIT
  granted_count := 0;
  for e: Entry do
    if granted[e] then
      granted_count := granted_count + 1;
    end;
  end;
  found := false;
  for e: Entry do
    if !found & !engine[e].valid & !granted[e] then
      pick := e;
      found := true;
    end;
  end;
  if found & granted_count < HOLD_LIMIT then
    assert !reference[pick].valid "index granted while still in use";
    granted[pick] := true;
    grant_valid := true;
    grant_entry := pick;
  end;

  -- shift; past B4 a lookup keeps only its set, new set and table operation
  for i := 7 to 2 by -1 do
    stage[i] := stage[i - 1];
  end;
  if stage[4].valid then
    undefine stage[4].count;
    undefine stage[4].option;
    undefine stage[4].replay;
    undefine stage[4].entry;
    undefine stage[4].read;
    undefine stage[4].match;
  end;
  if stage[5].valid then
    undefine stage[5].source;
  end;
  stage[1] := issued;
  if write then
    sram[write_set] := write_value;
  end;
end;

-- A lookup is issued only when the output queue has room for it and every lookup in flight.
function Room(): boolean;
var n: 0..7;
begin
  n := output_count;
  for i := 1 to 3 do
    if stage[i].valid then
      n := n + 1;
    end;
  end;
  return !OUTPUT_QUEUE | n < OUTPUT_DEPTH;
end;

function EngineVisible(e: Entry): boolean;
begin
  return engine[e].valid & reference[e].valid;
end;

startstate
begin
  for i := 1 to 7 do
    ClearLookup(stage[i]);
  end;
  for s: SetIndex do
    sram[s] := 0;
  end;
  for e: Entry do
    undefine engine[e];
    engine[e].valid := false;
    granted[e] := false;
    held[e] := false;
    deferred[e] := false;
    undefine reference[e];
    reference[e].valid := false;
  end;
  ClearOperation(delay1);
  ClearOperation(delay2);
  grant_valid := false;
  undefine grant_entry;
  output_count := 0;
end;

rule "bubble"
  true
==>
var k: Lookup;
begin
  ClearLookup(k);
  Clock(k);
end;

ruleset l: Line; count: 0..2 do
  rule "issue local request"
    Room() & (l = 2 -> (OTHER_SET & count = 0))
    & (count = 2 -> !exists e: Entry do reference[e].valid & reference[e].line = 1 - l end)
  ==>
  var k: Lookup;
  begin
    ClearLookup(k);
    k.valid := true;
    k.source := SRC_LOCAL;
    k.line := l;
    k.count := count;
    Clock(k);
  end;
end;

-- The home sends the next snoop for a line only after the last one is answered.
function SnoopOpen(l: Line): boolean;
begin
  return (exists i: 1..4 do stage[i].valid & stage[i].source = SRC_SNOOP & stage[i].line = l end)
    | (exists e: Entry do
         reference[e].valid & reference[e].line = l & (reference[e].kind = K_SNOOP | reference[e].deferred)
       end);
end;

ruleset l: Line; allocates: boolean do
  rule "issue snoop"
    l != 2 & Room() & HeldCount() > SnoopsIn(1, 4) & !SnoopOpen(l)
  ==>
  var k: Lookup;
  begin
    ClearLookup(k);
    k.valid := true;
    k.source := SRC_SNOOP;
    k.line := l;
    k.option := allocates;
    Clock(k);
  end;
end;

ruleset e: Entry; reuse: boolean do
  rule "issue replay"
    Room() & EngineVisible(e) & !reference[e].replay_issued
    & (reference[e].kind != K_READ | reference[e].mark)
    & (reuse -> (reference[e].kind = K_READ & reference[e].fill_done))
  ==>
  var k: Lookup;
  begin
    ClearLookup(k);
    k.valid := true;
    k.source := SRC_REPLAY;
    k.line := reference[e].line;
    k.entry := e;
    k.option := reuse;
    switch reference[e].kind
    case K_READ:
      if reference[e].fill_done then
        k.replay := RP_SNP;
      else
        k.replay := RP_FILL;
      end;
    case K_VICTIM:
      k.replay := RP_EVICT;
    case K_SNOOP:
      k.replay := RP_SNOOP;
    endswitch;
    reference[e].replay_issued := true;
    Clock(k);
  end;
end;

-- proxy: a fill arrives and marks its read entry
ruleset e: Entry do
  rule "fill arrives"
    EngineVisible(e) & reference[e].kind = K_READ & !reference[e].mark
  ==>
  begin
    reference[e].mark := true;
    engine[e].mark := true;
  end;
end;

-- The output queue's head leaves when its sink takes it.
rule "output head leaves"
  output_count > 0
==>
begin
  output_count := output_count - 1;
end;

invariant "one entry per line"
  forall e: Entry do
    forall f: Entry do
      (e != f & reference[e].valid & reference[f].valid) -> reference[e].line != reference[f].line
    end
  end;
