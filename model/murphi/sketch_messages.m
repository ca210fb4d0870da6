const
  LANES: 2;
  REQUESTERS: 3;
  DEBUG: 2;
  BANKS: 2;
  BUCKETS: 2;
  TAGS: 4;
  COUNT_MAX: 2;

  -- Lane 0 cycles through all four tags. Lane 1 and the debug requester hold one lookup each, and
  -- the debug requester uses one bank only, which keeps the run under five minutes.
  LANE0_LOOKUPS: 4;
  LANE1_LOOKUPS: 1;
  DEBUG_LOOKUPS: 1;
  DEBUG_BANK: 0;

  -- No rule reads a counter and every bucket is treated alike, so one counter is kept. The mode
  -- bit is left out for the same reason, and mode requests only take credits, slots and merges.
  OBSERVED_BANK: 0;
  OBSERVED_BUCKET: 0;

  -- Responses in flight from a grant to the capture buffers. A grant waits while its bank's delay
  -- line is full, which the bank itself never does.
  DELAY_DEPTH: 1;

  -- false delivers each response as it arrives, which must break the tag order
  DELIVER_IN_TAG_ORDER: true;

type
  requester_t: 0..REQUESTERS-1;
  bank_t: 0..BANKS-1;
  bucket_t: 0..BUCKETS-1;
  tag_t: 0..TAGS-1;
  outstanding_t: 0..TAGS;
  count_t: 0..COUNT_MAX;
  delta_t: -1..1;
  merged_t: -REQUESTERS..REQUESTERS;
  depth_t: 0..DELAY_DEPTH;
  op_t: enum { LOOKUP, MODE_SET, MODE_CLEAR };

  request_t: record
    valid: boolean;
    op: op_t;
    bucket: bucket_t;
    delta: delta_t;
    tag: tag_t;
  end;

  lookup_t: record
    active: boolean;
    granted: boolean;
    bank: bank_t;
    bucket: bucket_t;
    delta: delta_t;
  end;

  lane_t: record
    credit: array [bank_t] of boolean;
    next_tag: tag_t;
    outstanding: outstanding_t;
    lookups: array [tag_t] of lookup_t;
  end;

  response_t: record
    mask: array [requester_t] of boolean;
    tags: array [requester_t] of tag_t;
  end;

  delay_t: record
    count: depth_t;
    entry: array [0..DELAY_DEPTH-1] of response_t;
  end;

  entry_t: record
    valid: boolean;
    bank: bank_t;
  end;

  capture_t: record
    head: tag_t;
    entry: array [tag_t] of entry_t;
  end;

var
  lane: array [requester_t] of lane_t;
  pending: array [requester_t] of array [bank_t] of request_t;
  counter: count_t;
  ledger: count_t;
  delay: array [bank_t] of delay_t;
  capture: array [requester_t] of capture_t;

function saturate(value: -REQUESTERS..COUNT_MAX + REQUESTERS): count_t;
begin
  if value < 0 then
    return 0;
  elsif value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function limit(r: requester_t): outstanding_t;
begin
  if r = DEBUG then
    return DEBUG_LOOKUPS;
  elsif r = 0 then
    return LANE0_LOOKUPS;
  end;
  return LANE1_LOOKUPS;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.active := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- every outstanding lookup sits in exactly one place
function placed_once(): boolean;
var
  copies: array [requester_t] of array [tag_t] of 0..REQUESTERS * BANKS * (DELAY_DEPTH + 2) + 1;
begin
  for r: requester_t do
    for t: tag_t do
      copies[r][t] := capture[r].entry[t].valid ? 1 : 0;
    end;
  end;
  for r: requester_t do
    for b: bank_t do
      if pending[r][b].valid & pending[r][b].op = LOOKUP then
        copies[r][pending[r][b].tag] := copies[r][pending[r][b].tag] + 1;
      end;
    end;
  end;
  for b: bank_t do
    for i: 0..DELAY_DEPTH-1 do
      if i < delay[b].count then
        for r: requester_t do
          if delay[b].entry[i].mask[r] then
            copies[r][delay[b].entry[i].tags[r]] := copies[r][delay[b].entry[i].tags[r]] + 1;
          end;
        end;
      end;
    end;
  end;
  return forall r: requester_t do forall t: tag_t do
    copies[r][t] = (lane[r].lookups[t].active ? 1 : 0)
  end end;
end;

-- Tags of requester r are renumbered after each delivery so that its oldest outstanding lookup has
-- tag 0. Nothing depends on a tag's own value, and this removes the four rotations of every state.
procedure renumber(r: requester_t);
var
  lookups: array [tag_t] of lookup_t;
  entries: array [tag_t] of entry_t;
begin
  lookups := lane[r].lookups;
  entries := capture[r].entry;
  for t: tag_t do
    lane[r].lookups[t] := lookups[(t + 1) % TAGS];
    capture[r].entry[t] := entries[(t + 1) % TAGS];
  end;
  lane[r].next_tag := (lane[r].next_tag + TAGS - 1) % TAGS;
  capture[r].head := (capture[r].head + TAGS - 1) % TAGS;

  for b: bank_t do
    if pending[r][b].valid & pending[r][b].op = LOOKUP then
      pending[r][b].tag := (pending[r][b].tag + TAGS - 1) % TAGS;
    end;
    for i: 0..DELAY_DEPTH-1 do
      if i < delay[b].count then
        if delay[b].entry[i].mask[r] then
          delay[b].entry[i].tags[r] := (delay[b].entry[i].tags[r] + TAGS - 1) % TAGS;
        end;
      end;
    end;
  end;
end;

-- The capture buffer hands every response that is next in tag order to its requester at once.
-- A lane that waits longer only issues later, which the lane rules already cover.
procedure deliver(r: requester_t; arrived: tag_t);
var
  t: tag_t;
begin
  if !DELIVER_IN_TAG_ORDER then
    capture[r].head := arrived;
  end;
  while capture[r].entry[capture[r].head].valid do
    t := capture[r].head;
    if t != 0 then
      error "response delivered out of tag order";
    end;
    alias lookup: lane[r].lookups[t] do
      if !lookup.active | !lookup.granted then
        error "response for a lookup that is not waiting";
      end;
      assert lookup.bank = capture[r].entry[t].bank "response from another bank";
      clear_lookup(lookup);
    end;
    clear_entry(capture[r].entry[t]);
    capture[r].head := (t + 1) % TAGS;
    lane[r].outstanding := lane[r].outstanding - 1;
    renumber(r);
  end;
end;

startstate "reset"
begin
  for r: requester_t do
    for b: bank_t do
      lane[r].credit[b] := true;
      clear_request(pending[r][b]);
    end;
    lane[r].next_tag := 0;
    lane[r].outstanding := 0;
    capture[r].head := 0;
    for t: tag_t do
      clear_lookup(lane[r].lookups[t]);
      clear_entry(capture[r].entry[t]);
    end;
  end;
  counter := 0;
  ledger := 0;
  for b: bank_t do
    undefine delay[b];
    delay[b].count := 0;
  end;
end;

-- requester side

ruleset r: requester_t; b: bank_t; k: bucket_t; d: delta_t do
  rule "issue lookup"
    lane[r].credit[b] & lane[r].outstanding < limit(r)
    & (r = DEBUG ? d = 0 & b = DEBUG_BANK : d != 0)
  ==>
  var
    t: tag_t;
  begin
    t := lane[r].next_tag;
    assert !lane[r].lookups[t].active "tag reused while its lookup is outstanding";
    lane[r].lookups[t].active := true;
    lane[r].lookups[t].granted := false;
    lane[r].lookups[t].bank := b;
    lane[r].lookups[t].bucket := k;
    lane[r].lookups[t].delta := d;
    lane[r].next_tag := (t + 1) % TAGS;
    lane[r].outstanding := lane[r].outstanding + 1;

    lane[r].credit[b] := false;
    assert !pending[r][b].valid "request into an occupied pending slot";
    pending[r][b].valid := true;
    pending[r][b].op := LOOKUP;
    pending[r][b].bucket := k;
    pending[r][b].delta := d;
    pending[r][b].tag := t;
  end;
end;

ruleset r: 0..LANES-1; b: bank_t; k: bucket_t; setting: boolean do
  -- one mode request in flight for each lane
  rule "issue mode request"
    lane[r].credit[b]
    & !exists c: bank_t do pending[r][c].valid & pending[r][c].op != LOOKUP end
  ==>
  begin
    lane[r].credit[b] := false;
    assert !pending[r][b].valid "request into an occupied pending slot";
    pending[r][b].valid := true;
    pending[r][b].op := setting ? MODE_SET : MODE_CLEAR;
    pending[r][b].bucket := k;
    pending[r][b].delta := 0;
  end;
end;

-- any pending bucket may win the arbiter, which covers every round-robin order
ruleset b: bank_t; k: bucket_t do
  rule "grant"
    exists q: requester_t do pending[q][b].valid & pending[q][b].bucket = k end
    & (delay[b].count < DELAY_DEPTH
       | !exists q: requester_t do
            pending[q][b].valid & pending[q][b].bucket = k & pending[q][b].op = LOOKUP
          end)
  ==>
  var
    delta: merged_t;
    truth: merged_t;
    answer: response_t;
    lookups: 0..REQUESTERS;
  begin
    delta := 0;
    truth := 0;
    lookups := 0;
    undefine answer;

    for q: requester_t do
      answer.mask[q] := false;
      if pending[q][b].valid & pending[q][b].bucket = k then
        alias request: pending[q][b] do
          if request.op = LOOKUP then
            alias lookup: lane[q].lookups[request.tag] do
              assert lookup.active & !lookup.granted "grant of a lookup that is not waiting";
              assert lookup.bank = b & lookup.bucket = k "pending slot does not match its lookup";
              lookup.granted := true;
              truth := truth + lookup.delta;
              undefine lookup.bucket;
              undefine lookup.delta;
            end;
            delta := delta + request.delta;
            answer.mask[q] := true;
            answer.tags[q] := request.tag;
            lookups := lookups + 1;
          end;
        end;
        if lane[q].credit[b] then
          error "credit returned to a requester that holds it";
        end;
        lane[q].credit[b] := true;
        clear_request(pending[q][b]);
      end;
    end;

    assert delta >= -LANES & delta <= LANES "merged delta out of range";
    if b = OBSERVED_BANK & k = OBSERVED_BUCKET then
      counter := saturate(counter + delta);
      ledger := saturate(ledger + truth);
    end;

    if lookups > 0 then
      delay[b].entry[delay[b].count] := answer;
      delay[b].count := delay[b].count + 1;
    end;
  end;
end;

-- response bus and capture buffers

ruleset b: bank_t do
  rule "broadcast response"
    delay[b].count > 0
  ==>
  var
    answer: response_t;
  begin
    answer := delay[b].entry[0];
    for i: 0..DELAY_DEPTH-1 do
      if i < DELAY_DEPTH - 1 then
        delay[b].entry[i] := delay[b].entry[i + 1];
      end;
    end;
    undefine delay[b].entry[DELAY_DEPTH - 1];
    delay[b].count := delay[b].count - 1;

    for q: requester_t do
      if answer.mask[q] then
        alias entry: capture[q].entry[answer.tags[q]] do
          if entry.valid then
            error "response into an occupied capture entry";
          end;
          entry.valid := true;
          entry.bank := b;
        end;
        deliver(q, answer.tags[q]);
      end;
    end;
  end;
end;

-- properties

invariant "one credit per requester and bank"
  forall r: requester_t do forall b: bank_t do
    lane[r].credit[b] != pending[r][b].valid
  end end;

invariant "each outstanding lookup in exactly one place"
  placed_once();

invariant "no lost update"
  counter = ledger;

liveness "every lookup answered"
  forall r: requester_t do lane[r].outstanding = 0 end
  & forall r: requester_t do forall b: bank_t do !pending[r][b].valid end end;
