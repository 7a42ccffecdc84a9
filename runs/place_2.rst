=================================
Frogfish-FTQ second placement
=================================

.. sectnum::

Design and run
==============

The second full pass takes Frogfish-FTQ at ``RAS_DEPTH`` = 24 from the
synthesized netlist to the final database, on a core sized for 53% starting
utilization. It changes five things against ``place_1``:

- The core is sized from the netlist alone. The rule that raised it to the
  macro stack's height is gone, and the macros are arranged again for the
  smaller core.
- All 20 scan port pairs carry a chain, and every chain ends on a flop that
  keeps its reset value (section 4).
- The clock tree and global route stages write ``4_cts.slack`` and
  ``5_grt.slack`` in the format of ``3_place.slack``.
- The per-layer capacitance used before routing is fitted to this block's
  routed nets (section 8).
- Each stage is redone when the content of its inputs changes, not their
  dates, and ``make place`` stops on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or a loose supply pin.

The pass made four layouts. The first (iteration 1) gave the routed nets
for the capacitance fit. The fitted table was then committed, the outline
frozen, and the flow rerun from synthesis, because synthesis reads the same
table (iteration 2). Sign-off found the static drop on VDD over its limit at
the queue macros, so the M5 straps were doubled (iteration 3, section 9).
The capacitance fit moved with the new grid, and the RTL took two fixes
while iteration 3 was being signed off, so the table was fitted a second
time and the flow rerun from synthesis on the RTL at commit ``ddbabc9``
(iteration 4). Unless a figure names another iteration, it comes from
iteration 4, made with::

    make final RAS_DEPTH=24
    make picture check-floorplan equiv-place

Timing is at the slow corner (SS, 0.63 V, 100 C) with the constraints'
derates and 33 ps of setup uncertainty, as in ``place_1``.

Outline
=======

The core is the netlist's cell and macro footprints over 0.53, as a 1.6:1
rectangle with the long edge south. Rows of 0.27 um are kept on an eight-row
step, so the height is rounded to 113.4 um and the width then restores the
area. The outline is now frozen in ``flow/frogfish/setup.tcl``
(``frozen_core_size``). Its figures are given in the table.

======================== ==============================
Figure                   Value
======================== ==============================
Cell area (iteration 1)  3,322.4 um2
Macro area               7,490.6 um2
Core                     179.928 x 113.400 um
Core area                20,403.8 um2
Die                      182.088 x 115.560 um
Die area                 21,042.1 um2
Aspect ratio             1.587
Starting utilization     53.0% (iteration 1), 52.96%
======================== ==============================

The netlist of iteration 4 has 18,294 cells of 3,314.4 um2, so the frozen
outline starts at 52.96% on it.

Macro arrangement
=================

The counter macros stand at the west and east edges and the BTB ways two
above two inboard of them, all flush north with their pins facing the
centre. The BTB columns are 84.96 um tall and reach down to 28.44 um above
the south edge, below the top of the queue row (42.04 um). The row of eight
queue macros must therefore fit between the two columns.

The space between the BTB columns and the row that uses it are given in the
table.

=============================== ==============
Figure                          Value (um)
=============================== ==============
Counter to BTB channel          8.0
Space between BTB columns       97.048
Queue macros (8 x 8.36)         66.88
Pair channels (4 x 5.0)         20.0
Row width                       86.88
Gap to each BTB column          5.084
Row height above south edge     14.04 to 42.04
=============================== ==============

Each thread's pair faces a shared 5 um channel, and neighbouring pairs stand
back to back. The counter channel was narrowed from 10 to 8 um and the
queue channels from 12 to 5 um. This is possible because the macros block
only M1 to M4, so M5 to M7 pass over them and a channel serves mainly the
vias out of the M4 pins. Every channel and both gaps beside the row carry a
soft placement blockage, and every macro has a 2 um halo. ``make
check-floorplan`` passed all 32 of its rules on the placed DEF, including the
new rules that no queue macro stands under a BTB column and that all 20 scan
port pairs carry a chain.

Scan chains
===========

The 7,113 scan flops form 19 chains on ``core_clk`` and one on ``axi_clk``.
Each domain first gets the chains that it needs at 512 flops, and the four
ports left over go to ``core_clk``, whose chains are longest. The chains are
given in the table.

========== ========= ================
Chains     Clock     Flops per chain
========== ========= ================
0 to 18    core_clk  368 to 373
19         axi_clk   51
========== ========= ================

A chain must end on a flop whose scan output is known after reset in
functional mode. Case analysis with the reset nets asserted finds 5,248
flops whose D is then constant. Of these, 695 keep their reset value once
reset is released while the inputs are idle (no valid asserted, every ready
high). They are found as a fixed point: each starts at its reset value, and
any whose D then differs or is unknown is dropped. Each chain's last such
flop is moved to its end, and a chain with none takes the nearest one of a
neighbouring chain. The chains now end on event counters, queue pointers,
fetch port state, ``u_config_regs.redirect_error[1]`` and
``u_config_regs.control[2]``.

The first rule tried, a constant D under reset alone, let chain 17 of
iteration 1 end on ``u_update_unit.branch_target[23]``. The reset X check
(``make check-xprop_reset``) then found ``scan_out[17]`` unknown in 269 of
330 samples with the AXI reset first, so that rule was replaced. The check
passed on iterations 2 and 4 with no unknown sample in either reset order.

Results by stage
================

The table gives the worst setup slack (WNS), total negative slack (TNS),
worst hold slack over both corners, global-route overflow, utilization from
the flow's area report and the instance count.

============ ========= ======== ========= ================ ============ ===========
Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow         Utilization  Instances
============ ========= ======== ========= ================ ============ ===========
Placement    +97.9     0        +9.8      0 (trial route)  57%          24,782
Clock tree   +46.1     0        +15.5     not routed       60%          30,369
Global route +60.9     0        +16.0     5                60%          31,121
Final        +91.2     0        +12.9     0 violations     60%          72,256
============ ========= ======== ========= ================ ============ ===========

Hold at placement is timed with ideal clocks. The final count holds 41,135
decap and filler cells. SLVT cells stayed between 2.6% and 4.3% of the
instances, against the cap of 28%. ``3_place.slack``, ``4_cts.slack`` and
``5_grt.slack`` each list 23,232 endpoints, and none lacks a setup check.

The tree took 719 buffers for ``core_clk`` (27.5 ps of skew by the tree
builder's count, latency 202.4 to 229.8 ps) and four at the root of
``axi_clk``. Hold repair added 4,841 buffers after the tree and 752 on
global routes, most of them on shift paths into SI pins.

Worst paths
===========

The worst setup paths after placement are the event counter increments, a
ripple from a counter bit to the counter's top bits. The ten worst
endpoints at placement, all in ``core_clk``, are given in the table.

=============================================== ==========
Endpoint                                        Slack (ps)
=============================================== ==========
``u_event_counters.counts[191]``                97.9
``u_event_counters.counts[190]``                101.2
``u_event_counters.counts[223]``                101.5
``u_event_counters.counts[255]``                103.5
``u_event_counters.counts[351]``                103.9
``u_event_counters.counts[222]``                104.0
``u_event_counters.counts[479]``                107.9
``u_event_counters.counts[412]``                108.0
``u_event_counters.counts[126]``                108.5
``u_event_counters.counts[350]``                109.6
=============================================== ==========

After routing the worst path ends at ``u_event_counters.counts[95]`` at
+91.2 ps, followed by ``addr_in[5]`` of the west counter macro at +92.7 ps
and its east twin's ``ce_in`` at +93.2 ps. The worst ``axi_clk`` endpoint
after placement is the SE pin of ``u_axi_slave.write_error`` at +340.0 ps.
The worst hold path at the end is the shift path into the SI pin of
``u_axi_slave.write_ready`` at +12.9 ps.

Congestion
==========

Congestion was judged at global placement from the placer's routing
estimate (RUDY), from a trial global route after placement and from the
pictures. The figures of both passes are given in the table.

=================================== ================ ================
Figure                              place_1          place_2
=================================== ================ ================
Estimate, top 1% of the target      0.977            0.984
Estimate, top 5% horizontal         0.864            0.889
Estimate, top 5% vertical           0.723            0.723
Trial route, first overflow         11,471 tracks    13,132 tracks
Trial route, overflow left          1 (M6)           0
Tightest area, share of capacity    111%             108%
Die above 100%                      0.6%             0.5%
=================================== ================ ================

The tightest area of the trial route, (118.6, 27.4) to (120.8, 29.6) um,
lies over the pin edge of thread 3's low queue macro, at the 5 um channel
where the read and write data of two facing macros leave their pins. Layer use of the trial
route is given in the table.

======= ========== ========
Layer   Usage      Overflow
======= ========== ========
M2      12.7%      0
M3      20.2%      0
M4      32.3%      0
M5      10.8%      0
M6      29.5%      0
M7      11.6%      0
======= ========== ========

In ``doc/frogfish_place.png`` the cells fill the whole span between the BTB
columns and the band under the queue row, where in ``place_1`` they stood in
a block narrower than the span. The corners under the counter and BTB
columns stay nearly empty. ``doc/frogfish_place_rudy.png`` shows the RUDY
map. Its warmest cells are over the queue macros' pin edges and the centre
of the logic block. The same map drawn from ``place_1``'s DEF was cooler
over the logic, which was spread over a 30% larger core. The global route
of the routing stage left 5 tracks of overflow, and the detailed route ended
with no violations, so nothing was changed for congestion.
``doc/frogfish_route.png`` shows the routed layout.

Wire capacitance
================

The capacitance per layer was fitted by least squares to the routed nets
against sign-off's SS extraction (``make layer-rc-proposal``), twice. The
first fit, to iteration 1, explained 97.4% of the spread of net capacitance
and was used by iterations 2 and 3. The second, to iteration 3, explained
97.6% and is used by iteration 4. The table values and the error of each
table against the fit to the layout that used it are given in the table.

======= ======= ======= ======= ======= ======= ======= =======
Layer   Start   It. 1   Fit 1   It. 2   It. 3   Fit 2   It. 4
======= ======= ======= ======= ======= ======= ======= =======
M2      0.185   -4.9%   0.195   -1.4%   -16.6%  0.234   +19.0%
M3      0.154   +16.7%  0.132   -2.1%   -14.9%  0.155   +19.1%
M4      0.189   +16.7%  0.162   +3.1%   -8.0%   0.176   +3.2%
M5      0.172   +7.0%   0.161   +2.0%   -6.0%   0.171   +9.6%
M6      0.176   +6.4%   0.165   +0.4%   -3.0%   0.170   +3.1%
M7      0.147   -11.4%  0.166   -3.5%   +0.5%   0.165   +1.0%
======= ======= ======= ======= ======= ======= ======= =======

Values are in fF/um and the limit is 8% on every signal layer. Iteration 2
passed ``check-wire_cap_correlation`` with every layer within 3.5%.
Iteration 3 differs from it only in the M5 power straps, yet the fit to its
routed nets moved by up to 18% (M2 from 0.198 to 0.234 fF/um), and the check
failed on M2 and M3. The second fit, taken from iteration 3, then missed on
iteration 4 by +19.0% (M2), +19.1% (M3) and +9.6% (M5). The fit to iteration
4 (M2 0.197, M3 0.130, M4 0.171, M5 0.156, M6 0.165, M7 0.163 fF/um) lies
within 5% of the fit to iteration 2 on every layer but M4 (+8.6%), so the
fit to iteration 3 was the outlier. Its cause was not examined. A fit that
swings this far suggests that least squares separates the layers poorly on
this block, where most nets run on M2 and M3 together. The two iterations
allowed are spent, and the check fails on the final layout.

Supply drop
===========

Sign-off of iteration 2 passed every layout and timing check but the static
drop, which read 3.05% on VDD against its 3% limit, at the centre of thread
1's high queue macro (21.4 mV). The standard cells around the row sat about
10 mV down, so half of the drop lay inside the macro's own connection. A
queue macro is 8.36 um wide, and the M5 straps at a 5.4 um pitch crossed it
with a single VDD strap. The M5 pitch was halved to 2.7 um, so that three
straps of each rail cross every queue macro, and the flow was rerun from the
floorplan. On the final layout (iteration 4) sign-off read 2.17% on VDD
(15.2 mV) and 2.19% on VSS. Iteration 3's sign-off was stopped after its
timing checks, once the RTL had changed.

Against place_1
===============

The main figures of both passes are given in the table. Slacks are the
flow's, at the final stage.

============================ ================ ================
Figure                       place_1          place_2
============================ ================ ================
Core                         205.632 x 128.52 179.928 x 113.4
Core area (um2)              26,427.8         20,403.8
Starting utilization         40.9%            53.0%
Scan chains used             15 of 20         20 of 20
Setup WNS, placement (ps)    +98.2            +97.9
Setup WNS, clock tree (ps)   +73.4            +46.1
Setup WNS, global route (ps) +70.1            +60.9
Setup WNS, final (ps)        +80.3            +91.2
Hold, final (ps)             +14.6            +12.9
Clock buffers, core_clk      624              719
Hold buffers                 5,274            5,593
Router violations            0                0
Instances, final             92,505           72,256
============================ ================ ================

Setup slack after the tree is 27 ps lower than in ``place_1``, and 11 ps
higher at the end. The cause was not analysed path by path. Every stage
meets its setup margin (50, 30 and 15 ps).

Sign-off
========

The placed DEF was run through the sign-off's early checks, and iteration 2
and the final layout (iteration 4) through the whole sign-off, with::

    signoff run signoff/frogfish.toml --early build/frogfish/3_place.def
    signoff run signoff/frogfish.toml -j 4
    signoff run signoff/frogfish.toml -j 4 --record

The last of these is the final run and wrote ``runs/signoff.csv``. The
project's own checks (``make checks``) followed it. The verdicts are given
in the table.

=================== ========================================================
Run                 Result
=================== ========================================================
Early, placed DEF   lock, placement (taps), exceptions, constrained and sdc
                    passed, SIGNOFF PARTIAL
Iteration 2         23 checks passed, with 71.1 ps of setup slack and 13.5
                    ps of hold slack. ir failed (VDD 3.05%), and bench,
                    coverage, mutants and gatesim failed on the bench test
                    ``reset_core`` seed 6, which the RTL fixed later.
                    record had no row yet. SIGNOFF FAIL
Final (iteration 4) SIGNOFF PASS: 28 checks passed, frozen, antenna,
                    rebuilt, levels, faults and record not applicable.
                    Setup slack 97.9 ps, hold slack 2.7 ps, drop 2.17%
                    (VDD), power 81.2 mW
=================== ========================================================

On the final layout ``make checks`` passed slvt_share, stage_margin (no
endpoint that met its stage margin below -10 ps at sign-off, at any of the
three stages), start_utilization (52.96%), scan_shift (all 20 chains flushed
clean) and xprop_reset (no unknown sample), and failed wire_cap_correlation
(section 8). The hold slack at sign-off, 2.7 ps, is far below the flow's
12.9 ps. It passes, but the gap between the two was not examined.

Report excerpt
--------------

The lines below are taken from ``report.json`` of the final sign-off run
(checks with their status and item counts, then main figures).

.. code-block:: text

   "verdict": "PASS"
   lock         pass  2 of 2 items passed
   design       pass  14 of 14 items passed
   bench        pass  16 of 16 items passed
   coverage     pass  3 of 3 items passed
   mutants      pass  2 of 2 items passed
   gatesim      pass  24 of 24 items passed
   size         pass  2 of 2 items passed
   equiv        pass  6 of 6 items passed
   rtl          pass  6 of 6 items passed
   structure    pass  7 of 7 items passed
   crossings    pass  5 of 5 items passed
   frozen       n/a   0 of 0 items passed
   placement    pass  4 of 4 items passed
   macros       pass  15 of 15 items passed
   grid         pass  7 of 7 items passed
   routing      pass  5 of 5 items passed
   antenna      n/a   0 of 0 items passed
   power        pass  4 of 4 items passed
   ir           pass  2 of 2 items passed
   drc          pass  3 of 3 items passed
   lvs          pass  7 of 7 items passed
   corners      pass  11 of 11 items passed
   parasitics   pass  3 of 3 items passed
   slack        pass  42 of 42 items passed
   clocks       pass  16 of 16 items passed
   electrical   pass  13 of 13 items passed
   sdc          pass  21 of 21 items passed
   constrained  pass  19 of 19 items passed
   exceptions   pass  3 of 3 items passed
   rebuilt      n/a   0 of 0 items passed
   levels       n/a   0 of 0 items passed
   goals        pass  1 of 1 items passed
   faults       n/a   0 of 0 items passed
   record       n/a   0 of 0 items passed
   setup_slack_func_SS_ns     0.0979
   hold_slack_func_FF_ns      0.0027
   setup_slack_shift_SS_ns    5.6158
   ir_drop_pct                2.1939
   power_mw                   81.1966
   clock_skew_ns              0.03
   port_skew_ns               0.0144
   clock_slew_ps              25.642
   router_violations          0
   die_area_um2               21042.0893
   utilisation_pct            59.8328

Not done or unchecked
=====================

- ``check-wire_cap_correlation`` fails on the final layout (M2 +19.0%, M3
  +19.1%, M5 +9.6%), after the two fit iterations allowed (section 8).
- The ECO stage (``flow/lib/eco.tcl``, run by ``make eco`` between route and
  final) passed the route through unchanged, because sign-off found no hold
  or slew miss. Its repair path has never run.
- The new floorplan rule that no queue macro stands under a BTB column was
  seen to fail once, on a copy of the placed DEF with one queue macro moved
  under a BTB way. The project's bad case (``tests/cases/floorplan_bad``)
  does not exercise it. ``make place`` was seen to stop, with a non-zero exit,
  on a constraint that matches nothing, and a one-off script on the placed
  database saw the macro, supply and endpoint checks fail on a moved macro,
  a loose VDD pin and a false path to ``fetch_valid``. Neither is in CI.
- Chain ends are chosen under the assumption that the inputs stay idle after
  reset (no valid asserted, every ready high). With a request pending, a
  chain end may change, which functional mode allows.
- Sign-off of iteration 3 was stopped after its timing checks, because the
  RTL changed while it ran. Its layout is not signed off.
- The sign-off was run as ``signoff run`` with ``-j 4`` followed by ``make
  checks``, the two commands of ``make signoff``, to keep within four
  threads.
- ``make signoff`` was then run once from a clean clone of the final
  commit. It rebuilt the block from synthesis to GDS and gave SIGNOFF PASS
  (29 checks passed, ``record`` within 2% of ``runs/signoff.csv``), and the
  project's checks gave the same figures as above (5 passed, 1 failed), in 18
  minutes in all.
- The CI steps (``make ci``) were then run from a clean clone with an empty
  home folder, as CI runs them. All eight passed in 6 minutes 43 seconds.
- The hold-buffer count (5,593) was not reduced.
