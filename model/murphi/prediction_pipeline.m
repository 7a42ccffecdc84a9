-- ============================================================================
-- prediction_pipeline.m : prediction pipeline and arbiter, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  -- Nonzero values seed one fault each, so that every check is seen to fire.
  VARIANT         : 0;

  THREADS         : 2;
  NONE            : THREADS;
  ENTRIES         : 4;
  POINTERS        : 8;
  QUEUE_LIMIT     : 3;
  HANDOVER_LIMIT  : 2;
  NAMED           : (VARIANT = 13 ? QUEUE_LIMIT : HANDOVER_LIMIT) + 1;
  STAGES          : 3;
  REDIRECT_BOUND  : 6;
  UPDATE_READ     : 2;
  UPDATE_LATEST   : 6;
  SLOT_DISTANCE   : 2;
  AGE_CEILING     : 10;
  STREAK          : 3;
  PASS_LIMIT      : THREADS - 1;

type
  Thread   : 0..THREADS-1;
  Choice   : 0..THREADS;
  Pointer  : 0..POINTERS-1;
  Distance : 0..POINTERS-1;
  Named    : 0..NAMED-1;
  RedirectInput : 0..THREADS*NAMED;
  UpdateInput   : 0..2*THREADS;
  Stage    : 1..STAGES;
  Position : 0..THREADS-1;
  Count    : 0..THREADS;
  Age      : 0..AGE_CEILING;
  Lateness : -3..UPDATE_READ+1;
  Streak   : 0..STREAK;

  Phase : enum { IDLE, QUEUE_READ, READ_SLOT };
  Grant : enum { NO_GRANT, WRITE_SLOT, READ_SLOT_GRANT, RESTORED, ROUND_ROBIN };

  ThreadState : record
    active          : boolean;
    enabled         : boolean;
    retirePointer   : Pointer;
    fetchPointer    : Pointer;
    writePointer    : Pointer;
    retired         : boolean;
    inFlight        : boolean;
    restoreAge      : Age;
    restoreEnabled  : boolean;
    passedOver      : 0..PASS_LIMIT;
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

  -- Lateness is the age less the redirects accepted from the cycle before
  -- the handshake to the cycle before the read slot. It is kept in place of
  -- the two counts, which have no bound while redirects keep arriving.
  -- Streak counts the training handshakes before this one that each came
  -- three cycles after the one before.
  UpdateRegister : record
    valid    : boolean;
    thread   : Thread;
    entry    : Pointer;
    train    : boolean;
    lateness : Lateness;
    streak   : Streak;
  end;

  -- Training update from u1 to its read slot
  Training : record
    phase     : Phase;
    thread    : Thread;
    entry     : Pointer;
    age       : Age;
    lateness  : Lateness;
    streak    : Streak;
  end;

  -- Training update from its read slot to its write slot
  TableWrite : record
    valid   : boolean;
    writeIn : 0..SLOT_DISTANCE+2;
    prompt  : boolean;
    streak  : Streak;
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
  tableWrite       : TableWrite;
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

function newestRetired(t : Thread) : Pointer;
begin
  return advance(threads[t].retirePointer, POINTERS - 1);
end;

-- ---------------------------------------------------------------- variant limits
function queueLimit() : Distance;
begin
  return VARIANT = 12 ? ENTRIES : QUEUE_LIMIT;
end;

function handoverLimit() : Distance;
begin
  return VARIANT = 13 ? QUEUE_LIMIT : HANDOVER_LIMIT;
end;

function slotDistance() : Distance;
begin
  return VARIANT = 9 ? SLOT_DISTANCE + 1 : (VARIANT = 10 ? SLOT_DISTANCE + 2 : SLOT_DISTANCE);
end;

function updateReady() : boolean;
begin
  return (training.phase = IDLE | VARIANT = 11)
         & !(updatePort.valid & updatePort.train)
         & !(tableWrite.valid & VARIANT = 15);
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
         & (distance(threads[t].retirePointer, threads[t].writePointer) < queueLimit()
            | (VARIANT = 8 & !threads[t].retired))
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
    threads[t].retired := false;
    threads[t].inFlight := false;
    threads[t].restoreEnabled := false;
    threads[t].passedOver := 0;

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
  undefine tableWrite;
  tableWrite.valid := false;
  redirectLastCycle := false;
end;

-- ---------------------------------------------------------------- one core_clk cycle
-- The redirect input is 0 for none, else 1 + 3 * thread + n, where n = 0
-- names the entry before the oldest one the back end holds (the newest
-- retired entry, or the start entry before a first retire) and n > 0 the
-- held entry at offset n - 1. The update input is 0 for none, else
-- 1 + 2 * thread + the train flag, always on the oldest held entry. Only
-- thread 0's enable is flipped, to keep the run short.
ruleset redirect : RedirectInput; update : UpdateInput;
        handThread : Choice; toggle : boolean do
rule "cycle"
  (redirect != 0
     -> (backEnds[(redirect - 1) / NAMED].started
           ? (redirect - 1) % NAMED
               <= distance(backEnds[(redirect - 1) / NAMED].oldest,
                           backEnds[(redirect - 1) / NAMED].next)
           : (redirect - 1) % NAMED = 0))
  & (update != 0
     -> updateReady()
        & backEnds[(update - 1) / 2].started
        & distance(backEnds[(update - 1) / 2].oldest, backEnds[(update - 1) / 2].next) > 0
        & !(redirect != 0
            & (redirect - 1) / NAMED = (update - 1) / 2
            & (redirect - 1) % NAMED = 0))
  & (handThread != NONE
     -> threads[handThread].active
        & distance(threads[handThread].fetchPointer, threads[handThread].writePointer) > 0
        & distance(threads[handThread].retirePointer, threads[handThread].fetchPointer)
            < handoverLimit()
        & !inRedirectR1(handThread))
==>
var redirectThread : Choice;
    redirectNamed : Named;
    updateThread : Choice;
    train : boolean;
    grant : Grant;
    granted : Thread;
    nextFetch : array[Thread] of Pointer;
    nextWrite : array[Thread] of Pointer;
    nextRetire : array[Thread] of Pointer;
    queueTakenByRedirect : array[Thread] of boolean;
    retiredNow : array[Thread] of boolean;
    writeSlot : boolean;
    redirectNow : boolean;
    trainingReadNow : boolean;
    t : Thread;
    flush : Pointer;
    last : Pointer;
    p0 : StageRegister;
begin
  redirectThread := NONE;
  redirectNamed := 0;
  if redirect != 0 then
    redirectThread := (redirect - 1) / NAMED;
    redirectNamed := (redirect - 1) % NAMED;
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
    retiredNow[thread] := false;
  end;
  redirectNow := redirectThread != NONE;
  trainingReadNow := false;

  -- ---------------------------------------------------------------- redirect r1
  -- A restart before the first retire reads no entry, so it leaves the
  -- queue read port to a training update.
  if redirectPort.valid then
    t := redirectPort.thread;
    if threads[t].active then
      if redirectPort.entry = newestRetired(t) & VARIANT != 14 then
        queueTakenByRedirect[t] := threads[t].retired;
      else
        assert within(redirectPort.entry, threads[t].retirePointer, threads[t].fetchPointer)
          "legal redirect taken as a violation";
        queueTakenByRedirect[t] := true;
      end;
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
    retiredNow[t] := true;

    if updatePort.train then
      assert training.phase = IDLE "training update accepted while another waits for its read slot";
      training.phase := QUEUE_READ;
      training.thread := t;
      training.entry := updatePort.entry;
      training.age := 1;
      training.lateness := updatePort.lateness;
      training.streak := updatePort.streak;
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
  if tableWrite.valid then
    tableWrite.writeIn := tableWrite.writeIn - 1;
    writeSlot := tableWrite.writeIn = 0;
  end;

  -- ---------------------------------------------------------------- P3 queue write
  if stages[3].valid then
    t := stages[3].thread;
    assert distance(threads[t].retirePointer, threads[t].writePointer) < ENTRIES
      "prediction written over an unretired entry";
    if threads[t].retired then
      assert distance(threads[t].retirePointer, threads[t].writePointer) < QUEUE_LIMIT
        "prediction written over the newest retired entry";
    end;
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
    error "update write slot not two cycles after its read slot";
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
    if grant = ROUND_ROBIN & VARIANT != 6 then
      roundRobin := granted;
    end;
  end;

  -- ---------------------------------------------------------------- starvation
  -- Round-robin grants to other threads while a thread stays eligible.
  -- Training slots and restored threads go first by the arbiter order and
  -- are not counted, because together they can fill every P0 slot.
  for thread : Thread do
    if !eligible(thread) | ((grant = RESTORED | grant = ROUND_ROBIN) & granted = thread) then
      threads[thread].passedOver := 0;
    elsif grant = ROUND_ROBIN then
      assert threads[thread].passedOver < PASS_LIMIT "eligible thread passed over by the round robin";
      threads[thread].passedOver := threads[thread].passedOver + 1;
    end;
  end;

  -- ---------------------------------------------------------------- training slots
  -- The model has no rows, so every two updates are taken to share one.
  if grant = WRITE_SLOT then
    undefine tableWrite;
    tableWrite.valid := false;
  end;

  if grant = READ_SLOT_GRANT then
    assert training.age >= UPDATE_READ "update read slot before u2";
    assert training.lateness <= UPDATE_READ "update read slot later than its redirects allow";
    if VARIANT = 4 then
      assert training.age <= UPDATE_LATEST "update read slot after u6";
    end;
    if tableWrite.valid then
      error "update reads a table row between the read and write of another";
    end;
    tableWrite.valid := true;
    tableWrite.writeIn := slotDistance();
    tableWrite.prompt := training.age = UPDATE_READ;
    tableWrite.streak := training.streak;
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
      flush := advance(advance(backEnds[t].oldest, POINTERS - 1), redirectNamed);
    else
      flush := newestRetired(t);
      backEnds[t].started := true;
      backEnds[t].oldest := advance(flush, 1);
    end;
    backEnds[t].next := advance(flush, 1);

    redirectPort.valid := true;
    redirectPort.thread := t;
    redirectPort.entry := flush;
  end;

  -- ---------------------------------------------------------------- update u0
  -- A training handshake in the cycle after the read slot of an update
  -- whose read slot fell in its u2 comes three cycles after that update's.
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
    if train then
      updatePort.lateness := 1 - (redirectNow ? 1 : 0) - (redirectLastCycle ? 1 : 0);
      updatePort.streak := 0;
      if tableWrite.valid then
        if tableWrite.prompt & tableWrite.writeIn = slotDistance() - 1 then
          updatePort.streak := tableWrite.streak < STREAK ? tableWrite.streak + 1 : STREAK;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------- pointers
  for thread : Thread do
    threads[thread].fetchPointer := nextFetch[thread];
    threads[thread].writePointer := nextWrite[thread];
    threads[thread].retired := threads[thread].retired | retiredNow[thread];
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
  -- The age stops one past u2, which is all the checks need, except where
  -- variant 4 looks for a fixed bound.
  if training.phase != IDLE then
    if training.age < (VARIANT = 4 ? AGE_CEILING : UPDATE_READ + 1) then
      training.age := training.age + 1;
    end;
    if !redirectNow then
      training.lateness := training.lateness + 1;
    end;
    assert training.lateness <= UPDATE_READ "update read slot later than its redirects allow";
  end;
  redirectLastCycle := redirectNow;

  -- ---------------------------------------------------------------- enable
  if toggle then
    threads[0].enabled := !threads[0].enabled;
  end;

  -- ---------------------------------------------------------------- streak
  -- Runs are counted only while no redirect or enable change comes, which
  -- keeps the count out of most states.
  if redirectNow | toggle then
    if updatePort.valid & updatePort.train then
      updatePort.streak := 0;
    end;
    if training.phase != IDLE then
      training.streak := 0;
    end;
    if tableWrite.valid then
      tableWrite.streak := 0;
    end;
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
      -> distance(backEnds[t].oldest, backEnds[t].next) <= handoverLimit()
  end;

-- ---------------------------------------------------------------- throughput
-- The back end can get four training handshakes accepted, each three cycles
-- after the one before.
cover "training handshakes three cycles apart"
  updatePort.valid & updatePort.train & updatePort.streak = STREAK;
