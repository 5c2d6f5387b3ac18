-- Hub, bank and tracker messages

const
  BANKS: 2;
  SLOTS: 3;
  INDICES: 2;
  TICKETS: 4;
  HOLD_LIMIT: 2;
  WAITERS: 2;
  INPUT_DEPTH: 2;
  RESULT_DEPTH: INPUT_DEPTH + 1;
  ALLOC_DEPTH: 2;
  RETIRE_CREDITS: 2;
  IDLE_COUNT: TICKETS - 1;

type
  bank_id: scalarset(BANKS);
  slot_id: scalarset(SLOTS);
  index_value: scalarset(INDICES);
  ticket_value: 0..TICKETS-1;
  bank_mask: array[bank_id] of boolean;

  scenario_kind: enum {HOLD_AND_ERRORS, WAITER_CREDITS, CORE_RESET};
  coverage_kind: enum {NO_QUAD, ONE_QUAD, BOTH_QUADS};
  slot_phase: enum {FREE, QUEUED, LIVE};
  port_phase: enum {PORT_FREE, PORT_TAKEN, PORT_TICKETED, PORT_RELEASED};
  sender_phase: enum {NOT_HELD, TICKETED, RUNNING};
  error_kind: 0..3;
  waiter_position: 0..WAITERS-1;

  quad_message: record
    slot: slot_id;
    index: index_value;
    covered: boolean;
  end;

  result_message: record
    ticket: ticket_value;
    wait: boolean;
  end;

  stamp_entry: record
    slot: slot_id;
    index: index_value;
    mask: bank_mask;
  end;

  waiter_entry: record
    index: index_value;
    ticket: ticket_value;
    slot: slot_id;
  end;

  retire_request: record
    slot: slot_id;
    illegal: boolean;
  end;

  bank_state: record
    ready: boolean;
    issue: array[index_value] of ticket_value;
    retire: array[index_value] of ticket_value;
    input: array[0..INPUT_DEPTH-1] of quad_message;
    input_count: 0..INPUT_DEPTH;
    waiter: array[0..WAITERS-1] of waiter_entry;
    waiter_count: 0..WAITERS;
  end;

  hub_state: record
    alloc: array[0..ALLOC_DEPTH-1] of slot_id;
    alloc_count: 0..ALLOC_DEPTH;
    stamp: array[0..SLOTS-1] of stamp_entry;
    stamp_count: 0..SLOTS;
    result: array[bank_id] of array[0..RESULT_DEPTH-1] of result_message;
    result_count: array[bank_id] of 0..RESULT_DEPTH;
    waiter_credit: array[bank_id] of 0..WAITERS;
  end;

  slot_state: record
    phase: slot_phase;
    joined: boolean;
    released: boolean;
    waiting: bank_mask;
    woken: bank_mask;
    index: index_value;
    ticket: array[bank_id] of ticket_value;
    covered: bank_mask;
  end;

  sender_slot: record
    phase: sender_phase;
    running: bank_mask;
  end;

var
  scenario: scenario_kind;
  reset_done: boolean;
  hub: hub_state;
  bank: array[bank_id] of bank_state;
  tracker: array[slot_id] of slot_state;
  retire_queue: array[0..RETIRE_CREDITS-1] of retire_request;
  retire_queue_count: 0..RETIRE_CREDITS;
  sender: array[slot_id] of sender_slot;
  sender_credit: 0..RETIRE_CREDITS;
  credit_return_pending: boolean;

  -- port-level view used only by the checks
  port: array[slot_id] of port_phase;
  next_ticket: array[bank_id] of array[index_value] of ticket_value;
  next_run: array[bank_id] of array[index_value] of ticket_value;


-- Reset values

-- One entry per bank is enough to run out of waiter credits with three
-- slots, and two are needed to reach the wrap hold.
function waiter_entries(): 1..WAITERS;
begin
  if scenario = WAITER_CREDITS then
    return 1;
  end;
  return WAITERS;
end;

procedure clear_slot(s: slot_id);
begin
  tracker[s].phase := FREE;
  tracker[s].joined := false;
  tracker[s].released := false;
  for b: bank_id do
    tracker[s].waiting[b] := false;
    tracker[s].woken[b] := false;
    tracker[s].covered[b] := false;
  end;
  undefine tracker[s].index;
  undefine tracker[s].ticket;
end;

-- Clear everything that rst_n clears. The tables keep their stale words.
procedure reset_core();
begin
  undefine hub;
  hub.alloc_count := 0;
  hub.stamp_count := 0;
  for b: bank_id do
    hub.result_count[b] := 0;
    hub.waiter_credit[b] := waiter_entries();
  end;

  for b: bank_id do
    bank[b].ready := false;
    undefine bank[b].input;
    bank[b].input_count := 0;
    undefine bank[b].waiter;
    bank[b].waiter_count := 0;
  end;

  for s: slot_id do
    clear_slot(s);
  end;

  undefine retire_queue;
  retire_queue_count := 0;
end;

-- Shader export drops every slot, its queued retires and its credits.
procedure reset_sender();
begin
  for s: slot_id do
    sender[s].phase := NOT_HELD;
    for b: bank_id do
      sender[s].running[b] := false;
    end;
    port[s] := PORT_FREE;
  end;
  sender_credit := 0;
  credit_return_pending := true;

  for b: bank_id do
    for i: index_value do
      next_ticket[b][i] := IDLE_COUNT;
      next_run[b][i] := IDLE_COUNT;
    end;
  end;
end;


-- The counters of an index with nothing outstanding are moved to IDLE_COUNT, so
-- that equal states compare equal and every run through an index wraps.
procedure rest_index(b: bank_id; i: index_value);
begin
  bank[b].issue[i] := IDLE_COUNT;
  bank[b].retire[i] := IDLE_COUNT;
  next_ticket[b][i] := IDLE_COUNT;
  next_run[b][i] := IDLE_COUNT;
end;


-- Pop queues and remove waiters

procedure pop_input(b: bank_id);
begin
  for k: 0..INPUT_DEPTH - 1 do
    if k + 1 < bank[b].input_count then
      bank[b].input[k] := bank[b].input[k+1];
    end;
  end;
  undefine bank[b].input[bank[b].input_count - 1];
  bank[b].input_count := bank[b].input_count - 1;
end;

procedure pop_result(b: bank_id);
begin
  for k: 0..RESULT_DEPTH - 1 do
    if k + 1 < hub.result_count[b] then
      hub.result[b][k] := hub.result[b][k+1];
    end;
  end;
  undefine hub.result[b][hub.result_count[b] - 1];
  hub.result_count[b] := hub.result_count[b] - 1;
end;

procedure pop_stamp();
begin
  for k: 0..SLOTS - 1 do
    if k + 1 < hub.stamp_count then
      hub.stamp[k] := hub.stamp[k+1];
    end;
  end;
  undefine hub.stamp[hub.stamp_count - 1];
  hub.stamp_count := hub.stamp_count - 1;
end;

procedure pop_alloc();
begin
  for k: 0..ALLOC_DEPTH - 1 do
    if k + 1 < hub.alloc_count then
      hub.alloc[k] := hub.alloc[k+1];
    end;
  end;
  undefine hub.alloc[hub.alloc_count - 1];
  hub.alloc_count := hub.alloc_count - 1;
end;

procedure pop_retire_queue();
begin
  for k: 0..RETIRE_CREDITS - 1 do
    if k + 1 < retire_queue_count then
      retire_queue[k] := retire_queue[k+1];
    end;
  end;
  undefine retire_queue[retire_queue_count - 1];
  retire_queue_count := retire_queue_count - 1;
end;

-- Remove one waiter and close the gap, so equal arrays compare equal.
procedure remove_waiter(b: bank_id; position: waiter_position);
begin
  for k: 0..WAITERS - 1 do
    if k >= position & k + 1 < bank[b].waiter_count then
      bank[b].waiter[k] := bank[b].waiter[k+1];
    end;
  end;
  undefine bank[b].waiter[bank[b].waiter_count - 1];
  bank[b].waiter_count := bank[b].waiter_count - 1;
end;


-- Checks on a quad that starts to run

function outstanding(b: bank_id; i: index_value): ticket_value;
begin
  return (bank[b].issue[i] + TICKETS - bank[b].retire[i]) % TICKETS;
end;

procedure start_quad(s: slot_id; b: bank_id);
var
  i: index_value;
  t: ticket_value;
begin
  i := tracker[s].index;
  t := tracker[s].ticket[b];
  if bank[b].retire[i] != t then
    error "quad runs while the retire count differs from its ticket";
  end;
  if next_run[b][i] != t then
    error "quads at one index run out of ticket order";
  end;
  for other: slot_id do
    if other != s & sender[other].phase != NOT_HELD then
      if sender[other].running[b] & tracker[other].index = i then
        error "two quads run at one index";
      end;
    end;
  end;
  next_run[b][i] := (t + 1) % TICKETS;
end;

function expected_kind(s: slot_id): error_kind;
begin
  switch port[s]
    case PORT_FREE: return 1;
    case PORT_TAKEN: return 2;
    case PORT_TICKETED: return 3;
  else
    return 0;
  end;
end;


-- Start in one of three scenarios

ruleset start: scenario_kind do
  startstate "power on"
  begin
    scenario := start;
    reset_done := false;
    reset_core();
    reset_sender();
    for b: bank_id do
      for i: index_value do
        bank[b].issue[i] := IDLE_COUNT;
        bank[b].retire[i] := IDLE_COUNT;
      end;
      bank[b].ready := true;
    end;
    sender_credit := RETIRE_CREDITS;
    credit_return_pending := false;
  end;
end;


-- Tracker pushes a free slot

ruleset s: slot_id do
  rule "tracker pushes a free slot"
    tracker[s].phase = FREE & hub.alloc_count < ALLOC_DEPTH
  ==>
  begin
    clear_slot(s);
    tracker[s].phase := QUEUED;
    hub.alloc[hub.alloc_count] := s;
    hub.alloc_count := hub.alloc_count + 1;
  end;
end;


-- Rasterizer sends a stamp

ruleset i: index_value; coverage: coverage_kind; first: bank_id do
  rule "hub takes a stamp"
    hub.alloc_count > 0 &
    forall b: bank_id do
      bank[b].ready & bank[b].input_count < INPUT_DEPTH & hub.waiter_credit[b] > 0
    end
  ==>
  var
    s: slot_id;
    mask: bank_mask;
  begin
    for b: bank_id do
      mask[b] := coverage = BOTH_QUADS | (coverage = ONE_QUAD & b = first);
    end;
    s := hub.alloc[0];
    pop_alloc();
    if tracker[s].phase != QUEUED | port[s] != PORT_FREE then
      error "hub takes a slot that the tracker did not push";
    end;
    tracker[s].phase := LIVE;
    port[s] := PORT_TAKEN;

    hub.stamp[hub.stamp_count].slot := s;
    hub.stamp[hub.stamp_count].index := i;
    hub.stamp[hub.stamp_count].mask := mask;
    hub.stamp_count := hub.stamp_count + 1;

    for b: bank_id do
      alias entry: bank[b].input[bank[b].input_count] do
        entry.slot := s;
        entry.index := i;
        entry.covered := mask[b];
      end;
      bank[b].input_count := bank[b].input_count + 1;
      if mask[b] then
        hub.waiter_credit[b] := hub.waiter_credit[b] - 1;
      end;
    end;
  end;
end;


-- Bank takes a quad from its input queue

-- The join takes the heads as soon as every bank has one, so no bank adds a
-- result while a join is ready. Only the input credits then bound the
-- result queues, and an overflow below is a fault of their depth.
function join_ready(): boolean;
begin
  return hub.stamp_count > 0 & forall c: bank_id do hub.result_count[c] > 0 end;
end;

ruleset b: bank_id do
  rule "bank takes a quad"
    bank[b].input_count > 0 & !join_ready() &
    (!bank[b].input[0].covered | outstanding(b, bank[b].input[0].index) < HOLD_LIMIT)
  ==>
  var
    quad: quad_message;
    t: ticket_value;
    wait: boolean;
  begin
    quad := bank[b].input[0];
    pop_input(b);

    if hub.result_count[b] = RESULT_DEPTH then
      error "result queue overflows";
    end;

    if quad.covered then
      t := bank[b].issue[quad.index];
      bank[b].issue[quad.index] := (t + 1) % TICKETS;
      wait := bank[b].retire[quad.index] != t;
      if wait then
        if bank[b].waiter_count = waiter_entries() then
          error "waiter array is full at an insert";
        end;
        alias entry: bank[b].waiter[bank[b].waiter_count] do
          entry.index := quad.index;
          entry.ticket := t;
          entry.slot := quad.slot;
        end;
        bank[b].waiter_count := bank[b].waiter_count + 1;
      else
        hub.waiter_credit[b] := hub.waiter_credit[b] + 1;
      end;
    else
      t := 0;
      wait := false;
    end;

    hub.result[b][hub.result_count[b]].ticket := t;
    hub.result[b][hub.result_count[b]].wait := wait;
    hub.result_count[b] := hub.result_count[b] + 1;
  end;
end;


-- Hub joins the oldest stamp and sends its ticket

rule "hub joins the oldest stamp"
  hub.stamp_count > 0 &
  forall b: bank_id do hub.result_count[b] > 0 end
==>
var
  entry: stamp_entry;
  result: result_message;
  any_waiting: boolean;
  s: slot_id;
begin
  entry := hub.stamp[0];
  pop_stamp();
  s := entry.slot;

  if tracker[s].phase != LIVE | tracker[s].joined then
    error "record for a slot that is not live or already joined";
  end;
  if sender[s].phase != NOT_HELD | port[s] != PORT_TAKEN then
    error "ticket for a slot that shader export already holds";
  end;

  any_waiting := false;
  tracker[s].joined := true;
  tracker[s].index := entry.index;
  for b: bank_id do
    result := hub.result[b][0];
    pop_result(b);
    tracker[s].covered[b] := entry.mask[b];
    if entry.mask[b] then
      if result.ticket != next_ticket[b][entry.index] then
        error "tickets at one index are not consecutive";
      end;
      next_ticket[b][entry.index] := (result.ticket + 1) % TICKETS;
      tracker[s].ticket[b] := result.ticket;
      tracker[s].waiting[b] := result.wait;
    else
      if result.wait | result.ticket != 0 then
        error "uncovered quad reports a ticket or a wait";
      end;
      tracker[s].waiting[b] := false;
    end;
    if tracker[s].woken[b] & !tracker[s].waiting[b] then
      error "a quad that did not wait was woken";
    end;
    any_waiting := any_waiting | tracker[s].waiting[b];
  end;

  -- Ticket output
  if any_waiting then
    port[s] := PORT_TICKETED;
    sender[s].phase := TICKETED;
  else
    tracker[s].released := true;
    port[s] := PORT_RELEASED;
    sender[s].phase := RUNNING;
  end;
  for b: bank_id do
    sender[s].running[b] := entry.mask[b] & !tracker[s].waiting[b];
    if sender[s].running[b] then
      start_quad(s, b);
    end;
  end;
end;


-- Shader export retires a slot

function illegal_retire_queued(): boolean;
begin
  for k := 0 to RETIRE_CREDITS-1 do
    if k < retire_queue_count then
      if retire_queue[k].illegal then
        return true;
      end;
    end;
  end;
  return false;
end;


ruleset s: slot_id do
  rule "shader export retires a slot"
    sender[s].phase = RUNNING & sender_credit > 0
  ==>
  begin
    sender_credit := sender_credit - 1;
    sender[s].phase := NOT_HELD;
    for b: bank_id do
      sender[s].running[b] := false;
    end;
    retire_queue[retire_queue_count].slot := s;
    retire_queue[retire_queue_count].illegal := false;
    retire_queue_count := retire_queue_count + 1;
  end;

  rule "shader export sends an illegal retire"
    scenario = HOLD_AND_ERRORS & sender[s].phase != RUNNING & sender_credit > 0 &
    !illegal_retire_queued()
  ==>
  begin
    sender_credit := sender_credit - 1;
    retire_queue[retire_queue_count].slot := s;
    retire_queue[retire_queue_count].illegal := true;
    retire_queue_count := retire_queue_count + 1;
  end;
end;

-- An illegal retire whose slot is taken, ticketed and released again before
-- its lookup is accepted as that stamp's retire. No port can tell it apart,
-- so such runs are dropped here.
function illegal_retire_meets_running_slot(): boolean;
begin
  for k := 0 to RETIRE_CREDITS-1 do
    if k < retire_queue_count then
      if retire_queue[k].illegal & sender[retire_queue[k].slot].phase = RUNNING then
        return true;
      end;
    end;
  end;
  return false;
end;

assume "an illegal retire never meets a running slot"
  !illegal_retire_meets_running_slot();


-- Tracker takes a wake

procedure tracker_wake(b: bank_id; s: slot_id);
begin
  if tracker[s].phase != LIVE then
    error "wake for a slot that is not live";
  end;
  if tracker[s].woken[b] then
    error "waiter woken twice";
  end;
  if tracker[s].joined & !tracker[s].waiting[b] then
    error "wake for a quad that did not wait";
  end;
  tracker[s].woken[b] := true;
end;


-- Bank writes a retire and broadcasts it

procedure bank_retire(b: bank_id; i: index_value; t: ticket_value);
var
  value: ticket_value;
  matches: 0..WAITERS;
  position: waiter_position;
begin
  if bank[b].retire[i] != t then
    error "retire of a ticket that is not the retire count";
  end;
  value := (t + 1) % TICKETS;
  bank[b].retire[i] := value;
  if value = bank[b].issue[i] then
    if next_ticket[b][i] != value | next_run[b][i] != value then
      error "index drained with a ticket still owed";
    end;
    rest_index(b, i);
  end;

  matches := 0;
  for k := 0 to WAITERS-1 do
    if k < bank[b].waiter_count then
      if bank[b].waiter[k].index = i & bank[b].waiter[k].ticket = value then
        matches := matches + 1;
        position := k;
      end;
    end;
  end;
  if matches > 1 then
    error "one broadcast matches two waiters";
  end;

  if matches = 1 then
    tracker_wake(b, bank[b].waiter[position].slot);
    remove_waiter(b, position);
    hub.waiter_credit[b] := hub.waiter_credit[b] + 1;
  end;
end;


-- Top looks up the oldest retire in the tracker

rule "top looks up a retire"
  retire_queue_count > 0
==>
var
  request: retire_request;
  kind: error_kind;
  s: slot_id;
begin
  request := retire_queue[0];
  pop_retire_queue();
  s := request.slot;

  if tracker[s].phase != LIVE then
    kind := 1;
  elsif !tracker[s].joined then
    kind := 2;
  elsif !tracker[s].released then
    kind := 3;
  else
    kind := 0;
  end;

  if kind != expected_kind(s) then
    error "retire classified unlike its port history";
  end;
  if request.illegal & kind = 0 then
    error "illegal retire accepted";
  end;
  if !request.illegal & kind != 0 then
    error "legal retire rejected";
  end;

  -- Every covered bank writes and broadcasts in the same cycle.
  if kind = 0 then
    for b: bank_id do
      if tracker[s].covered[b] then
        bank_retire(b, tracker[s].index, tracker[s].ticket[b]);
      end;
    end;
    clear_slot(s);
    port[s] := PORT_FREE;
  end;

  sender_credit := sender_credit + 1;
end;


-- Tracker releases a slot

ruleset s: slot_id do
  rule "tracker releases a slot"
    tracker[s].phase = LIVE & tracker[s].joined & !tracker[s].released &
    exists b: bank_id do tracker[s].waiting[b] end &
    forall b: bank_id do !tracker[s].waiting[b] | tracker[s].woken[b] end
  ==>
  begin
    tracker[s].released := true;
    if sender[s].phase != TICKETED | port[s] != PORT_TICKETED then
      error "release of a slot that shader export does not hold as ticketed";
    end;
    sender[s].phase := RUNNING;
    port[s] := PORT_RELEASED;
    for b: bank_id do
      if tracker[s].waiting[b] then
        sender[s].running[b] := true;
        start_quad(s, b);
      end;
    end;
  end;
end;


-- Core reset and what follows it

rule "core reset"
  scenario = CORE_RESET & !reset_done
==>
begin
  reset_done := true;
  reset_core();
  reset_sender();
end;

ruleset b: bank_id do
  rule "bank clears its tables"
    !bank[b].ready
  ==>
  begin
    for i: index_value do
      bank[b].issue[i] := IDLE_COUNT;
      bank[b].retire[i] := IDLE_COUNT;
    end;
    bank[b].ready := true;
  end;
end;

rule "top returns the retire credits"
  credit_return_pending
==>
begin
  sender_credit := RETIRE_CREDITS;
  credit_return_pending := false;
end;


-- Properties

function covered_quads_in_flight(b: bank_id): 0..INPUT_DEPTH;
var
  count: 0..INPUT_DEPTH;
begin
  count := 0;
  for k := 0 to INPUT_DEPTH-1 do
    if k < bank[b].input_count then
      if bank[b].input[k].covered then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function waiter_behind(b: bank_id): boolean;
begin
  for k := 0 to WAITERS-1 do
    if k < bank[b].waiter_count then
      if bank[b].retire[bank[b].waiter[k].index] = bank[b].waiter[k].ticket then
        return true;
      end;
    end;
  end;
  return false;
end;

function holders(s: slot_id): 0..SLOTS+ALLOC_DEPTH+1;
var
  count: 0..SLOTS+ALLOC_DEPTH+1;
begin
  count := 0;
  for k := 0 to SLOTS-1 do
    if k < hub.stamp_count then
      if hub.stamp[k].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for k := 0 to ALLOC_DEPTH-1 do
    if k < hub.alloc_count then
      if hub.alloc[k] = s then
        count := count + 1;
      end;
    end;
  end;
  if sender[s].phase != NOT_HELD then
    count := count + 1;
  end;
  return count;
end;

function head_held(b: bank_id): boolean;
begin
  if bank[b].input_count = 0 then
    return false;
  end;
  return bank[b].input[0].covered & outstanding(b, bank[b].input[0].index) >= HOLD_LIMIT;
end;

function has_waiter(b: bank_id; s: slot_id): boolean;
begin
  for k := 0 to WAITERS-1 do
    if k < bank[b].waiter_count then
      if bank[b].waiter[k].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "a waiting quad keeps its waiter until the tracker has its wake"
  forall s: slot_id do
    tracker[s].phase = LIVE & tracker[s].joined ->
      forall b: bank_id do
        !tracker[s].waiting[b] | tracker[s].woken[b] | has_waiter(b, s)
      end
  end;

invariant "outstanding at one index stays within the hold limit"
  forall b: bank_id do
    forall i: index_value do
      outstanding(b, i) <= HOLD_LIMIT
    end
  end;

invariant "waiter credits match the waiters and quads in flight"
  forall b: bank_id do
    hub.waiter_credit[b] + bank[b].waiter_count + covered_quads_in_flight(b) = waiter_entries()
  end;

invariant "retire credits match the retire queue"
  credit_return_pending | sender_credit + retire_queue_count = RETIRE_CREDITS;

invariant "a waiter is never left behind its own retire count"
  forall b: bank_id do !waiter_behind(b) end;

invariant "a slot is held by one stamp at most"
  forall s: slot_id do holders(s) <= 1 end;

liveness "every stamp drains once the rasterizer stops"
  hub.stamp_count = 0 & retire_queue_count = 0 & !credit_return_pending &
  forall s: slot_id do tracker[s].phase != LIVE & sender[s].phase = NOT_HELD end &
  forall b: bank_id do
    bank[b].ready & bank[b].input_count = 0 & bank[b].waiter_count = 0 &
    hub.result_count[b] = 0
  end;

cover "a quad is held by the wrap check"
  exists b: bank_id do head_held(b) end;

cover "a wake reaches the tracker before the join"
  exists s: slot_id do
    tracker[s].phase = LIVE & !tracker[s].joined &
    exists b: bank_id do tracker[s].woken[b] end
  end;

cover "every quad of a stamp is woken before its join"
  exists s: slot_id do
    tracker[s].phase = LIVE & !tracker[s].joined &
    forall b: bank_id do tracker[s].woken[b] end
  end;

cover "the hub waits for a waiter credit"
  exists b: bank_id do hub.waiter_credit[b] = 0 & bank[b].waiter_count > 0 end;

cover "one bank holds results for two stamps"
  exists b: bank_id do hub.result_count[b] = INPUT_DEPTH end;

cover "shader export holds two running slots"
  exists s: slot_id do exists u: slot_id do
    s != u & sender[s].phase = RUNNING & sender[u].phase = RUNNING
  end end;

function illegal_head(phase: port_phase): boolean;
begin
  if retire_queue_count = 0 then
    return false;
  end;
  return retire_queue[0].illegal & port[retire_queue[0].slot] = phase;
end;

cover "a retire of a free slot reaches the lookup"
  illegal_head(PORT_FREE);

cover "a retire of a slot without a ticket reaches the lookup"
  illegal_head(PORT_TAKEN);

cover "a retire of a slot not yet released reaches the lookup"
  illegal_head(PORT_TICKETED);

cover "a slot is taken again after a core reset"
  reset_done & exists s: slot_id do port[s] = PORT_TICKETED end;
