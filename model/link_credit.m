-- Credit flow control on one link between two crosspoints, one rule per clock edge.

const
  RING: 1;                      -- macro words per channel, cut down from 16
  HOL_DEPTH: 1;
  NVC: 2;
  NSRC: 2;                      -- inputs of the sender that contend for the link
  HOLD_OFF: 4;                  -- edges without a grant after reset
  STALL_MAX: 3;

  CAP: RING + HOL_DEPTH;
  NPAIR: NSRC * NVC;
  SEQ_MAX: CAP + 2;

type
  Vc: 0..NVC-1;
  Src: 0..NSRC-1;
  Pair: 0..NPAIR-1;
  Seq: 0..SEQ_MAX;
  Slot: 0..CAP-1;

  Flit: record
    vc: Vc;
    src: Src;
    legal: boolean;
    seq: Seq;
  end;

  Entry: record
    src: Src;
    seq: Seq;
  end;

var
  -- sending output
  cnt: array [Vc] of 0..CAP;
  lim: array [Vc] of 0..CAP + 1;
  order: array [Pair] of Pair;  -- least recently granted first
  holdOff: 0..HOLD_OFF;
  next: array [Src] of array [Vc] of Seq;  -- relative to the next expected
  linkValid: boolean;
  link: Flit;

  -- receiving input
  rxReset: boolean;             -- its reset releases a cycle later
  irValid: boolean;
  ir: Flit;
  fill: array [Vc] of 0..CAP;
  buf: array [Vc] of array [Slot] of Entry;  -- oldest first, the head-of-line part leaves
  owed: array [Vc] of 0..CAP;
  credit: array [Vc] of boolean;
  stall: 0..STALL_MAX;

-- HELPERS

function Limit(v: Vc): 0..CAP;
begin
  if lim[v] < CAP then
    return lim[v];
  end;
  return CAP;
end;

procedure ClearFlit(var f: Flit);
begin
  undefine f;
end;

-- Every flit carries its distance from the next flit expected of its source
-- and channel, so the check always expects 0.
procedure Advance(s: Src; v: Vc);
begin
  for k: Slot do
    if k < fill[v] & buf[v][k].src = s then
      assert buf[v][k].seq > 0 "duplicated flit in buffer";
      buf[v][k].seq := buf[v][k].seq - 1;
    end;
  end;
  if irValid & ir.legal & ir.src = s & ir.vc = v then
    assert ir.seq > 0 "duplicated flit in input register";
    ir.seq := ir.seq - 1;
  end;
  if linkValid & link.legal & link.src = s & link.vc = v then
    assert link.seq > 0 "duplicated flit on the link";
    link.seq := link.seq - 1;
  end;
  assert next[s][v] > 0 "flit sent twice";
  next[s][v] := next[s][v] - 1;
end;

procedure Reset(late: boolean);
begin
  for v: Vc do
    cnt[v] := 0;
    fill[v] := 0;
    undefine buf[v];
    owed[v] := 0;
    credit[v] := false;
    for s: Src do
      next[s][v] := 0;
    end;
  end;
  for p: Pair do
    order[p] := p;
  end;
  holdOff := HOLD_OFF;
  linkValid := false;
  undefine link;
  irValid := false;
  undefine ir;
  rxReset := late;
  stall := 0;
end;

-- START

startstate
begin
  for v: Vc do
    lim[v] := CAP;
  end;
  Reset(false);
end;

-- CLOCK EDGE

-- Each source offers a flit on one channel or nothing; code 2v+1 marks it legal,
-- 2v+2 illegal. The receiver's head may leave on each channel.
ruleset o0: 0..2 * NVC; o1: 0..2 * NVC; l0: boolean; l1: boolean do
rule "edge"
  (!l0 | fill[0] > 0) & (!l1 | fill[1] > 0)
==>
var
  offer: array [Src] of 0..2 * NVC;
  leave: array [Vc] of boolean;
  gpos: 0..NPAIR;
  gpair: Pair;
  gvc: Vc;
  gsrc: Src;
  inc: array [Vc] of 0..2;
  c: 0..CAP + 1;
  waiting: boolean;
begin
  offer[0] := o0;
  offer[1] := o1;
  leave[0] := l0;
  leave[1] := l1;

  -- credits reach the sender
  for v: Vc do
    if credit[v] then
      assert cnt[v] > 0 "credit with nothing outstanding";
      cnt[v] := cnt[v] - 1;
    end;
  end;

  -- receiver takes the link flit
  for v: Vc do
    inc[v] := 0;
  end;
  if rxReset then
    assert !linkValid "flit sent into a reset input";
  end;

  -- head-of-line entries leave in order
  for v: Vc do
    if leave[v] then
      assert buf[v][0].seq = 0 "order or data error";
      gsrc := buf[v][0].src;
      for k: Slot do
        if k + 1 < fill[v] then
          buf[v][k] := buf[v][k + 1];
        else
          undefine buf[v][k];
        end;
      end;
      fill[v] := fill[v] - 1;
      inc[v] := inc[v] + 1;
      Advance(gsrc, v);
    end;
  end;

  -- input register: drop with credit, or store
  if irValid then
    if !ir.legal then
      inc[ir.vc] := inc[ir.vc] + 1;
    else
      assert fill[ir.vc] < CAP "flit into a full channel";
      buf[ir.vc][fill[ir.vc]].src := ir.src;
      buf[ir.vc][fill[ir.vc]].seq := ir.seq;
      fill[ir.vc] := fill[ir.vc] + 1;
    end;
  end;
  irValid := linkValid;
  if linkValid then
    ir := link;
  else
    undefine ir;
  end;

  -- owed credits, one per channel per cycle on a registered wire
  for v: Vc do
    assert owed[v] + inc[v] <= CAP "owed credit overflow";
    owed[v] := owed[v] + inc[v];
    if owed[v] > 0 & !rxReset then
      credit[v] := true;
      owed[v] := owed[v] - 1;
    else
      credit[v] := false;
    end;
  end;
  rxReset := false;

  -- sender: least recently granted offer with a credit
  gpos := NPAIR;
  for k: Pair do
    if gpos = NPAIR & holdOff = 0 & offer[order[k] / NVC] != 0
       & (offer[order[k] / NVC] - 1) / 2 = order[k] % NVC
       & cnt[order[k] % NVC] < Limit(order[k] % NVC) then
      gpos := k;
      gpair := order[k];
    end;
  end;
  waiting := exists v: Vc do exists s: Src do
    offer[s] != 0 & (offer[s] - 1) / 2 = v & cnt[v] < Limit(v)
  end end;
  if holdOff > 0 then
    holdOff := holdOff - 1;
  end;
  if gpos = NPAIR then
    linkValid := false;
    undefine link;
    if waiting & holdOff = 0 then
      assert stall < STALL_MAX "offer with a credit never granted";
      stall := stall + 1;
    end;
  else
    stall := 0;
    gsrc := gpair / NVC;
    gvc := gpair % NVC;
    for k: Pair do
      if k >= gpos & k < NPAIR - 1 then
        order[k] := order[k + 1];
      end;
    end;
    order[NPAIR - 1] := gpair;
    c := cnt[gvc] + 1;
    assert c <= CAP "sender over-commit";
    cnt[gvc] := c;
    linkValid := true;
    link.vc := gvc;
    link.src := gsrc;
    link.legal := (offer[gsrc] - 1) % 2 = 0;
    if link.legal then
      link.seq := next[gsrc][gvc];
      next[gsrc][gvc] := next[gsrc][gvc] + 1;
    else
      undefine link.seq;
    end;
  end;
end;
end;

-- LIMIT WRITE AND CORE RESET

ruleset v: Vc; value: 0..CAP + 1 do
rule "credit limit write"
  lim[v] != value
==>
begin
  lim[v] := value;
end;
end;

ruleset late: boolean do
rule "core reset"
  true
==>
begin
  Reset(late);
end;
end;

-- PROPERTIES

function Held(v: Vc): 0..2 * CAP + 4;
var
  n: 0..2 * CAP + 4;
begin
  n := fill[v] + owed[v];
  if credit[v] then
    n := n + 1;
  end;
  if irValid & ir.vc = v then
    n := n + 1;
  end;
  if linkValid & link.vc = v then
    n := n + 1;
  end;
  return n;
end;

invariant "credits conserved"
  forall v: Vc do cnt[v] = Held(v) end;

invariant "occupancy within capacity"
  forall v: Vc do
    fill[v] + (irValid & ir.vc = v ? 1 : 0) <= CAP
  end;
