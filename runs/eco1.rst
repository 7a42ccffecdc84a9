=================================
Frogfish-FTQ ECO 1
=================================

.. sectnum::

Design and run
==============

ECO 1 adds bits 4 (``STATIC_DIRECTION``) and 5 (``STACK_OFF``) to ``CONTROL``
as a functional change on the released layout of release 1.0, run
``place_4``. The plan, its review and the netlist patch are in
``doc/eco1.rst`` and ``doc/design_review.rst`` (ER-1 to ER-11). The RTL,
reference model and testbench changes are patches in ``eco/eco1/``, applied
to a copy under ``build/eco1/src``. The patched RTL is synthesized with the
release's script and settings, and that netlist is what sign-off's
equivalence check compares the ECO netlist with.

The ECO starts from ``build/frogfish/6_final.odb`` of ``place_4``. That is the
database that the release was signed off and handed off from: routed,
filled, and unchanged by the ECO stage of the release flow, which found
nothing to repair. The routed database before the final stage
(``5_route.odb``) holds the same cells and wires, but the final one is what
was handed off, so the frozen comparison is made against it.

The ECO was built and signed off with::

    make eco1
    signoff run signoff/frogfish_eco1.toml -j 4 --record
    make checks-eco1

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF, 0.77 V, 0 C) for hold, with the constraints' 33 ps and 8 ps of
uncertainty.

Netlist patch
=============

The script ``flow/frogfish/eco1.tcl`` inserts 35 cells, named ``eco1_*``
apart from the four flops, which take the resynthesized netlist's register
names. No start cell is removed, resized or moved, and no cell is swept. The
cells are listed in the next table.

=================================== ====== ===================================
Function                            Cells  Kind
=================================== ====== ===================================
``CONTROL`` bits 5:4, AXI domain    2      SDFHx1
core-domain copies                  2      SDFHx1
bit write (hold, write, reset)      6      NOR2x1, AO21x1, AND2x2 a bit
flop outputs to true polarity       3      INVx1
read of bits 5:4 at 0x004           6      2 OR5x1, NOR3x1, AND3x1, 2 AO21x1
counter high bits                   8      AND2x2
way types                           8      AND2x2 and AO21x1 a way
total                               35
=================================== ====== ===================================

The new ``CONTROL`` flops take ``clknet_leaf_0_axi_clk`` and
``clknet_leaf_3_axi_clk``, the leaves of the nearest ``CONTROL`` flops of
bits 3:0, so the port registers keep their arrival. The copies take the
nearest free-running ``core_clk`` leaves, 82 and 102. Each flop joined a
chain of its own domain at a link whose capturing flop is clocked at most
0.3 ps later than before, which added 4.7 um of chain wire in all. Chains 12 and 13 now hold 377 flops and
the ``axi_clk`` chain 53.

Place and route
===============

The picture shows the ECO layout's cells without their wires, with the 35
new cells highlighted (``make eco1-picture``). The ``CONTROL`` logic lies in
the north, by the AXI port registers, and the gates of the P1 registers in
the middle, between the BTB and counter macros.

.. image:: ../doc/frogfish_eco1.png
   :width: 600
   :alt: Cells of the ECO 1 layout with the new cells highlighted

The legalizer moved the new cells 0.02 to 1.7 um from their start
positions, with every start cell locked. Of the start's 40,419 fill and
decap cells, 45 stood where new cells went, and the others were put back
by name and place. The script gave 80 nets new wiring: the nets of the new
cells, the 16 P1 register inputs, the two ``CONTROL`` read data inputs, the
four clock leaves and the scan enable nets of the four chain links. The
router rerouted 8 neighbours as well, so sign-off counts 88 nets rerouted.
Its violations fell over the passes as 16, 4, 1, 1, 1, 0.

Sign-off
========

The ECO's sign-off configuration (``signoff/frogfish_eco1.toml``) includes
the locked limits and the block's settings of release 1.0, and adds the
frozen table, the ECO's targets and the sixteen faults of the new logic.
The whole sign-off with ``--record`` gave SIGNOFF PASS with 30 checks
passed, in 52 minutes at four jobs, and wrote the ECO's rows of
``runs/signoff.csv`` beside those of release 1.0, which it left unchanged.
Equivalence passed against the resynthesized patched RTL, and the rtl check
against the patched RTL. The patched testbench passed its twelve runs, on
the RTL and, in gatesim, on both netlists. Mutants caught were 29 of 30 and
18 of 20, the survivors of release 1.0, and all sixteen faults were caught.
The figures before and after are given in the next table, those of release
1.0 from its record.

=================================== ================ ================
Figure                              place_4          place_4 + ECO 1
=================================== ================ ================
Setup slack, func SS (ps)           +55.9            +55.9
Hold slack, FF (ps)                 +10.2            +10.2
Setup slack, shift SS (ns)          +5.589           +5.588
Static drop, VDD / VSS              2.17% / 2.21%    2.17% / 2.21%
Power, workload at TT (mW)          81.9             81.9
Clock skew (ps)                     34.8             34.9
Port skew (ps)                      14.5             14.5
Cells placed, without fill and taps 23,975           24,010
Cells added / removed / resized     none             35 / 0 / 0
Cells moved                         none             0
Nets rerouted                       none             88
Wire length (um)                    284,332          285,497
Excepted endpoints                  10,788           10,792
=================================== ================ ================

The ECO's own targets are met: cells_moved 0 (at most 0), cells_added 35
(at most 240, 1% of the 23,975 cells of ``place_4``) and nets_rerouted 88
(at most 505, 2% of the 25,263 signal and clock nets of ``place_4``).

The new paths are given in the next table, as sign-off's worst slack at
each group of endpoints in func mode, before and after the ECO.

=================================== ================ ================
Endpoints                           place_4          place_4 + ECO 1
=================================== ================ ================
Way type registers, setup SS        +734.9 ps        +579.7 ps
Counter group registers, setup SS   +515.9 ps        +481.8 ps
``CONTROL`` read data 4, 5, setup   +291.0 ps        +219.8 ps
``CONTROL`` bits 5:4, setup SS      none             +768.4 ps
Core-domain copies, setup SS        none             +691.9 ps
Next target registers, setup SS     +129.3 ps        +130.6 ps
Way type registers, hold FF         +181.1 ps        +81.1 ps
Counter group registers, hold FF    +95.7 ps         +49.0 ps
``CONTROL`` bits 5:4, hold FF       none             +37.0 ps
Core-domain copies, hold FF         none             +61.8 ps
Thread enable copies, hold FF       +33.1 ps         +33.3 ps
=================================== ================ ================

The P1 endpoints lose setup to the new gate, and their hold now comes from
the short path of the new copy through one gate, far above the margin. The
P2 paths (next target registers) and the block's worst path (+55.9 ps, an
event counter) are unchanged. No repair was needed.

Report excerpt
--------------

The lines below are taken from the sign-off run's output (checks with their
item counts, then the main figures).

::

    PASS  frozen       7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  slack        36 of 36 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  bench        16 of 16 items passed, 1294 s
    PASS  gatesim      24 of 24 items passed, 2193 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       16 of 16 items passed, 699 s
    figures: bench_throughput_pct=100 bench_cycles=19526 bench_throughput_trained_pct=100
      synth_cells=18702 die_area_um2=21042 core_area_um2=20404 cell_area_um2=4345
      wire_length_um=2.855e+05 power_mw=81.893 period_ns=1.111 setup_slack_ns=0.055933
      hold_slack_ns=0.010157 timed_endpoints=31750 exceptions=8 excepted_endpoints=10792
    SIGNOFF PASS frogfish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Project checks
==============

On the ECO layout ``make checks-eco1`` ran the checks below. All passed.

- slvt_share: 6.30% of 24,024 logic cells and macros.
- scan_shift: 20 chains and 7,198 flops flushed clean, the ``axi_clk`` chain
  with 53 flops.
- xprop_reset: no unknown control output after either reset, on the
  patched RTL and on the ECO netlist.
- wire_cap_correlation on the ECO's extraction: within the 8% on every
  layer (M6 +1.0%, M7 +0.9%), against the release's table.
- stage_margin with the base layout's stage files against the ECO's
  sign-off timing: no setup miss over 15,759 endpoints, hold at global
  route within 6.3 ps (register paths) and 8.7 ps (port paths).
- ``equiv-eco1-release``: with the four new registers held at 0, the ECO
  netlist is equal to the released netlist, register by register in func
  mode. Held at 1, as ``equiv-eco1-release-bad`` does, it is found unequal.

What failed on the way
======================

- The first frozen check stopped in the netlist reader, because the patch
  had named a net and a cell alike (``eco1_address_high``). The script now
  refuses a new name that a net or a cell already has.
- The first run that put the start's fill back took each cell's origin for
  its location. Flipped rows then got their fill one row height off, and
  the router ended with 42,649 violations against fill metal. The fill now
  goes back at its recorded location.
- The make variable of the ECO's inputs took the name that the release's
  ECO stage uses, which made the release's pass-through stage run again
  once. Its database came out equal, so the release's final stage did not
  run again, and the name is now the ECO's own.

Not done or unchecked
=====================

- The new gates' timing was judged at sign-off only. No flow stage times
  them, since the ECO runs no placement, tree or global route stage.
