-- one bank of cc_engine, cycle by cycle
--
-- Flow state is a version number per flow. An update writes back the version
-- that it read plus one, and an initialization writes the version that the
-- intake gave it at issue, without reading. In any state without an error the
-- version that an operation writes is therefore its own issue count on the flow.
-- Row OTHER stands for every other row of the bank: its operations are never
-- held by the flow rule and carry no data, but they use the port and the queue.

const
  FLOWS: 2;
  OPERATIONS: 4;
  BACKGROUND: 2;
  OTHER: FLOWS;

  FLOW_GAP: 10;
  WRITE_LIMIT: 4;
  QUEUE_SIZE: 2;
  HOLD_LIMIT: 16;

  PORT_CYCLE: 1;
  CAPTURE_CYCLE: 2;
  LOOP_ENTRY: 4;
  FORWARD_FIRST: 14;
  WRITE_BACK: 18;
  FORWARD_LAST: 20;

type
  flow_t: 0..FLOWS - 1;
  row_t: 0..FLOWS;
  version_t: 0..OPERATIONS;
  count_t: 0..OPERATIONS + BACKGROUND;
  stage_t: 1..FORWARD_LAST;
  slot_t: 0..QUEUE_SIZE - 1;
  fill_t: 0..QUEUE_SIZE;
  hold_t: 0..HOLD_LIMIT;
  kind_t: enum { update, initialize };

  operation_t: record
    flow: row_t;
    kind: kind_t;
    version: version_t;
    bank_data: version_t;
  end;

  request_t: record
    flow: row_t;
    kind: kind_t;
  end;

  write_t: record
    row: row_t;
    version: version_t;
  end;

var
  remaining: count_t;
  background_left: count_t;
  descriptor: request_t;
  held: hold_t;
  stage: array [stage_t] of operation_t;
  queue: array [slot_t] of write_t;
  queue_fill: fill_t;
  predicted: fill_t;
  sram: array [flow_t] of version_t;
  issued_version: array [flow_t] of version_t;

function busy(k: stage_t): boolean;
begin
  return !isundefined(stage[k].flow);
end;

function flow_recent(f: row_t): boolean;
begin
  if f = OTHER then
    return false;
  end;
  for k := 1 to FLOW_GAP - 1 do
    if busy(k) & stage[k].flow = f then
      return true;
    end;
  end;
  return false;
end;

-- writes issued and not yet in the SRAM, as the intake counts them
function writes_pending(): count_t;
var
  n: count_t;
begin
  n := 0;
  for k := 1 to WRITE_BACK do
    if busy(k) then
      n := n + 1;
    end;
  end;
  return n + predicted;
end;

function may_issue(): boolean;
begin
  return !isundefined(descriptor.flow)
       & !flow_recent(descriptor.flow)
       & writes_pending() < WRITE_LIMIT;
end;

function drained(): boolean;
begin
  if remaining > 0 | background_left > 0 | !isundefined(descriptor.flow) | queue_fill > 0 then
    return false;
  end;
  for k := 1 to FORWARD_LAST do
    if busy(k) then
      return false;
    end;
  end;
  return true;
end;

-- read capture in cycle 2: newest queued write to the row, else the SRAM word
function capture(row: flow_t): version_t;
var
  data: version_t;
begin
  data := sram[row];
  for i := 0 to QUEUE_SIZE - 1 do
    if i < queue_fill then
      if queue[i].row = row then
        data := queue[i].version;
      end;
    end;
  end;
  return data;
end;

-- loop entry in cycle 4: youngest match in cycles 14 to 21, else the bank data
function loop_input(f: flow_t; bank_data: version_t): version_t;
begin
  for k := FORWARD_FIRST to FORWARD_LAST do
    if busy(k) & stage[k].flow = f then
      return stage[k].version;
    end;
  end;
  return bank_data;
end;

procedure clock();
var
  issue: boolean;
  port_read: boolean;
  arriving: boolean;
  arrival: write_t;
  entry: operation_t;
  input: version_t;
begin
  issue := may_issue();
  port_read := busy(PORT_CYCLE);
  arriving := busy(WRITE_BACK);

  -- loop entry
  if busy(LOOP_ENTRY) & stage[LOOP_ENTRY].flow != OTHER then
    entry := stage[LOOP_ENTRY];
    if entry.kind = update then
      input := loop_input(entry.flow, entry.bank_data);
      assert input + 1 = entry.version "loop input is not the value left by the previous operation on the flow";
    end;
    undefine stage[LOOP_ENTRY].kind;
    undefine stage[LOOP_ENTRY].bank_data;
  end;

  -- read capture
  if busy(CAPTURE_CYCLE) & stage[CAPTURE_CYCLE].flow != OTHER then
    stage[CAPTURE_CYCLE].bank_data := capture(stage[CAPTURE_CYCLE].flow);
  end;

  -- write-back queue: write the oldest when no read uses the port
  if !port_read & queue_fill > 0 then
    if queue[0].row != OTHER then
      sram[queue[0].row] := queue[0].version;
    end;
    for i := 0 to QUEUE_SIZE - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_SIZE - 1];
    queue_fill := queue_fill - 1;
  end;

  -- write-back arrives at the end of cycle 18
  if arriving then
    assert queue_fill < QUEUE_SIZE "write-back queue overflow";
    arrival.row := stage[WRITE_BACK].flow;
    if arrival.row = OTHER then
      undefine arrival.version;
    else
      arrival.version := stage[WRITE_BACK].version;
    end;
    queue[queue_fill] := arrival;
    queue_fill := queue_fill + 1;
  end;

  -- intake prediction of the queue from its own issue history
  if !port_read & predicted > 0 then
    predicted := predicted - 1;
  end;
  if arriving then
    predicted := predicted + 1;
  end;

  -- advance the pipeline
  for k := FORWARD_LAST to 2 by -1 do
    stage[k] := stage[k - 1];
  end;
  undefine stage[1];

  -- issue
  if issue then
    stage[1].flow := descriptor.flow;
    if descriptor.flow != OTHER then
      issued_version[descriptor.flow] := issued_version[descriptor.flow] + 1;
      stage[1].kind := descriptor.kind;
      stage[1].version := issued_version[descriptor.flow];
    end;
    undefine descriptor;
    undefine held;
  elsif !isundefined(descriptor.flow) then
    assert held < HOLD_LIMIT "intake held too long";
    held := held + 1;
  end;
end;

startstate "empty bank"
begin
  remaining := OPERATIONS;
  background_left := BACKGROUND;
  undefine descriptor;
  undefine held;
  undefine stage;
  undefine queue;
  queue_fill := 0;
  predicted := 0;
  for f: flow_t do
    sram[f] := 0;
    issued_version[f] := 0;
  end;
end;

ruleset f: flow_t; k: kind_t do
  rule "offer an operation"
    remaining > 0 & isundefined(descriptor.flow)
  ==>
  begin
    descriptor.flow := f;
    descriptor.kind := k;
    held := 0;
    remaining := remaining - 1;
  end;
end;

rule "offer an operation on another row"
  background_left > 0 & isundefined(descriptor.flow)
==>
begin
  descriptor.flow := OTHER;
  held := 0;
  background_left := background_left - 1;
end;

rule "clock"
  !drained()
==>
begin
  clock();
end;

invariant "intake prediction matches the queue"
  predicted = queue_fill;

invariant "the SRAM holds the last value when drained"
  drained() -> forall f: flow_t do sram[f] = issued_version[f] end;
