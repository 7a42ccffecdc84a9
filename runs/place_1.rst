=================================
Frogfish-FTQ first placement
=================================

.. sectnum::

Design and run
==============

The first placement was made on the synthesized netlist at ``RAS_DEPTH`` = 24
(18,475 cells and 14 macros, 7,117 registers, 3,322 um2 of cell area by LEF
footprint), with the functional constraints and the generated technology
set-up. The same run went on through the clock tree, routing and the final
database, so those stages are recorded here too. All figures below come from
this run, made with::

    make final RAS_DEPTH=24
    make picture check-floorplan RAS_DEPTH=24

Timing is at the slow corner (SS, 0.63 V, 100 C) with the constraints' 5%
derates, the macros' 10% derate and 33 ps of setup uncertainty. Placement and
the clock tree use placement estimates of the wires, the routing stage uses
global routes, and the final figures use extraction by the kit's rules. The
layout frees ``scan_en`` from its case analysis, so that the shift paths are
timed and repaired too.

Outline
=======

The netlist gives a core 109.6 um tall at 53% utilization, which is below the
127.5 um that the macro stack needs (BTB column of 84.96 um over the queue row
and its 14 um band). The floorplan therefore takes the stack's height and the
1.6:1 aspect ratio. The outline figures of the run are given in the table.

======================== ========================
Figure                   Value
======================== ========================
Cell area (netlist)      3,322.4 um2
Macro area               7,490.6 um2
Core                     205.632 x 128.520 um
Core area                26,427.8 um2
Die                      207.792 x 130.680 um
Aspect ratio             1.600
Starting utilization     40.9%
======================== ========================

The starting utilization misses the 53% target, and ``check-floorplan``
reports it as its one failed check. The 6,000 um2 of cells that the plan
assumed would give about 51% in this outline.

Results by stage
================

The table gives the worst setup slack (WNS) and total negative slack (TNS)
at the slow corner, the worst hold slack over both corners, global-route
overflow (router violations for the final stage), utilization (cells, taps
and macros over the core) and the instance count.

============ ========= ======== ========= =============== ============ ===========
Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow        Utilization  Instances
============ ========= ======== ========= =============== ============ ===========
Placement    +98.2     0        +8.7      1 (trial route) 44%          25,721
Clock tree   +73.4     0        +15.2     not routed      46%          30,899
Global route +70.1     0        +16.0     0               46%          31,612
Final        +80.3     0        +14.6     0 violations    46%          92,505
============ ========= ======== ========= =============== ============ ===========

Hold at placement is timed with ideal clocks and is repaired after the tree.
The final count holds 60,893 decap and filler cells. SLVT cells stayed
between 2.9% and 4.9% of the instances at every stage, against the cap of
28%. Every endpoint of ``3_place.slack`` has a setup check but the 525 pins
that constants drive.

Placement put a buffer on each of 217 inputs and 166 outputs, then inserted
33 buffers and resized 13 cells for slew and inserted 308 buffers for
timing. The clock tree took 624 buffers for ``core_clk`` (7,064 sinks,
16 ps of skew, 246 ps mean latency at SS) and five buffers at the root of
``axi_clk``, which left its mean arrival 4 ps ahead of ``core_clk``. Hold
repair, aiming at 16 ps after the tree and on global routes, added 4,562
and 712 buffers, most of them on the scan shift paths from one flop's QN to
the next flop's SI.

Worst paths
===========

The worst setup paths after placement are the event counter increments, a
ripple of 25 OR gates from a counter bit to the counter's top bits. The ten
worst endpoints, listed in the table, are all in ``core_clk``.

========================================== ==========
Endpoint                                   Slack (ps)
========================================== ==========
``u_event_counters.counts[127]``           98.2
``u_event_counters.counts[95]``            105.3
``u_event_counters.counts[287]``           105.3
``u_next_address.next_target[31]``         107.2
``u_event_counters.counts[286]``           108.0
``u_event_counters.counts[415]``           108.2
``u_event_counters.counts[159]``           108.6
``u_event_counters.counts[126]``           108.9
``u_target_queue.retire_pointer[20]``      110.6
``u_event_counters.counts[158]``           110.8
========================================== ==========

The worst ``axi_clk`` endpoints are the SE pins of AXI slave registers at
319 ps, reached from ``scan_en`` through its buffer tree. The macro paths are
not among the worst: the counter macros' address inputs, which synthesis
named as its latest path, met with 143 ps or more after placement.

Congestion
==========

The global placer's routing estimate put the top 1% of the die at 0.977 of
its target density and the top 5% at 0.864 horizontally and 0.723 vertically.
A trial global route after placement ended with one track of overflow on
M6. Its first routes overflowed 11,471 tracks on 5,234 gcell edges, and
rerouting cleared all but that one. Layer use from that trial route is given
in the table.

======= ========== ========
Layer   Usage      Overflow
======= ========== ========
M2      9.1%       0
M3      13.3%      0
M4      25.7%      0
M5      8.4%       0
M6      24.1%      1
M7      8.6%       0
======= ========== ========

The tightest spot, (109.4, 27.4) to (111.7, 29.6) um, lies over the east edge
of thread 2's lower queue macro, where its read data and write data leave the
channel. It reached 111% of what detailed routing can fill, and 0.6% of the
die was above 100%. In ``doc/frogfish_place.png`` the cells stand in one
block between the BTB columns and in the band under the queue row, with the
channels empty under their soft blockages. The detailed route ended with no
violations, so nothing was changed for congestion.

Fixes during bring-up
=====================

Five faults were found and fixed while the flow was brought up. The first
three were found on an earlier netlist at ``RAS_DEPTH`` = 16 (15,700
instances), the last two on this one, and the table gives the figure that
each fix changed.

+------------------------------------+-----------------------------------+----------------------------+
| Change                             | Before                            | After                      |
+====================================+===================================+============================+
| ``test_mode`` left at 0 in the     | placement WNS -390.8 ps, from     | placement WNS +106.2 ps    |
| layout (only ``scan_en`` freed)    | ``test_mode`` to ``axi_awready``  |                            |
+------------------------------------+-----------------------------------+----------------------------+
| BTB ways 0.96 um apart             | 2 M4 spacing violations at the    | 0 violations               |
|                                    | seam of the stacked ways          |                            |
+------------------------------------+-----------------------------------+----------------------------+
| Own clock buffer at each macro     | macro clock 150 ps after its      | hold +9.3 ps after the     |
| clock pin                          | registers, hold -123.8 ps at      | tree                       |
|                                    | counter ``wd_in``, hold repair    |                            |
|                                    | stopped at its buffer limit       |                            |
+------------------------------------+-----------------------------------+----------------------------+
| A buffer on every port             | sign-off ``electrical`` failed:   | ``electrical`` passed      |
| (``test_mode`` by hand)            | 52 ports met logic directly       |                            |
+------------------------------------+-----------------------------------+----------------------------+
| Hold margins raised from 10 and    | sign-off hold -1.2 ps at FF,      | final hold +14.6 ps by the |
| 5 ps to 16 ps                      | ``scan_in[4]`` to an SI pin, where| flow's extraction          |
|                                    | the flow's extraction read +8.4 ps|                            |
+------------------------------------+-----------------------------------+----------------------------+

The gap between the BTB ways raised the macro stack to 127.5 um, and with it
the core height from 126.36 to 128.52 um.

Sign-off
========

The placed DEF was run through the sign-off's early checks, and the final
layout through its layout and timing checks, with::

    signoff run signoff/frogfish.toml --early build/frogfish/3_place.def
    signoff run signoff/frogfish.toml --only placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical

The verdicts of the last run of each are given in the table. An early run
can give no better verdict than SIGNOFF PARTIAL.

=================== ========================================================
Run                 Result
=================== ========================================================
Early, placed DEF   lock, placement (taps), exceptions, constrained and sdc
                    passed, SIGNOFF PARTIAL
Final layout        placement, grid, macros, parasitics, electrical, slack
                    (42 items, every mode and corner), corners, routing and
                    clocks passed, antenna not applicable, SIGNOFF PARTIAL
                    with 87.7 ps of setup slack and 2.1 ps of hold slack
=================== ========================================================

The earlier final layouts failed ``electrical`` (ports without buffers) and
then hold at FF by 1.2 ps and 0.4 ps, on the path from ``scan_in[4]`` to the
first flop of its chain. Port budgets count from a register near the mean
clock arrival, which sign-off picks with one corner loaded. The flow, with
both corners loaded, picked one that the clock reaches 13 ps later at FF, so
it read hold on port paths that much better. The hold margins now cover that
difference.

Not done or unchecked
=====================

- The starting utilization is 40.9% against 53%, because the netlist is about
  half the planned cell area.
- The stage margins (50, 30 and 15 ps) are not yet compared with sign-off
  slack endpoint by endpoint, so the rule that no endpoint meeting its margin
  misses sign-off by more than 10 ps is unchecked.
- The per-layer R and C table has not been fitted to extraction on this block.
- Static IR drop and power were not run, since they need the workload.
- The hold-buffer count (5,274 in all) was not reduced; the scan chains are
  ordered by location only.
