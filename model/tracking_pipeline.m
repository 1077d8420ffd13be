-- one firing is one edge of clk. every load's provider is the same word, kept
-- as its confidence (zero or not). every prediction is 0 and a result is 0 or
-- 1, so the difference is 1 exactly on a mismatch and travels with that flag.

const
  ENTRIES : 3;

  -- forwards, marks, stalls and the clear join, switched off one at a time by
  -- the makefile
  FORWARD_SAME_EDGE : true;
  FORWARD_NEXT_EDGE : true;
  MARK_ENTRIES : true;
  MARK_RETIRING : true;
  MARK_FILL : true;
  MARK_LOOKUPS : true;
  MARK_LOOKUP_READ : true;
  MARK_UPDATES : true;
  MARK_UPDATE_READ : true;
  MARK_UPDATE_WRITE : true;
  SAME_BANK_BUBBLE : true;
  FORWARD_RESULT : true;
  JOIN_CLEAR : true;

type
  Id : 0..ENTRIES-1;
  Value : 0..1;
  Conf : 0..1;

  Entry : record
    live : boolean;
    filled : boolean;
    value : Value;
    conf : Conf;
    mismatch : boolean;
    mark : boolean;
    -- ghost
    stale : boolean;
    results : 0..2;
    truth_value : Value;
    truth_mismatch : boolean;
  end;

  Lookup : record
    valid : boolean;
    id : Id;
    conf : Conf;
    mark : boolean;
    -- ghost
    stale : boolean;
    age : 0..1;
    read_edge : 1..2;
  end;

  Verify : record
    valid : boolean;
    id : Id;
    value : Value;
    mismatch : boolean;
    -- ghost
    expected : Value;
  end;

  Update : record
    valid : boolean;
    id : Id;
    value : Value;
    conf : Conf;
    mismatch : boolean;
    mark : boolean;
    -- ghost
    stale : boolean;
    truth_value : Value;
    truth_mismatch : boolean;
  end;

var
  word : Conf;
  buffer : array [Id] of Entry;
  tail : Id;
  bubble : boolean;

  -- prediction wait register (younger of a same-bank pair) and cycles 1 to 4
  lookup_wait : Lookup;
  lookup : array [1..4] of Lookup;

  -- verification cycles 1 and 2, clear scheduled in 3, written at the end of 4
  verify : array [1..2] of Verify;
  conf_clear : array [3..4] of boolean;

  -- update cycles 1 to 4
  update : array [1..4] of Update;

-- functions

function oldest_live() : Id;
var index : Id;
begin
  index := tail;
  for k : Id do
    if buffer[index].live then
      return index;
    endif;
    index := (index + 1) % ENTRIES;
  endfor;
  error "no live entry";
end;

function any_live() : boolean;
begin
  return exists e : Id do buffer[e].live endexists;
end;

procedure empty_lookup(var stage : Lookup);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_verify(var stage : Verify);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_update(var stage : Update);
begin
  undefine stage;
  stage.valid := false;
end;

procedure new_lookup(var stage : Lookup; id : Id; read_edge : Value);
begin
  undefine stage;
  stage.valid := true;
  stage.id := id;
  stage.mark := false;
  stage.stale := false;
  stage.age := 0;
  stage.read_edge := read_edge + 1;
end;

procedure allocate(id : Id);
begin
  undefine buffer[id];
  buffer[id].live := true;
  buffer[id].filled := false;
  buffer[id].results := 0;
end;

startstate
begin
  word := 0;
  for e : Id do
    undefine buffer[e];
    buffer[e].live := false;
  endfor;
  tail := 0;
  bubble := false;
  empty_lookup(lookup_wait);
  for n : 1..4 do
    empty_lookup(lookup[n]);
    empty_update(update[n]);
  endfor;
  for n : 1..2 do
    empty_verify(verify[n]);
  endfor;
  conf_clear[3] := false;
  conf_clear[4] := false;
end;

-- one edge with a request (none, one load or a same-bank pair), a result and a retire

ruleset request : 0..2; result : 0..ENTRIES; actual : Value; retire : boolean do
  rule "edge"
    -- rename sends tracked loads only, and none while ren_ready is low
    (request > 0 -> (!bubble & !buffer[tail].live)) &
    (request = 2 -> !buffer[(tail + 1) % ENTRIES].live) &

    -- a result comes once the lookup has written the buffer
    (result < ENTRIES ->
      (buffer[result].live & buffer[result].filled & buffer[result].results < 2)) &
    (result = ENTRIES -> actual = 0) &

    -- retires in order, the result accepted at this edge or earlier
    (retire ->
      (any_live() &
       buffer[oldest_live()].filled &
       (buffer[oldest_live()].results > 0 | result = oldest_live())))
  ==>
  var clearing : boolean;
  var retiring : Id;
  var compared : Value;
  var next_lookup_wait : Lookup;
  var next_lookup : array [1..4] of Lookup;
  var next_verify : array [1..2] of Verify;
  var next_conf_clear : array [3..4] of boolean;
  var next_update : array [1..4] of Update;
  var computed : Update;
  begin
    clearing := conf_clear[4];

    cover "a clear meets a lookup reading the table" clearing & lookup[1].valid;
    cover "a clear meets a lookup writing the buffer" clearing & lookup[4].valid;
    cover "a clear meets a retire" clearing & retire;
    cover "a clear meets a trainer read" clearing & update[1].valid;
    cover "a clear meets a registered update write" clearing & update[3].valid;
    cover "a result and a retire of one ID at one edge" retire & result = oldest_live();
    cover "a retire at the edge after its result" retire & verify[1].valid & verify[1].id = oldest_live();

    -- lookup accepted, or the younger of a pair moved up
    empty_lookup(next_lookup_wait);
    empty_lookup(next_lookup[1]);
    if lookup_wait.valid then
      next_lookup[1] := lookup_wait;
      next_lookup[1].age := 1;
    endif;
    if request > 0 then
      assert !next_lookup[1].valid "two lookups register a read address on one bank at one edge";
      new_lookup(next_lookup[1], tail, 0);
      if request = 2 then
        new_lookup(next_lookup_wait, (tail + 1) % ENTRIES, 1);
      endif;
    endif;

    -- lookup cycle 1, the macro returning the old word on a same-edge write
    next_lookup[2] := lookup[1];
    if lookup[1].valid then
      assert lookup[1].age + 1 = lookup[1].read_edge "a lookup reads the table at an edge other than its own";
      next_lookup[2].conf := word;
      undefine next_lookup[2].age;
      undefine next_lookup[2].read_edge;
      next_lookup[2].mark := clearing & MARK_LOOKUPS & MARK_LOOKUP_READ;
      next_lookup[2].stale := clearing;
    endif;

    -- lookup cycles 2 and 3
    for n : 3..4 do
      next_lookup[n] := lookup[n - 1];
      if lookup[n - 1].valid then
        next_lookup[n].mark := lookup[n - 1].mark | (clearing & MARK_LOOKUPS);
        next_lookup[n].stale := lookup[n - 1].stale | clearing;
      endif;
    endfor;

    -- result accepted
    empty_verify(next_verify[1]);
    if result < ENTRIES then
      next_verify[1].valid := true;
      next_verify[1].id := result;
      next_verify[1].value := actual;
      next_verify[1].expected := buffer[result].truth_value;
    endif;

    -- verification cycle 1 read, forwarded from cycle 2, and compare
    empty_verify(next_verify[2]);
    if verify[1].valid then
      compared := buffer[verify[1].id].value;
      if FORWARD_RESULT & verify[2].valid & verify[2].id = verify[1].id then
        compared := verify[2].value;
      endif;
      assert compared = verify[1].expected "a result is compared with a value other than the one stored before it";
      next_verify[2] := verify[1];
      next_verify[2].mismatch := compared != verify[1].value;
      undefine next_verify[2].expected;
    endif;

    -- clear requested in verification cycle 2, scheduled in 3, written at the end of 4
    next_conf_clear[3] := verify[2].valid & verify[2].mismatch;
    next_conf_clear[4] := conf_clear[3];

    -- update cycle 1 read, forwarded from verification cycle 2
    empty_update(next_update[2]);
    if update[1].valid then
      next_update[2] := update[1];
      next_update[2].value := buffer[update[1].id].value;
      next_update[2].conf := buffer[update[1].id].conf;
      next_update[2].mismatch := buffer[update[1].id].mismatch;
      next_update[2].mark := buffer[update[1].id].mark | (clearing & MARK_UPDATES & MARK_UPDATE_READ);
      next_update[2].stale := buffer[update[1].id].stale | clearing;
      if FORWARD_NEXT_EDGE & verify[2].valid & verify[2].id = update[1].id then
        next_update[2].value := verify[2].value;
        next_update[2].mismatch := verify[2].mismatch;
      endif;
    endif;

    -- update cycle 2, forwarded from verification cycle 2
    empty_update(next_update[3]);
    if update[2].valid then
      computed := update[2];
      if FORWARD_SAME_EDGE & verify[2].valid & verify[2].id = update[2].id then
        computed.value := verify[2].value;
        computed.mismatch := verify[2].mismatch;
      endif;

      assert computed.value = computed.truth_value & computed.mismatch = computed.truth_mismatch
             "the trainer does not see the result";

      next_update[3] := computed;
      if computed.mismatch | computed.mark | (clearing & MARK_UPDATES) then
        next_update[3].conf := 0;
      else
        next_update[3].conf := 1;
      endif;
      next_update[3].stale := computed.stale | clearing;
    endif;

    -- update cycle 3, joined with a clear of the same word
    empty_update(next_update[4]);
    if update[3].valid then
      next_update[4] := update[3];
      cover "an update is joined with a clear" conf_clear[3];
      if conf_clear[3] & JOIN_CLEAR then
        next_update[4].conf := 0;
      endif;
      if clearing & MARK_UPDATES & MARK_UPDATE_WRITE then
        next_update[4].conf := 0;
      endif;
      next_update[4].stale := update[3].stale | clearing;
    endif;

    -- table write at this edge
    if clearing then
      word := 0;
    endif;
    if update[4].valid then
      assert clearing -> update[4].conf = 0 "an update written at a clear edge raises the confidence";
      assert update[4].stale -> update[4].conf = 0 "an update that read the old confidence undoes a clear";
      word := update[4].conf;
    endif;

    -- marks on every entry live before the edge
    if clearing then
      for e : Id do
        if buffer[e].live then
          buffer[e].stale := true;
          if MARK_ENTRIES & (MARK_RETIRING | !(retire & e = oldest_live())) then
            buffer[e].mark := true;
          endif;
        endif;
      endfor;
    endif;

    -- verification cycle 2 writes the actual value and the mismatch
    if verify[2].valid then
      buffer[verify[2].id].value := verify[2].value;
      buffer[verify[2].id].mismatch := verify[2].mismatch;
    endif;

    -- lookup cycle 4 writes the prediction and the snapshot
    if lookup[4].valid then
      buffer[lookup[4].id].filled := true;
      buffer[lookup[4].id].value := 0;
      buffer[lookup[4].id].conf := lookup[4].conf;
      buffer[lookup[4].id].mismatch := false;
      buffer[lookup[4].id].mark := lookup[4].mark | (clearing & MARK_ENTRIES & MARK_FILL);
      buffer[lookup[4].id].stale := lookup[4].stale | clearing;
      buffer[lookup[4].id].truth_value := 0;
      buffer[lookup[4].id].truth_mismatch := false;
    endif;

    -- what the result must be compared with, and what the trainer must see
    if result < ENTRIES then
      buffer[result].truth_mismatch := actual != buffer[result].truth_value;
      buffer[result].truth_value := actual;
      buffer[result].results := buffer[result].results + 1;
    endif;

    -- retire frees the entry at this edge
    empty_update(next_update[1]);
    if retire then
      retiring := oldest_live();
      next_update[1].valid := true;
      next_update[1].id := retiring;
      next_update[1].truth_value := buffer[retiring].truth_value;
      next_update[1].truth_mismatch := buffer[retiring].truth_mismatch;
      buffer[retiring].live := false;
    endif;

    -- allocation, which does not take an entry freed at this edge
    if request > 0 then
      allocate(tail);
      tail := (tail + 1) % ENTRIES;
      if request = 2 then
        allocate(tail);
        tail := (tail + 1) % ENTRIES;
      endif;
    endif;
    bubble := SAME_BANK_BUBBLE & request = 2;

    -- a freed entry is idle once no compare or trainer read is due
    for e : Id do
      if !buffer[e].live &
         !(next_verify[1].valid & next_verify[1].id = e) &
         !(next_update[1].valid & next_update[1].id = e) then
        undefine buffer[e];
        buffer[e].live := false;
      endif;
    endfor;

    lookup_wait := next_lookup_wait;
    lookup := next_lookup;
    verify := next_verify;
    conf_clear := next_conf_clear;
    update := next_update;
  endrule;
endruleset;

invariant "a live entry is written by exactly one lookup"
  forall e : Id do
    (buffer[e].live & !buffer[e].filled) ->
      ((lookup_wait.valid & lookup_wait.id = e) |
       (exists n : 1..4 do lookup[n].valid & lookup[n].id = e endexists))
  endforall;
