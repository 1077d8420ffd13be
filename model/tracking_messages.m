-- loads are named by their position in the core's window, oldest first. every
-- reference is remapped when loads leave, and GONE stands for a departed load.

const
  ENTRIES : 3;
  WINDOW : 4;
  LOOKUPS : 2;
  RESULTS : 2;
  SQUASHES : 2;
  STALE : 2;

  -- neighbour rules, switched off one at a time by the makefile
  -- rename holds after a flush decision up to the flush edge (2), until the
  -- earlier lookups are answered (1) or not at all (0)
  RENAME_HOLD : 2;
  ROB_WAITS : true;
  ROB_NAMES_TRACKED : true;
  LSU_DROPS_FLUSHED : true;
  ROB_RETIRES_IN_ORDER : true;
  ROB_RETIRES_AFTER_RESULT : true;

  -- a squash (3 cycles) leaves before the response (5 cycles) of any lookup
  -- accepted after its result
  SQUASH_BEFORE_REUSE : true;

  GONE : WINDOW;

type
  Id : 0..ENTRIES-1;
  Pos : 0..WINDOW-1;
  Count : 0..WINDOW;
  Owner : 0..WINDOW;
  Value : 0..1;
  LookupIndex : 0..LOOKUPS-1;
  SquashIndex : 0..SQUASHES-1;
  StaleIndex : 0..STALE-1;

  Entry : record
    live : boolean;
    answered : boolean;
    result : boolean;
    used : boolean;
    value : Value;
    owner : Owner;
  end;

  Lookup : record
    owner : Owner;
    tracked : boolean;
    id : Id;
    ahead : 0..SQUASHES;
  end;

  Squash : record
    id : Id;
    owner : Owner;
  end;

  Load : record
    answered : boolean;
    tracked : boolean;
    id : Id;
    used : boolean;
    results : 0..RESULTS;
    actual : Value;
  end;

var
  -- block
  buffer : array [Id] of Entry;
  tail : Id;
  lookups : array [LookupIndex] of Lookup;
  lookup_count : 0..LOOKUPS;
  squashes : array [SquashIndex] of Squash;
  squash_count : 0..SQUASHES;

  -- core
  window : array [Pos] of Load;
  load_count : Count;
  flush_pending : boolean;
  doom_from : Count;
  doom_to : Count;
  next_id : Id;
  stale : array [StaleIndex] of Id;
  stale_count : 0..STALE;

-- functions

function moved(owner : Owner; first : Count; last : Count) : Owner;
begin
  if owner = GONE then
    return GONE;
  elsif owner < first then
    return owner;
  elsif owner < last then
    return GONE;
  else
    return owner - (last - first);
  endif;
end;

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

function older_lookups_answered(limit : Count) : boolean;
begin
  for p : Pos do
    if p < limit & !window[p].answered then
      return false;
    endif;
  endfor;
  return true;
end;

procedure free_entry(e : Id);
begin
  buffer[e].live := false;
  undefine buffer[e].answered;
  undefine buffer[e].result;
  undefine buffer[e].used;
  undefine buffer[e].value;
  undefine buffer[e].owner;
end;

-- loads leave the window at a retire or a flush
procedure remove_loads(first : Count; last : Count);
var shift : Count;
begin
  shift := last - first;

  for e : Id do
    if buffer[e].live then
      buffer[e].owner := moved(buffer[e].owner, first, last);
    endif;
  endfor;
  for i : LookupIndex do
    if i < lookup_count then
      lookups[i].owner := moved(lookups[i].owner, first, last);
    endif;
  endfor;
  for i : SquashIndex do
    if i < squash_count then
      squashes[i].owner := moved(squashes[i].owner, first, last);
    endif;
  endfor;

  for p : Pos do
    if p >= first then
      if p + shift < load_count then
        window[p] := window[p + shift];
      else
        undefine window[p];
      endif;
    endif;
  endfor;
  load_count := load_count - shift;

  if flush_pending & first < doom_from then
    doom_from := doom_from - shift;
    doom_to := doom_to - shift;
  endif;
end;

-- block receives a result
procedure take_result(id : Id; sender : Owner; value : Value);
begin
  if buffer[id].live then
    assert buffer[id].owner = sender "result reaches a load that does not own its ID";
    assert buffer[id].answered "result before the response";

    cover "a second result differs from the first" buffer[id].result & buffer[id].value != value;

    if buffer[id].value != value & buffer[id].used then
      assert squash_count < SQUASHES "squash queue overflow";
      squashes[squash_count].id := id;
      squashes[squash_count].owner := sender;
      squash_count := squash_count + 1;
    endif;

    buffer[id].value := value;
    buffer[id].result := true;
  else
    assert sender = GONE "result of a load whose entry was freed";
  endif;
end;

-- block receives a retire
procedure take_retire(id : Id; sender : Owner);
begin
  assert buffer[id].live "retire of a load whose entry was freed";
  assert buffer[id].owner = sender "retire of a load that does not own its ID";
  assert buffer[id].result "retire before the result";
  assert oldest_live() = id "retire out of order";
  free_entry(id);
end;

-- block receives a flush
procedure take_flush(id : Id);
var count : 0..ENTRIES;
var index : Id;
begin
  if buffer[id].live then
    count := (tail + ENTRIES - id) % ENTRIES;
    if count = 0 then
      count := ENTRIES;
    endif;
    cover "a flush frees a range that wraps" id + count > ENTRIES;

    -- while rename holds and the reorder buffer waits, the cancel is never needed
    assert !(RENAME_HOLD = 2 & ROB_WAITS) | lookup_count = 0 "a flush meets lookups in flight";
    index := id;
    for k : Id do
      if k < count then
        free_entry(index);
      endif;
      index := (index + 1) % ENTRIES;
    endfor;
    tail := id;

    for i : LookupIndex do
      if i < lookup_count then
        lookups[i].tracked := false;
        undefine lookups[i].id;
      endif;
    endfor;
  endif;
end;

startstate
begin
  for e : Id do
    undefine buffer[e];
    buffer[e].live := false;
  endfor;
  tail := 0;
  undefine lookups;
  lookup_count := 0;
  undefine squashes;
  squash_count := 0;

  undefine window;
  load_count := 0;
  flush_pending := false;
  undefine doom_from;
  undefine doom_to;
  next_id := 0;
  undefine stale;
  stale_count := 0;
end;

-- rename

ruleset lanes : 1..2 do
  rule "rename sends a request"
    load_count + lanes <= WINDOW &
    lookup_count + lanes <= LOOKUPS &
    !(flush_pending & RENAME_HOLD = 2) &
    !(flush_pending & RENAME_HOLD = 1 & !older_lookups_answered(doom_to))
  ==>
  var full : boolean;
  begin
    full := false;
    for lane : 0..1 do
      if lane < lanes then
        window[load_count].answered := false;
        window[load_count].results := 0;

        lookups[lookup_count].owner := load_count;
        lookups[lookup_count].ahead := squash_count;
        if full | buffer[tail].live then
          cover "a load finds the buffer full" true;
          full := true;
          lookups[lookup_count].tracked := false;
        else
          lookups[lookup_count].tracked := true;
          lookups[lookup_count].id := tail;
          buffer[tail].live := true;
          buffer[tail].answered := false;
          buffer[tail].result := false;
          buffer[tail].owner := load_count;
          tail := (tail + 1) % ENTRIES;
        endif;

        lookup_count := lookup_count + 1;
        load_count := load_count + 1;
      endif;
    endfor;
  endrule;
endruleset;

-- block answers the oldest lookup

ruleset value : Value; use : boolean do
  rule "block sends a response"
    lookup_count > 0 &
    (SQUASH_BEFORE_REUSE -> lookups[0].ahead = 0) &
    (use -> lookups[0].tracked) &
    (!lookups[0].tracked -> value = 0)
  ==>
  var head : Lookup;
  begin
    head := lookups[0];
    for i : LookupIndex do
      if i + 1 < lookup_count then
        lookups[i] := lookups[i + 1];
      endif;
    endfor;
    undefine lookups[lookup_count - 1];
    lookup_count := lookup_count - 1;

    if head.tracked then
      assert buffer[head.id].live & buffer[head.id].owner = head.owner "response for an entry it does not own";
      buffer[head.id].answered := true;
      buffer[head.id].used := use;
      buffer[head.id].value := value;
    endif;

    if head.owner != GONE then
      window[head.owner].answered := true;
      window[head.owner].tracked := head.tracked;
      if head.tracked then
        window[head.owner].id := head.id;
        window[head.owner].used := use;
        next_id := (head.id + 1) % ENTRIES;
      endif;
    endif;
  endrule;
endruleset;

-- load/store unit

ruleset p : Pos; value : Value do
  rule "load/store unit returns a result"
    p < load_count &
    window[p].answered & window[p].tracked &
    window[p].results < RESULTS &
    squash_count < SQUASHES
  ==>
  begin
    take_result(window[p].id, p, value);
    window[p].results := window[p].results + 1;
    window[p].actual := value;
  endrule;
endruleset;

ruleset s : StaleIndex; value : Value do
  rule "load/store unit returns a result of a flushed load"
    s < stale_count & squash_count < SQUASHES
  ==>
  begin
    take_result(stale[s], GONE, value);
    for i : StaleIndex do
      if i >= s & i + 1 < stale_count then
        stale[i] := stale[i + 1];
      endif;
    endfor;
    undefine stale[stale_count - 1];
    stale_count := stale_count - 1;
  endrule;
endruleset;

-- squash reaches the core

rule "block sends a squash"
  squash_count > 0
==>
var head : Squash;
begin
  head := squashes[0];
  if head.owner != GONE then
    assert window[head.owner].answered & window[head.owner].tracked &
           window[head.owner].id = head.id & window[head.owner].used
           "squash names the wrong load";
  else
    cover "a squash names a load that has left the window" true;
    for p : Pos do
      if p < load_count then
        assert !(window[p].answered & window[p].tracked & window[p].id = head.id)
               "squash of a departed load names a load in the window";
      endif;
    endfor;
  endif;

  for i : SquashIndex do
    if i + 1 < squash_count then
      squashes[i] := squashes[i + 1];
    endif;
  endfor;
  undefine squashes[squash_count - 1];
  squash_count := squash_count - 1;

  for i : LookupIndex do
    if i < lookup_count & lookups[i].ahead > 0 then
      lookups[i].ahead := lookups[i].ahead - 1;
    endif;
  endfor;
endrule;

-- reorder buffer

ruleset p : Pos do
  rule "reorder buffer retires a load"
    p < load_count &
    (ROB_RETIRES_IN_ORDER -> p = 0) &
    !(flush_pending & p >= doom_from) &
    window[p].answered &
    ((ROB_RETIRES_AFTER_RESULT & window[p].tracked) -> window[p].results > 0)
  ==>
  begin
    if window[p].tracked then
      take_retire(window[p].id, p);
    endif;
    remove_loads(p, p + 1);
  endrule;
endruleset;

ruleset p : Pos do
  rule "reorder buffer decides a flush"
    p < load_count & (flush_pending -> p < doom_from)
  ==>
  begin
    flush_pending := true;
    doom_from := p;
    doom_to := load_count;
  endrule;
endruleset;

rule "reorder buffer sends the flush"
  flush_pending & (ROB_WAITS -> older_lookups_answered(doom_to))
==>
var named : boolean;
var in_flight : boolean;
var id : Id;
begin
  named := false;
  in_flight := false;
  for p : Pos do
    if p >= doom_from & p < doom_to then
      if !window[p].answered then
        in_flight := true;
      elsif window[p].tracked & !named then
        named := true;
        id := window[p].id;
      endif;
    endif;
  endfor;

  -- without a known ID, the next ID in order is the only guess left
  if !named & (in_flight | !ROB_NAMES_TRACKED) then
    named := true;
    id := next_id;
  endif;

  if named then
    assert !(ROB_WAITS & ROB_NAMES_TRACKED) | buffer[id].live "a flush names an entry that is not live";
    take_flush(id);
    next_id := id;
  endif;

  if !LSU_DROPS_FLUSHED then
    for p : Pos do
      if p >= doom_from & p < doom_to & window[p].answered & window[p].tracked &
         window[p].results < RESULTS & stale_count < STALE then
        stale[stale_count] := window[p].id;
        stale_count := stale_count + 1;
      endif;
    endfor;
  endif;

  remove_loads(doom_from, doom_to);
  flush_pending := false;
  undefine doom_from;
  undefine doom_to;
endrule;

-- ownership

invariant "every live entry belongs to a load in the window"
  forall e : Id do
    buffer[e].live ->
      (buffer[e].owner != GONE & buffer[e].owner < load_count)
  endforall;

invariant "an answered tracked load owns its entry"
  forall p : Pos do
    (p < load_count & window[p].answered & window[p].tracked) ->
      (buffer[window[p].id].live & buffer[window[p].id].owner = p)
  endforall;

invariant "a tracked lookup in flight owns its entry"
  forall i : LookupIndex do
    (i < lookup_count & lookups[i].tracked) ->
      (buffer[lookups[i].id].live & buffer[lookups[i].id].owner = lookups[i].owner)
  endforall;

invariant "a live entry is held by exactly one load or lookup"
  forall e : Id do
    buffer[e].live ->
      ((buffer[e].answered ->
         (buffer[e].owner < load_count &
          window[buffer[e].owner].answered & window[buffer[e].owner].tracked &
          window[buffer[e].owner].id = e)) &
       (!buffer[e].answered ->
         (exists i : LookupIndex do
            i < lookup_count & lookups[i].tracked & lookups[i].id = e
          endexists)))
  endforall;

-- data

invariant "the entry holds the last value returned for its load"
  forall p : Pos do
    (p < load_count & window[p].answered & window[p].tracked & window[p].results > 0) ->
      (buffer[window[p].id].result & buffer[window[p].id].value = window[p].actual)
  endforall;

-- order

invariant "live entries run without a gap up to the allocation pointer"
  forall k : 0..ENTRIES-2 do
    !buffer[(tail + 2 * ENTRIES - 1 - k) % ENTRIES].live ->
      !buffer[(tail + 2 * ENTRIES - 2 - k) % ENTRIES].live
  endforall;

invariant "no two loads hold one ID"
  forall p : Pos do
    forall q : Pos do
      (p < q & q < load_count &
       window[p].answered & window[p].tracked &
       window[q].answered & window[q].tracked) ->
        (window[p].id != window[q].id)
    endforall
  endforall;

-- no lost entry

liveness "the buffer can drain"
  forall e : Id do
    !buffer[e].live
  endforall;
