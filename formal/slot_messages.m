-- ==========================================================================
-- slot_messages.m
-- Slot lifecycle as asynchronous messages
-- ==========================================================================

const
  SLOTS        : 2;
  PARTITIONS   : 2;
  MAX_LIMBS    : 2;
  DIGITS       : 3;
  INSTANCES    : 4;
  WRITE_DEPTH  : 2;
  REPORT_DEPTH : 4;

  -- Rule switches. Each true setting must produce a counterexample.
  SAME_OWNER_ACCEPTS : false;
  PRODUCER_ANY_ORDER : false;
  STRAY_TILE         : true;
  NO_RANGE_CHECK     : false;

type
  slot_t      : 0..SLOTS-1;
  partition_t : 0..PARTITIONS-1;
  limb_t      : 0..MAX_LIMBS-1;
  count_t     : 1..MAX_LIMBS;
  digit_t     : 0..DIGITS-1;
  instance_t  : 0..INSTANCES-1;
  sequence_t  : 0..INSTANCES;

  slot_state_t : enum { FREE, CLAIMED, RELEASED };

  beat_t : record
    slot     : slot_t;
    limb     : limb_t;
    instance : instance_t;
  end;

  release_t : record
    slot  : slot_t;
    limbs : count_t;
  end;

  beat_queue_t : record
    count : 0..WRITE_DEPTH;
    entry : array [0..WRITE_DEPTH-1] of beat_t;
  end;

  landed_queue_t : record
    count : 0..REPORT_DEPTH;
    entry : array [0..REPORT_DEPTH-1] of beat_t;
  end;

  drained_queue_t : record
    count : 0..REPORT_DEPTH;
    entry : array [0..REPORT_DEPTH-1] of slot_t;
  end;

  release_queue_t : record
    count : 0..SLOTS;
    entry : array [0..SLOTS-1] of release_t;
  end;

  word_t : record
    valid    : boolean;
    instance : instance_t;
  end;

  slot_record_t : record
    state    : slot_state_t;
    owner    : digit_t;
    limbs    : count_t;
    accepted : array [limb_t] of boolean;
    landed   : array [partition_t] of array [limb_t] of boolean;
    drained  : array [partition_t] of boolean;
    instance : instance_t;
  end;

  hub_t : record
    busy     : boolean;
    checked  : boolean;
    stray    : boolean;
    slot     : slot_t;
    limb     : limb_t;
    digit    : digit_t;
    instance : instance_t;
    next     : partition_t;
  end;

var
  -- producer
  sent       : array [instance_t] of array [limb_t] of boolean;
  stray_sent : boolean;

  -- hub and scoreboard
  hub       : hub_t;
  slots     : array [slot_t] of slot_record_t;
  age       : array [0..SLOTS-1] of slot_t;
  age_count : 0..SLOTS;

  -- channels
  write_queue   : array [partition_t] of beat_queue_t;
  landed_queue  : array [partition_t] of landed_queue_t;
  drained_queue : array [partition_t] of drained_queue_t;
  release_queue : array [partition_t] of release_queue_t;

  -- partitions
  bank : array [partition_t] of array [slot_t] of array [limb_t] of word_t;

  -- observers
  release_log   : array [instance_t] of instance_t;
  release_count : sequence_t;
  read_count    : array [partition_t] of sequence_t;
  released      : array [instance_t] of boolean;
  limb_errors   : 0..1;

-- ==========================================================================
-- Stream
-- ==========================================================================

-- Instances 0 and 1 are the same digit with the same tags.
function digit_of(i : instance_t) : digit_t;
begin
  if i = 0 | i = 1 then return 0; endif;
  if i = 2 then return 1; endif;
  return 2;
end;

function slot_of(i : instance_t) : slot_t;
begin
  if i = 3 then return 1; endif;
  return 0;
end;

function limbs_of(d : digit_t) : count_t;
begin
  if d = 1 then return 1; endif;
  return 2;
end;

-- The stray tile carries the tags of instance 2 with limb 1, outside the
-- digit's count.
const
  STRAY_DIGIT : 1;
  STRAY_SLOT  : 0;
  STRAY_LIMB  : 1;
  STRAY_INSTANCE : 2;

function instance_sent(i : instance_t) : boolean;
begin
  for l : limb_t do
    if l < limbs_of(digit_of(i)) & !sent[i][l] then return false; endif;
  endfor;
  return true;
end;

function instance_started(i : instance_t) : boolean;
begin
  for l : limb_t do
    if sent[i][l] then return true; endif;
  endfor;
  return false;
end;

-- Producer rule, or the weaker rule that lets a later digit on the slot
-- start before an earlier one is complete. Repeats of one digit keep the full
-- rule in both cases, because the hub cannot tell two copies of a tag apart.
function may_send(i : instance_t) : boolean;
begin
  for j : instance_t do
    if j < i & slot_of(j) = slot_of(i) then
      if PRODUCER_ANY_ORDER & digit_of(j) != digit_of(i) then
        if !instance_started(j) then return false; endif;
      else
        if !instance_sent(j) then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- ==========================================================================
-- Scoreboard helpers
-- ==========================================================================

function slot_ready(s : slot_t) : boolean;
begin
  if slots[s].state != CLAIMED then return false; endif;
  for l : limb_t do
    if l < slots[s].limbs then
      if !slots[s].accepted[l] then return false; endif;
      for p : partition_t do
        if !slots[s].landed[p][l] then return false; endif;
      endfor;
    endif;
  endfor;
  return true;
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure claim_slot(s : slot_t; d : digit_t; l : limb_t; i : instance_t);
begin
  slots[s].state := CLAIMED;
  slots[s].owner := d;
  slots[s].limbs := limbs_of(d);
  for k : limb_t do
    slots[s].accepted[k] := (k = l);
    for p : partition_t do
      slots[s].landed[p][k] := false;
    endfor;
  endfor;
  for p : partition_t do
    slots[s].drained[p] := false;
  endfor;
  slots[s].instance := i;
  age[age_count] := s;
  age_count := age_count + 1;
end;

procedure remove_age(position : 0..SLOTS-1);
begin
  for k : 0..SLOTS-2 do
    if k >= position & k + 1 < age_count then
      age[k] := age[k + 1];
    endif;
  endfor;
  age_count := age_count - 1;
  undefine age[age_count];
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "reset"
begin
  undefine hub;
  hub.busy := false;
  for i : instance_t do
    for l : limb_t do
      sent[i][l] := false;
    endfor;
    released[i] := false;
  endfor;
  stray_sent := !STRAY_TILE;

  for s : slot_t do
    free_slot(s);
  endfor;
  undefine age;
  age_count := 0;

  for p : partition_t do
    undefine write_queue[p];
    write_queue[p].count := 0;
    undefine landed_queue[p];
    landed_queue[p].count := 0;
    undefine drained_queue[p];
    drained_queue[p].count := 0;
    undefine release_queue[p];
    release_queue[p].count := 0;
    for s : slot_t do
      for l : limb_t do
        undefine bank[p][s][l];
        bank[p][s][l].valid := false;
      endfor;
    endfor;
    read_count[p] := 0;
  endfor;

  undefine release_log;
  release_count := 0;
  limb_errors := 0;
end;

-- ==========================================================================
-- Producer
-- ==========================================================================

ruleset i : instance_t; l : limb_t do
  rule "tile first beat"
    !hub.busy & l < limbs_of(digit_of(i)) & !sent[i][l] & may_send(i)
  ==>
  begin
    sent[i][l] := true;
    hub.busy := true;
    hub.checked := false;
    hub.stray := false;
    hub.slot := slot_of(i);
    hub.limb := l;
    hub.digit := digit_of(i);
    hub.instance := i;
  end;
end;

rule "stray tile first beat"
  !hub.busy & !stray_sent
==>
begin
  stray_sent := true;
  hub.busy := true;
  hub.checked := false;
  hub.stray := true;
  hub.slot := STRAY_SLOT;
  hub.limb := STRAY_LIMB;
  hub.digit := STRAY_DIGIT;
  hub.instance := STRAY_INSTANCE;
end;

-- ==========================================================================
-- Hub slot check
-- ==========================================================================

rule "discard out of range"
  hub.busy & !hub.checked & !NO_RANGE_CHECK & hub.limb >= limbs_of(hub.digit)
==>
begin
  assert hub.stray "limb range error on a valid tile";
  limb_errors := 1;
  undefine hub;
  hub.busy := false;
end;

rule "claim"
  hub.busy & !hub.checked & (NO_RANGE_CHECK | hub.limb < limbs_of(hub.digit))
  & slots[hub.slot].state = FREE
==>
begin
  assert age_count < SLOTS "age list overflow";
  claim_slot(hub.slot, hub.digit, hub.limb, hub.instance);
  hub.checked := true;
  hub.next := 0;
end;

rule "accept"
  hub.busy & !hub.checked & (NO_RANGE_CHECK | hub.limb < limbs_of(hub.digit))
  & slots[hub.slot].state != FREE
  & slots[hub.slot].owner = hub.digit
  & (SAME_OWNER_ACCEPTS | !slots[hub.slot].accepted[hub.limb])
==>
begin
  slots[hub.slot].accepted[hub.limb] := true;
  hub.checked := true;
  hub.next := 0;
end;

-- A stall is the absence of the three rules above.

-- ==========================================================================
-- Beats to the partitions
-- ==========================================================================

ruleset p : partition_t do
  rule "beat write"
    hub.busy & hub.checked & hub.next = p & write_queue[p].count < WRITE_DEPTH
  ==>
  var
    n : 0..WRITE_DEPTH-1;
  begin
    n := write_queue[p].count;
    write_queue[p].entry[n].slot := hub.slot;
    write_queue[p].entry[n].limb := hub.limb;
    write_queue[p].entry[n].instance := hub.instance;
    write_queue[p].count := n + 1;
    if p = PARTITIONS-1 then
      undefine hub;
      hub.busy := false;
    else
      hub.next := p + 1;
    endif;
  end;
end;

-- ==========================================================================
-- Partition
-- ==========================================================================

ruleset p : partition_t do
  rule "bank write"
    write_queue[p].count > 0
  ==>
  var
    b : beat_t;
  begin
    b := write_queue[p].entry[0];
    for k : 0..WRITE_DEPTH-2 do
      if k + 1 < write_queue[p].count then
        write_queue[p].entry[k] := write_queue[p].entry[k + 1];
      endif;
    endfor;
    write_queue[p].count := write_queue[p].count - 1;
    undefine write_queue[p].entry[write_queue[p].count];

    assert !bank[p][b.slot][b.limb].valid "word overwritten before read-out";
    assert slots[b.slot].state = CLAIMED & slots[b.slot].instance = b.instance
      "bank written by a digit that does not own the slot";
    bank[p][b.slot][b.limb].valid := true;
    bank[p][b.slot][b.limb].instance := b.instance;

    assert landed_queue[p].count < REPORT_DEPTH "landed queue overflow";
    landed_queue[p].entry[landed_queue[p].count] := b;
    landed_queue[p].count := landed_queue[p].count + 1;
  end;

  rule "read-out"
    release_queue[p].count > 0
  ==>
  var
    r : release_t;
    expected : instance_t;
  begin
    r := release_queue[p].entry[0];
    for k : 0..SLOTS-2 do
      if k + 1 < release_queue[p].count then
        release_queue[p].entry[k] := release_queue[p].entry[k + 1];
      endif;
    endfor;
    release_queue[p].count := release_queue[p].count - 1;
    undefine release_queue[p].entry[release_queue[p].count];

    assert read_count[p] < release_count "read-out without a release";
    expected := release_log[read_count[p]];
    assert slot_of(expected) = r.slot "partition read slots out of release order";
    for l : limb_t do
      if l < r.limbs then
        assert bank[p][r.slot][l].valid "released digit reads an empty word";
        assert bank[p][r.slot][l].instance = expected
          "released digit reads another digit's limb";
        undefine bank[p][r.slot][l];
        bank[p][r.slot][l].valid := false;
      else
        assert !bank[p][r.slot][l].valid "word written beyond the limb count";
      endif;
    endfor;
    read_count[p] := read_count[p] + 1;

    assert drained_queue[p].count < REPORT_DEPTH "drained queue overflow";
    drained_queue[p].entry[drained_queue[p].count] := r.slot;
    drained_queue[p].count := drained_queue[p].count + 1;
  end;
end;

-- ==========================================================================
-- Scoreboard
-- ==========================================================================

ruleset p : partition_t do
  rule "landed report"
    landed_queue[p].count > 0
  ==>
  var
    b : beat_t;
  begin
    b := landed_queue[p].entry[0];
    for k : 0..REPORT_DEPTH-2 do
      if k + 1 < landed_queue[p].count then
        landed_queue[p].entry[k] := landed_queue[p].entry[k + 1];
      endif;
    endfor;
    landed_queue[p].count := landed_queue[p].count - 1;
    undefine landed_queue[p].entry[landed_queue[p].count];

    if slots[b.slot].state != CLAIMED then
      error "landed report for a slot that is not claimed";
    endif;
    assert slots[b.slot].accepted[b.limb] "landed report for a limb not accepted";
    assert !slots[b.slot].landed[p][b.limb] "second landed report for a limb";
    assert slots[b.slot].instance = b.instance "landed report counted for the wrong owner";
    slots[b.slot].landed[p][b.limb] := true;
  end;

  rule "drained report"
    drained_queue[p].count > 0
  ==>
  var
    s : slot_t;
  begin
    s := drained_queue[p].entry[0];
    for k : 0..REPORT_DEPTH-2 do
      if k + 1 < drained_queue[p].count then
        drained_queue[p].entry[k] := drained_queue[p].entry[k + 1];
      endif;
    endfor;
    drained_queue[p].count := drained_queue[p].count - 1;
    undefine drained_queue[p].entry[drained_queue[p].count];

    if slots[s].state != RELEASED then
      error "drained report for a slot that is not released";
    endif;
    assert !slots[s].drained[p] "second drained report for a slot";
    slots[s].drained[p] := true;
  end;
end;

-- Oldest ready slot in claim order
ruleset position : 0..SLOTS-1 do
  rule "release"
    position < age_count
    & slot_ready(age[position])
    & forall k : 0..SLOTS-1 do k < position -> !slot_ready(age[k]) end
  ==>
  var
    s : slot_t;
    i : instance_t;
  begin
    s := age[position];
    i := slots[s].instance;
    for j : instance_t do
      if j < i & slot_of(j) = s then
        assert released[j] "digits on one slot released out of arrival order";
      endif;
    endfor;
    assert !released[i] "digit released twice";
    released[i] := true;
    release_log[release_count] := i;
    release_count := release_count + 1;

    slots[s].state := RELEASED;
    remove_age(position);
    for p : partition_t do
      assert release_queue[p].count < SLOTS "release queue overflow";
      release_queue[p].entry[release_queue[p].count].slot := s;
      release_queue[p].entry[release_queue[p].count].limbs := slots[s].limbs;
      release_queue[p].count := release_queue[p].count + 1;
    endfor;
  end;
end;

ruleset s : slot_t do
  rule "free"
    slots[s].state = RELEASED & forall p : partition_t do slots[s].drained[p] end
  ==>
  begin
    free_slot(s);
  end;
end;

-- ==========================================================================
-- End of stream
-- ==========================================================================

function finished() : boolean;
begin
  if !stray_sent | hub.busy then return false; endif;
  for i : instance_t do
    if !released[i] then return false; endif;
  endfor;
  for s : slot_t do
    if slots[s].state != FREE then return false; endif;
  endfor;
  for p : partition_t do
    if read_count[p] != INSTANCES then return false; endif;
    if write_queue[p].count + landed_queue[p].count + drained_queue[p].count
       + release_queue[p].count != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- The only state without a successor that is not a deadlock
rule "stream done"
  finished()
==>
begin
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "owner holds its slot until free"
  forall s : slot_t do
    slots[s].state != FREE -> slots[s].owner = digit_of(slots[s].instance)
      & slot_of(slots[s].instance) = s
  end;

invariant "accepted limbs are inside the limb count"
  forall s : slot_t do
    slots[s].state != FREE ->
      forall l : limb_t do slots[s].accepted[l] -> l < slots[s].limbs end
  end;

invariant "a word holds only its slot owner's data"
  forall p : partition_t do forall s : slot_t do forall l : limb_t do
    bank[p][s][l].valid ->
      slots[s].state != FREE & bank[p][s][l].instance = slots[s].instance
  end end end;

invariant "stray tile leaves no trace"
  limb_errors = 1 -> stray_sent;
