-- sizes
const
  QP_COUNT : 2;
  LINE_COUNT : 3;
  FILL_LIMIT : 2;
  ADDR_COUNT : 3;
  BEAT_COUNT : 2;
  AGE_LIMIT : 3;

-- rules under check
-- each of these, set to its other value, brings back the counterexample
-- that its rule was written for
const
  QUARANTINE : true;
  LOOKUP_BEFORE_UPDATE : true;
  WAIT_READ_DONE : true;
  HIT_PINS_LINE : false;

type
  qp_t : scalarset(QP_COUNT);
  id_t : scalarset(LINE_COUNT);
  addr_t : scalarset(ADDR_COUNT);
  age_t : 0..AGE_LIMIT;
  beats_t : 0..BEAT_COUNT;
  position_t : 0..LINE_COUNT-1;
  depth_t : 0..LINE_COUNT;

  -- an age counts the spills of the queue pair accepted since, and
  -- AGE_LIMIT stands for any older context
  data_t : record
    qp : qp_t;
    age : age_t;
  end;

  expect_t : record
    miss : boolean;
    age : age_t;
  end;

  spill_phase_t : enum { WAIT_ADDR, WRITING, UPDATING, APPLIED, ACKED };

  spill_line_t : record
    phase : spill_phase_t;
    data : data_t;
    superseded : boolean;
    addr : addr_t;
    copying : boolean;
    pinned : boolean;
  end;

  fill_phase_t : enum { FILL_FREE, LOOKUP, MISSED, READING, HELD };

  fill_line_t : record
    phase : fill_phase_t;
    qp : qp_t;
    expect : expect_t;
    beats : beats_t;
    to_buffer : boolean;
    data : data_t;
    torn : boolean;
  end;

  buffer_phase_t : enum { BUFFER_FREE, COPYING, COLLECTING, FULL };

  image_buffer_t : record
    phase : buffer_phase_t;
    qp : qp_t;
    expect : expect_t;
    data : data_t;
    torn : boolean;
  end;

  waiting_hit_t : record
    valid : boolean;
    qp : qp_t;
    expect : expect_t;
  end;

  write_t : record
    addr : addr_t;
    data : data_t;
    landed : boolean;
  end;

  read_t : record
    active : boolean;
    addr : addr_t;
    sent : beats_t;
  end;

  entry_t : record
    valid : boolean;
    addr : addr_t;
    age : age_t;
  end;

  tracked_read_t : record
    active : boolean;
    addr : addr_t;
  end;

var
  -- context cache
  spill_offer : qp_t;
  spilled : array[qp_t] of boolean;

  -- lane
  spills : array[position_t] of spill_line_t;
  spill_depth : depth_t;
  fills : array[id_t] of fill_line_t;
  buffer : image_buffer_t;
  waiting_hit : waiting_hit_t;

  -- memory
  memory : array[addr_t] of data_t;
  writes : array[position_t] of write_t;
  write_depth : depth_t;
  reads : array[id_t] of read_t;
  done_pending : array[id_t] of 0..2;

  -- allocator
  entry : array[qp_t] of entry_t;
  free : array[addr_t] of boolean;
  quarantined : array[addr_t] of boolean;
  tracked : array[id_t] of tracked_read_t;

function older(age : age_t) : age_t;
begin
  if age < AGE_LIMIT then
    return age + 1;
  end;
  return AGE_LIMIT;
end;

function fill_lines_used() : depth_t;
var count : depth_t;
begin
  count := 0;
  for id : id_t do
    if fills[id].phase != FILL_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- lines counted against the fill limit
function fill_lines_held() : depth_t;
var count : depth_t;
begin
  count := fill_lines_used();
  if !HIT_PINS_LINE then
    for i : position_t do
      if i < spill_depth & spills[i].copying then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function lines_free() : boolean;
begin
  return spill_depth + fill_lines_used() < LINE_COUNT;
end;

function oldest(phase : spill_phase_t) : depth_t;
begin
  for i : position_t do
    if i < spill_depth & spills[i].phase = phase then
      return i;
    end;
  end;
  return LINE_COUNT;
end;

function newest_line(qp : qp_t) : depth_t;
begin
  for i : position_t do
    if i < spill_depth & spills[i].data.qp = qp & !spills[i].superseded then
      return i;
    end;
  end;
  return LINE_COUNT;
end;

function expectation(qp : qp_t) : expect_t;
var expect : expect_t;
begin
  expect.miss := !spilled[qp];
  if spilled[qp] then
    expect.age := 0;
  else
    undefine expect.age;
  end;
  return expect;
end;

function address_read(addr : addr_t) : boolean;
begin
  return exists id : id_t do tracked[id].active & tracked[id].addr = addr end;
end;

function address_live(addr : addr_t) : boolean;
begin
  return exists qp : qp_t do entry[qp].valid & entry[qp].addr = addr end;
end;

-- a fill that would see its expectation age out of range
function expectation_at_limit(qp : qp_t) : boolean;
begin
  return (exists id : id_t do
            fills[id].phase != FILL_FREE & fills[id].qp = qp &
            !fills[id].expect.miss & fills[id].expect.age >= AGE_LIMIT - 1
          end)
       | (buffer.phase != BUFFER_FREE & buffer.qp = qp &
          !buffer.expect.miss & buffer.expect.age >= AGE_LIMIT - 1)
       | (waiting_hit.valid & waiting_hit.qp = qp &
          !waiting_hit.expect.miss & waiting_hit.expect.age >= AGE_LIMIT - 1);
end;

procedure age_data(var data : data_t; qp : qp_t);
begin
  if !isundefined(data.qp) then
    if data.qp = qp then
      data.age := older(data.age);
    end;
  end;
end;

procedure age_expect(var expect : expect_t);
begin
  if !expect.miss then
    expect.age := older(expect.age);
  end;
end;

-- a new spill of qp makes every copy of qp one spill older
procedure age_queue_pair(qp : qp_t);
begin
  for i : position_t do
    if i < spill_depth then
      age_data(spills[i].data, qp);
    end;
  end;
  for i : position_t do
    if i < write_depth then
      age_data(writes[i].data, qp);
    end;
  end;
  for id : id_t do
    if fills[id].phase != FILL_FREE & fills[id].qp = qp then
      age_expect(fills[id].expect);
    end;
    if fills[id].phase = READING | fills[id].phase = HELD then
      age_data(fills[id].data, qp);
    end;
  end;
  if buffer.phase != BUFFER_FREE & buffer.qp = qp then
    age_expect(buffer.expect);
  end;
  if buffer.phase = COPYING | buffer.phase = FULL then
    age_data(buffer.data, qp);
  end;
  if waiting_hit.valid & waiting_hit.qp = qp then
    age_expect(waiting_hit.expect);
  end;
  for addr : addr_t do
    age_data(memory[addr], qp);
  end;
  if entry[qp].valid then
    entry[qp].age := older(entry[qp].age);
  end;
end;

procedure remove_spill(position : position_t);
begin
  for i : position_t do
    if i >= position & i + 1 < spill_depth then
      spills[i] := spills[i + 1];
    end;
  end;
  spill_depth := spill_depth - 1;
  undefine spills[spill_depth];
end;

procedure release_spill(position : position_t);
begin
  if spills[position].phase = ACKED & !spills[position].copying & !spills[position].pinned then
    remove_spill(position);
  end;
end;

procedure free_fill(id : id_t);
begin
  undefine fills[id];
  fills[id].phase := FILL_FREE;
end;

procedure free_buffer();
begin
  undefine buffer;
  buffer.phase := BUFFER_FREE;
end;

procedure check_answer(expect : expect_t; data : data_t; qp : qp_t; torn : boolean);
begin
  assert !torn "fill image mixes two contexts";
  assert !expect.miss "fill returned data for a queue pair never spilled";
  assert data.qp = qp "fill returned another queue pair";
  assert data.age = expect.age "fill did not return the newest spill accepted before it";
end;

-- context cache
ruleset qp : qp_t do
  rule "offer spill"
    isundefined(spill_offer) & !expectation_at_limit(qp)
  ==>
  begin
    spill_offer := qp;
  end;
end;

rule "accept spill"
  !isundefined(spill_offer) & lines_free()
==>
var qp : qp_t; position : depth_t;
begin
  qp := spill_offer;
  age_queue_pair(qp);
  position := newest_line(qp);
  if position < LINE_COUNT then
    spills[position].superseded := true;
  end;
  undefine spills[spill_depth];
  spills[spill_depth].phase := WAIT_ADDR;
  spills[spill_depth].data.qp := qp;
  spills[spill_depth].data.age := 0;
  spills[spill_depth].superseded := false;
  spills[spill_depth].copying := false;
  spills[spill_depth].pinned := false;
  spill_depth := spill_depth + 1;
  spilled[qp] := true;
  undefine spill_offer;
end;

-- fill request, searched in the cycle it is accepted
ruleset qp : qp_t do
  rule "fill request hits a line"
    !waiting_hit.valid & newest_line(qp) < LINE_COUNT &
    ((buffer.phase = BUFFER_FREE & fill_lines_held() < FILL_LIMIT) | HIT_PINS_LINE)
  ==>
  var position : depth_t;
  begin
    position := newest_line(qp);
    if buffer.phase = BUFFER_FREE & fill_lines_held() < FILL_LIMIT then
      buffer.phase := COPYING;
      buffer.qp := qp;
      buffer.expect := expectation(qp);
      buffer.data := spills[position].data;
      buffer.torn := false;
      spills[position].copying := true;
    else
      waiting_hit.valid := true;
      waiting_hit.qp := qp;
      waiting_hit.expect := expectation(qp);
      spills[position].pinned := true;
    end;
  end;

  ruleset id : id_t do
    rule "fill request misses and reserves a line"
      !waiting_hit.valid & newest_line(qp) = LINE_COUNT &
      fills[id].phase = FILL_FREE & lines_free() &
      fill_lines_held() < FILL_LIMIT & isundefined(spill_offer)
    ==>
    begin
      fills[id].phase := LOOKUP;
      fills[id].qp := qp;
      fills[id].expect := expectation(qp);
      fills[id].beats := 0;
      fills[id].torn := false;
    end;
  end;
end;

rule "waiting hit starts its copy"
  waiting_hit.valid & buffer.phase = BUFFER_FREE
==>
var position : depth_t;
begin
  position := LINE_COUNT;
  for i : position_t do
    if i < spill_depth & spills[i].pinned then
      position := i;
    end;
  end;
  assert position < LINE_COUNT "waiting hit lost its line";
  buffer.phase := COPYING;
  buffer.qp := waiting_hit.qp;
  buffer.expect := waiting_hit.expect;
  buffer.data := spills[position].data;
  buffer.torn := false;
  spills[position].pinned := false;
  spills[position].copying := true;
  undefine waiting_hit;
  waiting_hit.valid := false;
end;

rule "hit copy ends"
  buffer.phase = COPYING
==>
var position : depth_t;
begin
  position := LINE_COUNT;
  for i : position_t do
    if i < spill_depth & spills[i].copying then
      position := i;
    end;
  end;
  assert position < LINE_COUNT "line freed while a fill copies it";
  spills[position].copying := false;
  buffer.phase := FULL;
  release_spill(position);
end;

-- allocation in spill order, so writes and updates keep that order
ruleset addr : addr_t do
  rule "allocate and write"
    free[addr] & oldest(WAIT_ADDR) < LINE_COUNT
  ==>
  var position : depth_t;
  begin
    position := oldest(WAIT_ADDR);
    assert !address_live(addr) "allocated an address that a pointer holds";
    assert !address_read(addr) "allocated an address that a fill read holds";
    free[addr] := false;
    spills[position].addr := addr;
    spills[position].phase := WRITING;
    writes[write_depth].addr := addr;
    writes[write_depth].data := spills[position].data;
    writes[write_depth].landed := false;
    write_depth := write_depth + 1;
  end;
end;

-- writes land in any order and respond in issue order
ruleset i : position_t do
  rule "write lands"
    i < write_depth & !writes[i].landed
  ==>
  begin
    assert !address_live(writes[i].addr) "write to an address that a pointer holds";
    assert !(exists id : id_t do reads[id].active & reads[id].addr = writes[i].addr end)
      "write to an address under a fill read";
    memory[writes[i].addr] := writes[i].data;
    writes[i].landed := true;
  end;
end;

rule "write response"
  write_depth > 0 & writes[0].landed
==>
var position : depth_t;
begin
  position := oldest(WRITING);
  if position = LINE_COUNT then
    error "write response with no write outstanding";
  end;
  assert spills[position].addr = writes[0].addr "write response out of order";
  spills[position].phase := UPDATING;
  for j : position_t do
    if j + 1 < write_depth then
      writes[j] := writes[j + 1];
    end;
  end;
  write_depth := write_depth - 1;
  undefine writes[write_depth];
end;

-- pointer update
rule "apply update"
  oldest(UPDATING) < LINE_COUNT &
  !(LOOKUP_BEFORE_UPDATE &
    exists id : id_t do
      fills[id].phase = LOOKUP & fills[id].qp = spills[oldest(UPDATING)].data.qp
    end)
==>
var position : depth_t; qp : qp_t; old : addr_t;
begin
  position := oldest(UPDATING);
  qp := spills[position].data.qp;

  if entry[qp].valid then
    assert spills[position].data.age < entry[qp].age | entry[qp].age = AGE_LIMIT
      "pointer update older than the entry";
    old := entry[qp].addr;
    if QUARANTINE & address_read(old) then
      quarantined[old] := true;
    else
      free[old] := true;
    end;
  end;

  entry[qp].valid := true;
  entry[qp].addr := spills[position].addr;
  entry[qp].age := spills[position].data.age;
  spills[position].phase := APPLIED;
end;

rule "acknowledge update"
  oldest(APPLIED) < LINE_COUNT
==>
var position : depth_t;
begin
  position := oldest(APPLIED);
  for i : position_t do
    if i < position & spills[i].phase != ACKED then
      error "acknowledgement out of order";
    end;
  end;
  spills[position].phase := ACKED;
  release_spill(position);
end;

-- lookup and fill read
ruleset id : id_t do
  rule "lookup"
    fills[id].phase = LOOKUP & (!WAIT_READ_DONE | !tracked[id].active)
  ==>
  var qp : qp_t;
  begin
    qp := fills[id].qp;
    if entry[qp].valid then
      assert !reads[id].active "read ID already in use";
      tracked[id].active := true;
      tracked[id].addr := entry[qp].addr;
      reads[id].active := true;
      reads[id].addr := entry[qp].addr;
      reads[id].sent := 0;
      fills[id].phase := READING;
    else
      fills[id].phase := MISSED;
    end;
  end;

  -- read beats of different IDs interleave
  rule "read beat"
    reads[id].active & reads[id].sent < BEAT_COUNT
  ==>
  var data : data_t;
  begin
    data := memory[reads[id].addr];
    if isundefined(data.qp) then
      error "read of an address never written";
    end;
    if fills[id].phase != READING then
      error "read data for a line that expects none";
    end;

    if fills[id].beats = 0 then
      fills[id].to_buffer := buffer.phase = BUFFER_FREE;
      if buffer.phase = BUFFER_FREE then
        buffer.phase := COLLECTING;
        buffer.qp := fills[id].qp;
        buffer.expect := fills[id].expect;
      end;
      fills[id].data := data;
    else
      if data != fills[id].data then
        fills[id].torn := true;
      end;
    end;
    fills[id].beats := fills[id].beats + 1;
    reads[id].sent := reads[id].sent + 1;

    if reads[id].sent = BEAT_COUNT then
      undefine reads[id];
      reads[id].active := false;
      done_pending[id] := done_pending[id] + 1;
      if fills[id].to_buffer then
        buffer.phase := FULL;
        buffer.data := fills[id].data;
        buffer.torn := fills[id].torn;
        free_fill(id);
      else
        fills[id].phase := HELD;
      end;
    end;
  end;

  rule "read done reaches the allocator"
    done_pending[id] > 0
  ==>
  var addr : addr_t;
  begin
    if !tracked[id].active then
      error "read done for a read not tracked";
    end;
    addr := tracked[id].addr;
    undefine tracked[id];
    tracked[id].active := false;
    done_pending[id] := done_pending[id] - 1;
    if quarantined[addr] & !address_read(addr) then
      quarantined[addr] := false;
      free[addr] := true;
    end;
  end;

  rule "held image moves to the buffer"
    fills[id].phase = HELD & buffer.phase = BUFFER_FREE
  ==>
  begin
    buffer.phase := FULL;
    buffer.qp := fills[id].qp;
    buffer.expect := fills[id].expect;
    buffer.data := fills[id].data;
    buffer.torn := fills[id].torn;
    free_fill(id);
  end;

  -- the context cache holds fill ready low while it has a spill to make
  rule "fill port sends a miss"
    fills[id].phase = MISSED & isundefined(spill_offer)
  ==>
  begin
    assert fills[id].expect.miss "fill answered MISS for a spilled queue pair";
    free_fill(id);
  end;
end;

rule "fill port sends an image"
  buffer.phase = FULL & isundefined(spill_offer)
==>
begin
  check_answer(buffer.expect, buffer.data, buffer.qp, buffer.torn);
  free_buffer();
end;

startstate
begin
  undefine spill_offer;
  for qp : qp_t do
    spilled[qp] := false;
    undefine entry[qp];
    entry[qp].valid := false;
  end;
  undefine spills;
  spill_depth := 0;
  for id : id_t do
    free_fill(id);
    undefine reads[id];
    reads[id].active := false;
    done_pending[id] := 0;
    undefine tracked[id];
    tracked[id].active := false;
  end;
  free_buffer();
  undefine waiting_hit;
  waiting_hit.valid := false;
  undefine memory;
  undefine writes;
  write_depth := 0;
  for addr : addr_t do
    free[addr] := true;
    quarantined[addr] := false;
  end;
end;

-- ownership
invariant "every address has exactly one owner"
  forall addr : addr_t do
    (free[addr] ? 1 : 0)
    + (quarantined[addr] ? 1 : 0)
    + ((exists qp : qp_t do entry[qp].valid & entry[qp].addr = addr end) ? 1 : 0)
    + ((exists i : position_t do
          i < spill_depth & (spills[i].phase = WRITING | spills[i].phase = UPDATING) &
          spills[i].addr = addr
        end) ? 1 : 0)
    = 1
  end;

invariant "no two pointers share an address"
  forall qp : qp_t do forall other : qp_t do
    (qp != other & entry[qp].valid & entry[other].valid) -> entry[qp].addr != entry[other].addr
  end end;

invariant "fill lines within their limit"
  fill_lines_held() <= FILL_LIMIT | HIT_PINS_LINE;

-- deadlock
liveness "spills progress with the fill port stalled"
  isundefined(spill_offer);

liveness "the lane drains"
  isundefined(spill_offer) & spill_depth = 0 & fill_lines_used() = 0 &
  buffer.phase = BUFFER_FREE & write_depth = 0;
