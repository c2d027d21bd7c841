-- operations that meet on one flow of cc_engine, cycle by cycle
--
-- Every clk cycle is one step, and every second clk edge is an axi_clk edge.
-- The flow's state is a version number. Every operation writes the next
-- version in issue order, and the reset sweep writes a fresh one, so a write
-- that lands out of order or from a dropped operation is seen in the SRAM.

const
  ACKS: 3;
  COMMANDS: 2;
  RESETS: 1;
  RESET_CYCLES: 2;

  FLOW_GAP: 10;
  SKID_SIZE: 2;
  PORT_CYCLE: 1;
  WRITE_BACK: 18;
  QUEUE_SIZE: 2;
  FIFO_SIZE: ACKS + COMMANDS;

  -- 256 in the design, cut to the cycles that the handshake can see
  SWEEP_CYCLES: 6;
  SWEEP_ROW: 3;

  VERSIONS: ACKS + COMMANDS + RESETS;

  -- true accepts a rate update from an initialization that is answered SLVERR
  SLVERR_AFTER_UPDATE: true;

type
  stage_t: 1..WRITE_BACK;
  version_t: 0..VERSIONS;
  sequence_t: 0..ACKS + COMMANDS;
  ack_count_t: 0..ACKS;
  command_count_t: 0..COMMANDS;
  reset_count_t: 0..RESETS;
  reset_length_t: 0..RESET_CYCLES;
  skid_t: 0..SKID_SIZE;
  queue_fill_t: 0..QUEUE_SIZE;
  fifo_fill_t: 0..FIFO_SIZE;
  sweep_t: 0..SWEEP_CYCLES;
  issue_count_t: 0..1;

  slave_t: enum { slave_idle, slave_request, slave_release };
  command_t: enum { command_idle, command_pending, command_issued, command_written, command_refused, command_answered };
  response_t: enum { okay, slverr };

  operation_t: record
    sequence: sequence_t;
    command: boolean;
    version: version_t;
  end;

  update_t: record
    sequence: sequence_t;
    command: boolean;
  end;

var
  aligned: boolean;
  reset_copy: boolean;
  resets_left: reset_count_t;
  reset_length: reset_length_t;

  -- axi_clk domain
  slave: slave_t;
  request: boolean;
  commands_left: command_count_t;
  command_issues: issue_count_t;
  command_update_taken: boolean;
  command_met_reset: boolean;

  -- clk domain
  command: command_t;
  acknowledge: boolean;
  acknowledge_error: boolean;
  sweeping: boolean;
  sweep_count: sweep_t;
  ack_ready: boolean;
  skid: skid_t;
  stage: array [stage_t] of operation_t;
  queue: array [0..QUEUE_SIZE - 1] of version_t;
  queue_fill: queue_fill_t;
  fifo: array [0..FIFO_SIZE - 1] of update_t;
  fifo_fill: fifo_fill_t;

  -- environment and reference
  acks_left: ack_count_t;
  issued: sequence_t;
  last_taken: sequence_t;
  sram: version_t;
  flow_value: version_t;
  next_version: version_t;

function busy(k: stage_t): boolean;
begin
  return !isundefined(stage[k].sequence);
end;

function flow_recent(): boolean;
begin
  for k := 1 to FLOW_GAP - 1 do
    if busy(k) then
      return true;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  if acks_left > 0 | commands_left > 0 | resets_left > 0 then
    return false;
  end;
  if slave != slave_idle | command != command_idle | acknowledge then
    return false;
  end;
  if !reset_copy | sweeping | skid > 0 | queue_fill > 0 | fifo_fill > 0 then
    return false;
  end;
  for k := 1 to WRITE_BACK do
    if busy(k) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_clk_domain();
begin
  command := command_idle;
  acknowledge := false;
  acknowledge_error := false;
  sweeping := true;
  sweep_count := 0;
  ack_ready := false;
  skid := 0;
  undefine stage;
  undefine queue;
  queue_fill := 0;
  undefine fifo;
  fifo_fill := 0;
end;

procedure take_update();
var
  head: update_t;
begin
  head := fifo[0];
  assert head.sequence = last_taken + 1 "rate updates out of issue order or lost";
  last_taken := head.sequence;
  if head.command & slave = slave_request then
    command_update_taken := true;
  end;
  for i := 0 to FIFO_SIZE - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_SIZE - 1];
  fifo_fill := fifo_fill - 1;
end;

procedure write_queue_head();
begin
  sram := queue[0];
  for i := 0 to QUEUE_SIZE - 2 do
    if i + 1 < queue_fill then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_SIZE - 1];
  queue_fill := queue_fill - 1;
end;

-- axi_clk domain at an axi_clk edge, from the values before the edge
procedure slave_edge(start: boolean; seen_acknowledge: boolean; seen_error: boolean);
begin
  switch slave
  case slave_idle:
    assert !seen_acknowledge "acknowledge without a request";
    if start then
      request := true;
      slave := slave_request;
      commands_left := commands_left - 1;
      command_issues := 0;
      command_update_taken := false;
      command_met_reset := false;
    end;
  case slave_request:
    if seen_acknowledge then
      if seen_error then
        assert command_met_reset "SLVERR without a reset";
        assert SLVERR_AFTER_UPDATE | !command_update_taken "SLVERR for a flow initialization whose rate update was taken";
      else
        assert command_issues = 1 "OKAY for a command not issued exactly once";
      end;
      request := false;
      slave := slave_release;
    end;
  case slave_release:
    if !seen_acknowledge then
      slave := slave_idle;
    end;
  end;
end;

procedure clock(reset_low: boolean; offer: boolean; ready: boolean; start: boolean);
var
  seen_request: boolean;
  seen_acknowledge: boolean;
  seen_error: boolean;
  was_sweeping: boolean;
  was_pending: boolean;
  recent: boolean;
  port_read: boolean;
  arriving: boolean;
  operation: operation_t;
  update: update_t;
begin
  seen_request := request;
  seen_acknowledge := acknowledge;
  seen_error := acknowledge_error;
  was_sweeping := sweeping;
  was_pending := (command = command_pending);
  recent := flow_recent();
  port_read := busy(PORT_CYCLE);

  if aligned then
    slave_edge(start, seen_acknowledge, seen_error);
  end;

  -- the output register of cycle 18 is the FIFO head
  arriving := reset_copy & busy(WRITE_BACK);
  if arriving then
    operation := stage[WRITE_BACK];
    update.sequence := operation.sequence;
    update.command := operation.command;
    assert fifo_fill < FIFO_SIZE "rate FIFO overflow";
    fifo[fifo_fill] := update;
    fifo_fill := fifo_fill + 1;
  end;

  -- scheduler: rate_valid is a register, so the head leaves even at the reset edge
  if ready & fifo_fill > 0 then
    take_update();
  end;

  -- bank port: the queue head is written at this edge even when the domain resets
  if !port_read & queue_fill > 0 then
    write_queue_head();
  end;

  if slave = slave_request & (!reset_copy | sweeping) then
    command_met_reset := true;
  end;

  if !reset_copy then
    -- the registered reset clears the domain
    last_taken := issued;
    if !sweeping | sweep_count > 0 then
      next_version := next_version + 1;
      flow_value := next_version;
    end;
    clear_clk_domain();
  else
    -- write-back arrives at the end of cycle 18
    if arriving then
      assert queue_fill < QUEUE_SIZE "write-back queue overflow";
      queue[queue_fill] := operation.version;
      queue_fill := queue_fill + 1;
      if operation.command then
        assert command = command_issued "write-back of a command that is not in progress";
        command := command_written;
      end;
    end;

    -- sweep
    if sweeping then
      if sweep_count = SWEEP_ROW then
        sram := flow_value;
      end;
      sweep_count := sweep_count + 1;
      if sweep_count = SWEEP_CYCLES then
        sweeping := false;
        sweep_count := 0;
      end;
    end;

    -- command level from the slave
    switch command
    case command_idle:
      if seen_request & !acknowledge then
        if was_sweeping then
          command := command_refused;
        else
          command := command_pending;
        end;
      end;
    case command_pending, command_issued:
      assert seen_request "request withdrawn before its answer";
    case command_written, command_refused:
      if aligned then
        acknowledge := true;
        acknowledge_error := (command = command_refused);
        command := command_answered;
      end;
    case command_answered:
      if !seen_request & aligned then
        acknowledge := false;
        acknowledge_error := false;
        command := command_idle;
      end;
    end;

    -- advance the pipeline
    for k := WRITE_BACK to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    undefine stage[1];

    -- issue: a pending command goes ahead of the ACKs
    if !was_sweeping & !recent then
      if was_pending then
        assert command_issues = 0 "command issued twice";
        issued := issued + 1;
        next_version := next_version + 1;
        flow_value := next_version;
        stage[1].sequence := issued;
        stage[1].command := true;
        stage[1].version := next_version;
        command := command_issued;
        command_issues := command_issues + 1;
      elsif skid > 0 then
        issued := issued + 1;
        next_version := next_version + 1;
        flow_value := next_version;
        stage[1].sequence := issued;
        stage[1].command := false;
        stage[1].version := next_version;
        skid := skid - 1;
      end;
    end;

    -- ACK intake behind a registered ready
    if offer & ack_ready then
      assert skid < SKID_SIZE "skid buffer overflow";
      skid := skid + 1;
      acks_left := acks_left - 1;
    end;
  end;

  ack_ready := !reset_low & reset_copy & !sweeping & skid < SKID_SIZE;
  reset_copy := !reset_low;
  if reset_low then
    reset_length := reset_length + 1;
  else
    reset_length := 0;
  end;
  aligned := !aligned;
end;

startstate "flow initialized"
begin
  aligned := false;
  reset_copy := true;
  resets_left := RESETS;
  reset_length := 0;
  slave := slave_idle;
  request := false;
  commands_left := COMMANDS;
  undefine command_issues;
  command_update_taken := false;
  command_met_reset := false;
  clear_clk_domain();
  sweeping := false;
  ack_ready := true;
  acks_left := ACKS;
  issued := 0;
  last_taken := 0;
  sram := 0;
  flow_value := 0;
  next_version := 0;
end;

ruleset reset_low: boolean; offer: boolean; ready: boolean; start: boolean do
  rule "clk edge"
    (!reset_low | reset_length < RESET_CYCLES & (resets_left > 0 | reset_length > 0))
    & (!offer | acks_left > 0)
    & (!start | aligned & slave = slave_idle & commands_left > 0)
    & !quiescent()
  ==>
  begin
    if reset_low & reset_length = 0 then
      resets_left := resets_left - 1;
    end;
    clock(reset_low, offer, ready, start);
  end;
end;

invariant "the SRAM holds the serial result when quiescent"
  quiescent() -> sram = flow_value;

liveness "every request completes"
  quiescent();
