-- Patuxent-PB link write load on the shared write pool

-- Tails and newest packets are forgotten only between cycles. Within a cycle
-- this would only remove writes and leave the same owed segments.

const
  CHANNELS: 3;
  BANKS: 3;
  SPARE: 7;
  POOL: 2 * CHANNELS + SPARE;

type
  channel_t: scalarset(CHANNELS);
  bank_t: scalarset(BANKS);
  count_t: 0..POOL;
  writes_t: 0..4;
  segment_t: enum { CONTINUATION, SOP_HEAD, SOP_NEXT_PACKET };
  load_t: array[bank_t] of writes_t;

  -- writes a channel owes, with the bank of each owed segment
  channel_state_t: record
    tail_owed: boolean;
    tail: bank_t;
    newest_owed: boolean;
    newest: bank_t;
    same: boolean;
  end;

var
  ch: array[channel_t] of channel_state_t;
  waiting: array[bank_t] of count_t;
  chosen: array[bank_t] of boolean;

-- Store one segment and send the writes it owes
procedure Store(c: channel_t; b: bank_t; kind: segment_t; var entering: load_t);
begin
  if ch[c].tail_owed then
    entering[ch[c].tail] := entering[ch[c].tail] + 1;
  end;

  if kind = SOP_NEXT_PACKET & ch[c].newest_owed then
    if ch[c].same then
      cover "next-packet write left out behind a one-segment packet" true;
    else
      entering[ch[c].newest] := entering[ch[c].newest] + 1;
    end;
  end;

  ch[c].tail_owed := true;
  ch[c].tail := b;
  if kind = CONTINUATION then
    ch[c].same := false;
  else
    ch[c].newest_owed := true;
    ch[c].newest := b;
    ch[c].same := true;
  end;
end;

-- Check the pool, then the edge
procedure Edge(var entering: load_t);
var
  total: 0..POOL + 8;
begin
  total := 0;
  for b: bank_t do
    total := total + waiting[b] + entering[b];
    cover "four writes to one bank in one cycle" entering[b] = 4;
  end;
  assert total <= POOL "link write pool overflow";

  for b: bank_t do
    if waiting[b] > 0 then
      waiting[b] := waiting[b] - 1;
    end;
    waiting[b] := waiting[b] + entering[b];
    chosen[b] := false;
  end;
end;

startstate "reset"
begin
  for c: channel_t do
    ch[c].tail_owed := false;
    undefine ch[c].tail;
    ch[c].newest_owed := false;
    undefine ch[c].newest;
    ch[c].same := false;
  end;
  for b: bank_t do
    waiting[b] := 0;
    chosen[b] := false;
  end;
end;

rule "no segment"
  true
==>
var
  entering: load_t;
begin
  clear entering;
  Edge(entering);
end;

ruleset c: channel_t; b: bank_t; kind: segment_t do
rule "one segment"
  !chosen[b]
==>
var
  entering: load_t;
begin
  clear entering;
  Store(c, b, kind, entering);
  Edge(entering);
  chosen[b] := true;
end;
end;

-- Writer 1 comes after writer 0, so on one channel it links behind writer 0
ruleset c0: channel_t; b0: bank_t; kind0: segment_t;
        c1: channel_t; b1: bank_t; kind1: segment_t do
rule "two segments"
  !chosen[b0] & !chosen[b1] & b0 != b1
==>
var
  entering: load_t;
begin
  clear entering;
  Store(c0, b0, kind0, entering);
  Store(c1, b1, kind1, entering);
  Edge(entering);
  chosen[b0] := true;
  chosen[b1] := true;
end;
end;

-- Tail read for egress
ruleset c: channel_t do
rule "forget tail"
  ch[c].tail_owed
==>
begin
  ch[c].tail_owed := false;
  undefine ch[c].tail;
  ch[c].same := false;
end;
end;

-- Newest packet claimed
ruleset c: channel_t do
rule "forget newest"
  ch[c].newest_owed
==>
begin
  ch[c].newest_owed := false;
  undefine ch[c].newest;
  ch[c].same := false;
end;
end;
