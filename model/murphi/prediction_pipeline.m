-- ============================================================================
-- prediction_pipeline.m : prediction pipeline and arbiter, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  THREADS         : 2;
  NONE            : THREADS;
  ENTRIES         : 4;
  POINTERS        : 8;
  HANDOVER_LIMIT  : 3;
  STAGES          : 3;
  REDIRECT_BOUND  : 6;
  UPDATE_WRITE    : 5;
  UPDATE_LATEST   : 9;
  SLOT_DISTANCE   : 3;
  AGE_CEILING     : 10;
  WAIT_LIMIT      : 3;
  WAIT_TIGHTER    : 2;

  -- Nonzero values seed one fault each, so that every check is seen to fire.
  VARIANT         : 0;

type
  Thread   : 0..THREADS-1;
  Choice   : 0..THREADS;
  Pointer  : 0..POINTERS-1;
  Distance : 0..POINTERS-1;
  Offset   : 0..HANDOVER_LIMIT-1;
  RedirectInput : 0..THREADS*HANDOVER_LIMIT;
  UpdateInput   : 0..2*THREADS;
  Stage    : 1..STAGES;
  Position : 0..THREADS-1;
  Count    : 0..THREADS;
  Age      : 0..AGE_CEILING;
  Lateness : -3..UPDATE_WRITE+1;

  Phase : enum { IDLE, QUEUE_READ, READ_SLOT, WRITE_WAIT };
  Grant : enum { NO_GRANT, WRITE_SLOT, READ_SLOT_GRANT, RESTORED, ROUND_ROBIN };

  ThreadState : record
    active          : boolean;
    enabled         : boolean;
    retirePointer   : Pointer;
    fetchPointer    : Pointer;
    writePointer    : Pointer;
    inFlight        : boolean;
    restoreAge      : Age;
    restoreEnabled  : boolean;
    waiting         : 0..WAIT_LIMIT;
  end;

  StageRegister : record
    valid        : boolean;
    thread       : Thread;
    afterRestore : boolean;
  end;

  RedirectRegister : record
    valid  : boolean;
    thread : Thread;
    entry  : Pointer;
  end;

  UpdateRegister : record
    valid  : boolean;
    thread : Thread;
    entry  : Pointer;
    train  : boolean;
  end;

  -- Lateness is the age less the redirects accepted from the cycle before
  -- the handshake to the cycle before the read slot. It is kept in place of
  -- the two counts, which have no bound while redirects keep arriving.
  Training : record
    phase     : Phase;
    thread    : Thread;
    entry     : Pointer;
    age       : Age;
    lateness  : Lateness;
    writeIn   : 0..SLOT_DISTANCE;
  end;

  BackEnd : record
    started : boolean;
    oldest  : Pointer;
    next    : Pointer;
  end;

var
  threads          : array[Thread] of ThreadState;
  stages           : array[Stage] of StageRegister;
  restoredOrder    : array[Position] of Thread;
  restoredCount    : Count;
  roundRobin       : Thread;
  redirectPort     : RedirectRegister;
  updatePort       : UpdateRegister;
  training         : Training;
  backEnds         : array[Thread] of BackEnd;
  redirectLastCycle : boolean;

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

-- ---------------------------------------------------------------- tables
function inRedirectR1(t : Thread) : boolean;
begin
  return redirectPort.valid & redirectPort.thread = t;
end;

function eligible(t : Thread) : boolean;
begin
  return threads[t].active
         & threads[t].enabled
         & (!threads[t].inFlight | VARIANT = 7)
         & (distance(threads[t].retirePointer, threads[t].writePointer) < ENTRIES | VARIANT = 8)
         & (!inRedirectR1(t) | VARIANT = 1);
end;

procedure dropRestored(t : Thread);
var kept : Count;
begin
  kept := 0;
  for position : Position do
    if position < restoredCount then
      if restoredOrder[position] != t then
        restoredOrder[kept] := restoredOrder[position];
        kept := kept + 1;
      end;
    end;
  end;
  for position : Position do
    if position >= kept then
      undefine restoredOrder[position];
    end;
  end;
  restoredCount := kept;
end;

procedure appendRestored(t : Thread);
begin
  dropRestored(t);
  restoredOrder[restoredCount] := t;
  restoredCount := restoredCount + 1;
end;

-- ---------------------------------------------------------------- normal form
-- Every pointer of a thread is moved so that its retire pointer is zero.
procedure normalize(t : Thread);
var shift : Pointer;
begin
  shift := threads[t].retirePointer;
  if shift = 0 then
    return;
  end;

  threads[t].retirePointer := 0;
  threads[t].fetchPointer := distance(shift, threads[t].fetchPointer);
  threads[t].writePointer := distance(shift, threads[t].writePointer);
  if backEnds[t].started then
    backEnds[t].oldest := distance(shift, backEnds[t].oldest);
    backEnds[t].next := distance(shift, backEnds[t].next);
  end;
  if redirectPort.valid then
    if redirectPort.thread = t then
      redirectPort.entry := distance(shift, redirectPort.entry);
    end;
  end;
  if updatePort.valid then
    if updatePort.thread = t then
      updatePort.entry := distance(shift, updatePort.entry);
    end;
  end;
  if training.phase = QUEUE_READ then
    if training.thread = t then
      training.entry := distance(shift, training.entry);
    end;
  end;
end;

-- ---------------------------------------------------------------- reset
-- Starts after the table sweep, with every thread idle and enabled.
startstate "sweep done"
begin
  for t : Thread do
    undefine threads[t];
    threads[t].active := false;
    threads[t].enabled := true;
    threads[t].retirePointer := 0;
    threads[t].fetchPointer := 0;
    threads[t].writePointer := 0;
    threads[t].inFlight := false;
    threads[t].restoreEnabled := false;
    threads[t].waiting := 0;

    undefine backEnds[t];
    backEnds[t].started := false;
  end;

  for stage : Stage do
    undefine stages[stage];
    stages[stage].valid := false;
  end;

  undefine restoredOrder;
  restoredCount := 0;
  roundRobin := THREADS - 1;

  undefine redirectPort;
  redirectPort.valid := false;
  undefine updatePort;
  updatePort.valid := false;
  undefine training;
  training.phase := IDLE;
  redirectLastCycle := false;
end;

-- ---------------------------------------------------------------- one core_clk cycle
-- The redirect input is 0 for none, else 1 + 3 * thread + the flush point's
-- offset from the oldest entry the back end holds. The update input is 0
-- for none, else 1 + 2 * thread + the train flag, always on the oldest held
-- entry. Only thread 0's enable is flipped, to keep the run short.
ruleset redirect : RedirectInput; update : UpdateInput;
        handThread : Choice; toggle : boolean do
rule "cycle"
  (redirect != 0
     -> (backEnds[(redirect - 1) / HANDOVER_LIMIT].started
           ? (redirect - 1) % HANDOVER_LIMIT
               < distance(backEnds[(redirect - 1) / HANDOVER_LIMIT].oldest,
                          backEnds[(redirect - 1) / HANDOVER_LIMIT].next)
           : (redirect - 1) % HANDOVER_LIMIT = 0))
  & (update != 0
     -> (training.phase = IDLE & !(updatePort.valid & updatePort.train))
        & backEnds[(update - 1) / 2].started
        & distance(backEnds[(update - 1) / 2].oldest, backEnds[(update - 1) / 2].next) > 0)
  & (handThread != NONE
     -> threads[handThread].active
        & distance(threads[handThread].fetchPointer, threads[handThread].writePointer) > 0
        & distance(threads[handThread].retirePointer, threads[handThread].fetchPointer)
            < HANDOVER_LIMIT
        & !inRedirectR1(handThread))
==>
var redirectThread : Choice;
    redirectOffset : Offset;
    updateThread : Choice;
    train : boolean;
    grant : Grant;
    granted : Thread;
    nextFetch : array[Thread] of Pointer;
    nextWrite : array[Thread] of Pointer;
    nextRetire : array[Thread] of Pointer;
    queueTakenByRedirect : array[Thread] of boolean;
    writeSlot : boolean;
    redirectNow : boolean;
    trainingReadNow : boolean;
    t : Thread;
    flush : Pointer;
    last : Pointer;
    p0 : StageRegister;
begin
  redirectThread := NONE;
  redirectOffset := 0;
  if redirect != 0 then
    redirectThread := (redirect - 1) / HANDOVER_LIMIT;
    redirectOffset := (redirect - 1) % HANDOVER_LIMIT;
  end;
  updateThread := NONE;
  train := false;
  if update != 0 then
    updateThread := (update - 1) / 2;
    train := (update - 1) % 2 = 1;
  end;

  for thread : Thread do
    nextFetch[thread] := threads[thread].fetchPointer;
    nextWrite[thread] := threads[thread].writePointer;
    nextRetire[thread] := threads[thread].retirePointer;
    queueTakenByRedirect[thread] := false;
  end;
  redirectNow := redirectThread != NONE;
  trainingReadNow := false;

  -- ---------------------------------------------------------------- redirect r1
  if redirectPort.valid then
    t := redirectPort.thread;
    if threads[t].active then
      assert within(redirectPort.entry, threads[t].retirePointer, threads[t].fetchPointer)
        "legal redirect taken as a violation";
      queueTakenByRedirect[t] := true;
    else
      threads[t].active := true;
      nextRetire[t] := advance(redirectPort.entry, 1);
    end;
    nextFetch[t] := advance(redirectPort.entry, 1);
    nextWrite[t] := advance(redirectPort.entry, 1);

    for stage : Stage do
      if stages[stage].valid then
        if stages[stage].thread = t then
          undefine stages[stage];
          stages[stage].valid := false;
        end;
      end;
    end;
    threads[t].inFlight := false;
  end;

  -- ---------------------------------------------------------------- update u1
  -- Checked against the pointers as a redirect in r1 leaves them, because
  -- the redirect accepted in the same cycle is applied first.
  if updatePort.valid then
    t := updatePort.thread;
    assert threads[t].active
           & within(updatePort.entry, threads[t].retirePointer, nextFetch[t])
      "legal update taken as a violation";
    nextRetire[t] := advance(updatePort.entry, 1);

    if updatePort.train then
      training.phase := QUEUE_READ;
      training.thread := t;
      training.entry := updatePort.entry;
    end;
  end;

  -- ---------------------------------------------------------------- training queue read
  -- The redirect has the queue read port first, so a redirect of the same
  -- thread in r1 pushes the training read back by a cycle.
  if training.phase = QUEUE_READ then
    if !queueTakenByRedirect[training.thread] then
      assert distance(training.entry, threads[training.thread].writePointer) >= 1
             & distance(training.entry, threads[training.thread].writePointer) <= ENTRIES
        "training read of an entry already written over";
      training.phase := READ_SLOT;
      trainingReadNow := true;
      undefine training.entry;
    end;
  end;

  -- ---------------------------------------------------------------- write slot
  writeSlot := false;
  if training.phase = WRITE_WAIT then
    training.writeIn := training.writeIn - 1;
    writeSlot := training.writeIn = 0;
  end;

  -- ---------------------------------------------------------------- P3 queue write
  if stages[3].valid then
    t := stages[3].thread;
    assert distance(threads[t].retirePointer, threads[t].writePointer) < ENTRIES
      "prediction written over an unretired entry";
    if training.phase = QUEUE_READ & training.thread = t then
      assert threads[t].writePointer % ENTRIES != training.entry % ENTRIES
        "prediction overwrites the entry a training update has yet to read";
    end;
    nextWrite[t] := advance(threads[t].writePointer, 1);

    if !isundefined(threads[t].restoreAge) then
      assert stages[3].afterRestore "prediction from before a redirect written after r0";
      assert threads[t].restoreAge <= REDIRECT_BOUND | !threads[t].restoreEnabled
        "first new entry written after r6";
      undefine threads[t].restoreAge;
      threads[t].restoreEnabled := false;
    end;
  end;

  -- ---------------------------------------------------------------- arbiter
  -- A restored thread that is disabled loses its place. Its bound is void,
  -- and kept priority would let an old redirect hold back a training update
  -- after the thread is enabled again.
  for thread : Thread do
    if !threads[thread].enabled & VARIANT != 5 then
      dropRestored(thread);
    end;
  end;

  grant := NO_GRANT;
  if VARIANT = 2 then
    for position : Position do
      if grant = NO_GRANT & position < restoredCount then
        if eligible(restoredOrder[position]) then
          grant := RESTORED;
          granted := restoredOrder[position];
        end;
      end;
    end;
  end;

  if grant = NO_GRANT & writeSlot then
    grant := WRITE_SLOT;
  end;

  if grant = NO_GRANT then
    for position : Position do
      if grant = NO_GRANT & position < restoredCount then
        if VARIANT = 3 then
          t := restoredOrder[restoredCount - 1 - position];
        else
          t := restoredOrder[position];
        end;
        if eligible(t) then
          grant := RESTORED;
          granted := t;
        end;
      end;
    end;
  end;

  if grant = NO_GRANT & training.phase = READ_SLOT & !trainingReadNow then
    grant := READ_SLOT_GRANT;
  end;

  if grant = NO_GRANT then
    for step : 1..THREADS do
      t := (roundRobin + step) % THREADS;
      if grant = NO_GRANT & eligible(t) then
        grant := ROUND_ROBIN;
        granted := t;
      end;
    end;
  end;

  if writeSlot & grant != WRITE_SLOT then
    error "update write slot not three cycles after its read slot";
  end;

  -- ---------------------------------------------------------------- P0 select
  undefine p0;
  p0.valid := false;
  if grant = RESTORED | grant = ROUND_ROBIN then
    for stage : Stage do
      if stages[stage].valid then
        assert stages[stage].thread != granted "two predictions of one thread in flight";
      end;
    end;
    p0.valid := true;
    p0.thread := granted;
    p0.afterRestore := !isundefined(threads[granted].restoreAge)
                       & threads[granted].restoreAge >= 2;
    threads[granted].inFlight := true;
    dropRestored(granted);
    if grant = ROUND_ROBIN then
      roundRobin := granted;
    end;
  end;

  -- ---------------------------------------------------------------- starvation
  -- Cycles that an eligible thread has waited for P0 since it last had it.
  for thread : Thread do
    if eligible(thread) & !((grant = RESTORED | grant = ROUND_ROBIN) & granted = thread) then
      assert threads[thread].waiting < (VARIANT = 6 ? WAIT_TIGHTER : WAIT_LIMIT)
        "eligible thread kept from P0";
      threads[thread].waiting := threads[thread].waiting + 1;
    else
      threads[thread].waiting := 0;
    end;
  end;

  -- ---------------------------------------------------------------- training slots
  if grant = READ_SLOT_GRANT then
    training.phase := WRITE_WAIT;
    training.writeIn := SLOT_DISTANCE;
  end;

  if grant = WRITE_SLOT then
    assert training.age >= UPDATE_WRITE "update write slot before u5";
    assert training.lateness <= UPDATE_WRITE "update write slot later than its redirects allow";
    if VARIANT = 4 then
      assert training.age <= UPDATE_LATEST "update write slot after u9";
    end;
    undefine training;
    training.phase := IDLE;
  end;

  -- ---------------------------------------------------------------- pipeline advance
  if stages[3].valid then
    threads[stages[3].thread].inFlight := false;
  end;
  stages[3] := stages[2];
  stages[2] := stages[1];
  stages[1] := p0;

  -- ---------------------------------------------------------------- restored order
  if redirectPort.valid then
    appendRestored(redirectPort.thread);
  end;

  -- ---------------------------------------------------------------- fetch handshake
  -- A hand-over of a thread whose redirect is accepted in this cycle counts
  -- as handed over, and the fetch unit drops it.
  if handThread != NONE then
    nextFetch[handThread] := advance(nextFetch[handThread], 1);
    if redirectThread != handThread then
      backEnds[handThread].next := advance(backEnds[handThread].next, 1);
    end;
  end;

  -- ---------------------------------------------------------------- redirect r0
  undefine redirectPort;
  redirectPort.valid := false;
  if redirectNow then
    t := redirectThread;
    if backEnds[t].started then
      flush := advance(backEnds[t].oldest, redirectOffset);
    else
      flush := advance(threads[t].retirePointer, POINTERS - 1);
      backEnds[t].started := true;
      backEnds[t].oldest := advance(flush, 1);
    end;
    backEnds[t].next := advance(flush, 1);

    redirectPort.valid := true;
    redirectPort.thread := t;
    redirectPort.entry := flush;
  end;

  -- ---------------------------------------------------------------- update u0
  undefine updatePort;
  updatePort.valid := false;
  if updateThread != NONE then
    t := updateThread;
    last := backEnds[t].oldest;
    backEnds[t].oldest := advance(last, 1);

    updatePort.valid := true;
    updatePort.thread := t;
    updatePort.entry := last;
    updatePort.train := train;
  end;

  -- ---------------------------------------------------------------- pointers
  for thread : Thread do
    threads[thread].fetchPointer := nextFetch[thread];
    threads[thread].writePointer := nextWrite[thread];
    threads[thread].retirePointer := nextRetire[thread];
  end;

  -- ---------------------------------------------------------------- redirect bound
  -- The bound is owed only while the thread stays enabled from r0 onward.
  for thread : Thread do
    if !isundefined(threads[thread].restoreAge) then
      threads[thread].restoreEnabled := threads[thread].restoreEnabled & threads[thread].enabled;
      if threads[thread].restoreEnabled then
        assert threads[thread].restoreAge < REDIRECT_BOUND
          "first new entry not written by the end of r6";
        threads[thread].restoreAge := threads[thread].restoreAge + 1;
      else
        undefine threads[thread].restoreAge;
        threads[thread].restoreEnabled := false;
      end;
    end;
  end;
  if redirectNow then
    threads[redirectThread].restoreAge := 1;
    threads[redirectThread].restoreEnabled := threads[redirectThread].enabled;
  end;

  -- ---------------------------------------------------------------- training age
  if training.phase != IDLE then
    if training.age < (VARIANT = 4 ? AGE_CEILING : UPDATE_WRITE) then
      training.age := training.age + 1;
    end;
    if !redirectNow | training.phase = WRITE_WAIT then
      training.lateness := training.lateness + 1;
    end;
    assert training.lateness <= UPDATE_WRITE "update write slot later than its redirects allow";
  end;
  if updatePort.valid & updatePort.train then
    training.age := 1;
    training.lateness := 1 - (redirectNow ? 1 : 0) - (redirectLastCycle ? 1 : 0);
  end;
  redirectLastCycle := redirectNow;

  -- ---------------------------------------------------------------- enable
  if toggle then
    threads[0].enabled := !threads[0].enabled;
  end;

  for thread : Thread do
    normalize(thread);
  end;
end;
end;

-- ---------------------------------------------------------------- invariants
invariant "in-flight flag matches the pipeline"
  forall t : Thread do
    threads[t].inFlight
      = exists stage : Stage do stages[stage].valid & stages[stage].thread = t end
  end;

invariant "queue pointers stay ordered"
  forall t : Thread do
    distance(threads[t].retirePointer, threads[t].fetchPointer)
      <= distance(threads[t].retirePointer, threads[t].writePointer)
    & distance(threads[t].retirePointer, threads[t].writePointer) <= ENTRIES
  end;

invariant "back end names only handed-over entries"
  forall t : Thread do
    backEnds[t].started
      -> distance(backEnds[t].oldest, backEnds[t].next) <= HANDOVER_LIMIT
  end;

