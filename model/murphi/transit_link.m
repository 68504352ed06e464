-- -----------------------------------------------------------------------------
-- transit_link.m : transit link with NACK between two tiles
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Constants and types
-- =============================================================================

const
  TRANSIT_DEPTH : 3;
  SEQ_SIZE      : TRANSIT_DEPTH + 1;
  WARM_UP       : 8;
  RUN_LIMIT     : 4;

type
  slot_t  : scalarset(TRANSIT_DEPTH);
  count_t : 0..TRANSIT_DEPTH;
  rank_t  : 0..TRANSIT_DEPTH - 1;
  seq_t   : 0..SEQ_SIZE - 1;
  prio_t  : enum { LOW, HIGH };

  -- events of one cell time, in phase order
  step_t  : enum { CHOOSE, LAST_BEAT, START, NACK_SAMPLE };

  fill_t  : enum { FREE, FILLING, FULL };
  pick_t  : enum { IDLE, LOCAL, TRANSIT };

  slot_r : record
    fill    : fill_t;
    prio    : prio_t;
    seq     : seq_t;
    rank    : rank_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  step      : step_t;

  -- upstream tile
  up_nack   : boolean;
  up_busy   : boolean;
  up_taken  : boolean;
  up_next   : array [prio_t] of seq_t;

  -- downstream bank
  slot      : array [slot_t] of slot_r;
  held      : count_t;
  nack_out  : boolean;
  down_nack : boolean;

  -- checks
  out_next  : array [prio_t] of seq_t;
  forwarded : boolean;

  -- throughput pattern
  pattern   : boolean;
  tick      : 0..3;
  local_at  : 0..3;
  warm      : 0..WARM_UP;
  idled     : boolean;
  busy_run  : 0..RUN_LIMIT;

-- =============================================================================
-- Transit buffer
-- =============================================================================

function occupied() : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].fill != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(s : slot_t) : boolean;
begin
  return slot[s].fill != FREE;
end;

function has_head(p : prio_t) : boolean;
begin
  return exists s : slot_t do eligible(s) & slot[s].prio = p end;
end;

function waiting(p : prio_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : slot_t do
    if eligible(s) & slot[s].prio = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function counted() : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].fill = FULL then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(s : slot_t);
begin
  for t : slot_t do
    if slot[t].fill != FREE & slot[t].rank > slot[s].rank then
      slot[t].rank := slot[t].rank - 1;
    end;
  end;
  slot[s].fill := FREE;
  undefine slot[s].prio;
  undefine slot[s].seq;
  undefine slot[s].rank;
end;

-- Oldest cell of one priority, by arrival rank
procedure send_oldest(p : prio_t);
var
  best : rank_t;
  sent : boolean;
begin
  best := TRANSIT_DEPTH - 1;
  for s : slot_t do
    if eligible(s) & slot[s].prio = p & slot[s].rank <= best then
      best := slot[s].rank;
    end;
  end;
  cover "high transit cell passes an older low one"
    p = HIGH & exists s : slot_t do eligible(s) & slot[s].prio = LOW & slot[s].rank < best end;
  sent := false;
  for s : slot_t do
    if !sent & eligible(s) & slot[s].prio = p & slot[s].rank = best then
      sent := true;
      cover "transit cell chosen before its last beat" slot[s].fill = FILLING;
      if slot[s].seq != out_next[p] then
        error "transit cell sent out of order or after a lost cell";
      end;
      out_next[p] := (out_next[p] + 1) % SEQ_SIZE;
      if slot[s].fill = FULL then
        held := held - 1;
      else
        up_taken := true;
      end;
      release(s);
    end;
  end;
  if !sent then
    error "chosen transit head matches no slot";
  end;
end;

-- =============================================================================
-- Link events
-- =============================================================================

procedure header_in(p : prio_t);
var
  placed : boolean;
begin
  if exists s : slot_t do slot[s].fill = FILLING end then
    error "header while a transit cell is still arriving";
  end;
  if occupied() = TRANSIT_DEPTH then
    error "transit buffer overflow";
  end;
  cover "header takes the last free slot" occupied() = TRANSIT_DEPTH - 1;
  placed := false;
  for s : slot_t do
    if !placed & slot[s].fill = FREE then
      slot[s].fill := FILLING;
      slot[s].prio := p;
      slot[s].seq := up_next[p];
      slot[s].rank := occupied() - 1;
      placed := true;
    end;
  end;
  up_next[p] := (up_next[p] + 1) % SEQ_SIZE;
  up_busy := true;
  up_taken := false;
end;

-- A cell that the arbiter took before its last beat is never counted
procedure last_beat_in();
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if slot[s].fill = FILLING then
      found := true;
      slot[s].fill := FULL;
      held := held + 1;
    end;
  end;
  if found = up_taken then
    error "last beat that matches no transit cell";
  end;
  up_busy := false;
  up_taken := false;
end;

-- =============================================================================
-- Output arbiter
-- =============================================================================

procedure choose(local_high : boolean; local_low : boolean; local_wins : boolean);
var
  pick      : pick_t;
  pick_prio : prio_t;
  offered   : boolean;
begin
  offered := has_head(HIGH) | has_head(LOW);
  pick := IDLE;
  if !down_nack then
    if local_high | has_head(HIGH) then
      pick_prio := HIGH;
      if local_high & (local_wins | !has_head(HIGH)) then
        pick := LOCAL;
      else
        pick := TRANSIT;
      end;
    elsif local_low | has_head(LOW) then
      pick_prio := LOW;
      if local_low & (local_wins | !has_head(LOW)) then
        pick := LOCAL;
      else
        pick := TRANSIT;
      end;
    end;
  end;

  if pick = TRANSIT then
    send_oldest(pick_prio);
  end;

  if offered & pick != TRANSIT then
    forwarded := false;
  end;

  if pattern then
    tick := (tick + 1) % 4;
    if pick = IDLE then
      if warm = WARM_UP then
        idled := true;
      end;
      busy_run := 0;
    elsif busy_run < RUN_LIMIT then
      busy_run := busy_run + 1;
    end;
    if warm < WARM_UP then
      warm := warm + 1;
    end;
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

procedure reset();
begin
  step := CHOOSE;
  up_nack := false;
  up_busy := false;
  up_taken := false;
  for p : prio_t do
    up_next[p] := 0;
    out_next[p] := 0;
  end;
  for s : slot_t do
    slot[s].fill := FREE;
    undefine slot[s].prio;
    undefine slot[s].seq;
    undefine slot[s].rank;
  end;
  held := 0;
  nack_out := false;
  down_nack := false;
  forwarded := true;
end;

startstate "random traffic"
begin
  reset();
  pattern := false;
  undefine tick;
  undefine local_at;
  undefine warm;
  undefine idled;
  undefine busy_run;
end;

-- Backlogged low upstream, one local high cell every fourth cell time
ruleset first_local : 0..3 do
  startstate "throughput pattern"
  begin
    reset();
    pattern := true;
    tick := 0;
    local_at := first_local;
    warm := 0;
    idled := false;
    busy_run := 0;
  end;
end;

-- =============================================================================
-- Cell time
-- =============================================================================

-- phase 0: decision for the cell that leaves at phase 4
ruleset local_high : boolean; local_low : boolean; local_wins : boolean do
  rule "choose"
    step = CHOOSE & !pattern
  ==>
    choose(local_high, local_low, local_wins);
    step := LAST_BEAT;
  end;
end;

rule "choose, pattern"
  step = CHOOSE & pattern
==>
  choose(tick = local_at, false, true);
  step := LAST_BEAT;
end;

-- phase 3: last beat of the cell that started at the previous phase 4
rule "last beat"
  step = LAST_BEAT
==>
  if up_busy then
    last_beat_in();
  end;
  step := START;
end;

-- phase 4: upstream starts a cell unless it sampled NACK
ruleset send : boolean; p : prio_t do
  rule "start"
    step = START & !pattern
  ==>
    if send & !up_nack then
      header_in(p);
    end;
    step := NACK_SAMPLE;
  end;
end;

rule "start, pattern"
  step = START & pattern
==>
  if !up_nack then
    header_in(LOW);
  end;
  step := NACK_SAMPLE;
end;

-- phase 7: both tiles sample their nack_in, nack_out loaded from H after phase 4
ruleset blocked : boolean do
  rule "nack sample"
    step = NACK_SAMPLE & (!pattern | !blocked)
  ==>
    nack_out := TRANSIT_DEPTH - held <= 1;
    up_nack := nack_out;
    down_nack := blocked;
    step := CHOOSE;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "held count matches the buffer"
  held = counted();

invariant "no cell lost or duplicated"
  forall p : prio_t do
    (up_next[p] + SEQ_SIZE - out_next[p]) % SEQ_SIZE = waiting(p)
  end;

invariant "no NACK while every cell is forwarded"
  forwarded -> !nack_out;

invariant "no held cell while every cell is forwarded"
  forwarded -> held = 0;

invariant "depth 3 sends in every cell time of the pattern"
  (pattern & TRANSIT_DEPTH >= 3) -> !idled;

invariant "depth 2 idles in every four cell times of the pattern"
  (pattern & TRANSIT_DEPTH = 2 & warm = WARM_UP) -> busy_run < RUN_LIMIT;

cover "low transit cells fill the buffer under NACK"
  nack_out & forall s : slot_t do slot[s].fill = FULL & slot[s].prio = LOW end;

liveness "transit buffer drains"
  pattern | (occupied() = 0 & !nack_out & !up_nack);
