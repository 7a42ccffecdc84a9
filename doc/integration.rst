=================================
Frogfish-FTQ integration notes
=================================

.. sectnum::

Placement in the core
=====================

Frogfish-FTQ is a hard block with one instance per core. It faces the fetch
unit with its south edge, which carries the fetch, redirect and update buses
in that order, each least significant bit first from west to east. The north
edge carries the AXI4-Lite port, the clocks, the resets and the test pins.
Signals use M1 to M7 inside the block and at its pins, and M8 and M9 carry
the block's power mesh.

Clocks and resets
=================

``core_clk`` and ``axi_clk`` must come from one source, with the rising edge
of ``axi_clk`` aligned to every second rising edge of ``core_clk`` at the
block's pins. Paths between the two clocks are timed synchronously inside the
block, so any phase error between them at the pins is lost from those paths.

Each reset pin can fall and rise at any time. Inside the block its own
two-flop synchronizer takes both edges to a clock edge, so the block enters
reset two clock edges after the pin is seen low, and the clock must run while
the pin is held low for at least four edges. The requesters on each port
should share the block's reset and drop their valid signals when the pin
falls. The two resets can be applied independently. The behaviour of each
port under reset is given in the interface document.

Port timing
===========

The port budgets count from the mean clock arrival at the block's registers.
The table gives the share of the period that the block leaves outside, in both
directions, in functional mode.

=============== ============ =================================================
Interface       Outside      Against
=============== ============ =================================================
Fetch           445 ps       ``core_clk``
Redirect        610 ps       ``core_clk``
Update          555 ps       ``core_clk``
AXI4-Lite       890 ps       ``axi_clk``
=============== ============ =================================================

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Power
=====

The block's grid ends in an M9 mesh. Static IR drop is computed with feed
points on the M9 straps under the chip's supply bumps, and the following bump
map is assumed until the chip's own map is available: each rail's bumps stand
on a 50 um grid with 16 um pads, and the two rails are offset by half a pitch
in both directions. In the block's die coordinates the VDD pads are centred
at (12.5 + 50i, 12.5 + 50j) um and the VSS pads at (37.5 + 50i, 37.5 + 50j)
um. The M9 straps of each rail repeat seven times a bump pitch, so that three
straps lie under each of its pads, and the feed points are taken on those
straps. The block's limit of 3% per rail covers the drop from the
bump pads to the cells. Drop in the bumps, package and board is outside it,
and the chip's budget must leave room for both, since the drops add. A chip
whose bump map differs must repeat the analysis.

The SRAM power used for the analysis is an estimate: 1.5 mW for each
256x64, 2.5 mW for each 256x128 and 1.0 mW for each 64x64 macro.

Test
====

The block has 20 scan chains, separated by clock domain, with ``scan_en``
as shift enable and ``test_mode`` held high during test. In shift mode both
clocks run at 10 ns. The chains' order is written by the flow and is part of
the hand-off views.

Hand-off views
==============

The block is handed over as the views in the table. ``make final`` builds
all of them in ``build/frogfish/``, and ``make views`` builds the
parasitics, the LEF and the Liberty alone from an existing ``6_final.odb``
and ``6_final.def``.

=================== ============================================= ========== ==========================================
File                Contents                                      Corner     Made by
=================== ============================================= ========== ==========================================
6_final.gds         Layout with the cells and SRAMs merged in     none       GDS merge of ``6_final.def``
frogfish.lef        Outline, signal pins on M5, supply pins on    none       ``write_abstract_lef``, one run
                    M8 and M9, every layer in use blocked
frogfish_slow.lib   Timing model with clock tree paths            SS         ``write_timing_model``, one run
frogfish_fast.lib   Timing model with clock tree paths            FF         ``write_timing_model``, one run
6_final.v           Netlist                                       none       Final stage
6_final.spef        Parasitics, the same extraction as sign-off   nominal    OpenRCX from ``6_final.def``, own run
6_final.sdc         Constraints as the layout read them           none       Final stage
=================== ============================================= ========== ==========================================

The supply pins hold the M9 straps that the grid writes as pins and the M8
straps below them, so that the top can join the mesh on either layer. The
bump map of the power section applies to the M9 straps.

Each Liberty view is written in a run of its own, with only that corner's
cell libraries loaded. With several corners in one session the model writer
merges the outputs' arrivals over all of them, so that the fast view would
carry the slow clock-to-output and hide hold misses at the top. The slow
view uses the SS libraries (0.63 V, 100 C) that setup repair uses, and the
fast view the FF libraries (0.77 V, 0 C) used for hold. The SRAMs have one
typical view, which both corners read. The kit's extraction rules hold a
single nominal model, so both views use the parasitics of ``6_final.spef``.
Wire delay is therefore nominal at both corners.

``6_final.spef`` is extracted by OpenROAD's OpenRCX from ``6_final.def``,
because OpenROAD cannot read the router's database. The run reads the
technology, cell and SRAM LEFs of the layout, sets the via resistances of
``flow/frogfish/layer_rc.tcl`` on the cut layers and extracts with the
kit's ``rcx_patterns.rules``. ``layer_rc.tcl`` gives the resistances in
kohm, while the database holds ohms per cut, so they are scaled by 1000.
This is the extraction that sign-off makes. The router's own extraction
reads more capacitance and is used only for the final stage's timing
report.

Both extractions of release 1.0's ``6_final.def`` (run place_4) were
compared with sign-off's SS extraction of the
same layout. The table gives the ratio of net capacitance over the 28,423
nets that all three files hold.

======================================= ================ ================
Ratio to sign-off                       ``6_final.spef`` Router's own
======================================= ================ ================
Median net                              1.000            1.185
10th and 90th percentile                1.000, 1.000     1.074, 1.368
Sum over the nets                       1.000            1.094
======================================= ================ ================

``6_final.spef`` matched sign-off's file line for line, resistances
included, apart from its date.

The views are written from ``constraints/frogfish_views.sdc``, which holds
the functional clocks and uncertainties and no port delays, loads or
drivers. A model writer that counts the clock port's driving cell into
every arc makes the top read hold from the block about 25 ps better than
flat timing does. The router's writer set the driver aside on this block:
views written with the functional ``set_driving_cell`` were identical to
these. ``scan_en`` is left free, as in every layout stage, so that the scan
inputs and the scan enable have checks in the views, and ``test_mode`` is
held at 0.

The arcs include the block's clock tree, which each view also gives as
clock tree paths. The top must time the views with propagated clocks. With
ideal clocks OpenSTA takes the block's tree back out of every arc.

The uncertainties, derates and port budgets are left out of the arcs, and
the top applies its own. ``make views`` reads the written views back into
OpenROAD with the LEF and fails unless every port bit of ``6_final.v`` has
a pin in the LEF and in both Liberty views, both supplies have pins on M8
and M9, both clocks have input checks and clocked outputs in each view, and
the slow clock-to-output of ``fetch_valid`` exceeds the fast one.
``make check-views-bad`` shows the check failing on the broken views in
``tests/cases/views_bad/``.

The figures below come from the views and the routed database of run
``place_4``, the layout handed over, as ``make final`` wrote them with the
parasitics of ``6_final.spef`` extracted by OpenRCX as above. The views were
timed with ideal input slews, propagated clocks, a 5 fF load on
``fetch_valid`` and no uncertainty. The flat figures are the same ports
timed on the routed database with the same constraints and parasitics
(``frogfish_slow.flat`` and ``frogfish_fast.flat``), without the
uncertainty. ``fetch_valid`` leaves an output register of the fetch port,
and ``redirect_valid`` enters the redirect unit's input register.

======================================= ========= ========= ========= =========
Figure (ps)                             Slow view Slow flat Fast view Fast flat
======================================= ========= ========= ========= =========
``fetch_valid`` clock to output, late   609.8     609.5     327.7     327.3
``fetch_valid`` clock to output, early  448.7     449.0     246.0     246.2
``redirect_valid`` setup to core_clk    -5.3      -5.3      -20.3     -20.3
``redirect_valid`` hold to core_clk     53.1      53.1      52.3      52.3
======================================= ========= ========= ========= =========

View and flat timing agree within 0.4 ps on every figure. The clock tree
paths in the views include the queue macros, which are clocked two tree
levels ahead of the registers. The earliest clock pin, a queue macro's, is
reached in 139 ps at SS and the latest, a direction-table macro's, in
256 ps, so a report of the views' clock skew over every clock pin reads
118 ps at SS and 65 ps at FF. Sign-off's own clock skew figure is given in
the run record.

Release 1.1 is handed over as the same views, built by ``make eco1`` in
``build/frogfish_eco1/`` from the ECO 1 database. Its ports, pins, outline
and supply pins are those of release 1.0, which the ECO's sign-off checks
against the released layout, so the top's floorplan and grid stay as they
are. Its timing views replace release 1.0's. The two new ``CONTROL`` bits
are internal, and the port paths and clock arrival at the port registers
are unchanged (port skew 14.5 ps in both releases).

Speed grades
============

The block comes in two speed grades. Releases 1.0 and 1.1 are the 900 MHz
grade, and release 2.0, built from release 1.1's RTL, is the 1.0 GHz grade.
Either grade's abstract takes the same slot in the core, and the
differences that the core sees are given in the table.

=================================== ========================= =========================
Item                                900 MHz (1.0, 1.1)        1.0 GHz (2.0)
=================================== ========================= =========================
``core_clk``, ``axi_clk``           1111 ps, 2222 ps          1000 ps, 2000 ps
Port outside delays                 445, 610, 555, 890 ps     the same
Outline, pins, pin order, supplies  release 1.0's             identical LEF
Timing views                        ``build/frogfish/``,      ``build/frogfish_1ghz/``
                                    ``build/frogfish_eco1/``
Power, workload at TT               81.9 mW                   91.0 mW
Static drop, VDD and VSS            2.17% and 2.21%           2.41% and 2.44%
SRAM power for the drop analysis    1.5, 2.5, 1.0 mW          1.67, 2.78, 1.12 mW
=================================== ========================= =========================

The power and drop figures come from the whole sign-off of each grade's
layout, ``place_4`` and the grade's trial E (``runs/grade_1ghz.rst``).

``make grade`` builds the grade's views with the same names and by the
same runs as release 1.0's, from ``constraints/frogfish_1ghz_views.sdc``.
The grade's sign-off holds its outline, ports, pins and pin order to
release 1.0's final DEF, and the grid is the same, so its ``frogfish.lef``
is release 1.0's (``cmp`` of the two files of the last builds found no
difference). The top's floorplan, grid and bump map therefore serve both
grades. Its timing must be closed again with the grade's Liberty, whose arcs
come from another netlist and tree. In the view checks of the last builds
the slow clock-to-output of ``fetch_valid`` is 613.2 ps against 609.8 ps,
and ``redirect_valid`` needs -19.5 ps of setup at SS against -5.3 ps. The
drop adds to the chip's as before, and a grade at 1 GHz draws more current
from the same bumps.

Spare cells and metal-only changes
==================================

Release 2.1 is the 1.0 GHz grade laid out again with spare cells, the spare
base ``frogfish_1ghz_spares``, with ECO 2 made on it by metal and via masks
alone. Its outline, pins, pin order and LEF abstract are release 1.0's, so
it takes the same slot as the other releases. The spare base carries 39
clusters of eleven spare cells (two inverters, a BUFx4, two NAND2, two
NOR2, an AOI22, an OAI22, an XOR2 and a scan flop), 429 spares in all, each
cluster with its own tie cells. Their flops are on the scan chains, 36 on
free-running leaves of ``core_clk`` and 3 of ``axi_clk`` near the AXI4-Lite
slave. The specification's section "Spare cells" gives the set and its
rules, and ``make check-spares-spare_set`` measures it on a final layout.

A partition gets spares by naming them in its settings, with the variables
of the next table, and none if it names none.

=========================== ==================================================
Variable                    Use
=========================== ==================================================
``spare_cells``             Master, role and input tie levels of each cell of
                            a cluster
``spare_pitch``             Grid pitch in x and y, in um
``spare_max_distance``      Distance in um from every logic cell to a cluster,
                            which the placement step covers with extra
                            clusters and the spare set check judges
``spare_distance_exempt``   Name patterns of the cells that the flow inserts
                            after placement, left out of the distance rule
``spare_clock_sample``      Registers near a cluster that vote on its flop's
                            clock
``spare_min_flops(CLOCK)``  Least count of spare flops on a clock
``port_buffer_hold``        1 keeps a buffer behind every port through all
                            repairs
``cts_setup_after_hold``    1 makes the tree stage repair setup again after
                            hold repair
=========================== ==================================================

A metal-only change is a script of the partition, run on its base's final
database by the make rules of ``tools/eco2_layout.mk``, with the procedures
of ``flow/lib/eco_metal.tcl``:

1. ``metal_eco_open`` opens the base's ``6_final.odb`` and starts an
   incremental global route.
2. ``metal_eco_spare NAME`` takes a spare by name, and fails on a cell that
   is not a spare or whose output is already used. ``metal_eco_output``
   gives a spare's output net, and ``metal_eco_connect`` moves a pin to a
   net. A pin of a base cell may only move onto a spare's output.
3. ``metal_eco_route`` removes the wires of every net whose pins changed,
   ends the incremental global route and routes in detail between the fill
   and the cells as they stand.
4. ``metal_eco_finish`` stops if any cell, fill included, was added,
   removed, resized, moved or turned, and writes ``6_final.eco`` with the
   spares used, the nets routed again and any clock net whose wire the
   router changed.

The gating points must be chosen before the script is written, by timing
the base's final database one corner at a time
(``flow/frogfish_1ghz_spares/eco2_points.tcl``): every new path must meet
setup and hold as built, since no cell can be sized or added. The change's
sign-off configuration holds the base's final DEF with a [frozen] table
(``base_layers``, ``clock_tree``, and the layers above the signal routing)
and sets the goals of 0 cells added, removed, resized and moved. The masks
that changed are found by ``make check-eco2-mask_layers``, which compares
the two GDS files layer by layer and fails if a layer outside the metal and
via layers differs.

East-facing derivative
======================

Release 3.0, ``frogfish_east``, serves a second floorplan of the core with
the fetch unit east of the predictor. It has release 2.1's function
(``CONTROL`` bits 4 to 6 included) at the 1.0 GHz grade's clocks, port
budgets and interface timing, with spare cells, in its own outline and pin
plan, so it takes a slot of its own. The differences that the core sees
are given in the table.

=================================== ====================================== ======================================
Item                                Releases 1.0 to 2.1                    Release 3.0
=================================== ====================================== ======================================
Die                                 182.088 x 115.560 um, long edge south  115.560 x 181.980 um, long edge east
Bus pins (fetch, redirect, update)  south edge, M5, west to east           east edge, M4, south to north,
                                                                           0.617 um apart
AXI4-Lite, clock, reset, test pins  north edge, M5                         north edge, M5, from x = 46.7 um,
                                                                           0.434 um apart
Pin order within each group         declaration order, LSB first           the same
``core_clk``, ``axi_clk`` pins      north edge                             north edge, x = 92.7 and 93.2 um
Mean register clock arrival, SS     250.5 ps (spare base)                  287.3 ps
Timing views                        ``build/frogfish_1ghz_spares/``,       ``build/frogfish_east/``
                                    ``build/frogfish_eco2/``
Power, workload at TT               91.0 mW (2.1)                          91.4 mW
Static drop, VDD and VSS            2.42% and 2.44% (2.1)                  2.38% and 2.49%
=================================== ====================================== ======================================

The bus pins keep release 1.0's order turned a quarter turn: the fetch
pins start 2 um above the south-east core corner, and the update pins end
2 um below the north-east corner. The clock pins stand on the short north
edge, about 180 um from the south end of the port band, so the tree to the
port registers is longer than in the first slot (mean arrival 287.3 ps
against 250.5 ps). The port budgets count from that mean arrival, as
before, so the top balances its clocks to the derivative's views, not to
the first slot's.

``make east`` builds the hand-off views with the same file names and by
the same runs as the other levels, in ``build/frogfish_east/``, from
``constraints/frogfish_1ghz_views.sdc``. Feed points for the static drop
follow the same assumed bump map on the derivative's die
(``signoff/frogfish_east_power.toml``, 12 VDD and 6 VSS bumps over the
core). The scan chains carry lock-up latches (``lockup_<n>``) on every
link between clock leaves, so a top that restitches or times the chains
must take them as part of the shift path: each is open while its leaf's
clock is low and drives one SI pin.

128-entry derivative
====================

Release 4.0, ``frogfish_queue128``, serves a core with a longer fetch-ahead
in the south-facing slot. It has release 2.1's function with 128-entry
queues at the 1.0 GHz grade's clocks, port budgets and interface timing,
with spare cells, in its own outline. Its pin plan is release 1.0's, but
its die is wider, so it takes a slot of its own. The differences that the
core sees are given in the table.

=================================== ====================================== ======================================
Item                                Releases 1.0 to 2.1                    Release 4.0
=================================== ====================================== ======================================
Die                                 182.088 x 115.560 um, long edge south  186.354 x 117.720 um, long edge south
Queue entries of a thread           64                                     128
Handed over, unretired at most      62, 63                                 126, 127
Entry index ports                   6 bits                                 7 bits
Bus pins (fetch, redirect, update)  south edge, M5, 285 pins               south edge, M5, 288 pins, from
                                                                           x = 3.372 um, 0.624 um apart
AXI4-Lite, clock, reset, test pins  north edge, M5                         north edge, M5, from x = 44.8 um
Pin order within each group         declaration order, LSB first           the same
``core_clk``, ``axi_clk`` pins      north edge                             north edge, x = 112.7 and 113.3 um
Mean port register clock arrival,   250.5 ps (spare base)                  229.7 ps
SS
Timing views                        ``build/frogfish_1ghz_spares/``,       ``build/frogfish_queue128/``
                                    ``build/frogfish_eco2/``
Power, workload at TT               91.0 mW (2.1)                          92.9 mW
Static drop, VDD and VSS            2.42% and 2.44% (2.1)                  1.93% and 2.03%
=================================== ====================================== ======================================

The register map, the counters and the reset and return-from-test rules
are release 2.1's, and the interface document gives the widths and limits
that change once, in its section on release 4.0. A fetch unit built for
the 64-entry queue must widen its entry index (``fetch_entry``,
``redirect_entry`` and ``update_entry``) to 7 bits and may hold up to
126 handed-over, unretired entries of a thread.

``make queue128`` builds the hand-off views with the same file names and
by the same runs as the other levels, in ``build/frogfish_queue128/``,
from ``constraints/frogfish_1ghz_views.sdc``, with the derivative's own
technology set-up in ``build/tech_queue128/``. Feed points for the static
drop follow the same assumed bump map on the derivative's die
(``signoff/frogfish_queue128_power.toml``, 12 VDD and 6 VSS bumps over the
core), and the SRAM power for the drop is 1.34 mW for each
``fakeregfile_128x64``, an estimate. The scan chains carry lock-up latches
on every link between clock leaves, as in release 3.0.

Layout flow for other partitions
================================

The layout flow of this block serves the other partitions of the core. The
stage scripts in ``flow/lib/``, the make rules and synthesis script in
``tools/`` and the checks in ``checks/`` read every fact of the block from
the block's own files, and a partition takes them unchanged. A partition
whose top module is ``NAME`` sets ``TOP := NAME`` and ``TITLE`` to its
title in the ``Makefile``. The rules then read its settings from
``flow/NAME/`` and its constraints from ``constraints/NAME_*.sdc``, and
build into ``build/NAME/``.

The files that a partition writes are listed in the table.

================================== ===========================================
File                               Contents
================================== ===========================================
``Makefile``                       ``TOP``, ``TITLE``, ``RTL_FILES`` and the
                                   rules that the bad cases of the floorplan
                                   and view checks must fail
                                   (``VIEWS_BAD_RULES``,
                                   ``FLOORPLAN_BAD_CASES``,
                                   ``FLOORPLAN_BAD_RULES_<case>``)
``flow/NAME/setup.tcl``            Corners, outline, layers, power grid, stage
                                   margins, scan, and the block's clocks, view
                                   check ports, macro grid masters and pin
                                   order sources
``flow/NAME/floorplan.tcl``        Macro placement, channels and the pin span
                                   ``pin_span(EDGE)`` of each edge that
                                   carries pins
``flow/NAME/pin_order.tcl``        Pin order of each edge, written from the
                                   files of ``pin_order_sources`` (the
                                   derivative's reads ``pin_plan``)
``flow/NAME/clock.tcl``            Clock tree settings, and the macros
                                   clocked ahead of their registers
                                   (``macro_clock_advance``)
``flow/NAME/eco.tcl``              Repairs on the routed database
``flow/NAME/layer_rc.tcl``         Layer and via resistance and capacitance
                                   for estimates, fitted to the partition's
                                   own nets
``check_floorplan.py``             Floorplan, pin and scan rules on the
                                   placed DEF (``make check-floorplan``), in
                                   ``flow/frogfish/``, shared by every level
                                   and read from its settings (``macro_arrangement`` ``row`` or
                                   ``columns``, ``pin_plan``, the pin
                                   layers, ``frozen_core_size``)
``flow/NAME/path_classes.tsv``     Path classes of the block's timing reports
                                   (``flow/lib/path_classes.py``)
``constraints/NAME_func.sdc``      Functional constraints, read by synthesis
                                   and every layout stage
``constraints/NAME_shift.sdc``     Shift mode constraints, read by sign-off
``constraints/NAME_views.sdc``     Clocks and uncertainty of the timing views,
                                   whose ``create_clock`` commands also clock
                                   the view check
``constraints/NAME_ports.sdc``     Port budgets, read with the functional
                                   constraints where present
``design.json``, ``tb/NAME_tb.f``  Design description for sign-off, and the
                                   testbench. The simulator's period is that
                                   of the first clock listed.
``signoff/NAME.toml``              Sign-off configuration
================================== ===========================================

The variables of the block section at the end of ``flow/NAME/setup.tcl``
are given in the next table, with this block's values.

======================= ================================ ==========================================
Variable                Value here                       Use
======================= ================================ ==========================================
``block_clocks``        ``core_clk axi_clk``             Scan chains by domain, in this order, the
                                                         view check's clock arcs, and the clocks of
                                                         the equivalence job. Each clock is named
                                                         after its port.
``view_check_clock``    ``core_clk``                     Clock of the view check's figures
``view_check_output``   ``fetch_valid``                  Output timed by the view check
``view_check_input``    ``redirect_valid``               Input timed by the view check
``grid_macro_masters``  ``fakeram.* fakeregfile.*``      Masters that the macro power grid takes
``pin_order_sources``   ``rtl/frogfish.sv                Top module and package read by
                        rtl/frogfish_pkg.sv``            ``pin_order.tcl`` and the floorplan check
``scan_enable_port``    ``scan_en``                      Scan enable, held at 0 in functional timing
``scan_in_prefix``,     ``scan_in``, ``scan_out``        Chain ports, indexed from 0
``scan_out_prefix``
``test_mode_port``      ``test_mode``                    Test-mode input, buffered by hand
``pin_plan``            ``south {fetch_ redirect_        Edges with pins and their port groups in
                        update_} north {...}``           order along the edge
``pin_layer_ns``,       ``M5`` (``M4`` east and west)    Layer of the pins on the south and north
``pin_layer_ew``                                         edges, and on the east and west edges
``core_row_step``       8 (1 in the derivative)          Rows between steps of the core's north
                                                         edge on the M4 track grid
``scan_leaf_chains``,   off (on in the derivative)       Chains dealt out again by leaf after the
``scan_lockup_cell``                                     tree, and the latch on links between
                                                         leaves
``grt_hold_rebuild``    off                              Hold repair again at global route without
                                                         the tree stage's hold buffers
======================= ================================ ==========================================

Three parts still carry facts of this block, and a partition that differs
from it must change them. The technology set-up (``flow/tech/make_tech.tcl``)
lists the three SRAM masters. Synthesis, the depth sweep and the
equivalence reference pass ``RAS_DEPTH`` to the top module. The scan flush
and reset X checks simulate the block with benches that name its ports
(``checks/scan_shift_tb.sv``, ``checks/xprop_reset_tb.sv``, the port lists
of ``checks/scan_shift.py`` and ``checks/xprop_reset.py``), in the two reset
orders of ``tools/checks.mk``. The equivalence rules hold ``scan_en`` and
``test_mode`` at 0 by name, so a partition with other scan port names
changes them there as well as in its settings. The derivative, a second
floorplan of this block, needed no change of ``flow/lib/`` beyond settings
that are off for the earlier levels, and those levels rebuild to identical
DEFs.

Layer correlation
-----------------

The resistance and capacitance per um of each signal layer in
``flow/NAME/layer_rc.tcl`` drive every estimate before routing. The
capacitance must lie within 8% of a fit to sign-off's extraction of the
partition's own routed nets, and the resistance is fitted the same way and
reported without a limit. A partition starts from this block's table and
renews it as follows.

1. Build the layout and sign it off (``make signoff``). Sign-off's SS
   extraction, ``build/signoff/NAME/parasitics/SS.spef``, must be at least
   as new as ``build/NAME/6_final.def``, or the check cannot run and fails.
2. Run ``make check-wire_cap_correlation``. It takes each routed signal
   net's length on every layer from the DEF and its total capacitance from
   the SPEF, leaves out clock and supply nets, and fits one capacitance per
   um for each layer from the bottom to the top of ``signal_layers`` by
   least squares, with no via term. It fits resistance per um from each
   net's resistors less its vias at the table's via values. It fails where
   the table's capacitance lies more than 8% from the fit, and writes the
   result to ``doc/layer_correlation.rst``.
3. Run ``make layer-rc-proposal``, which prints a ``layer_rc_table`` with
   the fitted values on the signal layers and the other rows unchanged.
4. Adopt the proposed table in ``flow/NAME/layer_rc.tcl``, with the run
   that gave it in the file's header. The table is read by synthesis and by
   every layout stage, so the flow is rebuilt from synthesis and steps 1
   and 2 are repeated on the new layout.

Stage margins
-------------

The placement, clock tree and global route stages repair setup to the
margins ``setup_margin(place)``, ``setup_margin(cts)`` and
``setup_margin(grt)`` of ``flow/NAME/setup.tcl``, and write the setup slack
of every endpoint to ``3_place.slack``, ``4_cts.slack`` and
``5_grt.slack``. ``make check-stage_margin`` takes, for each stage, the
endpoints that met the stage's margin and compares them with sign-off's
functional SS timing of the same layout
(``build/signoff/NAME/timing/func/SS/sta.tsv``), which must be newer than
``6_final.def``. The check fails if any of them misses sign-off setup by
more than 10 ps, or has no sign-off slack. Scan enable pins are held at 0
in functional mode and are noted, not judged. A partition whose check fails
raises the stage's margin and rebuilds from that stage.

Hold is compared the same way. The clock tree and global route stages
write each endpoint's fast-corner hold slack and start point to
``4_cts.hold`` and ``5_grt.hold``, and the check compares the endpoints
within 30 ps of hold with sign-off's functional FF timing. At global route,
the last repair before routing, no register path may read worse at
sign-off by more than ``hold_margin(grt)``, and no port path by more than
that plus ``hold_margin(port)``. The clock tree's difference is reported.
A partition derives its own hold margins from these figures on its first
signed-off layout, as the specification of this block does. The stages
also write ``4_cts.hold_buffers``, ``5_grt.hold_buffers`` and
``6_final.hold_buffers``, the hold buffers by the path that they pad.

The bad cases of ``make checks-bad`` for the correlation and stage margin
checks read ``flow/NAME/setup.tcl``, so they must be seen to fail again
after a partition changes its signal layers or margins.
