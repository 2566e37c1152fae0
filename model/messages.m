-- Patuxent-PB queue and link protocol, as messages between the units

-- Every rule is one atomic step of one unit. Messages to a walk engine travel
-- in one in-order queue. A message that the receiving state does not expect
-- is an error. Fields that a state does not use are undefined.

-- A receive segment is looked up first: its view of the channel, from the
-- queue manager and the decisions not yet applied, waits in the lookup stage.
-- Its decision adds the decisions made since the lookup, and waits in the
-- second ingress stage until the queue manager applies it, in order. Claims,
-- refills, data reads and walk steps may come in between.

const
  CHANNELS: 2;
  BANKS: 2;
  INDICES: 2;
  SEGMENTS: 3;  -- bank 1 holds index 0 only
  LINK_QUEUE_DEPTH: 2;
  WALK_QUEUE_DEPTH: 2;
  BEAT_QUEUE_DEPTH: 1;
  LOOKUP_DEPTH: 4;
  STAGE_DEPTH: 4;
  PACKET_BUDGET: 3;

type
  channel_t: 0..CHANNELS-1;
  bank_t: 0..BANKS-1;
  segment_t: 0..SEGMENTS-1;
  lane_t: 0..1;
  count_t: 0..SEGMENTS;
  frame_t: enum { CLOSED, OPEN, DROPPING };
  walk_state_t: enum { IDLE, READING, WAIT };
  message_t: enum { START, EMPTY_REPLY, LINK, TAIL, HAND, CLOSE_MESSAGE };
  beat_t: enum { DATA, EMPTY, CLOSE };
  owner_t: enum { FREE, INFLIGHT, STORED };

  link_t: record
    next: segment_t;
    eop: boolean;
    err: boolean;
    np: segment_t;
  end;

  link_write_t: record
    seg: segment_t;
    isnp: boolean;
    next: segment_t;
    eop: boolean;
    err: boolean;
    np: segment_t;
  end;

  channel_state_t: record
    count: count_t;
    tail: segment_t;
    tread: boolean;
    teop: boolean;
    terr: boolean;
    heads: 0..2;
    head: array[0..1] of segment_t;
    newest: segment_t;
    packets: count_t;
    released: count_t;
    fetch: boolean;
    result: segment_t;
    frame: frame_t;
    open: boolean;
    early: boolean;
    attail: boolean;
    walker: lane_t;
  end;

  decision_t: record
    stored: boolean;
    cut: boolean;
    ch: channel_t;
    seg: segment_t;
    sop: boolean;
    eop: boolean;
    append: boolean;
    link: boolean;
    tail: segment_t;
    teop: boolean;
    terr: boolean;
    np: boolean;
    newest: segment_t;
  end;

  view_t: record
    nonempty: boolean;
    tail: segment_t;
    fresh: boolean;
    teop: boolean;
    terr: boolean;
    newest: segment_t;
    heads: 0..2;
    known: boolean;
  end;

  lookup_t: record
    ch: channel_t;
    sop: boolean;
    eop: boolean;
    view: view_t;
    avail: array[segment_t] of boolean;
  end;

  walk_message_t: record
    kind: message_t;
    seg: segment_t;
    eop: boolean;
    err: boolean;
  end;

  beat_entry_t: record
    kind: beat_t;
    seg: segment_t;
    ch: channel_t;
    eop: boolean;
    err: boolean;
  end;

  walk_t: record
    st: walk_state_t;
    ch: channel_t;
    cur: segment_t;
    reading: boolean;
    glast: segment_t;
    gnext: segment_t;
    geop: boolean;
  end;

  ghost_segment_t: record
    st: owner_t;
    ch: channel_t;
    next: segment_t;
    eop: boolean;
    err: boolean;
    np: segment_t;
    rel: boolean;
    dead: boolean;
  end;

  ghost_channel_t: record
    unclaimed: segment_t;
    newest: segment_t;
    last: segment_t;
    live: boolean;
  end;

var
  free: array[segment_t] of boolean;
  data: array[segment_t] of channel_t;
  lmem: array[segment_t] of link_t;
  lqn: array[bank_t] of 0..LINK_QUEUE_DEPTH;
  lq: array[bank_t] of array[0..LINK_QUEUE_DEPTH-1] of link_write_t;
  ch: array[channel_t] of channel_state_t;
  lkn: 0..LOOKUP_DEPTH;
  lk: array[0..LOOKUP_DEPTH-1] of lookup_t;
  stn: 0..STAGE_DEPTH;
  stage: array[0..STAGE_DEPTH-1] of decision_t;
  wqn: array[lane_t] of 0..WALK_QUEUE_DEPTH;
  wq: array[lane_t] of array[0..WALK_QUEUE_DEPTH-1] of walk_message_t;
  walk: array[lane_t] of walk_t;
  bqn: array[lane_t] of 0..BEAT_QUEUE_DEPTH;
  bq: array[lane_t] of array[0..BEAT_QUEUE_DEPTH-1] of beat_entry_t;
  budget: 0..PACKET_BUDGET;
  g: array[segment_t] of ghost_segment_t;
  gc: array[channel_t] of ghost_channel_t;

function BankOf(x: segment_t): bank_t;
begin
  return x / INDICES;
end;

-- Link read: SRAM word overlaid by the bank's queued writes, newest last

function LinkRead(x: segment_t): link_t;
var
  l: link_t;
  b: bank_t;
begin
  l := lmem[x];
  b := BankOf(x);
  for j := 0 to LINK_QUEUE_DEPTH-1 do
    if j < lqn[b] then
      if lq[b][j].seg = x then
        if lq[b][j].isnp then
          l.np := lq[b][j].np;
        else
          l.next := lq[b][j].next;
          l.eop := lq[b][j].eop;
          l.err := lq[b][j].err;
        end;
      end;
    end;
  end;
  return l;
end;

procedure LinkPush(e: link_write_t);
var
  b: bank_t;
begin
  b := BankOf(e.seg);
  assert lqn[b] < LINK_QUEUE_DEPTH "link write queue overflow";
  lq[b][lqn[b]] := e;
  lqn[b] := lqn[b] + 1;
end;

procedure Send(k: lane_t; m: walk_message_t);
begin
  assert wqn[k] < WALK_QUEUE_DEPTH "walk message queue overflow";
  wq[k][wqn[k]] := m;
  wqn[k] := wqn[k] + 1;
end;

procedure PopMessage(k: lane_t);
begin
  for j := 1 to WALK_QUEUE_DEPTH do
    if j < WALK_QUEUE_DEPTH then
      wq[k][j-1] := wq[k][j];
    end;
  end;
  undefine wq[k][WALK_QUEUE_DEPTH-1];
  wqn[k] := wqn[k] - 1;
end;

procedure Beat(k: lane_t; e: beat_entry_t);
begin
  assert bqn[k] < BEAT_QUEUE_DEPTH "beat queue overflow";
  bq[k][bqn[k]] := e;
  bqn[k] := bqn[k] + 1;
end;

procedure Release(c: channel_t);
begin
  assert !g[gc[c].newest].rel "packet released twice";
  g[gc[c].newest].rel := true;
  ch[c].released := ch[c].released + 1;
end;

procedure WalkIdle(k: lane_t);
begin
  undefine walk[k];
  walk[k].st := IDLE;
end;

procedure ReadLink(k: lane_t; x: segment_t);
begin
  walk[k].st := READING;
  walk[k].cur := x;
  walk[k].reading := true;
end;

-- Truncation of the open packet: tail gets EOP and error, a walk at the tail is closed
procedure Truncate(c: channel_t);
var
  m: walk_message_t;
  p: segment_t;
begin
  p := ch[c].tail;
  ch[c].teop := true;
  ch[c].terr := true;
  if gc[c].live then
    g[p].eop := true;
    g[p].err := true;
  end;
  for k: lane_t do
    if walk[k].st != IDLE then
      if walk[k].ch = c & !isundefined(walk[k].glast) & isundefined(walk[k].gnext) then
        if walk[k].glast = p then
          walk[k].geop := true;
        end;
      end;
    end;
  end;
  if ch[c].attail then
    undefine m;
    m.kind := CLOSE_MESSAGE;
    Send(ch[c].walker, m);
    ch[c].attail := false;
    undefine ch[c].walker;
  end;
  if !ch[c].early then
    Release(c);
  end;
  ch[c].early := false;
  ch[c].open := false;
end;

-- Refill read of the next-packet field of x, the newest known head or, when
-- no head is left, the packet just claimed. It is issued and answered in one
-- step. The pipeline launches the read of an unclaimed packet at the next edge,
-- and bounds the wait of a claimed packet's read so that it comes before the
-- walk's data read of that packet.
procedure Refill(c: channel_t; x: segment_t);
var
  l: link_t;
begin
  if ch[c].packets > ch[c].heads & ch[c].heads < 2 & !ch[c].fetch then
    l := LinkRead(x);
    assert g[x].st != FREE "refill read of a freed segment";
    assert !g[x].dead "next-packet field of an SOP that became a head was read";
    assert !isundefined(g[x].np) "refill read ahead of the packet chain";
    assert !isundefined(l.eop) "refill read found no link entry";
    -- A one-segment packet's entry has EOP set, and its next pointer names
    -- the next packet
    if l.eop then
      ch[c].result := l.next;
      cover "refill result from the next pointer of an entry with EOP" true;
    else
      assert !isundefined(l.np) "refill read found no next-packet field";
      ch[c].result := l.np;
    end;
    assert ch[c].result = g[x].np "refill read returned the wrong packet";
    ch[c].fetch := true;
  end;
end;

-- Refill result written into the heads
procedure TakeResult(c: channel_t);
begin
  assert ch[c].heads < 2 "refill with both heads valid";
  ch[c].head[ch[c].heads] := ch[c].result;
  ch[c].heads := ch[c].heads + 1;
  ch[c].fetch := false;
  undefine ch[c].result;
end;

-- A view overlaid by one decision of its channel
procedure Overlay(var v: view_t; d: decision_t);
begin
  if d.cut & v.nonempty then
    v.teop := true;
    v.terr := true;
  end;
  if d.stored then
    v.nonempty := true;
    v.tail := d.seg;
    v.teop := d.eop;
    v.terr := false;
    if d.sop then
      v.newest := d.seg;
      if d.append then
        v.heads := v.heads + 1;
      else
        v.known := false;
      end;
    end;
  end;
end;

-- Lookup view of a channel: the queue manager's registers, then the decisions
-- waiting in the second ingress stage, oldest first
function View(c: channel_t): view_t;
var
  v: view_t;
begin
  undefine v;
  v.nonempty := !ch[c].tread;
  if v.nonempty then
    v.tail := ch[c].tail;
    v.teop := ch[c].teop;
    v.terr := ch[c].terr;
  end;
  v.fresh := false;
  if ch[c].packets > 0 then
    v.newest := ch[c].newest;
  end;
  v.heads := ch[c].heads;
  v.known := ch[c].packets = ch[c].heads;
  for j := 0 to STAGE_DEPTH-1 do
    if j < stn then
      if stage[j].ch = c then
        Overlay(v, stage[j]);
      end;
    end;
  end;
  return v;
end;

-- Framing that a new segment of channel c meets behind the lookup stage
function FrameAhead(c: channel_t): frame_t;
var
  f: frame_t;
begin
  f := ch[c].frame;
  for j := 0 to LOOKUP_DEPTH-1 do
    if j < lkn then
      if lk[j].ch = c then
        if lk[j].sop then
          f := lk[j].eop ? CLOSED : OPEN;
        elsif lk[j].eop then
          f := CLOSED;
        end;
      end;
    end;
  end;
  return f;
end;

-- Lowest segment free now and at the oldest lookup, SEGMENTS if none. A segment
-- freed after a lookup is left to later decisions, because the free index
-- shows it at the earliest two edges after its read.
function Pick(): 0..SEGMENTS;
begin
  for x: segment_t do
    if free[x] & lk[0].avail[x] then
      return x;
    end;
  end;
  return SEGMENTS;
end;

-- A segment chosen after a waiting lookup is not read before that lookup is
-- decided, because its data read comes at least three edges after its own
-- decision.
function ChosenSince(x: segment_t): boolean;
begin
  for j := 0 to LOOKUP_DEPTH-1 do
    if j < lkn then
      if lk[j].avail[x] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Link writes of the waiting decisions in bank b
function Staged(b: bank_t): 0..2*STAGE_DEPTH;
var
  m: 0..2*STAGE_DEPTH;
begin
  m := 0;
  for j := 0 to STAGE_DEPTH-1 do
    if j < stn then
      if stage[j].stored then
        if stage[j].link then
          if BankOf(stage[j].tail) = b then
            m := m + 1;
          end;
        end;
        if stage[j].np then
          if BankOf(stage[j].newest) = b then
            m := m + 1;
          end;
        end;
      end;
    end;
  end;
  return m;
end;

-- A segment that a waiting decision writes a link entry of is not chosen
-- again until that decision is applied, because reuse takes two edges and
-- the stage one
function Targeted(x: segment_t): boolean;
begin
  for j := 0 to STAGE_DEPTH-1 do
    if j < stn then
      if stage[j].stored then
        if stage[j].link then
          if stage[j].tail = x then
            return true;
          end;
        end;
        if stage[j].np then
          if stage[j].newest = x then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure StagePush(d: decision_t);
begin
  assert stn < STAGE_DEPTH "second ingress stage overflow";
  stage[stn] := d;
  stn := stn + 1;
end;

procedure Tidy();
begin
  for c: channel_t do
    if ch[c].packets = 0 then
      undefine ch[c].newest;
    end;
    if isundefined(gc[c].unclaimed) then
      undefine gc[c].newest;
    end;
  end;
  for x: segment_t do
    if g[x].st = FREE then
      undefine g[x];
      g[x].st := FREE;
    end;
  end;
end;

startstate "reset"
begin
  undefine free;
  undefine data;
  undefine lmem;
  undefine lq;
  undefine ch;
  undefine wq;
  undefine walk;
  undefine bq;
  undefine g;
  undefine gc;
  for x: segment_t do
    free[x] := true;
    g[x].st := FREE;
  end;
  for b: bank_t do
    lqn[b] := 0;
  end;
  for c: channel_t do
    ch[c].count := 0;
    ch[c].tread := true;
    ch[c].heads := 0;
    ch[c].packets := 0;
    ch[c].released := 0;
    ch[c].fetch := false;
    ch[c].frame := CLOSED;
    ch[c].open := false;
    ch[c].early := false;
    ch[c].attail := false;
    gc[c].live := false;
  end;
  for k: lane_t do
    wqn[k] := 0;
    walk[k].st := IDLE;
    bqn[k] := 0;
  end;
  lkn := 0;
  undefine lk;
  stn := 0;
  undefine stage;
  budget := PACKET_BUDGET;
end;

-- Ingress lookup: the view of the channel enters the lookup stage. A lookup
-- has at most the two decisions registered at the start of its cycle ahead of
-- it in the second stage.

ruleset c: channel_t; kind: 0..2 do
rule "lookup"
  (kind = 1 ? FrameAhead(c) != CLOSED : budget > 0) & (c = 0 | kind = 2) &
  lkn < LOOKUP_DEPTH & stn < STAGE_DEPTH - 1
==>
var
  e: lookup_t;
begin
  undefine e;
  e.ch := c;
  e.sop := kind != 1;
  e.eop := kind != 0;
  if e.sop then
    budget := budget - 1;
  end;
  e.view := View(c);
  for x: segment_t do
    e.avail[x] := free[x];
  end;
  lk[lkn] := e;
  lkn := lkn + 1;
end;
end;

-- Ingress decision of the oldest lookup: framing, allocation of the lowest free
-- segment, link-queue reservation. It adds the decisions made since the
-- lookup, and the lookups behind it add its own.

rule "decide"
  lkn > 0 & stn < STAGE_DEPTH &
  (Pick() = SEGMENTS | !Targeted(Pick()))
==>
var
  e: lookup_t;
  c: channel_t;
  x: 0..SEGMENTS;
  needlink: boolean;
  neednp: boolean;
  append: boolean;
  need: array[bank_t] of 0..2;
  ok: boolean;
  v: view_t;
  d: decision_t;
begin
  e := lk[0];
  x := Pick();
  for j := 1 to LOOKUP_DEPTH do
    if j < LOOKUP_DEPTH then
      lk[j-1] := lk[j];
    end;
  end;
  undefine lk[LOOKUP_DEPTH-1];
  lkn := lkn - 1;
  c := e.ch;

  if !e.sop & ch[c].frame = DROPPING then
    if e.eop then
      ch[c].frame := CLOSED;
    end;
  else
    v := e.view;
    cover "decision sees a decision made after its lookup" v.fresh;
    undefine d;
    d.ch := c;
    d.stored := false;
    d.cut := e.sop & ch[c].frame = OPEN;
    if d.cut then
      v.teop := true;
      v.terr := true;
    end;

    cover "segment freed after the lookup left to a later decision"
      exists y: segment_t do free[y] & !e.avail[y] & y < x end;

    -- The tail's own link entry names the SOP, with EOP, when the newest
    -- packet's only segment is that tail, so no next-packet field is written
    needlink := v.nonempty;
    append := e.sop & v.known & v.heads < 2;
    neednp := e.sop & !append;
    if neednp & needlink then
      neednp := v.newest != v.tail;
      cover "SOP behind a one-segment newest packet writes no next-packet field" !neednp;
    end;
    for b: bank_t do
      need[b] := 0;
    end;
    if needlink then
      need[BankOf(v.tail)] := need[BankOf(v.tail)] + 1;
    end;
    if neednp then
      need[BankOf(v.newest)] := need[BankOf(v.newest)] + 1;
    end;
    ok := true;
    for b: bank_t do
      if lqn[b] + Staged(b) + need[b] > LINK_QUEUE_DEPTH then
        ok := false;
      end;
    end;

    if x = SEGMENTS then
      cover "drop for lack of room" true;
      if !e.sop then
        d.cut := true;
      end;
      ch[c].frame := e.eop ? CLOSED : DROPPING;
    elsif ok then
      free[x] := false;
      data[x] := c;
      g[x].st := INFLIGHT;
      g[x].ch := c;
      g[x].eop := e.eop;
      g[x].err := false;
      g[x].rel := false;
      g[x].dead := false;

      d.stored := true;
      d.seg := x;
      d.sop := e.sop;
      d.eop := e.eop;
      d.append := append;
      d.link := needlink;
      d.np := neednp;
      if needlink then
        if !v.fresh then
          assert !e.avail[v.tail] "link write to a segment that was already freed";
          cover "tail read between its lookup and the decision" g[v.tail].st = FREE;
        end;
        d.tail := v.tail;
        d.teop := v.teop;
        d.terr := v.terr;
      end;
      if neednp then
        d.newest := v.newest;
      end;
      ch[c].frame := e.eop ? CLOSED : OPEN;
    else
      cover "drop for lack of a link queue entry" true;
      if !e.sop then
        d.cut := true;
      end;
      ch[c].frame := e.eop ? CLOSED : DROPPING;
    end;
    if d.stored | d.cut then
      StagePush(d);
      for j := 0 to LOOKUP_DEPTH-1 do
        if j < lkn then
          if lk[j].ch = c then
            Overlay(lk[j].view, d);
            if d.stored then
              lk[j].view.fresh := true;
            end;
          end;
        end;
      end;
    end;
  end;
  Tidy();
end;

-- Queue manager: applies the oldest decision of the second ingress stage
rule "update"
  stn > 0
==>
var
  d: decision_t;
  c: channel_t;
  x: segment_t;
  w: link_write_t;
  m: walk_message_t;
  p: segment_t;
  head: boolean;
begin
  d := stage[0];
  for j := 1 to STAGE_DEPTH do
    if j < STAGE_DEPTH then
      stage[j-1] := stage[j];
    end;
  end;
  undefine stage[STAGE_DEPTH-1];
  stn := stn - 1;
  c := d.ch;

  if d.cut then
    Truncate(c);
  end;
  if d.stored then
    x := d.seg;
    g[x].st := STORED;
    if d.link then
      cover "link write queued after its segment was read" g[d.tail].st = FREE;
      undefine w;
      w.seg := d.tail;
      w.isnp := false;
      w.next := x;
      w.eop := d.teop;
      w.err := d.terr;
      LinkPush(w);
    end;
    if d.np then
      undefine w;
      w.seg := d.newest;
      w.isnp := true;
      w.np := x;
      LinkPush(w);
    end;
    if !d.sop then
      if ch[c].attail then
        undefine m;
        m.kind := HAND;
        m.seg := x;
        Send(ch[c].walker, m);
        ch[c].attail := false;
        undefine ch[c].walker;
        cover "segment handed to the walk at the tail" true;
      else
        assert d.link "segment for a channel whose tail was read, with no walk at the tail";
      end;
    end;

    if !isundefined(gc[c].last) then
      p := gc[c].last;
      if gc[c].live then
        g[p].next := x;
      end;
      for k: lane_t do
        if walk[k].st != IDLE then
          if walk[k].ch = c & !isundefined(walk[k].glast) & isundefined(walk[k].gnext) then
            if walk[k].glast = p then
              walk[k].gnext := x;
            end;
          end;
        end;
      end;
    end;
    gc[c].last := x;
    gc[c].live := true;

    ch[c].tail := x;
    ch[c].tread := false;
    ch[c].teop := d.eop;
    ch[c].terr := false;
    ch[c].count := ch[c].count + 1;

    -- An SOP becomes a head only if it still may after the claims since its
    -- lookup. A next-packet field that the lookup wrote for it is then dead.
    if d.sop then
      head := ch[c].packets = ch[c].heads & ch[c].heads < 2;
      assert head | !d.append "head taken at the lookup but not at the update";
      if head then
        ch[c].head[ch[c].heads] := x;
        ch[c].heads := ch[c].heads + 1;
        if d.np then
          g[d.newest].dead := true;
        end;
      elsif !d.np then
        assert d.link & d.teop & d.tail = ch[c].newest "SOP neither a head nor named by its predecessor's link entry";
      end;
      ch[c].packets := ch[c].packets + 1;
      ch[c].newest := x;
      ch[c].early := false;
      if isundefined(gc[c].unclaimed) then
        gc[c].unclaimed := x;
      else
        g[gc[c].newest].np := x;
      end;
      gc[c].newest := x;
    end;

    if d.eop then
      if !ch[c].early then
        Release(c);
      end;
      ch[c].early := false;
      ch[c].open := false;
    else
      ch[c].open := true;
    end;
  end;
  Tidy();
end;

-- Early release of the open packet (XOFF abstracted: any time)
ruleset c: channel_t do
rule "early release"
  ch[c].open & !ch[c].early
==>
begin
  ch[c].early := true;
  Release(c);
  cover "early release" true;
end;
end;

-- Link SRAM retires the oldest queued write of a bank
ruleset b: bank_t do
rule "link write"
  lqn[b] > 0
==>
var
  w: link_write_t;
begin
  w := lq[b][0];
  if w.isnp then
    lmem[w.seg].np := w.np;
  else
    lmem[w.seg].next := w.next;
    lmem[w.seg].eop := w.eop;
    lmem[w.seg].err := w.err;
  end;
  for j := 1 to LINK_QUEUE_DEPTH do
    if j < LINK_QUEUE_DEPTH then
      lq[b][j-1] := lq[b][j];
    end;
  end;
  undefine lq[b][LINK_QUEUE_DEPTH-1];
  lqn[b] := lqn[b] - 1;
end;
end;

-- Request and claim: the scheduler asks for a channel with a released packet,
-- or for one whose only packet is not released yet (empty reply)
ruleset k: lane_t; c: channel_t do
rule "claim"
  walk[k].st = IDLE & wqn[k] = 0 &
  (ch[c].released = 0 ? ch[c].packets > 0 : ch[c].heads > 0 | ch[c].fetch)
==>
var
  x: segment_t;
  m: walk_message_t;
begin
  undefine m;
  if ch[c].released = 0 then
    m.kind := EMPTY_REPLY;
    m.seg := 0;
    if !isundefined(gc[c].unclaimed) then
      assert !g[gc[c].unclaimed].rel "empty reply while a released packet waits";
    end;
  else
    -- a refill result is taken as it lands
    if ch[c].heads = 0 then
      TakeResult(c);
      cover "claim takes a refill result as it lands" true;
    end;
    x := ch[c].head[0];
    assert !isundefined(gc[c].unclaimed) & gc[c].unclaimed = x "claim took a packet out of order";
    assert g[x].rel "claim took an unreleased packet";
    if x = gc[c].newest then
      undefine gc[c].unclaimed;
    else
      gc[c].unclaimed := g[x].np;
    end;
    if ch[c].heads = 2 then
      ch[c].head[0] := ch[c].head[1];
    else
      undefine ch[c].head[0];
    end;
    undefine ch[c].head[1];
    ch[c].heads := ch[c].heads - 1;
    ch[c].packets := ch[c].packets - 1;
    ch[c].released := ch[c].released - 1;
    cover "claim while a refill read is in flight" ch[c].fetch;
    if ch[c].heads > 0 then
      Refill(c, ch[c].head[ch[c].heads - 1]);
    else
      Refill(c, x);
    end;
    m.kind := START;
    m.seg := x;
  end;
  m.eop := false;
  m.err := false;
  Send(k, m);
  Tidy();
end;
end;

-- Refill result taken as a head
ruleset c: channel_t do
rule "refill"
  ch[c].fetch
==>
begin
  TakeResult(c);
  cover "refill fills a head" true;
  Refill(c, ch[c].head[ch[c].heads - 1]);
  Tidy();
end;
end;

-- Link read of a walk, answered by the link store and the queue manager's tail compare
ruleset k: lane_t do
rule "link read"
  walk[k].st = READING & walk[k].reading & wqn[k] < WALK_QUEUE_DEPTH
==>
var
  c: channel_t;
  x: segment_t;
  l: link_t;
  m: walk_message_t;
begin
  c := walk[k].ch;
  x := walk[k].cur;
  assert !walk[k].geop "walk went past the end of its packet";
  assert !isundefined(walk[k].gnext) & walk[k].gnext = x "walk out of order";
  assert g[x].st != FREE & g[x].ch = c "walk reached a segment it does not own";
  undefine m;
  m.seg := x;
  if x = ch[c].tail then
    m.kind := TAIL;
    m.eop := ch[c].teop;
    m.err := ch[c].terr;
    if !ch[c].teop then
      ch[c].attail := true;
      ch[c].walker := k;
    end;
  else
    l := LinkRead(x);
    assert !isundefined(l.eop) & !isundefined(l.next) "walk read an unwritten link entry";
    m.kind := LINK;
    m.eop := l.eop;
    m.err := l.err;
    if !l.eop then
      m.seg := l.next;
    end;
  end;
  assert m.eop = g[x].eop & m.err = g[x].err "wrong end-of-packet flags on a beat";
  walk[k].glast := x;
  if isundefined(g[x].next) then
    undefine walk[k].gnext;
  else
    walk[k].gnext := g[x].next;
  end;
  walk[k].geop := g[x].eop;
  walk[k].reading := false;
  Send(k, m);
end;
end;

-- Walk engine: takes the next message of its queue
ruleset k: lane_t do
rule "walk"
  wqn[k] > 0 & bqn[k] < BEAT_QUEUE_DEPTH
==>
var
  m: walk_message_t;
  e: beat_entry_t;
  x: segment_t;
begin
  m := wq[k][0];
  PopMessage(k);
  undefine e;
  switch walk[k].st
  case IDLE:
    if m.kind = START then
      walk[k].ch := g[m.seg].ch;
      undefine walk[k].glast;
      walk[k].gnext := m.seg;
      walk[k].geop := false;
      ReadLink(k, m.seg);
    elsif m.kind = EMPTY_REPLY then
      e.kind := EMPTY;
      e.eop := false;
      e.err := false;
      Beat(k, e);
      cover "empty reply" true;
    else
      error "unexpected message for an idle walk";
    end;
  case READING:
    if m.kind = LINK | m.kind = TAIL then
      assert !walk[k].reading "reply before the read";
      x := walk[k].cur;
      e.kind := DATA;
      e.seg := x;
      e.ch := walk[k].ch;
      e.eop := m.eop;
      e.err := m.err;
      Beat(k, e);
      if m.eop then
        WalkIdle(k);
      elsif m.kind = TAIL then
        walk[k].st := WAIT;
        undefine walk[k].cur;
        undefine walk[k].reading;
        cover "walk waits at the tail" true;
      else
        ReadLink(k, m.seg);
      end;
    else
      error "unexpected message for a reading walk";
    end;
  case WAIT:
    if m.kind = HAND then
      ReadLink(k, m.seg);
    elsif m.kind = CLOSE_MESSAGE then
      assert walk[k].geop "closing beat for a packet that has not ended";
      e.kind := CLOSE;
      e.ch := walk[k].ch;
      e.eop := true;
      e.err := true;
      Beat(k, e);
      WalkIdle(k);
      cover "closing beat" true;
    else
      error "unexpected message for a walk at the tail";
    end;
  end;
end;
end;

-- Data read of a stream's oldest beat: the count falls, the bit is freed and
-- the tail-read flag is set in the same step
ruleset k: lane_t do
rule "data read"
  bqn[k] > 0 & (bq[k][0].kind != DATA | !ChosenSince(bq[k][0].seg))
==>
var
  e: beat_entry_t;
  x: segment_t;
  c: channel_t;
begin
  e := bq[k][0];
  for j := 1 to BEAT_QUEUE_DEPTH do
    if j < BEAT_QUEUE_DEPTH then
      bq[k][j-1] := bq[k][j];
    end;
  end;
  undefine bq[k][BEAT_QUEUE_DEPTH-1];
  bqn[k] := bqn[k] - 1;
  if e.kind = DATA then
    x := e.seg;
    assert g[x].st = STORED & !isundefined(data[x]) "data read of a segment that is not stored";
    assert data[x] = g[x].ch & e.ch = g[x].ch "data read returned another segment";
    c := g[x].ch;
    ch[c].count := ch[c].count - 1;
    if x = ch[c].tail then
      ch[c].tread := true;
      cover "tail read while older segments of its channel are unread" ch[c].count > 0;
    end;
    free[x] := true;
    undefine data[x];
    undefine lmem[x];
    if gc[c].last = x then
      gc[c].live := false;
    end;
    g[x].st := FREE;
  end;
  Tidy();
end;
end;

-- The intended idle state: nothing stored, nothing in flight, no packet left to send
rule "idle"
  budget = 0 & lkn = 0 & stn = 0 &
  (forall c: channel_t do ch[c].count = 0 & ch[c].frame != OPEN & !ch[c].fetch end) &
  (forall k: lane_t do walk[k].st = IDLE & wqn[k] = 0 & bqn[k] = 0 end) &
  (forall b: bank_t do lqn[b] = 0 end)
==>
begin
end;

-- Checks on the whole state

function OwnedBy(c: channel_t): count_t;
var
  m: count_t;
begin
  m := 0;
  for x: segment_t do
    if g[x].st = STORED then
      if g[x].ch = c then
        m := m + 1;
      end;
    end;
  end;
  return m;
end;

function LinksIntact(): boolean;
var
  l: link_t;
begin
  for x: segment_t do
    if g[x].st = STORED then
      if x != ch[g[x].ch].tail then
        l := LinkRead(x);
        if isundefined(g[x].next) | isundefined(l.next) | isundefined(l.eop) then
          return false;
        end;
        if l.next != g[x].next | l.eop != g[x].eop | l.err != g[x].err then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function TailIntact(c: channel_t): boolean;
var
  x: segment_t;
begin
  if ch[c].tread then
    return true;
  end;
  x := ch[c].tail;
  return g[x].st = STORED & g[x].ch = c & g[x].eop = ch[c].teop & g[x].err = ch[c].terr;
end;

function PacketsIntact(c: channel_t): boolean;
var
  x: segment_t;
  m: count_t;
  r: count_t;
  done: boolean;
begin
  m := 0;
  r := 0;
  done := isundefined(gc[c].unclaimed);
  if !done then
    x := gc[c].unclaimed;
  end;
  while !done do
    m := m + 1;
    if g[x].rel then
      r := r + 1;
    end;
    if x = gc[c].newest then
      done := true;
    elsif isundefined(g[x].np) | m = SEGMENTS then
      return false;
    else
      x := g[x].np;
    end;
  end;
  if m != ch[c].packets | r != ch[c].released then
    return false;
  end;
  if ch[c].heads >= 1 then
    if isundefined(gc[c].unclaimed) then
      return false;
    end;
    if ch[c].head[0] != gc[c].unclaimed then
      return false;
    end;
  end;
  if ch[c].heads = 2 then
    if isundefined(g[ch[c].head[0]].np) then
      return false;
    end;
    if ch[c].head[1] != g[ch[c].head[0]].np then
      return false;
    end;
  end;
  return true;
end;

invariant "bitmap matches ownership"
  forall x: segment_t do free[x] = (g[x].st = FREE) end;

invariant "segment count matches ownership"
  forall c: channel_t do ch[c].count = OwnedBy(c) end;

invariant "every linked segment points at its successor"
  LinksIntact();

invariant "tail metadata matches the stored tail"
  forall c: channel_t do TailIntact(c) end;

invariant "heads and packet counts match the stored packets"
  forall c: channel_t do PacketsIntact(c) end;

invariant "a channel without a known head has a refill read in flight"
  forall c: channel_t do (ch[c].packets > 0 & ch[c].heads = 0) -> ch[c].fetch end;

liveness "every claimed packet ends or waits for the receiver"
  forall k: lane_t do (walk[k].st = IDLE | walk[k].st = WAIT) & wqn[k] = 0 & bqn[k] = 0 end;
