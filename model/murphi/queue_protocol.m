-- ============================================================================
-- queue_protocol.m : fetch-target queue messages, two threads
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  THREADS        : 2;
  ENTRIES        : 4;
  POINTERS       : 8;
  QUEUE_LIMIT    : 3;
  HANDOVER_LIMIT : 2;
  ADDRESSES      : 2;
  WATCHED        : 0;
  READ_AHEAD     : 2;

  -- Nonzero values seed one fault each, so that every check is seen to fire.
  VARIANT        : 0;

type
  Thread   : 0..THREADS-1;
  Index    : 0..ENTRIES-1;
  Pointer  : 0..POINTERS-1;
  Distance : 0..POINTERS-1;
  Address  : 0..ADDRESSES-1;
  Depth    : 0..READ_AHEAD;
  Slot     : 0..READ_AHEAD-1;

  -- Every block falls through to the next address, so the target is not
  -- kept. The history snapshot is the start of the block before it, which
  -- is enough to tell a restore from the wrong entry. Only the watched
  -- thread carries addresses. The other one runs every step with zero data,
  -- and because the threads are alike a data fault that it could cause is
  -- also reached with the roles swapped.
  Entry : record
    start   : Address;
    history : Address;
  end;

  Copy : record
    index : Index;
    entry : Entry;
  end;

  ThreadState : record
    active        : boolean;
    nextAddress   : Address;
    history       : Address;
    inFlight      : boolean;
    flightStart   : Address;
    flightHistory : Address;
  end;

  Queue : record
    retirePointer  : Pointer;
    fetchPointer   : Pointer;
    readPointer    : Pointer;
    writePointer   : Pointer;
    entries        : array[Index] of Entry;
    reading        : boolean;
    returning      : Copy;
    readAhead      : array[Slot] of Copy;
    readAheadCount : Depth;
    retired        : boolean;
  end;

  OutputRegister : record
    valid  : boolean;
    thread : Thread;
    copy   : Copy;
  end;

  RedirectRegister : record
    valid      : boolean;
    thread     : Thread;
    entry      : Index;
    target     : Address;
    handedOver : boolean;
  end;

  UpdateRegister : record
    valid    : boolean;
    thread   : Thread;
    entry    : Index;
    expected : Entry;
  end;

  -- The fetch unit and back end keep a copy of every entry they hold and of
  -- the newest retired one, and the address and history that the next entry
  -- must carry. The entry after the newest retired one starts at
  -- afterRetired, which a redirect naming the newest retired entry must
  -- change.
  BackEnd : record
    started         : boolean;
    oldest          : Pointer;
    next            : Pointer;
    held            : array[Index] of Entry;
    retired         : Entry;
    afterRetired    : Address;
    expectedStart   : Address;
    expectedHistory : Address;
  end;

var
  threads         : array[Thread] of ThreadState;
  queues          : array[Thread] of Queue;
  output          : OutputRegister;
  redirect        : RedirectRegister;
  pendingUpdate   : UpdateRegister;
  backEnds        : array[Thread] of BackEnd;

-- ---------------------------------------------------------------- pointer arithmetic
function advance(pointer : Pointer; count : Distance) : Pointer;
begin
  return (pointer + count) % POINTERS;
end;

function distance(first : Pointer; last : Pointer) : Distance;
begin
  return (last + POINTERS - first) % POINTERS;
end;

function within(pointer : Pointer; first : Pointer; last : Pointer) : boolean;
begin
  return distance(first, pointer) < distance(first, last);
end;

function following(t : Thread; address : Address) : Address;
begin
  return t = WATCHED ? (address + 1) % ADDRESSES : 0;
end;

function queueLimit() : Distance;
begin
  return VARIANT = 12 ? ENTRIES : QUEUE_LIMIT;
end;

function handoverLimit() : Distance;
begin
  return VARIANT = 4 ? QUEUE_LIMIT : HANDOVER_LIMIT;
end;

function newestRetired(t : Thread) : Pointer;
begin
  return advance(queues[t].retirePointer, POINTERS - 1);
end;

-- Pointer in [retire, fetch) whose index is the one named, or the fetch
-- pointer when none is, which callers treat as a violation.
function findHanded(t : Thread; index : Index) : Pointer;
var pointer : Pointer;
begin
  pointer := queues[t].retirePointer;
  while pointer != queues[t].fetchPointer & pointer % ENTRIES != index do
    pointer := advance(pointer, 1);
  end;
  return pointer;
end;

-- Pointer of the entry that a redirect names, or the fetch pointer when it
-- names no legal entry.
function flushPoint(t : Thread; index : Index) : Pointer;
begin
  if index = newestRetired(t) % ENTRIES then
    return newestRetired(t);
  end;
  return findHanded(t, index);
end;

-- ---------------------------------------------------------------- normal form
-- Every index of a thread is rotated so that its retire pointer is zero.
-- Rotated states behave alike, and this cuts the state count by up to
-- eight for each thread.
function rotate(index : Index; shift : Pointer) : Index;
begin
  return (index + POINTERS - shift) % ENTRIES;
end;

procedure normalize(t : Thread);
var shift : Pointer;
    entries : array[Index] of Entry;
    held : array[Index] of Entry;
begin
  shift := queues[t].retirePointer;
  if shift = 0 then
    return;
  end;

  entries := queues[t].entries;
  held := backEnds[t].held;
  for index : Index do
    queues[t].entries[index] := entries[(index + shift) % ENTRIES];
    backEnds[t].held[index] := held[(index + shift) % ENTRIES];
  end;

  queues[t].retirePointer := 0;
  queues[t].fetchPointer := distance(shift, queues[t].fetchPointer);
  queues[t].readPointer := distance(shift, queues[t].readPointer);
  queues[t].writePointer := distance(shift, queues[t].writePointer);
  if backEnds[t].started then
    backEnds[t].oldest := distance(shift, backEnds[t].oldest);
    backEnds[t].next := distance(shift, backEnds[t].next);
  end;

  if queues[t].reading then
    queues[t].returning.index := rotate(queues[t].returning.index, shift);
  end;
  for slot : Slot do
    if slot < queues[t].readAheadCount then
      queues[t].readAhead[slot].index := rotate(queues[t].readAhead[slot].index, shift);
    end;
  end;
  if output.valid then
    if output.thread = t then
      output.copy.index := rotate(output.copy.index, shift);
    end;
  end;
  if redirect.valid then
    if redirect.thread = t then
      redirect.entry := rotate(redirect.entry, shift);
    end;
  end;
  if pendingUpdate.valid then
    if pendingUpdate.thread = t then
      pendingUpdate.entry := rotate(pendingUpdate.entry, shift);
    end;
  end;
end;

-- ---------------------------------------------------------------- block actions
procedure squash(t : Thread);
begin
  if VARIANT != 6 then
    threads[t].inFlight := false;
    undefine threads[t].flightStart;
    undefine threads[t].flightHistory;
  end;

  if VARIANT != 3 then
    queues[t].reading := false;
    undefine queues[t].returning;
  end;

  if VARIANT != 1 then
    queues[t].readAheadCount := 0;
    undefine queues[t].readAhead;
  end;

  if VARIANT != 2 & output.valid & output.thread = t then
    output.valid := false;
    undefine output.thread;
    undefine output.copy;
  end;
end;

procedure retire(t : Thread; index : Index; expected : Entry);
var last : Pointer;
begin
  last := findHanded(t, index);
  assert last != queues[t].fetchPointer "legal update taken as a violation";
  assert queues[t].entries[index] = expected "training read returns another entry";

  -- Free the old newest retired entry, unless four unretired entries
  -- already fill the queue and its slot holds one of them.
  if distance(queues[t].retirePointer, queues[t].writePointer) < ENTRIES then
    undefine queues[t].entries[newestRetired(t) % ENTRIES];
  end;
  while queues[t].retirePointer != last do
    undefine queues[t].entries[queues[t].retirePointer % ENTRIES];
    queues[t].retirePointer := advance(queues[t].retirePointer, 1);
  end;
  queues[t].retirePointer := advance(last, 1);
  queues[t].retired := true;
  normalize(t);
end;

procedure applyRedirect();
var t : Thread;
    flush : Pointer;
    restart : Pointer;
begin
  t := redirect.thread;

  if threads[t].active then
    -- Newest retired entry, or a restart before the first retire
    if redirect.entry = newestRetired(t) % ENTRIES & VARIANT != 13 then
      if queues[t].retired | VARIANT = 14 then
        threads[t].history := queues[t].entries[redirect.entry].start;
        assert queues[t].entries[redirect.entry] = backEnds[t].retired
          "newest retired entry written over before its restore";
      else
        threads[t].history := 0;
      end;
      flush := newestRetired(t);
    else
      flush := findHanded(t, redirect.entry);
      assert flush != queues[t].fetchPointer "legal redirect taken as a violation";
      threads[t].history := queues[t].entries[redirect.entry].start;
      if VARIANT = 10 & flush != advance(queues[t].writePointer, POINTERS - 1) then
        threads[t].history := queues[t].entries[(redirect.entry + 1) % ENTRIES].start;
      end;
    end;
    restart := advance(flush, 1);
    while queues[t].writePointer != restart do
      queues[t].writePointer := advance(queues[t].writePointer, POINTERS - 1);
      undefine queues[t].entries[queues[t].writePointer % ENTRIES];
    end;
  else
    threads[t].active := VARIANT != 11 | t != WATCHED;
    threads[t].history := 0;
    if VARIANT = 5 then
      threads[t].history := queues[t].entries[redirect.entry].start;
    end;
    restart := (redirect.entry + 1) % POINTERS;
    queues[t].retirePointer := restart;
    queues[t].writePointer := restart;
  end;

  threads[t].nextAddress := redirect.target;
  squash(t);
  queues[t].fetchPointer := restart;
  if VARIANT != 8 then
    queues[t].readPointer := restart;
  end;

  assert distance(queues[t].retirePointer, restart) < queueLimit()
    "redirect leaves no room for its first entry";
  undefine redirect;
  redirect.valid := false;
  normalize(t);
end;

procedure applyPendingUpdate();
begin
  retire(pendingUpdate.thread, pendingUpdate.entry, pendingUpdate.expected);
  undefine pendingUpdate;
  pendingUpdate.valid := false;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  for t : Thread do
    undefine threads[t];
    threads[t].active := false;
    threads[t].inFlight := false;

    undefine queues[t];
    queues[t].retirePointer := 0;
    queues[t].fetchPointer := 0;
    queues[t].readPointer := 0;
    queues[t].writePointer := 0;
    queues[t].reading := false;
    queues[t].readAheadCount := 0;
    queues[t].retired := false;

    undefine backEnds[t];
    backEnds[t].started := false;
  end;

  undefine output;
  output.valid := false;
  undefine redirect;
  redirect.valid := false;
  undefine pendingUpdate;
  pendingUpdate.valid := false;
end;

-- ---------------------------------------------------------------- prediction
ruleset t : Thread do

  rule "predict select"
    threads[t].active
    & !threads[t].inFlight
    & distance(queues[t].retirePointer, queues[t].writePointer) < queueLimit()
  ==>
  begin
    threads[t].inFlight := true;
    threads[t].flightStart := threads[t].nextAddress;
    threads[t].flightHistory := threads[t].history;
  end;

  rule "predict write"
    threads[t].inFlight
  ==>
  var entry : Entry;
  begin
    assert distance(queues[t].retirePointer, queues[t].writePointer) < ENTRIES
      "prediction written over an unretired entry";

    entry.start := threads[t].flightStart;
    entry.history := threads[t].flightHistory;
    queues[t].entries[queues[t].writePointer % ENTRIES] := entry;
    queues[t].writePointer := advance(queues[t].writePointer, 1);

    threads[t].nextAddress := following(t, entry.start);
    threads[t].history := entry.start;
    threads[t].inFlight := false;
    undefine threads[t].flightStart;
    undefine threads[t].flightHistory;
  end;

end;

-- ---------------------------------------------------------------- fetch drain
ruleset t : Thread do

  -- A read is issued only when the read-ahead buffer has room for its data,
  -- because the macro output is not held past the cycle after the read.
  rule "drain read"
    queues[t].readPointer != queues[t].writePointer
    & !queues[t].reading
    & queues[t].readAheadCount < READ_AHEAD
  ==>
  begin
    queues[t].returning.index := queues[t].readPointer % ENTRIES;
    queues[t].returning.entry := queues[t].entries[queues[t].readPointer % ENTRIES];
    queues[t].reading := true;
    queues[t].readPointer := advance(queues[t].readPointer, 1);
  end;

  rule "drain return"
    queues[t].reading
  ==>
  begin
    queues[t].readAhead[queues[t].readAheadCount] := queues[t].returning;
    queues[t].readAheadCount := queues[t].readAheadCount + 1;
    queues[t].reading := false;
    undefine queues[t].returning;
  end;

  -- The hand-over limit is applied here and not at the handshake, because a
  -- presented entry must stay until the fetch unit takes it.
  rule "output load"
    !output.valid
    & queues[t].readAheadCount > 0
    & (distance(queues[t].retirePointer, queues[t].fetchPointer) < handoverLimit() | VARIANT = 9)
  ==>
  begin
    output.valid := true;
    output.thread := t;
    output.copy := queues[t].readAhead[0];
    for slot : Slot do
      if slot + 1 < queues[t].readAheadCount then
        queues[t].readAhead[slot] := queues[t].readAhead[slot + 1];
      end;
    end;
    queues[t].readAheadCount := queues[t].readAheadCount - 1;
    undefine queues[t].readAhead[queues[t].readAheadCount];
  end;

end;

-- ---------------------------------------------------------------- fetch handshake
procedure handOver();
var t : Thread;
    copy : Copy;
begin
  t := output.thread;
  copy := output.copy;
  output.valid := false;
  undefine output.thread;
  undefine output.copy;

  assert copy.index = queues[t].fetchPointer % ENTRIES "entry handed over out of queue order";
  queues[t].fetchPointer := advance(queues[t].fetchPointer, 1);

  -- Hand-over in r0 of a redirect of the same thread
  if redirect.valid & redirect.thread = t then
    assert isundefined(backEnds[t].held[copy.index].start)
      "entry up to the flush point handed over in r0";
    redirect.handedOver := true;
  else
    assert copy.index = backEnds[t].next % ENTRIES "fetch unit sees an unexpected index";
    assert copy.entry.start = backEnds[t].expectedStart "address chain broken";
    assert copy.entry.history = backEnds[t].expectedHistory "history chain broken";
    backEnds[t].held[copy.index] := copy.entry;
    backEnds[t].next := advance(backEnds[t].next, 1);
    backEnds[t].expectedStart := following(t, copy.entry.start);
    backEnds[t].expectedHistory := copy.entry.start;
  end;
end;

rule "fetch handshake"
  output.valid
  & !(redirect.valid & redirect.thread = output.thread & redirect.handedOver)
==>
begin
  handOver();
end;

-- ---------------------------------------------------------------- redirect
procedure acceptRedirect(t : Thread; flush : Pointer; target : Address);
begin
  if backEnds[t].started then
    if flush = advance(backEnds[t].oldest, POINTERS - 1) then
      backEnds[t].afterRetired := target;
      if isundefined(backEnds[t].retired.start) then
        backEnds[t].expectedHistory := 0;
      else
        backEnds[t].expectedHistory := backEnds[t].retired.start;
      end;
    else
      backEnds[t].expectedHistory := backEnds[t].held[flush % ENTRIES].start;
    end;
    while backEnds[t].next != advance(flush, 1) do
      backEnds[t].next := advance(backEnds[t].next, POINTERS - 1);
      undefine backEnds[t].held[backEnds[t].next % ENTRIES];
    end;
  else
    backEnds[t].started := true;
    backEnds[t].oldest := advance(flush, 1);
    backEnds[t].next := advance(flush, 1);
    backEnds[t].afterRetired := target;
    backEnds[t].expectedHistory := 0;
  end;
  backEnds[t].expectedStart := target;

  redirect.valid := true;
  redirect.thread := t;
  redirect.entry := flush % ENTRIES;
  redirect.target := target;
  redirect.handedOver := false;
end;

-- The first redirect of an idle thread names any index. Later ones name
-- the entry before the back end's oldest (choice 0), which is the newest
-- retired entry or, before a first retire, the start entry, or a held entry
-- (choice k names oldest + k - 1). On the watched thread the correct path
-- never equals the flushed one, so the new entries differ from the flushed
-- ones at every index.
ruleset t : Thread; choice : Index; target : Address do
  rule "redirect handshake"
    !redirect.valid
    & (t != WATCHED -> target = 0)
    & (backEnds[t].started
       -> (choice = 0
           ? (t = WATCHED -> target != backEnds[t].afterRetired)
           : (choice - 1 < distance(backEnds[t].oldest, backEnds[t].next)
              & (t = WATCHED
                 -> target != following(t, backEnds[t].held[(backEnds[t].oldest + choice - 1) % ENTRIES].start)))))
  ==>
  begin
    if backEnds[t].started then
      acceptRedirect(t, advance(advance(backEnds[t].oldest, POINTERS - 1), choice), target);
    else
      acceptRedirect(t, choice, target);
    end;
  end;
end;

-- A redirect may name the entry handed over in its own handshake cycle. That
-- entry is then the flush point and the fetch unit keeps it.
ruleset t : Thread; target : Address do
  rule "redirect at its own hand-over"
    !redirect.valid
    & output.valid
    & output.thread = t
    & backEnds[t].started
    & (t != WATCHED -> target = 0)
    & (t = WATCHED -> target != following(t, output.copy.entry.start))
  ==>
  begin
    handOver();
    acceptRedirect(t, advance(backEnds[t].next, POINTERS - 1), target);
    redirect.handedOver := true;
  end;
end;

-- Step r1 of the redirect. An update accepted in r0 is applied after it.
rule "redirect apply"
  redirect.valid
==>
begin
  applyRedirect();

  if pendingUpdate.valid then
    applyPendingUpdate();
  end;
end;

-- ---------------------------------------------------------------- retire update
ruleset t : Thread; offset : 0..QUEUE_LIMIT-1 do
  rule "update handshake"
    backEnds[t].started
    & offset < distance(backEnds[t].oldest, backEnds[t].next)
    & !pendingUpdate.valid
  ==>
  var last : Pointer;
      expected : Entry;
  begin
    last := advance(backEnds[t].oldest, offset);
    expected := backEnds[t].held[last % ENTRIES];
    backEnds[t].retired := expected;
    backEnds[t].afterRetired := following(t, expected.start);
    while backEnds[t].oldest != advance(last, 1) do
      undefine backEnds[t].held[backEnds[t].oldest % ENTRIES];
      backEnds[t].oldest := advance(backEnds[t].oldest, 1);
    end;

    if redirect.valid & redirect.thread = t then
      pendingUpdate.valid := true;
      pendingUpdate.thread := t;
      pendingUpdate.entry := last % ENTRIES;
      pendingUpdate.expected := expected;
    else
      retire(t, last % ENTRIES, expected);
    end;
  end;
end;

-- ---------------------------------------------------------------- ownership
-- Owners are the back end, the output register, the read-ahead buffer, a
-- returning read and the queue itself. An entry has no owner while a
-- redirect or update of its thread waits for r1, once the back end has let
-- go of it.
function ownedOnce(t : Thread) : boolean;
var claims : array[Index] of 0..5;
    released : array[Index] of boolean;
    pointer : Pointer;
    last : Pointer;
begin
  for index : Index do
    claims[index] := 0;
    released[index] := false;
  end;

  for index : Index do
    if !isundefined(backEnds[t].held[index].start) then
      claims[index] := claims[index] + 1;
    end;
  end;
  if output.valid then
    if output.thread = t then
      claims[output.copy.index] := claims[output.copy.index] + 1;
    end;
  end;
  for slot : Slot do
    if slot < queues[t].readAheadCount then
      claims[queues[t].readAhead[slot].index] := claims[queues[t].readAhead[slot].index] + 1;
    end;
  end;
  if queues[t].reading then
    claims[queues[t].returning.index] := claims[queues[t].returning.index] + 1;
  end;
  pointer := queues[t].readPointer;
  while pointer != queues[t].writePointer do
    claims[pointer % ENTRIES] := claims[pointer % ENTRIES] + 1;
    pointer := advance(pointer, 1);
  end;

  if redirect.valid then
    if redirect.thread = t & threads[t].active then
      pointer := advance(flushPoint(t, redirect.entry), 1);
      while pointer != queues[t].fetchPointer do
        released[pointer % ENTRIES] := true;
        pointer := advance(pointer, 1);
      end;
    end;
  end;
  if pendingUpdate.valid then
    if pendingUpdate.thread = t then
      last := advance(findHanded(t, pendingUpdate.entry), 1);
      pointer := queues[t].retirePointer;
      while pointer != last do
        released[pointer % ENTRIES] := true;
        pointer := advance(pointer, 1);
      end;
    end;
  end;

  for offset : Index do
    pointer := advance(queues[t].retirePointer, offset);
    if offset < distance(queues[t].retirePointer, queues[t].writePointer)
       & !released[pointer % ENTRIES] then
      if claims[pointer % ENTRIES] != 1 then
        return false;
      end;
    else
      if claims[pointer % ENTRIES] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every live entry has exactly one owner"
  forall t : Thread do
    ownedOnce(t)
  end;

-- ---------------------------------------------------------------- data
invariant "every copy matches the queue entry it was read from"
  forall t : Thread do
    (output.valid -> (output.thread = t -> output.copy.entry = queues[t].entries[output.copy.index]))
    & (queues[t].reading -> queues[t].returning.entry = queues[t].entries[queues[t].returning.index])
    & forall slot : Slot do
        slot < queues[t].readAheadCount
          -> queues[t].readAhead[slot].entry = queues[t].entries[queues[t].readAhead[slot].index]
      end
    & forall index : Index do
        !isundefined(backEnds[t].held[index].start)
          -> backEnds[t].held[index] = queues[t].entries[index]
      end
  end;

-- ---------------------------------------------------------------- order
invariant "entries in transit stand in queue order"
  forall t : Thread do
    distance(queues[t].fetchPointer, queues[t].readPointer)
      = ((output.valid & output.thread = t) ? 1 : 0)
        + queues[t].readAheadCount
        + (queues[t].reading ? 1 : 0)
    & (output.valid -> (output.thread = t -> output.copy.index = queues[t].fetchPointer % ENTRIES))
    & forall slot : Slot do
        slot < queues[t].readAheadCount
          -> queues[t].readAhead[slot].index
               = (queues[t].fetchPointer + slot
                  + ((output.valid & output.thread = t) ? 1 : 0)) % ENTRIES
      end
  end;

invariant "pointers stay ordered"
  forall t : Thread do
    distance(queues[t].retirePointer, queues[t].fetchPointer)
      <= distance(queues[t].retirePointer, queues[t].readPointer)
    & distance(queues[t].retirePointer, queues[t].readPointer)
      <= distance(queues[t].retirePointer, queues[t].writePointer)
    & distance(queues[t].retirePointer, queues[t].writePointer) <= ENTRIES
  end;

invariant "no more than the limit handed over"
  forall t : Thread do
    distance(queues[t].retirePointer, queues[t].fetchPointer) <= handoverLimit()
  end;

-- ---------------------------------------------------------------- progress
-- Together these say that a thread can always hand over a new entry once
-- the back end has retired what it holds, also after a redirect.
ruleset t : Thread do
  liveness "every thread can drain"
    distance(queues[t].retirePointer, queues[t].fetchPointer) = 0;

  liveness "every thread can hand over"
    distance(queues[t].retirePointer, queues[t].fetchPointer) > 0;
end;
