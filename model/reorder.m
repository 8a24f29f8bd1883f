-- SIZES
const
  SLOTS: 4;
  PARITY_SLOTS: 2;                          -- slots of each parity
  FIFO_DEPTH: 2;
  MAX_BEATS: 3;
  JOB_COMMANDS: 2;
  JOB_BEATS: 6;                             -- JOB_COMMANDS * MAX_BEATS
  AGES: 4;                                  -- flushes since a request, saturating

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..2*SLOTS-1;               -- slot count with wrap bit
  parity_t: 0..1;
  head_count_t: 0..2*PARITY_SLOTS-1;        -- slots of one parity, with wrap bit
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..2*FIFO_DEPTH-1;
  beats_t: 1..MAX_BEATS;
  address_t: 0..JOB_BEATS-1;
  age_t: 0..AGES-1;

  request_t: record
    address: address_t;
    tag: slot_t;
    age: age_t;
  end;

  beat_t: record
    address: address_t;
    age: age_t;
  end;

  core_state_t: enum { CoreRun, CoreFlush, CoreIdle, CoreResume };
  channel_state_t: enum { ChanRun, ChanDrain, ChanCleared, ChanAsserted, ChanReset, ChanHold };

var
  -- TOP
  cmd_flush: boolean;
  top_abort: boolean;                       -- stat_up fell or core reset seen
  job_commands: 0..JOB_COMMANDS;
  calm: boolean;                            -- no further flush or reset

  -- CORE SIDE
  core_state: core_state_t;
  flush_request: boolean;
  queue: beats_t;
  burst_left: 0..MAX_BEATS;
  next_address: 0..JOB_BEATS;
  allocation_pointer: slot_count_t;
  read_pointer: slot_count_t;
  slot_address: array [slot_t] of address_t;
  slot_age: array [slot_t] of age_t;
  live: array [slot_t] of boolean;
  read_count: 0..JOB_BEATS;
  wptr: fifo_count_t;
  fifo: array [fifo_index_t] of request_t;
  rptr_sync: fifo_count_t;
  head_sample: array [parity_t] of head_count_t; -- first synchronizer stage
  head_sync: array [parity_t] of head_count_t;
  cleared_sync: boolean;
  up_sync: boolean;

  -- CHANNEL SIDE
  channel_state: channel_state_t;
  flush_sync: boolean;
  wptr_sync: fifo_count_t;
  rptr: fifo_count_t;
  head: array [parity_t] of head_count_t;
  valid: array [slot_t] of boolean;
  issued: array [slot_t] of boolean;
  memory: array [slot_t] of beat_t;
  outstanding: 0..SLOTS;
  cleared: boolean;
  up: boolean;                              -- stat_up

  -- MEMORY CONTROLLER
  controller: array [slot_t] of request_t;  -- indexed by tag

  -- POINTER CLEARS IN FLIGHT
  -- A clear moves a Gray pointer by more than one code, so its copy must not be used until it has caught up.
  head_jump: array [parity_t] of boolean;
  rptr_jump: boolean;
  wptr_jump: boolean;

-- POINTER ARITHMETIC
function live_slots(): 0..2*SLOTS-1;
begin
  return (allocation_pointer + 2*SLOTS - read_pointer) % (2*SLOTS);
end;

function credit(): -SLOTS..SLOTS;
begin
  return SLOTS - live_slots();
end;

function fifo_room(): boolean;
begin
  return (wptr + 2*FIFO_DEPTH - rptr_sync) % (2*FIFO_DEPTH) < FIFO_DEPTH;
end;

-- slots of one parity before a slot pointer
function parity_count(pointer: slot_count_t; parity: parity_t): head_count_t;
begin
  return (pointer + 1 - parity) / 2 % (2*PARITY_SLOTS);
end;

function distance(first: head_count_t; last: head_count_t): head_count_t;
begin
  return (last + 2*PARITY_SLOTS - first) % (2*PARITY_SLOTS);
end;

-- slots of the read pointer's parity that its head copy shows
function available(): head_count_t;
var parity: parity_t;
begin
  parity := read_pointer % 2;
  return distance(parity_count(read_pointer, parity), head_sync[parity]);
end;

-- slots of one parity allocated and not yet read
function parity_live(parity: parity_t): head_count_t;
begin
  return distance(parity_count(read_pointer, parity), parity_count(allocation_pointer, parity));
end;

function stat_idle(): boolean;
begin
  return core_state = CoreIdle | core_state = CoreResume;
end;

function drained(): boolean;
begin
  return core_state = CoreRun & channel_state = ChanRun
       & !cmd_flush & !top_abort
       & job_commands = JOB_COMMANDS & isundefined(queue) & burst_left = 0
       & allocation_pointer = read_pointer & wptr = rptr & outstanding = 0;
end;

-- CORE SIDE STEPS
-- Every request carries its age in flushes rather than a flush count, so states that differ only in that count
-- are merged.
procedure make_older(var value: age_t);
begin
  if !isundefined(value) & value < AGES-1 then
    value := value + 1;
  end;
end;

procedure enter_flush();
begin
  core_state := CoreFlush;
  undefine queue;
  burst_left := 0;
  for t: slot_t do
    make_older(slot_age[t]);
    make_older(memory[t].age);
    make_older(controller[t].age);
  end;
  for f: fifo_index_t do
    make_older(fifo[f].age);
  end;
end;

-- TOP
ruleset beats: beats_t do
  rule "top command"
    !cmd_flush & !top_abort & job_commands < JOB_COMMANDS & isundefined(queue)
  ==>
  begin
    -- dropped during a flush
    if core_state = CoreRun | core_state = CoreResume then
      queue := beats;
    end;
    job_commands := job_commands + 1;
  end;
end;

rule "top flush"
  !cmd_flush & !stat_idle() & (top_abort | !calm)
==>
begin
  cmd_flush := true;
  top_abort := false;
end;

rule "top release"
  cmd_flush & core_state = CoreIdle
==>
begin
  cmd_flush := false;
  job_commands := 0;
end;

rule "top next job"
  job_commands = JOB_COMMANDS & !cmd_flush & !top_abort
  & core_state = CoreRun & isundefined(queue) & burst_left = 0 & allocation_pointer = read_pointer
==>
begin
  job_commands := 0;
  next_address := 0;
  read_count := 0;
end;

rule "settle"
  !calm
==>
begin
  calm := true;
end;

-- RESETS
rule "core reset"
  !calm & core_state != CoreFlush
==>
begin
  enter_flush();
  cmd_flush := false;
  top_abort := true;
end;

rule "channel reset asserted"
  !calm & channel_state != ChanAsserted & channel_state != ChanReset
==>
begin
  channel_state := ChanAsserted;
  up := false;
  undefine controller;
end;

rule "channel reset taken"
  channel_state = ChanAsserted
==>
begin
  channel_state := ChanReset;
  outstanding := 0;
  for t: slot_t do
    valid[t] := false;
    issued[t] := false;
  end;
  cleared := false;
end;

-- The reset synchronizer holds the channel side in reset for two channel cycles after release, long enough for
-- the core side to see stat_up fall and for its dropped request to arrive.
rule "channel reset released"
  channel_state = ChanReset & !up_sync & !flush_sync
==>
begin
  channel_state := ChanHold;
  up := true;
end;

-- REQUEST GENERATOR
rule "load burst"
  core_state = CoreRun & burst_left = 0 & !isundefined(queue)
==>
begin
  burst_left := queue;
  undefine queue;
end;

-- A burst may end on either parity, and no slot is left unused.
rule "allocate beat"
  core_state = CoreRun & burst_left > 0 & credit() > 0 & fifo_room()
==>
var slot: slot_t;
begin
  assert !rptr_jump "FIFO read pointer used while it is being cleared";
  slot := allocation_pointer % SLOTS;
  assert !live[slot] "slot allocated twice while live";
  live[slot] := true;
  slot_address[slot] := next_address;
  slot_age[slot] := 0;
  fifo[wptr % FIFO_DEPTH].address := next_address;
  fifo[wptr % FIFO_DEPTH].tag := slot;
  fifo[wptr % FIFO_DEPTH].age := 0;
  wptr := (wptr + 1) % (2*FIFO_DEPTH);
  allocation_pointer := (allocation_pointer + 1) % (2*SLOTS);
  next_address := next_address + 1;
  burst_left := burst_left - 1;
end;

-- REORDER READ
rule "read slot"
  core_state = CoreRun & available() > 0
==>
var slot: slot_t;
    parity: parity_t;
    passed: head_count_t;
begin
  parity := read_pointer % 2;
  assert !head_jump[parity] "head used while it is being cleared";
  assert available() <= parity_live(parity) "head ahead of allocation";
  passed := distance(parity_count(read_pointer, parity), head[parity]);
  assert passed > 0 & passed <= PARITY_SLOTS "read of a slot that its head has not passed";
  slot := read_pointer % SLOTS;
  assert live[slot] "read of a slot that was never allocated";
  assert !isundefined(memory[slot].address) "read of a slot that never landed";
  assert memory[slot].age = 0 & slot_age[slot] = 0 "beat of an earlier flush";
  assert memory[slot].address = slot_address[slot] "beat of another request";
  assert slot_address[slot] = read_count "beat out of order";
  read_count := read_count + 1;
  -- a second read without a new landing is then reported
  undefine memory[slot];
  undefine slot_address[slot];
  undefine slot_age[slot];
  live[slot] := false;
  read_pointer := (read_pointer + 1) % (2*SLOTS);
end;

-- CORE FLUSH
rule "core flush"
  cmd_flush & core_state = CoreRun
==>
begin
  enter_flush();
end;

-- Raise the request only after the last report has fallen, so a stale report is never taken for a fresh one.
rule "core request"
  core_state = CoreFlush & !flush_request & !cleared_sync & up_sync
==>
begin
  flush_request := true;
end;

rule "core cleared"
  core_state = CoreFlush & flush_request & cleared_sync & up_sync
==>
begin
  assert !head_jump[0] & !head_jump[1] & !rptr_jump "channel pointers not settled at its report";
  allocation_pointer := 0;
  read_pointer := 0;
  if wptr != 0 | wptr_sync != 0 then
    wptr_jump := true;
  end;
  wptr := 0;
  undefine fifo;
  for t: slot_t do
    live[t] := false;
  end;
  undefine slot_address;
  undefine slot_age;
  next_address := 0;
  read_count := 0;
  core_state := CoreIdle;
end;

rule "core resume"
  core_state = CoreIdle & !cmd_flush
==>
begin
  flush_request := false;
  core_state := CoreResume;
end;

rule "core run"
  core_state = CoreResume & !cleared_sync & up_sync
==>
begin
  core_state := CoreRun;
end;

-- REQUEST PORT
rule "channel pop"
  channel_state = ChanRun & wptr_sync != rptr
==>
var request: request_t;
begin
  assert !wptr_jump "FIFO write pointer used while it is being cleared";
  request := fifo[rptr % FIFO_DEPTH];
  assert !isundefined(request.address) "pop of an empty FIFO entry";
  assert !issued[request.tag] & isundefined(controller[request.tag].address) "tag issued twice";
  issued[request.tag] := true;
  controller[request.tag] := request;
  outstanding := outstanding + 1;
  undefine fifo[rptr % FIFO_DEPTH];
  rptr := (rptr + 1) % (2*FIFO_DEPTH);
end;

-- RESPONSE CAPTURE
ruleset tag: slot_t do
  rule "beat lands"
    !isundefined(controller[tag].address)
  ==>
  var beat: request_t;
  begin
    beat := controller[tag];
    undefine controller[tag];
    assert channel_state = ChanRun | channel_state = ChanDrain "beat lands in an unexpected state";
    assert issued[tag] "beat for a tag that is not issued";
    assert outstanding > 0 "outstanding count underflow";
    outstanding := outstanding - 1;
    issued[tag] := false;
    if channel_state = ChanRun then
      assert live[tag] & slot_age[tag] = beat.age & slot_address[tag] = beat.address
        "beat fills a slot that is not waiting for it";
      assert !valid[tag] "slot filled twice";
      memory[tag].address := beat.address;
      memory[tag].age := beat.age;
      valid[tag] := true;
    end;
  end;
end;

-- HEADS
-- The core clock is faster than the channel clock, so the synchronizer samples every step of a head before the
-- next one. The head waits here for that sample.
ruleset parity: parity_t do
  rule "head advance"
    channel_state = ChanRun & head_sample[parity] = head[parity]
    & valid[2*(head[parity] % PARITY_SLOTS) + parity]
  ==>
  begin
    valid[2*(head[parity] % PARITY_SLOTS) + parity] := false;
    head[parity] := (head[parity] + 1) % (2*PARITY_SLOTS);
  end;
end;

-- CHANNEL FLUSH
-- after a reset the channel side waits here for its first flush
rule "channel drain"
  (channel_state = ChanRun | channel_state = ChanHold) & flush_sync
==>
begin
  channel_state := ChanDrain;
end;

rule "channel cleared"
  channel_state = ChanDrain & outstanding = 0
==>
begin
  for parity: parity_t do
    if head[parity] != 0 | head_sample[parity] != 0 | head_sync[parity] != 0 then
      head_jump[parity] := true;
    end;
    head[parity] := 0;
  end;
  if rptr != 0 | rptr_sync != 0 then
    rptr_jump := true;
  end;
  rptr := 0;
  for t: slot_t do
    assert !issued[t] "issued flag left after drain";
    valid[t] := false;
  end;
  undefine memory;
  cleared := true;
  channel_state := ChanCleared;
end;

rule "channel resume"
  channel_state = ChanCleared & !flush_sync
==>
begin
  cleared := false;
  channel_state := ChanRun;
end;

-- SYNCHRONIZERS
ruleset parity: parity_t do
  rule "head sampled"
    head_sample[parity] != head[parity]
  ==>
  begin
    assert head_jump[parity] | distance(head_sample[parity], head[parity]) = 1
      "head moved more than one slot between samples";
    head_sample[parity] := head[parity];
  end;

  rule "head crosses"
    head_sync[parity] != head_sample[parity] | (head_jump[parity] & head_sample[parity] = head[parity])
  ==>
  begin
    head_sync[parity] := head_sample[parity];
    if head_sync[parity] = head[parity] then
      head_jump[parity] := false;
    end;
  end;
end;

rule "read pointer crosses"
  rptr_sync != rptr | rptr_jump
==>
begin
  rptr_sync := rptr;
  rptr_jump := false;
end;

rule "write pointer crosses"
  wptr_sync != wptr | wptr_jump
==>
begin
  wptr_sync := wptr;
  wptr_jump := false;
end;

-- The report rises one channel cycle after the pointers clear, so it never overtakes them.
rule "report crosses"
  cleared_sync != cleared & (!cleared | (!head_jump[0] & !head_jump[1] & !rptr_jump))
==>
begin
  cleared_sync := cleared;
end;

-- Reset release follows the reset edge that clears the report, so stat_up never overtakes it.
-- A fall of stat_up restarts the core side's flush handshake from a low request.
rule "stat_up crosses"
  up_sync != up & (!up | cleared_sync = cleared)
==>
begin
  up_sync := up;
  if !up then
    enter_flush();
    flush_request := false;
    top_abort := true;
  end;
end;

-- The flush request falls long after the write pointer clears, so it never overtakes it.
rule "flush request crosses"
  flush_sync != flush_request & (flush_request | !wptr_jump)
==>
begin
  flush_sync := flush_request;
end;

-- POWER-UP
startstate
begin
  cmd_flush := false;
  top_abort := true;
  job_commands := 0;
  calm := false;

  core_state := CoreFlush;
  flush_request := false;
  undefine queue;
  burst_left := 0;
  next_address := 0;
  allocation_pointer := 0;
  read_pointer := 0;
  undefine slot_address;
  undefine slot_age;
  for t: slot_t do
    live[t] := false;
  end;
  read_count := 0;
  wptr := 0;
  undefine fifo;
  rptr_sync := 0;
  for parity: parity_t do
    head_sample[parity] := 0;
    head_sync[parity] := 0;
  end;
  cleared_sync := false;
  up_sync := false;

  channel_state := ChanAsserted;
  flush_sync := false;
  wptr_sync := 0;
  rptr := 0;
  for parity: parity_t do
    head[parity] := 0;
  end;
  for t: slot_t do
    valid[t] := false;
    issued[t] := false;
  end;
  undefine memory;
  outstanding := 0;
  cleared := false;
  up := false;

  undefine controller;

  for parity: parity_t do
    head_jump[parity] := false;
  end;
  rptr_jump := false;
  wptr_jump := false;
end;

-- PROPERTIES
invariant "drained state is clean"
  drained() ->
    ((forall parity: parity_t do
        head[parity] = parity_count(allocation_pointer, parity)
        & head_sample[parity] = head[parity] & head_sync[parity] = head[parity] end)
     & forall t: slot_t do !valid[t] & !issued[t] & !live[t] & isundefined(controller[t].address) end);

-- Each copy of a head shows a value the head has had, and no head passes a slot that is not allocated.
invariant "heads within the live slots"
  core_state = CoreRun ->
    forall parity: parity_t do
      distance(parity_count(read_pointer, parity), head_sync[parity])
        <= distance(parity_count(read_pointer, parity), head_sample[parity])
      & distance(parity_count(read_pointer, parity), head_sample[parity])
        <= distance(parity_count(read_pointer, parity), head[parity])
      & distance(parity_count(read_pointer, parity), head[parity]) <= parity_live(parity)
    end;

invariant "credit within slots"
  credit() >= 0;

