-- ==========================================================================
-- slot_pipeline.m
-- Hub, scoreboard and partition reports by cycle
-- ==========================================================================

const
  SLOTS       : 2;
  PARTITIONS  : 2;
  MAX_LIMBS   : 2;
  DIGITS      : 4;
  INSTANCES   : 5;
  LOCAL_BEATS : 2;
  READ_GROUPS : 2;
  TILE_BEATS  : PARTITIONS * LOCAL_BEATS;
  READ_BEATS  : LOCAL_BEATS * READ_GROUPS;

  -- core reset
  RESET_CYCLES          : 16;
  PARTITION_RESET_DELAY : 1;
  ENABLE_CYCLES         : 0;

  -- Rule switches. Each true setting must produce a counterexample.
  SAME_OWNER_ACCEPTS : false;
  LATE_CLAIM         : false;
  PRODUCER_ANY_ORDER : false;

type
  slot_t      : 0..SLOTS-1;
  partition_t : 0..PARTITIONS-1;
  limb_t      : 0..MAX_LIMBS-1;
  count_t     : 1..MAX_LIMBS;
  digit_t     : 0..DIGITS-1;
  instance_t  : 0..INSTANCES-1;
  sequence_t  : 0..INSTANCES;
  beat_t      : 0..TILE_BEATS-1;
  local_t     : 0..LOCAL_BEATS-1;
  read_t      : 0..READ_BEATS-1;

  slot_state_t : enum { FREE, CLAIMED, RELEASED };

  -- Every register has a valid bit and an old bit. The old bit is an
  -- observer that marks contents from before the core reset.
  write_reg_t : record
    valid    : boolean;
    old      : boolean;
    slot     : slot_t;
    limb     : limb_t;
    beat     : beat_t;
    instance : instance_t;
  end;

  report_reg_t : record
    valid    : boolean;
    old      : boolean;
    slot     : slot_t;
    limb     : limb_t;
    instance : instance_t;
  end;

  release_reg_t : record
    valid    : boolean;
    old      : boolean;
    slot     : slot_t;
    limbs    : count_t;
    instance : instance_t;
  end;

  release_queue_t : record
    count : 0..SLOTS;
    entry : array [0..SLOTS-1] of release_reg_t;
  end;

  sequencer_t : record
    valid    : boolean;
    old      : boolean;
    slot     : slot_t;
    limbs    : count_t;
    instance : instance_t;
    beat     : read_t;
  end;

  word_t : record
    valid    : boolean;
    instance : instance_t;
  end;

  partition_state_t : record
    input     : write_reg_t;
    rotator   : write_reg_t;
    written   : report_reg_t;
    landed    : report_reg_t;
    release   : release_reg_t;
    queue     : release_queue_t;
    sequencer : sequencer_t;
    drained   : report_reg_t;
    bank      : array [slot_t] of array [local_t] of array [limb_t] of word_t;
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

  tile_t : record
    valid    : boolean;
    instance : instance_t;
    limb     : limb_t;
    beat     : beat_t;
  end;

var
  -- producer and lookup stage
  sent  : array [instance_t] of array [limb_t] of boolean;
  tile  : tile_t;
  hold  : 0..ENABLE_CYCLES;

  -- top
  hub         : write_reg_t;
  slots       : array [slot_t] of slot_record_t;
  age         : array [0..SLOTS-1] of slot_t;
  age_count   : 0..SLOTS;
  release_reg : release_reg_t;

  -- partitions
  part : array [partition_t] of partition_state_t;

  -- reset
  reset_used      : boolean;
  reset_left      : 0..RESET_CYCLES;
  partition_reset : array [0..PARTITION_RESET_DELAY-1] of boolean;

  -- observers
  release_log   : array [instance_t] of instance_t;
  release_count : sequence_t;
  read_count    : array [partition_t] of sequence_t;
  released      : array [instance_t] of boolean;

-- ==========================================================================
-- Stream
-- ==========================================================================

-- Slot 0 takes a one-limb digit, its repeat with the same tags, a two-limb
-- digit and another one-limb digit. Slot 1 takes one one-limb digit.
function digit_of(i : instance_t) : digit_t;
begin
  if i <= 1 then return 0; endif;
  return i - 1;
end;

function slot_of(i : instance_t) : slot_t;
begin
  if i = 4 then return 1; endif;
  return 0;
end;

function limbs_of(d : digit_t) : count_t;
begin
  if d = 1 then return 2; endif;
  return 1;
end;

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
-- start before an earlier one is complete
function may_send(i : instance_t; l : limb_t) : boolean;
begin
  if l >= limbs_of(digit_of(i)) | sent[i][l] then return false; endif;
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
-- Helpers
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

procedure claim_slot(s : slot_t; i : instance_t; l : limb_t);
begin
  slots[s].state := CLAIMED;
  slots[s].owner := digit_of(i);
  slots[s].limbs := limbs_of(digit_of(i));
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

procedure clear_write(var r : write_reg_t);
begin
  undefine r;
  r.valid := false;
  r.old := false;
end;

procedure clear_report(var r : report_reg_t);
begin
  undefine r;
  r.valid := false;
  r.old := false;
end;

procedure clear_release(var r : release_reg_t);
begin
  undefine r;
  r.valid := false;
  r.old := false;
end;

procedure clear_sequencer(var r : sequencer_t);
begin
  undefine r;
  r.valid := false;
  r.old := false;
end;

procedure reset_partition(p : partition_t);
begin
  clear_write(part[p].input);
  clear_write(part[p].rotator);
  clear_report(part[p].written);
  clear_report(part[p].landed);
  clear_release(part[p].release);
  undefine part[p].queue;
  part[p].queue.count := 0;
  clear_sequencer(part[p].sequencer);
  clear_report(part[p].drained);
end;

procedure reset_top();
begin
  for i : instance_t do
    for l : limb_t do
      sent[i][l] := false;
    endfor;
    released[i] := false;
  endfor;
  undefine tile;
  tile.valid := false;
  hold := ENABLE_CYCLES;
  clear_write(hub);
  for s : slot_t do
    free_slot(s);
  endfor;
  undefine age;
  age_count := 0;
  clear_release(release_reg);
  undefine release_log;
  release_count := 0;
  for p : partition_t do
    read_count[p] := 0;
  endfor;
end;

-- Mark every register of the old run at the first reset cycle
procedure mark_old();
begin
  if hub.valid then hub.old := true; endif;
  if release_reg.valid then release_reg.old := true; endif;
  for p : partition_t do
    if part[p].input.valid then part[p].input.old := true; endif;
    if part[p].rotator.valid then part[p].rotator.old := true; endif;
    if part[p].written.valid then part[p].written.old := true; endif;
    if part[p].landed.valid then part[p].landed.old := true; endif;
    if part[p].release.valid then part[p].release.old := true; endif;
    for k : 0..SLOTS-1 do
      if k < part[p].queue.count then part[p].queue.entry[k].old := true; endif;
    endfor;
    if part[p].sequencer.valid then part[p].sequencer.old := true; endif;
    if part[p].drained.valid then part[p].drained.old := true; endif;
    for s : slot_t do
      for m : local_t do
        for l : limb_t do
          undefine part[p].bank[s][m][l];
          part[p].bank[s][m][l].valid := false;
        endfor;
      endfor;
    endfor;
  endfor;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "reset"
begin
  reset_top();
  hold := 0;
  for p : partition_t do
    reset_partition(p);
    for s : slot_t do
      for m : local_t do
        for l : limb_t do
          undefine part[p].bank[s][m][l];
          part[p].bank[s][m][l].valid := false;
        endfor;
      endfor;
    endfor;
  endfor;
  reset_used := false;
  reset_left := 0;
  for k : 0..PARTITION_RESET_DELAY-1 do
    partition_reset[k] := false;
  endfor;
end;

-- ==========================================================================
-- Scoreboard reports
-- ==========================================================================

procedure landed_report(p : partition_t; r : report_reg_t; top_reset : boolean);
begin
  if !r.valid | top_reset then return; endif;
  assert !r.old "landed report from before the reset reaches the scoreboard";

  if LATE_CLAIM & slots[r.slot].state = FREE then
    claim_slot(r.slot, r.instance, r.limb);
  endif;
  if slots[r.slot].state != CLAIMED then
    error "landed report for a slot that is not claimed";
  endif;
  assert slots[r.slot].instance = r.instance "landed report counted for the wrong owner";
  if LATE_CLAIM then
    slots[r.slot].accepted[r.limb] := true;
  endif;
  assert slots[r.slot].accepted[r.limb] "landed report for a limb not accepted";
  assert !slots[r.slot].landed[p][r.limb] "second landed report for a limb";
  slots[r.slot].landed[p][r.limb] := true;
end;

procedure drained_report(p : partition_t; r : report_reg_t; top_reset : boolean);
begin
  if !r.valid | top_reset then return; endif;
  assert !r.old "drained report from before the reset reaches the scoreboard";

  if slots[r.slot].state != RELEASED then
    error "drained report for a slot that is not released";
  endif;
  assert !slots[r.slot].drained[p] "second drained report for a slot";
  slots[r.slot].drained[p] := true;
  if forall k : partition_t do slots[r.slot].drained[k] end then
    free_slot(r.slot);
  endif;
end;

function granted(advance : 0..3; p : partition_t) : boolean;
begin
  if p = 0 then return advance % 2 = 1; endif;
  return advance / 2 = 1;
end;

function idle() : boolean;
begin
  if tile.valid | hub.valid | release_reg.valid then return false; endif;
  for i : instance_t do
    if !released[i] then return false; endif;
  endfor;
  for s : slot_t do
    if slots[s].state != FREE then return false; endif;
  endfor;
  for p : partition_t do
    if read_count[p] != INSTANCES then return false; endif;
    if part[p].input.valid | part[p].rotator.valid | part[p].written.valid
       | part[p].landed.valid | part[p].release.valid | part[p].queue.count > 0
       | part[p].sequencer.valid | part[p].drained.valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- ==========================================================================
-- One core clock cycle
-- ==========================================================================

-- choice loads a tile (instance, limb) into the lookup stage or none,
-- present moves the next beat of that tile, advance grants one egress read
-- to each partition, and hit starts the core reset.
ruleset choice : 0..INSTANCES*MAX_LIMBS; present : boolean;
        advance : 0..3; hit : boolean do
  rule "cycle"
    (choice = INSTANCES*MAX_LIMBS
      | ((!tile.valid | (present & tile.beat = TILE_BEATS-1))
         & hold = 0 & reset_left = 0
         & may_send(choice / MAX_LIMBS, choice % MAX_LIMBS)))
    & (present -> tile.valid)
    & (hit -> !reset_used)
    & forall p : partition_t do granted(advance, p) -> part[p].sequencer.valid end
  ==>
  var
    top_reset      : boolean;
    partition_held : boolean;
    pick_valid     : boolean;
    pick           : slot_t;
    pick_position  : 0..SLOTS-1;
    move           : boolean;
    claim          : boolean;
    moved          : write_reg_t;
    s              : slot_t;
    i              : instance_t;
    m              : local_t;
  begin
    -- reset inputs of this cycle
    if hit then
      reset_used := true;
      reset_left := RESET_CYCLES;
      mark_old();
    endif;
    top_reset := reset_left > 0;
    partition_held := partition_reset[PARTITION_RESET_DELAY-1];

    -- release pick from the masks of this cycle
    pick_valid := false;
    for k : 0..SLOTS-1 do
      if !pick_valid & k < age_count then
        if slot_ready(age[k]) then
          pick_valid := true;
          pick := age[k];
          pick_position := k;
        endif;
      endif;
    endfor;

    -- slot check of the beat in the lookup stage
    move := false;
    claim := false;
    clear_write(moved);
    if present then
      i := tile.instance;
      s := slot_of(i);
      if tile.beat = 0 then
        if slots[s].state = FREE then
          move := true;
          claim := !LATE_CLAIM;
        elsif slots[s].owner = digit_of(i)
              & (SAME_OWNER_ACCEPTS | !slots[s].accepted[tile.limb]) then
          move := true;
        endif;
      else
        move := true;
      endif;
      if move then
        moved.valid := true;
        moved.slot := s;
        moved.limb := tile.limb;
        moved.beat := tile.beat;
        moved.instance := i;
      endif;
    endif;

    if claim & pick_valid then
      assert pick != moved.slot "release and claim meet on one slot";
    endif;

    -- scoreboard inputs of this cycle
    for p : partition_t do
      landed_report(p, part[p].landed, top_reset);
      drained_report(p, part[p].drained, top_reset);
    endfor;

    -- partitions, last stage first
    for p : partition_t do

      -- egress read and drained report register
      clear_report(part[p].drained);
      if part[p].sequencer.valid & granted(advance, p) then
        s := part[p].sequencer.slot;
        m := part[p].sequencer.beat / READ_GROUPS;
        if part[p].sequencer.beat % READ_GROUPS = READ_GROUPS - 1
           & !part[p].sequencer.old then
          for l : limb_t do
            if l < part[p].sequencer.limbs then
              assert part[p].bank[s][m][l].valid "released digit reads an empty word";
              assert part[p].bank[s][m][l].instance = part[p].sequencer.instance
                "released digit reads another digit's limb";
              undefine part[p].bank[s][m][l];
              part[p].bank[s][m][l].valid := false;
            endif;
          endfor;
        endif;
        if part[p].sequencer.beat = READ_BEATS - 1 then
          part[p].drained.valid := true;
          part[p].drained.old := part[p].sequencer.old;
          part[p].drained.slot := s;
          if !part[p].sequencer.old then
            assert read_count[p] < release_count
              & release_log[read_count[p]] = part[p].sequencer.instance
              "partition read slots out of release order";
            read_count[p] := read_count[p] + 1;
          endif;
          clear_sequencer(part[p].sequencer);
        else
          part[p].sequencer.beat := part[p].sequencer.beat + 1;
        endif;
      endif;

      -- read sequencer takes the oldest release, the input register bypasses an empty queue
      if part[p].release.valid then
        assert part[p].queue.count < SLOTS "release queue overflow";
        part[p].queue.entry[part[p].queue.count] := part[p].release;
        part[p].queue.count := part[p].queue.count + 1;
      endif;
      if !part[p].sequencer.valid & part[p].queue.count > 0 then
        part[p].sequencer.valid := true;
        part[p].sequencer.old := part[p].queue.entry[0].old;
        part[p].sequencer.slot := part[p].queue.entry[0].slot;
        part[p].sequencer.limbs := part[p].queue.entry[0].limbs;
        part[p].sequencer.instance := part[p].queue.entry[0].instance;
        part[p].sequencer.beat := 0;
        for k : 0..SLOTS-2 do
          if k + 1 < part[p].queue.count then
            part[p].queue.entry[k] := part[p].queue.entry[k + 1];
          endif;
        endfor;
        part[p].queue.count := part[p].queue.count - 1;
        undefine part[p].queue.entry[part[p].queue.count];
      endif;

      -- release input register
      part[p].release := release_reg;

      -- landed report register
      part[p].landed := part[p].written;
      clear_report(part[p].written);

      -- bank write
      if part[p].rotator.valid then
        s := part[p].rotator.slot;
        m := part[p].rotator.beat / PARTITIONS;
        -- The banks are not reset, so an old beat may still be written. It
        -- must never land on a word that holds data of the new run.
        if part[p].rotator.old then
          assert !part[p].bank[s][m][part[p].rotator.limb].valid
            "beat from before the reset overwrites new data";
        else
          assert !part[p].bank[s][m][part[p].rotator.limb].valid
            "word overwritten before read-out";
          part[p].bank[s][m][part[p].rotator.limb].valid := true;
          part[p].bank[s][m][part[p].rotator.limb].instance := part[p].rotator.instance;
        endif;
        if m = LOCAL_BEATS - 1 then
          part[p].written.valid := true;
          part[p].written.old := part[p].rotator.old;
          part[p].written.slot := s;
          part[p].written.limb := part[p].rotator.limb;
          part[p].written.instance := part[p].rotator.instance;
        endif;
      endif;

      -- write rotator and input registers
      part[p].rotator := part[p].input;
      clear_write(part[p].input);
      if hub.valid then
        if hub.beat % PARTITIONS = p then
          part[p].input := hub;
        endif;
      endif;
    endfor;

    if partition_held then
      for p : partition_t do
        reset_partition(p);
      endfor;
    endif;

    -- release decision register
    clear_release(release_reg);
    if pick_valid then
      release_reg.valid := true;
      release_reg.slot := pick;
      release_reg.limbs := slots[pick].limbs;
      release_reg.instance := slots[pick].instance;
      for j : instance_t do
        if j < slots[pick].instance & slot_of(j) = pick then
          assert released[j] "digits on one slot released out of arrival order";
        endif;
      endfor;
      released[slots[pick].instance] := true;
      release_log[release_count] := slots[pick].instance;
      release_count := release_count + 1;
      slots[pick].state := RELEASED;
      remove_age(pick_position);
    endif;

    -- hub register, claim and accept
    hub := moved;
    if move & tile.beat = 0 then
      if claim then
        assert age_count < SLOTS "age list overflow";
        claim_slot(moved.slot, moved.instance, moved.limb);
      elsif !LATE_CLAIM then
        slots[moved.slot].accepted[moved.limb] := true;
      endif;
    endif;

    -- lookup stage
    if move then
      sent[tile.instance][tile.limb] := true;
      if tile.beat = TILE_BEATS - 1 then
        undefine tile;
        tile.valid := false;
      else
        tile.beat := tile.beat + 1;
      endif;
    endif;
    if choice < INSTANCES*MAX_LIMBS then
      tile.valid := true;
      tile.instance := choice / MAX_LIMBS;
      tile.limb := choice % MAX_LIMBS;
      tile.beat := 0;
    endif;
    if hold > 0 & !top_reset then
      hold := hold - 1;
    endif;

    -- core reset of the top, and its registered copy for the partitions
    if top_reset then
      reset_top();
      reset_left := reset_left - 1;
    endif;
    for k : 0..PARTITION_RESET_DELAY-1 do
      if k > 0 then
        partition_reset[PARTITION_RESET_DELAY-k] := partition_reset[PARTITION_RESET_DELAY-k-1];
      endif;
    endfor;
    partition_reset[0] := top_reset;
  end;
end;

-- The stream starts again once every digit is out, so a finished stream
-- is not taken for a deadlock.
rule "stream restart"
  idle() & reset_left = 0
==>
begin
  for i : instance_t do
    for l : limb_t do
      sent[i][l] := false;
    endfor;
    released[i] := false;
  endfor;
  undefine release_log;
  release_count := 0;
  for p : partition_t do
    read_count[p] := 0;
  endfor;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "owner holds its slot until free"
  forall s : slot_t do
    slots[s].state != FREE -> slots[s].owner = digit_of(slots[s].instance)
      & slot_of(slots[s].instance) = s
  end;

-- A late claim leaves the slot free until the first landed report.
invariant "a word holds only its slot owner's data"
  !LATE_CLAIM -> forall p : partition_t do forall s : slot_t do forall m : local_t do forall l : limb_t do
    part[p].bank[s][m][l].valid ->
      slots[s].state != FREE & part[p].bank[s][m][l].instance = slots[s].instance
  end end end end;
