=================================
Frogfish-FTQ ECO 2 run
=================================

.. sectnum::

Change and run
==============

ECO 2 adds ``TRAIN_OFF``, bit 6 of ``CONTROL``, to the spare base by spare
cells and metal alone. Its plan, with the gating points chosen by timing
before the patch, is ``doc/eco2.rst``, and its function and cycle rule are
in the interface document (training off). The RTL, model and testbench
patches are in ``eco/eco2/`` and apply on top of ECO 1's patched copy.

The change was built and signed off with::

    make eco2-src eco2-synth eco2
    signoff run signoff/frogfish_eco2.toml -j 4 --record
    make checks-eco2

``make eco2`` runs ``flow/frogfish_1ghz_spares/eco2.tcl`` on the spare
base's ``6_final.odb`` through the flow library's metal-only stage
(``flow/lib/eco_metal.tcl``), then extraction, the GDS merge and the
hand-off views with their read-back check.

Spares and nets
===============

The script took the 16 spares of the plan from three clusters and changed
no cell. Its record, ``build/frogfish_eco2/6_final.eco``, reads::

    spares spare_06_flop spare_06_inv0 spare_06_inv1 spare_06_nand0 spare_06_nand1
           spare_29_aoi spare_29_inv0 spare_29_nor0 spare_33_aoi spare_33_buf
           spare_33_flop spare_33_inv0 spare_33_inv1 spare_33_nand0 spare_33_nor0
           spare_33_nor1
    clock_rerouted

The 30 nets that the script routed again are the 14 new nets on spare
outputs, the two used spare flops' output nets, five tie nets of the three
clusters that lost pins, and nine nets of the spare base that gained a pin
(the write strobe and its inverse, the AXI reset, ``axi_wdata[6]``, both
branch-valid inputs, the two address terms of bit 5's read gate and bit 6's
read value). The router's violations were 0 after its
first pass, and it changed no clock net's wire. On the spare base's first
layout a first trial had rerouted a clock trunk beside the touched nets
(design review SR-3), and the stage now records any such net.

The picture shows ECO 2's cells without wires, every spare highlighted in
green and the 16 spares used in red (``make eco2-picture``). Cluster 33
lies by ``CONTROL`` in the north, cluster 29 by the read data registers
below it, and cluster 06 on the south edge between the two branch-valid
registers.

.. image:: ../doc/frogfish_eco2.png
   :width: 600
   :alt: Cells of ECO 2's layout with the spares and the used spares highlighted

Masks
=====

``make check-eco2-mask_layers`` compared the spare base's GDS with ECO 2's
layer by layer. Every base layer (well, active, gate, gate cut, select,
local interconnect, V0, the threshold layers) and M1, V7, M8, V8 and M9
came out identical. The change is confined to M2 to M7 and V1 to V6, so a
metal-only change of this block needs those twelve masks.

=========== ======================== ==============
Layer       Shapes, base and ECO     XOR (um2)
=========== ======================== ==============
M2          382,384 and 382,435      0.739
V1          1,305,944 and 1,305,958  0.032
V2          160,883 and 160,908      0.054
M3          302,944 and 303,055      1.170
V3          76,029 and 76,075        0.028
M4          147,971 and 148,059      3.048
V4          65,757 and 65,769        0.007
M5          91,245 and 91,278        0.588
V5          18,046 and 18,052        0.005
M6          34,833 and 34,866        3.344
V6          27,754 and 27,770        0.016
M7          13,000 and 13,024        3.090
=========== ======================== ==============

The check took 2 minutes and passed, with no layer outside the metal and
via layers changed.

Gating points
=============

The slack at each gating point before and after the change comes from the
points' sessions on the spare base's and the ECO's final databases, each
corner in a session of its own with the flow's extraction (``make
eco2-points``, ``make eco2-points-after``).

=============================================== ============== ============== ============= =============
Endpoint                                        Setup before   Setup after    Hold before   Hold after
=============================================== ============== ============== ============= =============
``u_update_unit.branch_valid[0]`` D             +211.3 ps      +139.3 ps      +27.6 ps      +47.6 ps
``u_update_unit.branch_valid[1]`` D             +223.3 ps      +165.5 ps      +23.2 ps      +41.1 ps
``u_axi_slave.read_data[6]`` D                  +368.0 ps      +300.4 ps      +51.2 ps      +52.4 ps
``spare_33_flop`` D (``CONTROL`` bit 6)         tied           +555.4 ps      tied          +28.7 ps
``spare_06_flop`` D (``train_off``)             tied           +578.5 ps      tied          +95.5 ps
``u_config_regs.control[5]`` D                  +562.0 ps      +514.0 ps      +23.6 ps      +23.1 ps
=============================================== ============== ============== ============= =============

The two gated registers lost 72 and 58 ps of setup to the NAND2, the
inverter and the wire from cluster 06, within the 50 to 70 ps that the plan
gave for two stages, and gained hold. Bit 5's write path lost 48 ps of
setup to the load of the new gates on its nets.

Sign-off
========

ECO 2's sign-off configuration (``signoff/frogfish_eco2.toml``) includes
the grade's locked limits and the block's settings, holds the spare base's
final DEF with a [frozen] table (ports, pins, pin order, outline, base
layers, clock tree, and the layers V7, M8, V8 and M9), sets the goals of 0
cells added, removed, resized and moved and at most 516 nets rerouted (2% of
the spare base's 25,802 nets), and lists the 13 planted faults. The whole
sign-off with ``--record`` ended::

    SIGNOFF PASS frogfish_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

in 56 min 15 s, and wrote the configuration's 16 figures to
``runs/signoff.csv`` for the first time. Every item of the [frozen] table
read 0 changes, the goals read 0, 0, 0, 0 and 30 nets rerouted, and all 13
faults were caught. Equivalence passed against the resynthesized patched
RTL (18,789 cells), with the two spare flops matched to ``control[6]`` and
``train_off``, and the rtl check against the patched RTL. The patched
testbench passed its twelve runs on the RTL and in gatesim on both
netlists, and the mutants caught were 29 of 30 and 18 of 20, as for ECO 1.
The figures before and after are given in the next table.

=================================== ===================== =====================
Figure                              Spare base (S3)       ECO 2
=================================== ===================== =====================
Setup, func at SS                   +73.5 ps              +73.5 ps
Hold, func at FF                    +10.9 ps              +10.9 ps
Setup, shift at SS                  +5.662 ns             +5.662 ns
Static drop, VDD and VSS            2.41%, 2.44%          2.42%, 2.44%
Power, workload at TT               91.0 mW               91.0 mW
Port skew, clock skew               14.7 ps, 30.0 ps      14.7 ps, 30.0 ps
Placed cells, without fill and taps 24,904                24,904
Cells added, removed, resized       none                  0, 0, 0
Cells moved                         none                  0
Nets rerouted                       none                  30
=================================== ===================== =====================

At sign-off the new paths have the slack given in the next table.

=============================================== ============== =============
Endpoint                                        Setup at SS    Hold at FF
=============================================== ============== =============
``u_update_unit.branch_valid[0]`` D             +139.4 ps      +34.8 ps
``u_update_unit.branch_valid[1]`` D             +165.6 ps      +29.7 ps
``spare_33_flop`` D (``CONTROL`` bit 6)         +555.5 ps      +26.5 ps
``spare_06_flop`` D (``train_off``)             +578.6 ps      +95.4 ps
``u_axi_slave.read_data[6]`` D                  +311.7 ps      +22.4 ps
=============================================== ============== =============

Project checks
==============

``make checks-eco2`` passed 10 of 10:

- ``slvt_share`` 6.78%, ``scan_shift`` with 20 of 20 chains flushed
  (7,237 flops, the two used spare flops on their chains), ``xprop_reset``
  with no unknown sample on the RTL or the netlist;
- ``wire_cap_correlation`` on ECO 2's extraction within 3.6% on every
  layer, with the grade's table;
- ``stage_margin``, the spare base's stage files against ECO 2's sign-off:
  no setup miss, hold at global route within 10.0 ps (margin 10 ps) on
  register paths and 3.2 ps on port paths;
- ``equiv-eco2-spares``: with ``spare_33_flop`` and ``spare_06_flop`` held
  at 0 in both netlists, ECO 2's netlist equals the spare base's register
  by register in functional mode, and its bad case, the two held at 1 in
  ECO 2's netlist, is unequal;
- ``spare_set`` with the 16 used spares listed and left out of the tie and
  open-output rules;
- ``mask_layers`` and its bad case, as above.

What failed or went unchecked
=============================

- The first trial of the script, on the spare base's first layout, met
  hold on the write path into ``spare_33_flop`` by 9.7 ps at FF, under the
  12 ps that port paths keep, because ``axi_wdata[6]`` has no hold buffer
  of its own. Two more spares (``spare_33_nand0``, ``spare_33_nor1``)
  delay it, and the plan was amended before the script was used.
- On the spare base's second layout the script stopped at its first check:
  bit 5's D was driven through a hold buffer, and the script now follows
  buffers back to the ``AO33``.
- The equivalence proof's register hold first failed to find the spare
  flops, whose names the netlist does not escape; ``tools/eqcheck_job.tcl``
  now finds a plain name too.
- Hold in shift mode on the new paths is judged by the sign-off alone.
- The router gives no hold on existing wires, so a later change may reroute
  clock nets beside its touched nets. The stage records them and sign-off
  times them; it does not prevent it.
