const
  WORDS: 2;
  COUNTERS: 2;
  COUNT_MAX: 2;
  DELTA_MAX: 1;
  HALVE_SPACING: 4;

  -- 3: update, write and written register. 2: no written register. 1: update register only,
  -- and the macro writes from it.
  FORWARD_REGISTERS: 3;

type
  word_t: 0..WORDS-1;
  counter_t: scalarset(COUNTERS);
  value_t: 0..COUNT_MAX;
  delta_t: -DELTA_MAX..DELTA_MAX;
  remaining_t: 0..WORDS;
  spacing_t: 0..HALVE_SPACING-1;
  op_t: enum { UPDATE, HALVE_WORD, CLEAR_WORD };
  data_t: array [counter_t] of value_t;

  request_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    counter: counter_t;
    delta: delta_t;
  end;

  read_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    counter: counter_t;
    delta: delta_t;
    corrupt: boolean;
    data: data_t;
  end;

  hold_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  sweep_t: record
    op: op_t;
    remaining: remaining_t;
    next: word_t;
    wait: spacing_t;
  end;

var
  memory: array [word_t] of data_t;
  truth: array [word_t] of data_t;

  request: request_t;
  read: read_t;
  update: hold_t;
  write: hold_t;
  written: hold_t;

  sweep: sweep_t;
  sweep_busy: boolean;
  bank_sweep: boolean;
  reserved: boolean;
  ready: boolean;

function saturate(value: -DELTA_MAX..COUNT_MAX + DELTA_MAX): value_t;
begin
  if value < 0 then
    return 0;
  elsif value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function apply(op: op_t; data: data_t; counter: counter_t; delta: delta_t): data_t;
var
  result: data_t;
begin
  for c: counter_t do
    if op = CLEAR_WORD then
      result[c] := 0;
    elsif op = HALVE_WORD then
      result[c] := data[c] / 2;
    elsif c = counter then
      result[c] := saturate(data[c] + delta);
    else
      result[c] := data[c];
    end;
  end;
  return result;
end;

procedure idle_hold(var hold: hold_t);
begin
  undefine hold;
  hold.valid := false;
end;

-- true when the add stage of the next cycle forwards word w from a register, so that the macro
-- output is not used and is left undefined
function forwarded_next(w: word_t): boolean;
begin
  return (read.valid & read.word = w)
    | (FORWARD_REGISTERS >= 2 & update.valid & update.word = w)
    | (FORWARD_REGISTERS >= 3 & write.valid & write.word = w);
end;

function writer(): hold_t;
begin
  return FORWARD_REGISTERS = 1 ? update : write;
end;

-- one edge of clk, with the merged request that the top presents in this cycle
procedure edge(incoming: request_t; raise: boolean; start: boolean);
var
  source: data_t;
  corrupt: boolean;
  result: hold_t;
  macro: hold_t;
  next_read: read_t;
begin
  -- forward and add
  idle_hold(result);
  if read.valid then
    corrupt := false;
    if update.valid & update.word = read.word then
      source := update.data;
    elsif FORWARD_REGISTERS >= 2 & write.valid & write.word = read.word then
      source := write.data;
    elsif FORWARD_REGISTERS >= 3 & written.valid & written.word = read.word then
      source := written.data;
    elsif isundefined(read.corrupt) then
      error "macro output left undefined but used";
    elsif read.corrupt then
      corrupt := true;
    else
      source := read.data;
    end;

    -- a clear ignores the word it reads
    if read.op = CLEAR_WORD then
      source := truth[read.word];
    elsif corrupt then
      error "read value corrupted by a write on the same edge";
    end;
    assert source = truth[read.word] "read value differs from memory";

    result.valid := true;
    result.word := read.word;
    result.data := apply(read.op, source, read.counter, read.delta);
    if read.op = UPDATE then
      assert result.data[read.counter] = saturate(truth[read.word][read.counter] + read.delta)
        "counter does not saturate";
    end;
    truth[read.word] := result.data;
  end;

  -- macro read and write on this edge
  macro := writer();
  undefine next_read;
  next_read.valid := request.valid;
  if request.valid then
    next_read.op := request.op;
    next_read.word := request.word;
    if request.op = UPDATE then
      next_read.counter := request.counter;
      next_read.delta := request.delta;
    end;
    if !forwarded_next(request.word) then
      next_read.corrupt := macro.valid & macro.word = request.word;
      if !next_read.corrupt then
        next_read.data := memory[request.word];
      end;
    end;
  end;
  if macro.valid then
    memory[macro.word] := macro.data;
  end;

  -- register stages
  if FORWARD_REGISTERS >= 3 then
    written := write;
  end;
  if FORWARD_REGISTERS >= 2 then
    write := update;
  end;
  update := result;
  read := next_read;

  -- request register takes the sweep in a reserved slot
  if reserved then
    undefine request;
    request.valid := true;
    request.op := sweep.op;
    request.word := sweep.next;
    if sweep.next = WORDS - 1 then
      if sweep.op = CLEAR_WORD then
        ready := true;
      end;
      if sweep.remaining = 0 then
        sweep_busy := false;
      end;
    else
      sweep.next := sweep.next + 1;
    end;
  else
    request := incoming;
  end;

  -- sweep reservation for the next cycle
  reserved := bank_sweep;
  bank_sweep := raise;
  if raise then
    sweep.remaining := sweep.remaining - 1;
    sweep.wait := sweep.op = HALVE_WORD ? HALVE_SPACING - 1 : 0;
  elsif sweep.wait > 0 then
    sweep.wait := sweep.wait - 1;
  end;
  if start then
    sweep_busy := true;
    sweep.op := HALVE_WORD;
    sweep.remaining := WORDS;
    sweep.next := 0;
    sweep.wait := 0;
  end;
end;

function may_raise(raise: boolean): boolean;
begin
  if !sweep_busy | sweep.remaining = 0 | sweep.wait > 0 then
    return !raise;
  elsif sweep.op = CLEAR_WORD then
    return raise;
  end;
  return true;
end;

function may_start(start: boolean): boolean;
begin
  return !start | (ready & !sweep_busy);
end;

-- the macros are not reset and hold any value until the clear sweep
ruleset initial: value_t do
  startstate "reset"
  begin
    for w: word_t do
      for c: counter_t do
        memory[w][c] := initial;
      end;
    end;
    truth := memory;

    undefine request;
    request.valid := false;
    undefine read;
    read.valid := false;
    idle_hold(update);
    idle_hold(write);
    idle_hold(written);

    sweep_busy := true;
    sweep.op := CLEAR_WORD;
    sweep.remaining := WORDS;
    sweep.next := 0;
    sweep.wait := 0;
    bank_sweep := false;
    reserved := false;
    ready := false;
  end;
end;

ruleset raise: boolean; start: boolean do
  rule "edge without request"
    may_raise(raise) & may_start(start)
  ==>
  var
    incoming: request_t;
  begin
    undefine incoming;
    incoming.valid := false;
    edge(incoming, raise, start);
  end;
end;

ruleset w: word_t; c: counter_t; d: delta_t; raise: boolean; start: boolean do
  rule "edge with update"
    d != 0 & ready & !reserved & may_raise(raise) & may_start(start)
  ==>
  var
    incoming: request_t;
  begin
    incoming.valid := true;
    incoming.op := UPDATE;
    incoming.word := w;
    incoming.counter := c;
    incoming.delta := d;
    edge(incoming, raise, start);
  end;
end;

invariant "memory holds every update once the pipeline is empty"
  (!request.valid & !read.valid & !update.valid & !write.valid) -> memory = truth;
