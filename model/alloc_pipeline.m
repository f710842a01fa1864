-- Allocation pipeline of one crosspoint, one rule per clock edge.

const
  HOL_DEPTH: 2;                 -- head-of-line entries per channel
  RING: 2;                      -- macro words per channel, cut down from 16
  NIN: 2;                       -- inputs contending for the one output
  NVC: 2;
  CAP_OUT: 2;                   -- downstream buffer per channel
  SINGLE_CHANNEL: false;        -- input 0 sends on channel 0 only
  BACKLOG: false;               -- other inputs than the watched one never run dry
  DROPS: true;                  -- senders may send illegal flits
  LIMIT_WRITES: true;
  CANCEL_ON_CANCELLED: false;   -- a cancelled winner counts as refused
  WATCH_IN: 0;
  WATCH_VC: 0;
  WAIT_MAX: 12;                 -- grants to others while the watched flit waits
  STALL_MAX: 3;                 -- edges without a grant while a head has credit

  CAP_IN: RING + HOL_DEPTH;
  NPAIR: NIN * NVC;
  OWED_MAX: CAP_IN;
  SEQ_MAX: CAP_IN + 1;
  CHOICES: 2 * NVC + 1;
  CODES: NIN = 2 ? CHOICES * CHOICES : CHOICES * CHOICES * CHOICES;

type
  Inp: 0..NIN-1;
  Vc: 0..NVC-1;
  Pair: 0..NPAIR-1;
  Seq: 0..SEQ_MAX;
  HolIdx: 0..HOL_DEPTH-1;

  Chan: record
    ringCnt: 0..RING;
    ring: array [0..RING-1] of Seq;
    holCnt: 0..HOL_DEPTH;
    hol: array [HolIdx] of Seq;
    owed: 0..OWED_MAX;
    credit: boolean;            -- registered credit wire
    srcCredits: 0..CAP_IN;      -- upstream sender's view
    srcNext: Seq;               -- next sequence number, relative to the next expected
  end;

  Input: record
    irValid: boolean;
    irVc: Vc;
    irLegal: boolean;
    irSeq: Seq;
    rdValid: boolean;           -- read issued at the last edge
    rdVc: Vc;
    rdPtr: Vc;
    winValid: boolean;          -- winner register
    winVc: Vc;
    winIdx: HolIdx;
    prevValid: boolean;         -- winner of the cycle before
    prevVc: Vc;
    prevReq: boolean;           -- it was not cancelled
    gntValid: boolean;          -- grant bit, for the previous winner
    gntVc: Vc;
    rr: Vc;
    ch: array [Vc] of Chan;
  end;

var
  inp: array [Inp] of Input;
  order: array [Pair] of Pair;  -- least recently granted first
  cnt: array [Vc] of 0..CAP_OUT;
  lim: array [Vc] of 0..CAP_OUT + 1;
  orValid: boolean;
  orVc: Vc;
  down: array [Vc] of 0..CAP_OUT;
  downCredit: array [Vc] of boolean;
  wait: 0..WAIT_MAX;
  stall: 0..STALL_MAX;

-- COMBINATIONAL VALUES OF THE CURRENT CYCLE

function Limit(v: Vc): 0..CAP_OUT;
begin
  if lim[v] < CAP_OUT then
    return lim[v];
  end;
  return CAP_OUT;
end;

function Hint(v: Vc): boolean;
begin
  return cnt[v] < Limit(v);
end;

function Cancelled(i: Inp): boolean;
begin
  if !inp[i].winValid | !inp[i].prevValid | inp[i].gntValid then
    return false;
  end;
  if inp[i].prevVc != inp[i].winVc then
    return false;
  end;
  return inp[i].prevReq | CANCEL_ON_CANCELLED;
end;

function Requests(i: Inp): boolean;
begin
  return inp[i].winValid & !Cancelled(i);
end;

function Eligible(i: Inp): boolean;
begin
  return Requests(i) & cnt[inp[i].winVc] < Limit(inp[i].winVc);
end;

function Sender(): 0..NIN;
begin
  for i: Inp do
    if inp[i].gntValid then
      return i;
    end;
  end;
  return NIN;
end;

function Backlogged(i: Inp): boolean;
begin
  return BACKLOG & i != WATCH_IN;
end;

-- RELATIVE SEQUENCE NUMBERS

-- Every flit of a channel carries its distance from the next flit that the
-- output expects, so the checker always expects 0 and no counter wraps.
procedure Advance(i: Inp; v: Vc);
begin
  alias c: inp[i].ch[v] do
    for k: 0..RING-1 do
      if k < c.ringCnt then
        assert c.ring[k] > 0 "duplicated flit in ring";
        c.ring[k] := c.ring[k] - 1;
      end;
    end;
    for k: HolIdx do
      if k < c.holCnt then
        assert c.hol[k] > 0 "duplicated flit in head-of-line entry";
        c.hol[k] := c.hol[k] - 1;
      end;
    end;
    assert c.srcNext > 0 "flit sent twice";
    c.srcNext := c.srcNext - 1;
  end;
  if inp[i].irValid & inp[i].irLegal & inp[i].irVc = v then
    assert inp[i].irSeq > 0 "duplicated flit in input register";
    inp[i].irSeq := inp[i].irSeq - 1;
  end;
end;

-- ONE INPUT AT ONE EDGE

procedure InputEdge(i: Inp; granted: boolean; cancel: boolean; hint: array [Vc] of boolean;
                    send: 0..2 * NVC);
var
  v: Vc;
  owedInc: array [Vc] of 0..2;
  readable: array [Vc] of 0..RING;
  exclVc: Vc;
  excl: boolean;
  cand: array [Vc] of 0..HOL_DEPTH;
  picked: boolean;
  pv: Vc;
  sendVc: Vc;
  pending: boolean;
begin
  alias x: inp[i] do
    for w: Vc do
      owedInc[w] := 0;
    end;

    -- entry granted at the last edge leaves
    if x.gntValid then
      v := x.gntVc;
      assert x.ch[v].holCnt > 0 "grant of an empty channel";
      assert Backlogged(i) | x.ch[v].hol[0] = 0 "order or data error at the output";
      for k: HolIdx do
        if k + 1 < x.ch[v].holCnt then
          x.ch[v].hol[k] := x.ch[v].hol[k + 1];
        else
          undefine x.ch[v].hol[k];
        end;
      end;
      x.ch[v].holCnt := x.ch[v].holCnt - 1;
      owedInc[v] := owedInc[v] + 1;
      if !Backlogged(i) then
        Advance(i, v);
      end;
    end;

    -- read issued at the last edge lands if an entry is free
    if x.rdValid & Backlogged(i) then
      v := x.rdVc;
      if x.ch[v].holCnt < HOL_DEPTH then
        x.ch[v].hol[x.ch[v].holCnt] := 0;
        x.ch[v].holCnt := x.ch[v].holCnt + 1;
      end;
    elsif x.rdValid then
      v := x.rdVc;
      assert x.ch[v].ringCnt > 0 "read of an empty ring";
      if x.ch[v].holCnt < HOL_DEPTH then
        x.ch[v].hol[x.ch[v].holCnt] := x.ch[v].ring[0];
        x.ch[v].holCnt := x.ch[v].holCnt + 1;
        for k: 0..RING-1 do
          if k + 1 < x.ch[v].ringCnt then
            x.ch[v].ring[k] := x.ch[v].ring[k + 1];
          else
            undefine x.ch[v].ring[k];
          end;
        end;
        x.ch[v].ringCnt := x.ch[v].ringCnt - 1;
      end;
    end;

    for w: Vc do
      if Backlogged(i) then
        readable[w] := 1;
      else
        readable[w] := x.ch[w].ringCnt;
      end;
    end;

    -- input register: drop, bypass or ring write
    if x.irValid then
      v := x.irVc;
      if !x.irLegal then
        owedInc[v] := owedInc[v] + 1;
      elsif x.ch[v].ringCnt = 0 & x.ch[v].holCnt < HOL_DEPTH then
        x.ch[v].hol[x.ch[v].holCnt] := x.irSeq;
        x.ch[v].holCnt := x.ch[v].holCnt + 1;
      else
        assert x.ch[v].ringCnt < RING "input buffer over-commit";
        x.ch[v].ring[x.ch[v].ringCnt] := x.irSeq;
        x.ch[v].ringCnt := x.ch[v].ringCnt + 1;
      end;
    end;

    -- speculative read: assume the pending request is granted
    x.rdValid := false;
    undefine x.rdVc;
    for k: Vc do
      v := (x.rdPtr + k) % NVC;
      pending := x.winValid & !cancel & x.winVc = v;
      if !x.rdValid & readable[v] > 0 & (x.ch[v].holCnt < HOL_DEPTH | pending) then
        x.rdValid := true;
        x.rdVc := v;
        x.rdPtr := (v + 1) % NVC;
      end;
    end;

    -- input stage
    excl := x.winValid & !cancel;
    if excl then
      exclVc := x.winVc;
      if x.gntValid & x.gntVc = x.winVc then
        assert x.winIdx = 1 "early request not behind the granted entry";
      else
        assert x.winIdx = 0 "pending request not the oldest entry";
      end;
    end;
    for w: Vc do
      if excl & w = exclVc then
        cand[w] := 1;
      else
        cand[w] := 0;
      end;
    end;
    picked := false;
    for k: Vc do
      v := (x.rr + k) % NVC;
      if !picked & cand[v] < x.ch[v].holCnt & hint[v] then
        picked := true;
        pv := v;
      end;
    end;

    x.prevValid := x.winValid;
    x.prevReq := x.winValid & !cancel;
    if x.winValid then
      x.prevVc := x.winVc;
    else
      undefine x.prevVc;
    end;
    x.gntValid := granted;
    if granted then
      x.gntVc := x.winVc;
    else
      undefine x.gntVc;
    end;
    if picked then
      x.winValid := true;
      x.winVc := pv;
      x.winIdx := cand[pv];
      x.rr := (pv + 1) % NVC;
    else
      x.winValid := false;
      undefine x.winVc;
      undefine x.winIdx;
    end;

    -- owed credits, one per channel per cycle
    for w: Vc do
      if Backlogged(i) then
        owedInc[w] := 0;
      end;
      if x.ch[w].credit then
        x.ch[w].srcCredits := x.ch[w].srcCredits + 1;
      end;
      assert x.ch[w].owed + owedInc[w] <= OWED_MAX "owed credit overflow";
      x.ch[w].owed := x.ch[w].owed + owedInc[w];
      if x.ch[w].owed > 0 then
        x.ch[w].credit := true;
        x.ch[w].owed := x.ch[w].owed - 1;
      else
        x.ch[w].credit := false;
      end;
    end;

    -- upstream sender
    if send = 0 then
      x.irValid := false;
      undefine x.irVc;
      undefine x.irLegal;
      undefine x.irSeq;
    else
      sendVc := (send - 1) % NVC;
      x.irValid := true;
      x.irVc := sendVc;
      x.irLegal := send <= NVC;
      x.ch[sendVc].srcCredits := x.ch[sendVc].srcCredits - 1;
      if x.irLegal then
        x.irSeq := x.ch[sendVc].srcNext;
        x.ch[sendVc].srcNext := x.ch[sendVc].srcNext + 1;
      else
        undefine x.irSeq;
      end;
    end;
  end;
end;

-- SENDER CHOICES

-- 0 is idle, 1..NVC a legal flit on channel choice-1, the rest an illegal one.
function CanSend(i: Inp; choice: 0..2 * NVC): boolean;
var
  v: Vc;
begin
  if choice = 0 then
    return true;
  end;
  if Backlogged(i) then
    return false;
  end;
  v := (choice - 1) % NVC;
  if inp[i].ch[v].srcCredits = 0 then
    return false;
  end;
  if SINGLE_CHANNEL & i = WATCH_IN then
    return choice = 1;
  end;
  if !DROPS & choice > NVC then
    return false;
  end;
  return true;
end;

-- START

startstate
begin
  for i: Inp do
    alias x: inp[i] do
      x.irValid := false;
      undefine x.irVc;
      undefine x.irLegal;
      undefine x.irSeq;
      x.rdValid := false;
      undefine x.rdVc;
      x.rdPtr := 0;
      x.winValid := false;
      undefine x.winVc;
      undefine x.winIdx;
      x.prevValid := false;
      undefine x.prevVc;
      x.prevReq := false;
      x.gntValid := false;
      undefine x.gntVc;
      x.rr := 0;
      for v: Vc do
        x.ch[v].ringCnt := 0;
        undefine x.ch[v].ring;
        x.ch[v].holCnt := 0;
        undefine x.ch[v].hol;
        x.ch[v].owed := 0;
        x.ch[v].credit := false;
        x.ch[v].srcCredits := CAP_IN;
        x.ch[v].srcNext := 0;
      end;
    end;
  end;
  for p: Pair do
    order[p] := p;
  end;
  for v: Vc do
    cnt[v] := 0;
    lim[v] := CAP_OUT;
    down[v] := 0;
    downCredit[v] := false;
  end;
  orValid := false;
  undefine orVc;
  wait := 0;
  stall := 0;
end;

-- CLOCK EDGE

function Choice(code: 0..CODES - 1; i: Inp): 0..2 * NVC;
var
  c: 0..CODES - 1;
begin
  c := code;
  for k: Inp do
    if k < i then
      c := c / CHOICES;
    end;
  end;
  return c % CHOICES;
end;

function CanSendAll(code: 0..CODES - 1): boolean;
begin
  return forall i: Inp do CanSend(i, Choice(code, i)) end;
end;

ruleset code: 0..CODES - 1; f0: boolean; f1: boolean do
rule "edge"
  CanSendAll(code) & (!f0 | down[0] > 0) & (!f1 | down[1] > 0)
==>
var
  hint: array [Vc] of boolean;
  cancel: array [Inp] of boolean;
  req: array [Inp] of boolean;
  winner: 0..NIN;
  gpos: Pair;
  gpair: Pair;
  gvc: Vc;
  from: 0..NIN;
  free: array [Vc] of boolean;
  c: 0..CAP_OUT + 1;
  d: 0..CAP_OUT + 1;
  watchWaits: boolean;
begin
  -- output stage: least recently granted eligible pair
  for v: Vc do
    hint[v] := Hint(v);
  end;
  for i: Inp do
    cancel[i] := Cancelled(i);
    req[i] := Eligible(i);
  end;
  winner := NIN;
  for k: Pair do
    if winner = NIN & req[order[k] / NVC] & inp[order[k] / NVC].winVc = order[k] % NVC then
      winner := order[k] / NVC;
      gpos := k;
      gpair := order[k];
    end;
  end;

  -- bounded wait of the watched pair
  alias wc: inp[WATCH_IN].ch[WATCH_VC] do
    watchWaits := wc.holCnt > 0 & !(inp[WATCH_IN].gntValid & inp[WATCH_IN].gntVc = WATCH_VC);
    if winner = WATCH_IN & inp[WATCH_IN].winVc = WATCH_VC then
      wait := 0;
    elsif !watchWaits then
      wait := 0;
    elsif winner != NIN & inp[winner].winVc = WATCH_VC then
      assert wait < WAIT_MAX "watched flit starves";
      wait := wait + 1;
    end;
  end;

  -- no deadlock: a head whose channel has credit is granted soon
  if winner != NIN | !(exists i: Inp do exists v: Vc do
       hint[v] & inp[i].ch[v].holCnt > (inp[i].gntValid & inp[i].gntVc = v ? 1 : 0)
     end end) then
    stall := 0;
  else
    assert stall < STALL_MAX "no grant with a waiting head and credit";
    stall := stall + 1;
  end;

  if winner != NIN then
    gvc := inp[winner].winVc;
    for k: Pair do
      if k >= gpos & k < NPAIR - 1 then
        order[k] := order[k + 1];
      end;
    end;
    order[NPAIR - 1] := gpair;
  end;

  -- outstanding counts
  for v: Vc do
    c := cnt[v];
    if downCredit[v] then
      assert c > 0 "credit underflow";
      c := c - 1;
    end;
    if winner != NIN & gvc = v then
      c := c + 1;
    end;
    assert c <= Limit(v) | c <= cnt[v] "grant above the limit";
    assert c <= CAP_OUT "output over-commit";
    cnt[v] := c;
  end;

  -- downstream input
  free[0] := f0;
  free[1] := f1;
  for v: Vc do
    d := down[v];
    if orValid & orVc = v then
      d := d + 1;
    end;
    if free[v] then
      d := d - 1;
    end;
    assert d <= CAP_OUT "downstream over-commit";
    down[v] := d;
    downCredit[v] := free[v];
  end;

  -- output register from the crossbar
  from := Sender();
  if from != NIN then
    orValid := true;
    orVc := inp[from].gntVc;
  else
    orValid := false;
    undefine orVc;
  end;

  for i: Inp do
    InputEdge(i, winner = i, cancel[i], hint, Choice(code, i));
  end;
end;
end;

-- LIMIT WRITE

ruleset v: Vc; value: 0..CAP_OUT + 1 do
rule "credit limit write"
  LIMIT_WRITES & lim[v] != value
==>
begin
  lim[v] := value;
end;
end;

-- PROPERTIES

function InFlight(v: Vc): 0..NIN + CAP_OUT + 2;
var
  n: 0..NIN + CAP_OUT + 2;
begin
  n := down[v];
  if downCredit[v] then
    n := n + 1;
  end;
  if orValid & orVc = v then
    n := n + 1;
  end;
  for i: Inp do
    if inp[i].gntValid & inp[i].gntVc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "output credits conserved"
  forall v: Vc do cnt[v] = InFlight(v) end;

invariant "input credits conserved"
  forall i: Inp do forall v: Vc do
    Backlogged(i) | inp[i].ch[v].srcCredits + inp[i].ch[v].ringCnt + inp[i].ch[v].holCnt
    + inp[i].ch[v].owed + (inp[i].ch[v].credit ? 1 : 0)
    + (inp[i].irValid & inp[i].irVc = v ? 1 : 0) = CAP_IN
  end end;

invariant "one grant per output"
  forall i: Inp do forall j: Inp do
    (i = j | !inp[i].gntValid | !inp[j].gntValid)
  end end;

invariant "ring empty behind a free entry"
  forall i: Inp do forall v: Vc do
    Backlogged(i) | inp[i].ch[v].ringCnt = 0 | inp[i].ch[v].holCnt > 0
    | (inp[i].rdValid & inp[i].rdVc = v)
  end end;
