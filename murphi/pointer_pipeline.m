-- one bank of two sets, one way each, three queue pairs
const
  QP_COUNT : 3;
  SET_COUNT : 2;
  MISS_COUNT : 2;
  AGE_LIMIT : 3;

-- rules under check
-- each of these, set to false, brings back the counterexample that its
-- rule was written for
const
  WRITE_BYPASS : true;
  MISS_STALL : true;
  VICTIM_BYPASS : true;

type
  qp_t : 0..QP_COUNT-1;
  qp_or_none_t : 0..QP_COUNT;
  set_t : 0..SET_COUNT-1;
  miss_t : 0..MISS_COUNT-1;
  miss_or_none_t : 0..MISS_COUNT;
  -- age 0 is the newest granted update of a queue pair
  age_t : 0..AGE_LIMIT;

  way_t : record
    valid : boolean;
    qp : qp_t;
    age : age_t;
    dirty : boolean;
  end;

  op_kind_t : enum { NO_OP, LOOKUP, UPDATE, INSTALL };

  op_t : record
    kind : op_kind_t;
    qp : qp_t;
    age : age_t;          -- expected entry of a lookup, new entry of an update
    miss : miss_t;        -- miss entry of an install
  end;

  miss_phase_t : enum { MISS_FREE, WAITING, READING, READY, INSTALLING };

  miss_entry_t : record
    phase : miss_phase_t;
    op : op_t;            -- the lookup or update that missed
    data : age_t;         -- table read data
  end;

  victim_t : record
    valid : boolean;
    qp : qp_t;
    age : age_t;
    landed : boolean;
  end;

var
  lookup_in : op_t;
  update_in : op_t;
  compare : op_t;
  compare_way : way_t;
  ways : array[set_t] of way_t;
  misses : array[miss_t] of miss_entry_t;
  victim : victim_t;
  table : array[qp_t] of age_t;

function set_of(qp : qp_t) : set_t;
begin
  if qp < 2 then
    return 0;
  end;
  return 1;
end;

function older(age : age_t) : age_t;
begin
  if age < AGE_LIMIT then
    return age + 1;
  end;
  return AGE_LIMIT;
end;

function free_miss() : miss_or_none_t;
begin
  for m : miss_t do
    if misses[m].phase = MISS_FREE then
      return m;
    end;
  end;
  return MISS_COUNT;
end;

-- a miss entry stays free for every lookup or update in the compare stage
function miss_room() : boolean;
var count : 0..MISS_COUNT;
begin
  count := 0;
  for m : miss_t do
    if misses[m].phase = MISS_FREE then
      count := count + 1;
    end;
  end;
  if compare.kind = LOOKUP | compare.kind = UPDATE then
    return count > 1;
  end;
  return count > 0;
end;

function miss_pending(qp : qp_t) : boolean;
begin
  return exists m : miss_t do misses[m].phase != MISS_FREE & misses[m].op.qp = qp end;
end;

function in_victim(qp : qp_t) : boolean;
begin
  return victim.valid & victim.qp = qp;
end;

-- a lookup or update in the compare stage may open a miss entry that a
-- request granted in the same cycle cannot see yet
function qp_busy(qp : qp_t) : boolean;
begin
  return MISS_STALL & (compare.kind = LOOKUP | compare.kind = UPDATE) & compare.qp = qp;
end;

function lookup_eligible() : boolean;
begin
  return lookup_in.kind = LOOKUP & !qp_busy(lookup_in.qp) &
         miss_room() & !miss_pending(lookup_in.qp);
end;

function install_eligible(m : miss_t) : boolean;
begin
  return misses[m].phase = READY & !qp_busy(misses[m].op.qp) & !victim.valid;
end;

function update_eligible() : boolean;
begin
  return update_in.kind = UPDATE & !qp_busy(update_in.qp) &
         miss_room() & !miss_pending(update_in.qp);
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := NO_OP;
end;

procedure age_op(var op : op_t; qp : qp_t);
begin
  if op.kind != NO_OP & op.kind != INSTALL then
    if op.qp = qp then
      op.age := older(op.age);
    end;
  end;
end;

-- a granted update makes every copy of its queue pair one update older
procedure age_queue_pair(qp : qp_t);
begin
  age_op(lookup_in, qp);
  age_op(compare, qp);
  if compare_way.valid & compare_way.qp = qp then
    compare_way.age := older(compare_way.age);
  end;
  for s : set_t do
    if ways[s].valid & ways[s].qp = qp then
      ways[s].age := older(ways[s].age);
    end;
  end;
  for m : miss_t do
    if misses[m].phase != MISS_FREE then
      age_op(misses[m].op, qp);
      if (misses[m].phase = READY | misses[m].phase = INSTALLING) & misses[m].op.qp = qp then
        misses[m].data := older(misses[m].data);
      end;
    end;
  end;
  if in_victim(qp) then
    victim.age := older(victim.age);
  end;
  table[qp] := older(table[qp]);
end;

procedure check_lookup(op : op_t; found : age_t);
begin
  assert found = op.age "lookup missed an update granted before it";
end;

-- the entry an update replaces must be the one just before it
procedure check_update(op : op_t; found : age_t);
begin
  assert found = older(op.age) "update replaced an entry other than the previous one";
end;

procedure start_miss(op : op_t);
var m : miss_or_none_t;
begin
  m := free_miss();
  assert m < MISS_COUNT "no miss entry for a granted request";
  misses[m].phase := READING;
  if VICTIM_BYPASS & in_victim(op.qp) then
    misses[m].phase := WAITING;
  end;
  misses[m].op := op;
  undefine misses[m].data;
end;

-- compare and write stage
procedure run_compare();
var s : set_t; entry : miss_entry_t;
begin
  s := set_of(compare.qp);

  switch compare.kind
  case LOOKUP:
    if compare_way.valid & compare_way.qp = compare.qp then
      check_lookup(compare, compare_way.age);
    elsif VICTIM_BYPASS & in_victim(compare.qp) then
      check_lookup(compare, victim.age);
    else
      start_miss(compare);
    end;

  case UPDATE:
    if compare_way.valid & compare_way.qp = compare.qp then
      check_update(compare, compare_way.age);
      ways[s].age := compare.age;
      ways[s].dirty := true;
    else
      start_miss(compare);
    end;

  case INSTALL:
    entry := misses[compare.miss];
    assert entry.phase = INSTALLING "install without table data";
    if entry.op.kind = LOOKUP then
      assert entry.data = entry.op.age "table read returned a stale entry";
    else
      assert entry.data = older(entry.op.age) "table read returned a stale entry";
    end;

    if compare_way.valid & compare_way.dirty then
      assert !victim.valid "victim buffer overwritten";
      victim.valid := true;
      victim.qp := compare_way.qp;
      victim.age := compare_way.age;
      victim.landed := false;
    end;

    ways[s].valid := true;
    ways[s].qp := entry.op.qp;
    ways[s].age := entry.data;
    ways[s].dirty := false;
    if entry.op.kind = UPDATE then
      ways[s].age := entry.op.age;
      ways[s].dirty := true;
    end;
    undefine misses[compare.miss];
    misses[compare.miss].phase := MISS_FREE;

  else
  end;
end;

-- one clock cycle, with what the lanes and the memory do in it
ruleset new_lookup : qp_or_none_t do
ruleset new_update : qp_or_none_t do
ruleset read_return : miss_or_none_t do
ruleset victim_event : 0..2 do
  rule "cycle"
    (new_lookup = QP_COUNT | lookup_in.kind = NO_OP) &
    (new_update = QP_COUNT | update_in.kind = NO_OP) &
    (read_return = MISS_COUNT | misses[read_return].phase = READING) &
    (victim_event = 0 | victim.valid) &
    (victim_event != 1 | !victim.landed) &
    (victim_event != 2 | victim.landed)
  ==>
  var granted : op_t; read_way : way_t; chosen : miss_or_none_t; bypass : boolean;
  begin
    -- bank arbitration, lookups first, then installs, then updates
    clear_op(granted);
    chosen := MISS_COUNT;
    for m : miss_t do
      if install_eligible(m) & chosen = MISS_COUNT then
        chosen := m;
      end;
    end;
    if lookup_eligible() then
      granted := lookup_in;
      clear_op(lookup_in);
    elsif chosen < MISS_COUNT then
      granted.kind := INSTALL;
      granted.qp := misses[chosen].op.qp;
      granted.miss := chosen;
      misses[chosen].phase := INSTALLING;
    elsif update_eligible() then
      granted := update_in;
      clear_op(update_in);
      age_queue_pair(granted.qp);
      granted.age := 0;
    end;

    -- the macros are not read for a set that the compare stage writes in
    -- this cycle, and the request takes the compare stage's result instead
    bypass := WRITE_BYPASS & granted.kind != NO_OP &
              (compare.kind = UPDATE | compare.kind = INSTALL) &
              set_of(compare.qp) = set_of(granted.qp);
    undefine read_way;
    read_way.valid := false;
    if granted.kind != NO_OP then
      read_way := ways[set_of(granted.qp)];
    end;

    if compare.kind != NO_OP then
      run_compare();
    end;
    if bypass then
      read_way := ways[set_of(granted.qp)];
    end;
    compare := granted;
    compare_way := read_way;

    -- memory
    if read_return < MISS_COUNT then
      misses[read_return].data := table[misses[read_return].op.qp];
      misses[read_return].phase := READY;
    end;
    if victim_event = 1 then
      table[victim.qp] := victim.age;
      victim.landed := true;
    elsif victim_event = 2 then
      undefine victim;
      victim.valid := false;
    end;

    -- a table read waits for the write response of its own entry
    for m : miss_t do
      if misses[m].phase = WAITING & !in_victim(misses[m].op.qp) then
        misses[m].phase := READING;
      end;
    end;

    -- requests arriving for the next cycle
    if new_lookup < QP_COUNT then
      lookup_in.kind := LOOKUP;
      lookup_in.qp := new_lookup;
      lookup_in.age := 0;
    end;
    if new_update < QP_COUNT then
      update_in.kind := UPDATE;
      update_in.qp := new_update;
      update_in.age := 0;
    end;
  end;
end;
end;
end;
end;

startstate
begin
  clear_op(lookup_in);
  clear_op(update_in);
  clear_op(compare);
  undefine compare_way;
  compare_way.valid := false;
  for s : set_t do
    undefine ways[s];
    ways[s].valid := false;
  end;
  for m : miss_t do
    undefine misses[m];
    misses[m].phase := MISS_FREE;
  end;
  undefine victim;
  victim.valid := false;
  for qp : qp_t do
    table[qp] := 0;
  end;
end;

invariant "a queue pair is held once"
  forall s : set_t do
    !(ways[s].valid & in_victim(ways[s].qp))
  end;

invariant "a clean entry matches the table"
  forall s : set_t do
    (ways[s].valid & !ways[s].dirty) -> table[ways[s].qp] = ways[s].age
  end;

liveness "the bank drains"
  lookup_in.kind = NO_OP & update_in.kind = NO_OP & compare.kind = NO_OP &
  !victim.valid &
  forall m : miss_t do misses[m].phase = MISS_FREE end;
