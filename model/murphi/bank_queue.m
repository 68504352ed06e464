-- -----------------------------------------------------------------------------
-- bank_queue.m : descriptor schedule, free list and queues of one bank
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Constants and types
-- =============================================================================

const
  CELLS         : 4;
  ACCEPT_MARGIN : 4;

type
  cell_t    : scalarset(CELLS);
  count_t   : 0..CELLS;
  index_t   : 0..CELLS - 1;
  phase_t   : 0..7;
  stamp_t   : 0..1;
  prio_t    : enum { LOW, HIGH };
  plane_t   : enum { PLANE0, PLANE1 };
  arrival_t : enum { NO_CELL, LOW_CELL, HIGH_CELL };
  choice_t  : enum { OTHER, LOCAL_HIGH, LOCAL_LOW };
  op_t      : enum { NO_ACCESS, PUSHOUT_READ1, DEQUEUE_READ, PUSHOUT_READ2,
                     POP_READ, PUSH_WRITE, ENQUEUE_WRITE };

  word_r : record
    next   : cell_t;
    prev   : cell_t;
    stamp  : stamp_t;
    prio   : prio_t;
    queued : boolean;
  end;

  command_r : record
    op   : op_t;
    addr : cell_t;
    data : word_r;
  end;

  read_r : record
    op   : op_t;
    word : word_r;
  end;

  queue_r : record
    count      : count_t;
    head       : cell_t;
    head_next  : cell_t;
    head_stamp : stamp_t;
    tail       : cell_t;
    tail_prev  : cell_t;
    tail_stamp : stamp_t;
  end;

  arrival_r : record
    valid    : boolean;
    cell     : cell_t;
    prio     : prio_t;
    stamp    : stamp_t;
    complete : boolean;
  end;

  entry_r : record
    cell  : cell_t;
    stamp : stamp_t;
  end;

  list_r : record
    length : count_t;
    entry  : array [index_t] of entry_r;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- next bank phase edge
  phase        : phase_t;

  -- descriptor SRAMs and their slot registers
  desc         : array [cell_t] of word_r;
  command      : command_r;
  rd           : read_r;

  -- queue flops
  queue        : array [prio_t] of queue_r;

  -- free list flops
  ready        : array [0..1] of cell_t;
  ready_count  : 0..2;
  freed        : array [0..2] of cell_t;
  freed_count  : 0..3;
  fresh        : array [cell_t] of boolean;
  fresh_count  : count_t;
  top          : cell_t;
  top_known    : boolean;
  stack_length : count_t;
  free_count   : count_t;

  -- write side: A and B of this cell time, A' and B' of the previous one
  arrival      : array [plane_t] of arrival_r;
  previous     : array [plane_t] of arrival_r;
  pushed       : array [plane_t] of boolean;
  written      : array [cell_t] of boolean;

  -- accept flags, and the sample that the grants of this cell time saw
  flagged      : boolean;
  accept_lo    : boolean;
  accept_hi    : boolean;
  granted_lo   : boolean;
  granted_hi   : boolean;

  -- output side
  nack         : boolean;
  pick         : choice_t;
  decision     : choice_t;

  -- reference model
  stamp_of     : array [cell_t] of stamp_t;
  expect       : array [prio_t] of list_r;
  stack_ref    : list_r;

-- =============================================================================
-- Reference lists
-- =============================================================================

procedure list_append(var l : list_r; c : cell_t; s : stamp_t);
begin
  l.entry[l.length].cell := c;
  l.entry[l.length].stamp := s;
  l.length := l.length + 1;
end;

procedure list_push_front(var l : list_r; c : cell_t; s : stamp_t);
begin
  for i : index_t do
    if CELLS - 1 - i > 0 & CELLS - 1 - i <= l.length then
      l.entry[CELLS - 1 - i] := l.entry[CELLS - 2 - i];
    end;
  end;
  l.entry[0].cell := c;
  l.entry[0].stamp := s;
  l.length := l.length + 1;
end;

procedure list_pop_front(var l : list_r);
begin
  for i : index_t do
    if i + 1 < l.length then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  l.length := l.length - 1;
  undefine l.entry[l.length];
end;

procedure list_pop_back(var l : list_r);
begin
  l.length := l.length - 1;
  undefine l.entry[l.length];
end;

function in_list(l : list_r; c : cell_t) : boolean;
begin
  return exists i : index_t do i < l.length & l.entry[i].cell = c end;
end;

-- =============================================================================
-- Descriptor SRAM
-- =============================================================================

-- The slot issued at the previous edge is sampled now; its read data is
-- taken at the next edge.
procedure sram_access();
begin
  rd.op := command.op;
  undefine rd.word;
  switch command.op
  case NO_ACCESS:
  case PUSH_WRITE, ENQUEUE_WRITE:
    desc[command.addr] := command.data;
    written[command.addr] := true;
  else
    if written[command.addr] then
      error "slot reads a word written earlier in the same cell time";
    end;
    rd.word := desc[command.addr];
  end;
  command.op := NO_ACCESS;
  undefine command.addr;
  undefine command.data;
end;

procedure issue(op : op_t; addr : cell_t);
begin
  if command.op != NO_ACCESS then
    error "two descriptor accesses in one slot";
  end;
  command.op := op;
  command.addr := addr;
  undefine command.data;
end;

-- =============================================================================
-- Free list
-- =============================================================================

procedure take_ready(var c : cell_t);
begin
  c := ready[0];
  if ready_count = 2 then
    ready[0] := ready[1];
    undefine ready[1];
  else
    undefine ready[0];
  end;
  ready_count := ready_count - 1;
  free_count := free_count - 1;
end;

procedure add_freed(c : cell_t);
begin
  freed[freed_count] := c;
  freed_count := freed_count + 1;
  free_count := free_count + 1;
  undefine desc[c];
  undefine stamp_of[c];
end;

procedure take_freed(var c : cell_t);
begin
  c := freed[0];
  for i : 0..1 do
    if i + 1 < freed_count then
      freed[i] := freed[i + 1];
    end;
  end;
  freed_count := freed_count - 1;
  undefine freed[freed_count];
end;

-- Cells never used since reset come from a counter. Which one is taken does
-- not matter to the model, because untouched cells are interchangeable.
procedure take_fresh(var c : cell_t);
var
  found : boolean;
begin
  found := false;
  for x : cell_t do
    if !found & fresh[x] then
      c := x;
      found := true;
    end;
  end;
  fresh[c] := false;
  fresh_count := fresh_count - 1;
end;

-- One free-list step, in its order of preference
procedure free_step();
var
  c : cell_t;
begin
  if ready_count < 2 & freed_count > 0 then
    take_freed(c);
    ready[ready_count] := c;
    ready_count := ready_count + 1;
  elsif ready_count < 2 & fresh_count > 0 then
    take_fresh(c);
    ready[ready_count] := c;
    ready_count := ready_count + 1;
  elsif ready_count < 2 & stack_length > 0 & top_known then
    cover "pop from the free stack" true;
    if stack_ref.entry[0].cell != top then
      error "free stack top differs from the stack";
    end;
    list_pop_front(stack_ref);
    ready[ready_count] := top;
    ready_count := ready_count + 1;
    stack_length := stack_length - 1;
    issue(POP_READ, top);
    top_known := false;
    undefine top;
  elsif ready_count = 2 & freed_count > 0 then
    cover "push onto the free stack" true;
    if stack_length > 0 & !top_known then
      error "push while the stack top is still being read";
    end;
    take_freed(c);
    issue(PUSH_WRITE, c);
    command.data.queued := false;
    if stack_length > 0 then
      command.data.next := top;
    end;
    list_push_front(stack_ref, c, 0);
    top := c;
    top_known := true;
    stack_length := stack_length + 1;
  end;
end;

procedure take_pop_data(w : word_r);
begin
  if w.queued then
    error "pop read a word that is linked in a queue";
  end;
  if stack_length > 0 then
    top := w.next;
  end;
  top_known := true;
end;

-- =============================================================================
-- Queues
-- =============================================================================

procedure clear_queue(p : prio_t);
begin
  queue[p].count := 0;
  undefine queue[p].head;
  undefine queue[p].head_next;
  undefine queue[p].head_stamp;
  undefine queue[p].tail;
  undefine queue[p].tail_prev;
  undefine queue[p].tail_stamp;
end;

-- Push-out of the low tail at the allocation of A (BP 0) or B (BP 1)
procedure push_out(k : plane_t; var c : cell_t);
begin
  cover "push-out of the only low cell" queue[LOW].count = 1;
  cover "push-out by both planes" k = PLANE1 & pushed[PLANE0];
  cover "push-out under the accept flags" flagged;
  if k = PLANE1 & pushed[PLANE0] & queue[LOW].count > 1 then
    cover "second push-out leaves low cells" true;
  end;
  c := queue[LOW].tail;
  if expect[LOW].entry[expect[LOW].length - 1].cell != c then
    error "push-out removed a cell other than the last queued low cell";
  end;
  list_pop_back(expect[LOW]);
  pushed[k] := true;
  queue[LOW].count := queue[LOW].count - 1;
  if queue[LOW].count = 0 then
    clear_queue(LOW);
  else
    if k = PLANE1 & pushed[PLANE0] then
      -- new tail comes from slot 1 at BP 2
      undefine queue[LOW].tail;
    else
      queue[LOW].tail := queue[LOW].tail_prev;
      undefine desc[queue[LOW].tail].next;
    end;
    undefine queue[LOW].tail_prev;
    undefine queue[LOW].tail_stamp;
    if queue[LOW].count = 1 then
      undefine queue[LOW].head_next;
      undefine queue[LOW].head_stamp;
    end;
  end;
end;

procedure allocate(k : plane_t; kind : arrival_t; s : stamp_t);
var
  c : cell_t;
  p : prio_t;
begin
  if kind != NO_CELL then
    if kind = HIGH_CELL then
      p := HIGH;
    else
      p := LOW;
    end;
    if ready_count > 0 then
      take_ready(c);
    elsif p = HIGH & queue[LOW].count > 0 then
      push_out(k, c);
    else
      error "arrival with no cell to store it";
    end;
    stamp_of[c] := s;
    undefine desc[c];
    arrival[k].valid := true;
    arrival[k].cell := c;
    arrival[k].prio := p;
    arrival[k].stamp := stamp_of[c];
    undefine arrival[k].complete;
  end;
end;

-- Dequeue at BP 2. The departing cell always comes from the head cell flop,
-- because after two push-outs the tail flop of a one-cell queue is only
-- loaded at this edge.
procedure dequeue(p : prio_t);
var
  c : cell_t;
begin
  if queue[p].count = 0 then
    error "dequeue from an empty queue";
  end;
  c := queue[p].head;
  if expect[p].entry[0].cell != c | expect[p].entry[0].stamp != stamp_of[c] then
    error "cell sent out of order, or its buffer was reused";
  end;
  cover "dequeue leaves one cell" queue[p].count = 2;
  list_pop_front(expect[p]);
  queue[p].count := queue[p].count - 1;
  if queue[p].count = 0 then
    clear_queue(p);
  else
    queue[p].head := queue[p].head_next;
    undefine queue[p].head_next;
    undefine queue[p].head_stamp;
    undefine desc[queue[p].head].prev;
  end;
  add_freed(c);
end;

procedure take_dequeue_data(p : prio_t; w : word_r);
begin
  if !w.queued | w.prio != p then
    error "dequeue read a word that is not in this queue";
  end;
  queue[p].head_next := w.next;
  queue[p].head_stamp := w.stamp;
end;

procedure take_tail_word(w : word_r);
begin
  if !w.queued | w.prio != LOW then
    error "push-out read a word that is not in the low queue";
  end;
  if isundefined(w.prev) then
    undefine queue[LOW].tail_prev;
  else
    queue[LOW].tail_prev := w.prev;
  end;
  queue[LOW].tail_stamp := w.stamp;
end;

-- Enqueue at BP 5 (A') or BP 6 (B'), writing the old tail's word in slot 6 or 7
procedure enqueue(k : plane_t);
var
  p : prio_t;
  c : cell_t;
begin
  p := previous[k].prio;
  c := previous[k].cell;
  if queue[p].count = 0 then
    queue[p].head := c;
    queue[p].tail := c;
    undefine queue[p].tail_prev;
    queue[p].tail_stamp := previous[k].stamp;
  else
    cover "enqueue behind a queue of one cell" queue[p].count = 1;
    issue(ENQUEUE_WRITE, queue[p].tail);
    command.data.next := c;
    if !isundefined(queue[p].tail_prev) then
      command.data.prev := queue[p].tail_prev;
    end;
    command.data.stamp := queue[p].tail_stamp;
    command.data.prio := p;
    command.data.queued := true;
    if queue[p].count = 1 then
      queue[p].head_next := c;
      queue[p].head_stamp := queue[p].tail_stamp;
    end;
    queue[p].tail_prev := queue[p].tail;
    queue[p].tail := c;
    queue[p].tail_stamp := previous[k].stamp;
  end;
  queue[p].count := queue[p].count + 1;
  list_append(expect[p], c, previous[k].stamp);
end;

-- =============================================================================
-- Reference checks
-- =============================================================================

function owners(c : cell_t) : 0..16;
var
  n : 0..16;
begin
  n := 0;
  if fresh[c] then n := n + 1; end;
  for i : 0..1 do
    if i < ready_count & ready[i] = c then n := n + 1; end;
  end;
  for i : 0..2 do
    if i < freed_count & freed[i] = c then n := n + 1; end;
  end;
  if in_list(stack_ref, c) then n := n + 1; end;
  if in_list(expect[HIGH], c) then n := n + 1; end;
  if in_list(expect[LOW], c) then n := n + 1; end;
  for k : plane_t do
    if arrival[k].valid & arrival[k].cell = c then n := n + 1; end;
    if previous[k].valid & previous[k].cell = c then n := n + 1; end;
  end;
  return n;
end;

-- SRAM word as it will be once a write already issued is done
function word_of(c : cell_t) : word_r;
begin
  if (command.op = PUSH_WRITE | command.op = ENQUEUE_WRITE) & command.addr = c then
    return command.data;
  end;
  return desc[c];
end;

-- Flops and SRAM words of one queue against the reference list
function queue_matches(p : prio_t) : boolean;
var
  n  : count_t;
  ok : boolean;
  w  : word_r;
begin
  n := queue[p].count;
  ok := n = expect[p].length;
  if ok & n >= 1 then
    ok := queue[p].head = expect[p].entry[0].cell &
          queue[p].tail = expect[p].entry[n - 1].cell &
          queue[p].tail_stamp = expect[p].entry[n - 1].stamp;
  end;
  if ok & n >= 2 then
    ok := queue[p].head_stamp = expect[p].entry[0].stamp &
          queue[p].head_next = expect[p].entry[1].cell &
          queue[p].tail_prev = expect[p].entry[n - 2].cell;
    for i : index_t do
      if ok & i + 1 < n then
        w := word_of(expect[p].entry[i].cell);
        ok := w.queued & w.prio = p &
              w.next = expect[p].entry[i + 1].cell &
              w.stamp = expect[p].entry[i].stamp;
        if ok & i > 0 then
          ok := w.prev = expect[p].entry[i - 1].cell;
        end;
      end;
    end;
  end;
  return ok;
end;

function stack_matches() : boolean;
var
  ok : boolean;
  w  : word_r;
begin
  ok := stack_ref.length = stack_length;
  if ok & stack_length > 0 & top_known then
    ok := top = stack_ref.entry[0].cell;
  end;
  for i : index_t do
    if ok & i < stack_ref.length then
      w := word_of(stack_ref.entry[i].cell);
      ok := !w.queued;
      if ok & i + 1 < stack_ref.length then
        ok := w.next = stack_ref.entry[i + 1].cell;
      end;
    end;
  end;
  return ok;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset with_flags : boolean do
startstate "reset"
var
  c : cell_t;
begin
  phase := 0;
  flagged := with_flags;
  if flagged then
    accept_lo := false;
    accept_hi := false;
  else
    undefine accept_lo;
    undefine accept_hi;
  end;
  undefine granted_lo;
  undefine granted_hi;
  undefine desc;
  for x : cell_t do
    written[x] := false;
  end;
  command.op := NO_ACCESS;
  undefine command.addr;
  undefine command.data;
  rd.op := NO_ACCESS;
  undefine rd.word;
  for p : prio_t do
    clear_queue(p);
    expect[p].length := 0;
    undefine expect[p].entry;
  end;
  stack_ref.length := 0;
  undefine stack_ref.entry;

  -- counter cells reach the ready registers before the first arrival
  for x : cell_t do
    fresh[x] := true;
  end;
  fresh_count := CELLS;
  take_fresh(c);
  ready[0] := c;
  take_fresh(c);
  ready[1] := c;
  ready_count := 2;
  undefine freed;
  freed_count := 0;
  undefine top;
  top_known := true;
  stack_length := 0;
  free_count := CELLS;

  for k : plane_t do
    arrival[k].valid := false;
    undefine arrival[k].cell;
    undefine arrival[k].prio;
    undefine arrival[k].stamp;
    undefine arrival[k].complete;
    previous[k] := arrival[k];
    pushed[k] := false;
  end;
  undefine nack;
  undefine pick;
  undefine decision;
  undefine stamp_of;
end;
end;

-- =============================================================================
-- Bank cell time, one rule per edge
-- =============================================================================

-- Without the flags, a cell arrives whenever the bank can store it. With
-- them, the grant follows the flags of two cell times before and the bank
-- must find a cell for whatever arrives.
function may_arrive(kind : arrival_t; room : 0..2; lo : boolean; hi : boolean) : boolean;
begin
  if flagged then
    return kind = NO_CELL | (kind = LOW_CELL & lo) | (kind = HIGH_CELL & hi);
  end;
  return kind = NO_CELL | room > 0 | (kind = HIGH_CELL & queue[LOW].count > 0);
end;

function may_pick(choice : choice_t) : boolean;
begin
  return (choice != LOCAL_HIGH | queue[HIGH].count > 0) &
         (choice != LOCAL_LOW | (queue[LOW].count > 0 & queue[HIGH].count = 0));
end;

-- BP 0: A allocated, nack_in sampled, pick registered, B' completion registered
ruleset a : arrival_t; a_stamp : stamp_t; b_complete : boolean; nack_in : boolean; choice : choice_t do
  rule "BP 0"
    phase = 0 & may_pick(choice) & (a != NO_CELL | a_stamp = 0) &
    may_arrive(a, ready_count, accept_lo, accept_hi)
  ==>
    sram_access();

    if flagged then
      granted_lo := accept_lo;
      granted_hi := accept_hi;
      accept_lo := free_count >= ACCEPT_MARGIN;
      accept_hi := free_count + queue[LOW].count >= ACCEPT_MARGIN;
    end;
    pick := choice;

    for k : plane_t do
      if previous[k].valid then
        error "previous arrival still waiting at the end of its cell time";
      end;
      previous[k] := arrival[k];
      arrival[k].valid := false;
      undefine arrival[k].cell;
      undefine arrival[k].prio;
      undefine arrival[k].stamp;
      undefine arrival[k].complete;
      pushed[k] := false;
    end;
    if previous[PLANE1].valid then
      previous[PLANE1].complete := b_complete;
    end;
    nack := nack_in;

    allocate(PLANE0, a, a_stamp);

    -- slot 1
    if pushed[PLANE0] & queue[LOW].count > 0 then
      issue(PUSHOUT_READ1, queue[LOW].tail);
    end;
    phase := 1;
  end;
end;

-- BP 1: B allocated, decision registered, slot 2 issued
ruleset b : arrival_t; b_stamp : stamp_t do
  rule "BP 1"
    phase = 1 & (b != NO_CELL | b_stamp = 0) &
    may_arrive(b, ready_count, granted_lo, granted_hi)
  ==>
  var
    data : read_r;
  begin
    data := rd;
    for x : cell_t do
      written[x] := false;
    end;
    sram_access();
    if data.op = POP_READ then
      take_pop_data(data.word);
    end;

    allocate(PLANE1, b, b_stamp);

    decision := OTHER;
    if !nack then
      if pick = LOCAL_HIGH then
        decision := LOCAL_HIGH;
      elsif pick = LOCAL_LOW & queue[LOW].count > 0 then
        decision := LOCAL_LOW;
      end;
    end;
    undefine pick;
    undefine nack;
    undefine granted_lo;
    undefine granted_hi;

    -- slot 2
    if decision = LOCAL_HIGH & queue[HIGH].count > 2 then
      issue(DEQUEUE_READ, queue[HIGH].head_next);
    elsif decision = LOCAL_LOW & queue[LOW].count > 2 then
      issue(DEQUEUE_READ, queue[LOW].head_next);
    end;
    phase := 2;
  end;
end;

-- BP 2: dequeue, cells freed, slot 3 issued
rule "BP 2"
  phase = 2
==>
var
  data : read_r;
begin
  data := rd;
  sram_access();

  cover "enqueue meets a dequeue of the only cell"
    exists k : plane_t do
      previous[k].valid & previous[k].complete &
      ((decision = LOCAL_HIGH & previous[k].prio = HIGH & queue[HIGH].count = 1) |
       (decision = LOCAL_LOW & previous[k].prio = LOW & queue[LOW].count = 1))
    end;
  if decision = LOCAL_HIGH then
    dequeue(HIGH);
  elsif decision = LOCAL_LOW then
    dequeue(LOW);
  end;
  for k : plane_t do
    if previous[k].valid & !previous[k].complete then
      cover "broken cell freed" true;
      add_freed(previous[k].cell);
      previous[k].valid := false;
      undefine previous[k].cell;
      undefine previous[k].prio;
      undefine previous[k].stamp;
      undefine previous[k].complete;
    end;
  end;
  cover "three cells freed in one cell time" freed_count = 3;

  -- push-out read 1 returns the new tail word, or the index B leaves behind
  if data.op = PUSHOUT_READ1 & queue[LOW].count > 0 then
    if pushed[PLANE1] then
      queue[LOW].tail := data.word.prev;
      undefine desc[queue[LOW].tail].next;
    else
      take_tail_word(data.word);
    end;
  end;

  -- slot 3
  if pushed[PLANE1] & queue[LOW].count > 0 then
    issue(PUSHOUT_READ2, queue[LOW].tail);
  end;
  for k : plane_t do
    pushed[k] := false;
  end;
  phase := 3;
end;

-- BP 3: head word loaded, free-list step 1
rule "BP 3"
  phase = 3
==>
var
  data : read_r;
begin
  data := rd;
  sram_access();
  if data.op = DEQUEUE_READ then
    if decision = LOCAL_HIGH then
      take_dequeue_data(HIGH, data.word);
    else
      take_dequeue_data(LOW, data.word);
    end;
  end;
  undefine decision;
  free_step();
  phase := 4;
end;

-- BP 4: tail word loaded, free-list step 2
rule "BP 4"
  phase = 4
==>
var
  data : read_r;
begin
  data := rd;
  sram_access();
  if data.op = PUSHOUT_READ2 & queue[LOW].count > 0 then
    take_tail_word(data.word);
  end;
  free_step();
  phase := 5;
end;

-- BP 5: enqueue of A'
rule "BP 5"
  phase = 5
==>
var
  data : read_r;
begin
  data := rd;
  sram_access();
  if data.op = POP_READ then
    take_pop_data(data.word);
  end;
  cover "both planes enqueue into one queue"
    previous[PLANE0].valid & previous[PLANE1].valid & previous[PLANE1].complete &
    previous[PLANE0].prio = previous[PLANE1].prio;
  if previous[PLANE0].valid then
    enqueue(PLANE0);
    previous[PLANE0].valid := false;
    undefine previous[PLANE0].cell;
    undefine previous[PLANE0].prio;
    undefine previous[PLANE0].stamp;
    undefine previous[PLANE0].complete;
  end;
  phase := 6;
end;

-- BP 6: enqueue of B'
rule "BP 6"
  phase = 6
==>
var
  data : read_r;
begin
  data := rd;
  sram_access();
  if data.op = POP_READ then
    take_pop_data(data.word);
  end;
  if previous[PLANE1].valid then
    enqueue(PLANE1);
    previous[PLANE1].valid := false;
    undefine previous[PLANE1].cell;
    undefine previous[PLANE1].prio;
    undefine previous[PLANE1].stamp;
    undefine previous[PLANE1].complete;
  end;
  phase := 7;
end;

-- BP 7: heads registered for the pick, A completion registered, free-list step 3
ruleset a_complete : boolean do
  rule "BP 7"
    phase = 7
  ==>
    sram_access();
    if arrival[PLANE0].valid then
      arrival[PLANE0].complete := a_complete;
    end;
    free_step();
    phase := 0;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every cell has exactly one owner"
  forall c : cell_t do owners(c) = 1 end;

invariant "free count matches the free cells"
  free_count = fresh_count + ready_count + freed_count + stack_length;

invariant "ready registers full after the last free-list step"
  phase = 0 -> (freed_count = 0 & ready_count = (free_count < 2 ? free_count : 2));

invariant "queues match the reference when the pick is made"
  (phase = 7 | phase = 0) -> (queue_matches(HIGH) & queue_matches(LOW));

invariant "free stack matches the reference"
  stack_matches();

liveness "bank drains"
  free_count = CELLS;
