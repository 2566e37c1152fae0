-- Patuxent-PB queue and link pipeline, cycle by cycle

-- One rule fires per clock cycle. It reads the registers as they stand after
-- edge t (s), computes the cycle's logic and writes the registers of edge t+1
-- (n). Fields that a state does not use are undefined.

-- The lookup registers a lane's view of its channel in the lookup stage: the
-- queue manager's registers, the tail reads at the end of the cycle and the
-- decisions of the cycle before. In the next cycle the lane is decided against
-- that view and the decisions of the cycle before it, and the decision is
-- registered in the second ingress stage. The queue manager, the link write
-- queues and the walks apply it in the cycle after.

-- A claim is registered in its lane's packet register, and a walk starts only
-- from that register. Each walk's view of its channel's tail is a register
-- loaded from the queue manager's state after the cycle's update.

-- A claim that leaves a packet without a known head starts a refill engine on
-- its channel, unless one runs there already. The engine reads the
-- next-packet field of the newest known head, or of the claimed head when none
-- is left, and its result is registered and written into the heads in the
-- next update. Claims take the result in that cycle. An engine is free when it
-- rests or in the cycle of its link data, whatever its channel, and the lane
-- whose head request is older picks first.

const
  CHANNELS: 2;
  BANKS: 2;
  INDICES: 2;
  SEGMENTS: 3;  -- bank 1 holds index 0 only
  LINK_QUEUE_DEPTH: 2;
  ADDRESS_QUEUE_DEPTH: 2;
  CAP: 2;
  SHIFT: 0;
  HYSTERESIS: 1;
  RX_CODES: 4;
  PACKET_BUDGET: 3;
  QUIET_LIMIT: 8;
  ENGINES: 2;
  CLAIM_WAIT: 14;
  WAIT_LIMIT: 15;

type
  channel_t: 0..CHANNELS-1;
  bank_t: 0..BANKS-1;
  index_t: 0..INDICES-1;
  segment_t: 0..SEGMENTS-1;
  lane_t: 0..1;
  engine_t: 0..ENGINES-1;
  count_t: 0..SEGMENTS;
  frame_t: enum { CLOSED, OPEN, DROPPING };
  walk_state_t: enum { IDLE, WALK, PEND, WAIT, CLOSING };
  beat_t: enum { DATA, EMPTY, CLOSE };
  owner_t: enum { FREE, INFLIGHT, STORED };
  engine_state_t: enum { RESTING, READING, ANSWERED };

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

  -- second ingress stage, one per lane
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

  -- a channel as the lookup sees it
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

  -- lookup stage, one per lane
  lookup_t: record
    v: boolean;
    ch: channel_t;
    sop: boolean;
    eop: boolean;
    view: view_t;
  end;

  link_queue_t: record
    n: 0..LINK_QUEUE_DEPTH;
    e: array[0..LINK_QUEUE_DEPTH-1] of link_write_t;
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
    frame: frame_t;
    open: boolean;
    early: boolean;
    xoff: boolean;
  end;

  beat_entry_t: record
    kind: beat_t;
    seg: segment_t;
    ch: channel_t;
    eop: boolean;
    err: boolean;
    meta: boolean;
  end;

  address_queue_t: record
    n: 0..ADDRESS_QUEUE_DEPTH;
    e: array[0..ADDRESS_QUEUE_DEPTH-1] of beat_entry_t;
  end;

  read_t: record
    v: boolean;
    b: beat_entry_t;
  end;

  walk_t: record
    st: walk_state_t;
    ch: channel_t;
    cur: segment_t;
    queued: boolean;
    glast: segment_t;
    gnext: segment_t;
    geop: boolean;
  end;

  request_t: record
    v: boolean;
    ch: channel_t;
  end;

  -- a claimed packet, or an empty reply, waiting for the walk
  packet_t: record
    v: boolean;
    empty: boolean;
    ch: channel_t;
    seg: segment_t;
  end;

  -- a walk's copy of its channel's tail
  copy_t: record
    tail: segment_t;
    teop: boolean;
    terr: boolean;
  end;

  write_t: record
    v: boolean;
    seg: segment_t;
  end;

  -- refill engine: a read waiting for its port, or its link data in this cycle
  engine_rec_t: record
    st: engine_state_t;
    ch: channel_t;
    at: segment_t;
  end;

  result_t: record
    v: boolean;
    ch: channel_t;
    seg: segment_t;
  end;

  free_index_t: record
    v: boolean;
    i: index_t;
  end;

  tag_t: record
    ch: channel_t;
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

  state_t: record
    free: array[segment_t] of boolean;
    fidx: array[bank_t] of free_index_t;
    wr: array[lane_t] of write_t;
    lk: array[lane_t] of lookup_t;
    dec: array[lane_t] of decision_t;
    data: array[segment_t] of tag_t;
    lmem: array[segment_t] of link_t;
    lq: array[bank_t] of link_queue_t;
    ch: array[channel_t] of channel_state_t;
    req: array[lane_t] of request_t;
    wait: array[lane_t] of 0..WAIT_LIMIT;
    pq: array[lane_t] of packet_t;
    walk: array[lane_t] of walk_t;
    tc: array[lane_t] of copy_t;
    aq: array[lane_t] of address_queue_t;
    rd: array[lane_t] of read_t;
    eng: array[engine_t] of engine_rec_t;
    res: array[engine_t] of result_t;
    alternate: boolean;
    prefer: bank_t;
    budget: 0..PACKET_BUDGET;
    quiet: 0..QUIET_LIMIT;
    g: array[segment_t] of ghost_segment_t;
    gc: array[channel_t] of ghost_channel_t;
  end;

var
  s: state_t;

-- Addresses

function BankOf(x: segment_t): bank_t;
begin
  return x / INDICES;
end;

function Present(b: bank_t; i: index_t): boolean;
begin
  return b * INDICES + i < SEGMENTS;
end;

function Address(b: bank_t; i: index_t): segment_t;
begin
  return b * INDICES + i;
end;

-- Link read: SRAM contents overlaid by the bank's write queue, newest entry
-- last. Entries registered at or before the read edge are seen.

function LinkRead(x: segment_t): link_t;
var
  l: link_t;
  b: bank_t;
begin
  l := s.lmem[x];
  b := BankOf(x);
  for j := 0 to LINK_QUEUE_DEPTH-1 do
    if j < s.lq[b].n then
      if s.lq[b].e[j].seg = x then
        if s.lq[b].e[j].isnp then
          l.np := s.lq[b].e[j].np;
        else
          l.next := s.lq[b].e[j].next;
          l.eop := s.lq[b].e[j].eop;
          l.err := s.lq[b].e[j].err;
        end;
      end;
    end;
  end;
  return l;
end;

-- A segment chosen in the cycle before is still set in the bitmap, and the
-- free search masks it until its bit clears

function Held(x: segment_t): boolean;
begin
  for k: lane_t do
    if s.wr[k].v then
      if s.wr[k].seg = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function Available(x: segment_t): boolean;
begin
  return s.free[x] & !Held(x);
end;

function FreeCount(): count_t;
var
  c: count_t;
begin
  c := 0;
  for x: segment_t do
    if Available(x) then
      c := c + 1;
    end;
  end;
  return c;
end;

function FreeIn(b: bank_t): count_t;
var
  m: count_t;
begin
  m := 0;
  for i: index_t do
    if Present(b, i) then
      if Available(Address(b, i)) then
        m := m + 1;
      end;
    end;
  end;
  return m;
end;

-- A view overlaid by the decisions registered at the start of the cycle,
-- which the queue manager applies in the same cycle, lane 0 first

function Bypass(view: view_t; c: channel_t): view_t;
var
  v: view_t;
begin
  v := view;
  for k: lane_t do
    if s.dec[k].stored | s.dec[k].cut then
      if s.dec[k].ch = c then
        if s.dec[k].cut then
          v.teop := true;
          v.terr := true;
        end;
        if s.dec[k].stored then
          v.nonempty := true;
          v.tail := s.dec[k].seg;
          v.teop := s.dec[k].eop;
          v.terr := false;
          if s.dec[k].sop then
            v.newest := s.dec[k].seg;
            if s.dec[k].append then
              v.heads := v.heads + 1;
            else
              v.known := false;
            end;
          end;
        end;
      end;
    end;
  end;
  return v;
end;

-- Lookup view of a channel: the queue manager's registers, with a tail whose
-- data is read at the end of this cycle taken as read, then the decisions
-- registered in the cycle before

function TailReadNow(c: channel_t): boolean;
begin
  for j: lane_t do
    if s.rd[j].v then
      if s.rd[j].b.kind = DATA & s.rd[j].b.seg = s.ch[c].tail then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A refill result registered at the start of the cycle is the channel's
-- newest head for the lookups, the head rule and the claims

function Pending(c: channel_t): 0..1;
begin
  for e: engine_t do
    if s.res[e].v then
      if s.res[e].ch = c then
        return 1;
      end;
    end;
  end;
  return 0;
end;

function EngineOn(c: channel_t): boolean;
begin
  for e: engine_t do
    if s.eng[e].st != RESTING then
      if s.eng[e].ch = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function View(c: channel_t): view_t;
var
  v: view_t;
begin
  undefine v;
  v.nonempty := !s.ch[c].tread;
  if v.nonempty then
    v.nonempty := !TailReadNow(c);
  end;
  if v.nonempty then
    v.tail := s.ch[c].tail;
    v.teop := s.ch[c].teop;
    v.terr := s.ch[c].terr;
  end;
  v.fresh := false;
  if s.ch[c].packets > 0 then
    v.newest := s.ch[c].newest;
  end;
  v.heads := s.ch[c].heads + Pending(c);
  v.known := s.ch[c].packets = v.heads;
  return Bypass(v, c);
end;

-- Framing state that a segment entering the lookup stage will meet, as far as
-- the segments ahead of it in the stage already tell

function FrameAhead(c: channel_t): frame_t;
var
  f: frame_t;
begin
  f := s.ch[c].frame;
  for k: lane_t do
    if s.lk[k].v then
      if s.lk[k].ch = c then
        if s.lk[k].sop then
          f := s.lk[k].eop ? CLOSED : OPEN;
        elsif f != CLOSED & s.lk[k].eop then
          f := CLOSED;
        end;
      end;
    end;
  end;
  return f;
end;

-- Receive input code: 0 none, 1 SOP, 2 EOP, 3 SOP+EOP on channel 0, 4 SOP+EOP on channel 1

function RxChannel(r: 0..RX_CODES): channel_t;
begin
  return r = 4 ? 1 : 0;
end;

function RxSop(r: 0..RX_CODES): boolean;
begin
  return r != 2;
end;

function RxEop(r: 0..RX_CODES): boolean;
begin
  return r != 1;
end;

function ReceiveOk(r0: 0..RX_CODES; r1: 0..RX_CODES): boolean;
var
  sops: 0..2;
begin
  if s.ch[RxChannel(r0)].xoff & r0 != 2 then return false; end;
  if r0 = 2 & FrameAhead(0) = CLOSED then return false; end;
  sops := RxSop(r0) ? 1 : 0;
  if r1 != 0 then
    if s.ch[RxChannel(r1)].xoff & r1 != 2 then return false; end;
    if r1 = 2 & FrameAhead(0) = CLOSED & !(RxChannel(r0) = 0 & !RxEop(r0)) then return false; end;
    if RxSop(r1) then sops := sops + 1; end;
  end;
  return sops <= s.budget;
end;

function RequestOk(q0: 0..CHANNELS; q1: 0..CHANNELS): boolean;
begin
  if q0 != 0 then
    if s.req[0].v | s.ch[q0-1].released = 0 then return false; end;
  end;
  if q1 != 0 then
    if s.req[1].v then return false; end;
    if s.ch[q1-1].released = 0 & q0 != q1 then return false; end;
  end;
  return true;
end;

-- Link write queue push, always within the lookup's reservation

procedure LinkPush(var n: state_t; e: link_write_t);
var
  b: bank_t;
begin
  b := BankOf(e.seg);
  assert n.lq[b].n < LINK_QUEUE_DEPTH "link write queue overflow";
  n.lq[b].e[n.lq[b].n] := e;
  n.lq[b].n := n.lq[b].n + 1;
end;

procedure BeatPush(var n: state_t; k: lane_t; e: beat_entry_t);
begin
  assert n.aq[k].n < ADDRESS_QUEUE_DEPTH "address queue overflow";
  n.aq[k].e[n.aq[k].n] := e;
  n.aq[k].n := n.aq[k].n + 1;
end;

procedure WalkIdle(var n: state_t; k: lane_t);
begin
  undefine n.walk[k];
  n.walk[k].st := IDLE;
end;

procedure ClosingBeat(var n: state_t; k: lane_t);
var
  e: beat_entry_t;
begin
  assert n.walk[k].geop "closing beat for a packet that has not ended";
  cover "closing beat" true;
  undefine e;
  e.kind := CLOSE;
  e.ch := n.walk[k].ch;
  e.eop := true;
  e.err := true;
  e.meta := true;
  if n.aq[k].n < ADDRESS_QUEUE_DEPTH then
    BeatPush(n, k, e);
    WalkIdle(n, k);
  else
    n.walk[k].st := CLOSING;
    undefine n.walk[k].cur;
  end;
end;

-- Release of the channel's open packet (EOP stored, truncation or early release)

procedure Release(var n: state_t; c: channel_t; var relnow: array[segment_t] of boolean);
begin
  n.ch[c].released := n.ch[c].released + 1;
  n.g[n.gc[c].newest].rel := true;
  relnow[n.gc[c].newest] := true;
end;

-- The open packet ends early: the tail gets EOP and error

procedure Truncate(var n: state_t; c: channel_t; var trunc: array[channel_t] of boolean; var relnow: array[segment_t] of boolean);
var
  p: segment_t;
begin
  p := n.ch[c].tail;
  n.ch[c].teop := true;
  n.ch[c].terr := true;
  if n.gc[c].live then
    n.g[p].eop := true;
    n.g[p].err := true;
  end;
  for k: lane_t do
    if n.walk[k].st != IDLE then
      if n.walk[k].ch = c & !isundefined(n.walk[k].glast) & isundefined(n.walk[k].gnext) then
        if n.walk[k].glast = p then
          n.walk[k].geop := true;
        end;
      end;
    end;
  end;
  trunc[c] := true;
  if !n.ch[c].early then
    Release(n, c, relnow);
  end;
  n.ch[c].early := false;
  n.ch[c].open := false;
end;

startstate "reset"
begin
  undefine s;
  for x: segment_t do
    s.free[x] := true;
    s.g[x].st := FREE;
  end;
  for b: bank_t do
    s.fidx[b].v := true;
    s.fidx[b].i := 0;
    s.lq[b].n := 0;
  end;
  for c: channel_t do
    s.ch[c].count := 0;
    s.ch[c].tread := true;
    s.ch[c].heads := 0;
    s.ch[c].packets := 0;
    s.ch[c].released := 0;
    s.ch[c].frame := CLOSED;
    s.ch[c].open := false;
    s.ch[c].early := false;
    s.ch[c].xoff := false;
    s.gc[c].live := false;
  end;
  for k: lane_t do
    s.wr[k].v := false;
    s.lk[k].v := false;
    s.dec[k].stored := false;
    s.dec[k].cut := false;
    s.req[k].v := false;
    s.wait[k] := 0;
    s.pq[k].v := false;
    s.walk[k].st := IDLE;
    s.aq[k].n := 0;
    s.rd[k].v := false;
  end;
  for e: engine_t do
    s.eng[e].st := RESTING;
    s.res[e].v := false;
  end;
  s.alternate := false;
  s.prefer := 0;
  s.budget := PACKET_BUDGET;
  s.quiet := 0;
end;

ruleset rx: 0..RX_CODES*(RX_CODES+1); rq: 0..(CHANNELS+1)*(CHANNELS+1)-1; stall: 0..2 do
rule "cycle"
  (rq = 0 | RequestOk(rq / (CHANNELS + 1), rq % (CHANNELS + 1))) &
  (stall = 0 | s.aq[stall = 2 ? 1 : 0].n > 0) &
  (rx = 0 | ReceiveOk(1 + (rx - 1) / (RX_CODES + 1), (rx - 1) % (RX_CODES + 1)))
==>
var
  n: state_t;
  r0: 0..RX_CODES;
  r1: 0..RX_CODES;
  q0: 0..CHANNELS;
  q1: 0..CHANNELS;
  x: segment_t;
  y: segment_t;
  p: segment_t;
  c: channel_t;
  b: bank_t;
  l: link_t;
  e: beat_entry_t;
  w: link_write_t;
  inv: array[lane_t] of boolean;
  rxv: array[lane_t] of boolean;
  rxc: array[lane_t] of channel_t;
  rxs: array[lane_t] of boolean;
  rxe: array[lane_t] of boolean;
  want: array[lane_t] of boolean;
  wseg: array[lane_t] of segment_t;
  closing: array[lane_t] of boolean;
  handed: array[lane_t] of boolean;
  ended: array[lane_t] of boolean;
  queued: boolean;
  issue: array[lane_t] of boolean;
  readbank: array[bank_t] of boolean;
  usedbank: array[bank_t] of boolean;
  port: array[bank_t] of boolean;
  enq: array[channel_t] of count_t;
  claimed: array[channel_t] of count_t;
  relnow: array[segment_t] of boolean;
  trunc: array[channel_t] of boolean;
  eligible: array[bank_t] of boolean;
  istail: boolean;
  eop: boolean;
  err: boolean;
  needlink: boolean;
  neednp: boolean;
  append: boolean;
  ok: boolean;
  need: array[bank_t] of 0..2;
  chosen: bank_t;
  found: boolean;
  thr: count_t;
  low: count_t;
  complete: boolean;
  fc: count_t;
  d: decision_t;
  v: view_t;
  view: array[channel_t] of view_t;
  room: array[bank_t] of 0..LINK_QUEUE_DEPTH;
  reserved: array[bank_t] of 0..2*LINK_QUEUE_DEPTH;
  head: boolean;
  sopnow: array[channel_t] of boolean;
  sops: array[channel_t] of 0..2;
  landed: array[channel_t] of boolean;
  landing: array[channel_t] of segment_t;
  spare: array[engine_t] of boolean;
  started: array[engine_t] of boolean;
  more: boolean;
  lookup: boolean;
  engine: engine_t;
  present: array[lane_t] of boolean;
  served: array[lane_t] of boolean;
  first: lane_t;
  lane: lane_t;
  peer: lane_t;
begin
  n := s;
  r0 := rx = 0 ? 0 : 1 + (rx - 1) / (RX_CODES + 1);
  r1 := rx = 0 ? 0 : (rx - 1) % (RX_CODES + 1);
  q0 := rq / (CHANNELS + 1);
  q1 := rq % (CHANNELS + 1);

  -- Lookup stage: the receive segments of this cycle
  inv[0] := r0 != 0;
  inv[1] := r1 != 0;
  for k: lane_t do
    undefine n.lk[k];
    n.lk[k].v := inv[k];
    if inv[k] then
      n.lk[k].ch := RxChannel(k = 0 ? r0 : r1);
      n.lk[k].sop := RxSop(k = 0 ? r0 : r1);
      n.lk[k].eop := RxEop(k = 0 ? r0 : r1);
      n.lk[k].view := View(n.lk[k].ch);
      cover "tail read at the edge after its lookup" !s.ch[n.lk[k].ch].tread & TailReadNow(n.lk[k].ch);
      if n.lk[k].sop then
        n.budget := n.budget - 1;
      end;
    end;
  end;

  -- Decision stage: the segments looked up in the cycle before
  for k: lane_t do
    rxv[k] := s.lk[k].v;
    if rxv[k] then
      rxc[k] := s.lk[k].ch;
      rxs[k] := s.lk[k].sop;
      rxe[k] := s.lk[k].eop;
    end;
  end;
  for k: lane_t do
    want[k] := false;
    closing[k] := false;
    handed[k] := false;
    ended[k] := s.walk[k].st = IDLE;
  end;
  for cc: channel_t do
    enq[cc] := 0;
    claimed[cc] := 0;
    sopnow[cc] := false;
    sops[cc] := 0;
    landed[cc] := false;
    trunc[cc] := false;
  end;
  for xx: segment_t do
    relnow[xx] := false;
  end;

  -- Data SRAM edge t+1: the writes and reads registered at edge t
  for k: lane_t do
    if s.wr[k].v then
      x := s.wr[k].seg;
      assert s.g[x].st = INFLIGHT "write of a segment that is not being stored";
      for j: lane_t do
        if j != k & s.wr[j].v then
          assert BankOf(s.wr[j].seg) != BankOf(x) "two writers on one bank";
        end;
        if s.rd[j].v & s.rd[j].b.kind = DATA then
          assert BankOf(s.rd[j].b.seg) != BankOf(x) "read and write of one bank at one edge";
        end;
      end;
      n.data[x].ch := s.g[x].ch;
      n.g[x].st := STORED;
      n.free[x] := false;
    end;
    undefine n.wr[k];
    n.wr[k].v := false;
  end;
  for k: lane_t do
    if s.rd[k].v & s.rd[k].b.kind = DATA then
      x := s.rd[k].b.seg;
      if s.rd[1-k].v & s.rd[1-k].b.kind = DATA then
        assert BankOf(s.rd[1-k].b.seg) != BankOf(x) "two reads of one bank";
      end;
      assert !isundefined(s.data[x].ch) "data read before its write";
      assert s.g[x].st = STORED & s.data[x].ch = s.g[x].ch "data read returned another segment";
      assert s.rd[k].b.ch = s.g[x].ch "beat of another channel";
      -- the count falls and the bit is freed at the data read edge
      c := s.g[x].ch;
      n.ch[c].count := n.ch[c].count - 1;
      if x = s.ch[c].tail then
        n.ch[c].tread := true;
        cover "tail read while older segments of its channel are unread" s.ch[c].count > 1;
      end;
      n.free[x] := true;
      n.g[x].st := FREE;
      undefine n.data[x];
      undefine n.lmem[x];
      if n.gc[c].last = x then
        n.gc[c].live := false;
      end;
    end;
    undefine n.rd[k];
    n.rd[k].v := false;
  end;

  -- Link SRAM edge t+1: each bank retires its oldest queued write
  for bb: bank_t do
    if s.lq[bb].n > 0 then
      w := s.lq[bb].e[0];
      if w.isnp then
        n.lmem[w.seg].np := w.np;
      else
        n.lmem[w.seg].next := w.next;
        n.lmem[w.seg].eop := w.eop;
        n.lmem[w.seg].err := w.err;
      end;
      for j := 1 to LINK_QUEUE_DEPTH do
        if j < LINK_QUEUE_DEPTH then
          n.lq[bb].e[j-1] := n.lq[bb].e[j];
        end;
      end;
      undefine n.lq[bb].e[LINK_QUEUE_DEPTH-1];
      n.lq[bb].n := s.lq[bb].n - 1;
    end;
  end;

  -- Walk engines: the link read launched at edge t returns in this cycle
  for k: lane_t do
    switch s.walk[k].st
    case WALK:
      c := s.walk[k].ch;
      x := s.walk[k].cur;
      l := LinkRead(x);
      istail := x = s.tc[k].tail;
      if istail then
        eop := s.tc[k].teop;
        err := s.tc[k].terr;
      else
        assert !isundefined(l.eop) "walk read an unwritten link entry";
        eop := l.eop;
        err := l.err;
      end;
      -- beat of segment x, in order
      assert !s.walk[k].geop "walk went past the end of its packet";
      assert !isundefined(s.walk[k].gnext) "walk found a segment that is not stored yet";
      assert s.walk[k].gnext = x "walk out of order";
      assert s.g[x].st != FREE & s.g[x].ch = c "walk reached a segment it does not own";
      assert eop = s.g[x].eop & err = s.g[x].err "wrong end-of-packet flags on a beat";
      n.walk[k].glast := x;
      if isundefined(s.g[x].next) then
        undefine n.walk[k].gnext;
      else
        n.walk[k].gnext := s.g[x].next;
      end;
      n.walk[k].geop := s.g[x].eop;
      assert n.aq[k].n > 0 "beat entry missing";
      assert n.aq[k].e[n.aq[k].n-1].seg = x & !n.aq[k].e[n.aq[k].n-1].meta "beat entry out of place";
      n.aq[k].e[n.aq[k].n-1].eop := eop;
      n.aq[k].e[n.aq[k].n-1].err := err;
      n.aq[k].e[n.aq[k].n-1].meta := true;
      if eop then
        WalkIdle(n, k);
        ended[k] := true;
      elsif istail then
        n.walk[k].st := WAIT;
        cover "walk waits at the tail" true;
      else
        assert !isundefined(l.next) "link entry without next pointer";
        want[k] := true;
        wseg[k] := l.next;
      end;
    case PEND:
      want[k] := true;
      wseg[k] := s.walk[k].cur;
    case WAIT:
      c := s.walk[k].ch;
      assert s.ch[c].tail = s.walk[k].cur "tail moved away from a waiting walk";
      if s.tc[k].teop then
        closing[k] := true;
      end;
    case CLOSING:
      closing[k] := true;
    else
    end;
  end;

  -- Read scheduler: at most one read per bank, streams alternate on conflict
  for k: lane_t do
    issue[k] := n.aq[k].n > 0 & stall != k + 1;
    if issue[k] then
      issue[k] := n.aq[k].e[0].meta;
    end;
  end;
  if issue[0] & issue[1] then
    if n.aq[0].e[0].kind = DATA & n.aq[1].e[0].kind = DATA then
      if BankOf(n.aq[0].e[0].seg) = BankOf(n.aq[1].e[0].seg) then
        issue[s.alternate ? 0 : 1] := false;
        n.alternate := !s.alternate;
      end;
    end;
  end;
  for bb: bank_t do
    readbank[bb] := false;
    usedbank[bb] := false;
    port[bb] := false;
    need[bb] := 0;
  end;
  for k: lane_t do
    if issue[k] then
      n.rd[k].v := true;
      n.rd[k].b := n.aq[k].e[0];
      if n.aq[k].e[0].kind = DATA then
        readbank[BankOf(n.aq[k].e[0].seg)] := true;
      end;
      for j := 1 to ADDRESS_QUEUE_DEPTH do
        if j < ADDRESS_QUEUE_DEPTH then
          n.aq[k].e[j-1] := n.aq[k].e[j];
        end;
      end;
      undefine n.aq[k].e[ADDRESS_QUEUE_DEPTH-1];
      n.aq[k].n := n.aq[k].n - 1;
    end;
  end;

  -- Closing beats
  for k: lane_t do
    if closing[k] then
      ClosingBeat(n, k);
      closing[k] := false;
    end;
  end;

  -- Queue manager: the refill results registered at edge t go into the heads
  -- ahead of this cycle's SOPs
  for e: engine_t do
    if s.res[e].v then
      c := s.res[e].ch;
      assert n.ch[c].heads < 2 "refill with both heads valid";
      n.ch[c].head[n.ch[c].heads] := s.res[e].seg;
      n.ch[c].heads := n.ch[c].heads + 1;
      landed[c] := true;
      landing[c] := s.res[e].seg;
      cover "refill fills a head" true;
    end;
    undefine n.res[e];
    n.res[e].v := false;
  end;

  -- Queue manager: the decisions of the second ingress stage, lane 0 first
  for k: lane_t do
    d := s.dec[k];
    if d.stored | d.cut then
      c := d.ch;
      if d.cut then
        Truncate(n, c, trunc, relnow);
      end;
    end;
    if d.stored then
      x := d.seg;

      -- link writes reserved at the lookup
      if d.link then
        cover "link write queued after its segment was read" s.g[d.tail].st = FREE;
        undefine w;
        w.seg := d.tail;
        w.isnp := false;
        w.next := x;
        w.eop := d.teop;
        w.err := d.terr;
        LinkPush(n, w);
      end;
      if d.np then
        undefine w;
        w.seg := d.newest;
        w.isnp := true;
        w.np := x;
        LinkPush(n, w);
      end;

      -- hand the segment to a walk waiting at the tail
      if !d.sop then
        for j: lane_t do
          if n.walk[j].st = WAIT & !handed[j] & enq[c] = 0 then
            if n.walk[j].ch = c then
              handed[j] := true;
              cover "segment handed in the cycle the walk reads the tail" s.walk[j].st = WALK;
              cover "segment handed to a waiting walk" true;
              cover "segment handed after the tail was freed" !d.link;
              want[j] := true;
              wseg[j] := x;
            end;
          end;
        end;
        if !d.link then
          assert handed[0] | handed[1] "segment for an empty channel with no walk waiting";
        end;
      end;

      -- ghost list of the channel
      if !isundefined(n.gc[c].last) then
        p := n.gc[c].last;
        if n.gc[c].live then
          n.g[p].next := x;
        end;
        for j: lane_t do
          if n.walk[j].st != IDLE then
            if n.walk[j].ch = c & !isundefined(n.walk[j].glast) & isundefined(n.walk[j].gnext) then
              if n.walk[j].glast = p then
                n.walk[j].gnext := x;
              end;
            end;
          end;
        end;
      end;
      n.gc[c].last := x;
      n.gc[c].live := true;

      n.ch[c].tail := x;
      n.ch[c].tread := false;
      n.ch[c].teop := d.eop;
      n.ch[c].terr := false;
      n.ch[c].count := n.ch[c].count + 1;
      enq[c] := enq[c] + 1;

      -- An SOP becomes a head only if it still may after the claims since its
      -- lookup. A next-packet field that the lookup wrote for it is then dead.
      if d.sop then
        head := n.ch[c].packets = n.ch[c].heads & n.ch[c].heads < 2;
        assert head | !d.append "head taken at the lookup but not at the update";
        assert !head | !EngineOn(c) "SOP became a head while a refill engine runs on its channel";
        if head then
          n.ch[c].head[n.ch[c].heads] := x;
          n.ch[c].heads := n.ch[c].heads + 1;
          if d.np then
            n.g[d.newest].dead := true;
          end;
        elsif !d.np then
          assert d.link & d.teop & d.tail = n.ch[c].newest "SOP neither a head nor named by its predecessor's link entry";
          cover "SOP named by the EOP link of a one-segment packet" true;
        end;
        n.ch[c].packets := n.ch[c].packets + 1;
        n.ch[c].newest := x;
        n.ch[c].early := false;
        sopnow[c] := true;
        sops[c] := sops[c] + 1;
        if isundefined(n.gc[c].unclaimed) then
          n.gc[c].unclaimed := x;
        else
          n.g[n.gc[c].newest].np := x;
        end;
        n.gc[c].newest := x;
      end;

      if d.eop then
        if !n.ch[c].early then
          Release(n, c, relnow);
        end;
        n.ch[c].early := false;
        n.ch[c].open := false;
      else
        n.ch[c].open := true;
      end;
    end;
    undefine n.dec[k];
    n.dec[k].stored := false;
    n.dec[k].cut := false;
  end;

  -- a walk at the tail of a truncated packet sends the closing beat
  for k: lane_t do
    if n.walk[k].st = WAIT & !handed[k] then
      if trunc[n.walk[k].ch] then
        cover "truncation in the cycle the walk reads the tail" s.walk[k].st = WALK;
        ClosingBeat(n, k);
      end;
    end;
  end;

  -- Link queue room at the edge where this cycle's decisions enter: the
  -- occupancy after the registered writes, less the retire at that edge
  for bb: bank_t do
    room[bb] := LINK_QUEUE_DEPTH - n.lq[bb].n + (n.lq[bb].n > 0 ? 1 : 0);
    reserved[bb] := 0;
  end;

  -- Decision and allocation, lane 0 first, against the lookup stage and the
  -- decisions of the cycle before. The framing state is read here: it changes
  -- only with the decisions, so the lookup and the bypass would give the same.
  for bb: bank_t do
    eligible[bb] := s.fidx[bb].v & !readbank[bb];
    for j: lane_t do
      if s.wr[j].v then
        if BankOf(s.wr[j].seg) = bb then
          eligible[bb] := false;
        end;
      end;
    end;
  end;
  for k: lane_t do
    if s.lk[k].v then
      view[s.lk[k].ch] := Bypass(s.lk[k].view, s.lk[k].ch);
    end;
  end;
  for k: lane_t do
    if rxv[k] then
      c := rxc[k];
      if !rxs[k] & n.ch[c].frame = CLOSED then
        -- framing drop
      elsif !rxs[k] & n.ch[c].frame = DROPPING then
        if rxe[k] then
          n.ch[c].frame := CLOSED;
        end;
      else
        v := view[c];
        n.dec[k].ch := c;
        if rxs[k] & n.ch[c].frame = OPEN then
          n.dec[k].cut := true;
          v.teop := true;
          v.terr := true;
        end;

        -- Link the tail only while its data is unread. A count above zero does not
        -- show this when the other lane has read a newer packet of the channel.
        -- The tail's own link entry names the SOP, with EOP, when the newest
        -- packet's only segment is that tail, so no next-packet field is written
        needlink := v.nonempty;
        append := rxs[k] & v.known & v.heads < 2;
        neednp := rxs[k] & !append;
        if neednp & needlink then
          neednp := v.newest != v.tail;
        end;
        for bb: bank_t do
          need[bb] := 0;
        end;
        if needlink then
          need[BankOf(v.tail)] := need[BankOf(v.tail)] + 1;
        end;
        if neednp then
          need[BankOf(v.newest)] := need[BankOf(v.newest)] + 1;
        end;
        ok := true;
        for bb: bank_t do
          if reserved[bb] + need[bb] > room[bb] then
            ok := false;
          end;
        end;

        found := false;
        for bb: bank_t do
          if !found & eligible[(bb + s.prefer) % BANKS] & !usedbank[(bb + s.prefer) % BANKS] then
            found := true;
            chosen := (bb + s.prefer) % BANKS;
          end;
        end;

        if found & ok then
          x := Address(chosen, s.fidx[chosen].i);
          usedbank[chosen] := true;
          assert Available(x) "allocated segment is not free";
          n.wr[k].v := true;
          n.wr[k].seg := x;
          n.g[x].st := INFLIGHT;
          n.g[x].ch := c;
          undefine n.g[x].next;
          n.g[x].eop := rxe[k];
          n.g[x].err := false;
          undefine n.g[x].np;
          n.g[x].rel := false;
          n.g[x].dead := false;
          for bb: bank_t do
            reserved[bb] := reserved[bb] + need[bb];
          end;

          n.dec[k].stored := true;
          n.dec[k].seg := x;
          n.dec[k].sop := rxs[k];
          n.dec[k].eop := rxe[k];
          n.dec[k].append := append;
          n.dec[k].link := needlink;
          n.dec[k].np := neednp;
          if needlink then
            if !v.fresh then
              assert s.g[v.tail].st != FREE "link write to a segment that was already freed";
            end;
            for j: lane_t do
              if s.rd[j].v then
                if s.rd[j].b.kind = DATA then
                  cover "tail linked at the edge of its data read" s.rd[j].b.seg = v.tail;
                end;
              end;
            end;
            n.dec[k].tail := v.tail;
            n.dec[k].teop := v.teop;
            n.dec[k].terr := v.terr;
          end;
          if neednp then
            n.dec[k].newest := v.newest;
          end;

          v.nonempty := true;
          v.tail := x;
          v.fresh := true;
          v.teop := rxe[k];
          v.terr := false;
          if rxs[k] then
            v.newest := x;
            if append then
              v.heads := v.heads + 1;
            else
              v.known := false;
            end;
          end;
          n.ch[c].frame := rxe[k] ? CLOSED : OPEN;
        else
          -- dropped: no eligible bank with room, or no link queue entry
          cover "drop for lack of a bank" !found;
          cover "drop truncates a stored packet" !rxs[k];
          if !rxs[k] then
            n.dec[k].cut := true;
            v.teop := true;
            v.terr := true;
          end;
          n.ch[c].frame := rxe[k] ? CLOSED : DROPPING;
        end;
        view[c] := v;
        if !n.dec[k].stored & !n.dec[k].cut then
          undefine n.dec[k].ch;
        end;
      end;
    end;
  end;

  -- A walk that is idle, or ended its packet in this cycle, takes the claim
  -- registered in its lane's packet register
  for k: lane_t do
    if s.pq[k].v & ended[k] & n.walk[k].st = IDLE & !want[k] then
      if s.pq[k].empty then
        if n.aq[k].n < ADDRESS_QUEUE_DEPTH then
          undefine e;
          e.kind := EMPTY;
          e.ch := s.pq[k].ch;
          e.eop := false;
          e.err := false;
          e.meta := true;
          BeatPush(n, k, e);
          undefine n.pq[k];
          n.pq[k].v := false;
        end;
      else
        x := s.pq[k].seg;
        n.walk[k].st := PEND;
        n.walk[k].ch := s.pq[k].ch;
        n.walk[k].cur := x;
        undefine n.walk[k].glast;
        n.walk[k].gnext := x;
        n.walk[k].geop := false;
        want[k] := true;
        wseg[k] := x;
        cover "walk takes a claim at the end of its packet" s.walk[k].st = WALK;
        undefine n.pq[k];
        n.pq[k].v := false;
      end;
    end;
  end;

  -- Refill engines free for a claim: resting, or in the cycle of their link
  -- data, whatever their channel
  for e: engine_t do
    spare[e] := s.eng[e].st != READING;
    started[e] := false;
  end;

  -- Lane order: the head request that has waited longer picks first, lane 0
  -- on a tie. A request that waits for its lane's packet register is not
  -- counted as presented yet. The RTL's lane holds three claimed packets and
  -- takes a request only when its claim will fit, so it never waits there.
  for k: lane_t do
    present[k] := s.req[k].v & !n.pq[k].v;
    served[k] := false;
  end;
  first := present[0] & present[1] & s.wait[1] > s.wait[0] ? 1 : 0;

  -- Claims after the enqueues, older head first, against the registered
  -- released count, into the lane's packet register. A claim that leaves a
  -- packet without a known head takes a free engine unless one runs on its
  -- channel, and waits in its register while none is free.
  for o: lane_t do
    lane := o = 0 ? first : 1 - first;
    peer := 1 - lane;
    if present[lane] then
      c := s.req[lane].ch;
      if s.ch[c].released - claimed[c] = 0 then
        if !isundefined(n.gc[c].unclaimed) then
          x := n.gc[c].unclaimed;
          assert !n.g[x].rel | relnow[x] "empty reply while a released packet waits";
        end;
        if present[peer] & n.req[peer].v then
          assert !(peer = first & s.req[peer].ch = c) "claim ahead of an older request of its channel";
        end;
        cover "empty reply" true;
        cover "empty reply to lane 1 behind a claim of lane 0" lane = 1 & claimed[c] = 1;
        n.pq[lane].v := true;
        n.pq[lane].empty := true;
        n.pq[lane].ch := c;
        undefine n.req[lane];
        n.req[lane].v := false;
        served[lane] := true;
      elsif n.ch[c].heads > 0 then
        lookup := claimed[c] = 0 & n.ch[c].packets > n.ch[c].heads & !EngineOn(c);
        found := !lookup;
        if lookup then
          for e: engine_t do
            if !found & spare[e] then
              found := true;
              engine := e;
            end;
          end;
        end;
        if found then
          x := n.ch[c].head[0];
          y := n.ch[c].head[n.ch[c].heads - 1];
          assert !isundefined(n.gc[c].unclaimed) "claim with no packet stored";
          assert n.gc[c].unclaimed = x "claim took a packet out of order";
          if present[peer] & n.req[peer].v then
            assert !(peer = first & s.req[peer].ch = c) "claim ahead of an older request of its channel";
          end;
          cover "both lanes claim one channel in one cycle" claimed[c] = 1;
          cover "claim and SOP on one channel in one cycle" sopnow[c];
          cover "claim while the lane's walk is busy" n.walk[lane].st != IDLE;
          cover "claim takes a refill result in the cycle it lands" landed[c] & x = landing[c];
          cover "claim while a refill engine runs on its channel" EngineOn(c);
          cover "older head of lane 1 claims before lane 0" lane = 1 & first = 1 & n.req[0].v;
          assert n.g[x].rel "claim took an unreleased packet";
          if x = n.gc[c].newest then
            undefine n.gc[c].unclaimed;
          else
            assert !isundefined(n.g[x].np) "ghost packet chain broken";
            n.gc[c].unclaimed := n.g[x].np;
          end;
          if n.ch[c].heads = 2 then
            n.ch[c].head[0] := n.ch[c].head[1];
          else
            undefine n.ch[c].head[0];
          end;
          undefine n.ch[c].head[1];
          n.ch[c].heads := n.ch[c].heads - 1;
          n.ch[c].packets := n.ch[c].packets - 1;
          n.ch[c].released := n.ch[c].released - 1;
          claimed[c] := claimed[c] + 1;
          n.pq[lane].v := true;
          n.pq[lane].empty := false;
          n.pq[lane].ch := c;
          n.pq[lane].seg := x;
          undefine n.req[lane];
          n.req[lane].v := false;
          served[lane] := true;

          -- the engine starts from the newest known head before the claims
          if lookup then
            undefine n.eng[engine];
            n.eng[engine].st := READING;
            n.eng[engine].ch := c;
            n.eng[engine].at := y;
            spare[engine] := false;
            started[engine] := true;
          end;
        end;
      else
        cover "claim waits for a refill result" EngineOn(c);
      end;
    end;

    -- cycles the lane's head has waited for its claim
    if present[lane] & !served[lane] then
      n.wait[lane] := s.wait[lane] < WAIT_LIMIT ? s.wait[lane] + 1 : WAIT_LIMIT;
    else
      n.wait[lane] := 0;
    end;
  end;

  -- Refill engines: the link data of a read launched at edge t is registered
  -- as a result. Unless a claim took the engine in this cycle, it reads on
  -- from the result while this cycle's claims leave its channel no other
  -- known head and a packet is left to look up.
  for e: engine_t do
    if s.eng[e].st = ANSWERED then
      c := s.eng[e].ch;
      x := s.eng[e].at;
      l := LinkRead(x);
      assert s.g[x].st != FREE "refill read of a freed segment";
      assert !s.g[x].dead "next-packet field of an SOP that became a head was read";
      assert !isundefined(s.g[x].np) "refill read ahead of the packet chain";
      assert !isundefined(l.eop) "refill read found no link entry";
      -- A one-segment packet's entry has EOP set, and its next pointer names
      -- the next packet
      if l.eop then
        y := l.next;
        cover "refill result from the next pointer of an entry with EOP" true;
      else
        assert !isundefined(l.np) "refill read found no next-packet field";
        y := l.np;
      end;
      assert y = s.g[x].np "refill read returned the wrong packet";
      n.res[e].v := true;
      n.res[e].ch := c;
      n.res[e].seg := y;
      if !started[e] then
        more := s.ch[c].packets >= s.ch[c].heads + 2 | sops[c] > 0;
        if more & (s.ch[c].heads = 0 | (s.ch[c].heads = 1 & claimed[c] > 0) | (s.ch[c].heads = 2 & claimed[c] = 2)) then
          n.eng[e].st := READING;
          n.eng[e].at := y;
        else
          undefine n.eng[e];
          n.eng[e].st := RESTING;
        end;
      end;
    end;
  end;

  -- Link read ports: refill first, then walk 0, then walk 1
  for e: engine_t do
    if s.eng[e].st = READING then
      b := BankOf(s.eng[e].at);
      if !port[b] then
        port[b] := true;
        n.eng[e].st := ANSWERED;
      end;
    end;
  end;
  -- A read's address queue entry goes in at its first try, whether or not
  -- the read gets its port
  for k: lane_t do
    if want[k] then
      b := BankOf(wseg[k]);
      queued := s.walk[k].st = PEND & s.walk[k].queued;
      if !queued & n.aq[k].n < ADDRESS_QUEUE_DEPTH then
        undefine e;
        e.kind := DATA;
        e.seg := wseg[k];
        e.ch := n.walk[k].ch;
        e.meta := false;
        BeatPush(n, k, e);
        queued := true;
        cover "address queue entry ahead of its link read" port[b];
      end;
      n.walk[k].cur := wseg[k];
      if queued & !port[b] then
        port[b] := true;
        n.walk[k].st := WALK;
        undefine n.walk[k].queued;
      else
        n.walk[k].st := PEND;
        n.walk[k].queued := queued;
      end;
    end;
  end;

  -- Request lanes: ready while the lane's request register is empty
  if q0 != 0 then
    n.req[0].v := true;
    n.req[0].ch := q0 - 1;
  end;
  if q1 != 0 then
    n.req[1].v := true;
    n.req[1].ch := q1 - 1;
  end;

  -- Early release and XOFF, from the registered counts
  complete := false;
  for cc: channel_t do
    if s.ch[cc].packets > (s.ch[cc].open & s.ch[cc].packets > 0 ? 1 : 0) then
      complete := true;
    end;
  end;
  fc := FreeCount();
  thr := fc;
  for i := 1 to SHIFT + 1 do
    if i > 1 then
      thr := thr / 2;
    end;
  end;
  if thr > CAP then thr := CAP; end;
  if thr < 1 then thr := 1; end;
  low := thr > HYSTERESIS ? thr - HYSTERESIS : 1;
  if low < 1 then low := 1; end;
  for cc: channel_t do
    if n.ch[cc].open & !n.ch[cc].early & s.ch[cc].xoff & (s.ch[cc].count >= CAP | !complete) then
      n.ch[cc].early := true;
      cover "early release" true;
      Release(n, cc, relnow);
    end;
    if s.ch[cc].count >= thr then
      n.ch[cc].xoff := true;
    elsif s.ch[cc].count < low then
      n.ch[cc].xoff := false;
    end;
  end;

  -- Free index of each bank, one cycle behind the bitmap
  for bb: bank_t do
    undefine n.fidx[bb];
    n.fidx[bb].v := false;
    for i := INDICES-1 to 0 by -1 do
      if Present(bb, i) & Available(Address(bb, i)) then
        n.fidx[bb].v := true;
        n.fidx[bb].i := i;
      end;
    end;
  end;

  -- Cycles without any input from the environment
  if rx = 0 & rq = 0 & stall = 0 then
    if s.quiet < QUIET_LIMIT then
      n.quiet := s.quiet + 1;
    end;
  else
    n.quiet := 0;
  end;

  -- Bank priority for the next cycle: most free segments first
  n.prefer := FreeIn(1) > FreeIn(0) ? 1 : 0;

  -- Each walk's copy of its channel's tail, from the state after this
  -- cycle's update
  for k: lane_t do
    undefine n.tc[k];
    if n.walk[k].st != IDLE then
      c := n.walk[k].ch;
      if !isundefined(n.ch[c].tail) then
        n.tc[k].tail := n.ch[c].tail;
        n.tc[k].teop := n.ch[c].teop;
        n.tc[k].terr := n.ch[c].terr;
      end;
    end;
  end;

  -- Idle fields
  for cc: channel_t do
    if n.ch[cc].packets = 0 then
      undefine n.ch[cc].newest;
    end;
    if isundefined(n.gc[cc].unclaimed) then
      undefine n.gc[cc].newest;
    end;
  end;
  for xx: segment_t do
    if n.g[xx].st = FREE then
      undefine n.g[xx].ch;
      undefine n.g[xx].next;
      undefine n.g[xx].eop;
      undefine n.g[xx].err;
      undefine n.g[xx].np;
      undefine n.g[xx].rel;
      undefine n.g[xx].dead;
    end;
  end;

  s := n;
end;
end;

-- Checks on the whole state

function OwnedBy(c: channel_t): count_t;
var
  m: count_t;
begin
  m := 0;
  for x: segment_t do
    if s.g[x].st = STORED then
      if s.g[x].ch = c then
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
    if s.g[x].st = STORED then
      if x != s.ch[s.g[x].ch].tail then
        l := LinkRead(x);
        if isundefined(s.g[x].next) | isundefined(l.next) | isundefined(l.eop) then
          return false;
        end;
        if l.next != s.g[x].next | l.eop != s.g[x].eop | l.err != s.g[x].err then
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
  if s.ch[c].tread then
    return true;
  end;
  x := s.ch[c].tail;
  return s.g[x].st = STORED & s.g[x].ch = c & s.g[x].eop = s.ch[c].teop & s.g[x].err = s.ch[c].terr;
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
  done := isundefined(s.gc[c].unclaimed);
  if !done then
    x := s.gc[c].unclaimed;
  end;
  while !done do
    m := m + 1;
    if s.g[x].rel then
      r := r + 1;
    end;
    if x = s.gc[c].newest then
      done := true;
    elsif isundefined(s.g[x].np) | m = SEGMENTS then
      return false;
    else
      x := s.g[x].np;
    end;
  end;
  if m != s.ch[c].packets | r != s.ch[c].released then
    return false;
  end;
  if s.ch[c].heads >= 1 then
    if isundefined(s.gc[c].unclaimed) then
      return false;
    end;
    if s.ch[c].head[0] != s.gc[c].unclaimed then
      return false;
    end;
  end;
  if s.ch[c].heads = 2 then
    if isundefined(s.g[s.ch[c].head[0]].np) then
      return false;
    end;
    if s.ch[c].head[1] != s.g[s.ch[c].head[0]].np then
      return false;
    end;
  end;
  return true;
end;

invariant "bitmap matches ownership"
  forall x: segment_t do Available(x) = (s.g[x].st = FREE) end;

invariant "segment count matches ownership"
  forall c: channel_t do s.ch[c].count = OwnedBy(c) end;

invariant "every linked segment points at its successor"
  LinksIntact();

invariant "tail metadata matches the stored tail"
  forall c: channel_t do TailIntact(c) end;

invariant "heads and packet counts match the stored packets"
  forall c: channel_t do PacketsIntact(c) end;

invariant "a channel without a known head has a refill engine"
  forall c: channel_t do
    (s.ch[c].packets > 0 & s.ch[c].heads + Pending(c) = 0) -> EngineOn(c)
  end;

invariant "at most one refill engine per channel"
  forall e: engine_t do forall f: engine_t do
    (e != f & s.eng[e].st != RESTING & s.eng[f].st != RESTING) -> s.eng[e].ch != s.eng[f].ch
  end end;

-- Deadlock: once the environment has been quiet for QUIET_LIMIT cycles, every
-- walk has ended or waits at the tail of an open packet for the receiver,
-- every other claim is served, and every queue is empty.
function Settled(): boolean;
begin
  for k: lane_t do
    if ((s.req[k].v | s.pq[k].v) & s.walk[k].st != WAIT) | s.aq[k].n != 0 | s.rd[k].v | s.wr[k].v | s.lk[k].v | s.dec[k].stored | s.dec[k].cut then
      return false;
    end;
    if s.walk[k].st = WAIT then
      if !s.ch[s.walk[k].ch].open | s.ch[s.walk[k].ch].teop then
        return false;
      end;
    elsif s.walk[k].st != IDLE then
      return false;
    end;
  end;
  for b: bank_t do
    if s.lq[b].n != 0 then
      return false;
    end;
  end;
  for e: engine_t do
    if s.eng[e].st != RESTING | s.res[e].v then
      return false;
    end;
  end;
  for c: channel_t do
    if s.ch[c].packets > 0 & s.ch[c].heads = 0 then
      return false;
    end;
  end;
  return true;
end;

invariant "a claim waits at most CLAIM_WAIT cycles"
  forall k: lane_t do s.wait[k] <= CLAIM_WAIT end;

invariant "no deadlock: a quiet environment lets every claimed packet end"
  s.quiet = QUIET_LIMIT -> Settled();
