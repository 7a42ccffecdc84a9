=================================
Frogfish-FTQ interface
=================================

.. sectnum::

Overview
========

Frogfish-FTQ predicts fetch blocks for four hardware threads and keeps each
thread's predictions in its own 64-entry fetch-target queue. The fetch unit
drains the queues through the fetch port. The back end flushes a thread's
queue through the redirect port and retires and trains entries through the
retire update port. An AXI4-Lite slave gives access to configuration, status
and event counters.

Addresses are byte addresses of 48 bits. Instructions are 4 bytes, so every
address port carries bits 47 to 2. A fetch block is an aligned 32-byte block
of eight instruction slots, and slot *s* of the block that contains address
``a`` is the instruction at ``{a[47:5], s, 2'b00}``. In this document a word
address means bits 47 to 2 of a byte address.

Every port except the AXI4-Lite port is synchronous to ``core_clk``. The
AXI4-Lite port is synchronous to ``axi_clk``. The two clocks come from one
source, and the rising edge of ``axi_clk`` coincides with every second rising
edge of ``core_clk``.

Ports
=====

All ports are listed in the tables below. Every input is sampled at the rising
edge of its clock, and every output is driven from a register or from a small
amount of logic after registers.

Clocks, resets and test
-----------------------

The table lists the clock, reset and test pins.

============== ===== ===== ===================================================
Port           Dir   Width Function
============== ===== ===== ===================================================
core_clk       in    1     core clock, 900 MHz
axi_clk        in    1     AXI4-Lite clock, 450 MHz, same source
core_rst_n     in    1     core domain reset, active low, synchronized       
axi_rst_n      in    1     AXI domain reset, active low, synchronized        
scan_en        in    1     scan shift enable, also opens every clock gate
test_mode      in    1     test mode, reset synchronizers bypassed
scan_in        in    20    scan chain inputs
scan_out       out   20    scan chain outputs, low until chains are stitched
============== ===== ===== ===================================================

Fetch port
----------

The fetch port hands one queue entry to the fetch unit in each cycle in which
``fetch_valid`` and ``fetch_ready`` are both high.

================ ===== ===== =================================================
Port             Dir   Width Function
================ ===== ===== =================================================
fetch_valid      out   1     an entry is presented
fetch_ready      in    1     the fetch unit takes the entry
fetch_thread     out   2     thread of the entry
fetch_entry      out   6     queue entry index
fetch_start      out   46    word address where fetch starts (bits 47:2)
fetch_target     out   46    word address of the next block (bits 47:2)
fetch_slot_mask  out   8     slots to fetch, bit *s* for slot *s*
fetch_taken      out   1     the block ends in a predicted taken branch
================ ===== ===== =================================================

Redirect port
-------------

================ ===== ===== =================================================
Port             Dir   Width Function
================ ===== ===== =================================================
redirect_valid   in    1     a redirect is requested
redirect_ready   out   1     the block accepts a redirect
redirect_thread  in    2     thread to redirect
redirect_entry   in    6     last correct queue entry (the flush point)
redirect_target  in    46    correct next word address
redirect_taken   in    1     resolved direction of the redirecting branch
================ ===== ===== =================================================

Retire update port
------------------

An update carries up to two resolved branches of one queue entry.
``update_branchN_*`` is the same set of signals for branch 0 and branch 1.

====================== ===== ===== ===========================================
Port                   Dir   Width Function
====================== ===== ===== ===========================================
update_valid           in    1     an update is requested
update_ready           out   1     the block accepts an update
update_thread          in    2     thread
update_entry           in    6     retire up to and including this entry
update_train           in    1     also train the tables from this entry
update_branchN_valid   in    1     branch N is present
update_branchN_slot    in    3     slot of branch N in the block
update_branchN_type    in    2     0 conditional, 1 jump, 2 call, 3 return
update_branchN_taken   in    1     resolved direction
update_branchN_target  in    46    resolved target word address
====================== ===== ===== ===========================================

AXI4-Lite port
--------------

The port follows the AXI4-Lite protocol with a 12-bit address and 32-bit
data. ``AWPROT`` and ``ARPROT`` are not provided.

============== ===== ===== ===================================================
Port           Dir   Width Function
============== ===== ===== ===================================================
axi_awvalid    in    1     write address valid
axi_awready    out   1     write address ready
axi_awaddr     in    12    write byte address
axi_wvalid     in    1     write data valid
axi_wready     out   1     write data ready
axi_wdata      in    32    write data
axi_wstrb      in    4     byte strobes
axi_bvalid     out   1     write response valid
axi_bready     in    1     write response ready
axi_bresp      out   2     0 OKAY, 2 SLVERR
axi_arvalid    in    1     read address valid
axi_arready    out   1     read address ready
axi_araddr     in    12    read byte address
axi_rvalid     out   1     read data valid
axi_rready     in    1     read data ready
axi_rdata      out   32    read data
axi_rresp      out   2     0 OKAY, 2 SLVERR
============== ===== ===== ===================================================

Handshakes
==========

Each of the fetch, redirect and update ports is a valid/ready interface. A
transfer takes place in a cycle in which valid and ready are both high. A
requester holds its request stable while valid is high and ready is low.

The fetch port holds ``fetch_valid`` and the entry stable until the fetch unit
takes it, with one exception. In the cycle after a redirect of thread *T* is
accepted, an entry of *T* that was presented and not taken is withdrawn, and
the port then presents another thread's entry or nothing.

``redirect_ready`` is low while the core domain is in reset and during the
table sweep that follows it, and high at all other times.

``update_ready`` is low while the core domain is in reset, during the table
sweep, and from the cycle after a training update is accepted until the cycle
after that update's table read slot. It is high at all other times. A
training update can therefore be accepted every third cycle, and updates
without the train flag are accepted one per cycle while no training update
waits for its read slot.

The AXI4-Lite slave accepts one write (address and data together) and one read
at a time. ``axi_awready`` and ``axi_wready`` rise together for one
``axi_clk`` cycle, the cycle after both ``axi_awvalid`` and ``axi_wvalid`` are
first seen high with no write response waiting. ``axi_arready`` rises for one
``axi_clk`` cycle, the cycle after ``axi_arvalid`` is first seen high with no
read response waiting. A response is presented no later than the second
``axi_clk`` cycle after its request is accepted.

Prediction
==========

Thread states
-------------

A thread is idle after ``core_rst_n`` until a redirect gives it its first
address. An active thread has a next address, a 22-bit global history, a
return stack of ``RAS_DEPTH`` entries and a return-stack pointer. A thread is
predicted only while its enable bit in ``CONTROL`` is set, it is active, and
its queue has room. Entries are written to a thread's queue in order of
increasing index, modulo 64.

Tables
------

The branch target buffer (BTB) has 256 sets of four ways. A BTB entry has the
following fields, in the bit positions given by the table.

======= ====== ===============================================================
Bits    Field  Meaning
======= ====== ===============================================================
63      valid  entry holds a branch
62:61   type   0 conditional, 1 jump, 2 call, 3 return
60:58   slot   slot of the branch in its block
57:38   tag    word address bits 32:13 of the block
37:0    target word address bits 39:2 of the target
======= ====== ===============================================================

The direction table holds 4,096 groups of eight 2-bit saturating counters,
one counter for each slot. A counter of 2 or 3 predicts taken.

For a fetch address ``a`` (a byte address) and a history ``h``, the indices
are:

* BTB set: ``a[12:5]``;
* BTB tag: ``a[32:13]``;
* counter group: ``a[16:5] ^ fold(h)``, where
  ``fold(h) = h[11:0] ^ {2'b00, h[21:12]}``.

The tables are cleared after reset. Every BTB entry becomes invalid, and every
counter becomes 1 (weakly not taken).

Prediction of one block
-----------------------

A prediction starts at the thread's next address ``a`` with start slot
``s0 = a[4:2]``. A way hits when it is valid, its tag equals ``a[32:13]`` and
its slot is at least ``s0``. The hits are ordered by slot, with the lower way
first for equal slots, and only the first two are considered. Of these, the
first that is predicted taken ends the block. A conditional branch is
predicted taken when its counter is 2 or 3. A jump, call or return is always
taken. A third hit in the block is ignored.

When a branch at slot *s* is taken, the entry has ``taken`` set, its slot
mask has bits ``s0`` to *s* set, and its target is:

* for a return, the value on top of the thread's return stack;
* otherwise, ``{a[47:40], target}``, where ``target`` is the BTB entry's
  38-bit field.

A call also pushes its return address, the word address of slot *s* + 1
of the block (``{a[47:5], 3'b000} + s + 1``). A return pops the stack.

When no considered branch is taken, ``taken`` is clear, the slot mask has
bits ``s0`` to 7 set, and the target is the next block, ``{a[47:5] + 1}``
with slot 0.

After the prediction, the thread's next address is the target, and its history
becomes ``{h[20:0], taken}``.

Return stack
------------

Each thread's return stack has ``RAS_DEPTH`` entries (8 to 24, 24 by default)
of 46 bits and a pointer ``p`` from 0 to ``RAS_DEPTH - 1`` that names the
next free entry. A push writes entry ``p`` and then advances ``p``, wrapping
from ``RAS_DEPTH - 1`` to 0, so that an overflow overwrites the oldest
return address. A pop moves ``p`` back by one, wrapping from 0 to
``RAS_DEPTH - 1``, and returns the entry that ``p`` then names, so that an
underflow returns whatever that entry holds. The entries are not reset, so a
return that pops an entry never pushed since ``core_rst_n`` gives an undefined
target. A redirect restores the pointer but not the entries, so an
entry at or above the restored pointer may hold an address pushed by a
squashed prediction.

Predictor controls
------------------

Bits 5:4 of ``CONTROL`` switch off one predictor structure each, so that
software can run the core on fewer correct predictions while it works round
a fault in that structure. Both bits are clear after a reset of the AXI
domain, and with both clear every prediction is made as described above. The
bits are given in the next table.

=== ================ ==========================================================
Bit Field            Effect on a prediction while the bit is set
=== ================ ==========================================================
4   STATIC_DIRECTION A conditional branch that hits is predicted not taken,
                     whatever its counter. Training updates go on counting the
                     counters.
5   STACK_OFF        A call or a return that hits is predicted as a jump. It
                     is taken, and its target is ``{a[47:40], target}`` from
                     its BTB entry. The return stack is neither pushed nor
                     popped.
=== ================ ==========================================================

Both bits act on the BTB ways and counters as a prediction reads them.
Training updates read and write the tables as before, with the branch types
that the back end reports. With ``STACK_OFF`` set, each entry records the
return-stack pointer as usual, and the pointer does not move. Neither bit
leaves any state of its own. After ``STACK_OFF`` is cleared, returns are
predicted from the entries that were pushed before it was set, until calls
and returns bring the stack back in step with the program. A return that is
mispredicted meanwhile is redirected like any other, and the redirect
restores the pointer from its entry.

A write to bits 5:4 takes effect at a known queue entry. Counting the
``core_clk`` cycle that begins at the rising edge at which the write's address
and data are accepted as c1, every entry written in c4 or later is predicted
with the new bits, and every entry written in c3 or earlier with the old
ones. The response is presented from c1, so an entry written in any cycle
that begins at least one ``core_clk`` cycle after the response's handshake
uses the new bits. Entries already in the queues are not changed. Each
prediction reads both bits once, so it sees either the old pair or the new
pair, never a mixture. The enable bits act one stage earlier, when a thread
is picked, so a changed enable bit applies from the entries written in c5.
``CONTROL`` takes the write at the handshake edge itself, so a read of
``CONTROL`` whose address handshake comes after that edge returns the new
value.

Training off
------------

Bit 6 of ``CONTROL`` (``TRAIN_OFF``) stops training, so that software can
keep the tables as they are while the core goes on running. The bit is
clear after a reset of the AXI domain. While it is set, a training update
is accepted, checked and retired as described under retire update, and
``TRAINED`` counts it, but it writes no BTB entry, changes no direction
counter and does not advance the victim counter. The update still takes
its read slot and its write slot, and ``update_ready`` follows the same
rule as with the bit clear. In the write slot the direction table writes
the row back exactly as it was read, and the BTB enables no way.
Predictions read the tables as before, with or without bits 5:4 set, and
the table sweep after a core reset clears them whatever the bit holds.

A training update takes the bit at its handshake, and its later read and
write slots do not change which value it uses. Counting the ``core_clk``
cycle that begins at the rising edge at which the write's address and data
are accepted as c1, a training update accepted in c2 or later sees the new
value, and one accepted in c1 or earlier the old value. The rule is the
same for setting and for clearing the bit, and a write that changes bits
5:4 alone leaves it as it is. Because the response cannot be taken before
the end of c2, every training update accepted in a cycle that begins at or
after the response's handshake sees the new value.

Queue entry
-----------

Each prediction is written to the thread's queue as one 128-bit entry.

========== ====== ============================================================
Bits       Field  Meaning
========== ====== ============================================================
45:0       start  word address where the block is entered
91:46      target word address of the next block
99:92      mask   slot mask
121:100    hist   global history before this prediction
126:122    ptr    return-stack pointer before this prediction
127        taken  the block ends in a taken branch
========== ====== ============================================================

The start, target, mask and taken fields are presented at the fetch port.
The history and pointer are kept for redirects and training.

Queue and fetch drain
=====================

Each thread has a retire pointer (oldest unretired entry), a fetch pointer
(next entry to hand over) and a write pointer (next entry to write). The fetch
port hands over a thread's entries in queue order. The order between threads
is free, and the bench must accept any interleaving. The fetch port never
holds more than 62 handed-over, unretired entries of one thread (the hand-over
limit), and an entry is presented only while its thread has fewer than 62 such
entries, so that a presented entry can always be taken. A thread whose queue
holds 63 unretired entries is full and is not predicted. The 64th slot keeps
the thread's newest retired entry (the one before the retire pointer), which a
redirect can name.

An entry can be presented no earlier than the third cycle after the cycle in
which it is written. With ``fetch_ready`` high and entries waiting in every
thread's queue, the fetch port hands over one entry in every cycle.

Redirect
========

A redirect names the last correct entry *R* of thread *T* and the correct next
address. Counting the handshake cycle as r0:

* In r1, the prediction of *T* in flight is squashed, and so is every entry of
  *T* that has not been handed over. The write and fetch pointers move to
  *R* + 1. From r1 no entry of *T* is presented until entries from the new
  address are written.
* The thread restarts from ``redirect_target`` with history
  ``{hist[20:0], redirect_taken}`` and return-stack pointer ``ptr``, both taken
  from entry *R*.
* The first entry from the new address, at index *R* + 1, is written no later
  than the end of r6 when *T*'s enable bit in ``CONTROL`` is set in every
  cycle from r0 to r6. Under the same condition, with ``fetch_ready`` held
  high from r0, and while *T* holds fewer handed-over, unretired entries than
  the hand-over limit of "Queue and fetch drain", it is presented no later
  than r13. A thread that is disabled after r0 loses this bound and is
  predicted in turn with the other threads once it is enabled again.

A thread takes no P0 (the prediction pipeline's thread pick) in the r1 of any
redirect of it. A violating redirect of *T* accepted before the first new
prediction's P0 therefore delays that P0, and both bounds, by up to one
cycle.

*R* is either an entry that was handed over and not retired, or the
thread's newest retired entry. Naming the newest retired entry flushes every
unretired entry of *T*, so that the write and fetch pointers move to the
retire pointer, and the history and pointer are restored from *R* as above.
This serves a redirect, such as an interrupt, at a point where every entry
handed over is already retired.

A redirect to an idle thread reads no entry. It starts the thread at
``redirect_target`` with zero history and a zero return-stack pointer, and sets
the retire, fetch and write pointers to *R* + 1. The first entry is then at
index *R* + 1.

Until a thread has retired an entry after its start, the slot before its
retire pointer holds no entry of it. A redirect that names that slot (the
entry named at the start) restarts the thread in the same way as a redirect
to an idle thread, with no queue entry used, zero history and a zero pointer. This
covers a second redirect that follows a thread's start before any of its
entries is retired.

An entry of *T* handed over in r0 itself is past the flush point whenever its
index follows *R*. The fetch unit sees the same redirect and drops it; the
block counts it as handed over.

When redirects of one thread are accepted in consecutive cycles, the later one
wins, and the first one takes no P0.

Retire update
=============

An update names entry *U* of thread *T* and retires every entry of *T* up to
and including *U*, so that the retire pointer moves to *U* + 1. Counting the
handshake cycle as u0, the retire pointer moves in u1, so a thread whose queue
was full can take P0 from u2. An update without the train flag does nothing
else.

A training update also trains the tables from entry *U*. It reads *U*'s start
address ``a`` and history ``h`` from the queue and forms the BTB set, tag and
counter group as a prediction does. For each present branch *N*, in order
0 then 1:

* A conditional branch counts its counter (at the update's counter group and
  the branch's slot) up by one when taken and down by one when not taken,
  saturating at 0 and 3. Other types leave the counters alone.
* A way matches branch *N* when it is valid, its tag is ``a[32:13]`` and its
  slot is the branch's slot. When the branch is taken and a way matches, that
  way is rewritten with the branch's type, slot, tag and the low 38 bits of
  its target. When the branch is taken and no way matches, a way is allocated
  for it, but only for the first such branch of the update: the lowest
  invalid way, or, when all four are valid, the way named by a two-bit victim
  counter, which then advances by one. The victim counter is shared by all
  sets and is zero after reset. When the allocated way is also the matching
  way of the other branch, the allocation wins. When both branches match one
  way (two branches in one slot), branch 1's fields are written. Matches are
  formed from the ways as read, so when two taken branches in one slot match
  no way, the allocated way takes branch 0's fields.
* A branch that is not taken changes no BTB entry.

The tables are read at the update's read slot and written at its write slot,
exactly two cycles later. The read slot falls no earlier than two cycles after
the update's handshake, and ``update_ready`` rises in the cycle after it.
Threads restored by a redirect go ahead of the read slot, so a stream of
redirects can delay it. The next training update's read slot follows this
update's write slot, so every update reads the rows as the updates before it
left them. A prediction that reads a row in or before the write slot sees
the old contents.

A training update accepted while ``TRAIN_OFF`` is set takes the same read
and write slots but writes nothing, as given under training off.

Requests that meet
==================

The table gives the outcome wherever requests can meet on one thread, entry
or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Redirect of *T* and fetch handshake of an entry of *T* in one cycle
     - The entry is handed over. It is past the flush point if its index
       follows *R*. No other entry of *T* is presented until the new ones.
   * - Redirect and update of *T* in one cycle
     - Both are accepted. The redirect is applied first, so the update must
       name an entry up to *R*. With *U* = *R*, the queue of *T* is empty
       afterwards and restarts at *R* + 1.
   * - Update naming an entry that a redirect flushed
     - A protocol violation, handled as below.
   * - Redirect and training update of *T* wanting the queue read in one cycle
     - The redirect reads first. The update's read, and its later steps, move
       one cycle later.
   * - Two training updates to one table row
     - The later update reads the row after the earlier one has written it,
       because a read slot never falls between another update's read and
       write slots.
   * - Prediction reading a row that a training update is about to write
     - The prediction sees the old contents.
   * - AXI write and read of one register in one cycle
     - The read returns the value from before the write.
   * - AXI read accepted after a write to the same register and no later
       than the write's response
     - The read returns the value from before or after the write. The order
       is free.
   * - W1C write and a violation setting the same ``STATUS`` bit in one
       ``core_clk`` cycle
     - The bit ends set.
   * - ``CONTROL`` write changing bits 5:4 while predictions are in flight
     - Each entry is predicted with the old or the new pair by the cycle in
       which it is written, as given under predictor controls. The order is
       fixed, not free.
   * - ``CONTROL`` write changing ``STACK_OFF`` and a redirect of *T* in
       flight
     - The redirect restores the pointer recorded in entry *R*, whichever
       pair entry *R* was predicted with. The first new entries follow the
       same rule as any other entry.
   * - Training update of a branch while ``STATIC_DIRECTION`` or
       ``STACK_OFF`` is set
     - The update trains the counters and BTB as with both bits clear.
   * - ``CONTROL`` write changing ``TRAIN_OFF`` and a training update
       accepted in the cycles around it
     - The update sees the new value when it is accepted in c2 of the
       write or later, and the old value when it is accepted in c1 or
       earlier, as given under training off. The order is fixed, not free.
   * - Training update while ``TRAIN_OFF`` is set
     - The update is checked, retires its entries and counts in
       ``TRAINED``. No BTB entry, direction counter or victim counter
       changes.
   * - Training update and a reset of the AXI domain alone
     - Counting the ``core_clk`` cycle that begins at the edge at which
       ``CONTROL`` takes its reset value as c1, an update accepted in c2 or
       later sees ``TRAIN_OFF`` clear.
   * - Reset of the core domain alone while ``TRAIN_OFF`` is set
     - The bit stays set. The sweep clears the tables, and a training update
       held from the first cycle after release is accepted in the first
       cycle of ``update_ready`` and writes nothing.
   * - ``COUNTER_CLEAR`` taking effect in the cycle of a counted event
     - The event is counted or lost. The order is free.
   * - Counter or ``STATUS`` read and a reset of the core domain alone
     - A read whose address handshake falls while the core domain is in
       reset returns zero in the counters and in the core's ``STATUS``
       fields.
   * - First access after ``core_rst_n`` is released
     - No redirect or update is accepted until the table sweep ends, 256 to
       262 cycles after release. A request held from the first cycle is
       accepted in the first cycle of ``redirect_ready`` or ``update_ready``.
   * - First access after ``axi_rst_n`` is released
     - The slave raises its ready outputs no later than the third ``axi_clk``
       cycle after release. A request held from the first cycle waits and
       completes.
   * - Redirect or update naming an entry that was not handed over
     - A protocol violation, handled as below.
   * - Redirect naming the newest retired entry while the fetch unit stalls
       with a full queue
     - The entry is intact, because the queue holds at most 63 unretired
       entries. Every unretired entry is flushed and the thread restarts
       from the entry's history and pointer.
   * - Second redirect of a thread before any of its entries is retired,
       naming the entry of its start
     - The thread restarts as from idle, with zero history and pointer.

An update of an active thread is a protocol violation when its entry is not
between the thread's retire pointer and its last handed-over entry, inclusive,
after any redirect accepted in the same cycle. A redirect of an active thread
is a violation when its entry is neither in that range nor the entry just
before the retire pointer. An update to an idle thread is also a violation.
The block accepts the request, changes no pointer, history or table, and sets
the thread's bit in ``STATUS.REDIRECT_ERROR`` or ``STATUS.UPDATE_ERROR``. An
entry handed over in the cycle of a redirect's or update's handshake counts as
handed over for that request. A violating redirect still withdraws the
thread's presented entry in r1, and the entry is presented again from r2. A
violating redirect of an active thread still reads the queue in r1, ahead of a
training update of the thread. A violating training update holds
``update_ready`` low for one cycle only.

Reset
=====

Each domain has its own reset pin, sampled by a two-flop synchronizer in that
domain. Assertion and release both reach the domain's registers at a rising
edge of its clock, so every output changes only at a rising edge of its
domain's clock. The pin is asynchronous, so it is first seen low at the first
or second rising edge after it falls. When it is first seen low at edge *k*,
the domain is in reset from just after edge *k* + 1, and from edge *k* + 2
every register of the domain holds its reset value. When the pin is first
seen high again at edge *m*, the domain leaves reset just after edge *m* + 1.
The pin must stay low for at least four rising edges of its clock, with the
clock running. The requesters on a domain's ports share its reset and drop
their valid signals (and ``fetch_ready``) when the pin falls. A transfer that
still completes before the domain is in reset is lost with the domain's state.

While the core domain is in reset, ``fetch_valid``, ``redirect_ready`` and
``update_ready`` are low. After release the block clears the tables in a sweep
of 256 cycles, with both ready outputs still low. Every thread is then idle,
every queue is empty, every return-stack pointer is zero, and the event
counters and the status error bits are zero. A reset of the core domain alone
leaves the AXI4-Lite slave and ``CONTROL`` running, and reads of counters
return zero while the core domain is in reset. A write to ``STATUS`` or
``COUNTER_CLEAR`` meanwhile gets OKAY and changes nothing.

While the AXI domain is in reset, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and a response that
was waiting is lost. ``CONTROL`` returns to its reset value, so every thread
is enabled and both predictor controls are clear. A reset of the AXI domain
alone leaves prediction, the queues and the counters running. Counting the
``core_clk`` cycle that begins at the edge at which ``CONTROL`` takes its reset
value as c1, entries written from c4 on are predicted with both controls
clear, as after a write. Training updates from c2 on see ``TRAIN_OFF``
clear.

A reset of the core domain alone leaves ``CONTROL`` as it is, so a set
predictor control applies from the first prediction after the table sweep.
A set ``TRAIN_OFF`` likewise applies from the first training update after
the sweep, while the sweep itself clears the tables.

Registers
=========

Registers are 32 bits wide at word-aligned addresses. A write honours
``axi_wstrb`` byte by byte. An access to an address that is not in the table,
or that is not word-aligned, gets SLVERR, and a read then returns zero. A write
to a read-only register is ignored with OKAY.

The register map follows.

============= ============== ====== ==========================================
Offset        Name           Access Contents
============= ============== ====== ==========================================
0x000         ID             RO     ``0x46465451``
0x004         CONTROL        RW     see below, reset ``0x0F``
0x008         STATUS         RO/W1C see below
0x00C         COUNTER_CLEAR  WO     write 1 to bit 0 to clear every counter;
                                    reads as zero
0x100 + 16t   PREDICTED      RO     entries written to thread *t*'s queue
0x104 + 16t   FETCHED        RO     entries of thread *t* handed over
0x108 + 16t   REDIRECTS      RO     redirects of thread *t* applied
0x10C + 16t   TRAINED        RO     training updates of thread *t* applied
============= ============== ====== ==========================================

The ``CONTROL`` fields are given in the next table. Bits 31:7 read as zero
and ignore writes.

====== ================ ====== ================================================
Bits   Field            Access Meaning
====== ================ ====== ================================================
3:0    ENABLE           RW     thread is predicted, reset 1
4      STATIC_DIRECTION RW     conditional branches predicted not taken,
                               reset 0 (from release 1.1)
5      STACK_OFF        RW     calls and returns predicted as jumps, reset 0
                               (from release 1.1)
6      TRAIN_OFF        RW     training updates write no table, reset 0
                               (from release 2.1)
====== ================ ====== ================================================

Release 1.0 has bits 3:0 only, and bits 31:4 read as zero. Release 1.1 has
bits 5:0, as does release 2.0, and bits 31:6 read as zero.

The ``STATUS`` fields are given in the next table.

====== ================ ====== ================================================
Bits   Field            Access Meaning
====== ================ ====== ================================================
3:0    ACTIVE           RO     thread has an address
7:4    REDIRECT_ERROR   W1C    a redirect of the thread was a violation
11:8   UPDATE_ERROR     W1C    an update of the thread was a violation
16     TABLES_READY     RO     the table sweep has ended
====== ================ ====== ================================================

Other bits read as zero.

The counters are 32 bits and wrap. Only applied requests count, not
violations. ``PREDICTED`` counts entries that were written, including those
later flushed. Each event counts at the end of the cycle that applies it: the
hand-over, the queue write, r1 of a redirect and u1 of a training update. A
counter read while traffic runs returns a value between the count at the
read's address handshake and the count at its data handshake. A
clear or a W1C write is seen by every read whose address handshake follows
the write's response.

Return from test
================

``test_mode`` bypasses both reset synchronizers, so the reset pins must be
held static while ``scan_en`` is high. Scan shift leaves every register with
shifted data. Functional operation therefore starts with both
resets asserted, and ``test_mode`` must be low for at least four rising edges
of each clock before either reset is released.

Release 4.0, 128-entry queues
=============================

The derivative ``frogfish_queue128`` gives each thread a queue of 128
entries in two ``fakeregfile_128x64`` macros. Its interface is the one
above except for the items in the table, which replace the figures of
"Fetch port", "Redirect port", "Retire update port", "Thread states" and
"Queue and fetch drain" for that release.

=========================================== ========== ==========
Item                                        64 entries 128 entries
=========================================== ========== ==========
``fetch_entry``, ``redirect_entry``,        6 bits     7 bits
``update_entry``
Queue index, entries written modulo         64         128
Handed-over, unretired entries of a thread  62         126
at most
Unretired entries of a full queue           63         127
Slot that keeps the newest retired entry    64th       128th
=========================================== ========== ==========

An entry is presented only while its thread has fewer than 126 handed-over,
unretired entries, so a redirect at the last entry handed over always
leaves the thread one free entry. A redirect or update that names an entry
outside the handed-over range is a protocol violation at every index, as
described under "Requests that meet".
