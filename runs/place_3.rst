=================================
Frogfish-FTQ third placement
=================================

.. sectnum::

Design and run
==============

The third full pass takes Frogfish-FTQ at ``RAS_DEPTH`` = 24 through the
whole flow on the RTL of the second freeze (``runs/rtl_freeze.rst``), on the
outline of the first freeze. Against the last ``place_2`` layout it changes
four things:

- The RTL follows review rows PR-18 to PR-21: reset synchronizers without
  an asynchronous clear, training updates every third cycle with the write
  slot two cycles after the read slot, and queues that keep the newest
  retired entry. The synchronizers stay plain flops outside the chains
  (``scan_plain_flops`` in ``flow/frogfish/setup.tcl``).
- The per-layer capacitance of ``flow/frogfish/layer_rc.tcl`` is the fit to
  sign-off's extraction of the last ``place_2`` layout (section 3).
- The hand-off SPEF is extracted by OpenRCX from the final DEF
  (``flow/lib/extract.tcl``), and the hand-off LEF and the slow and fast
  Liberty views are built by ``make final``.
- The correlation check reads only sign-off's extraction.

The layout was built and signed off with::

    make final
    signoff run signoff/frogfish.toml -j 4 --record
    make checks picture

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with the constraints' 33 ps and 8 ps of uncertainty.

Stages
======

The flow's figures at each stage are given in the table, against the last
``place_2`` layout.

=============================== ============== ==============
Figure                          place_2        place_3
=============================== ============== ==============
Synthesized instances           18,294         18,899
Registers                       7,113          7,198
Start utilization               52.96%         53.23%
Setup WNS, placement (ps)       +97.9          +98.5
Setup WNS, clock tree (ps)      +46.1          +84.6
Setup WNS, global route (ps)    +60.9          +96.1
Setup WNS, final (ps)           +91.2          +96.0
Hold, final (ps)                +12.9          +13.8
Global route overflow           5              6
Router violations               0              0
Instances, final                72,256         73,125
=============================== ============== ==============

The new registers are the held BTB write data (78 flops), which lets the
next training update enter its port registers at the end of u3, and the
four flags that mark a newest retired entry. Setup after the clock tree is
38 ps better than in ``place_2``. The layer table is lower on M2, M3 and M5
(section 3), so the estimates before routing carry less wire capacitance;
the cause was not analysed path by path. Every stage meets its setup margin
(50, 30 and 15 ps).

Layer capacitance
=================

The fit to iteration 3 of ``place_2`` (M2 0.234, M3 0.155 fF/um) had stood
up to 18% apart from the fits to iterations 2 and 4. A fit of iteration 4's
nets to the router's own extraction gives M2 0.237 and M3 0.149 fF/um,
while the fit to sign-off's extraction of the same nets gives 0.197 and
0.130. The router's extraction reads 18% more capacitance than sign-off's
at the median net (9.4% on the sum over 28,423 nets). The check had taken
the router's extraction whenever sign-off's was older than the layout, so
the second fit most likely came from the wrong reference. This was not
confirmed, because iteration 3's files were not kept.

The third attempt therefore takes the fit to sign-off's extraction of
iteration 4, and the check now fails when no current sign-off extraction
exists. Before this pass, the old RTL was laid out once more with the new
table as a trial (``make final`` and ``signoff run --only
parasitics,slack``): the check read every layer within 3.8%. On this pass it
passed again, within 6.0%, as the table shows.

===== ========= ========== ==========
Layer Table     Fit        Error
      (fF/um)   (fF/um)
===== ========= ========== ==========
M2    0.197     0.1918     +2.7%
M3    0.130     0.1366     -4.8%
M4    0.171     0.1745     -2.0%
M5    0.156     0.1598     -2.4%
M6    0.165     0.1695     -2.7%
M7    0.163     0.1735     -6.0%
===== ========= ========== ==========

The hand-off SPEF had the same fault as the check: it came from the
router's extraction. It is now extracted by OpenRCX, which on the
``place_2`` layout gave sign-off's file line for line.

Sign-off
========

The whole sign-off gave SIGNOFF PASS with 28 checks passed and wrote
``runs/signoff.csv``. The project's checks (``make checks``) then passed
all six: slvt_share (2.95% of 27,723 logic cells and macros),
wire_cap_correlation (section 3), stage_margin (no endpoint that met its
margin at placement, clock tree or global route below -10 ps at sign-off,
of 15,759), start_utilization (53.23%), scan_shift (20 chains, 7,194 flops
flushed clean) and xprop_reset (no unknown sample on the RTL or the
netlist). The figures against ``place_2`` are given in the table.

=================================== ================ ================
Figure                              place_2          place_3
=================================== ================ ================
Setup slack, func SS (ps)           +97.9            +103.2
Hold slack, FF (ps)                 +2.7             +11.1
Setup slack, shift SS (ns)          +5.616           +5.619
Static drop, VDD / VSS              2.17% / 2.19%    2.17% / 2.20%
Power, workload at TT (mW)          81.2             81.9
Clock skew (ps)                     30.0             17.9
Throughput, workload                99.99%           100%
Throughput, every block trained     not measured     100%
Mutants caught, all / control       27 of 30, 18/20  27 of 30, 18/20
=================================== ================ ================

The sign-off hold slack is now within 3 ps of the flow's (13.8 ps), where
``place_2`` left a gap of 10 ps. The flow's final report times the router's
own parasitics, which read more capacitance than sign-off's, and the gap
was not analysed further.

Report excerpt
--------------

The lines below are taken from ``report.json`` of the sign-off run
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
   slack        pass  36 of 36 items passed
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
   setup_slack_func_SS_ns     0.1032
   hold_slack_func_FF_ns      0.0111
   setup_slack_shift_SS_ns    5.6187
   ir_drop_pct                2.201
   power_mw                   81.869
   clock_skew_ns              0.0179
   port_skew_ns               0.009
   clock_slew_ps              30.11
   router_violations          0
   die_area_um2               21042.0893
   utilisation_pct            60.1224

Not done or unchecked
=====================

- ``make signoff`` was then run from a clean clone of the commit that added
  this record, with an empty home folder. It rebuilt the block from
  synthesis to GDS and the views, and gave SIGNOFF PASS (29 checks passed,
  ``record`` 18 of 18 within 2% of ``runs/signoff.csv``, every figure equal
  to the run above), and the six project checks passed, in 17 minutes.
- The CI steps (``.ci/run``) ran from a clean clone of the same commit with
  an empty home folder: 9 passed, 0 failed, in 6 minutes 40 seconds.
- The ECO stage passed the route through unchanged, because sign-off found
  no miss. Its repair path has never run.
- The hold buffers (5,600 inserted at the clock tree and global route
  stages, most on scan shift paths) were not reduced.
- The flow's report and the views' check read the views on this layout;
  the flat comparison of ``doc/integration.rst`` was made on ``place_2``.
