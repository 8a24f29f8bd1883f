-- SIZES
const
  SLOTS: 4;
  PAIRS: 2;
  FIFO_DEPTH: 2;
  MAX_BEATS: 3;
  JOB_COMMANDS: 2;
  JOB_BEATS: 6;                             -- JOB_COMMANDS * MAX_BEATS
  EPOCHS: 4;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..2*SLOTS-1;               -- slot count with wrap bit
  pair_count_t: 0..2*PAIRS-1;               -- pair count with wrap bit
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..2*FIFO_DEPTH-1;
  beats_t: 1..MAX_BEATS;
  address_t: 0..JOB_BEATS-1;
  epoch_t: 0..EPOCHS-1;

  request_t: record
    address: address_t;
    tag: slot_t;
    epoch: epoch_t;
  end;

  beat_t: record
    address: address_t;
    epoch: epoch_t;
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
  epoch: epoch_t;
  queue: beats_t;
  burst_left: 0..MAX_BEATS;
  next_address: 0..JOB_BEATS;
  allocation_pointer: slot_count_t;
  read_pointer: slot_count_t;
  slot_address: array [slot_t] of address_t;
  slot_pad: array [slot_t] of boolean;
  slot_epoch: array [slot_t] of epoch_t;
  live: array [slot_t] of boolean;
  read_count: 0..JOB_BEATS;
  wptr: fifo_count_t;
  fifo: array [fifo_index_t] of request_t;
  rptr_sync: fifo_count_t;
  head_sync: pair_count_t;
  cleared_sync: boolean;
  up_sync: boolean;

  -- CHANNEL SIDE
  channel_state: channel_state_t;
  flush_sync: boolean;
  wptr_sync: fifo_count_t;
  rptr: fifo_count_t;
  head: pair_count_t;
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
  head_jump: boolean;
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

function available(): 0..2*SLOTS-1;
begin
  return (2*head_sync + 2*SLOTS - read_pointer) % (2*SLOTS);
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
procedure enter_flush();
begin
  core_state := CoreFlush;
  undefine queue;
  burst_left := 0;
  epoch := (epoch + 1) % EPOCHS;
end;

procedure allocate(address: address_t; pad: boolean);
var slot: slot_t;
begin
  assert !rptr_jump "FIFO read pointer used while it is being cleared";
  slot := allocation_pointer % SLOTS;
  assert !live[slot] "slot allocated twice while live";
  live[slot] := true;
  slot_address[slot] := address;
  slot_pad[slot] := pad;
  slot_epoch[slot] := epoch;
  fifo[wptr % FIFO_DEPTH].address := address;
  fifo[wptr % FIFO_DEPTH].tag := slot;
  fifo[wptr % FIFO_DEPTH].epoch := epoch;
  wptr := (wptr + 1) % (2*FIFO_DEPTH);
  allocation_pointer := (allocation_pointer + 1) % (2*SLOTS);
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

rule "allocate beat"
  core_state = CoreRun & burst_left > 0 & credit() > 0 & fifo_room()
==>
begin
  allocate(next_address, false);
  next_address := next_address + 1;
  burst_left := burst_left - 1;
end;

rule "allocate pad"
  core_state = CoreRun & burst_left = 0 & isundefined(queue)
  & allocation_pointer % 2 = 1 & credit() > 0 & fifo_room()
==>
begin
  allocate(next_address - 1, true);
end;

-- REORDER READ
rule "read slot"
  core_state = CoreRun & available() > 0
==>
var slot: slot_t;
begin
  assert !head_jump "head used while it is being cleared";
  assert available() <= SLOTS "head ahead of allocation";
  slot := read_pointer % SLOTS;
  assert live[slot] "read of a slot that was never allocated";
  assert !isundefined(memory[slot].address) "read of a slot that never landed";
  assert memory[slot].epoch = slot_epoch[slot] & slot_epoch[slot] = epoch "beat of another epoch";
  assert memory[slot].address = slot_address[slot] "beat of another request";
  if !slot_pad[slot] then
    assert slot_address[slot] = read_count "beat out of order";
    read_count := read_count + 1;
  end;
  -- a second read without a new landing is then reported
  undefine memory[slot];
  undefine slot_address[slot];
  undefine slot_pad[slot];
  undefine slot_epoch[slot];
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
  assert !head_jump & !rptr_jump "channel pointers not settled at its report";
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
  undefine slot_pad;
  undefine slot_epoch;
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
      assert live[tag] & slot_epoch[tag] = beat.epoch & slot_address[tag] = beat.address
        "beat fills a slot that is not waiting for it";
      assert !valid[tag] "slot filled twice";
      memory[tag].address := beat.address;
      memory[tag].epoch := beat.epoch;
      valid[tag] := true;
    end;
  end;
end;

rule "head advance"
  channel_state = ChanRun & valid[2*(head % PAIRS)] & valid[2*(head % PAIRS) + 1]
==>
begin
  valid[2*(head % PAIRS)] := false;
  valid[2*(head % PAIRS) + 1] := false;
  head := (head + 1) % (2*PAIRS);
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
  if head != 0 | head_sync != 0 then
    head_jump := true;
  end;
  head := 0;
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
rule "head crosses"
  head_sync != head | head_jump
==>
begin
  head_sync := head;
  head_jump := false;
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
  cleared_sync != cleared & (!cleared | (!head_jump & !rptr_jump))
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
  epoch := 0;
  undefine queue;
  burst_left := 0;
  next_address := 0;
  allocation_pointer := 0;
  read_pointer := 0;
  undefine slot_address;
  undefine slot_pad;
  undefine slot_epoch;
  for t: slot_t do
    live[t] := false;
  end;
  read_count := 0;
  wptr := 0;
  undefine fifo;
  rptr_sync := 0;
  head_sync := 0;
  cleared_sync := false;
  up_sync := false;

  channel_state := ChanAsserted;
  flush_sync := false;
  wptr_sync := 0;
  rptr := 0;
  head := 0;
  for t: slot_t do
    valid[t] := false;
    issued[t] := false;
  end;
  undefine memory;
  outstanding := 0;
  cleared := false;
  up := false;

  undefine controller;

  head_jump := false;
  rptr_jump := false;
  wptr_jump := false;
end;

-- PROPERTIES
invariant "drained state is clean"
  drained() ->
    (2*head = allocation_pointer & head_sync = head
     & forall t: slot_t do !valid[t] & !issued[t] & !live[t] & isundefined(controller[t].address) end);

invariant "credit within slots"
  credit() >= 0;

