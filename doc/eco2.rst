==============================================
Frogfish-FTQ ECO 2: training off
==============================================

.. sectnum::

Change
======

ECO 2 adds bit 6 of ``CONTROL`` (0x004), ``TRAIN_OFF``, read and write,
reset to 0 with the AXI domain. While it is set, a training update is
accepted, checked and retired as before, and ``TRAINED`` counts it, but it
writes no BTB entry, changes no direction counter and does not advance the
BTB's victim counter. Predictions, redirects and the table sweep are
unchanged. A reset of the AXI domain alone clears the bit, and a reset of
the core domain alone leaves it as it is. The interface document gives the
update from which a write of the bit takes effect.

The change is made on the spare base, ``frogfish_1ghz_spares``, by spare
cells and metal alone. No cell is added, removed, resized or moved. The
RTL, model and testbench changes are patches in ``eco/eco2/``, applied on
top of ECO 1's patched copy, and the resulting release is 2.1.

RTL change
==========

The bit gates the two branch-valid bits of the update port's u0 registers
as they load, which the next table lists with the other changes.

=================== ==========================================================
Module              Change
=================== ==========================================================
frogfish_pkg        ``CONTROL_BITS`` from 6 to 7
axi_slave           ``CONTROL`` write and read data widen to 7 bits
config_regs         ``CONTROL`` bit 6, reset 0 with the AXI domain, and its
                    core-domain copy ``train_off``, loaded every ``core_clk``
                    cycle without reset, as the other copies are
update_unit         ``branch_valid`` loads ``update_branch_valid`` with both
                    bits cleared while ``train_off`` is set
frogfish            wiring of ``train_off``
=================== ==========================================================

With both branch-valid bits clear, the BTB's decision in u3 finds no branch
to rewrite or allocate, so its write slot enables no way and the victim
counter holds. The direction table's read-modify-write finds no branch to
count, so its write slot writes the row back exactly as it was read, with
every counter unchanged. The direction table is therefore still written
while the bit is set, and the bit is no guard against a fault in that write
path. The queue read, the retire, the event counters and both table slots
keep their cycles, so predictions see the same tables at the same times.

Gating points
=============

A metal-only change can neither add nor resize a cell, so each spare stage
and its wire must fit into the slack that the point has on the spare base.
One spare stage costs 23 to 41 ps at SS, and two stages with a 20 um detour
50 to 70 ps. The points were chosen by timing the spare base's final
database at 1000 ps, each corner in a session of its own, with the flow's
extraction of the final layout (``flow/frogfish_1ghz_spares/eco2_points.tcl``,
``make eco2-points``). They were first chosen on the spare base's first
layout, where the branch-valid registers had +133.6 and +154.8 ps at SS,
and the choice held on the layout handed over, whose figures the next
table gives before the change.

=============================================== ============ ============ ============================
Endpoint                                        Setup at SS  Hold at FF   Role
=============================================== ============ ============ ============================
``u_update_unit.branch_valid[0]`` D             +211.3 ps    +27.6 ps     gated, two stages
``u_update_unit.branch_valid[1]`` D             +223.3 ps    +23.2 ps     gated, two stages
``u_config_regs.control[5]`` D                  +562.0 ps    +23.6 ps     write path that bit 6 copies
``u_config_regs.stack_off`` D                   +703.3 ps    +39.9 ps     core copy that bit 6 copies
``u_axi_slave.read_data[6]`` D                  +368.0 ps    +51.2 ps     read-back, one stage
=============================================== ============ ============ ============================

The branch-valid registers are port registers of the update class, whose
inside share at 1000 ps is 412 ps, and lie on the south edge beside the
update pins. They are off the P0 class, which ends on the table macros'
address and enable pins, and off every table macro input, whose 72 ps hold
requirement a metal-only change could not pad. The training decision reads
``branch_valid`` in u3 beside the macros' read data, which keeps its slack,
since the gate sits in front of the register. Gating the BTB's write
enables or the direction table's write enable directly would have put a
spare stage on a table macro input in the P0 cycle.

Spares used
===========

The spares are taken from the clusters nearest the registers that they
serve. Their clock arrivals were read from the same sessions.

============================= =============== =====================================================
Spare                         Cluster at (um) Function
============================= =============== =====================================================
``spare_33_flop``             (53.1, 104.9)   ``CONTROL`` bit 6, ``axi_clk``, 9 um from bit 5
``spare_33_inv0``                             bit 6 from the flop's inverted output
``spare_33_inv1``                             AXI reset, asserted high
``spare_33_aoi``                              write multiplexer, inverted
``spare_33_nor0``                             reset gate into the flop
``spare_33_nand0``, ``nor1``                  two stages of hold delay on ``axi_wdata[6]``
``spare_33_buf``                              drive of the long net to the core copy
``spare_06_flop``             (133.2, 8.8)    core copy, ``core_clk``, between both gated registers
``spare_06_nand0``, ``nand1``                 each branch-valid bit with the copy's inverted output
``spare_06_inv0``, ``inv1``                   each gated bit into its register
``spare_29_nor0``             (73.3, 88.7)    ``CONTROL`` selected by the read address
``spare_29_inv0``                             read multiplexer input of bit 6, inverted
``spare_29_aoi``                              bit 6 joined to the read data
============================= =============== =====================================================

The write of bit 6 copies bit 5's: ``AO33(reset_n, write_n, q, reset_n,
write, wdata)`` becomes ``NOR2(AOI22(write, wdata[6], write_n, q),
INV(reset_n))``, with ``wdata[6]`` delayed as the next section gives, from
the same write strobe, its inverse and the reset net,
which the ECO script finds at bit 5's gate and checks. The flop keeps its
place on its scan chain, and its D leaves its tie. The core copy loads bit
6 through the BUFx4, and each branch-valid register loads
``INV(NAND2(update_branch_valid, train_off_n))``. Both new flops hold the
register's own value, so their inverted outputs are the RTL's inverses.

The read data register of bit 6 loads ``OAI22(q_n, handshake, X,
handshake_n)``, in which X is the inverse of the read value. X becomes
``AOI22(select, bit6, INV(X), INV(X))``, where select is ``NOR2`` of the two
address terms that select ``CONTROL`` in bit 5's read gate. Bit 6's read
value elsewhere stays as it is.

Hold
====

No hold buffer can be added, so every new path must meet hold at FF as
built. A first trial of the script on the spare base timed the write path
from ``axi_wdata[6]`` through the multiplexer alone at +9.7 ps at FF, below
the 12 ps that port paths keep for the difference from sign-off's
extraction. Bit 5's data input meets hold through a hold buffer in front of
its port buffer, which ``axi_wdata[6]`` lacks, so bit 5's +21.7 ps did not
carry over. The write data therefore passes two more spares of the AXI
cluster, ``spare_33_nand0`` and ``spare_33_nor1``, each with its other input
left on its tie. The next table gives each new path's hold at FF from the
points' sessions on the ECO's final database, built on the spare base as
handed over (``make eco2-points-after``).

=================================================== ============
New path                                            Hold at FF
=================================================== ============
``axi_wdata[6]`` to ``spare_33_flop`` D              +28.7 ps
``spare_33_flop`` to ``spare_06_flop`` D             +95.5 ps
``spare_06_flop`` to ``branch_valid[0]`` D           +47.6 ps
``spare_06_flop`` to ``branch_valid[1]`` D           +41.1 ps
paths into ``read_data[6]`` D                        +52.4 ps
=================================================== ============

On the spare base as handed over the copy's clock arrives about 4 ps after
the gated registers' (126.7 ps against 122.6 and 123.3 ps at FF), so the
copy's paths gain that much hold. The sign-off's hold at FF in both modes
judges every path on its own extraction.

Nets and masks
==============

The change takes 16 spares and reconnects their inputs and outputs, the D
pins of ``branch_valid[1:0]`` and one input of ``read_data[6]``'s
``OAI22``. About 30 nets are routed
again: the new nets, the nets that gain or lose a pin, and the clusters'
tie nets. The router may move neighbouring wires too, which the sign-off's
``nets_rerouted`` counts against its limit of 2% of the spare base's nets.
Only wires and vias from M1 to M7 can change, since signal routing ends on
M7, so V7, M8, V8 and M9 and every base layer stay as they are. The run
record gives the layers whose shapes changed, from a comparison of the two
GDS files.

Verification
============

- The bench patch adds directed runs for the bit's read and write, updates
  with the bit set leaving the trained branches' predictions and the BTB's
  next victim as they were (the bench sees the tables through predictions
  only), the exact update at which a set and a clear take effect, the bit
  with bits 5:4, a reset of each domain alone with the bit set, and the
  workload's throughput with the bit clear.
- Planted faults of the new logic, each of which the bench must catch.
- A proof that the ECO netlist with both new registers held at 0 equals
  the spare base's netlist.
- The whole sign-off of ``frogfish_eco2``, with its own goals: cells added,
  removed, resized and moved 0, and nets rerouted at most 2% of the spare
  base's nets, and a [frozen] table against the spare base's final DEF.
