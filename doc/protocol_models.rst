==================================
Frogfish-FTQ protocol models
==================================

.. sectnum::

Models
======

The fetch-target queue protocol is checked in two Murphi models before the
queue RTL is written. Both run with two threads and four queue entries, the
smallest size at which prediction writes, fetch hand-overs, redirects and
updates of two threads collide. The hand-over limit scales with the queue to
three entries, one less than its depth, as 63 is to 64. The table lists the
two models.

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
       port registers, a training update from u0 to its write slot, per-thread
       retire, fetch and write pointers, and the ``CONTROL`` enables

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
thread's handed-over, unretired entries.

Each entry carries a start address and a history snapshot. Every block falls
through to the next address, the snapshot is the start address of the block
before, and a restore takes the start address of entry R as the new history,
so a restore from the wrong entry shows in the next entry's snapshot. The
correct path of a redirect never equals the flushed fall-through, so every
new entry differs from the flushed one at its index. Only thread 0 carries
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
       end holds for that index.
   * - Order
     - Entries in transit stand in queue order from the fetch pointer. An
       entry handed over in r0 is past the flush point, and the first entry
       handed over after r1 is the one at R + 1 from the new address.
   * - Limits
     - At most three entries of a thread are handed over and unretired, and
       every redirect leaves room for its first new entry.
   * - Deadlock
     - No state is without a move (the checker's stuttering check). From
       every state each thread can reach zero handed-over entries, and from
       there hand one over, so no thread stalls while the back end retires.

Prediction pipeline model
-------------------------

Each rule firing is one ``core_clk`` cycle. The inputs of a cycle are a
redirect of either thread naming any entry the back end holds, an update of
the oldest held entry with or without the train flag, a fetch handshake of
either thread, and a ``CONTROL`` write that flips the enable of thread 0.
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
read slot from the next cycle, and writes three cycles after the read slot.
``update_ready`` is low from u1 to the write slot.

The checks of the model are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Redirect bound
     - The first new entry of a redirected thread is written by the end of
       r6 when the thread is enabled in every cycle from r0, and comes from a
       prediction selected in r2 or later.
   * - One in flight
     - No thread gets P0 while one of its predictions is in a stage, and the
       in-flight flag equals the OR of its stage valid bits.
   * - Training update
     - The write slot falls exactly three cycles after the read slot, never
       before u5, and no later than u5 plus the number of redirects accepted
       from u-1 (the cycle before the handshake) to the cycle before the read
       slot. Its entry is not written
       over before its queue read.
   * - Legality
     - Every redirect and update that the back end sends is legal for the
       block in r1 or u1.
   * - Starvation
     - An eligible thread waits at most three cycles for P0. The bound is
       tight: a limit of two fails (variant 6).
   * - Ownership
     - No prediction is written over an unretired entry, and the three
       pointers of each thread stay ordered.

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
with the load on the machine.

=================== ========== ============ ==========
Model               States     Rules fired  Time (s)
=================== ========== ============ ==========
queue_protocol      1,038,586  5,687,036    97
prediction_pipeline 761,846    12,015,124   142
=================== ========== ============ ==========

``make model-variants`` builds a copy of a model with one seeded fault
(section 6) and passes only when the checker stops with the error that the
fault must raise. All 19 variants stopped as listed in one run of about nine
minutes. A ``make model`` run with a 5 s time-out, and one on the copy of
pipeline variant 8, were both seen to fail.

What the models leave out
=========================

The queue protocol model has no clock. Its steps run in any order, and
between r0 and r1 it allows more than one cycle can hold. It leaves out the
table contents and what training writes into them, the return stack, the
``redirect_taken`` bit (the new history is the start address of entry R),
branch targets other than the fall-through, the enable bits (threads are
always enabled), reset and the table sweep, the AXI4-Lite slave, counters and
``STATUS``, protocol violations (the back end sends none), and threads 2 and
3. A training update reads its entry at its handshake, and the pipeline model
checks that the entry is still there at the real read in u1 or later.

The prediction pipeline model carries no addresses or table data. It leaves
out the read-ahead path, so an entry can be handed over from the cycle after
it is written, and neither the three-cycle write-to-presentation latency nor
the r13 presentation bound is checked. Drain reads of the queue are left out,
because they have the lowest priority on the queue read port and cannot delay
a redirect or a training read. Also left out are updates that retire several
entries, the enable of thread 1, reset and the table sweep (DR-1), protocol
violations, and threads 2 and 3. With four threads, restored threads of
distinct threads can arrive in every cycle. The two-thread model reaches that
only with alternating threads.

Decisions
=========

The models forced the following choices. Three of them change what the
ports show and are not yet in the interface document: the hand-over limit at
the output register, the enable condition of the redirect bound and the
write-slot bound of a training update.

* The hand-over limit is applied when an entry enters the output register.
  A presented entry must stay until the fetch unit takes it, so a check at
  the handshake would let a 64th entry through or block every other thread.
* A redirect and an update of one thread in one cycle are applied redirect
  first. Applied the other way round, an update naming R retires R before the
  redirect reads it, and the legal redirect is taken as a violation
  (variant 7).
* The legality of a redirect or update is judged in r1 or u1 against the
  pointers as every earlier redirect left them, the same-cycle redirect
  included. The entry handed over in the redirect's own handshake cycle
  counts as handed over, so the back end may name it, and it is then kept.
* A redirect to an idle thread reads no entry (variant 5 reads one and stops
  on the undefined value).
* The in-flight flag is cleared at the end of P3, not during it. Cleared in
  P3, the thread takes P0 in the same cycle and has two predictions in flight
  (seen in a first draft of the pipeline model).
* The training read slot comes at least one cycle after the training queue
  read, because the hash needs the entry. A first draft granted it in the
  read's own cycle and put the write slot at u4.
* A restored thread that is disabled leaves the restored order and is then
  served round-robin. Kept in the order, it can take P0 after a training
  update that was accepted after its redirect and push the update's write
  slot past the bound checked in section 1.2 (variant 5).
* The seven-cycle redirect bound is owed only while the thread stays enabled
  from r0 to r6.
* The training update's write slot bound is counted in redirects, because a
  run of redirects in consecutive cycles keeps restored threads ahead of the
  read slot for as long as it lasts (variant 4).

Findings and testbench cases
============================

The models pass with the decisions above. They contradict two statements of
the interface document. The write slot of a training update is not bounded
by nine cycles after its handshake (variant 4 shows it at u10 after five
redirects), and the seven-cycle redirect bound needs the thread enabled
throughout. Each of the faults DR-2 to DR-5 returns as a counterexample when
the plan's fix for it is removed (section 6). At this size the
specification's rules for requests that meet in r0 and r1 are consistent.

Each counterexample met while the models were written is a testbench case in
the table below. The first two came from the design, the next two from first
drafts of the pipeline model, whose errors the RTL can repeat. The last two
cover decisions of section 4.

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
     - The write slot falls at u10 at the latest, so ``update_ready`` rises
       by u11. The last redirect of each thread gets its first new entry by
       r6.
   * - model_update_after_reenable
     - test=collisions
     - Thread 0 holds one handed-over entry R. In one cycle a redirect of
       thread 0 naming R and a training update naming R. ``CONTROL`` clears
       thread 0's enable for r1 and r2 and sets it again from r3. The write
       may be placed at several ``axi_clk`` offsets to hit these cycles.
     - The write slot falls by u6 and ``update_ready`` rises by u7. Thread 0
       is predicted again after the read slot, with no bound owed.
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
     - ``update_ready`` is low from u1 to u5 and high in u6.
   * - model_limit_presented_entry
     - test=queue_limits
     - Thread 0 has 62 entries handed over and unretired, and more written.
       ``fetch_ready`` is held low for ten cycles, then high, with no update.
     - Exactly one more entry of thread 0 is handed over. Thread 1's entries
       keep flowing, and no presented entry is withdrawn.
   * - model_redirect_at_own_handover
     - test=collisions
     - A redirect whose named entry is the one handed over in the same cycle.
     - The entry is kept. The next entry of the thread is R + 1 from
       ``redirect_target``, written by the end of r6.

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
4        hand-over limit equal to the queue depth (DR-4)    redirect leaves no room for its first
                                                            entry
5        first redirect of an idle thread reads entry R     read of undefined value
         (DR-2)
6        prediction in flight kept at r1                    address chain broken
7        same-cycle update applied before the redirect      legal redirect taken as a violation
8        read pointer left at r1                            every live entry has exactly one owner
9        output register loaded past the limit              no more than the limit handed over
10       restore from entry R + 1                           history chain broken
11       idle thread left idle by its first redirect        liveness property violated
======== ================================================== ======================================

The prediction pipeline model's variants follow.

======== ================================================== ======================================
Variant  Fault                                              Error raised
======== ================================================== ======================================
1        redirected thread eligible in r1                   prediction from before a redirect
                                                            written after r0
2        restored threads ahead of the write slot (DR-5)    update write slot not three cycles
                                                            after its read slot
3        restored threads newest first (DR-5)               first new entry not written by the end
                                                            of r6
4        write slot bound of nine cycles, as specified      update write slot after u9
5        disabled restored thread keeps its place           update write slot later than its
                                                            redirects allow
6        starvation limit of two cycles                     eligible thread kept from P0
7        in-flight flag ignored at P0                       two predictions of one thread in flight
8        room check ignored at P0                           prediction written over an unretired
                                                            entry
======== ================================================== ======================================

Some checks have not been seen to fire. In the queue protocol model these are
the fetch unit's index and order checks, the r0 flush-point check, the
training read check, the legal-update check, the write-over check and the
data, order and pointer invariants. The ownership invariant catches the
seeded faults first. In the pipeline model they are the legality checks, the
two training-entry checks, the in-flight and pointer invariants and the back
end's limit, and the check against a write slot before u5, which fired only
on a first draft. The training-entry checks cannot fire at two threads,
because a retired slot is written again at u5 at the earliest and the queue
read is late only behind redirects of its own thread, which move the write
pointer back.
