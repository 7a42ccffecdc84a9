=================================
Frogfish-FTQ synthesis
=================================

.. sectnum::

Design and set-up
=================

Frogfish-FTQ is synthesized flat at the SS corner (0.63 V, 100 C) against
``constraints/frogfish_func.sdc``, with ``core_clk`` at 1111 ps and
``axi_clk`` at 2222 ps. The netlist uses RVT and LVT cells. SLVT is held
back for repair after placement. Registers keep their RTL names and
polarity, so that the netlist pairs register by register with the RTL. The
synthesis tool and its settings are described in ``tools/README.rst``.

Every figure below comes from the RTL at commit ``f3d16ef``, built with the
commands named in each section. Cell counts and areas are taken from the
netlist and the kit's LEF footprints by ``flow/tech/count_cells.tcl``, and
instance counts include the 14 macros.

Return-stack depth
==================

The return stacks are the only part of the design whose size is set at
synthesis. ``make synth-sweep`` built one netlist for each depth, and the
table gives the result. The estimate slack is the synthesis tool's estimate
of the placed design. The ideal slack is timed with ideal clocks and
fan-out wires, before the 46 high-fanout nets that are left to placement are
buffered, so it is far more pessimistic.

========= =========== ============= ============ ========== ===========
RAS_DEPTH Instances   Cell area     Estimate     Ideal      Registers
                      (um2)         slack (ps)   slack (ps)
========= =========== ============= ============ ========== ===========
8         13,341      2,161.1       5            -296.6     4,169
12        14,403      2,433.4       1            -470.3     4,905
16        15,513      2,701.1       11           -433.8     5,641
20        16,721      2,972.2       7            -745.5     6,377
24        18,371      3,315.5       0            -740.0     7,113
========= =========== ============= ============ ========== ===========

Each entry of depth adds 184 registers and about 270 to 410 instances, so
the count rises with depth across the whole range, and no depth in it comes
nearer 48,000 than 24. ``RAS_DEPTH`` = 24 is therefore chosen. Its 18,371
instances are still about 29,600 short of the estimate of 48,000, which was
2.6 times the logic that the RTL needs.

Depth 24 was built again as the main netlist with
``make synth equiv-synth RAS_DEPTH=24``. The RTL's default parameter and
the ``RAS_DEPTH`` default of the ``Makefile`` were then set to 24, so a plain
``make synth`` builds it.

Registers and clock gates
=========================

The counts at depth 24 are given in the table. Registers are the flip-flops
that become scan flops. The synchronizer flip-flops have an asynchronous
clear and stay out of the chains.

=========================== ========= ====================================
Item                        Count     Domain
=========================== ========= ====================================
Registers, ``core_clk``     7,041     return stacks 4,462, fetch port 984,
                                      event counters 512, the rest 1,083
Registers, ``axi_clk``      72        AXI4-Lite slave 38, configuration 34
Synchronizer flip-flops     4         two in each domain
Clock gates (ICG)           107       instantiated by the RTL
=========================== ========= ====================================

With at most 512 flip-flops a chain, the core domain needs at least 14
chains and the AXI domain one. Over the 20 scan ports this gives 19 core
chains of about 371 flip-flops and one AXI chain of 72.

Area and outline
================

At depth 24 the standard cells take 3,315.5 um2 and the macros 7,490.6 um2
(LEF footprints). At the starting utilization of 53% the core would be
20,389 um2, or 180.6 x 112.9 um at an aspect ratio of 1.6. That is shorter
than the 126 um that the plan's first macro arrangement assumed, with the
queue macro row under the BTB columns. The first layout pass (``place_1``)
kept the arrangement and took the macro stack's height, which gave 40.9%
starting utilization. The second (``place_2``) keeps the 53% target and
places the queue row between the BTB columns instead, and the outline is
frozen from it (``runs/rtl_freeze.rst``).

Timing
======

The synthesis estimate meets 1111 ps with 0 ps to spare at depth 24. Its
latest path runs from ``u_thread_arbiter.p2_thread[0]`` to
``u_next_address.next_target[32]``, which is the P2 to P3 step of the
prediction loop. The ideal-clock slack of -740 ps sits on the 46 nets that
drive 64 to 96 register pins each, such as the return-stack write data. On
the worst such path one ``AOI211x1`` drives 96 data pins and takes 826 ps of
the 1,650 ps. These buffer trees are left to placement, and the estimate
counts them as built. Hold is not timed at synthesis.

Equivalence
===========

``make synth equiv-synth RAS_DEPTH=24`` proved the depth-24 netlist equal
to the RTL. Registers were compared free rather than one to one, the RTL
was allowed any power-up state, and the 14 macros were compared at their
pins. Glitches on clocks and resets, clock-domain crossings and the inside
of the macros are therefore not covered by the proof. The verdict line is
kept in ``tools/README.rst``.

The check was also seen to fail, in jobs run by hand in
``build/equiv``. A depth-16 netlist against the depth-24 reference gave no
answer (1,512 registers without a partner), which the target counts as a
failure. A copy of the netlist with one ``NAND2x1`` changed to an
``AND2x2`` was found not equal.

Constraints
===========

``signoff run signoff/frogfish.toml --early build/frogfish/1_synth.v`` on
the depth-24 netlist gave ``SIGNOFF PARTIAL``, the best verdict of an early
run. The results are listed in the table.

=============== ======== ====================================================
Check           Result   Note
=============== ======== ====================================================
lock            pass     2 of 2
sdc             pass     21 of 21, both modes, three corners
constrained     pass     19 of 19, the resets timed by set_max_delay alone
exceptions      pass     3 of 3, 8 exceptions, each with a reason
placement       N/A      a netlist has no taps
=============== ======== ====================================================

The first early run failed ``sdc`` in shift mode, because the limits budget
the interfaces in functional mode only and no entry gave the shift-mode
delays. ``signoff/frogfish.toml`` now adds shift-mode entries that keep the
functional budgets, and entries for the scan and test ports in both modes.
None of them binds a port that the limits already bind.

The scan ports leave 40% of their mode's period outside the block: 4000 ps
in shift mode (10 ns) and 444 ps in functional mode. In shift mode the
outside share covers the tester's pads at SS (about 1.5 ns), the chip's scan
routing from pad to block (about 1 ns), the tester's own skew (about 0.5
ns) and 1 ns of margin. The 5967 ps left inside is far more than the port to
first-flop path needs, since it crosses at most the 204 um block. The
minimum delays are 0. ``scan_en`` and ``test_mode`` take the same budget,
which binds only where case analysis does not hold them.

Crossings and structure
=======================

These checks judge the final netlist, so they were run on a probe: the
depth-24 netlist was written to a DEF by OpenROAD and checked with
``signoff run --only size,structure,crossings`` on a copy of the
configuration in ``build/synth/probe``. ``size`` passed with 18,357 cells.

``crossings`` failed on both resets. The reset bypass
``test_mode ? reset_in_n : stage_second`` in ``reset_sync`` is built with a
consensus term (an ``OA222`` or ``AOI222`` gate), so the raw reset keeps a
timing arc into the synchronized reset even with ``test_mode`` held at 0.
The report names 5,326 pins that ``core_rst_n`` reaches, such as clock-gate
enables.

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches
     u_return_stack.g_thread[0].g_entry[0].u_gate.u_cell.ENA, which is no
     flip-flop ... and 5323 more

A copy of the RTL whose ``reset_sync`` builds the bypass from an
instantiated ``INVx1_ASAP7_75t_R`` and ``AO22x1_ASAP7_75t_R`` passed
``crossings`` (7 of 7) in the same probe, at 118 more cells (18,489). The
RTL itself is unchanged here, so the miss stands until ``reset_sync`` takes
that form.

``structure`` failed only on the 20 ``scan_in`` and 20 ``scan_out`` ports,
which stay unread and tied low until the chains are stitched. The unread
upper bits of the AXI write data and of the resolved targets and the
constant bit 0 of the AXI responses are listed under ``[[allow]]`` with
their reasons.

Not checked
===========

Hold, clock trees, parasitics and the scan chains are not seen at
synthesis. The equivalence proof does not cover shift mode. The crossing
probe ran on a synthesized netlist, not on the routed one that sign-off
judges.
