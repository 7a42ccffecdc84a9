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

Each reset is asserted asynchronously and released inside the block by its own
two-flop synchronizer. The two resets can be applied independently. The
behaviour of each port under reset is given in the interface document.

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
