=================================
Frogfish-FTQ specification
=================================

.. sectnum::

Design
======

Frogfish-FTQ is the branch predictor and fetch-target queue of one server
core. One prediction pipeline is shared by four SMT threads. Each cycle an
arbiter picks one thread, the thread's fetch address and folded global
history index a 1,024-entry BTB and a table of 2-bit direction counters, and
the predicted fetch block is written to that thread's 64-entry queue. The
fetch unit drains the queues, the back end flushes them on a misprediction,
and retired branches train the tables.

The block is one hardened level, ``frogfish``, implemented flat on ASAP7. It
has about 48,000 instances and 14 SRAM macros, and closes at 900 MHz at the
slow corner (SS, 0.63 V, 100 C). A second grade of the same RTL closes at
1.0 GHz on the same outline and pins (section "Speed grade 1.0 GHz"). The chip carries one instance per core.
There are no partitions below it, so flat timing across a hierarchy does not
apply.

What is seen at the ports and registers is specified in the interface
document (``doc/interface.rst``). This document gives the implementation
plan: clocks, pipeline, memories, size, floorplan, timing budgets and test.

Clocks, resets and modes
========================

The block has two clocks from one source. Every path between them is timed
synchronously, and there are no asynchronous crossings.

========== ======== ========= ===============================================
Clock      Port     Period    Domain
========== ======== ========= ===============================================
core_clk   core_clk 1111 ps   everything except the AXI4-Lite slave
axi_clk    axi_clk  2222 ps   AXI4-Lite slave and configuration registers
========== ======== ========= ===============================================

The rising edge of ``axi_clk`` coincides with every second rising edge of
``core_clk`` at the block's pins. A path from ``core_clk`` to ``axi_clk`` is
timed over one ``core_clk`` period, and a path from ``axi_clk`` to
``core_clk`` over one ``core_clk`` period as well. The two clock trees are
balanced against each other, because their insertion delays appear as skew on
every crossing path.

Each domain has its own active-low reset (``core_rst_n``, ``axi_rst_n``),
which passes through a two-flop synchronizer in its own domain
(``reset_sync``). The two flops have no asynchronous clear, so the
synchronized reset both rises and falls at a clock edge. Every other register
takes it synchronously, so that every other register can be a scan flop. An
asynchronously cleared synchronizer would drop the synchronized reset between
edges, and a register of the domain that feeds the other, still running
domain (a thread enable bit, for example) could then go metastable. In test
mode the synchronizer is bypassed, so that the reset pin controls the
registers directly. The interface document gives the timing of assertion and
release.

The block has two modes, given in the next table.

======= ============================ =========================================
Mode    Clocks                       Settings
======= ============================ =========================================
func    1111 ps and 2222 ps          ``scan_en`` = 0, ``test_mode`` = 0
shift   both 10 ns (100 MHz)         ``scan_en`` = 1, ``test_mode`` = 1
======= ============================ =========================================

In shift mode every clock gate is open, because ``scan_en`` drives each
gate's test enable.

Units and pipeline
==================

The RTL has one module per file. The units are listed in the next table.

=================== ==========================================================
Module              Function
=================== ==========================================================
thread_arbiter      picks the thread or update slot for P0 each cycle
index_hash          BTB set, tag and counter group from address and history
btb                 four way wrappers, tag compare, replacement
direction_table     two counter wrappers, counter read-modify-write
branch_select       orders hits by slot, first taken of two, target rebuild
next_address        fall-through, next-address mux, history update
return_stack        per-thread return stack in flops, ``RAS_DEPTH`` entries
thread_state        per-thread next address, history, return-stack pointer
target_queue        per-thread queue pointers and two queue-macro wrappers
fetch_port          drain arbitration, read-ahead buffers, output registers
redirect_unit       redirect port registers, queue read, restore, squash
update_unit         update port registers, queue read, table slot requests
axi_slave           AXI4-Lite slave
config_regs         configuration and status registers
event_counters      per-thread event counters
sram_256x64 etc.    wrappers for the macros, clock gates and reset synchronizers
=================== ==========================================================

The prediction pipeline has four stages, and a thread can have one prediction
in flight. The loop from P0 back to P0 is therefore four cycles for each
thread, and four active threads keep the pipeline full.

======= ======================================================================
Stage   Work
======= ======================================================================
P0      arbiter pick, index hash, table macro address at the end of the cycle
P1      BTB ways and counter rows read, tag compare per way, column select
P2      hits ordered by slot, first taken of two, target rebuilt, stack top
P3      next-address mux, history, push or pop, queue and state written
======= ======================================================================

From release 1.1 two bits of ``CONTROL`` switch off one predictor structure
each (interface document, predictor controls). Both act on registers that
P1 loads for P2. With ``STATIC_DIRECTION`` set, the counter group register
takes the high bit of every counter as 0, and with ``STACK_OFF`` set, the way
type registers take a call or a return as a jump, which neither pushes nor
pops. The core-domain copies of both bits are loaded in every cycle without
reset, as the thread enables are. The P2 and P3 logic is unchanged, so the
loop and both bounds below hold with either bit set. The change was made as
ECO 1 on the released layout (``doc/eco1.rst``).

The arbiter serves, in this order, a training update's write slot (two
cycles after its read slot), threads restored by a redirect in handshake
order, a training update's read slot, and the round-robin choice among
eligible threads. The round robin takes the first eligible thread after the
one that it granted last, in index order, wrapping from 3 to 0, and starts at
thread 0 after reset. Restores and training slots do not move it. A thread is
eligible when it is enabled, active, has no prediction in flight, its queue
has room and it is not in the r1 of a redirect of it. A restored thread that
is disabled leaves the restored order and is served round-robin once it is
enabled again.

An eligible thread is granted P0 no later than 23 cycles after it becomes
eligible, as long as redirects are accepted at least four cycles apart. The
bound holds at any rate of training updates and whatever the other threads'
enables and queue room. A training update takes a read and a write slot, and
the update port accepts one every third cycle at most, so training takes at
most two slots in three. Each redirect takes one slot for its restored
thread, and the round robin grants each other thread at most once ahead of
the waiting one. In the worst case a training update is accepted every third
cycle and a redirect every sixth, and each restore takes the slot that the
training leaves. One slot in six then goes to the round robin, and the
waiting thread comes after the three others, which are enabled just after
its previous slot so that none of them has used the round robin yet. The
figure is the largest wait over every state of the slot model
(``model/murphi/slot_wait.m``). With redirects closer together no
bound exists. Two other threads redirected in alternate cycles take every
slot with their restores, and a redirect every third cycle takes the slot
that training at its full rate leaves, so a thread waits for as long as such
a stream lasts.

A redirect is applied in r1, and the restored thread takes P0 in r2 with its
history and stack pointer taken straight from the queue macro's read data. Its
first new entry is written at the end of r5, and r6 is spare for one slip of
P0 behind an update write slot or an earlier restored thread. A read slot is
never granted while a restored thread waits, and a write slot follows its read
slot by two cycles, so at most one write slot falls inside a run of restores
and a restored thread slips by at most one cycle.

A training update reads its entry in u1 and takes the table read slot in u2.
In u3 the macro data arrives, and the new counter row, the BTB ways to write
and their new entries are formed and registered. The tables are written in
u4. The counter and BTB macros are single-port and have no bit mask, so an
update costs two table slots. ``update_ready`` falls after a training
handshake and rises in the cycle after the read slot, so a training update
can be accepted every third cycle. The next update's read slot then follows
this update's write slot, and two updates never race on one row. With four
threads active and the fetch unit always ready, the block delivers one fetch
block per cycle less two slots per training update. When the back end trains
every block, one block and one update share every three cycles.

A thread's queue holds at most 63 unretired entries, and the fetch port hands
over at most 62 of them. The spare slot keeps the newest retired entry, which
a redirect can name when every handed-over entry is retired (an interrupt, for
example), and a redirect at the youngest handed-over entry always leaves a
free entry for the first new prediction.

Memories
========

The block has 14 macros from the kit's platform views, each behind a wrapper.

=================== ================= ===== ============= ===================
Use                 Macro             Count Size (um)     Ports
=================== ================= ===== ============= ===================
BTB, one per way    fakeram_256x64    4     16.72 x 42.0  single port
Direction counters  fakeram_256x128   2     16.72 x 84.0  single port
Queue, two a thread fakeregfile_64x64 8     8.36 x 28.0   one read, one write
=================== ================= ===== ============= ===================

Every signal pin of the three macros lies on the macro's west edge, its long
side, on M4. The macros have one typical timing view (218 ps clock to output,
50 ps setup and hold), so every figure that rests on it is an estimate, and
sign-off derates the macros by 10%. Simulation uses the project's own
behavioural models (``model/macros``), because the kit's model of the 256-word
SRAMs ORs a write into the array and the kit's register-file model has other
ports. Read data is unknown in a cycle without a read and when a queue entry
is read in the cycle in which it is written.

The direction table holds 4,096 groups of eight counters: 256 rows of two
macros, each row of one macro holding eight groups of 16 bits. A queue entry
of 128 bits is split over the thread's two queue macros (bits 63:0 and
127:64), and the 22 bits left for the history snapshot cap the global history
at 22 bits.

Size
====

The return-stack depth ``RAS_DEPTH`` is the sizing parameter, allowed from 8
to 24. Each entry of depth adds 184 registers (46 bits in each of four
threads) and about 270 to 410 instances. The synthesized counts at each depth
tried are given in the table (``make synth-sweep``, recorded in
``runs/synthesis.rst``).

========= =========== ============= ==========
RAS_DEPTH Instances   Cell area     Registers
                      (um2)
========= =========== ============= ==========
8         13,341      2,161.1       4,169
12        14,403      2,433.4       4,905
16        15,513      2,701.1       5,641
20        16,721      2,972.2       6,377
24        18,371      3,315.5       7,113
========= =========== ============= ==========

The depth is set to 24, whose count comes nearest the estimate of 48,000
instances. The RTL of the second freeze (review rows PR-18 to PR-21)
synthesizes at depth 24 to 18,899 instances, 7,198 of them registers, and
3,370.9 um2 of cells (run ``place_3``), and to 18,907 instances with the
layer table of run ``place_4``, which synthesis reads too. The estimate is
not reached at any depth in the range, because the
logic needs about 2.6 times fewer cells than it assumed. No logic is added to
close the gap. Hold buffers, scan flops, taps and clock buffers raise the
count after layout.

Floorplan
=========

The core is sized for 53% starting utilization, counting LEF footprints of the
synthesized standard cells and the macros, as a 1.6:1 rectangle with its long
edge south. The outline was fixed at RTL freeze from the netlist at
``RAS_DEPTH`` = 24 (3,322.4 um2 of cells and 7,490.6 um2 of macros) and
rounded to the row grid, as the table gives.

=================== ==================
Figure              Value
=================== ==================
Core                179.928 x 113.400 um
Core area           20,403.8 um2
Die                 182.088 x 115.560 um
Die area            21,042.1 um2
Aspect ratio        1.587
=================== ==================

The macros' pins lie on their long west edge, so every macro is placed
unrotated (R0) or mirrored about its vertical axis (MY), with its pins facing
the logic that uses them.

* Each counter macro is a full-height column at the west or east core edge,
  flush with the north edge, its pins facing the centre.
* The BTB ways stand two above two in a column inboard of each counter macro,
  flush north, pins facing the centre, with a routing channel between each
  counter macro and its BTB column. The P1 and P2 logic sits between the two
  groups.
* The eight queue macros stand in one row 14.04 to 42.04 um above the south
  edge, by thread from west to east. The BTB columns reach down to 28.44 um
  above the south edge in this core, so the row stands between the two BTB
  columns (86.88 um of row in 97.05 um of space). The two macros of a thread
  face each other across a shared 5 um channel, and neighbouring pairs stand
  back to back.
* The read-ahead buffers, the fetch output registers and the redirect and
  update port registers sit in the band under the queue row. The per-thread
  state and return stacks sit in the middle band.
* The AXI4-Lite slave, configuration registers and counters sit under the
  north edge between the BTB columns.

Macros sit flush with the core edge or at least 14 um from it, so that no
short row loses its taps. Channels between macros get soft placement
blockages, and every macro has a 2 um halo. The channel between a counter
macro and its BTB column is 8 um. Channels this narrow serve because the
macros block only M1 to M4, so M5 to M7 pass over them.

The south edge carries the fetch, redirect and update buses (285 pins) in
that order, each least significant bit first from west to east, facing the
fetch unit. The north edge carries the AXI4-Lite port, the clocks, the resets
and the test pins.

Power grid
----------

The grid has M1 and M2 rails, straps on M5 (2.7 um pitch), M6 (5.4 um) and
M7 (10.8 um), and a mesh on M8 and M9, which carry power only. M5 runs at half
the M6 pitch so that three straps of each rail cross every 8.36 um queue
macro; with one, VDD dropped 3.05%. Signals route on M1 to M7.
The grid crosses every macro so that its supply pins reach it.

Static IR drop is judged against feed points on the M9 straps under the
chip's supply bumps. The assumed bump map, which the integration notes state,
has each rail's bumps on a 50 um grid with 16 um pads, the two rails offset by
half a pitch. The block's share of the drop limit of 3% per rail is discussed
in the integration notes.

Clock trees
-----------

Each clock has one tree. The macros' clock pins hang on the register tree
rather than a separate macro tree, so that the macros are clocked with the
registers that feed them. The eight queue macros are the exception: they hang
two tree levels above their registers, because their inputs keep over 160 ps
of setup and hold buffers in front of them crowded their pin channels.
``axi_clk`` is balanced to ``core_clk`` at the registers.

Sign-off's clock skew figure is the spread of clock arrival over the
registers' clock pins only, at SS. The macros are left out, and their
arrival is judged by the setup and hold of their own paths. On ``place_4``
it is 34.8 ps, between ``u_return_stack.top[23]`` (214.5 ps) and
``u_btb.way_target[72]`` (249.3 ps). The spread lies between the tree's
branches: the 574 leaf buffers differ by 34.6 ps, and the registers under
one leaf by 5.5 ps at most. The figure was 17.9 ps on ``place_3`` and
already 30.2 ps on the first trial of ``place_4``, before the queue macros
were clocked early, whose tree was built on a placement with the refitted
layer resistance. The early queue macros add the rest: their 16 clock
buffers hang on two trunk nets that the tree builder did not balance, and
the registers under those trunks are the latest in the block (236.6 ps
against a mean of 230.4 ps). The queue macros themselves are clocked at
164 to 182 ps and keep 169.6 ps of setup on their inputs at SS and 99.6 ps
of hold on their outputs. No limit applies to the skew figure itself. Port
skew, on the registers of port paths, is 14.5 ps against the 55.6 ps (5% of
the period) that sign-off allows. These figures come from a timing session
on the final DEF and SPEF of ``place_4``, which gave the same latency as
sign-off for every register. The first trial's larger spread is put down
to the layer table by reasoning only, since no tree was rebuilt to test it.

Timing budgets
==============

The port budgets and uncertainties below are the specification's figures.
The outside share of a port's path is taken as the same in both directions,
so ``fetch_ready`` takes the fetch port's 445 ps and the two ready outputs
take their interface's input figure.

================================ ============================================
Item                             Figure
================================ ============================================
Setup and hold uncertainty       33 ps and 8 ps, in every mode
Fetch port, input and output     445 ps against ``core_clk``
Redirect port                    610 ps against ``core_clk``
Update port                      555 ps against ``core_clk``
AXI4-Lite port                   890 ps against ``axi_clk``
Minimum port delays              0 ps
Port driver and load             ``BUFx4_ASAP7_75t_R``, 5 fF
On-chip variation                5% on cells and nets, 10% on the macros
================================ ============================================

Port delays count from the mean clock arrival at the registers, so the
budgets hold after the clock tree is built.

The constraints carry eight exceptions. Four set the mode by case analysis
on ``scan_en`` and ``test_mode``, two in each mode. The other four are on the
reset pins, in the port constraints that both modes read: each pin is
bounded by ``set_max_delay -ignore_clock_latency`` to one period of its
domain's clock, and its hold check is cut. In func mode each reset pin
reaches only its synchronizer's first flop, which takes an arrival at any
phase, and the select input of its test bypass. In shift mode ``test_mode``
bypasses the synchronizers, and the same four exceptions cover every
register that a reset reaches, so they hold 10,780 of sign-off's 10,788
excepted endpoints. The bound then holds at the 10 ns shift period. The cut
hold check is safe in shift mode because the tester holds the reset pins
static while the chains shift, as the scan flush check does, and functional
operation starts with both resets asserted and ``test_mode`` low, as the
interface document requires. No proof or simulation covers a reset pin that
moves during shift. Case
analysis adds no excepted endpoint. The endpoints of each exception on
``place_4`` are given in the next table.

============================================== ====== =======
Exception                                      func   shift
============================================== ====== =======
``set_max_delay`` from ``core_rst_n``          2      5,365
``set_false_path -hold`` from ``core_rst_n``   2      5,365
``set_max_delay`` from ``axi_rst_n``           2      25
``set_false_path -hold`` from ``axi_rst_n``    2      25
============================================== ====== =======

At most 28% of instances may be SLVT. The per-layer resistance and
capacitance used before routing must lie within 8% of extraction on this
block's routed nets, for each signal layer. Placement, clock-tree synthesis
and global route each carry a fixed setup margin, and no endpoint that meets
its stage margin may fail sign-off setup by more than 10 ps.

The margins are given in the table. Each setup margin covers what the later
stages take from a path that the stage sees as met: at placement, the clock
tree's skew (about 30 ps) and the later wire and buffer growth; after the
tree, the step from estimated to global-routed wires; after global route,
the step to extraction and the hold buffers added on shared paths.

=================== ============= ============= ==================
Stage               Setup margin  Hold margin   Hold, port paths
=================== ============= ============= ==================
Placement           50 ps         none          none
Clock tree          30 ps         9 ps          12 ps
Global route        15 ps         9 ps          12 ps
=================== ============= ============= ==================

The hold margins come from the flow's fast-corner hold slack at the global
route stage (``5_grt.hold``) against sign-off's at FF, endpoint by
endpoint. The difference that counts is that of the endpoints that the flow
leaves within 30 ps, because hold repair works on those. Over the layouts
of ``place_3`` and of the trials of ``place_4``, no register path read more
than 7.5 ps worse at sign-off than in the flow, so register paths keep that
figure rounded up and 1 ps more, 9 ps. Port paths count from the register
nearest the mean clock arrival. The flow picked it before the stage's wires
were estimated, and that register was clocked 4 ps after sign-off's mean,
so port paths read 4 ps better in the flow. The flow now picks it on the
stage's own wires, as sign-off does on extracted ones. The scan inputs' long
port wires still read up to 10.4 ps worse at sign-off, so port paths keep
3 ps more, 12 ps in all. The clock tree stage keeps the same margins, and
its placement wires read up to 8.1 ps apart from sign-off. The project check
``stage_margin`` repeats the comparison on every signed-off layout. It
judges the global route stage, which times and repairs hold on every
endpoint again before routing, and reports the clock tree stage.

Test
====

Every register except the reset synchronizers is a scan flop. Chains are
separated by clock domain, so the released levels need no lock-up latch,
and hold at most 512
flops each. The block has 20 scan inputs and outputs: 19 chains of 373 to
377 flops on ``core_clk`` and one of 51 on ``axi_clk`` (runs ``place_3`` and
``place_4``). ECO 1 adds one flop to chains 12 and 13 and two to the
``axi_clk`` chain, which then holds 53. Every chain ends on a
flop that keeps its reset value, so that ``scan_out`` is known after reset in
functional mode. Chains are stitched by location after placement. Clock
gating puts neighbours on different leaves of the tree, and a shift link
needs hold delay wherever its capturing leaf is clocked later than its
launching flop by more than the flop's clock-to-output. After the tree,
each chain therefore keeps its flops and both ends and takes its flops leaf
by leaf: the nearest leaf comes next, and a leaf clocked later than the
current one counts as 10 um farther away for each ps. Clock gates are the
kit's ICG cells behind the ``clock_gate`` wrapper, with their test enable
driven by ``scan_en``. The scan ports stand in the RTL with their outputs tied
low until the flow stitches the chains.

Verification
============

The self-checking testbench (``tb/``) drives the ports against the
reference model (``model/frogfish_reference.sv``) in twelve runs, which
``design.json`` lists. The workload run prints ``FIGURE throughput_pct``,
and the updates run prints ``FIGURE throughput_trained_pct`` for a stream in
which every block is trained as it is handed over. Both must reach 98. Every
run asserts the four-cycle loop, the seven-cycle redirect bound at the port
(the first new entry presented by r13 with ``fetch_ready`` high), the
progress bound at the port, and that every output changes only at a rising
edge of its domain's clock. The Murphi models of the queue protocol and the
prediction pipeline (``make model``) are described in the protocol models
document. The same target runs the slot model, which checks the 23-cycle
wait over every state of the arbiter with four threads, and its seeded
faults (``make model-variants``) fail with the bound set to 22 and with
redirects three cycles apart.

The wait bound is checked at the fetch port. An entry is presented no
earlier than six cycles after its P0, and up to six cycles later: one cycle
for a training update's read of the thread's queue, three behind the other
threads' entries and two held by violating redirects. With ``fetch_ready``
held high, an enabled and active thread with fewer than 58 entries handed
over therefore hands over its entries at most 33 cycles apart (four cycles
of its loop, the 23-cycle wait and six at the port). The testbench asserts
this gap in every run wherever redirects have come at least four cycles
apart since 40 cycles before the earlier hand-over.

The directed cases that show the restored order and the wait bound at the
port are given in the next table. Both are in the review run.

========================= ===================================================
Case                      Check
========================= ===================================================
restore_order_at_port     Two threads are redirected in consecutive cycles,
                          with a training update's write slot in r2 of the
                          first. No other thread is enabled, so each first
                          new entry is presented three cycles after its
                          queue write. Both must be presented in r9 of their
                          own redirect, the first thread's one cycle ahead,
                          which shows the handshake order and the write at
                          the end of r6. In a second part thread 1 is
                          restored while another thread waits, that thread
                          is redirected again in the next cycle with the
                          write slot in its r1, and thread 1 must then go
                          first, both again in r9.
slot_wait_worst           Thread 0 runs alone under training updates every
                          third cycle, then threads 1 to 3 are enabled just
                          after its slot and redirects follow every sixth
                          cycle. Over ten offsets of the enabling write its
                          hand-overs must come at most 27 cycles apart (its
                          loop and the 23-cycle wait, with an empty port),
                          and 27 must be reached.
========================= ===================================================

Release 1.1 keeps the twelve runs and adds the cases of the predictor
controls to six of them, through patches in ``eco/eco1/`` that make applies
to a copy of the testbench and the reference model. The model takes a pair
of control bits for each entry, by the cycle in which the entry is written.
That cycle is not seen at the ports, so the model bounds it by a window and
accepts each pair that a switch inside the window allows. Where one thread
runs alone at an empty port with ``fetch_ready`` high, every entry is
presented three cycles after its write, and the pair is exact. The cases are
given in the next table. Sixteen faults of the new logic, each a patch
against the patched copy, are planted by sign-off's faults check, and the
testbench must catch each one.

========================= ============ ======================================
Case                      Run          Check
========================= ============ ======================================
controls_register         registers    Ones written to every bit read back as
                                       0x3F, writes without the byte 0 strobe
                                       change nothing, and a held read
                                       returns the value at its own address
                                       handshake while a write and the next
                                       address arrive.
controls_write_phase      review       One thread alone at the port: over
                                       eight offsets of its loop, entries up
                                       to c6 show the old pair and from c7
                                       the new one, for each bit, both, an
                                       enable written with bit 4 (c8), and an
                                       AXI reset alone.
static_direction_switch   collisions   Bit 4 set and cleared eight times with
                                       redirects and training running, and a
                                       counter trained while the bit is set
                                       decides later predictions.
stack_off_switch          return_stack Calls and returns with bit 5 set, then
                                       the returns after the clear checked
                                       exactly, without and with a redirect
                                       to an entry predicted with the bit set.
controls_reset_axi        reset_axi    Three AXI resets alone with both bits
                                       set and traffic running; ``CONTROL``
                                       reads 0x0F from release.
controls_reset_core       reset_core   A core reset alone with ``CONTROL``
                                       written and read during the reset and
                                       the sweep; the bits apply after it.
========================= ============ ======================================

The testbench has limits that are known and not closed. They are listed
below.

- A prediction is accepted against any table version from the one its
  thread used last to the newest one written, so a write slot one cycle
  late is seen only through its side effects.
- Return-stack checks loosen after a redirect. Addresses pushed by squashed
  predictions, and pops of entries never pushed, are accepted, so a wrong
  restored stack pointer shows only through later returns.
- The seven-cycle bound is checked at the port, not at the queue write in
  r6, and only with the thread enabled and fewer than 62 entries handed
  over. A violating redirect of the thread inside the window, which can
  delay the entry by a cycle, does not end the check. The write in r6 and
  the restored order are seen at the port only in ``restore_order_at_port``,
  where the port holds nothing else.
- The reset tests take the first clock edge after a reset pin falls as the
  edge at which it is seen, which holds only in zero-delay simulation. The
  requesters drop their valid signals when the pin falls, so no transfer is
  tried in the two cycles before the domain is in reset.
- The restored history after a redirect at the newest retired entry is
  checked through one counter group, so a wrong history with the same
  folded index would pass.
- Restarts before a first retire occur in the directed case only, not in the
  random redirect storms.
- The trained throughput is measured on one seed over 3,000 cycles with no
  mispredictions.
- The progress bound is checked as a hand-over gap, which allows six cycles
  of port delay, so in the random runs a wait of up to 29 cycles behind a
  fast port would pass. Only ``slot_wait_worst`` shows the 23-cycle wait
  itself.
- Outside controls_write_phase and stack_off_switch the model accepts
  either pair for an entry whose write window holds a switch of bits 5:4,
  so in mid-traffic a copy that switches one cycle late passes. The two
  faults that delay a copy are caught only by those two cases.
- A call or a return whose pair is in doubt near a switch of bit 5 leaves
  the stack pointer open, and the thread goes unchecked until a redirect
  from a known entry (three times in the reset_axi run). The pointer that an
  entry records is seen only through a redirect to that entry.
- The random run never sets bits 5:4, so the bits do not meet random
  enables, counter clears and redirect storms together.
- No run counts past 2^30 events, so bits 30 and 31 of the event counters
  and their wrap are not checked. A counter counts at most one event a
  cycle, so its bit 30 sets after 2^30 cycles, about a day of the testbench
  in Verilator, against 40 seconds for all twelve runs. The counters have
  no write path, and the sign-off command does not allow the testbench to
  reach inside the design to place a value near the top.

Speed grade 1.0 GHz
===================

This section is the plan of release 2.0, a second grade of the block at
1.0 GHz. It was written from a timing session of the released layout at
the grade's clock and from the grade's first netlist, before any layout of
the grade was judged.

Scope
-----

The grade re-implements the signed-off RTL of release 1.1 (``rtl/`` with
``eco/eco1/rtl.patch``, as ``make eco1-src`` builds it) with no RTL change,
on release 1.0's outline, pins and pin order, so that the core can take
either grade's abstract in the same slot. Only synthesis, sizing, SLVT,
clock placement and floorplan may close it. The grade starts from release
1.0's macro arrangement, and a macro moves only if a trial shows cause.
The grade's items are given in the table.

==================================== ==========================================
Item                                 Grade
==================================== ==========================================
Level and sign-off configuration     ``frogfish_1ghz``, ``signoff/frogfish_1ghz.toml``
Limits                               ``signoff/frogfish_1ghz.limits.toml``
Clocks, func mode                    ``core_clk`` 1000 ps, ``axi_clk`` 2000 ps, synchronous
Shift mode                           10 ns on both clocks, as release 1.0
Corners, uncertainty, derates        as release 1.0 (SS for setup, FF for hold,
                                     33 and 8 ps, 5% and 10% on the macros)
Port outside delays                  unchanged in ps: fetch 445, redirect 610,
                                     update 555, AXI4-Lite 890
Stage margins                        the project's fixed ones, as in the
                                     timing budgets above
Outline, pins, pin order             release 1.0's, held by a [frozen] table
                                     against release 1.0's final DEF
Constraints                          ``constraints/frogfish_1ghz_clocks.sdc``
                                     (the periods, set once),
                                     ``frogfish_1ghz_func.sdc``,
                                     ``frogfish_1ghz_views.sdc``; the
                                     interface file ``frogfish_ports.sdc``
                                     and ``frogfish_shift.sdc`` are shared,
                                     and the 900 MHz grade's periods are
                                     set once in ``frogfish_clocks.sdc``
Layout settings                      ``flow/frogfish_1ghz/``; macro
                                     arrangement and pin order are release
                                     1.0's files, and the layer table is
                                     release 1.0's but for M7's capacitance
Build folder                         ``build/frogfish_1ghz/``
Testbench                            release 1.1's, twelve runs with the same
                                     seeds and lengths, at a 1.0 ns period
==================================== ==========================================

Budgets at 1000 ps
------------------

After the 33 ps of setup uncertainty a register path has 967 ps. A port
path keeps inside the block what its outside delay and the uncertainty
leave, counted from the mean clock arrival at the registers. The registers
of port paths must lie within 50.0 ps of that mean (5% of the period,
against 55.6 ps at 1111 ps). The reset pins' bounds take the period from
the clock definitions, so they are 1000 ps and 2000 ps in the grade. Each
port's inside share and the worst slack of its class on ``place_4`` at
1000 ps are given in the table.

============== ========= ============ ============ =====================
Port           Outside   Inside at    Inside at    Worst slack of the
               (ps)      1111 ps      1000 ps      class on ``place_4``
                         (ps)         (ps)         at 1000 ps
============== ========= ============ ============ =====================
Fetch          445       633          522          +75.9 ps
Redirect       610       468          357          +40.3 ps
Update         555       523          412          +37.2 ps
AXI4-Lite      890       1,299        1,077        +322.0 ps
============== ========= ============ ============ =====================

The path classes of the loop come from a timing session of ``place_4``'s
final database and its OpenRCX parasitics at 1000 ps (SS, propagated
clocks, the grade's functional constraints): ``make grade-budget``, which
runs ``flow/lib/path_classes.tcl`` and sorts each endpoint's worst path into
the first class of ``flow/lib/path_classes.py`` that takes it.

The session runs in the router, whose timer reads a port budget on an
output otherwise than sign-off's timer. For the setup check of an output
the router takes the early clock arrival of the budgets' reference register
and gives back the clock reconvergence pessimism of the tree that it shares
with the launching register, while sign-off takes the late arrival with no
credit. Output paths therefore read lower in the session by the
register's early-to-late spread less that credit, 5 to 35 ps on the
grade's final database (``redirect_ready`` +49.2 ps against +69.4 ps at
sign-off, ``update_ready`` +76.1 ps against +96.3 ps). Input paths take the
late arrival in both, and the fetch port's class agrees within 0.7 ps. The
constraints as the session reads them equal sign-off's, and the same
script run in sign-off's timer on sign-off's database matches sign-off
within 0.3 ps on every endpoint, so the script is left as it is and its
output figures are the more cautious reading. Some register classes also
read lower in the session (P3 +82.0 ps against +88.6 ps), where the router
reports another worst path, and that difference was not traced.

========================================== ========= ========= ====== ======
Class                                      Endpoints Worst     Below  Below
                                                     (ps)      0      50 ps
========================================== ========= ========= ====== ======
fetch port, in and out                           249     +75.9      0      0
redirect port, in and out                         57     +40.3      0      1
update port, in and out                          101     +37.2      0      1
AXI4-Lite port, in and out                        83    +322.0      0      0
scan and test ports                               42    +158.0      0      0
axi_clk registers                                 60    +174.9      0      0
event counter carry                              914     -55.2     17     27
P0 table address and enables                      60     -10.7      2     19
table write data                                 512     +39.5      0      1
P1 table read                                    321     +71.5      0      0
queue macro inputs                               624     +58.3      0      0
queue macro read                                 808    +680.6      0      0
P2 stack top and next address                    212      +7.2      0     25
P3 thread state, stack and queue pointers      9,811     +56.1      0      0
fetch port registers                           1,151     +29.8      0     77
update, redirect and training registers          820     +41.7      0      1
configuration and other core_clk registers        43    +101.2      0      0
========================================== ========= ========= ====== ======

What each class needs:

- Event counter carry (``counts[64]`` to ``counts[95]``, -55.2 ps). The
  netlist of release 1.0 was mapped for 1111 ps. The carry must gain about
  105 ps to meet the placement margin of 50 ps, which is the work of
  synthesis at 1000 ps and of sizing and SLVT after placement.
- P0 table address (``write_pointer`` through the queue room, the arbiter's
  pick and the index hash to a counter macro's ``addr_in``, -10.7 ps). It
  needs about 60 ps for the placement margin: synthesis at 1000 ps, SLVT on
  the hash and the macros' late clock below.
- P2 (``p1_thread`` to the stack top, +7.2 ps), fetch port registers
  (``retire_pointer`` to ``output_payload``, +29.8 ps) and the redirect and
  update ready outputs (``tables_ready``, +40.3 and +37.2 ps) are short of
  the placement margin but met. Sizing and SLVT serve them.
- Every other class keeps 39 ps or more at 1000 ps as laid out for 1111 ps.

Intended fixes
--------------

1. Synthesis at the grade's clock, with the release's script and flow
   library, against the grade's functional constraints. The outline is
   fixed, so the starting-utilization target of 53% within one point leaves
   the grade's cells at most 3,527.4 um2, 168.2 um2 more than release 1.1's
   netlist at 1111 ps (3,359.2 um2). The first netlist at 1000 ps has
   18,783 instances and 3,380.0 um2 of cells, 53.28% on the fixed outline
   (``start_utilization`` on the netlist and release 1.0's floorplan DEF),
   so it is taken without a limit on its growth. Its estimate misses by
   40 ps on ``update_ready``, a port path that ``place_4`` keeps at
   +37.2 ps at 1000 ps, and layout judges it. SLVT stays out of synthesis.
2. Sizing and SLVT in the layout's repairs, by path class: the repairs of
   placement, the tree and global route already take SLVT cells, and the
   share is reported at each stage against the cap.
3. The table macros clocked later than their registers, the lever for P0.
   A macro clocked D later gives its address and enable paths D and takes
   D from its read paths and from the hold of its inputs. Each table
   macro's address comes through a 2:1 mux from the sweep
   (``u_thread_arbiter.sweep_row`` and the sweep flag ``tables_ready``), and
   its write data and enables come from the training registers
   (``u_btb.pending_*``, ``u_direction_table.pending_row``). At FF those
   short paths need the macro's 50 ps of hold derated by 10%, the 8 ps of
   uncertainty and the flow's 9 ps margin, 72 ps in all, and D more once
   the macro is late. Hold repair would put that delay on the mux-to-pin
   nets that P0 shares (design review SG-1), so the registers that launch
   those paths go on the late branch with the macros. A register joins the
   late branch only if the table macros are the reason for its short
   paths, and ``tables_ready`` stays on the register tree because it also
   drives the redirect and update ready outputs and the port handshakes.
   With the training registers late, the BTB read into
   ``u_btb.pending_second`` and the counter read into
   ``u_direction_table.pending_row`` keep their slack, so D is limited by
   the late registers' paths to the register tree (setup), by the register
   tree's short paths into them (hold at FF) and by the macros' reads into
   the way type and counter group registers (517 ps and more on
   ``place_4``). The lever is judged on P0 after hold repair, with the hold
   buffers on the table macros' inputs counted and D measured at SS,
   against a layout without it, and dropped if it does not help.
4. The last violations on the routed database by the flow's ECO stage,
   scripted in ``flow/frogfish_1ghz/eco.tcl``.

A path class that does not close after three different, well-founded
attempts is listed in ``signoff/pending`` with its best figure, what limits
it and the RTL change that it would need. That change is not made in the
grade.

Macro clocking
--------------

The queue macros stay two tree levels ahead of their registers, as in
release 1.0: their inputs keep +58.3 ps at 1000 ps on ``place_4``. The
table macros keep their registers' clock unless item 3 above earns its
place.

SLVT and congestion
-------------------

At most 28% of instances may be SLVT. The share counts logic cells and
macros, and leaves out taps, fill and decap, whose SLVT flavours would
otherwise dilute it. ``place_4`` used 6.31% (1,514 of 23,989 instances by
the project's check ``slvt_share``), all from timing repair after
placement. The flow's stage reports divide by every instance and read
lower.
An SLVT swap keeps the cell's footprint, so it costs leakage but no area
and no routing, while upsizing and buffering cost both. The south side, with the
285 port pins, the read-ahead buffers and the queue row's pin channels, is
where congestion would show first, and ``place_4`` left no global-route
overflow there. The grade prefers SLVT swaps to upsizing on the classes
above and judges the south side at placement and global route from the
congestion map before timing repair grows cells there.

Power and IR drop at 1 GHz
--------------------------

The block's power at TT on the workload was 81.9 mW at 900 MHz on
``place_4``. Leakage at TT is small, so the figure scales with the clock to
about 91 mW at 1 GHz before any SLVT that the grade adds. Static drop
scales the same way, from 2.21% to about 2.46% on the worse rail. The
limit of 3% per rail covers the drop from the bump pads to the cells, as
the integration notes state, and drop in the bumps and package comes on
top at the chip. The SRAM power figures for the drop analysis are the
900 MHz estimates scaled by the clock and rounded up: 1.67, 2.78 and
1.12 mW. Power has no limit and is reported at 1 GHz on the workload.

Outcome
-------

The grade was closed by synthesis at 1000 ps and the flow's repairs alone,
on release 1.0's macro arrangement and clock tree settings. Every path
class of the table above closed with positive slack at sign-off, and P0
kept more than the placement margin. The table macros' late branch was
tried and dropped, because P0 already had that margin without it and the
branch cost more hold buffers than it saved (SG-1). The clock tree stage's
repair ended under its 30 ps margin on the layout handed over, and the
global route stage met its 15 ps. M7's capacitance in
the layer table is the grade's own, since the grade's M7 wires read about
10% less than release 1.0's. The trials, the layout handed over (E) and
its sign-off are in ``runs/grade_1ghz.rst``.

Spare cells
===========

This section is the plan of the spare base, ``frogfish_1ghz_spares``,
which lays the 1.0 GHz grade's synthesized netlist out again with spare
cells in its base layers, so that a later change of function can be made
by metal and via masks alone. It was written before the first layout of
the spare base was routed or judged, from the placement step's own
figures on the grade's floorplan.

Scope
-----

The spare base takes release 2.0's netlist unchanged, with the grade's
constraints, settings, outline, pins and pin order. Its sign-off
configuration, ``signoff/frogfish_1ghz_spares.toml``, includes the locked
limits of the grade unchanged and holds ports, pins, pin order and outline
to release 1.0's final DEF, as the grade's does. Its settings are in
``flow/frogfish_1ghz_spares/``, which equal the grade's but for the spare
cells and the port-buffer hold, and its build folder is
``build/frogfish_1ghz_spares/``. Two more settings came from the first
layout and are given under "Outcome" below. Releases 1.0, 1.1 and 2.0 name no spares in
their settings and get none.

Cluster
-------

A cluster holds the cells in the table, all RVT. Each input is tied to the
level given, by one tie-low and one tie-high cell of the cluster's own, so
that every output is static, and every output is left open. An input sits
at the level that lets a change use a subset of the inputs (high on a
NAND2, low on a NOR2), and an AOI22 or OAI22 at the level that makes it
inert. The flop is the scan flop that the flow maps every register to.

============== ======== ==================== ============ ================
Cell           Count    Inputs tied          Output       Width (um)
============== ======== ==================== ============ ================
INVx2          2        A low                high         0.216
BUFx4          1        A low                low          0.378
NAND2x1        2        A, B high            low          0.324
NOR2x1         2        A, B low             high         0.324
AOI22x1        1        all low              high         0.540
OAI22x1        1        all high             low          0.540
XOR2x2         1        A, B low             low          0.594
SDFHx1         1        D low                on a chain   1.350
TIELOx1        1        none                 low          0.162
TIEHIx1        1        none                 high         0.162
============== ======== ==================== ============ ================

The eleven spare cells of a cluster are 5.13 um wide, 1.385 um2, and
1.473 um2 with the two tie cells. The BUFx4 drives a long ECO net, and the
AOI22 and OAI22 make a register's write multiplexer or a gated term in one
stage.

Grid and count
--------------

The clusters stand on a grid of 20.0 um by 16.0 um from the core's lower
left corner. A grid point that falls on a macro or its 2 um halo moves to
the nearest free one-row strip within half a pitch, or is dropped. Logic
cells that are then farther than 20.0 um from every cluster get a cluster
at the free strip nearest them; on the grade's floorplan these are the
queue macros' pin channels, which are 5 um wide between their halos and
hold no cluster. On the grade's global placement the grid gives 38
clusters and the cover step one more (at 78.4, 12.7 um, below the queue
row), 39 clusters in all: 429 spare cells, 2.3% of the 18,769 cells of the
synthesized netlist without its macros, with every logic cell within
19.4 um of a cluster.

The rule covers the logic that a change of function reconnects: the cells
of the synthesized netlist as the repairs leave them. The hold buffers,
repeaters and macro clock buffers that the flow adds later are outside it.
Most of these stand in the 4 um channels between the counter macros and
the BTB columns, on the table macros' inputs, up to about 33 um from a
cluster. A change there would fall in the P0 cycle, which has no room for
a spare stage in any case (design review SP-1 and SR-4).

Area and congestion
-------------------

The netlist is unchanged, so the starting utilization is release 2.0's
53.28%. The spares and their ties take 57.4 um2, 1.7% of the netlist's
3,380.0 um2, and raise the placed density of the standard-cell area
(12,913 um2 between the macros) by 0.44 points. A cluster routes only its
tie connections inside a one-row strip of 5.5 um, so it adds almost no
routing demand. The south side, with the 285 port pins and the queue row's
pin channels, gets the grid's lowest row and the cover cluster below the
queue row, and is judged at placement and global route from the congestion
map as for the grade.

Flops, clocks and chains
------------------------

A spare flop can serve only a register of its own clock. Each cluster's
flop takes the clock of most of the 16 registers nearest to it, and at
least three take ``axi_clk``, chosen nearest the ``axi_clk`` registers of
the AXI4-Lite slave and the configuration registers. On the grade's
placement this gives 36 ``core_clk`` and 3 ``axi_clk`` flops. A flop's
clock pin is placed on its clock's root net before the tree is built, so
the tree puts it on a free-running leaf, never behind a clock gate. The
flops are stitched into the chains of their clock with the other flops, by
location, so a flop that a change takes stays on its chain and the chains
need no new link. No spare flop ends a chain, because a change can make one
a register without reset.

Keeping repairs off the spares
------------------------------

Every spare gate and tie cell is dont_touch from the moment it is
inserted, so no repair sizes, moves, buffers or removes it, and the tie
fan-out repair leaves the clusters' ties shared. A dont_touch flop stops
the tree builder, so the spare flops are dont_touch from placement's
repairs onwards except while the tree is built and the chains are
reordered after it. Legalization may shift a cluster's cells by a few
sites. The spare base's ECO stage runs no repair.

Port buffers
------------

Setup repair at placement rebuilt the logic behind ``fetch_ready`` with
its port buffer in it in release 2.0, and the routed layout needed a port
repair. The placement stage can now hold every port buffer as soon as it is
inserted. The hold makes each port buffer dont_touch and sets the
optimizer to keep a buffer behind every port through all later repairs,
because the repairs remove or rebuild a dont_touch port buffer all the
same, as the first spare layout showed on ``fetch_ready``. The hold is off
by default and on in the spare base's settings, so that the released
settings stay as they are, and the spare base's ECO stage has no port
repair.

Outcome
-------

The spare base was laid out twice from the same netlist and spare step
(``runs/spares.rst``). The first layout lost ``fetch_ready``'s port buffer
to setup repair at placement although the buffer was dont_touch, so the
hold now also sets the optimizer to keep a buffer behind every port. Its
queue macros' clock buffers, two tree levels ahead as in the grade, landed
on the root net of this tree, which spread the registers' arrivals and
grew every hold class, so the spare base clocks the queue macros one level
ahead. Its tree stage ended at +7.0 ps of setup, below the 30 ps margin,
because hold repair after setup repair put buffers on P0's table address
paths, so the spare base's tree stage repairs setup once more after hold
repair (``cts_setup_after_hold``). The second layout's tree stage ended at
+60.0 ps, and its hold buffers fell from 2,908 to 2,181. On it one shift
link read 9.7 ps worse in hold at sign-off than at global route, over the
9 ps margin, so the spare base's global route keeps 10 ps, and the third
layout, rebuilt from global route, is the one handed over.

Derivative for an east-facing slot
==================================

A second floorplan of the core puts the fetch unit east of the predictor.
Release 3.0, ``frogfish_east``, is the block for that slot: release 2.1's
function at the 1.0 GHz grade's clocks, with its pin wall on the east edge,
a new outline and a macro arrangement laid out again from the data flow.
This section is its plan. Its positions are those of the floorplan that
``flow/frogfish_east/floorplan.tcl`` builds, written before any layout of
the derivative was judged.

Scope
-----

The derivative takes release 2.1's function with no RTL change: ``rtl/``
with ECO 1's and ECO 2's patches, the sources that ``frogfish_eco2`` was
proved against, synthesized at 1000 ps and 2000 ps. Its netlist is
``build/frogfish_eco2/1_synth.v``, with 18,789 cells, 3,380.4 um2 of cells
and 7,490.6 um2 of macros. Clocks, modes, port budgets, uncertainty, OCV
and the stage setup margins are the 1.0 GHz grade's. The global route stage
keeps 12 ps of hold, 15 ps on port paths, 3 ps more than the grade, for
the reason given under "Hold buffers" below. Spare cells and the
port-buffer hold are the spare base's, on a grid over the new outline.

The derivative departs from three items of the block's floorplan
requirements, which describe the first slot: its bus pins stand on the
east edge, not the south, and run from south to north, and its outline has
its long edge east. The north edge keeps the AXI4-Lite, clock and test
pins. Its locked limits bound the die by release 1.0's area with the long
edge east.

The settings are in ``flow/frogfish_east/``, which take the spare base's
clock tree settings and a layer table refitted to the derivative's own
layouts (``doc/layer_correlation_east.rst``), and the build folder is
``build/frogfish_east/``. The sign-off configuration,
``signoff/frogfish_east.toml``, includes the locked
``signoff/frogfish_east.limits.toml``. It has no [frozen] table, because no
earlier level shares the derivative's outline or pins.

Outline
-------

At 53% the netlist needs a core of 20,511 um2. With the core 113.4 um wide,
as tall as release 1.0's, that is 670 rows (180.90 um) and a die of
115.56 x 183.06 um, 21,154 um2, over the limit of 21,043 um2. The outline
is therefore derived from the die limit. Release 1.0's core is turned a
quarter turn and cut to whole rows, 2,100 sites of 0.054 um by 666 rows of
0.27 um, with the released 1.08 um margin to the die edge. The figures are
given in the table, and the starting utilization is the floorplan's
report.

==================== ========================================
Figure               Value
==================== ========================================
Core                 113.400 x 179.820 um
Core area            20,391.6 um2
Die                  115.560 x 181.980 um
Die area             21,029.6 um2
Aspect ratio         0.631 (1.59:1, long edge east)
Starting utilization 53.31%
==================== ========================================

Each further 20 um2 of cells adds about 0.1 point. The starting
utilization is held within one point of 53%, which allows 3,520.9 um2 of
cells, 140.5 um2 more than the netlist has.

The released outline keeps the core's north edge on a step of eight rows
(2.16 um) from the die origin, so that a macro flush north keeps its pins
on the 0.048 um grid of the M4 tracks. At 666 rows the north edge lies at
y = 180.90 um, off that grid. The derivative therefore takes a row step of
one row, and its floorplan script snaps every macro origin to the track
grid. A macro within one track step (0.048 um) of a core edge counts as
flush with it (``macro_flush_gap``).

Pins
----

The fetch, redirect and update buses face the fetch unit on the east edge.
The AXI4-Lite port, clocks, resets and test pins stand on the short north
edge, and the west and south edges carry none. The plan is given in the
table, with spans in die coordinates.

====== ===== ===== ===========================================================
Edge   Layer Pins  Order and spacing
====== ===== ===== ===========================================================
East   M4    285   ``fetch_*``, ``redirect_*``, ``update_*``, from south to
                   north, from 2 um inside each core corner, 0.617 um apart
North  M5    152   AXI4-Lite ports, ``core_clk``, ``axi_clk``,
                   ``core_rst_n``, ``axi_rst_n``, ``scan_en``,
                   ``test_mode``, ``scan_in``, ``scan_out``, from
                   x = 46.5 um (2 um east of the BTB column) to 2 um inside
                   the north-east corner, 0.434 um apart
====== ===== ===== ===========================================================

Each group keeps the order in which its ports are declared, and buses run
least significant bit first. The east edge is release 1.0's south wall
turned a quarter turn counter-clockwise, so the fetch bus starts at the
south end. The fetch pins run from y = 3.4 to
71.2 um, the redirect pins from 71.9 to 106.4 um and the update pins from
107.0 to 178.6 um. The pin order file is generated from the settings' pin
plan by ``flow/frogfish_east/pin_order.tcl`` at the floorplan stage.

Macro arrangement
-----------------

Data flows from the table macros in the west, through the prediction logic
and the queues, to the east pins. The macros keep their signal pins on
their long vertical edge, on M4, so each stands unrotated (R0) or mirrored
about its vertical axis (MY). The table macros' 336 um of height
(2 x 84 + 4 x 42 um) needs two 16.72 um columns at any grouping in a
179.82 um core. ``flow/frogfish_east/floorplan.tcl`` places the macros as
the next table gives, with origins in die coordinates. The queue threads
stand at y = 1.104, 30.096, 59.088 and 88.080 um.

======================================= ====== ========= ==========
Macro                                   Orient x (um)    y (um)
======================================= ====== ========= ==========
``u_direction_table.g_macro[0]``        MY     1.080     96.864
``u_btb.g_way[0]``                      MY     27.800    138.864
``u_btb.g_way[1]``                      MY     27.800    95.904
``u_btb.g_way[2]``                      MY     27.800    44.064
``u_btb.g_way[3]``                      MY     27.800    1.104
``u_direction_table.g_macro[1]``        MY     1.080     1.104
``u_target_queue.g_thread[t].u_low``    MY     78.710    by thread
``u_target_queue.g_thread[t].u_high``   R0     92.070    by thread
======================================= ====== ========= ==========

The table macros form two groups flush with the west edge, one flush north
and one flush south. Each group is a counter macro and, behind a 10 um
channel, a column of two BTB ways, all with their pins facing east toward
the prediction logic. A counter channel is closed at one end by the core
edge, so a cell placed in it can only be served by a spare cluster in it.
At 10 um a cluster (5.5 um) fits between the 2 um halos, where 8 um left
4 um. The ways of a column stand 0.96 um apart, because a way's lowest pin
lies 0.048 um above its edge, too near the M4 blockage of an abutting
macro. The BTB columns of the two groups are 9.84 um apart. The queue
macros stand in two columns flush south, by thread from south to north, at
least 0.96 um apart with each row on the track grid, up to y = 116.08 um.
Each thread's low half (pins east) and high half (pins west) face each
other across a shared 5 um channel, and the east column ends 14.05 um from
the east edge.

The width across the core from west to east is given in the table. The
floorplan script adds up the budget column before it places a macro and
stops if the sum exceeds the core width.

=================================== ===================== ==========
Band                                Budget (um)           Placed (um)
=================================== ===================== ==========
Counter macro                       16.72                 16.72
Channel, counter to BTB column      10.00                 10.00
BTB column                          16.72                 16.72
Pin room east of the BTB column     5.00                  5.00
Prediction band                     at least 20           25.19
Gap west of the queue columns       4.00                  4.00
Queue columns and shared channel    21.72                 21.72
Port band                           14.00                 14.05
Total                               at most 113.40        113.40
=================================== ===================== ==========

The port band is the wider of its 9 um minimum and the 14 um macro edge
gap. With the prediction band at its 20 um minimum the budget adds up to
108.16 um, so 5.24 um are left, all in the prediction band. Against the
first arrangement, the counter channels took 4 um of that and the queue
columns' outer channels gave 2 um back, since the east column's outer side
is the port band and the west side needs only the halos and a gap.

No placement region is set, and global placement is judged for where the
logic settles. The prediction logic (arbiter, thread state, index hash, tag
compare, first-taken select, next-address mux and return stacks) belongs
between the table groups and the queue columns. The read-ahead buffers,
fetch output registers and redirect and update port registers belong in
the port band beside their pins. The AXI4-Lite slave, configuration
registers, event counters and reset synchronizers belong under the north
edge, above y = 116 um and east of the table macros, beside their pins.

Macros sit flush with the core edge or at least 14 um from it, so that no
short row loses its taps. Every macro has a 2 um halo, and the two counter
channels and the queue columns' shared channel get soft placement
blockages. Below y = 116 um, wires between the port band and the
prediction band cross the queue columns on M6, the one horizontal signal
layer that the macros leave free, or pass north of them. Congestion there
is judged at placement and global route before timing repair grows cells.

Power grid and IR drop
----------------------

The grid is the released levels' on the new outline: M1 and M2 rails,
straps on M5 (0.12 um wide, 2.7 um pitch), M6 (0.288 um, 5.4 um), M7
(0.544 um, 10.8 um) and M8 (1.6 um, 10.0 um), and M9 straps 1.6 um wide,
seven of each rail to a bump pitch, the rails interleaved. M8 and M9 carry
power only, and the grid crosses every macro. The queue macros keep their
orientation in the columns, so three M5 straps of each rail still cross
each of them.

Static drop is judged against feed points on the M9 straps under the
assumed bump map. Each rail's bumps stand on a 50 um grid of 16 um pads in
die coordinates, the first VDD bump at (12.5, 12.5) um and the first VSS
bump at (37.5, 37.5) um. Feed points belong to an outline, so the same
generator writes the derivative's for its core
into ``signoff/frogfish_east_power.toml`` (``make power-sources``), and
the released levels keep theirs in ``signoff/frogfish_power.toml``.
Over this core it finds 12 VDD bumps (x = 12.5, 62.5 and 112.5 um by four
rows, 96 feed points) and 6 VSS bumps (x = 37.5 and 87.5 um by three rows,
54 feed points), the same counts as over release 1.0's core. The SRAM power
for the analysis is the grade's, 1.67, 2.78 and 1.12 mW for the 256x64,
256x128 and 64x64 macros, and the limit is 3% per rail.

Clock trees
-----------

Each clock has one tree, built with the spare base's clock settings. The
macros' clock pins hang on the register tree, with the queue macros one
tree level ahead of their registers, and ``axi_clk`` is balanced to
``core_clk`` at the registers. The clock pins follow the AXI4-Lite pins on
the north edge, at x = 92.7 um (``core_clk``) and 93.2 um (``axi_clk``). The far end of the port band, at the south-east
corner, lies about 181 um south and 22 um east of them. In release 1.0 the
far end lay 114 um south and 106 um west of the clock pins, so the trunk
to the port registers is about as long as before (203 um against 220 um).
The port registers' clock arrival and the port skew are judged against the
grade's, with port skew limited to 50.0 ps (5% of the period).

Scan chains
-----------

The block keeps 20 chains, separated by clock domain, of at most 512 flops
each. They are stitched by location after the spare step, so the spare
flops are on them. After the tree the flops of each clock's chains are
dealt out again leaf by leaf, as the next section gives, and every link
between two leaves gets a lock-up latch. The reset synchronizers stay
plain flops.

Hold buffers
------------

The spare base's handed-over layout (S3, ``runs/spares.rst``) has 2,185
hold buffers among its 24,904 placed cells: 717 on shift links, 692 on
table macro inputs, 570 on port paths and 206 others. The derivative plans
each class at its cause rather than repeating it, and its run record gives
the counts by class against these.

Shift links are ordered within clock leaves after the tree. Each chain
keeps its first and last flop and its length, and the flops between are
dealt out among the chains of their clock leaf after leaf, the leaves in
nearest-neighbour order, so that a leaf joins as few chains as it can. A
link that must still cross leaves gets a lock-up latch (``DLLx1``,
transparent while its clock is low) clocked by the launching leaf, named
``lockup_<n>``. The capturing flop then sees the new value half a shift
period after the launching edge, 5 ns at 10 ns, which covers the skew
between leaves without hold buffers. The number of latches is about the
number of leaves. The technology set-up bars latches from synthesis and
the repairs, so the chain step inserts them by name. The latches come
after the placed netlist that is proved equal to the RTL and drive SI
pins only. Sign-off times them in shift mode (setup and hold of every
latch and of the SI pin behind it), its structure check takes them by an
``[[allow]]`` entry of the derivative's configuration, and the scan shift
simulation shows the chains connected through them. The simulation gives
every sequential cell the same clock-to-output, so it cannot tell a latch
of the wrong polarity, and the timing is the cover for that.

The table macros need about 72 ps of hold at their inputs at FF, as derived
for the grade, against about 25 ps of clock-to-output and short wire from
a launching flop. Clocking them about 47 ps earlier at FF to cover it would
cost P0 an estimated 75 ps at SS, and P0, which ends on a counter macro's
address pin, had +73.5 ps on the spare base. The table macros therefore
keep the clock arrival that P0 needs, and hold repair pads their inputs.
A delay on the launch side (design review SG-1) is taken only where P0
would keep its slack after it, and P0 is judged after hold repair at
global route. No launch-side delay is scripted: the short paths into the
address and enable pins (the sweep row and the update write request)
share the last gate and net with P0, so a delay ahead of that gate would
need a netlist change, and P0 keeps its setup margin after hold repair
without it (run record).

The flow library can also take every hold buffer of the tree stage out at
global route and repair hold again on the global-route wires, followed by
a setup repair, so that only the buffers that those wires still need stay
(``grt_hold_rebuild``). On the derivative this added port-path buffers,
and with the lock-up latches it cost P0 8 ps, so the derivative leaves it
off (run record).

Port paths keep their hold buffers for a reason of their own. An input's
minimum outside delay is 0, while the registers behind it are clocked
after the tree's insertion delay, about 70 ps at FF, so every input needs
that much delay in front of its first register. The other class holds
short register paths between leaves.

The global route stage keeps 12 ps of hold, and port paths 3 ps more. A
shift link read 9.7 ps worse at sign-off than at global route on the
spare base and 10.0 ps worse on ECO 2 (``runs/eco2.rst``), and the margin
keeps 2 ps of room above that reading instead of matching it.

Path classes
------------

The prediction band spans x = 49.5 to 74.7 um and the port band
x = 100.4 to 114.5 um. The classes that the arrangement moves
are given in the table. A port class's budget is its outside delay in the
1000 ps or 2000 ps period and the inside share that the grade's timing
budgets derive.

================= ============================ ================= ===============
Class             Between                      Distance (um)     Budget
================= ============================ ================= ===============
P0 table address  prediction band and the      5 to 56 in x,     one cycle,
                  counter and BTB address      pins over         967 ps
                  pins (x = 17.8 and 44.5)     y = 39 to 179
Table training    update pins (y = 107 to      73 to 98 in x,    one cycle a
                  179) and the south group's   21 to 178 in y    stage
                  pins (y = 1 to 86)
Fetch port        queue columns' pins          8 to 27 in x,     445 ps outside,
                  (x = 87.1 and 92.1) and the  up to 110 in y    522 ps inside
                  port band
Redirect port     redirect pins (y = 72 to     42 to 68 in x     610 ps outside,
                  106) and the prediction band                   357 ps inside
AXI4-Lite port    north pins (x = 46.7 to      up to 65 in y     890 ps outside,
                  92.3) and the registers                        1,077 ps inside
                  under them
================= ============================ ================= ===============

Table training is the update port's training writes and the counters'
read-modify-write. It spans 94 to 275 um (x plus y) from the update pins to
the far group's pins, as it did from release 1.0's update pins to its west
group. The two counters' address pins are 95.8 um apart vertically,
against 146.5 um horizontally in release 1.0. Every class is timed at
placement against the placement margin and judged after hold repair at
global route, where the hold buffers on shared paths are in.

Verification and sign-off
-------------------------

The derivative's placed netlist, with its spares and chains, is proved
equal to ECO 2's RTL. The whole sign-off runs on its configuration, and
only SIGNOFF PASS signs it off. The project's checks run on its layout:
``slvt_share``, ``wire_cap_correlation``, ``stage_margin``,
``start_utilization``, ``scan_shift``, ``xprop_reset``, ``spare_set`` and
the floorplan and pin order check, which must read the edges and pin sides
from the derivative's settings. The spare grid is 20.0 x 16.0 um over the
new outline, and a cluster is added wherever a logic cell is more than
20.0 um from one. Releases 1.0, 1.1, 2.0 and 2.1 stay buildable from the
same checkout with identical DEFs.

Derivative with 128-entry fetch-target queues
=============================================

A server core with a longer fetch-ahead wants each thread's fetch-target
queue twice as deep, so that the predictor can hold up to 127 unretired
fetch blocks of a thread ahead of a stalled fetch unit. Release 4.0,
``frogfish_queue128``, is that derivative: release 2.1's function with
128-entry queues in the kit's ``fakeregfile_128x64`` register files, at
the 1.0 GHz grade's clocks, with spare cells, in its own outline for the
south-facing slot. It is the first level with other memories. This
section is its plan, written from the derivative's first synthesized
netlist and first floorplan before any layout of it was judged.

Scope
-----

The sources are ``rtl/`` with ECO 1's and ECO 2's patches and then
``derivatives/queue128/rtl.patch``, applied by make to a copy in
``build/queue128/src``. The model and the testbench take the same order of
patches with the derivative's ``model.patch`` and ``tb.patch``. ``rtl/``,
``eco/`` and the testbench in ``tb/`` are not edited. Clocks, modes, port
budgets, uncertainty, OCV, the stage setup margins and the hold margins
are the east-facing derivative's, which are the 1.0 GHz grade's with 12 ps
of hold at global route. Spare cells, the port-buffer hold and the chains
dealt out by clock leaf with lock-up latches are the east-facing
derivative's.

The derivative departs from one item of the block's requirements, which
describe the 64-entry queue: its queues hold 128 entries in two 128x64
two-port macros, not 64 entries in two 64x64 macros. The interface
document gives the widths and limits that change with it, once, in its
section on release 4.0.

The settings are in ``flow/frogfish_queue128/``, the build folder is
``build/frogfish_queue128/`` and the sign-off configuration,
``signoff/frogfish_queue128.toml``, includes the locked
``signoff/frogfish_queue128.limits.toml``. It has no [frozen] table,
because no earlier level shares its outline or macros.

Function
--------

Each thread's queue has 128 entries in two ``fakeregfile_128x64`` macros,
bits 63:0 and 127:64, and the entry layout is unchanged. The queue index
is 7 bits on the three ports and in every register that holds one, and the
queue pointers carry one more wrap bit, 8 bits. A thread's queue holds at
most 127 unretired entries (``QUEUE_ENTRIES`` - 1) and the fetch port
hands over at most 126 of them (``HANDOVER_LIMIT``, ``QUEUE_ENTRIES`` -
2), both from the package. The slot after the last unretired entry keeps
the newest retired entry, and a redirect at the last entry handed over
still leaves one free entry for the thread's first new prediction, so the
seven-cycle redirect bound holds in a full queue. A limit of 127 handed
over would leave the queue full after such a redirect until an update
retires an entry.

Everything else is release 2.1's: the register map, the event counters,
``CONTROL`` with bits 6:0, the reset behaviour, the redirect and update
sequences and their timing, the seven-cycle redirect bound and the
four-thread throughput of at least 98% on the sustained workload. No
parameter of the released RTL changes. A redirect or update that names an
entry outside the handed-over range is treated as in release 2.1 at every
index.

Changes to the sources
----------------------

Before the patch was written the RTL was searched for every literal that
holds a queue depth, an entry index width or a width derived from them
(the numbers 6, 62, 63, 64, 101, 107, 127 and 128 and the ranges ``[5:0]``
and ``[63:0]``). The RTL patch changes the items of the table, and
nothing else. Every other width follows from ``QUEUE_ENTRIES``,
``ENTRY_BITS``, ``QUEUE_POINTER_BITS`` or ``HANDOVER_LIMIT`` in the
package.

=============================== ============================== ==============================
Item                            Release 2.1                    Derivative
=============================== ============================== ==============================
``QUEUE_ENTRIES``               64                             128
``ENTRY_BITS``                  6                              7
``PAYLOAD_BITS``                107, a literal                 ``PAYLOAD_INDEX_LSB`` +
                                                               ``ENTRY_BITS``, 108
``fetch_entry``,                ``[5:0]``                      ``[6:0]``
``redirect_entry``,
``update_entry``
Queue wrapper                   ``regfile_64x64``              ``regfile_128x64`` on
                                                               ``fakeregfile_128x64``
=============================== ============================== ==============================

``PAYLOAD_BITS`` is the one width that held the index width as a number.
Left at 107, the index field ``[PAYLOAD_INDEX_LSB +: ENTRY_BITS]`` would
reach bit 107 of a 107-bit payload, so entries 64 to 127 would leave the
fetch port with bit 6 lost. The comments that gave the limits as 62 and 63
now name the package constants. The model and the testbench were searched
in the same way, and their patches replace each literal queue depth, limit
and index width by the package's constants. The new behavioural model
``fakeregfile_128x64.v`` uses the LEF's pin names, as the other macro
models do.

Outline
-------

The derivative's first synthesized netlist, at 1000 ps with the release's
script, has 18,927 cells, 3,413.8 um2 of cells and 7,865.1 um2 of macros
(LEF footprints), 33.4 um2 and 374.5 um2 more than release 2.1's. At 53%
that needs a core of 21,281 um2. At 1.6:1 with the long edge south, and
with the core's north edge on the eight-row step of the released levels,
the core is 428 rows of 0.27 um by 3,411 sites of 0.054 um, with the
released 1.08 um margin to the die edge. The figures are the floorplan's
report.

==================== ========================================
Figure               Value
==================== ========================================
Core                 184.194 x 115.560 um
Core area            21,285.5 um2
Die                  186.354 x 117.720 um
Die area             21,937.6 um2, limit 22,000 um2
Aspect ratio         1.594, long edge south
Starting utilization 52.99%
==================== ========================================

The outline leaves 62.4 um2 of die under the limit, about 34 um2 of cells
at 53%. A larger netlist would keep the outline and raise the starting
utilization, which the project holds within one point of 53%.

Pins
----

The pins follow release 1.0's plan and order rule: the fetch, redirect and
update buses on the south edge, and the AXI4-Lite port, clocks, resets,
scan and test pins on the north edge between the BTB columns, both on M5.
Each group keeps the order in which its ports are declared, and buses run
least significant bit first from west to east. The pin order file is
generated from the patched top and the settings' pin plan at the
floorplan stage, so it holds all 288 south ports. The figures of the first
floorplan are given in the table.

====== ===== ===== ===========================================================
Edge   Layer Pins  Span and spacing
====== ===== ===== ===========================================================
South  M5    288   x = 3.372 to 182.940 um, 0.624 um apart and 0.672 um
                   at ten track snaps: fetch to 72.8 um, redirect 73.5 to
                   109.1 um, update from 109.7 um
North  M5    152   x = 44.844 to 141.516 um, at least 0.624 um apart
====== ===== ===== ===========================================================

Macro arrangement
-----------------

The arrangement of release 1.0 is kept and checked again for the taller
queue row. The floorplan script finds the macros of each role by the
settings' masters (``macro_roles``) and places them as the table gives,
with origins in die coordinates.

======================================= ====== ========= ==========
Macro                                   Orient x (um)    y (um)
======================================= ====== ========= ==========
``u_direction_table.g_macro[0]``        MY     1.080     32.640
``u_direction_table.g_macro[1]``        R0     168.554   32.640
``u_btb.g_way[0]``, ``g_way[1]``        MY     25.800    74.640,
                                                         31.680
``u_btb.g_way[2]``, ``g_way[3]``        R0     143.834   74.640,
                                                         31.680
``u_target_queue.g_thread[t].u_low``    MY     50.328 +  15.120
                                               21.72 t
``u_target_queue.g_thread[t].u_high``   R0     63.688 +  15.120
                                               21.72 t
======================================= ====== ========= ==========

The counter macros stand at the west and east core edges and the BTB
columns inboard behind 8 um channels, all flush north, so the counters end
31.56 um and the BTB columns 30.60 um above the south edge. The queue row
is 86.88 um wide (four threads of two 8.36 um macros and a 5 um channel)
and stands between the BTB columns, which are 101.31 um apart, with
7.81 um on the west side and 6.63 um on the east side for the lower ways'
pins. Centred, the row would leave 7.22 um a side, but the first layout
showed that it then put an M5 strap 0.27 um inside a queue macro's pin
edge, and the router left 226 violations at those pins. The row therefore
keeps release 1.0's phase against the 2.7 um strap pitch
(``queue_row_grid``, 0.648 um from the core edge), 0.594 um east of
centre. The 128-entry macro's power stripes on M4 start 0.024 um from its
signal pins, against 0.072 um in the 64-entry macro, so its pins leave the
router less room. The row starts 14.04 um above the south edge, on the M4 track
step, and at 33.6 um tall reaches 47.64 um, 5.6 um higher than release
1.0's row. It rises 17.0 um beside the lower ways and stays 25.9 um below
the upper ways (73.56 um). The middle band for P1, P2 and the thread state
is 67.92 um tall between the row and the north edge, against 71.35 um in
release 1.0. The port band under the row keeps its 14 um. The floorplan
script stops before placement if a side gap holds less than two halos and
1 um for pin wires (release 1.0 has 5.06 um), or if the row rises beside
the lower ways over more than half their height (release 1.0 13.60 um,
the derivative 17.04 um of 42 um), so that most of their pins face the
side gaps and the middle band.

Macro masters
-------------

The released scripts named the three masters of release 1.0. Each of them
now takes its masters from the level's settings, and the released levels
keep their lists as defaults, so their DEFs and sign-off figures do not
move.

==================================== =========================================
Where                                Source of the masters
==================================== =========================================
Technology set-up                    ``macro_masters=`` of
                                     ``flow/tech/make_tech.tcl``; the
                                     derivative has its own set-up in
                                     ``build/tech_queue128/``
SRAM derate of the constraints       ``frogfish_macro_masters``, set by
                                     ``constraints/frogfish_queue128_*.sdc``
                                     ahead of the shared files
Sign-off macro models                ``signoff/frogfish_macros.toml`` for
                                     the released levels, the derivative's
                                     own entries in its configuration
Floorplan and its check              ``macro_roles`` of the level's settings
Pin order                            ``pin_order_sources`` of the settings,
                                     the patched top
==================================== =========================================

The queue macros take the 10% derate of the SRAMs. At 5% their 218 ps
clock to output would be timed 10.9 ps short.

Power grid and IR drop
----------------------

The grid is the released one on the new outline. The feed points come from
the generator of the released levels (``make power-sources``) for the
derivative's core, in ``signoff/frogfish_queue128_power.toml``: 12 VDD
bumps with 96 feed points and 6 VSS bumps with 54, as over release 1.0's
core. SRAM power for the analysis is 1.67 and 2.78 mW for the table
macros and 1.34 mW for each ``fakeregfile_128x64``, the 64x64 estimate
scaled by the footprint and the clock, an estimate. Three M5 straps of
each rail still cross every queue macro.

Hold buffers and scan
---------------------

The plan is the east-facing derivative's. The chains of each clock are
dealt out again leaf by leaf after the tree, and a link that still crosses
leaves gets a lock-up latch, so shift links need almost no hold buffers.
Port paths keep their buffers, since an input's minimum outside delay of
0 stands against the tree's insertion delay at the port registers. The
table macro inputs keep theirs, since P0 ends on the table address pins
and a launch-side delay would cost it. The run record gives the classes by
cause against the east-facing derivative's (1 shift link, 586 port, 669
table macro, 236 other, 802 latches). The spare cover step keeps a margin
of 1.5 um under the distance rule (``spare_cover_margin``), because the
spare set check measures on the final layout to the cluster's median cell,
which starts 1.1 um from the strip's midpoint that the cover step uses. A
cell in the middle of a queue channel, 18.9 um from the nearest site a
cluster can take, is covered within the limit itself.

Path classes
------------

The queue read (redirect r1, update u1, fetch drain) and the queue write
in P3 keep their cycles, because the 128-entry macro has the 64-entry
one's timing view. The wider index adds one level to three compares. The
queue-full compare feeds P0's thread pick and so ends on the table
address pins, the P0 class. The handover-limit compare feeds the drain
read request and ends on the queue macros' read enable and address. The
redirect's offset arithmetic and its range compare end on the queue
pointers, and the flush pointer that they give also feeds the update
unit's own range check in the same cycle, so the chain from the redirect
check in r1 to the update unit's busy and retire registers holds two
8-bit subtract-and-compare steps in series. The first netlist's estimate
gave it +23.8 ps and the queue-full compare into P0 +22.0 ps, under the
placement margin. These classes, with the P0, table and port classes of the
grade, are timed at placement against the placement margin and judged
after hold repair at global route.

Protocol models and queue depth
-------------------------------

The protocol models (``doc/protocol_models.rst``) do not depend on the
queue depth as long as the limits keep their relation to it, and the
derivative keeps that relation. The queue and pipeline models are written
over ``ENTRIES`` with ``QUEUE_LIMIT`` = ``ENTRIES`` - 1, ``HANDOVER_LIMIT``
= ``ENTRIES`` - 2 and pointers of ``2 x ENTRIES`` values. Every rule and
invariant compares pointer distances with these constants or takes an
index modulo ``ENTRIES``, and none names a particular depth, so the depth
enters only as the modulus of the index and the length of a fill. The
cycle bounds of the pipeline model (the redirect bound, the update's read
and write slots) count stages and handshakes, not entries, and the slot
wait model has no queue. Release 2.1 has 64, 63 and 62 with 7-bit
pointers, the derivative 128, 127 and 126 with 8-bit pointers, and the
models 4, 3 and 2 with pointers of 8 values.

A run at 128 entries is out of reach of explicit state enumeration, and
is not needed for that reason. As a check that the models' results do not
hang on the depth of 4, ``make model-depth MODEL_DEPTH=5`` runs the queue
and pipeline models at 5 entries (limits 4 and 3, pointers of 10 values),
and both pass (``doc/protocol_models.rst``, other depths). Runs at 8
entries did not end within 460 s of a first try and were stopped; they
are not claimed.

Verification and sign-off
-------------------------

The testbench patch adds tests of what the deeper queue changes: a fetch
stall that fills a thread's queue to 127 unretired entries with 126 handed
over while the other threads run, a fetch entry index above 63 checked
against the model and an update naming it, a redirect and an update
naming entries above 63 and across the wrap from 127 to 0, a redirect at
the last entry handed over in a full queue with its first new entry
within seven cycles, and a redirect or update naming an entry not handed
over at an index above 63. Each reset alone in mid-traffic and an access
in the first cycle after each reset ends run again on the derivative, and
its mutants run on its bench.

The derivative's placed netlist, with its spares and chains, is proved
equal to the patched RTL. The whole sign-off runs on its configuration,
and only SIGNOFF PASS signs it off. The project's checks run on its
layout: ``slvt_share``, ``wire_cap_correlation``, ``stage_margin``,
``start_utilization``, ``scan_shift``, ``xprop_reset``, ``spare_set``, the
floorplan check with the queue row's band from the macro's height, and the
pin order check on the patched top. Releases 1.0 to 3.0 stay buildable
from the same checkout with identical DEFs.
