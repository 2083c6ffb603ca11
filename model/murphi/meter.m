-- Meter pipeline

-- The meter time runs over four half ranges, as the 22-bit last field does.
-- With rates of one unit and bursts of three the longest fill time stays
-- below the half range, as in the real field widths. The meter time advances
-- at most once in six cycles, so S2 to S6 never see two ticks, as with the
-- real 1,024 cycles a unit.
const
  HALF_RANGE : 4;
  TIME_RANGE : 16;
  QUIET_CYCLES : 5;

type
  level_t : 0..3;
  rate_t : 0..1;
  time_t : 0..15;
  elapsed_t : 0..3;
  age_t : 0..2;
  tick_count_t : 0..1;
  bytes_t : 1..2;
  color_t : enum { GREEN, YELLOW, RED };
  config_t : 0..2;
  distance_t : 0..5;
  input_t : enum { NO_UPDATE, ONE_BYTE_GREEN, TWO_BYTES_YELLOW };
  command_t : enum { NO_COMMAND, WRITE_CONFIG, READ_STATE };
  quiet_t : 0..QUIET_CYCLES;

  state_t : record
    tc : level_t;
    tp : level_t;
    last : time_t;
  end;

  update_t : record
    valid : boolean;
    bytes : bytes_t;
    color : color_t;
    marked : boolean;
    source : distance_t;
    config : config_t;
    base : state_t;
    full : boolean;
    now : time_t;
    ticks : tick_count_t;
    expected_color : color_t;
    expected : state_t;
  end;

  result_t : record
    valid : boolean;
    marked : boolean;
    config : config_t;
    state : state_t;
    ticks : tick_count_t;
    expected : state_t;
  end;

  reference_t : record
    config : config_t;
    tc : level_t;
    tp : level_t;
    elapsed : elapsed_t;
    age : age_t;
  end;

-- An age of 2 stands for 2 and 3, which no rule tells apart. The S6
-- register holds the S5 result, and its delayed copies are the results one to
-- three cycles older.
var
  time : time_t;
  tick : boolean;
  quiet : quiet_t;
  age : age_t;
  config_row : config_t;
  state_row : state_t;
  stage : array [2..5] of update_t;
  written : result_t;
  delayed : array [1..3] of result_t;
  read_pending : boolean;
  read_waited : boolean;
  reference : reference_t;
  committed : state_t;

-- Configurations
-- Configuration 0 is the cleared word after a core reset. Writes alternate
-- between configurations 1 and 2.

function committed_rate(config : config_t) : rate_t;
begin
  if config = 1 then return 1; end;
  return 0;
end;

function peak_rate(config : config_t) : rate_t;
begin
  if config = 0 then return 0; end;
  return 1;
end;

function committed_burst(config : config_t) : level_t;
begin
  if config = 1 then return 2; end;
  if config = 2 then return 3; end;
  return 0;
end;

function peak_burst(config : config_t) : level_t;
begin
  if config = 0 then return 0; end;
  return 3;
end;

function color_aware(config : config_t) : boolean;
begin
  return config = 1;
end;

-- Inputs

function input_bytes(input : input_t) : bytes_t;
begin
  if input = TWO_BYTES_YELLOW then return 2; end;
  return 1;
end;

function input_color(input : input_t) : color_t;
begin
  if input = TWO_BYTES_YELLOW then return YELLOW; end;
  return GREEN;
end;

-- Bucket arithmetic

function refill(level : level_t; rate : rate_t; burst : level_t; elapsed : time_t) : level_t;
var
  sum : 0..18;
begin
  sum := level + rate * elapsed;
  if sum > burst then return burst; end;
  return sum;
end;

function decide(config : config_t; tc : level_t; tp : level_t; bytes : bytes_t; color : color_t) : color_t;
var
  effective : color_t;
begin
  effective := GREEN;
  if color_aware(config) then effective := color; end;
  if effective = RED | tp < bytes then return RED; end;
  if effective = YELLOW | tc < bytes then return YELLOW; end;
  return GREEN;
end;

function debit_committed(decision : color_t; tc : level_t; bytes : bytes_t) : level_t;
begin
  if decision = GREEN then return tc - bytes; end;
  return tc;
end;

function debit_peak(decision : color_t; tp : level_t; bytes : bytes_t) : level_t;
begin
  if decision = RED then return tp; end;
  return tp - bytes;
end;

function older(age : age_t) : age_t;
begin
  if age = 2 then return 2; end;
  return age + 1;
end;

function longer(elapsed : elapsed_t) : elapsed_t;
begin
  if elapsed = 3 then return 3; end;
  return elapsed + 1;
end;

function shifted(value : time_t; offset : time_t) : time_t;
begin
  return (value + TIME_RANGE - offset) % TIME_RANGE;
end;

-- S1 compare
-- The newest unmarked update one to five cycles ahead forwards to the update
-- in S1, and the choice travels with it. A configuration write in this cycle
-- marks every update ahead, so none of them forwards.
function forward_distance(write_config : boolean) : distance_t;
begin
  if write_config then return 0; end;
  for distance : 1..4 do
    if stage[distance + 1].valid & !stage[distance + 1].marked then
      return distance;
    end;
  end;
  if written.valid & !written.marked then return 5; end;
  return 0;
end;

-- The macro returns unknown data when S6 writes the row that it reads, so the
-- wrapper passes the write data instead.
function state_read() : state_t;
begin
  if written.valid then return written.state; end;
  return state_row;
end;

-- Time canonical form
-- Shifting every time by whole half ranges changes neither elapsed times nor
-- ticks, so the current time is kept in the first half range.
procedure rebase_time();
var
  offset : time_t;
begin
  offset := time - time % HALF_RANGE;
  if offset = 0 then return; end;
  time := shifted(time, offset);
  state_row.last := shifted(state_row.last, offset);
  committed.last := shifted(committed.last, offset);
  for index : 2..5 do
    if stage[index].valid then
      if !isundefined(stage[index].now) then
        stage[index].now := shifted(stage[index].now, offset);
        stage[index].expected.last := shifted(stage[index].expected.last, offset);
      end;
      if !isundefined(stage[index].base.last) then
        stage[index].base.last := shifted(stage[index].base.last, offset);
      end;
    end;
  end;
  if written.valid then
    written.state.last := shifted(written.state.last, offset);
    written.expected.last := shifted(written.expected.last, offset);
  end;
  for index : 1..3 do
    if delayed[index].valid then
      delayed[index].state.last := shifted(delayed[index].state.last, offset);
    end;
  end;
end;

-- One core cycle

procedure cycle(input : input_t; command : command_t; advance : boolean);
var
  write_config : boolean;
  new_config : config_t;
  distance : distance_t;
  incoming : update_t;
  result : result_t;
  base_tc : level_t;
  base_tp : level_t;
  elapsed : time_t;
  decision : color_t;
  tc : level_t;
  tp : level_t;
  read_value : state_t;
begin
  write_config := command = WRITE_CONFIG;
  new_config := 1;
  if config_row = 1 then new_config := 2; end;

  -- S1 compare and reads
  distance := forward_distance(write_config);
  undefine incoming;
  incoming.valid := input != NO_UPDATE;
  if incoming.valid then
    incoming.bytes := input_bytes(input);
    incoming.color := input_color(input);
    incoming.marked := false;
    incoming.source := distance;
    if distance = 0 then
      incoming.config := config_row;
      if write_config then incoming.config := new_config; end;
      incoming.base := state_read();
    end;
  end;

  -- APB state read in an idle slot
  -- With one meter and no command behind the read, S1 cannot read the macro
  -- in two cycles running, so a read waits at most one cycle.
  if read_pending & incoming.valid & distance = 0 then
    assert !read_waited "state read waits more than one cycle";
    read_waited := true;
  elsif read_pending then
    read_value := state_read();
    if written.valid then
      assert read_value.tc = written.expected.tc & read_value.tp = written.expected.tp & read_value.last = written.expected.last "state read is not the committed word";
    else
      assert read_value.tc = committed.tc & read_value.tp = committed.tp & read_value.last = committed.last "state read is not the committed word";
    end;
    read_pending := false;
    read_waited := false;
  elsif command = READ_STATE then
    read_pending := true;
  end;

  -- S2 sample and sequential reference
  -- The reference takes each update in its S2 cycle, where the meter time
  -- and the age are sampled, and a configuration write after the update in S2.
  if stage[2].valid then
    alias update : stage[2] do
      update.now := time;
      update.full := false;
      if update.source = 0 then
        update.full := age = 2;
        if update.full then
          undefine update.base;
        else
          assert !isundefined(update.base.tc) "update uses an undefined base";
        end;
      end;

      if reference.age = 2 then
        base_tc := committed_burst(reference.config);
        base_tp := peak_burst(reference.config);
      else
        base_tc := refill(reference.tc, committed_rate(reference.config), committed_burst(reference.config), reference.elapsed);
        base_tp := refill(reference.tp, peak_rate(reference.config), peak_burst(reference.config), reference.elapsed);
      end;
      decision := decide(reference.config, base_tc, base_tp, update.bytes, update.color);
      update.expected_color := decision;
      update.expected.tc := debit_committed(decision, base_tc, update.bytes);
      update.expected.tp := debit_peak(decision, base_tp, update.bytes);
      update.expected.last := time;
      reference.tc := update.expected.tc;
      reference.tp := update.expected.tp;
      reference.age := 0;
      reference.elapsed := 0;
    end;
  elsif tick then
    reference.age := older(reference.age);
  end;
  if advance & !isundefined(reference.elapsed) then
    reference.elapsed := longer(reference.elapsed);
  end;

  -- S4 forwarding, distances 2 to 5
  if stage[4].valid & stage[4].source >= 2 then
    alias update : stage[4] do
      if update.source = 2 then
        assert written.valid "forwarding source is empty";
        update.base := written.state;
        update.config := written.config;
      else
        assert delayed[update.source - 2].valid "forwarding source is empty";
        update.base := delayed[update.source - 2].state;
        update.config := delayed[update.source - 2].config;
      end;
    end;
  end;

  -- S5 recurrence and color
  undefine result;
  result.valid := stage[5].valid;
  if stage[5].valid then
    alias update : stage[5] do
      if update.source = 1 then
        assert written.valid "forwarding source is empty";
        update.base := written.state;
        update.config := written.config;
      end;

      if update.full then
        tc := committed_burst(update.config);
        tp := peak_burst(update.config);
      else
        assert !isundefined(update.base.tc) "update uses an undefined base";
        elapsed := (update.now + TIME_RANGE - update.base.last) % TIME_RANGE;
        tc := refill(update.base.tc, committed_rate(update.config), committed_burst(update.config), elapsed);
        tp := refill(update.base.tp, peak_rate(update.config), peak_burst(update.config), elapsed);
      end;
      decision := decide(update.config, tc, tp, update.bytes, update.color);
      assert decision = update.expected_color "color differs from the sequential meter";

      result.marked := update.marked;
      result.config := update.config;
      result.state.tc := debit_committed(decision, tc, update.bytes);
      result.state.tp := debit_peak(decision, tp, update.bytes);
      result.state.last := update.now;
      result.expected := update.expected;
      assert result.state.tc = update.expected.tc & result.state.tp = update.expected.tp "written state differs from the sequential meter";
      result.ticks := update.ticks;
      if tick then result.ticks := 1; end;
    end;
  end;

  -- S6 write-back and age
  if written.valid then
    state_row := written.state;
    committed := written.expected;
  end;
  if write_config then
    age := 2;
  elsif written.valid & !written.marked then
    age := written.ticks;
    if tick then age := 1; end;
  elsif tick then
    age := older(age);
  end;

  -- configuration write and marks
  if write_config then
    config_row := new_config;
    reference.config := new_config;
    reference.age := 2;
    for index : 2..4 do
      if stage[index].valid then stage[index].marked := true; end;
    end;
    if result.valid then result.marked := true; end;
  end;

  -- forget what a full meter no longer needs
  -- With an age of 2 no update reads the stored state before an unmarked
  -- write replaces it, so only an APB read still sees it. The stored word and
  -- its expected value are then set to one canonical value.
  if reference.age = 2 then
    undefine reference.tc;
    undefine reference.tp;
    undefine reference.elapsed;
  end;
  if age = 2 & !read_pending then
    state_row.tc := 0;
    state_row.tp := 0;
    state_row.last := 0;
    committed := state_row;
  end;

  -- advance the pipeline
  delayed[3] := delayed[2];
  delayed[2] := delayed[1];
  delayed[1] := written;
  undefine delayed[1].marked;
  undefine delayed[1].ticks;
  undefine delayed[1].expected;
  if !delayed[1].valid then undefine delayed[1]; delayed[1].valid := false; end;
  written := result;
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := incoming;
  for index : 4..5 do
    if stage[index].valid & tick then stage[index].ticks := 1; end;
  end;
  if stage[3].valid then stage[3].ticks := 0; end;

  -- drop delayed results that no update will take
  for index : 1..3 do
    if !exists position : 2..4 do stage[position].valid & stage[position].source = index + 6 - position end then
      undefine delayed[index];
      delayed[index].valid := false;
    end;
  end;

  -- advance the meter time
  tick := false;
  if quiet > 0 then quiet := quiet - 1; end;
  if advance then
    quiet := QUIET_CYCLES;
    time := (time + 1) % TIME_RANGE;
    tick := time % HALF_RANGE = 0;
  end;
  rebase_time();
end;

startstate "after core reset"
begin
  time := 0;
  tick := false;
  age := 2;
  config_row := 0;
  state_row.tc := 0;
  state_row.tp := 0;
  state_row.last := 0;
  committed := state_row;
  for index : 2..5 do
    undefine stage[index];
    stage[index].valid := false;
  end;
  undefine written;
  written.valid := false;
  for index : 1..3 do
    undefine delayed[index];
    delayed[index].valid := false;
  end;
  read_pending := false;
  read_waited := false;
  quiet := 0;
  undefine reference;
  reference.config := 0;
  reference.age := 2;
end;

-- A command waits while a read is outstanding.
ruleset input : input_t; command : command_t; advance : boolean do
  rule "cycle"
    (command = NO_COMMAND | !read_pending) & (!advance | quiet = 0)
  ==>
  begin
    cycle(input, command, advance);
  end;
end;
