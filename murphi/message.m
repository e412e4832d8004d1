-- Directory slice message protocol: two sockets, one bank with a 1-way set, two lines, a remote home

const
  LINES: 2;
  TABLE_DEPTH: 4;
  LF_OUT_DEPTH: 3;
  LF_QUEUE_DEPTH: 4;
  RL_QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 4;
  RL_IN_DEPTH: 2;

  -- A socket that waits for data of a line keeps a BACK_INV for that line until its request is answered.
  SOCKET_HOLDS_BACK_INV: true;

  -- Line 1 only makes the set evict: socket 1 reads it shared and evicts it, and no other node asks
  -- for it.
  QUIET_SECOND_LINE: true;

  -- While a snoop is deferred, a miss that needs a victim is retried, so that the set cannot pick
  -- the filled line as a victim before the snoop replay.
  DEFERRED_VICTIM_RETRY: true;

  -- The other fix: a fill replay whose entry holds a deferred snoop leaves the way pending.
  DEFERRED_FILL_PENDING: false;

  -- The home may snoop a node that it does not list (an inexact home directory).
  SPURIOUS_SNOOPS: false;

  -- Once the home has taken the line from an entry (EVICT_ACK, or the answer to a merged SNP_INV),
  -- a later snoop to that entry is answered as a miss.
  GIVEN_UP_MISSES: true;

type
  Socket: 0..1;
  Line: 0..LINES - 1;
  Entry: scalarset(TABLE_DEPTH);

  SocketState: enum { SK_I, SK_S, SK_E };
  Pending: enum { PD_NONE, PD_RD_SHD, PD_RD_OWN, PD_UPGRADE, PD_EVICT };

  Data: enum { D_NONE, D_FRESH, D_STALE };

  -- local fabric out, one ordered queue per socket and line
  LfKind: enum { LF_FORWARD, LF_BACK_INV, LF_GRANT, LF_RETRY };
  GrantKind: enum { GR_SHD, GR_EXC, GR_EVICT };
  LfMessage: record
    kind: LfKind;
    give: boolean;
    requester: Socket;
    grant: GrantKind;
    data: Data;
    entry: Entry;
  end;
  LfQueue: record
    count: 0..LF_OUT_DEPTH;
    slot: array[0..LF_OUT_DEPTH - 1] of LfMessage;
  end;

  Transfer: record
    valid: boolean;
    exclusive: boolean;
    data: Data;
  end;

  -- bank request queues
  RequestOp: enum { RQ_RD_SHD, RQ_RD_OWN, RQ_UPGRADE, RQ_EVICT };
  LocalRequest: record
    socket: Socket;
    line: Line;
    op: RequestOp;
    data: Data;
  end;
  LocalQueue: record
    count: 0..LF_QUEUE_DEPTH;
    slot: array[0..LF_QUEUE_DEPTH - 1] of LocalRequest;
  end;

  SnoopRequest: record
    line: Line;
    shared: boolean;
  end;
  SnoopQueue: record
    count: 0..RL_QUEUE_DEPTH;
    slot: array[0..RL_QUEUE_DEPTH - 1] of SnoopRequest;
  end;

  ReplayKind: enum { RP_FILL, RP_EVICT, RP_SNOOP, RP_SNP_INV, RP_SNP_SHD };
  Replay: record
    entry: Entry;
    kind: ReplayKind;
  end;
  ReplayQueue: record
    count: 0..REPLAY_DEPTH;
    slot: array[0..REPLAY_DEPTH - 1] of Replay;
  end;

  -- directory way
  WayState: enum { W_INV, W_SHD, W_EXC, W_PND };
  Way: record
    state: WayState;
    tag: Line;
    sharers: array[Socket] of boolean;
    forwarder: Socket;
  end;

  -- table entry with its proxy state
  EntryKind: enum { K_READ, K_UPGRADE, K_VICTIM, K_LOCAL_EVICT, K_SNOOP };
  LinkState: enum { LK_IDLE, LK_SENT, LK_DONE };
  SnoopKind: enum { SN_INV, SN_SHD };
  TableEntry: record
    valid: boolean;
    line: Line;
    kind: EntryKind;
    requester: Socket;
    ownership: boolean;
    exclusive: boolean;
    mark: boolean;
    fill_exclusive: boolean;
    fill_data: Data;
    deferred: SnoopKind;
    merged: SnoopKind;
    mask: array[Socket] of boolean;
    back_inv_out: boolean;
    back_inv_socket: Socket;
    link: LinkState;
    replayed: boolean;
    data: Data;
  end;

  -- remote home of both lines
  HomeState: enum { H_I, H_S, H_E };
  HomeBusy: enum { HB_NONE, HB_SHD, HB_OWN };
  LinkKind: enum { LR_READ, LR_EVICT };
  LinkRequest: record
    valid: boolean;
    kind: LinkKind;
    ownership: boolean;
    exclusive: boolean;
    entry: Entry;
    data: Data;
  end;
  RlKind: enum { RL_FILL_SHD, RL_FILL_EXC, RL_EVICT_ACK, RL_SNP_INV, RL_SNP_SHD };
  RlMessage: record
    kind: RlKind;
    entry: Entry;
    data: Data;
  end;
  RlQueue: record
    count: 0..RL_IN_DEPTH;
    slot: array[0..RL_IN_DEPTH - 1] of RlMessage;
  end;
  Home: record
    ours: HomeState;
    other: HomeState;
    other_data: Data;
    memory: Data;
    busy: HomeBusy;
    request: LinkRequest;
    rl_in: RlQueue;
  end;

  SocketLine: record
    state: SocketState;
    pending: Pending;
    data: Data;
    held: boolean;
    held_entry: Entry;
  end;

var
  sockets: array[Socket] of array[Line] of SocketLine;
  lf_out: array[Socket] of array[Line] of LfQueue;
  transfer: array[Socket] of array[Line] of Transfer;
  lf_queue: LocalQueue;
  rl_queue: SnoopQueue;
  replay_queue: ReplayQueue;
  way: Way;
  table: array[Entry] of TableEntry;
  home: array[Line] of Home;

-- queue helpers

procedure PushLf(s: Socket; l: Line; m: LfMessage);
begin
  assert lf_out[s][l].count < LF_OUT_DEPTH "lf_out queue overflow";
  lf_out[s][l].slot[lf_out[s][l].count] := m;
  lf_out[s][l].count := lf_out[s][l].count + 1;
end;

procedure PopLf(s: Socket; l: Line);
begin
  for i := 0 to LF_OUT_DEPTH - 2 do
    if i + 1 < lf_out[s][l].count then
      lf_out[s][l].slot[i] := lf_out[s][l].slot[i + 1];
    end;
  end;
  lf_out[s][l].count := lf_out[s][l].count - 1;
  undefine lf_out[s][l].slot[lf_out[s][l].count];
end;

procedure SendForward(target: Socket; l: Line; requester: Socket; give: boolean);
var m: LfMessage;
begin
  undefine m;
  m.data := D_NONE;
  m.kind := LF_FORWARD;
  m.give := give;
  m.requester := requester;
  PushLf(target, l, m);
end;

procedure SendBackInv(target: Socket; l: Line; e: Entry);
var m: LfMessage;
begin
  undefine m;
  m.data := D_NONE;
  m.kind := LF_BACK_INV;
  m.entry := e;
  PushLf(target, l, m);
end;

procedure SendGrant(target: Socket; l: Line; g: GrantKind; d: Data);
var m: LfMessage;
begin
  undefine m;
  m.kind := LF_GRANT;
  m.grant := g;
  m.data := d;
  PushLf(target, l, m);
end;

procedure SendRetry(target: Socket; l: Line);
var m: LfMessage;
begin
  undefine m;
  m.data := D_NONE;
  m.kind := LF_RETRY;
  PushLf(target, l, m);
end;

procedure PushRl(l: Line; k: RlKind; e: Entry; d: Data);
begin
  assert home[l].rl_in.count < RL_IN_DEPTH "rl_in queue overflow";
  home[l].rl_in.slot[home[l].rl_in.count].kind := k;
  home[l].rl_in.slot[home[l].rl_in.count].entry := e;
  home[l].rl_in.slot[home[l].rl_in.count].data := d;
  home[l].rl_in.count := home[l].rl_in.count + 1;
end;

procedure PushRlSnoop(l: Line; k: RlKind);
begin
  assert home[l].rl_in.count < RL_IN_DEPTH "rl_in queue overflow";
  home[l].rl_in.slot[home[l].rl_in.count].kind := k;
  home[l].rl_in.slot[home[l].rl_in.count].data := D_NONE;
  home[l].rl_in.count := home[l].rl_in.count + 1;
end;

procedure PopRl(l: Line);
begin
  for i := 0 to RL_IN_DEPTH - 2 do
    if i + 1 < home[l].rl_in.count then
      home[l].rl_in.slot[i] := home[l].rl_in.slot[i + 1];
    end;
  end;
  home[l].rl_in.count := home[l].rl_in.count - 1;
  undefine home[l].rl_in.slot[home[l].rl_in.count];
end;

procedure PushLocal(s: Socket; l: Line; op: RequestOp; d: Data);
begin
  assert lf_queue.count < LF_QUEUE_DEPTH "local request queue overflow";
  lf_queue.slot[lf_queue.count].socket := s;
  lf_queue.slot[lf_queue.count].line := l;
  lf_queue.slot[lf_queue.count].op := op;
  lf_queue.slot[lf_queue.count].data := d;
  lf_queue.count := lf_queue.count + 1;
end;

procedure PopLocal();
begin
  for i := 0 to LF_QUEUE_DEPTH - 2 do
    if i + 1 < lf_queue.count then
      lf_queue.slot[i] := lf_queue.slot[i + 1];
    end;
  end;
  lf_queue.count := lf_queue.count - 1;
  undefine lf_queue.slot[lf_queue.count];
end;

procedure PushSnoop(l: Line; shared: boolean);
begin
  assert rl_queue.count < RL_QUEUE_DEPTH "snoop queue overflow";
  rl_queue.slot[rl_queue.count].line := l;
  rl_queue.slot[rl_queue.count].shared := shared;
  rl_queue.count := rl_queue.count + 1;
end;

procedure PopSnoop();
begin
  for i := 0 to RL_QUEUE_DEPTH - 2 do
    if i + 1 < rl_queue.count then
      rl_queue.slot[i] := rl_queue.slot[i + 1];
    end;
  end;
  rl_queue.count := rl_queue.count - 1;
  undefine rl_queue.slot[rl_queue.count];
end;

procedure PushReplay(e: Entry; k: ReplayKind);
begin
  assert replay_queue.count < REPLAY_DEPTH "replay queue overflow";
  replay_queue.slot[replay_queue.count].entry := e;
  replay_queue.slot[replay_queue.count].kind := k;
  replay_queue.count := replay_queue.count + 1;
end;

procedure PopReplay();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i + 1 < replay_queue.count then
      replay_queue.slot[i] := replay_queue.slot[i + 1];
    end;
  end;
  replay_queue.count := replay_queue.count - 1;
  undefine replay_queue.slot[replay_queue.count];
end;

function Active(s: Socket; l: Line): boolean;
begin
  return !QUIET_SECOND_LINE | l = 0 | s = 1;
end;

function Full(l: Line): boolean;
begin
  return !QUIET_SECOND_LINE | l = 0;
end;

-- data versions

-- A write makes every other copy of the line, resident or in flight, stale.
procedure MakeStale(l: Line);
begin
  for s: Socket do
    if sockets[s][l].data != D_NONE then
      sockets[s][l].data := D_STALE;
    end;
    for i := 0 to LF_OUT_DEPTH - 1 do
      if i < lf_out[s][l].count & lf_out[s][l].slot[i].data != D_NONE then
        lf_out[s][l].slot[i].data := D_STALE;
      end;
    end;
    if transfer[s][l].valid then
      transfer[s][l].data := D_STALE;
    end;
  end;
  for i := 0 to LF_QUEUE_DEPTH - 1 do
    if i < lf_queue.count then
      if lf_queue.slot[i].line = l & lf_queue.slot[i].data != D_NONE then
        lf_queue.slot[i].data := D_STALE;
      end;
    end;
  end;
  for e: Entry do
    if table[e].valid then
      if table[e].line = l then
        if table[e].data != D_NONE then
          table[e].data := D_STALE;
        end;
        if table[e].fill_data != D_NONE then
          table[e].fill_data := D_STALE;
        end;
      end;
    end;
  end;
  home[l].memory := D_STALE;
  if home[l].other_data != D_NONE then
    home[l].other_data := D_STALE;
  end;
  if home[l].request.valid & home[l].request.data != D_NONE then
    home[l].request.data := D_STALE;
  end;
  for i := 0 to RL_IN_DEPTH - 1 do
    if i < home[l].rl_in.count & home[l].rl_in.slot[i].data != D_NONE then
      home[l].rl_in.slot[i].data := D_STALE;
    end;
  end;
end;

-- Every owner writes the line as soon as it has it, which makes every older copy stale; a later
-- write would make no copy stale that this one does not.
procedure SocketWrites(s: Socket; l: Line);
begin
  if Full(l) then
    MakeStale(l);
    sockets[s][l].data := D_FRESH;
  end;
end;

procedure OtherWrites(l: Line);
begin
  assert home[l].other_data = D_FRESH "another node reads a stale version";
  MakeStale(l);
  home[l].other_data := D_FRESH;
end;

-- table

function Busy(l: Line): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].line = l end;
end;

function FreeEntries(): 0..TABLE_DEPTH;
var n: 0..TABLE_DEPTH;
begin
  n := 0;
  for e: Entry do
    if !table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearEntry(e: Entry);
begin
  undefine table[e];
  table[e].valid := false;
end;

procedure NewEntry(e: Entry; l: Line; k: EntryKind);
begin
  undefine table[e];
  table[e].valid := true;
  table[e].line := l;
  table[e].kind := k;
  table[e].mark := false;
  for s: Socket do
    table[e].mask[s] := false;
  end;
  table[e].back_inv_out := false;
  table[e].link := LK_IDLE;
  table[e].replayed := false;
  table[e].data := D_NONE;
  table[e].fill_data := D_NONE;
end;

function Matches(l: Line): boolean;
begin
  return way.state != W_INV & way.tag = l;
end;

procedure ClearWay();
begin
  undefine way;
  way.state := W_INV;
end;

-- SNP_ACK needs no credit, and the home takes it at once.
procedure SendSnoopAck(l: Line; held: boolean; d: Data);
begin
  if home[l].busy = HB_NONE then
    error "SNP_ACK without a snoop";
  end;
  if d != D_NONE then
    home[l].memory := d;
  end;
  if home[l].busy = HB_OWN then
    home[l].ours := H_I;
    home[l].other := H_E;
    home[l].other_data := home[l].memory;
    OtherWrites(l);
  else
    if held then
      home[l].ours := H_S;
    else
      home[l].ours := H_I;
    end;
    home[l].other := H_S;
  end;
  if home[l].other = H_S then
    home[l].other_data := home[l].memory;
  end;
  home[l].busy := HB_NONE;
end;

-- bank lookups

-- A remote snoop to a line that is not busy; a deferred snoop reuses its own entry.
procedure PerformSnoop(l: Line; shared: boolean; reuse: boolean; var own: Entry);
var e: Entry;
var found: boolean;
begin
  if reuse & Matches(l) & way.state = W_PND then
    if table[own].fill_exclusive then
      way.state := W_EXC;
    else
      way.state := W_SHD;
    end;
  end;
  if Matches(l) & (way.state = W_SHD | way.state = W_EXC) then
    if way.state = W_SHD & shared then
      SendSnoopAck(l, true, D_NONE);
      if reuse then
        ClearEntry(own);
      end;
    else
      if reuse then
        e := own;
        found := true;
      else
        found := false;
        for f: Entry do
          if !found & !table[f].valid then
            e := f;
            found := true;
          end;
        end;
      end;
      assert found "snoop without a table index";
      NewEntry(e, l, K_SNOOP);
      table[e].link := LK_DONE;
      for s: Socket do
        table[e].mask[s] := way.sharers[s];
      end;
      ClearWay();
    end;
  else
    assert !(Matches(l) & way.state = W_PND) "snoop to a pending way of a line that is not busy";
    SendSnoopAck(l, false, D_NONE);
    if reuse then
      ClearEntry(own);
    end;
  end;
end;

procedure LookupLocal(r: LocalRequest);
var s: Socket;
var l: Line;
var e: Entry;
var v: Entry;
var n: 0..TABLE_DEPTH;
var others: boolean;
begin
  s := r.socket;
  l := r.line;
  n := 0;
  for f: Entry do
    if !table[f].valid then
      if n = 0 then
        e := f;
      elsif n = 1 then
        v := f;
      end;
      n := n + 1;
    end;
  end;

  if Busy(l) then
    SendRetry(s, l);
    return;
  end;

  if r.op = RQ_EVICT then
    if !Matches(l) then
      SendGrant(s, l, GR_EVICT, D_NONE);
    elsif !way.sharers[s] then
      SendGrant(s, l, GR_EVICT, D_NONE);
    else
      assert way.state = W_SHD | way.state = W_EXC "evict of a pending way";
      others := way.sharers[1 - s];
      if others then
        assert way.state = W_SHD "exclusive way with two sharers";
        way.sharers[s] := false;
        if way.forwarder = s then
          way.forwarder := 1 - s;
        end;
        SendGrant(s, l, GR_EVICT, D_NONE);
      elsif n < 2 then
        SendRetry(s, l);
      else
        NewEntry(e, l, K_LOCAL_EVICT);
        table[e].requester := s;
        table[e].exclusive := (way.state = W_EXC);
        table[e].data := r.data;
        ClearWay();
      end;
    end;
    return;
  end;

  if Matches(l) then
    switch way.state
    case W_SHD:
      if r.op = RQ_RD_SHD then
        if way.sharers[s] then
          SendGrant(s, l, GR_SHD, D_NONE);
        else
          SendForward(way.forwarder, l, s, false);
          way.sharers[s] := true;
          way.forwarder := s;
        end;
      else
        if n < 2 then
          SendRetry(s, l);
        else
          way.state := W_PND;
          NewEntry(e, l, K_UPGRADE);
          table[e].requester := s;
          table[e].ownership := true;
          for t: Socket do
            table[e].mask[t] := way.sharers[t] & t != s;
          end;
        end;
      end;
    case W_EXC:
      if way.forwarder = s then
        SendGrant(s, l, GR_EXC, D_NONE);
      else
        SendForward(way.forwarder, l, s, true);
        way.sharers[way.forwarder] := false;
        way.sharers[s] := true;
        way.forwarder := s;
      end;
    else
      error "pending way of a line that is not busy";
    endswitch;
    return;
  end;

  -- miss
  if way.state = W_INV then
    if n < 2 then
      SendRetry(s, l);
    else
      undefine way;
      way.state := W_PND;
      way.tag := l;
      for t: Socket do
        way.sharers[t] := false;
      end;
      NewEntry(e, l, K_READ);
      table[e].requester := s;
      table[e].ownership := (r.op != RQ_RD_SHD);
    end;
  elsif way.state = W_PND then
    SendRetry(s, l);
  else
    if n < 3 | (DEFERRED_VICTIM_RETRY & exists f: Entry do table[f].valid & !isundefined(table[f].deferred) end) then
      SendRetry(s, l);
    else
      NewEntry(v, way.tag, K_VICTIM);
      table[v].exclusive := (way.state = W_EXC);
      for t: Socket do
        table[v].mask[t] := way.sharers[t];
      end;
      undefine way;
      way.state := W_PND;
      way.tag := l;
      for t: Socket do
        way.sharers[t] := false;
      end;
      NewEntry(e, l, K_READ);
      table[e].requester := s;
      table[e].ownership := (r.op != RQ_RD_SHD);
    end;
  end;
end;

procedure LookupSnoop(q: SnoopRequest);
var l: Line;
var e: Entry;
var found: boolean;
begin
  undefine e;
  l := q.line;
  found := false;
  for f: Entry do
    if table[f].valid & table[f].line = l then
      e := f;
      found := true;
    end;
  end;

  if !found then
    PerformSnoop(l, q.shared, false, e);
    return;
  end;

  switch table[e].kind
  case K_READ, K_UPGRADE:
    if table[e].mark then
      -- defer behind the fill's replay
      assert isundefined(table[e].deferred) "second deferred snoop";
      if q.shared then
        table[e].deferred := SN_SHD;
        PushReplay(e, RP_SNP_SHD);
      else
        table[e].deferred := SN_INV;
        PushReplay(e, RP_SNP_INV);
      end;
    elsif table[e].kind = K_READ then
      SendSnoopAck(l, false, D_NONE);
    elsif q.shared then
      SendSnoopAck(l, true, D_NONE);
    else
      -- merge: back-invalidate every socket the way lists, the requester included
      assert isundefined(table[e].merged) "second merged snoop";
      assert Matches(l) & way.state = W_PND "upgrade without its pending way";
      table[e].merged := SN_INV;
      for t: Socket do
        if way.sharers[t] then
          table[e].mask[t] := true;
        end;
      end;
    end;
  case K_VICTIM, K_LOCAL_EVICT:
    assert isundefined(table[e].merged) "second merged snoop";
    if table[e].mark then
      SendSnoopAck(l, false, D_NONE);
    elsif q.shared then
      table[e].merged := SN_SHD;
    else
      table[e].merged := SN_INV;
    end;
  case K_SNOOP:
    error "home sent a second snoop for a line before the first was answered";
  endswitch;
end;

procedure LookupReplay(r: Replay);
var e: Entry;
var l: Line;
begin
  e := r.entry;
  assert table[e].valid "replay of a free entry";
  l := table[e].line;
  switch r.kind
  case RP_FILL:
    assert Matches(l) & way.state = W_PND "fill replay without its pending way";
    if table[e].fill_exclusive then
      way.state := W_EXC;
    else
      way.state := W_SHD;
    end;
    if DEFERRED_FILL_PENDING & !isundefined(table[e].deferred) then
      way.state := W_PND;
    end;
    for t: Socket do
      way.sharers[t] := (t = table[e].requester);
    end;
    way.forwarder := table[e].requester;
    if table[e].fill_exclusive then
      SendGrant(table[e].requester, l, GR_EXC, table[e].fill_data);
    else
      SendGrant(table[e].requester, l, GR_SHD, table[e].fill_data);
    end;
    if isundefined(table[e].deferred) then
      ClearEntry(e);
    end;
  case RP_EVICT:
    if table[e].kind = K_LOCAL_EVICT then
      SendGrant(table[e].requester, l, GR_EVICT, D_NONE);
    end;
    ClearEntry(e);
  case RP_SNOOP:
    SendSnoopAck(l, true, table[e].data);
    ClearEntry(e);
  case RP_SNP_INV:
    PerformSnoop(l, false, true, e);
  case RP_SNP_SHD:
    PerformSnoop(l, true, true, e);
  endswitch;
end;

-- socket helpers

-- INV_ACK needs no credit, and the proxy takes it at once.
procedure AnswerBackInv(s: Socket; l: Line; e: Entry);
begin
  if !(table[e].valid & table[e].back_inv_out) then
    error "INV_ACK that no entry waits for";
  end;
  if table[e].line != l | table[e].back_inv_socket != s then
    error "INV_ACK that no entry waits for";
  end;
  table[e].back_inv_out := false;
  undefine table[e].back_inv_socket;
  if sockets[s][l].state = SK_E then
    table[e].data := sockets[s][l].data;
  end;
  sockets[s][l].state := SK_I;
  sockets[s][l].data := D_NONE;
end;

procedure Answered(s: Socket; l: Line);
begin
  sockets[s][l].pending := PD_NONE;
  if sockets[s][l].held then
    AnswerBackInv(s, l, sockets[s][l].held_entry);
    sockets[s][l].held := false;
    undefine sockets[s][l].held_entry;
  end;
end;

function Reading(p: Pending): boolean;
begin
  return p = PD_RD_SHD | p = PD_RD_OWN | p = PD_UPGRADE;
end;

function Ownership(p: Pending): boolean;
begin
  return p = PD_RD_OWN | p = PD_UPGRADE;
end;

startstate
begin
  for s: Socket do
    for l: Line do
      undefine sockets[s][l];
      sockets[s][l].state := SK_I;
      sockets[s][l].pending := PD_NONE;
      sockets[s][l].data := D_NONE;
      sockets[s][l].held := false;
      undefine lf_out[s][l];
      lf_out[s][l].count := 0;
      undefine transfer[s][l];
      transfer[s][l].valid := false;
    end;
  end;
  undefine lf_queue;
  lf_queue.count := 0;
  undefine rl_queue;
  rl_queue.count := 0;
  undefine replay_queue;
  replay_queue.count := 0;
  ClearWay();
  for e: Entry do
    ClearEntry(e);
  end;
  for l: Line do
    undefine home[l];
    home[l].ours := H_I;
    home[l].other := H_I;
    home[l].memory := D_FRESH;
    home[l].other_data := D_NONE;
    home[l].busy := HB_NONE;
    home[l].request.valid := false;
    home[l].rl_in.count := 0;
  end;
end;

-- sockets

ruleset s: Socket; l: Line do

  rule "socket reads shared"
    Active(s, l) & sockets[s][l].state = SK_I & sockets[s][l].pending = PD_NONE & !sockets[s][l].held
  ==>
  begin
    sockets[s][l].pending := PD_RD_SHD;
    PushLocal(s, l, RQ_RD_SHD, D_NONE);
  end;

  rule "socket reads own"
    Full(l) & sockets[s][l].state = SK_I & sockets[s][l].pending = PD_NONE & !sockets[s][l].held
  ==>
  begin
    sockets[s][l].pending := PD_RD_OWN;
    PushLocal(s, l, RQ_RD_OWN, D_NONE);
  end;

  rule "socket upgrades"
    Full(l) & sockets[s][l].state = SK_S & sockets[s][l].pending = PD_NONE
  ==>
  begin
    sockets[s][l].pending := PD_UPGRADE;
    PushLocal(s, l, RQ_UPGRADE, D_NONE);
  end;

  -- The evicting socket keeps its copy for forwards until the eviction is granted.
  rule "socket evicts"
    sockets[s][l].state != SK_I & sockets[s][l].pending = PD_NONE
  ==>
  begin
    sockets[s][l].pending := PD_EVICT;
    if sockets[s][l].state = SK_E then
      PushLocal(s, l, RQ_EVICT, sockets[s][l].data);
    else
      PushLocal(s, l, RQ_EVICT, D_NONE);
    end;
  end;

  rule "socket takes forward"
    lf_out[s][l].count > 0 & lf_out[s][l].slot[0].kind = LF_FORWARD
    & !(sockets[s][l].state = SK_I & Reading(sockets[s][l].pending))
  ==>
  var m: LfMessage;
  begin
    m := lf_out[s][l].slot[0];
    PopLf(s, l);
    if sockets[s][l].state = SK_I then
      error "FORWARD to a socket that holds no copy and waits for none";
    end;
    if m.give & sockets[s][l].state != SK_E then
      error "FORWARD with give to a socket that is not the owner";
    end;
    if !m.give & sockets[s][l].state != SK_S then
      error "shared FORWARD to a socket that is not shared";
    end;
    assert !transfer[m.requester][l].valid "second data transfer";
    transfer[m.requester][l].valid := true;
    transfer[m.requester][l].exclusive := m.give;
    transfer[m.requester][l].data := sockets[s][l].data;
    if m.give then
      sockets[s][l].state := SK_I;
      sockets[s][l].data := D_NONE;
    end;
  end;

  rule "socket takes back-invalidate"
    lf_out[s][l].count > 0 & lf_out[s][l].slot[0].kind = LF_BACK_INV
  ==>
  var e: Entry;
  begin
    e := lf_out[s][l].slot[0].entry;
    PopLf(s, l);
    if SOCKET_HOLDS_BACK_INV & sockets[s][l].state = SK_I & Reading(sockets[s][l].pending) then
      assert !sockets[s][l].held "second held BACK_INV";
      sockets[s][l].held := true;
      sockets[s][l].held_entry := e;
    else
      AnswerBackInv(s, l, e);
    end;
  end;

  rule "socket takes grant"
    lf_out[s][l].count > 0 & lf_out[s][l].slot[0].kind = LF_GRANT
  ==>
  var m: LfMessage;
  begin
    m := lf_out[s][l].slot[0];
    PopLf(s, l);
    if m.grant = GR_EVICT then
      if sockets[s][l].pending != PD_EVICT then
        error "eviction GRANT without an eviction";
      end;
      sockets[s][l].state := SK_I;
      sockets[s][l].data := D_NONE;
      sockets[s][l].pending := PD_NONE;
    else
      if !Reading(sockets[s][l].pending) then
        error "GRANT without a read";
      end;
      if m.grant = GR_SHD & Ownership(sockets[s][l].pending) then
        error "ownership request granted shared";
      end;
      if m.data = D_NONE then
        if sockets[s][l].state = SK_I then
          error "GRANT without data to a socket that holds no copy";
        end;
      else
        assert m.data = D_FRESH "socket reads a stale version from a GRANT";
        sockets[s][l].data := m.data;
      end;
      if m.grant = GR_EXC then
        sockets[s][l].state := SK_E;
        SocketWrites(s, l);
      else
        sockets[s][l].state := SK_S;
      end;
      Answered(s, l);
    end;
  end;

  rule "socket takes retry"
    lf_out[s][l].count > 0 & lf_out[s][l].slot[0].kind = LF_RETRY
  ==>
  begin
    PopLf(s, l);
    if sockets[s][l].pending = PD_NONE then
      error "RETRY without a request";
    end;
    Answered(s, l);
  end;

  rule "socket takes forwarded data"
    transfer[s][l].valid
  ==>
  begin
    if !Reading(sockets[s][l].pending) then
      error "forwarded data without a read";
    end;
    if !transfer[s][l].exclusive & Ownership(sockets[s][l].pending) then
      error "ownership request answered with shared data";
    end;
    assert transfer[s][l].data = D_FRESH "socket reads a stale version from a forward";
    if transfer[s][l].exclusive then
      sockets[s][l].state := SK_E;
    else
      sockets[s][l].state := SK_S;
    end;
    sockets[s][l].data := transfer[s][l].data;
    undefine transfer[s][l];
    transfer[s][l].valid := false;
    if sockets[s][l].state = SK_E then
      SocketWrites(s, l);
    end;
    Answered(s, l);
  end;

end;

-- bank

rule "bank looks up a local request"
  lf_queue.count > 0
==>
var r: LocalRequest;
begin
  r := lf_queue.slot[0];
  PopLocal();
  LookupLocal(r);
end;

-- A snoop is issued only while the bank holds an index for it.
rule "bank looks up a snoop"
  rl_queue.count > 0 & FreeEntries() >= 1
==>
var q: SnoopRequest;
begin
  q := rl_queue.slot[0];
  PopSnoop();
  LookupSnoop(q);
end;

rule "bank looks up a replay"
  replay_queue.count > 0
==>
var r: Replay;
begin
  r := replay_queue.slot[0];
  PopReplay();
  LookupReplay(r);
end;

-- proxy

ruleset e: Entry do

  rule "proxy sends back-invalidate"
    table[e].valid & !table[e].back_inv_out
    & exists t: Socket do table[e].mask[t] end
  ==>
  var t: Socket;
  begin
    if table[e].mask[0] then
      t := 0;
    else
      t := 1;
    end;
    table[e].mask[t] := false;
    table[e].back_inv_out := true;
    table[e].back_inv_socket := t;
    SendBackInv(t, table[e].line, e);
  end;

  rule "proxy sends link request"
    table[e].valid & table[e].link = LK_IDLE & !table[e].back_inv_out
    & !(exists t: Socket do table[e].mask[t] end)
  ==>
  var l: Line;
  begin
    l := table[e].line;
    assert !home[l].request.valid "second link request for one line";
    undefine home[l].request;
    home[l].request.valid := true;
    home[l].request.entry := e;
    home[l].request.data := D_NONE;
    if table[e].kind = K_READ | table[e].kind = K_UPGRADE then
      home[l].request.kind := LR_READ;
      home[l].request.ownership := table[e].ownership;
    else
      home[l].request.kind := LR_EVICT;
      home[l].request.exclusive := table[e].exclusive;
      home[l].request.data := table[e].data;
    end;
    table[e].link := LK_SENT;
  end;

  rule "proxy answers merged snoop"
    table[e].valid & !isundefined(table[e].merged) & !table[e].back_inv_out
    & !(exists t: Socket do table[e].mask[t] end)
  ==>
  begin
    SendSnoopAck(table[e].line, true, table[e].data);
    if GIVEN_UP_MISSES & table[e].merged = SN_INV then
      if table[e].kind = K_UPGRADE then
        table[e].kind := K_READ;
      else
        table[e].mark := true;
      end;
    end;
    undefine table[e].merged;
  end;

  rule "proxy replays snoop"
    table[e].valid & table[e].kind = K_SNOOP & !table[e].replayed & !table[e].back_inv_out
    & !(exists t: Socket do table[e].mask[t] end)
  ==>
  begin
    table[e].replayed := true;
    PushReplay(e, RP_SNOOP);
  end;

end;

-- remote link in: responses go straight to the proxy, snoops to the bank's queue

ruleset l: Line do

  rule "rl_in delivers"
    home[l].rl_in.count > 0
  ==>
  var m: RlMessage;
  var e: Entry;
  begin
    m := home[l].rl_in.slot[0];
    PopRl(l);
    switch m.kind
    case RL_SNP_INV:
      PushSnoop(l, false);
    case RL_SNP_SHD:
      PushSnoop(l, true);
    case RL_FILL_SHD, RL_FILL_EXC:
      e := m.entry;
      if !(table[e].valid & table[e].link = LK_SENT) then
        error "fill that no entry waits for";
      end;
      if table[e].line != l | !(table[e].kind = K_READ | table[e].kind = K_UPGRADE) then
        error "fill that no entry waits for";
      end;
      if table[e].back_inv_out | exists t: Socket do table[e].mask[t] end then
        error "fill before the entry's back-invalidates are done";
      end;
      table[e].link := LK_DONE;
      table[e].mark := true;
      table[e].fill_exclusive := (m.kind = RL_FILL_EXC);
      table[e].fill_data := m.data;
      table[e].replayed := true;
      PushReplay(e, RP_FILL);
    case RL_EVICT_ACK:
      e := m.entry;
      if !(table[e].valid & table[e].link = LK_SENT) then
        error "EVICT_ACK that no entry waits for";
      end;
      if table[e].line != l | !(table[e].kind = K_VICTIM | table[e].kind = K_LOCAL_EVICT) then
        error "EVICT_ACK that no entry waits for";
      end;
      if !isundefined(table[e].merged) then
        error "EVICT_ACK before the merged snoop is answered";
      end;
      table[e].link := LK_DONE;
      table[e].mark := GIVEN_UP_MISSES;
      table[e].replayed := true;
      PushReplay(e, RP_EVICT);
    endswitch;
  end;

  -- home: another node asks, and we are snooped when the home lists us

  rule "other node reads shared"
    Full(l) & home[l].busy = HB_NONE & home[l].other = H_I
  ==>
  begin
    if home[l].ours = H_E then
      home[l].busy := HB_SHD;
      PushRlSnoop(l, RL_SNP_SHD);
    else
      home[l].other := H_S;
      home[l].other_data := home[l].memory;
    end;
  end;

  rule "other node reads own"
    Full(l) & home[l].busy = HB_NONE & home[l].other != H_E
  ==>
  begin
    if home[l].ours != H_I then
      home[l].busy := HB_OWN;
      PushRlSnoop(l, RL_SNP_INV);
    else
      home[l].other := H_E;
      home[l].other_data := home[l].memory;
      OtherWrites(l);
    end;
  end;

  rule "home snoops a node it does not list"
    SPURIOUS_SNOOPS & Full(l) & home[l].busy = HB_NONE & home[l].ours = H_I & home[l].other = H_I
  ==>
  begin
    home[l].busy := HB_OWN;
    PushRlSnoop(l, RL_SNP_INV);
  end;

  rule "other node evicts"
    Full(l) & home[l].busy = HB_NONE & home[l].other != H_I
  ==>
  begin
    if home[l].other = H_E then
      home[l].memory := home[l].other_data;
    end;
    home[l].other := H_I;
    home[l].other_data := D_NONE;
  end;

  rule "home serves our read exclusive"
    home[l].busy = HB_NONE & home[l].request.valid & home[l].request.kind = LR_READ
  ==>
  begin
    if home[l].ours = H_E then
      error "link read from a node that the home lists as owner";
    end;
    if home[l].other = H_E then
      home[l].memory := home[l].other_data;
    end;
    home[l].other := H_I;
    home[l].other_data := D_NONE;
    home[l].ours := H_E;
    PushRl(l, RL_FILL_EXC, home[l].request.entry, home[l].memory);
    undefine home[l].request;
    home[l].request.valid := false;
  end;

  rule "home serves our read shared"
    home[l].busy = HB_NONE & home[l].request.valid & home[l].request.kind = LR_READ
    & !home[l].request.ownership
  ==>
  begin
    if home[l].ours = H_E then
      error "link read from a node that the home lists as owner";
    end;
    if home[l].other = H_E then
      home[l].memory := home[l].other_data;
      home[l].other := H_S;
    end;
    home[l].ours := H_S;
    PushRl(l, RL_FILL_SHD, home[l].request.entry, home[l].memory);
    undefine home[l].request;
    home[l].request.valid := false;
  end;

  rule "home serves our evict"
    home[l].busy = HB_NONE & home[l].request.valid & home[l].request.kind = LR_EVICT
  ==>
  begin
    if home[l].ours != H_I then
      if home[l].ours = H_E & home[l].request.data != D_NONE then
        home[l].memory := home[l].request.data;
      end;
      home[l].ours := H_I;
    end;
    PushRl(l, RL_EVICT_ACK, home[l].request.entry, D_NONE);
    undefine home[l].request;
    home[l].request.valid := false;
  end;

end;

-- properties

function Holds(s: Socket; l: Line): boolean;
begin
  return sockets[s][l].state != SK_I & sockets[s][l].pending != PD_EVICT;
end;

invariant "one writer in the node"
  forall l: Line do
    forall s: Socket do
      (Holds(s, l) & sockets[s][l].state = SK_E) -> !Holds(1 - s, l)
    end
  end;

invariant "one writer in the system"
  forall l: Line do
    forall s: Socket do
      (Holds(s, l) -> home[l].other != H_E)
      & ((Holds(s, l) & sockets[s][l].state = SK_E) -> home[l].other = H_I)
    end
  end;

invariant "home lists every holder"
  forall l: Line do
    forall s: Socket do
      (Holds(s, l) -> home[l].ours != H_I)
      & ((Holds(s, l) & sockets[s][l].state = SK_E) -> home[l].ours = H_E)
    end
  end;

invariant "directory lists every holder"
  forall l: Line do
    forall s: Socket do
      Holds(s, l) ->
        ((Matches(l) & way.sharers[s]) | Busy(l)
         | exists i: 0..LF_OUT_DEPTH - 1 do
             i < lf_out[s][l].count & lf_out[s][l].slot[i].kind = LF_FORWARD
           end)
    end
  end;

invariant "holders have the newest version"
  forall l: Line do
    (forall s: Socket do Holds(s, l) -> sockets[s][l].data = D_FRESH end)
    & (home[l].other != H_I -> home[l].other_data = D_FRESH)
  end;

invariant "one entry per line"
  forall e: Entry do
    forall f: Entry do
      (e != f & table[e].valid & table[f].valid) -> table[e].line != table[f].line
    end
  end;

liveness "every request is answered"
  forall s: Socket do
    forall l: Line do
      sockets[s][l].pending = PD_NONE
    end
  end
  & forall e: Entry do !table[e].valid end
  & forall l: Line do home[l].busy = HB_NONE end;
