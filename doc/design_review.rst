==================================
Frogfish-FTQ design review
==================================

.. sectnum::

Review table
============

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Rows DR-1 to DR-8 come from that
review. Rows PR-1 onward come from the project's own review of the areas it
did not reach (AXI collisions, the counters across a core-only reset, the
return from scan shift, the IR-drop figure, the SLVT share, and hold and scan
buffers against the instance estimate) and from the protocol models. Rows
PR-18 to PR-22 come from a second reading of the plan against the
requirements, each case then driven as a directed test on the design. Rows
PR-23 to PR-29 come from a reading of the runs, the flow and the
constraints of the layout ``place_3``, where its pass rested on a blanket
setting or on a stage that had never run. A
serious fault breaks function, a bound or a limit. A minor one leaves a
document wrong or a figure open. Cases marked *new* in the last column are
not yet in the testbench. The table lists the cover and makes no claim that
it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A redirect held from the first cycle after ``core_rst_n`` is released
       is accepted during the table sweep. Its P0 in r2 reads uncleared rows,
       or waits for the sweep and misses the seven-cycle bound.
     - serious
     - ``redirect_ready`` and ``update_ready`` stay low until the sweep ends.
     - dr1_redirect_at_release (test=review), test=reset_core
   * - DR-2
     - The first redirect of an idle thread names entry 63. Step r1 reads an
       entry never written, so history and return-stack pointer are unknown,
       and with the retire pointer at 0 the queue looks full.
     - serious
     - A redirect to an idle thread reads no entry, starts from zero history
       and pointer, and sets all three queue pointers to R + 1.
     - dr2_first_redirect_idle (test=review), the four-state simulation,
       queue protocol model (variant 5)
   * - DR-3
     - The redirect names entry 10 while entry 12 sits in the output register
       and the read of 13 returns in r1. Both wrong-path entries are handed
       over after r0, and 12 and 13 later appear twice.
     - serious
     - Step r1 squashes every entry of the thread not yet handed over,
       wherever it is. From r1 no entry of the thread is presented until the
       new ones.
     - dr3_squash_output_and_readahead (test=review), queue protocol model
       (variants 1 to 3, 8)
   * - DR-4
     - Retire is stalled with 64 entries handed over, and the youngest
       mispredicts. The flush frees nothing, so the thread waits for a
       retire or overwrites a live entry.
     - serious
     - The fetch port holds at most 63 handed-over, unretired entries of a
       thread, so a redirect always leaves one free entry. Since PR-20 the
       limit is 62 of at most 63 unretired entries.
     - dr4_full_queue_youngest (test=review), test=queue_limits, queue
       protocol model (variant 4)
   * - DR-5
     - Two training updates in flight put write slots in r2 and r3, or a
       write slot and two restored threads served out of order, so the first
       new entry is written at the end of r7.
     - serious
     - One training update in flight. Arbiter order: update write slot,
       restored threads in handshake order, update read slot, round-robin.
       PR-19 later let updates overlap, with no read slot while a restored
       thread waits, which keeps at most one write slot in a run of
       restores.
     - dr5_updates_then_two_redirects (test=review), the testbench's
       seven-cycle assertion in every run, prediction pipeline model
       (variants 2 and 3)
   * - DR-6
     - The floorplan text put macro pins on a short side and an 84 um counter
       macro in a 63 um north half.
     - minor
     - Counter macros as full-height columns at the west and east edges,
       BTB columns inboard, queue row 14 to 42 um above the south edge.
     - floorplan check (make check-floorplan)
   * - DR-7
     - Macro area taken from Liberty (7,339 um2) instead of the LEF
       footprints (7,491 um2) that placement counts.
     - minor
     - The LEF figure is used, which gives a 53% core of about 25,450 um2.
     - floorplan check (make check-floorplan)
   * - DR-8
     - Raising ``RAS_DEPTH`` from 16 to 24 adds about 3,840 instances only to
       approach the estimate.
     - minor
     - Not adopted. The return-stack depth is the sizing parameter the
       requirements name, it is real function, and it stays within 8 to 24.
     - synthesis record of the instance count at each depth tried
   * - PR-1
     - An AXI read of a register is accepted one ``axi_clk`` cycle after a
       write to it and before the write response. The specification gives
       the outcome for the same cycle and for reads after the response only.
     - minor
     - State that such a read returns the value from before or after the
       write, the order being free.
     - test=collisions, new case axi_read_before_write_response
   * - PR-2
     - A W1C write clears ``STATUS.REDIRECT_ERROR[t]`` in the core cycle in
       which a new violation of thread t sets it. Whether the bit ends set is
       not specified, and a clear that wins loses the violation.
     - minor
     - State that the bit ends set (set wins over clear).
     - test=registers, new case w1c_meets_violation
   * - PR-3
     - ``COUNTER_CLEAR`` takes effect in the core cycle of a counted event.
       The counter may read 0 or 1 afterwards.
     - minor
     - State that an event in the cycle in which the clear takes effect is
       counted after the clear.
     - test=registers, new case clear_meets_event
   * - PR-4
     - A counter read is accepted just before ``core_rst_n`` asserts and
       answered while the core is in reset. The rule for reads in traffic
       gives a value between the old count and zero, and the reset rule
       demands zero.
     - minor
     - State that a counter or ``STATUS`` read whose address handshake falls
       while the core domain is in reset returns zero, and one accepted
       before the assertion returns its count at the handshake or zero.
     - test=reset_core, new case counter_read_at_core_reset
   * - PR-5
     - ``core_rst_n`` asserts shortly after a ``core_clk`` edge while
       ``fetch_valid`` and ``fetch_ready`` are high. The synchronized reset
       is used synchronously, so ``fetch_valid`` stays high until the next
       edge and a hand-over completes in reset. ``redirect_ready``,
       ``update_ready`` and the AXI ready and valid outputs behave alike.
     - serious
     - Gate each of these outputs after its register with the asynchronously
       asserted synchronized reset of its domain. Replaced by PR-18: the
       outputs close at a clock edge, and the requesters, which share the
       reset, drop their valid signals when the pin falls.
     - test=reset_core and test=reset_axi, with assertion at random phase
       in traffic
   * - PR-6
     - After scan shift, ``scan_en`` and ``test_mode`` fall and functional
       clocks start with no reset. Pointers and state machines hold shifted
       data, the macros hold unknown rows, and ``fetch_valid`` can rise with
       unknown fields. Releasing a reset while ``test_mode`` is high bypasses
       its synchronizer, so registers can leave reset in different cycles.
     - serious
     - State that functional operation after scan starts with both resets
       asserted, and that ``test_mode`` is low for at least two cycles of
       each clock before either reset is released.
     - none yet, new case at the end of the scan shift simulation
   * - PR-7
     - The offset of the 50 um bump grid from the core origin is not stated.
       Depending on it, 8 to 15 VDD bumps fall over the 202 x 126 um core,
       and the south edge lies anywhere from 0 to 49 um from the nearest bump
       row, so an IR run at one offset does not bound the others.
     - minor
     - Fix the bump grid offset in the integration notes, or judge the drop
       at the worst offset (two rows of four bumps).
     - layout run (static IR drop at the stated offset)
   * - PR-8
     - The 28% SLVT cap has no stated denominator. Taps and endcaps alone are
       about 5,000 cells (466 rows of 0.27 um, a tap every 25 um, endcaps at
       every row segment beside a macro), so counting them lets about 1,400
       more SLVT cells through, and filler cells more again.
     - minor
     - Count the share over standard-cell instances less tap, endcap, filler
       and decap cells.
     - layout run (SLVT share of the routed netlist)
   * - PR-9
     - ``RAS_DEPTH`` is set from the synthesized instance count, which has
       no hold buffers, scan hold buffers or ``scan_en`` tree. For some 6,500
       scan flops (3,100 of them in the return stacks) these are estimated
       at 1,000 to 3,000 instances, a ``scan_en`` tree of about 400 buffers
       and hold buffers on a share of the scan links and short paths. That
       is worth two to six return-stack entries.
     - minor
     - Record that the 48,000 figure is a synthesis count, and report the
       routed count beside it.
     - layout run (instance count after hold repair and scan stitching)
   * - PR-10
     - A training update of thread 0 in u0, with redirects alternating
       between threads 1 and 0 in u0 to u4. Restored threads take every P0
       slot ahead of the update's read slot, so its write slot falls at u10,
       past the specified u9. With four threads redirected in turn, no
       arbiter fits a read slot and the write slot three cycles later
       without missing a redirect bound, unless ``redirect_ready`` falls.
     - serious
     - Restate the bound: the write slot falls at u5, one cycle later for
       each redirect accepted from the cycle before the handshake to the
       fourth cycle before the write slot. Since PR-19 the read slot falls
       in u2, one cycle later for each restored thread served ahead of it,
       and the write slot two cycles after the read slot.
     - test=collisions, new case model_update_redirect_run, prediction
       pipeline model (the restated bound, and variant 5)
   * - PR-11
     - A redirect and a training update of one thread share a cycle, and the
       thread is disabled in r1 and r2. Kept in the restored order, it takes
       P0 in r3 ahead of the update's read slot, which puts the write slot at
       u7, one cycle past the bound of PR-10.
     - minor
     - A restored thread that is disabled leaves the restored order and is
       served round-robin once enabled again. Its bound no longer applies.
     - test=collisions, new case model_update_after_reenable, prediction
       pipeline model (variant 6)
   * - PR-12
     - The seven-cycle bound is owed "when T is enabled". A thread enabled at
       r0 and disabled from r2 to r4 writes its first entry after r6.
     - minor
     - State that the bound holds when T is enabled in every cycle from r0
       to r6.
     - the testbench's seven-cycle assertion, prediction pipeline model
   * - PR-13
     - The hand-over limit is checked at the fetch handshake. Thread T has 63
       entries handed over and its next entry already sits in the output
       register. A presented entry must stay until taken, so the port either
       hands over a 64th entry or blocks every other thread until T retires.
     - minor
     - An entry enters the output register only while its thread has fewer
       than 63 handed-over, unretired entries.
     - test=queue_limits, new case model_limit_presented_entry, queue
       protocol model (variant 9)
   * - PR-14
     - "Updates without the train flag are accepted in every cycle" reads as
       if they were never held, but ``update_ready`` is low for five or more
       cycles after a training update.
     - minor
     - Reword as a run of untrained updates being accepted one per cycle
       while no training update is in flight.
     - test=queue_limits, update stream checks
   * - PR-15
     - At the synthesized area the 53% core is 113 um tall. The plan's queue
       row, 14 to 42 um above the south edge and under the BTB columns,
       overlaps those columns, whose lower edge is then 29 um above it.
     - minor
     - The outline keeps 53% and 1.6:1. The queue row stands between the
       two BTB columns, with the other rules of the arrangement unchanged.
     - floorplan check (make check-floorplan), layout run place_2
   * - PR-16
     - A counter or ``STATUS`` read accepted at the first ``axi_clk`` edge
       after ``core_rst_n`` falls returns the count from before the reset,
       because the core registers clear on the next core clock edge.
     - minor
     - The read data of the core's registers is forced to zero by the
       synchronized core reset, which falls with the pin. Since PR-18 it
       falls at the second core edge after the pin is seen low, and the rule
       counts from there.
     - counter_read_at_core_reset (test=reset_core)
   * - PR-17
     - The counter write-back used a variable part-select on its left side.
       Yosys writes it as a part-select with a negative base, which Verilator
       places at bit 0, so in that reading every write-back to counter
       groups 1 to 7 cleared them and the netlist-level runs disagreed with
       the RTL.
     - serious
     - The write-back loops over the eight groups with constant selects.
     - the mutants check's run with no mutant on, gate simulation
   * - PR-18
     - Four threads run and ``axi_rst_n`` alone falls. The synchronizer's
       flops clear at once, so the synchronized reset falls between
       ``axi_clk`` edges and reaches the synchronous reset term of
       ``CONTROL``. An enable bit can go metastable, and the core domain,
       which reads it one cycle later without a synchronizer, can see a
       thread selected in one register and not in another, for example a
       prediction marked in flight that never entered P0. The core reset
       does the same to the registers that the AXI domain reads.
     - serious
     - The synchronizer's two flops have no asynchronous clear, so the reset
       is asserted and released at clock edges. The ports close at the
       second edge after the pin is seen low, and the requesters, which
       share the reset, drop their valid signals when it falls.
     - sync_reset_outputs_core (test=reset_core) and
       sync_reset_outputs_axi (test=reset_axi), which drop each pin between
       edges in traffic, and a monitor in every run that fails on any
       output change away from a rising edge of its clock
   * - PR-19
     - Four threads run code with a branch in every block, and the back end
       trains every block as it retires. With one training update in
       flight, ``update_ready`` is low from u1 to u5, each update retires
       one entry, and once the queues fill one block is delivered every six
       cycles, 25% of one block per cycle less two slots per update against
       a limit of 98%.
     - serious
     - Updates overlap. The write slot follows the read slot by two cycles,
       the new rows and BTB entries are formed in u3, and ``update_ready``
       rises in the cycle after the read slot, so one update and one block
       share every three cycles. The next read slot follows the last write
       slot, so no row forwarding is needed.
     - trained_throughput (test=updates, FIGURE throughput_trained_pct),
       prediction
       pipeline model (read slot after the previous write slot, a training
       handshake every third cycle)
   * - PR-20
     - Thread 0 has retired every entry handed over, up to 10, and the
       fetch unit stalls. With 64 unretired entries allowed, the predictor
       fills every slot and overwrites slot 10. An interrupt then redirects
       the thread, and the only entry the back end can name is 10, which was
       either refused as retired or restored from a prediction made 64
       blocks later.
     - serious
     - A queue holds at most 63 unretired entries and hands over at most
       62. A redirect may name the newest retired entry, which is then
       intact, and flushes every unretired entry.
     - redirect_newest_retired and queue_limits_62_63 (test=review),
       test=queue_limits, queue protocol model
   * - PR-21
     - A thread is started at entry 5 and redirected again before any of
       its entries is retired. No entry has been handed over, and slot 5
       was never written for it, so there is nothing to name or restore.
     - serious
     - Until a thread has retired an entry after its start, a redirect that
       names the entry before its retire pointer restarts it as from idle,
       with no read, zero history and a zero pointer.
     - restart_before_retire (test=review), queue protocol model
   * - PR-22
     - Threads 0 to 2 are disabled and have each received a starting
       redirect. Thread 3 is redirected in cycle 0, and one AXI write
       enables threads 0 to 2 from cycle 2. Served first in handshake order,
       they push thread 3's P0 to cycle 5 and its first entry past the
       seven-cycle bound. A FIFO order with a disabled thread at its head
       blocks thread 3 until the thread is enabled.
     - serious
     - Already handled by the fix of PR-11: a restored thread leaves the
       restored order while its enable bit is clear, and competes in the
       round robin once enabled. No change.
     - enable_after_disabled_restores (test=review), with the write at
       several offsets around the redirect, and the seven-cycle assertion
   * - PR-23
     - Hold keeps 16 ps in the flow on every path, for a difference that
       only port paths show, and the flow picked the port budgets'
       reference register on a tree without wires. On ``place_3`` that
       register was clocked 4 ps after sign-off's mean at FF, and 5,600
       hold buffers were added.
     - minor
     - The constraints are read again on each stage's own wires, so the
       reference register follows sign-off's choice. Register paths keep
       9 ps and port paths 12 ps, each from the flow-to-sign-off FF hold
       difference endpoint by endpoint (specification, margin table).
     - ``stage_margin`` check (hold part) on every signed-off layout,
       run ``place_4``
   * - PR-24
     - Shift links join flops of different clock-tree leaves, because
       clock gating splits the chains' neighbourhoods. On ``place_3`` 5,339
       of 7,174 links crossed leaves and carried 4,247 hold buffers, each
       also on a functional Q net.
     - minor
     - After the tree each chain takes its flops leaf by leaf, with a leaf
       clocked later than the current one counted farther away. Hold repair
       inserts only the technology set-up's hold buffer.
     - ``4_cts.hold_buffers`` and ``6_final.hold_buffers`` of each run,
       ``scan_shift`` check, run ``place_4``
   * - PR-25
     - The ECO stage passed the route through in every run, so its repair
       path had never run. Run once, it timed no wires, because the
       router's extraction reaches timing only with ``-for_timing``.
     - minor
     - The stage times the router's extraction, repairs in an incremental
       route session and counts what it changed. ``make eco-trial`` runs it
       with its repairs on a copy of the routed database.
     - ``make eco-trial`` and its sign-off, run ``place_4``
   * - PR-26
     - Every run started detailed routing with global-route overflow left,
       one track over the reserved capacity of M6 at the queue macros' pin
       columns, where the write bus shared by the eight macros crosses the
       row on the only horizontal layer over them.
     - minor
     - M6, which holds no cell pins, keeps 10% of its tracks back instead
       of 15%.
     - router log of each run, run ``place_4``
   * - PR-27
     - Mutant 29 (bit 30 of a counter read stuck at 0) survives, because
       no run counts past 2^30 events.
     - minor
     - Open. A counter gains at most one a cycle and has no write path, so
       bit 30 sets after 2^30 cycles, about a day of the testbench, and the
       sign-off refuses a testbench that reaches inside the design to place
       a value near the top. Listed as a survivor and a known limit.
     - none
   * - PR-28
     - Mutant 22 (restored-thread order inverted) survives, because two
       restores in a row stay inside the seven-cycle bound at the port.
     - minor
     - A directed case restores thread 1 while another thread waits and
       redirects that thread again with the write slot in its r1. Both
       first entries must be presented at r9, thread 1 first.
     - restore_order_at_port (test=review)
   * - PR-29
     - The specification gave no bound on how long an eligible thread waits
       for P0 while other threads' redirects and training updates take the
       slots.
     - minor
     - 23 cycles while redirects come at least four cycles apart, at any
       training rate, and no bound with redirects closer. The slot model
       proves it over every arbiter state.
     - ``model/murphi/slot_wait.m``, check_progress in every run,
       slot_wait_worst (test=review)

ECO 1 review
============

The plan of ECO 1 (``doc/eco1.rst``) and the interface text of the two new
``CONTROL`` bits were reviewed before the RTL patch was written, by working
concrete cases through the requirements, the specification and the plan
only: a write whose effect lands in each stage of a prediction, a bit
changed with a redirect in flight, each reset alone with a bit set, and the
new gates' place on the loop's worst path at SS. The cases that held are
listed after the table. The faults found are given in the table, with the
same columns as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER-1
     - "Each new flop on the nearest leaf of its clock tree" allows a gated
       leaf. A core-domain copy on a leaf that opens only with P1 would
       keep the old bit past c4, and a ``CONTROL`` flop behind a read-data
       gate would lose writes and ignore an AXI reset. The ``CONTROL`` flops
       are also port registers, whose clock arrival sign-off judges.
     - serious
     - A leaf qualifies only if its buffers reach the clock port through
       buffers and inverters, with no clock gate. The new ``CONTROL`` flops
       take the leaf of the nearest ``CONTROL`` flop of bits 3:0, so the
       port registers keep their arrival, and the copies the nearest
       free-running ``core_clk`` leaf.
     - ``flow/frogfish/eco1.tcl``; equiv and port skew in the ECO sign-off
   * - ER-2
     - The c4 rule counts from an entry's write, which the ports do not
       show. In mid-traffic an entry is presented any number of cycles
       after its write, so an RTL that switches one cycle late passes. The
       order-free row for a read after a write also covered ``CONTROL``.
     - serious
     - A directed case with one thread enabled and the fetch port empty,
       where each entry is presented exactly three cycles after its write,
       steps the write over the four phases of the loop. The interface now
       states that a read of ``CONTROL`` after the write's handshake edge
       returns the new value.
     - controls_write_phase (test=review), faults
       ``static_direction_late`` and ``stack_off_late``
   * - ER-3
     - The stack case checked the pointer recorded in each entry, which is
       never seen at the ports, and return checks loosen after a redirect,
       so an RTL that still pushes on calls with ``STACK_OFF`` set would
       pass.
     - serious
     - The pointer is checked through later returns. Part 1 has no redirect
       between the set and the returns checked, and part 2 redirects to an
       entry predicted with the bit set and checks the next returns exactly.
     - stack_off_switch (test=return_stack), faults
       ``stack_off_returns_only`` and ``stack_off_calls_only``
   * - ER-4
     - The netlist patch did not name the nets that it reuses. A write
       enable without ``axi_wstrb[0]`` would let a write of byte 1 set bits
       5:4, and a read term outside the load condition would change a
       response while it waits.
     - minor
     - The script finds each reused net from the released netlist by its
       pins and stops if the structure differs: the write strobe and reset
       from the AO221 that writes ``CONTROL`` bit 0, and the read handshake
       from the AO32 that loads read data bit 4. The read term is ANDed with
       that handshake.
     - equiv in the ECO sign-off; controls_register (test=registers)
   * - ER-5
     - No test wrote ``CONTROL`` with ``axi_wstrb[0]`` low, wrote ones to bits
       31:6, read bits 5:4 back, or held a response while a new address
       arrived. A fault in the RTL patch lies on both sides of the
       equivalence check, so only the testbench can find it.
     - serious
     - A register case covers these, and a core reset alone runs with
       ``CONTROL`` traffic during the reset and the sweep.
     - controls_register (test=registers), controls_reset_core
       (test=reset_core), faults ``controls_write_byte1`` and
       ``controls_write_no_strobe``
   * - ER-6
     - Nothing showed that the block with both bits clear equals release
       1.0. The workload only meets the 98% floor, so an RTL that paused P0
       after each ``CONTROL`` write would pass.
     - minor
     - The ECO netlist with its four new registers held at 0 is proved
       equal to the released netlist, register by register in functional
       mode. Its bad case holds them at 1 and must be unequal. The workload
       figures of both testbenches are compared on the same seeds.
     - ``make equiv-eco1-release``, ``make equiv-eco1-release-bad``
   * - ER-7
     - Taking out and placing again every filler cell would leave thousands
       of fill cells renamed or moved, against a frozen table that lists
       only the displaced fill.
     - minor
     - The start's fill is put back by name and place, except where a new
       cell stands, and only those gaps get new fill. Sign-off's placement
       comparison covers the start's cells and not fill.
     - frozen in the ECO sign-off; the displaced fill in the record
   * - ER-8
     - Chain insertion by distance alone can put a new flop after a flop on
       an earlier leaf, which needs hold delay in shift mode. One more flop
       of QN-only scan cells also flips every later bit of its chain, and
       the chain lengths change.
     - minor
     - The insertion point takes the chain order's cost, 10 um for each ps
       by which the capturing leaf is later. The chain report is written
       again from the traced chains, and the scan flush runs on the ECO
       netlist.
     - scan_shift on the ECO layout; shift hold in the ECO sign-off
   * - ER-9
     - The correlation and stage margins are judged on the base layout,
       though the requirements ask that they hold on the final run.
     - minor
     - The ECO runs no placement, tree or global route stage, so their
       margins have nothing new to compare. Both checks are also run on the
       ECO layout and recorded.
     - wire_cap_correlation and stage_margin on the ECO layout (run record)
   * - ER-10
     - The c4 sentence read as covering all of ``CONTROL``, but the enable
       bits act when a thread is picked, so an enable written at c1 still
       lets the thread be picked in c1.
     - minor
     - The sentence covers bits 5:4, and the enable bits are stated to apply
       from the entries written in c5.
     - controls_write_phase (test=review)
   * - ER-11
     - The timing argument gave no figures for the new paths, and the hold
       of the new crossing rests on leaves other than the thread enables'.
     - minor
     - The ECO record gives setup and hold of the new paths at SS and FF
       from sign-off.
     - slack in the ECO sign-off; ``runs/eco1.rst``

The cases that held, each worked through the documents, are listed below.

- A write landing in P0, P1, P2 or P3 of a prediction in flight gives the
  entry the pair that the c4 rule states, and no entry sees a mixture.
- The response timing gives the same c4 boundary.
- A redirect with ``STACK_OFF`` changing in flight restores the pointer of
  its entry, and the stack after the bit clears is as stated.
- An AXI reset alone and a core reset alone, each with an access in the
  first cycle after release, behave as the reset section states.
- With both bits clear the new gates pass the old values unchanged, and the
  loop, redirect and wait bounds hold by structure.

Speed grade review
==================

The plan of the 1.0 GHz grade (specification, section "Speed grade 1.0
GHz") was reviewed twice before its layouts were judged, each time by
working concrete cases through the requirements, the specification and the
grade's section only. Rows SG-1 to SG-4 come from the first reading, which
recomputed the budgets at 1000 ps, and rows GR-1 to GR-8 from the second.
The columns are as above. The specification's grade section carries every
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - Each table macro's address and enable come through a 2:1 mux from
       short sweep and write paths that already take hold buffers against
       the macros' 50 ps input hold. Clocking a macro D later needs about
       1.1 D more hold delay on those paths, which hold repair puts on the
       mux-to-pin nets that P0 shares, and at SS that costs P0 about
       1.16 D against the 0.95 D that it gains.
     - serious
     - The registers that launch those short paths go on the late branch
       with the macros, and the lever is judged on P0 after hold repair,
       with the hold buffers on the table macros' inputs counted, and
       dropped if it does not help.
     - trials A and B of ``runs/grade_1ghz.rst``
   * - SG-2
     - The outline is fixed, and release 1.0 started at 53.20%. Within the
       one point that the starting-utilization target allows, the grade's
       cells may grow by only about 160 um2, and a synthesis at 1000 ps
       that grows the hash and the carry by 6% would start at 54.2%.
     - serious
     - The target holds for the grade. The first 1000 ps netlist is
       checked against it before layout, SLVT and sizing in layout are
       preferred, and a netlist that is over is synthesized again with its
       growth limited.
     - ``start_utilization`` on the grade's layout
   * - SG-3
     - Read as placed slack of at least 5% of the period, the plan's rule
       on the four-cycle loop asks for RTL fixes on P0 and P2 at 1000 ps,
       while the grade allows no RTL change.
     - minor
     - The grade is limited to synthesis, sizing, SLVT, clock placement and
       floorplan. A class that still misses after three different,
       well-founded attempts is listed in ``signoff/pending`` with its best
       figure and the RTL change that it would need.
     - ``signoff/pending`` and ``runs/grade_1ghz.rst``
   * - SG-4
     - A 180.0 x 115.56 um die (20,801 um2) or a moved pin passes the goal
       on die area, and the core could then not take either grade's
       abstract in the same slot.
     - minor
     - ``signoff/frogfish_1ghz.toml`` has a [frozen] table against release
       1.0's final DEF that keeps ports, pins, pin order and outline.
     - sign-off's ``frozen`` check on the grade
   * - GR-1
     - The plan limited D by the BTB read into ``u_btb.pending_second``
       (+71.5 ps) and the counter read into ``pending_row`` (+132 ps), but
       both registers go on the late branch, where those paths keep their
       slack. The limits that apply are the late registers' paths to the
       register tree, the tree's short paths into them at FF and the
       macros' reads into registers left on the tree, and none was given.
       The late set was given by wildcards.
     - serious
     - The plan states those three limits and the rule for joining the
       late branch. Trial B's record gives its late set (the six table
       macros and the clock pins of 231 registers of three named groups),
       D at SS and the slack of the classes that the branch touches.
     - trial B of ``runs/grade_1ghz.rst``
   * - GR-2
     - ``tables_ready`` launches the sweep's mux select and also drives the
       redirect and update ready outputs and the port handshakes. On a
       late branch it would take D from the ready outputs, which keep
       +37.2 ps on ``place_4`` at 1000 ps, and the grade's first netlist
       misses ``update_ready`` by 40 ps in the synthesis estimate.
     - serious
     - ``tables_ready`` stays on the register tree, and its select path
       takes its hold delay on the select side of the mux.
     - trial B's late set; the ready outputs' slack on the layout handed
       over
   * - GR-3
     - Port skew is limited to 5% of the period, 50.0 ps at 1000 ps, and
       the plan did not state it. A port register on a late branch would
       widen the spread by D.
     - minor
     - The budgets state 50.0 ps. No port register joins the late branch.
     - sign-off's ``clocks`` check on the grade
   * - GR-4
     - The plan gave ``place_4``'s SLVT share as 4.3% of every instance,
       fill included. With that count the cap of 28% would allow more SLVT
       cells than the grade has logic cells, and the stage reports divide
       by other counts.
     - minor
     - The specification states that the share counts logic cells and
       macros, without taps, fill and decap, as the project's check does
       (6.31% on ``place_4``).
     - ``slvt_share`` on the grade's layout
   * - GR-5
     - The plan judged 2.46% of drop against the 3% limit without saying
       what the limit covers, gave one figure for two rails and scaled the
       64x64 macro's 1.0 mW to 1.12 mW where 1.11 mW is exact.
     - minor
     - The limit covers the drop from the bump pads to the cells, as the
       integration notes state. The grade's record gives both rails from
       sign-off, and the SRAM figures are the limits' own, rounded up.
     - sign-off's ``ir`` check on the grade
   * - GR-6
     - The hold requirement at a table macro was given as 50 ps and D more.
       At FF it is the derated 55 ps, the 8 ps of uncertainty and the
       flow's 9 ps margin, and the short paths that stay on the register
       tree (the P0 read's own shortest paths, the read enable) were not
       listed.
     - minor
     - The plan gives the 72 ps requirement. The trials count the hold
       buffers on the table macros' inputs by master.
     - trials A and B of ``runs/grade_1ghz.rst``
   * - GR-7
     - After the tree the chains take a later leaf as 10 um farther for
       each ps, so a late branch of 30 ps costs 300 um, more than the
       core's half-perimeter, and every chain with late flops would visit
       them last.
     - minor
     - The late branch was dropped after trial B, so the chains keep the
       release's rule. Trial B's shift-link hold buffers are given beside
       trial A's.
     - trial B of ``runs/grade_1ghz.rst``; ``scan_shift`` on the grade
   * - GR-8
     - The plan allowed the floorplan as a lever and also said that the
       floorplan is release 1.0's. It named no file for the placement-only
       latency, said nothing of the reset bounds at the new periods, and
       left CI out.
     - minor
     - The grade starts from release 1.0's macro arrangement and moves a
       macro only with cause. The reset bounds take the period from the
       clocks. CI runs the grade's flow through global placement, its
       equivalence proof, its early sign-off and its floorplan check.
       Trial B applied its late branch after the tree only, because the
       placement that it shared with trial A had already met every
       margin.
     - ``.ci/steps``; ``runs/grade_1ghz.rst``

Spare cells and ECO 2 review
============================

The plan of the spare base (specification, section "Spare cells") and the
plan of ECO 2 (``doc/eco2.rst``) were reviewed twice. Rows SP-1 to SP-3 come
from a reading of the first plan, which had ECO 2 as a hold bit of the
event counters, before any spare layout. Rows SR-1 to SR-6 come from a
second reading by a reviewer with no part in the work, who had the
requirements, the specification, both plans and the RTL, and worked
concrete cases through them against the spare base's first layout and a
first trial of the ECO script. The columns are as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - A hold bit of the ``FETCHED`` counter needs a spare gate in series
       with ``fetch_ready``, the block's worst path in release 2.0
       (+16.0 ps). One spare NAND2 stage costs 23 to 41 ps at SS, and no
       cell can be sized or added afterwards, so that ECO could not close
       at 1000 ps.
     - serious
     - ECO 2 is ``TRAIN_OFF``, which gates training writes. Its gating
       points were chosen by timing on the spare base before the patch,
       off P0 and every table macro input, with slack for one or two
       spare stages.
     - gating table of ``doc/eco2.rst``; sign-off of ECO 2
   * - SP-2
     - Spares created after the placement stage, which stitches the
       chains, would be on no chain, and the tree stage's chain reorder
       stops on a flop whose scan input is not driven.
     - medium
     - Spare insertion is a step of the placement stage after global
       placement and before the chains are stitched.
     - ``scan_shift`` and ``spare_set`` on the spare base
   * - SP-3
     - A port-buffer hold that is on by default needs an "off" line in the
       released settings, which stay as they are.
     - minor
     - The hold is off by default and on in the spare base's settings.
     - releases 1.0, 1.1 and 2.0 rebuilt to identical DEFs by ``make
       signoff``
   * - SR-1
     - The interface document had no bit 6. The bench's register test
       writes ``0xFFFF_FFF5``, which sets bit 6, and ECO 1's register case
       expects ``0x3F`` on a read that gives ``0x7F`` with ECO 2, and any
       later training in that run would go untrained against the model.
     - serious
     - The interface document gives bit 6, its reset, the cycle rule and
       rows in "Requests that meet". The model learns the bit, and the
       bench's expectations come from the model.
     - ECO 2's bench runs, with the register cases
   * - SR-2
     - The plan took the hold of the write path from CONTROL bit 5's
       +21.7 ps, but bit 5's data passes a hold buffer that
       ``axi_wdata[6]`` lacks. The first trial read +9.7 ps at FF, under
       the 12 ps that port paths keep.
     - medium
     - Two more spares of the AXI cluster delay the write data (+28.1 ps).
       The plan gives the measured hold of every new path.
     - hold table of ``doc/eco2.rst``; sign-off hold at FF in both modes
   * - SR-3
     - The router of the ECO's first trial rerouted a clock trunk
       (``clknet_0__08309_``) beside the touched nets, which moved a
       leaf's arrival by 0.95 ps and the block's worst hold in the flow
       from 9.10 to 8.16 ps. The [frozen] clock tree item compares cells,
       places and sinks, not wires.
     - medium
     - The metal-only stage records every clock net whose wire the router
       changed in its ``6_final.eco``, and sign-off times the result. The
       router offers no hold on existing wires, so the change is not
       prevented, and the run record lists the clock nets rerouted.
     - ``runs/eco2.rst``; sign-off hold of ECO 2
   * - SR-4
     - On the spare base's final layout, 869 cells lie 20 to 32 um from
       the nearest cluster: hold and slew buffers that the flow adds on
       the table macros' inputs in the 4 um channels between the counter
       macros and the BTB columns, where no cluster fits. A later change
       there, in the P0 cycle with 33 ps of slack, could not close in
       any case.
     - medium
     - The specification states the rule's scope: it holds for the cells
       of the synthesized netlist, which a change of function reconnects,
       and the buffers that the flow adds on the table macros' inputs are
       outside it. The spare set check measures it on the final layout.
     - ``spare_set`` on the spare base
   * - SR-5
     - With ``TRAIN_OFF`` set, the direction table's write slot still
       writes the row that it read, so a fault in that write path would
       still corrupt counters, and the bench sees the tables only through
       predictions.
     - minor
     - The interface document and the plan say that the row is rewritten
       with its own contents, and the verification item speaks of the
       trained branches' predictions and the BTB's next victim.
     - ECO 2's bench runs
   * - SR-6
     - The plan gave 14 spares in one place and 15 in another, and a NOR2
       where the netlist has a NAND2 and an inverter.
     - minor
     - The plan matches the script: 16 spares, NAND2 and inverter.
     - ``6_final.eco`` of ECO 2

Derivative review
=================

The derivative's plan (specification, section "Derivative for an
east-facing slot") was reviewed twice. Rows DE-1 to DE-3 come from a
reading of the first plan, before the derivative's section was written.
Rows ES-1 to ES-6 come from a second reading by a reviewer with no part in
the work, who had the requirements, the specification with the
derivative's section, its settings and floorplan scripts and its first
floorplan, and worked concrete cases through them. The columns are as
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DE-1
     - The first plan's widths from west to east, with an AXI band of
       10 um at the west edge and an 8 um port band, add up to 117 to
       122 um against a core 113.4 um wide, and its counter macros
       10 um from the west edge break the rule of flush or at least
       14 um.
     - high
     - The table groups stand flush with the west edge, and the AXI4-Lite,
       clock, reset and test pins move to the north edge with their logic
       under it. The floorplan script adds up the budget before it places
       a macro and stops if it does not close. The counter channels later
       grew to 10 um and the queue columns' outer gap shrank to 4 um, and
       the prediction band keeps 25.2 um against its 20 um minimum.
     - The floorplan log's budget line; the floorplan check's
       ``columns_width_budget`` and ``queue_east_gap`` with their bad
       case; global placement with the congestion map in
       ``runs/east.rst``
   * - DE-2
     - An outline at exactly 53% needs 670 rows at 113.4 um wide, a die
       of 21,154 um2, over the 21,043 um2 limit.
     - medium
     - The outline is release 1.0's core turned a quarter turn and cut to
       whole rows, 2,100 sites by 666 rows, a die of 21,030 um2 at 53.31%.
     - Sign-off's ``die_area_um2`` goal; ``start_utilization`` and the
       floorplan check's ``core_size`` with their bad cases
   * - DE-3
     - Clocking the table macros early enough to cover their 72 ps input
       hold at FF costs P0 about 75 ps at SS, more than its +73.5 ps on
       the spare base.
     - medium
     - The table macros keep the clock arrival that P0 needs, hold repair
       pads their inputs, and P0 is judged after hold repair at global
       route.
     - Hold buffers by class and P0 at global route and sign-off in
       ``runs/east.rst``
   * - ES-1
     - Lock-up latches on the chains fail sign-off's structure check,
       which takes no latch unless it is listed, and the project's chain
       tracers (the flow's, the scan shift check's, the spare set
       check's and the floorplan check's) stop at a latch. A latch placed
       far from a cluster also fails the spare distance rule, and the
       scan shift simulation cannot tell a latch of the wrong polarity.
     - high
     - The latches are named ``lockup_<n>`` and allowed by that name in
       the derivative's configuration. Every tracer passes a latch of the
       settings' lock-up cell from D to Q. The spare distance rule leaves
       ``lockup_*`` out as it leaves out the other cells that the flow
       inserts later. Sign-off's shift-mode timing is named as the cover
       of the latches' polarity and clocking.
     - Sign-off ``structure`` and ``slack`` in shift mode; ``scan_shift``
       and ``spare_set`` on the derivative, each with its bad case
   * - ES-2
     - Removing the tree stage's hold buffers at global route and
       repairing hold again puts the hold buffers on P0's table address
       paths back after the stage's setup repair, with no setup repair
       after it and none in the ECO stage.
     - high
     - The rebuild runs a setup repair after its hold repair. On the
       derivative it added port-path buffers (540 to about 700), and with
       the lock-up latches it cost P0 8 ps, so the derivative leaves it
       off.
     - Trials with and without it in ``runs/east.rst``
   * - ES-3
     - The plan takes hold from the launch side of the table macros'
       address and enable pins only where P0 keeps its slack, but no step
       makes such a delay, and the short paths share the last gate and
       net with P0, so hold repair buffers the net that P0 uses.
     - medium
     - No launch-side delay is made: it would need a netlist change ahead
       of the shared gate. Hold repair pads the pins, and P0 keeps its
       setup margin after it. The specification says so.
     - P0 at global route and sign-off in ``runs/east.rst``
   * - ES-4
     - The derivative's east pin wall and long east edge depart from the
       requirements' floorplan items (south pin wall, long edge south)
       without saying so.
     - medium
     - The specification's scope names the three items that the
       derivative departs from and the slot it serves.
     - The floorplan and pin order checks, which read the edges from the
       derivative's settings
   * - ES-5
     - The section "Test" says that no lock-up latch is needed; the
       derivative's global-route hold margin omits the 3 ps more of port
       paths; the port-path and other hold-buffer classes get no plan.
     - minor
     - The specification is amended on all three.
     - The specification
   * - ES-6
     - The grade's layer table is taken unchanged on a floorplan turned a
       quarter turn, where the direction of most long wires changes.
     - minor
     - The derivative gets its own table, refitted to sign-off's
       extraction of its first routed layout and, for M2, to the pooled
       fit of the next two.
     - ``wire_cap_correlation`` on the derivative
       (``doc/layer_correlation_east.rst``)

128-entry derivative review
===========================

The plan of the derivative with 128-entry queues (specification, section
"Derivative with 128-entry fetch-target queues") was reviewed twice. Rows
DQ-1 to DQ-3 come from a reading of the first plan. Rows QR-1 to QR-8
come from a reading by a reviewer with no part in the work, who had the
requirements, the specification with the derivative's section, the RTL
patch, the settings, scripts and constraints and the first floorplan, and
worked concrete cases through them. The columns are as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DQ-1
     - With the retire pointer at slot 0 and a handover limit of 127,
       entries 0 to 126 are written and handed over. A redirect at entry
       126 moves the write pointer to 127, 127 + 1 equals the retire
       slot, so the queue still reads full and the thread waits for an
       update: the seven-cycle bound fails.
     - high
     - At most 127 unretired and 126 handed over, both from the package
       (``QUEUE_ENTRIES`` - 1 and ``HANDOVER_LIMIT``), and the fill and
       full-queue redirect tests are written against 126.
     - The derivative's bench: the fill to the handover limit and the
       redirect at the last entry handed over
   * - DQ-2
     - ``PAYLOAD_BITS`` is the literal 107, so with a 7-bit index the
       field ``[PAYLOAD_INDEX_LSB +: ENTRY_BITS]`` reaches bit 107 of a
       107-bit payload and entries 64 to 127 leave the fetch port with
       bit 6 lost.
     - high
     - ``PAYLOAD_BITS`` is ``PAYLOAD_INDEX_LSB + ENTRY_BITS``, 108. The
       RTL, model and testbench were searched for such literals before
       the patch, and the specification lists what the patch changes.
     - The derivative's bench: a fetch entry index above 63 against the
       model, and an update naming it
   * - DQ-3
     - The technology set-up, the SRAM derate, the sign-off macro models
       and the floorplan check named the three released masters, and the
       pin order read the unpatched top. The queue macros would get 5%
       derate (10.9 ps optimistic on every read arc), the check would
       take them for table macros, and the pin order would hold 285 of
       288 ports.
     - medium
     - Each takes its masters from the level's settings or its own
       files, with the released lists as defaults, and the pin order
       reads the settings' sources, the patched top. The released levels
       rebuild to identical DEFs.
     - Sign-off's timing report with the 10% derate on a queue read
       arc; the floorplan and pin order checks on the derivative with
       their bad cases
   * - QR-1
     - The interface document gives 6-bit entry ports, modulo 64 and the
       limits 62 and 63, and the specification did not state that the
       derivative departs from the requirements' 64-entry queue.
     - medium
     - The interface document has a section on release 4.0 with the
       widths and limits that change, and the specification's scope names
       the departure.
     - The derivative's bench, which checks 7-bit indices and the limits
       of 126 and 127
   * - QR-2
     - The specification named a spare cover margin that no setting
       held, so the cover step still stopped at 20.0 um while the spare
       set check measures to a cluster's median cell on the final layout.
     - medium
     - ``spare_cover_margin`` is 1.5 um in the derivative's settings. The
       drift seen on the spare base (the median cell 1.1 um from the
       strip's midpoint, legalization moves up to 0.72 um) would ask for
       2.5 um, but margins of 0.5, 1.0 and 2.5 um left 27, 17 and 20
       router violations at queue macro pins, and 1.5 um none. A cell in
       the middle of a queue channel, 18.9 um from the nearest site a
       cluster can take, gets a site within the limit itself.
     - ``spare_set`` on the derivative's final layout
   * - QR-3
     - The first netlist's estimate put the queue-full compare into P0 at
       +22.0 ps and the chain from the redirect check in r1 to the update
       unit's busy register at +23.8 ps, under the 50 ps placement
       margin, and the plan named no class for that chain.
     - medium
     - The specification names the chain. No netlist change was made
       ahead of layout, because placement was to judge it: every class
       was timed there.
     - Path classes at placement and on the final layout in
       ``runs/queue128.rst``
   * - QR-4
     - The configuration and design file name the queue macro's model,
       which the model patch had not yet made, and the patch left an
       empty ``regfile_64x64.sv`` in the copy.
     - medium
     - The model and testbench patches are in place, and the copy is
       patched with empty files removed.
     - ``signoff run --only design,bench`` on the derivative
   * - QR-5
     - A mutant whose full compare takes the whole 8-bit pointers keeps
       writing past 127 unretired entries, over the newest retired slot,
       and a fill test with the fetch unit stalled shows nothing at the
       port.
     - low
     - The fill test checks the ``PREDICTED`` count against the model and
       redirects at the newest retired entry of a full queue.
     - The derivative's bench and its mutants
   * - QR-6
     - The first floorplan logs 285 PDN-0110 warnings against 109 for
       release 1.0, where M5 straps straddle queue macro edges, and the
       east counter macro loses one of its seven VDD straps.
     - low
     - Every queue macro keeps at least three whole straps of each rail.
       The drop is judged by sign-off's IR check on the layout handed
       over.
     - Sign-off ``ir``
   * - QR-7
     - The floorplan's new rule only bounded the row's top against the
       upper BTB ways, which the row cannot reach sideways, and its side
       gaps needed only two halos, which leave no room for the lower
       ways' pin wires.
     - low
     - Each side gap must hold two halos and 1 um, and the row may rise
       beside the lower ways over at most half their height.
     - The floorplan log's queue row lines on every level with the row
       arrangement; the floorplan check's ``queue_row_band`` with its bad
       case
   * - QR-8
     - The specification gave the south pins as 0.624 um apart, while ten
       of the 287 gaps are 0.672 um at track snaps.
     - low
     - The specification gives both spacings.
     - The pin order check on the derivative
