-- Epoch bank pipeline, cycle by cycle

const
  INDICES: 2;
  TICKETS: 4;
  WAITERS: 5;
  QUEUE_DEPTH: 4;

type
  index_value: scalarset(INDICES);
  ticket_value: 0..TICKETS-1;
  queue_position: 0..QUEUE_DEPTH-1;
  waiter_position: 0..WAITERS-1;
  limit_value: 1..TICKETS-1;

  quad_register: record
    valid: boolean;
    index: index_value;
  end;

  data_register: record
    valid: boolean;
    index: index_value;
    issue: ticket_value;
    retire: ticket_value;
  end;

  retire_register: record
    valid: boolean;
    index: index_value;
    ticket: ticket_value;
  end;

  waiter_entry: record
    index: index_value;
    ticket: ticket_value;
  end;

var
  hold_limit: limit_value;
  issue_table: array[index_value] of ticket_value;
  retire_table: array[index_value] of ticket_value;

  input_queue: array[queue_position] of index_value;
  queue_count: 0..QUEUE_DEPTH;
  queue_issued: 0..QUEUE_DEPTH;

  -- stamp edges 3, 4 and 5, and the hold register
  quad_stage: quad_register;
  read_stage: data_register;
  select_stage: data_register;
  hold_stage: data_register;

  -- retire edge 5
  retire_stage: retire_register;

  waiter: array[waiter_position] of waiter_entry;
  waiter_count: 0..WAITERS;

  -- quads that may run, one per index at most, until shader export retires them
  running: array[index_value] of boolean;
  running_ticket: array[index_value] of ticket_value;


-- Empty registers and remove entries

procedure empty_quad(var stage: quad_register);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_data(var stage: data_register);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_retire(var stage: retire_register);
begin
  undefine stage;
  stage.valid := false;
end;

procedure pop_queue();
begin
  for k: queue_position do
    if k + 1 < queue_count then
      input_queue[k] := input_queue[k+1];
    end;
  end;
  undefine input_queue[queue_count - 1];
  queue_count := queue_count - 1;
  queue_issued := queue_issued - 1;
end;

procedure remove_waiter(position: waiter_position);
begin
  for k: waiter_position do
    if k >= position & k + 1 < waiter_count then
      waiter[k] := waiter[k+1];
    end;
  end;
  undefine waiter[waiter_count - 1];
  waiter_count := waiter_count - 1;
end;


-- Shader side

-- Retire count at an index as it stands in this cycle, counting the retire
-- whose write lands at the next edge.
function current_retire(i: index_value): ticket_value;
begin
  if retire_stage.valid then
    if retire_stage.index = i then
      return (retire_stage.ticket + 1) % TICKETS;
    end;
  end;
  return retire_table[i];
end;

procedure start_running(i: index_value; t: ticket_value);
begin
  if running[i] then
    error "two quads run at one index";
  end;
  if current_retire(i) != t then
    error "quad runs while the retire count differs from its ticket";
  end;
  running[i] := true;
  running_ticket[i] := t;
end;


-- One clock cycle, from one edge to the next

procedure clock(arrive: boolean; arrive_index: index_value;
                retire_now: boolean; retire_index: index_value);
var
  broadcast: boolean;
  broadcast_index: index_value;
  broadcast_value: ticket_value;
  compare: data_register;
  from_hold: boolean;
  view: ticket_value;
  hold_view: ticket_value;
  true_view: ticket_value;
  ticket: ticket_value;
  held: boolean;
  commit: boolean;
  ready: boolean;
  write_issue: boolean;
  write_index: index_value;
  write_value: ticket_value;
  matches: 0..WAITERS;
  position: waiter_position;
  next_read: data_register;
  next_select: data_register;
  next_hold: data_register;
  squash: boolean;
begin
  -- Drive the retire write and broadcast
  broadcast := retire_stage.valid;
  if broadcast then
    broadcast_index := retire_stage.index;
    broadcast_value := (retire_stage.ticket + 1) % TICKETS;
  end;

  -- Pick the quad in the compare stage
  from_hold := hold_stage.valid;
  if from_hold then
    compare := hold_stage;
    if select_stage.valid then
      error "select stage filled while a quad is held";
    end;
  else
    compare := select_stage;
  end;

  held := false;
  commit := false;
  write_issue := false;
  squash := false;
  empty_data(next_hold);

  if compare.valid then
    if input_queue[0] != compare.index | queue_issued = 0 then
      error "compare stage is not the oldest queue entry";
    end;

    -- Fold in this cycle's broadcast
    view := compare.retire;
    if broadcast then
      if broadcast_index = compare.index then
        view := broadcast_value;
      end;
    end;

    -- The hold register decides on its registered view, so a held quad
    -- goes on in the cycle after the broadcast that lowers the count.
    if from_hold then
      hold_view := compare.retire;
      if compare.retire != retire_table[compare.index] then
        error "hold register lost a retire";
      end;
    else
      hold_view := view;
    end;
    ticket := compare.issue;

    if ticket != issue_table[compare.index] then
      error "tickets at one index are not consecutive";
    end;

    -- Wrap check
    held := (ticket + TICKETS - hold_view) % TICKETS >= hold_limit;
    if from_hold then
      true_view := retire_table[compare.index];
    else
      true_view := current_retire(compare.index);
    end;
    if held != ((ticket + TICKETS - true_view) % TICKETS >= hold_limit) then
      error "wrap check differs from the outstanding count";
    end;

    if held then
      next_hold := compare;
      next_hold.retire := view;
      if !from_hold then
        squash := true;
      end;
    else
      commit := true;
      ready := view = ticket;
      if ready != (current_retire(compare.index) = ticket) then
        error "ready differs from the retire count";
      end;
      write_issue := true;
      write_index := compare.index;
      write_value := (ticket + 1) % TICKETS;
    end;
  end;

  -- Compare the broadcast with every waiter
  matches := 0;
  if broadcast then
    for k: waiter_position do
      if k < waiter_count then
        if waiter[k].index = broadcast_index & waiter[k].ticket = broadcast_value then
          matches := matches + 1;
          position := k;
        end;
      end;
    end;
  end;
  if matches > 1 then
    error "one broadcast matches two waiters";
  end;

  -- Advance the select stage from the read stage
  empty_data(next_select);
  if read_stage.valid & !squash then
    next_select := read_stage;
    if write_issue then
      if write_index = read_stage.index then
        next_select.issue := write_value;
      end;
    end;
    if broadcast then
      if broadcast_index = read_stage.index then
        next_select.retire := broadcast_value;
      end;
    end;
  end;

  -- Read the tables for the quad register. A write that lands at this same
  -- edge is not seen by the macro, so it is forwarded.
  empty_data(next_read);
  if quad_stage.valid & !squash then
    next_read.valid := true;
    next_read.index := quad_stage.index;
    next_read.issue := issue_table[quad_stage.index];
    next_read.retire := retire_table[quad_stage.index];
    if write_issue then
      if write_index = quad_stage.index then
        next_read.issue := write_value;
      end;
    end;
    if broadcast then
      if broadcast_index = quad_stage.index then
        next_read.retire := broadcast_value;
      end;
    end;
  end;

  -- Wake the matching waiter
  if matches = 1 then
    start_running(waiter[position].index, waiter[position].ticket);
    remove_waiter(position);
  end;

  -- Write the result, and the waiter for a quad that must wait
  if commit then
    if ready then
      start_running(compare.index, ticket);
    else
      if waiter_count = WAITERS then
        error "waiter array is full at an insert";
      end;
      waiter[waiter_count].index := compare.index;
      waiter[waiter_count].ticket := ticket;
      waiter_count := waiter_count + 1;
    end;
    pop_queue();
  end;

  -- Land the table writes
  if write_issue then
    issue_table[write_index] := write_value;
  end;
  if broadcast then
    retire_table[broadcast_index] := broadcast_value;
  end;

  -- Squash the younger quads and replay them from the input queue
  if squash then
    queue_issued := 1;
  end;

  read_stage := next_read;
  select_stage := next_select;
  hold_stage := next_hold;

  -- Take a quad from the hub
  if arrive then
    if queue_count = QUEUE_DEPTH then
      error "input queue overflows";
    end;
    input_queue[queue_count] := arrive_index;
    queue_count := queue_count + 1;
  end;

  -- Load the quad register from the oldest quad not yet issued
  empty_quad(quad_stage);
  if !hold_stage.valid & !squash & queue_issued < queue_count then
    quad_stage.valid := true;
    quad_stage.index := input_queue[queue_issued];
    queue_issued := queue_issued + 1;
  end;

  -- Take a retire from the top
  empty_retire(retire_stage);
  if retire_now then
    retire_stage.valid := true;
    retire_stage.index := retire_index;
    retire_stage.ticket := running_ticket[retire_index];
    running[retire_index] := false;
    undefine running_ticket[retire_index];
  end;
end;


-- Credits held by the hub

function quad_credit(): boolean;
begin
  return queue_count < QUEUE_DEPTH & waiter_count + queue_count < WAITERS;
end;


ruleset limit: limit_value do
startstate "after the table clear"
begin
  hold_limit := limit;
  for i: index_value do
    issue_table[i] := 0;
    retire_table[i] := 0;
    running[i] := false;
    undefine running_ticket[i];
  end;
  undefine input_queue;
  queue_count := 0;
  queue_issued := 0;
  empty_quad(quad_stage);
  empty_data(read_stage);
  empty_data(select_stage);
  empty_data(hold_stage);
  empty_retire(retire_stage);
  undefine waiter;
  waiter_count := 0;
end;
end;

ruleset limit: limit_value do
  rule "hold limit changes"
    limit != hold_limit
  ==>
  begin
    hold_limit := limit;
  end;
end;


ruleset i: index_value do
  rule "idle cycle"
    true
  ==>
  begin
    clock(false, i, false, i);
  end;

  rule "quad arrives"
    quad_credit()
  ==>
  begin
    clock(true, i, false, i);
  end;

  rule "retire arrives"
    running[i]
  ==>
  begin
    clock(false, i, true, i);
  end;
end;

ruleset i: index_value; j: index_value do
  rule "quad and retire arrive"
    quad_credit() & running[j]
  ==>
  begin
    clock(true, i, true, j);
  end;
end;


-- Properties

function waiter_left_behind(): boolean;
begin
  for k: waiter_position do
    if k < waiter_count then
      if retire_table[waiter[k].index] = waiter[k].ticket then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "every waiter is woken once the retire count reaches its ticket"
  !waiter_left_behind();

function ticketed(i: index_value): 0..WAITERS+2;
var
  count: 0..WAITERS+2;
begin
  count := 0;
  for k: waiter_position do
    if k < waiter_count then
      if waiter[k].index = i then
        count := count + 1;
      end;
    end;
  end;
  if running[i] then
    count := count + 1;
  end;
  if retire_stage.valid then
    if retire_stage.index = i then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A lower limit does not touch quads already ticketed, so the count is
-- checked against the counter width rather than the limit.
invariant "the counters hold the outstanding count without wrapping"
  forall i: index_value do
    ticketed(i) < TICKETS &
    (issue_table[i] + TICKETS - retire_table[i]) % TICKETS = ticketed(i)
  end;

liveness "the bank drains once the hub stops"
  queue_count = 0 & waiter_count = 0 & !retire_stage.valid &
  forall i: index_value do !running[i] end;

cover "a quad is held"
  hold_stage.valid;

cover "a held quad has three younger quads to replay"
  hold_stage.valid & queue_count = 4;

cover "a quad is held at the highest limit"
  hold_stage.valid & hold_limit = TICKETS - 1;

cover "a quad waits"
  waiter_count > 0;

cover "two quads wait"
  waiter_count = 2;

cover "three quads of one index are in the pipeline"
  quad_stage.valid & read_stage.valid & select_stage.valid &
  quad_stage.index = read_stage.index & read_stage.index = select_stage.index;
