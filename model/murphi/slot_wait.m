-- ============================================================================
-- slot_wait.m : P0 slot arbiter, wait of one eligible thread
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  -- Nonzero values seed one fault each, so that every check is seen to fire.
  VARIANT        : 0;

  THREADS        : 4;
  WAITER         : 0;
  STAGES         : 3;
  -- Redirect handshakes come at least SPACING cycles apart.
  SPACING        : (VARIANT = 1 ? 3 : 4);
  WAIT_BOUND     : (VARIANT = 2 ? 22 : 23);

type
  Thread     : 0..THREADS-1;
  Stage      : 1..STAGES;
  Position   : 0..THREADS-1;
  Count      : 0..THREADS;
  Gap        : 0..SPACING;
  Wait       : 0..WAIT_BOUND;
  -- 0 for no redirect, else 1 + 2 * (thread - 1) + 1 for a violation
  RedirectInput : 0..2*(THREADS-1);
  -- 0 free, 1 blocked (disabled or queue full), 2 disabled with its restore dropped
  Blocking   : 0..2;

  StageRegister : record
    valid  : boolean;
    thread : Thread;
  end;

var
  stages        : array[Stage] of StageRegister;
  readInP1      : boolean;
  readInP2      : boolean;
  restoredOrder : array[Position] of Thread;
  restoredCount : Count;
  roundRobin    : Thread;
  r1Valid       : boolean;
  r1Thread      : Thread;
  r1Applied     : boolean;
  busy          : boolean;
  inU1          : boolean;
  dataArriving  : boolean;
  slotWaiting   : boolean;
  sinceRedirect : Gap;
  waited        : Wait;

-- ---------------------------------------------------------------- restored order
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

function isRestored(t : Thread) : boolean;
begin
  for position : Position do
    if position < restoredCount then
      if restoredOrder[position] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- reset
startstate "sweep done"
begin
  for stage : Stage do
    undefine stages[stage];
    stages[stage].valid := false;
  end;
  readInP1 := false;
  readInP2 := false;
  undefine restoredOrder;
  restoredCount := 0;
  roundRobin := 0;
  r1Valid := false;
  undefine r1Thread;
  r1Applied := false;
  busy := false;
  inU1 := false;
  dataArriving := false;
  slotWaiting := false;
  sinceRedirect := SPACING;
  waited := 0;
end;

-- ---------------------------------------------------------------- one core_clk cycle
-- The waiting thread is always enabled, active and with room, and is never
-- redirected. Any other thread may be blocked in any cycle, except that a
-- restored thread is never full before its restore, so it can only be
-- disabled, which drops its restore.
ruleset redirect : RedirectInput; handshake : boolean;
        block1 : Blocking; block2 : Blocking; block3 : Blocking do
rule "cycle"
  (redirect != 0 -> sinceRedirect >= SPACING)
  & (handshake -> !busy)
  & (block1 = 1 -> !isRestored(1)) & (block1 = 2 -> isRestored(1))
  & (block2 = 1 -> !isRestored(2)) & (block2 = 2 -> isRestored(2))
  & (block3 = 1 -> !isRestored(3)) & (block3 = 2 -> isRestored(3))
==>
var blocked : array[Thread] of boolean;
    eligible : array[Thread] of boolean;
    inFlight : boolean;
    restoreFound : boolean;
    restoreThread : Thread;
    readRequest : boolean;
    writeSlot : boolean;
    readSlot : boolean;
    predict : boolean;
    granted : Thread;
    candidate : Thread;
    p0 : StageRegister;
begin
  blocked[0] := false;
  blocked[1] := block1 != 0;
  blocked[2] := block2 != 0;
  blocked[3] := block3 != 0;
  if block1 = 2 then dropRestored(1); end;
  if block2 = 2 then dropRestored(2); end;
  if block3 = 2 then dropRestored(3); end;

  -- ---------------------------------------------------------------- eligibility
  for t : Thread do
    inFlight := false;
    for stage : Stage do
      if stages[stage].valid then
        if stages[stage].thread = t then
          inFlight := true;
        end;
      end;
    end;
    eligible[t] := !inFlight & !blocked[t] & !(r1Valid & r1Thread = t);
  end;

  -- ---------------------------------------------------------------- slot priority
  restoreFound := false;
  undefine restoreThread;
  for position : Position do
    if !restoreFound & position < restoredCount then
      if eligible[restoredOrder[position]] then
        restoreFound := true;
        restoreThread := restoredOrder[position];
      end;
    end;
  end;

  readRequest := dataArriving | slotWaiting;
  writeSlot := readInP2;
  readSlot := false;
  predict := false;
  undefine granted;
  if writeSlot then
  elsif restoreFound then
    predict := true;
    granted := restoreThread;
  elsif readRequest then
    readSlot := true;
  else
    for offset : Position do
      candidate := (roundRobin + offset) % THREADS;
      if !predict & eligible[candidate] then
        predict := true;
        granted := candidate;
      end;
    end;
    if predict then
      roundRobin := (granted + 1) % THREADS;
    end;
  end;

  -- ---------------------------------------------------------------- wait of the eligible thread
  if eligible[WAITER] then
    if predict & granted = WAITER then
      waited := 0;
    else
      assert waited < WAIT_BOUND "eligible thread waited past the bound";
      waited := waited + 1;
    end;
  else
    waited := 0;
  end;

  -- ---------------------------------------------------------------- pipeline advance
  undefine p0;
  p0.valid := predict;
  if predict then
    p0.thread := granted;
    if restoreFound then
      dropRestored(granted);
    end;
  end;
  for stage : Stage do
    if stages[stage].valid & r1Valid & r1Applied then
      if stages[stage].thread = r1Thread then
        undefine stages[stage];
        stages[stage].valid := false;
      end;
    end;
  end;
  stages[3] := stages[2];
  stages[2] := stages[1];
  stages[1] := p0;
  readInP2 := readInP1;
  readInP1 := readSlot;

  -- ---------------------------------------------------------------- restore flag in r1
  if r1Valid & r1Applied then
    dropRestored(r1Thread);
    restoredOrder[restoredCount] := r1Thread;
    restoredCount := restoredCount + 1;
  end;

  -- ---------------------------------------------------------------- training update, u0 to its read slot
  slotWaiting := readRequest & !readSlot;
  dataArriving := inU1;
  inU1 := handshake;
  if handshake then
    busy := true;
  elsif readSlot then
    busy := false;
  end;

  -- ---------------------------------------------------------------- redirect r0
  r1Valid := redirect != 0;
  undefine r1Thread;
  r1Applied := false;
  if redirect != 0 then
    r1Thread := 1 + (redirect - 1) / 2;
    r1Applied := (redirect - 1) % 2 = 0;
    sinceRedirect := 1;
  elsif sinceRedirect < SPACING then
    sinceRedirect := sinceRedirect + 1;
  end;
end;
end;

-- ---------------------------------------------------------------- invariants
invariant "write slot two cycles after its read slot"
  !(readInP1 & readInP2);
