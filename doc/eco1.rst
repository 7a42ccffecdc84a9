==============================================
Frogfish-FTQ ECO 1: predictor controls
==============================================

.. sectnum::

Change
======

ECO 1 adds two read-write bits to ``CONTROL`` (0x004), both reset to 0, that
switch off one predictor structure each while the core keeps running. Bit 4
(``STATIC_DIRECTION``) predicts every conditional branch that hits as not
taken, and bit 5 (``STACK_OFF``) predicts every call and return that hits as a
jump to its BTB target, with the return stack held still. The interface
document gives the behaviour at the ports and registers, the cycle at which a
write takes effect and the effect of each reset. With both bits clear, the
block behaves exactly as release 1.0.

The change is made on the released layout of release 1.0 (run ``place_4``).
Its RTL, testbench, reference model, constraints and flow scripts stay as
they are, so that ``make`` still builds that layout. The change is kept in
``eco/`` as patches, which ``make`` applies to a copy under ``build/``. The
resulting release is 1.1.

RTL change
==========

Both bits act at the inputs of registers that P1 loads for P2, so that the
prediction loop's P2 and P3 logic stays as it is. The changes are listed in
the next table.

=================== ==========================================================
Module              Change
=================== ==========================================================
axi_slave           ``CONTROL`` write data and read data widen from 4 to 6
                    bits
config_regs         ``CONTROL`` bits 5:4, reset 0 with the AXI domain. One
                    core-domain copy of each, loaded every ``core_clk`` cycle
                    without reset, as the thread enables are.
direction_table     The counter group register takes the high bit of each
                    counter as 0 while ``STATIC_DIRECTION`` is set. The low
                    bits are unchanged, and the read-modify-write path of
                    training does not pass through this register.
btb                 The way type registers take a call (2) or a return (3) as
                    a jump (1) while ``STACK_OFF`` is set. Conditional
                    branches and jumps are unchanged. The training path reads
                    the macros directly, not these registers.
frogfish            wiring of the two core-domain bits
=================== ==========================================================

A prediction's P1 cycle loads both registers at its end, so one prediction
sees one pair of bits. The core-domain copy changes at the ``core_clk`` edge
after the AXI write's handshake edge, which is the end of c1. A prediction
whose P1 is c2 or later, so whose queue entry is written in c4 or later,
uses the new pair. This is the rule that the interface document states.

Because a call that is predicted as a jump pushes nothing and a return that
is predicted as a jump pops nothing, the thread's pointer stays still while
``STACK_OFF`` is set. Nothing else changes state, so clearing the bit needs
no clean-up.

Timing
======

The core-domain copies are single-cycle synchronous paths from the AXI
domain, as the thread enables are, with no timing exception. The new gates
lie between the table macros' read data and the P2 registers. On the released
layout at SS these endpoints have the slack given in the next table (func
mode, extracted parasitics of ``place_4``, a timing session of the final
database).

====================================== ==========================
Endpoint                               Setup slack, SS
====================================== ==========================
way type registers (8)                 735 to 763 ps
counter group registers (8)            517 to 574 ps
``CONTROL`` read data bits 4 and 5     286 and 462 ps
thread enable copies (4)               793 to 830 ps
P2 paths from the way type registers   263 ps
P2 paths from the counter registers    161 ps
P2 worst (next target registers)       129 ps
P0 worst (table macro address)         100 ps
worst endpoint of the block            55.8 ps (an event counter)
====================================== ==========================

The loop's worst path runs from the thread state through the index hash to
a counter macro's address in P0 (100 ps). Its P2 part ends at the next
target registers (129 ps, from a way slot register). One gate level at a P1
endpoint costs about 20 to 40 ps, far inside the slack there, and the paths
that leave these registers in P2 are not changed in the netlist, so the
loop's worst path keeps its slack. The core-domain copies' hold paths from
the AXI domain are those of the thread enables, which have 33 to 50 ps of
hold slack at FF.

Netlist patch
=============

No tool computes a functional patch for this flow. The patch is written by
hand as the smallest netlist change that makes the released netlist equal
to the resynthesized patched RTL, and the sign-off equivalence check proves
that it does. Every new cell is named with the prefix ``eco1_``, and new flops
take the resynthesized netlist's register names. The patch holds the cells
in the next table.

=================================== ====== ===================================
Function                            Cells  Kind
=================================== ====== ===================================
``CONTROL`` bits 5:4, AXI domain    2      scan flop
core-domain copies                  2      scan flop
bit write (hold, write, reset)      6      NOR2, AO21, AND2 for each bit
flop outputs to true polarity       3      inverter
read of bits 5:4 at 0x004           6      address decode and one AO21 a bit
counter high bits                   8      AND2
way types                           8      AND2 and AO21 for each way
total                               35
=================================== ====== ===================================

The patch reuses three nets of the released netlist, and the script finds
each by its pins and stops if the structure around it differs. The write
enable of ``CONTROL``, which holds the address decode, the handshake and
``axi_wstrb[0]``, and the AXI domain's reset (high out of reset) are the B2
input and the inverted C input of the AO221 that writes bit 0. The read
handshake is the A2 input of the AO32 that loads read data bit 4. The read
term, the handshake ANDed with a decode of ``axi_araddr`` = 0x004, is ORed
into the D input of read data bits 4 and 5, whose old value at 0x004 is
zero, so a waiting response cannot change. Each bit's write is
``AND2(reset_n, AO21(write, wdata, NOR2(write, QN)))``, since the scan flops
have only an inverted output.

Layout
======

The ECO starts from the released database ``6_final.odb`` of ``place_4``,
which is the database that sign-off passed and that the hand-off views were
written from. It is routed and filled. The script:

1. reads the database with the constraints, and takes out the fill;
2. inserts the netlist patch;
3. hangs each new flop on a free-running leaf of its clock tree, whose
   buffers reach the clock port with no clock gate: the new ``CONTROL`` flops
   on the leaf of the nearest ``CONTROL`` flop of bits 3:0, so that the port
   registers keep their clock arrival, and the copies on the nearest
   ``core_clk`` leaf;
4. links each new flop into a chain of its domain, at the link that it
   lengthens least, where a capturing leaf clocked later than the launching
   one counts 10 um farther for each ps, as in the chain order after the
   tree;
5. puts each new cell at the mean position of the pins it connects, and
   legalizes only the new cells, with every start cell locked in place;
6. puts the start's fill back by name and place, except where a new cell
   stands, and fills only those gaps with new cells;
7. routes globally and in detail, incrementally, only the nets whose pins
   changed, then writes the database, netlist, DEF and chain report.
   Extraction, GDS and the hand-off views follow as for the release.

Repairs (buffers or sizing) run only where sign-off finds a miss, in a
scripted round that the record names.

Sign-off
========

The ECO has its own configuration, ``signoff/frogfish_eco1.toml``. It includes
the locked limits unchanged, names the patched design and its resynthesized
netlist, and has a ``[frozen]`` table against ``6_final.odb`` of ``place_4``
that keeps ports, pins, pin order, outline, placement and the clock tree. The
except list names the four new flops, which are new sinks of the clock tree.
Sign-off's placement comparison covers the start's cells and not fill, so
the new gates and the displaced fill need no entry, and no cell is swept.
Its own targets stand in that configuration as goals:

================ ========= ===================================================
Figure           Bound     Reason
================ ========= ===================================================
cells_moved      0         no start cell moves
cells_added      240       1% of the 23,975 cells of ``place_4`` placed
                           without fill and taps
nets_rerouted    505       2% of the 25,263 signal and clock nets of
                           ``place_4``
================ ========= ===================================================

The correlation table and the stage margins are judged on the base layout,
since the ECO runs no placement, tree or global route stage of its own. Both
checks are also run on the ECO's extraction and sign-off timing. A proof
that the ECO netlist, with its four new registers held at their reset value,
equals the released netlist register by register shows that the block with
both bits clear is release 1.0.

Tests
=====

The patched testbench and reference model add six directed cases to six of
the twelve runs, and the workload and the other runs without the bits keep
release 1.0's traffic. The cases are given in the specification's
verification section: controls_register (registers), controls_write_phase
(review), static_direction_switch (collisions), stack_off_switch
(return_stack), controls_reset_axi (reset_axi) and controls_reset_core
(reset_core). The four-cycle loop, the seven-cycle redirect bound and the
wait bound are asserted in every run, and so hold with either bit set.

Mutants of the new logic are planted as sixteen faults of their own
(``eco/eco1/faults/``), each listed under ``[[fault]]`` in the ECO's sign-off
configuration, which the testbench must catch: each bit ignored, the low
counter bit gated, calls or returns alone turned into jumps, the wrong
reset value, the bits kept through an AXI reset, the wrong or no write
strobe, the bits missing from or swapped in the read, the copies swapped,
and each copy one cycle late or early.
