-- Counter pipeline, window and scanner

-- Flow 0 is the watched flow and the only one whose count is kept. Every flow
-- is handled alike, so its count stands for each of them. The other six flows
-- carry no count, and their numbers are relabelled in order of appearance
-- after every cycle.
const
  WINDOW_DEPTH : 6;
  FLOWS : WINDOW_DEPTH + 1;
  COUNT_RANGE : 4;
  CREDITS : 4;

type
  flow_t : 0..FLOWS - 1;
  count_t : 0..COUNT_RANGE - 1;
  position_t : 0..WINDOW_DEPTH - 1;
  fill_t : 0..WINDOW_DEPTH;
  credit_t : 0..CREDITS;
  input_t : 0..FLOWS;

  entry_t : record
    flow : flow_t;
    count : count_t;
  end;

  update_t : record
    valid : boolean;
    flow : flow_t;
    matched : boolean;
    read : boolean;
    data : count_t;
    count : count_t;
  end;

  lookup_t : record
    valid : boolean;
    flow : flow_t;
    matched : boolean;
    read : boolean;
    data : count_t;
    expected : count_t;
  end;

-- The window is kept in allocation order, oldest first.
var
  window : array [position_t] of entry_t;
  fill : fill_t;
  bank : count_t;
  stage : array [2..4] of update_t;
  scan : array [2..3] of lookup_t;
  credits : credit_t;
  sequential : count_t;
  labels : flow_t;

-- Lookups

function window_position(flow : flow_t) : fill_t;
begin
  for position : position_t do
    if position < fill then
      if window[position].flow = flow then return position; end;
    end;
  end;
  return WINDOW_DEPTH;
end;

function in_flight(flow : flow_t) : boolean;
begin
  return exists index : 2..4 do stage[index].valid & stage[index].flow = flow end;
end;

-- C3 selection
-- The newest copy is the previous C3 result, now in C4, then the window, then
-- the bank data read in C1.
function has_copy(flow : flow_t; read : boolean) : boolean;
begin
  return (stage[4].valid & stage[4].flow = flow) | window_position(flow) < WINDOW_DEPTH | read;
end;

function newest_count(data : count_t) : count_t;
var
  position : fill_t;
begin
  if stage[4].valid & stage[4].flow = 0 then return stage[4].count; end;
  position := window_position(0);
  if position < WINDOW_DEPTH then return window[position].count; end;
  return data;
end;

-- Flow relabelling
procedure relabel();
var
  map : array [flow_t] of flow_t;
  next : 0..FLOWS;
begin
  for flow : flow_t do undefine map[flow]; end;
  map[0] := 0;
  next := 1;
  for position : position_t do
    if position < fill then
      if isundefined(map[window[position].flow]) then
        map[window[position].flow] := next;
        next := next + 1;
      end;
    end;
  end;
  for index : 2..4 do
    if stage[index].valid then
      if isundefined(map[stage[index].flow]) then
        map[stage[index].flow] := next;
        next := next + 1;
      end;
    end;
  end;
  for index : 2..3 do
    if scan[index].valid then
      if isundefined(map[scan[index].flow]) then
        map[scan[index].flow] := next;
        next := next + 1;
      end;
    end;
  end;
  for position : position_t do
    if position < fill then window[position].flow := map[window[position].flow]; end;
  end;
  for index : 2..4 do
    if stage[index].valid then stage[index].flow := map[stage[index].flow]; end;
  end;
  for index : 2..3 do
    if scan[index].valid then scan[index].flow := map[scan[index].flow]; end;
  end;
  labels := next - 1;
end;

-- Count canonical form
-- Adding one value to every count of the watched flow changes no check, so
-- the counts are kept relative to the sequential count. A bank row whose flow
-- has a window entry is never read before the eviction rewrites it.
procedure normalize();
var
  offset : count_t;
  position : fill_t;
begin
  offset := (COUNT_RANGE - sequential) % COUNT_RANGE;
  sequential := 0;
  position := window_position(0);
  if position < WINDOW_DEPTH then
    bank := 0;
    window[position].count := (window[position].count + offset) % COUNT_RANGE;
  else
    bank := (bank + offset) % COUNT_RANGE;
  end;
  for index : 2..4 do
    if stage[index].valid & stage[index].flow = 0 then
      if !isundefined(stage[index].data) then
        stage[index].data := (stage[index].data + offset) % COUNT_RANGE;
      end;
      if !isundefined(stage[index].count) then
        stage[index].count := (stage[index].count + offset) % COUNT_RANGE;
      end;
    end;
  end;
  for index : 2..3 do
    if scan[index].valid & scan[index].flow = 0 then
      if !isundefined(scan[index].data) then
        scan[index].data := (scan[index].data + offset) % COUNT_RANGE;
      end;
      scan[index].expected := (scan[index].expected + offset) % COUNT_RANGE;
    end;
  end;
end;

-- One core cycle
-- An input of 0 is no update, and any other input is an update to flow
-- input - 1. Scanner lookups are coded the same way.

procedure cycle(input : input_t; lookup : input_t; credit_return : boolean);
var
  incoming : update_t;
  searching : lookup_t;
  held : array [flow_t] of boolean;
  result : count_t;
  victim : fill_t;
  position : fill_t;
  evicted : boolean;
  evicted_flow : flow_t;
begin
  -- C1 update lookup
  undefine incoming;
  incoming.valid := input != 0;
  if incoming.valid then
    incoming.flow := input - 1;
    incoming.matched := window_position(incoming.flow) < WINDOW_DEPTH;
    incoming.read := !incoming.matched & !in_flight(incoming.flow);
  end;

  -- C1 scanner lookup in an idle slot
  undefine searching;
  searching.valid := lookup != 0;
  if searching.valid then
    searching.flow := lookup - 1;
    searching.matched := window_position(searching.flow) < WINDOW_DEPTH;
    searching.read := !searching.matched & !in_flight(searching.flow);
    if searching.flow = 0 then searching.expected := sequential; end;
    credits := credits - 2;
  end;
  if incoming.valid & incoming.flow = 0 then
    sequential := (sequential + 1) % COUNT_RANGE;
  end;

  -- holds from C1 to C3
  for flow : flow_t do held[flow] := false; end;
  if incoming.valid & incoming.matched then held[incoming.flow] := true; end;
  if searching.valid & searching.matched then held[searching.flow] := true; end;
  for index : 2..3 do
    if stage[index].valid & stage[index].matched then held[stage[index].flow] := true; end;
    if scan[index].valid & scan[index].matched then held[scan[index].flow] := true; end;
  end;

  -- C3 forward and add
  if stage[3].valid then
    assert has_copy(stage[3].flow, stage[3].read) "no copy of the flow is left for C3";
    if stage[3].flow = 0 then
      result := (newest_count(stage[3].data) + 1) % COUNT_RANGE;
    end;
  end;

  -- C3 snapshot
  if scan[3].valid then
    assert has_copy(scan[3].flow, scan[3].read) "no copy of the flow is left for the snapshot";
    if scan[3].flow = 0 then
      assert newest_count(scan[3].data) = scan[3].expected "snapshot differs from the sequential count";
    end;
  end;

  -- C4 window write and eviction
  evicted := false;
  if stage[4].valid then
    position := window_position(stage[4].flow);
    if position < WINDOW_DEPTH then
      if stage[4].flow = 0 then window[position].count := stage[4].count; end;
    else
      if fill = WINDOW_DEPTH then
        victim := WINDOW_DEPTH;
        for index : position_t do
          if victim = WINDOW_DEPTH & !held[window[index].flow] then victim := index; end;
        end;
        assert victim < WINDOW_DEPTH "window has no victim";
        evicted := true;
        evicted_flow := window[victim].flow;
        if evicted_flow = 0 then bank := window[victim].count; end;
        for index : position_t do
          if index >= victim & index < WINDOW_DEPTH - 1 then window[index] := window[index + 1]; end;
        end;
        fill := fill - 1;
      end;
      undefine window[fill];
      window[fill].flow := stage[4].flow;
      if stage[4].flow = 0 then window[fill].count := stage[4].count; end;
      fill := fill + 1;
    end;
  end;

  -- C1 bank reads
  -- A flow with a window entry is never read from the bank, so no read
  -- meets the eviction write of its row.
  if incoming.valid & incoming.read then
    assert !(evicted & evicted_flow = incoming.flow) "bank row read and written in one cycle";
    if incoming.flow = 0 then incoming.data := bank; end;
  end;
  if searching.valid & searching.read then
    assert !(evicted & evicted_flow = searching.flow) "bank row read and written in one cycle";
    if searching.flow = 0 then searching.data := bank; end;
  end;

  -- advance the pipeline
  stage[4] := stage[3];
  if stage[4].valid & stage[4].flow = 0 then stage[4].count := result; end;
  stage[3] := stage[2];
  stage[2] := incoming;
  scan[3] := scan[2];
  scan[2] := searching;

  -- credits from the station
  -- A credit may come back in any cycle for a beat that has left the slice.
  if credit_return then
    credits := credits + 1;
  end;

  relabel();
  normalize();
end;

-- Watched count
-- The newest copy of the watched flow plus the updates to it in C2 and C3.
function watched_total() : count_t;
var
  total : 0..7;
  position : fill_t;
begin
  position := window_position(0);
  if stage[4].valid & stage[4].flow = 0 then
    total := stage[4].count;
  elsif position < WINDOW_DEPTH then
    total := window[position].count;
  else
    total := bank;
  end;
  for index : 2..3 do
    if stage[index].valid & stage[index].flow = 0 then total := total + 1; end;
  end;
  return total % COUNT_RANGE;
end;

function beats_out() : credit_t;
var
  lane : 0..4;
begin
  lane := 0;
  for index : 2..3 do
    if scan[index].valid then lane := lane + 2; end;
  end;
  return CREDITS - credits - lane;
end;

startstate "after core reset"
begin
  for position : position_t do
    undefine window[position];
  end;
  fill := 0;
  bank := 0;
  for index : 2..4 do
    undefine stage[index];
    stage[index].valid := false;
  end;
  for index : 2..3 do
    undefine scan[index];
    scan[index].valid := false;
  end;
  credits := CREDITS;
  sequential := 0;
  labels := 0;
end;

-- Updates and lookups name a flow that is present or the first unused label.
function nameable(choice : input_t) : boolean;
begin
  return choice <= labels + 2;
end;

-- The scanner looks up only when C1 leaves the read port idle and it holds
-- two credits.
ruleset input : input_t; lookup : input_t; credit_return : boolean do
  rule "cycle"
    nameable(input) & nameable(lookup)
    & (lookup = 0 | (credits >= 2 & !(input != 0 & window_position(input - 1) = WINDOW_DEPTH & !in_flight(input - 1))))
    & (!credit_return | beats_out() > 0)
  ==>
  begin
    cycle(input, lookup, credit_return);
  end;
end;

invariant "count of the watched flow is kept"
  watched_total() = sequential;
