-- SIZES
const
  PARTITIONS: 3;
  QUEUE_DEPTH: 2;
  BANK_ENTRIES: 2;
  ENTRIES: 4;                               -- two banks, the window
  ROWS: 6;                                  -- rows in a job
  MODULUS: 8;

type
  partition_t: 0..PARTITIONS-1;
  pick_t: 0..PARTITIONS;                    -- PARTITIONS means no pick
  mask_t: 0..7;                             -- one bit per partition
  entry_t: 0..ENTRIES-1;
  index_t: 0..BANK_ENTRIES-1;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  count_t: 0..PARTITIONS-1;
  sum_t: 0..MODULUS-1;

  word_t: record
    count: count_t;
    sum: sum_t;
  end;

  operation_t: record
    entry: entry_t;
    row: row_t;
    partition: partition_t;
    operand: word_t;                        -- read data or forwarded write
  end;

  merge_state_t: enum { Sweep, Run };

var
  merge_state: merge_state_t;
  sweep_index: index_t;
  calm: boolean;                            -- no further abort

  -- SCHEDULER AND PARTITIONS
  issued: row_count_t;
  produced: array [partition_t] of row_count_t;

  -- MERGE
  consumed: array [partition_t] of row_count_t;
  stage: operation_t;                       -- read done, add and write this cycle
  bank: array [entry_t] of word_t;
  owner: array [entry_t] of row_t;
  released: row_count_t;

-- ROW MAPPING
function entry_of(row: row_t): entry_t;
begin
  return (row % 2) * BANK_ENTRIES + (row / 2) % BANK_ENTRIES;
end;

function bank_of(entry: entry_t): 0..1;
begin
  return entry / BANK_ENTRIES;
end;

-- Partition p contributes 2^p, so any missing or repeated partial changes the sum.
function partial(p: partition_t): sum_t;
begin
  return (1 << p) % MODULUS;
end;

function full_sum(): sum_t;
var total: 0..MODULUS*PARTITIONS;
begin
  total := 0;
  for p: partition_t do
    total := total + partial(p);
  end;
  return total % MODULUS;
end;

function queued(p: partition_t): 0..ROWS;
begin
  return produced[p] - consumed[p];
end;

-- A new operation reads the other bank, or forwards when it hits the entry being written.
function may_issue(p: partition_t): boolean;
var entry: entry_t;
begin
  if merge_state != Run | queued(p) = 0 then
    return false;
  end;
  entry := entry_of(consumed[p]);
  return isundefined(stage.entry) | bank_of(entry) != bank_of(stage.entry) | entry = stage.entry;
end;

function may_deliver(p: partition_t): boolean;
begin
  return merge_state = Run & produced[p] < issued & queued(p) < QUEUE_DEPTH;
end;

function mask_has(mask: mask_t; p: partition_t): boolean;
begin
  return (mask >> p) % 2 = 1;
end;

-- ABORT
procedure clear_job();
begin
  issued := 0;
  released := 0;
  for p: partition_t do
    produced[p] := 0;
    consumed[p] := 0;
  end;
end;

rule "abort"
  !calm
==>
begin
  clear_job();
  undefine stage;
  undefine bank;
  undefine owner;
  merge_state := Sweep;
  sweep_index := 0;
end;

rule "settle"
  !calm
==>
begin
  calm := true;
end;

-- ZERO SWEEP
rule "sweep"
  merge_state = Sweep
==>
begin
  for b: 0..1 do
    bank[b*BANK_ENTRIES + sweep_index].count := 0;
    bank[b*BANK_ENTRIES + sweep_index].sum := 0;
  end;
  if sweep_index = BANK_ENTRIES - 1 then
    merge_state := Run;
    sweep_index := 0;
  else
    sweep_index := sweep_index + 1;
  end;
end;

-- NEXT JOB
rule "next job"
  merge_state = Run & released = ROWS
==>
begin
  assert isundefined(stage.entry) "operation left at job end";
  for e: entry_t do
    assert bank[e].count = 0 & bank[e].sum = 0 & isundefined(owner[e]) "stale entry at job start";
  end;
  clear_job();
end;

-- ONE CORE CYCLE
ruleset pick: pick_t; deliver: mask_t; issue: boolean do
  rule "cycle"
    merge_state = Run
    & (pick = PARTITIONS -> forall p: partition_t do !may_issue(p) end)
    & (pick != PARTITIONS -> may_issue(pick))
    & (forall p: partition_t do mask_has(deliver, p) -> may_deliver(p) end)
    & (issue -> (issued < ROWS & issued < released + ENTRIES))
    & (pick != PARTITIONS | deliver != 0 | issue | !isundefined(stage.entry))
  ==>
  var written: word_t;
  var write_entry: entry_t;
  var next: operation_t;
  var row: row_t;
  begin
    -- add, count and write
    undefine written;
    undefine write_entry;
    if !isundefined(stage.entry) then
      write_entry := stage.entry;
      assert entry_of(stage.row) = stage.entry "row mapped to the wrong entry";
      assert !isundefined(stage.operand.count) "entry read before the sweep wrote it";
      if stage.operand.count = 0 then
        assert isundefined(owner[stage.entry]) "first arrival on an entry that holds another row";
        owner[stage.entry] := stage.row;
      else
        assert owner[stage.entry] = stage.row "partial added to another row";
      end;
      written.sum := (stage.operand.sum + partial(stage.partition)) % MODULUS;
      if stage.operand.count = PARTITIONS - 1 then
        assert stage.row = released "row released out of order";
        assert forall p: partition_t do consumed[p] > stage.row end "row released before all its partials arrived";
        assert written.sum = full_sum() "released sum differs from its partials";
        released := released + 1;
        undefine owner[stage.entry];
        written.count := 0;
        written.sum := 0;
      else
        written.count := stage.operand.count + 1;
      end;
    end;

    -- arbiter and read, or forward
    undefine next;
    if pick != PARTITIONS then
      row := consumed[pick];
      next.entry := entry_of(row);
      next.row := row;
      next.partition := pick;
      if !isundefined(stage.entry) & next.entry = stage.entry then
        next.operand := written;
      else
        assert isundefined(write_entry) | bank_of(write_entry) != bank_of(next.entry) "bank read and written in one cycle";
        next.operand := bank[next.entry];
      end;
      consumed[pick] := consumed[pick] + 1;
    end;

    if !isundefined(write_entry) then
      bank[write_entry] := written;
    end;
    stage := next;

    -- partial sums arrive
    for p: partition_t do
      if mask_has(deliver, p) then
        assert produced[p] < ROWS;
        produced[p] := produced[p] + 1;
      end;
    end;

    -- scheduler inside the window
    if issue then
      issued := issued + 1;
    end;
  end;
end;

-- POWER-UP
startstate
begin
  merge_state := Sweep;
  sweep_index := 0;
  calm := false;
  clear_job();
  undefine stage;
  undefine bank;
  undefine owner;
end;

-- PROPERTIES
invariant "window holds"
  issued <= released + ENTRIES;
