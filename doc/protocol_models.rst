==================================
Frogfish-FTQ protocol models
==================================

.. sectnum::

Models
======

The fetch-target queue protocol is checked in two Murphi models before the
queue RTL is written, and a third bounds the wait of a thread for the
prediction slot. Both run with two threads and four queue entries, the
smallest size at which prediction writes, fetch hand-overs, redirects and
updates of two threads collide. The limits scale with the queue as 63 and 62
are to 64: a thread holds at most three unretired entries, so the newest
retired entry is kept, and at most two of them are handed over, so a redirect
at the youngest handed-over entry leaves a free entry for its first
prediction. The table lists the three models.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Model
     - Time base
     - Contents
   * - ``model/murphi/queue_protocol.m``
     - one step per message or block action, in any order
     - prediction select and write, drain read and its returning data, a
       two-entry read-ahead buffer per thread, the shared output register,
       the fetch handshake, redirect handshake (r0) and apply (r1), retire
       update, and a back end and fetch unit that hold a copy of every entry
       they were given
   * - ``model/murphi/prediction_pipeline.m``
     - one rule per ``core_clk`` cycle
     - P1 to P3 stage registers, per-thread in-flight flags, the
       restored-thread order, the round-robin pointer, redirect and update
       port registers, one training update waiting for its read slot and one
       for its write slot, per-thread retire, fetch and write pointers, and
       the ``CONTROL`` enables
   * - ``model/murphi/slot_wait.m``
     - one rule per ``core_clk`` cycle
     - the P0 arbiter of four threads with the restored-thread order, the
       round-robin pointer, the update read and write slots at their full
       rate, redirects at least four cycles apart, and one waiting thread
       whose wait must stay within 23 cycles

Queue protocol model
--------------------

A redirect is two steps. The handshake (r0) captures it, and the apply (r1)
squashes the thread's prediction in flight, its returning read, its
read-ahead buffer and its entry in the output register, moves the fetch, read
and write pointers to R + 1 and restores the thread from entry R. Between the
two steps at most one entry is handed over, and an update of the same thread
is held and applied after the redirect, as the specification orders for one
cycle. A redirect can also name the entry handed over in its own handshake
step. The back end names only entries it holds, and updates retire up to any
of them. Each receiver treats a message that its state does not expect as an
error: the fetch unit any entry out of order, off its address chain or up to
the flush point in r0, and the block any redirect or update outside the
thread's handed-over, unretired entries and its newest retired entry.

A redirect may also name the entry before the back end's oldest held entry.
After a retire this is the newest retired entry R (retire pointer - 1). The
apply then flushes every unretired entry, moves the fetch, read and write
pointers to the retire pointer and restores from R as from any other named
entry. Before the first retire since a thread's start the same index names
the start entry, and the apply restarts the thread as a redirect to an idle
thread does, with zero history and no queue read. The back end keeps a copy
of the newest retired entry for the check.

Each entry carries a start address and a history snapshot. Every block falls
through to the next address, the snapshot is the start address of the block
before, and a restore takes the start address of entry R as the new history,
so a restore from the wrong entry shows in the next entry's snapshot. The
return-stack pointer is not carried, because it lies in the same queue entry
as the history snapshot and is restored with it. The correct path of a
redirect never equals the flushed fall-through, so every new entry differs
from the flushed one at its index. Only thread 0 carries
addresses (one bit). Thread 1 runs every step with zero data and supplies the
collisions. The threads are alike, so a data fault that thread 1 could suffer
is also reached with the roles swapped.

Free queue slots, empty buffers and idle port registers are cleared with
Murphi's ``undefine``, and the checker stops on any read of an undefined
value. This catches reads of unwritten entries (DR-2) and keeps stale values
from multiplying the states. Every index of a thread is rotated after each
retire so that its retire pointer is zero, which removes up to eight rotated
copies of each thread's state.

The checks of the model are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - Every live entry has exactly one owner among the back end, the output
       register, the read-ahead buffer, a returning read and the queue. An
       entry has none only between r0 and r1 once the back end has dropped
       it. A prediction never writes over an unretired entry.
   * - Data
     - Every copy in transit and every entry the back end holds equals the
       queue entry at its index. The fetch unit checks the index, start
       address and history snapshot of every entry it takes against its own
       copy of the address chain. A training update reads the entry the back
       end holds for that index. A redirect that names the newest retired
       entry finds it equal to the back end's copy, so nothing has written
       over it, and the fetch unit checks the restored history in the first
       new entry.
   * - Order
     - Entries in transit stand in queue order from the fetch pointer. An
       entry handed over in r0 is past the flush point, and the first entry
       handed over after r1 is the one at R + 1 from the new address.
   * - Limits
     - At most two entries of a thread are handed over and unretired, and
       every redirect leaves room for its first new entry without writing
       over the newest retired entry.
   * - Deadlock
     - No state is without a move (the checker's stuttering check). From
       every state each thread can reach zero handed-over entries, and from
       there hand one over, so no thread stalls while the back end retires.

Prediction pipeline model
-------------------------

Each rule firing is one ``core_clk`` cycle. The inputs of a cycle are a
redirect of either thread naming any entry the back end holds or the entry
before its oldest (the newest retired entry, or the start entry before a
first retire), an update of the oldest held entry with or without the train
flag, a fetch handshake of either thread, and a ``CONTROL`` write that flips
the enable of thread 0.
Within the cycle the model applies r1 (squash, queue read, pointer move),
then u1 (retire, start of training), the training queue read, the P3 queue
write, the arbiter and P0, and last the port registers and pointers, which
take effect in the next cycle.

The arbiter serves the update write slot, then restored threads in handshake
order, then the update read slot, then the round-robin choice. A thread is
eligible for P0 when it is active and enabled, has no prediction in flight,
has room in its queue and is not in r1 of a redirect. A redirected thread
joins the restored order at the end of r1 and leaves it at its P0, or when it
is disabled. A training update reads the queue in u1, one cycle later for
each redirect of the same thread that reads in the same cycle, requests its
read slot from the next cycle, and writes exactly two cycles after the read
slot. A restart before a first retire reads no entry and does not delay the
training read. ``update_ready`` is low from u1 to the read slot and high
again in the cycle after it, so the next training update can be accepted
while the previous one waits for its write slot. The model holds one
training update waiting for its read slot and one waiting for its write
slot. A thread has room for a prediction while it holds fewer than three
unretired entries, and an entry is handed over while the thread has fewer
than two handed-over, unretired entries.

The checks of the model are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Redirect bound
     - The first new entry of a redirected thread is written by the end of
       r6 when the thread is enabled in every cycle from r0, and comes from a
       prediction selected in r2 or later. This holds for redirects that name
       the newest retired entry and for restarts.
   * - One in flight
     - No thread gets P0 while one of its predictions is in a stage, and the
       in-flight flag equals the OR of its stage valid bits.
   * - Training update
     - The read slot falls no earlier than u2 and no later than u2 plus the
       number of redirects accepted from u-1 (the cycle before the handshake)
       to the cycle before the read slot, and the write slot exactly two
       cycles after it. Its entry is not written over before its queue read.
   * - No race on a row
     - No update takes its read slot between the read and write slots of
       another. The model has no rows, so any two updates count as sharing
       one. A training update is never accepted while another waits for its
       read slot.
   * - Throughput
     - Four training handshakes, each three cycles after the one before, are
       reachable (a cover property). Runs are counted only while no redirect
       is accepted and no enable changes.
   * - Legality
     - Every redirect and update that the back end sends is legal for the
       block in r1 or u1, including redirects that name the newest retired
       entry or restart a thread.
   * - Starvation
     - An eligible thread is passed over by the round robin at most once
       before it gets P0. Cycles taken by training slots and restored threads
       are not counted (section 5).
   * - Ownership
     - No prediction is written over an unretired entry, nor over the newest
       retired entry once the thread has retired one since its start, and
       the three pointers of each thread stay ordered.

Running
=======

``make model`` runs both models through ``model/model.mk``. It stops with a
message when rumur (the Debian package ``rumur``) is missing, generates C
into ``build/model/`` with ``rumur --threads 2 --pack-state off
--set-capacity 67108864``, compiles it with ``cc -O2 -mcx16 -pthread`` and
runs each checker under a 300 s time-out. A model passes only with exit
status 0 and the checker's ``No error found`` line. A time-out, a crash or a
missing summary fails. The log of each run is ``build/model/NAME.log``.

The results below are from one ``make model`` run with rumur
v2025.02.02-1 on the build machine, two checker threads each. The times vary
with the load on the machine. The pipeline model runs closest to the
time-out, so a slower machine may need a longer one. The throughput cover was
hit 471 times in this run.

=================== ========== ============ ==========
Model               States     Rules fired  Time (s)
=================== ========== ============ ==========
queue_protocol      1,180,259  6,125,964    88
prediction_pipeline 801,756    16,532,998   184
=================== ========== ============ ==========

``make model-variants`` builds a copy of a model with one seeded fault
(section 6) and passes only when the checker stops with the error that the
fault must raise. All 28 variants stopped as listed in one run of 20
minutes. Pipeline variants 8, 12 and 13 find their error only deep in the
state space, after 192 s, 244 s and 199 s, and variant 15 needs the whole
run (125 s), so these are the variants a loaded machine can push past the
time-out. A ``make model`` run with a 5 s time-out, and one on the copy of
pipeline variant 8, were both seen to fail.

Other depths
============

The queue and pipeline models are written over ``ENTRIES``, with the
limits and the pointer range in the relation that every release keeps
(``QUEUE_LIMIT`` = ``ENTRIES`` - 1, ``HANDOVER_LIMIT`` = ``ENTRIES`` - 2,
``POINTERS`` = 2 x ``ENTRIES``): 64, 63 and 62 in releases 1.0 to 3.0 and
128, 127 and 126 in the 128-entry derivative. No rule or invariant names a
particular depth, so their results hold for both releases' queues as long
as that relation holds, and the derivative needs no run of its own at 128
entries, which explicit enumeration could not reach. ``make model-depth
MODEL_DEPTH=N`` builds copies at N entries in ``build/model/depthN/`` with
those relations, fails if any of the four size lines cannot be set, and
runs each under a 1800 s time-out with the same pass rule as ``make
model``. It was run once at 5 entries with rumur v2025.02.02-1, two
checker threads each:

=================== ========== ============ ==========
Model at 5 entries  States     Rules fired  Time (s)
=================== ========== ============ ==========
queue_protocol      8,565,874  49,419,336   706
prediction_pipeline 2,347,499  67,186,370   631
=================== ========== ============ ==========

A run at 3 entries also passed, and one with a 2 s time-out was seen to
fail. The seeded variants were not run at 5 entries. Runs at 8 entries
did not end within about 460 s of a first try and were stopped, so no
result at 8 entries is claimed.

What the models leave out
=========================

The queue protocol model has no clock. Its steps run in any order, and
between r0 and r1 it allows more than one cycle can hold. It leaves out the
table contents and what training writes into them, the return stack and its
pointer, the ``redirect_taken`` bit (the new history is the start address of
entry R), branch targets other than the fall-through, the enable bits
(threads are always enabled), reset and the table sweep, the AXI4-Lite slave,
counters and ``STATUS``, protocol violations (the back end sends none), and
threads 2 and 3. A training update reads its entry at its handshake, and the
pipeline model checks that the entry is still there at the real read in u1
or later.

The prediction pipeline model carries no addresses or table data. It leaves
out the read-ahead path, so an entry can be handed over from the cycle after
it is written, and neither the three-cycle write-to-presentation latency nor
the r13 presentation bound is checked. Drain reads of the queue are left out,
because they have the lowest priority on the queue read port and cannot delay
a redirect or a training read. Also left out are updates that retire several
entries, the enable of thread 1, reset and the table sweep (DR-1), protocol
violations (so the one-cycle ``update_ready`` low of a dropped training
update is not checked), and threads 2 and 3. With four threads, restored
threads of distinct threads can arrive in every cycle. The two-thread model
reaches that only with alternating threads.

The throughput check is a reachability check. It shows that four training
handshakes three cycles apart can be accepted with the fetch blocks that the
two threads supply, not that the rate holds for any length of run, and it
counts no fetch blocks. The 100% figure of the specification is left to the
testbench. To keep the pipeline model near three minutes the run length is
counted only in cycles without a redirect or an enable change.

Decisions
=========

The models forced the following choices. Three of them change what the
ports show: the hand-over limit at the output register, the enable condition
of the redirect bound and the read-slot bound of a training update.

* The hand-over limit is applied when an entry enters the output register.
  A presented entry must stay until the fetch unit takes it, so a check at
  the handshake would let a 63rd entry through or block every other thread.
* A redirect and an update of one thread in one cycle are applied redirect
  first, as the specification orders. The queue protocol model no longer
  tells the two orders apart. An update naming R that is applied first
  leaves R as the newest retired entry, and the redirect to it reaches the
  same state. The variant that swapped the order no longer fails, and
  number 7 is not used.
* The legality of a redirect or update is judged in r1 or u1 against the
  pointers as every earlier redirect left them, the same-cycle redirect
  included. The entry handed over in the redirect's own handshake cycle
  counts as handed over, so the back end may name it, and it is then kept.
* A redirect to an idle thread reads no entry (variant 5 reads one and stops
  on the undefined value). A restart before a first retire reads none either
  (variant 14), so it leaves the queue read port to a training update of the
  same thread.
* The block tells a restart from a redirect to the newest retired entry by
  whether the thread has retired an entry since its last start. The slot
  before the retire pointer holds no entry of the thread until then.
* The in-flight flag is cleared at the end of P3, not during it. Cleared in
  P3, the thread takes P0 in the same cycle and has two predictions in flight
  (seen in a first draft of the pipeline model).
* The training read slot comes at least one cycle after the training queue
  read, because the hash needs the entry.
* A restored thread that is disabled leaves the restored order and is then
  served round-robin. Kept in the order, it can take P0 after a training
  update that was accepted after its redirect and push the update's read
  slot past the bound checked in section 1.2 (variant 5).
* The seven-cycle redirect bound is owed only while the thread stays enabled
  from r0 to r6.
* The training update's read-slot bound is counted in redirects, because a
  run of redirects in consecutive cycles keeps restored threads ahead of the
  read slot for as long as it lasts (variant 4).

Findings and testbench cases
============================

The models pass with the decisions above. At this size the specification's
rules for requests that meet in r0 and r1, for the newest retired entry and
for overlapping training updates are consistent. Each of the faults DR-2 to
DR-5 returns as a counterexample when the plan's fix for it is removed
(section 6). The models show the following about the overlapped training
updates and the new queue limits.

* The write slot must follow the read slot by exactly two cycles. At three
  cycles the next update's read slot meets the previous write slot, which
  goes first, so the read slot slips past the bound that redirects allow
  (variant 9). The same slip keeps handshakes from coming three cycles
  apart, which the variant run does not reach because it stops at the first
  error. At four
  cycles the next update reads a row before the previous one writes it
  (variant 10).
* ``update_ready`` must stay low until the cycle after the read slot, not for
  a fixed time. Closed in u1 only, it accepts a second training update while
  the first still waits behind restored threads (variant 11). Held low until
  the write slot, as with one training update in flight, it never lets
  handshakes come three cycles apart (variant 15).
* A queue that fills up to four unretired entries writes over the newest
  retired entry, and a later redirect to it restores another entry's
  history (variant 12 in both models). A hand-over limit of three leaves a
  redirect at the youngest handed-over entry no room for its first new
  entry (variant 4 in the queue model). In the pipeline model the restored
  thread then waits for a retire, takes P0 as soon as one makes room and
  pushes a training update's read slot past its bound (variant 13).
* The redirect bound holds with a write slot every third cycle.
* The starvation bound of three cycles that the pipeline model checked
  with one training update in flight no longer holds. With the overlapped
  schedule the checker found an eligible thread waiting four cycles behind
  a restored thread, a read slot, the same thread restored again and a
  write slot. Restored threads and training slots go ahead of the round
  robin by the arbiter order. With a training update every third cycle and
  one thread redirected every other cycle they can take every P0 slot for
  as long as the queues hold handed-over entries to train, which is an
  argument and was not run. The specification sets no bound on this wait,
  so the model now checks only that the round robin passes an eligible
  thread over at most once. The trace is no design fault and has no
  testbench case.

Each counterexample met while the models were written is a testbench case in
the table below. The first two came from the design, the next two from first
drafts of the pipeline model, whose errors the RTL can repeat. The last two
cover decisions of section 4. The expected outcomes follow the overlapped
training schedule.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Case
     - Run
     - Stimulus
     - Expected outcome
   * - model_update_redirect_run
     - test=collisions
     - Threads 0 and 1 active, each with entries handed over, and
       ``fetch_ready`` high. In u0 a training update of thread 0 and a
       redirect of thread 1, then redirects of threads 0, 1, 0 and 1 in u1
       to u4, each naming the thread's oldest handed-over entry.
     - The read slot falls at u7 at the latest, so ``update_ready`` rises by
       u8 and the write slot falls by u9. The last redirect of each thread
       gets its first new entry by r6.
   * - model_update_after_reenable
     - test=collisions
     - Thread 0 holds one handed-over entry R. In one cycle a redirect of
       thread 0 naming R and a training update naming R. ``CONTROL`` clears
       thread 0's enable for r1 and r2 and sets it again from r3. The write
       may be placed at several ``axi_clk`` offsets to hit these cycles.
     - The read slot falls by u3, ``update_ready`` rises by u4 and the write
       slot falls by u5. Thread 0 is predicted again after the read slot,
       with no bound owed.
   * - model_single_thread_loop
     - test=review
     - One thread active, the others idle, ``fetch_ready`` high, no redirect
       or update for 40 cycles.
     - At most one entry written in any four cycles, and every entry starts
       at the previous entry's target.
   * - model_training_alone
     - test=review
     - A training update with no redirect from u-1 onward and no other
       update.
     - ``update_ready`` is low in u1 and u2 and high in u3, and the write
       slot falls in u4.
   * - model_limit_presented_entry
     - test=queue_limits
     - Thread 0 has 61 entries handed over and unretired, and more written.
       ``fetch_ready`` is held low for ten cycles, then high, with no update.
     - Exactly one more entry of thread 0 is handed over. Thread 1's entries
       keep flowing, and no presented entry is withdrawn.
   * - model_redirect_at_own_handover
     - test=collisions
     - A redirect whose named entry is the one handed over in the same cycle.
     - The entry is kept. The next entry of the thread is R + 1 from
       ``redirect_target``, written by the end of r6.

The rules that variants 9 to 15 break are covered in the testbench by the
specification's directed tests for the overlapped training updates (the
trained throughput run) and for the newest retired entry (the redirect to
the newest retired entry of a full queue, the second redirect before a first
retire and the 62 and 63 limits).

Seeded faults
=============

Each check family is seen to fire on a seeded fault. A nonzero ``VARIANT``
constant selects the fault, and ``make model-variants`` requires the listed
error. The queue protocol model's variants are listed first.

======== ================================================== ======================================
Variant  Fault                                              Error raised
======== ================================================== ======================================
1        read-ahead buffer kept at r1                       every live entry has exactly one owner
2        output register kept at r1                         every live entry has exactly one owner
3        returning read kept at r1                          every live entry has exactly one owner
4        hand-over limit of three, one less than the queue  redirect leaves no room for its first
         depth (DR-4)                                       entry
5        first redirect of an idle thread reads entry R     read of undefined value
         (DR-2)
6        prediction in flight kept at r1                    address chain broken
8        read pointer left at r1                            every live entry has exactly one owner
9        output register loaded past the limit              no more than the limit handed over
10       restore from entry R + 1                           history chain broken
11       idle thread left idle by its first redirect        liveness property violated
12       queue full at four unretired entries               newest retired entry written over
                                                            before its restore
13       newest retired entry not accepted as a flush point legal redirect taken as a violation
14       restart before a first retire reads entry R        read of undefined value
======== ================================================== ======================================

The prediction pipeline model's variants follow.

======== ================================================== ======================================
Variant  Fault                                              Error raised
======== ================================================== ======================================
1        redirected thread eligible in r1                   prediction from before a redirect
                                                            written after r0
2        restored threads ahead of the write slot (DR-5)    update write slot not two cycles after
                                                            its read slot
3        restored threads newest first (DR-5)               first new entry not written by the end
                                                            of r6
4        fixed read-slot bound of u6                        update read slot after u6
5        disabled restored thread keeps its place           update read slot later than its
                                                            redirects allow
6        round-robin pointer left in place after a grant    eligible thread passed over by the
                                                            round robin
7        in-flight flag ignored at P0                       two predictions of one thread in flight
8        room check ignored at P0 before a first retire     prediction written over an unretired
                                                            entry
9        write slot three cycles after the read slot        update read slot later than its
                                                            redirects allow
10       write slot four cycles after the read slot         update reads a table row between the
                                                            read and write of another
11       ``update_ready`` low in u1 only                    training update accepted while another
                                                            waits for its read slot
12       queue full at four unretired entries               prediction written over the newest
                                                            retired entry
13       hand-over limit of three                           update read slot later than its
                                                            redirects allow
14       newest retired entry not accepted as a flush point legal redirect taken as a violation
15       ``update_ready`` low until the write slot          cover training handshakes three cycles
                                                            apart not hit
======== ================================================== ======================================

The slot model's variants follow.

======== ================================================== ======================================
Variant  Fault                                              Error raised
======== ================================================== ======================================
1        redirects three cycles apart                       eligible thread waited past the bound
2        wait bound of 22 cycles                            eligible thread waited past the bound
======== ================================================== ======================================

Some checks have not been seen to fire. In the queue protocol model these are
the fetch unit's index and order checks, the r0 flush-point check, the
training read check, the legal-update check, the write-over check and the
data, order and pointer invariants. The ownership invariant catches the
seeded faults first. In the pipeline model they are the legal-update check,
the two training-entry checks, the in-flight and pointer invariants, the back
end's limit, the check against a read slot before u2 and the check at the
queue write against a first new entry after r6 (the end-of-cycle bound check
fires first). The training-entry checks cannot fire while the limits hold,
because ``update_ready`` stays low until the read slot, so no other update
retires an entry before the training update's queue read, and the entry it
reads stays the newest retired entry, which no prediction writes over.
