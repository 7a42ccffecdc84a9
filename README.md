# Frogfish-FTQ

Frogfish-FTQ is the branch predictor and fetch-target queue of a four-thread
server core. One prediction pipeline serves four SMT threads: each cycle it
picks a thread, reads a 1,024-entry four-way BTB and a table of 2-bit
direction counters, and writes the predicted fetch block to that thread's
64-entry queue, which the fetch unit drains. The block is one flat hard macro
on ASAP7 with 14 SRAM macros, closing at 900 MHz at the slow corner, with a
second grade of the same RTL at 1.0 GHz on the same outline and pins, a
1.0 GHz layout with spare cells for changes by metal masks alone, a
derivative of it with its pin wall on the east edge for a second floorplan
of the core, and a derivative with 128-entry queues for a core with a
longer fetch-ahead.

![Routed layout of release 4.0, the 128-entry derivative](doc/frogfish_queue128_route.png)

The picture shows the routed layout of release 4.0, the derivative
`frogfish_queue128` (layout L7, `runs/queue128.rst`): the counter macros
at the west and east edges, the BTB columns inboard, the row of eight
128-entry queue macros between them 14 um above the south edge, and the
bus pins along the south edge. The east-facing derivative's routed layout
is `doc/frogfish_east_route.png`, ECO 2's cells with its used spares in
red are `doc/frogfish_eco2.png`, the 1.0 GHz grade's routed layout is
`doc/frogfish_1ghz_route.png` and release 1.0's is `doc/frogfish_route.png`.

## Releases

The releases are given in the table. Each release's sign-off is the whole
`signoff run` of its configuration, run by `make signoff` from a clean clone
of its commit.

| Release | Commit | Layout run | Sign-off |
|---|---|---|---|
| 1.0 | `846bf71` | `place_4` (`runs/place_4.rst`) | SIGNOFF PASS, `signoff/frogfish.toml` |
| 1.1 | `de5111c` | `place_4` with ECO 1 (`runs/eco1.rst`) | SIGNOFF PASS, `signoff/frogfish_eco1.toml` |
| 2.0 | `921390d` | `grade_1ghz`, trial E (`runs/grade_1ghz.rst`) | SIGNOFF PASS, `signoff/frogfish_1ghz.toml` |
| 2.1 | `93bfb5e` | spare base S3 (`runs/spares.rst`) with ECO 2 (`runs/eco2.rst`) | SIGNOFF PASS, `signoff/frogfish_1ghz_spares.toml` and `signoff/frogfish_eco2.toml` |
| 3.0 | `cc96f61` | `east` E4 (`runs/east.rst`) | SIGNOFF PASS, `signoff/frogfish_east.toml` |
| 4.0 | `1fc3360` | `queue128` L7 (`runs/queue128.rst`) | SIGNOFF PASS, `signoff/frogfish_queue128.toml` |

Release 4.0 is the derivative `frogfish_queue128` for a core with a
longer fetch-ahead: release 2.1's function with each thread's fetch-target
queue 128 entries deep in the kit's `fakeregfile_128x64` register files,
at the 1.0 GHz grade's clocks, with spare cells, in its own outline for the
south-facing slot (specification, derivative with 128-entry fetch-target
queues; `doc/interface.rst`, release 4.0; `doc/integration.rst`, 128-entry
derivative). A thread holds at most 127 unretired entries and hands over
at most 126, and the entry ports are 7 bits wide. Its sources are ECO 2's
with the patches in `derivatives/queue128/`, which make applies to a copy:
the package sizes the queue, and the fetch payload's width, the one width
that was a literal, now follows from it. Its outline is fixed from its
first synthesized netlist, 3,411 sites by 428 rows, a die of 186.354 x
117.720 um (21,937.6 um2) at 52.99%, with release 1.0's arrangement and
the taller queue row checked against the BTB columns and the middle band
before placement. The flow library, constraints, sign-off configuration
and checks take the macro masters of each level from its settings, and
the earlier levels keep theirs as defaults. The reviews of its plan are
rows DQ-1 to DQ-3 and QR-1 to QR-8 of `doc/design_review.rst`. Its run
record traces the router's violations at the 128-entry macro's pins,
whose power stripes start 0.024 um from them, to the row's place against
the M5 straps, and its ECO stage routes the last violations' nets again.
Its testbench patch adds the deep-queue cases (a fill to 127 unretired and
126 handed over while the other threads run, indices above 63, the wrap
from 127 to 0, redirects at the last entry handed over in a full queue and
violations at upper entries), which the queue-limits run takes after its
own. The protocol models' results do not depend on the queue depth while
the limits keep their relation to it, and `make model-depth` ran them at 5
entries (`doc/protocol_models.rst`, other depths).
The whole sign-off of layout L7 with `--record` gave SIGNOFF PASS
(28 checks, setup +49.7 ps, hold +14.1 ps at 1000 ps, drop 2.03%,
92.9 mW), its placed netlist is proved equal to the patched RTL, and its
fourteen project checks passed. `make signoff` from a clean clone of
`1fc3360`, with an empty home folder and an empty build folder, rebuilt
all seven levels, the six released ones to DEFs and views identical to
release 3.0's and the derivative to the one recorded, and gave SIGNOFF
PASS with `record` 18 of 18 on each, all faults of both ECOs caught, and
every project check passing, in 93 minutes with exit 0; it left the clone
unchanged (`runs/runs.rst`, release 4.0).

Release 3.0 is the derivative `frogfish_east` for a second floorplan of
the core, which puts the fetch unit east of the predictor: release 2.1's
function (ECO 2's synthesized netlist) at the 1.0 GHz grade's clocks, with
spare cells, in an outline of its own with the bus pins on the east edge
and the AXI4-Lite, clock, reset and test pins on the short north edge
(specification, derivative for an east-facing slot; `doc/integration.rst`,
east-facing derivative). Its outline is release 1.0's core turned a
quarter turn and cut to 666 whole rows, a die of 115.56 x 181.98 um
(21,030 um2) at 53.31% starting utilization. The macros stand in columns
from the data flow: two table groups at the west edge, the queue macros in
two columns by thread in the south-east, and a floorplan script that adds
up the width budget before it places a macro. The reviews of its plan are
rows DE-1 to DE-3 and ES-1 to ES-6 of `doc/design_review.rst`. Its hold
buffers were planned at their causes: the chains of each clock are dealt
out again leaf by leaf after the tree and every link between leaves gets a
lock-up latch, which took the shift-link hold buffers from the spare base's
717 to 1 with 802 latches. The table macros keep the clock arrival that P0
needs, and a hold repair again at global route was tried and left off
(`runs/east.rst`). Its layer table is refitted to its own layouts, within
3.3% of sign-off's extraction on every signal layer
(`doc/layer_correlation_east.rst`). The whole sign-off of layout E4 with
`--record` gave SIGNOFF PASS (28 checks, setup +26.8 ps, hold +15.0 ps at
1000 ps, drop 2.49%), its placed netlist is proved equal to ECO 2's RTL,
and its thirteen project checks passed. The flow library took the
derivative with settings alone, all off for the earlier levels, whose DEFs
rebuild identical: the pin edges and scan port names moved out of
`flow/lib/` into each level's settings, and the floorplan, pin order and
start utilization checks read the outline, edges and order from them.
`make signoff` from a clean clone of `cc96f61`, with an empty home folder
and an empty build folder, rebuilt all six levels to identical DEFs and
gave SIGNOFF PASS with `record` 18 of 18 on each, all faults of both ECOs
caught, and every project check passing, in 134 minutes with exit 0
(`runs/runs.rst`, release 3.0).

Release 2.1 is the 1.0 GHz grade laid out again with spare cells, the
spare base `frogfish_1ghz_spares`, and ECO 2 made on it by metal masks
alone, level `frogfish_eco2`. The spare base takes release 2.0's
synthesized netlist unchanged and carries 39 clusters of eleven spare cells
(429 spares, 2.3% of the logic cells, 57.4 um2) on a 20 by 16 um grid, with
every logic cell within 19.8 um of a cluster and the spare flops on the
scan chains and on free-running leaves of both clocks (specification,
spare cells; `runs/spares.rst`). Its placement holds every port buffer, so
it needs no port repair, and its `fetch_ready` paths keep +91.2 ps against
release 2.0's +16.0 ps. A trace of its first layout found the queue macros'
clock buffers on the tree's root net as the cause of the grown hold classes
and the hold repair after the tree's setup repair as the cause of that
stage ending under its margin; the fixes took its hold buffers from 2,908
to 2,185. Its whole sign-off with `--record` gave SIGNOFF PASS (29 checks,
setup +73.5 ps, hold +10.9 ps at 1000 ps), and its eight project checks
passed, the spare set check among them. ECO 2 adds bit 6 of `CONTROL`,
`TRAIN_OFF`, which stops training writes while updates retire and count as
before (`doc/interface.rst`, training off; `doc/eco2.rst`). Its gating
points were chosen by timing on the spare base before the patch, off P0 and
the table macros' inputs, and the flow library's metal-only stage built it
from 16 spares: no cell added, removed, resized or moved, 30 nets rerouted,
and only M2 to M7 and V1 to V6 changed in the GDS (`runs/eco2.rst`). Its
whole sign-off with `--record` gave SIGNOFF PASS (30 checks, 13 planted
faults caught, every [frozen] item of the spare base unchanged), and its ten
project checks passed, with the proof that ECO 2 with its new registers at
0 equals the spare base. The reviews of both plans are rows SP-1 to SP-3 and
SR-1 to SR-6 of `doc/design_review.rst`. `make signoff` from a clean clone of `93bfb5e`, with an empty home folder
and an empty build folder, rebuilt all five levels to identical DEFs and
gave SIGNOFF PASS with `record` 18 of 18 on release 1.0, release 2.0, the
spare base and ECO 2, each with all its project checks passing, in 115
minutes. ECO 1's faults check could not copy the project for lack of disk
space, which copies that earlier runs had left in `/var/tmp` took; run
again in the same clone once they were removed, ECO 1's sign-off gave
SIGNOFF PASS with all 16 faults caught (`runs/runs.rst`, release 2.1).

Release 2.0 is the 1.0 GHz grade, level `frogfish_1ghz`: release 1.1's RTL
(`rtl/` with ECO 1's patch) synthesized and laid out again at a `core_clk`
period of 1000 ps and an `axi_clk` period of 2000 ps, with no RTL change,
on release 1.0's outline, pins and pin order. Its sign-off configuration
holds the outline, ports, pins and pin order to release 1.0's final DEF,
and its LEF view compared equal to release 1.0's, so the core takes either
grade in the same slot (`doc/integration.rst`, speed grades). Its plan,
budgets and reviews are in the specification (speed grade 1.0 GHz) and in
`doc/design_review.rst` (SG-1 to SG-4, GR-1 to GR-8). Synthesis at the
grade's clock and the flow's repairs closed every path class. Clocking the
table macros later was tried for P0 and dropped, the grade's layer table
takes its own M7 capacitance, and the flow's ECO stage put back a port
buffer that placement's repair had absorbed (`runs/grade_1ghz.rst`). The
whole sign-off with `--record` gave SIGNOFF PASS (29 checks), with setup
+16.0 ps and hold +10.4 ps at 1000 ps, and the project's six checks on the
grade's layout passed. `make signoff` from a clean clone of `921390d`, with
an empty home folder and an empty build folder, rebuilt and signed off
release 1.0, ECO 1 and the grade, each with SIGNOFF PASS and `record` 18
of 18 and each followed by its project checks, all of which passed, in 57
minutes. All three DEFs equalled the recorded ones (`runs/runs.rst`,
release 2.0).

Release 2.0 changed these files of the earlier releases, without changing
either release's DEF or recorded figures, as the same run showed:

- The sign-off modes and functional scan budgets moved from the shared
  block file into each configuration.
- The 900 MHz periods moved to a clock file of their own, which the
  functional and view constraints source.
- The view check follows the clock files that constraints source.
- The tree stage has an optional late clock branch and the ECO stage a
  port repair, which neither release uses.

Release 1.1 adds bits 4 (`STATIC_DIRECTION`) and 5 (`STACK_OFF`) to
`CONTROL`, so that software can switch off the direction counters or the
return stack while the core keeps running (`doc/interface.rst`, predictor
controls). The change is ECO 1 on the released database of release 1.0
(`doc/eco1.rst`): patches in `eco/eco1/` that make applies to a copy of the
sources, and a script that inserts 35 cells into the routed database, moves
no cell and reroutes 88 nets. The ECO's sign-off configuration freezes the
ports, pins, pin order, outline, placement and clock tree against the
released layout. The ECO netlist with both new bits held at 0 is proved
equal to release 1.0's. The whole sign-off of the ECO with `--record` gave
SIGNOFF PASS (30 checks, 16 planted faults caught), and the project's checks
on the ECO layout passed. `make signoff` from a clean clone of `de5111c`,
with an empty home folder and an empty build folder, rebuilt release 1.0
and gave SIGNOFF PASS (29 checks, `record` 18 of 18) with its six project
checks passing, then built ECO 1 on it and gave SIGNOFF PASS (31 checks,
`record` 18 of 18) with its seven project checks passing, in 35 minutes
(`runs/runs.rst`, release 1.1).

Release 1.0 is the layout of run `place_4`. Its whole sign-off gives
SIGNOFF PASS, and the project's six checks of the targets that the command
does not measure all pass. `make signoff` from a clean clone of `846bf71`,
with an empty home folder, gave SIGNOFF PASS (29 checks, `record` 18 of 18)
and the six project checks passed, with every figure equal to the record,
in 18 minutes (`runs/runs.rst`). Its RTL, testbench, reference model,
constraints and layout scripts and settings are unchanged in release 1.1,
and `make final` still builds its layout. Release 1.1 only split the sign-off
configuration, so that the ECO shares the block's settings
(`signoff/frogfish_block.toml`), gave the picture script an optional
highlight, and let the reset check's make rule take the design file of the
patched sources.

Closed in release 4.0: the 128-entry derivative, signed off, with the
reviews of its plan (DQ-1 to DQ-3, QR-1 to QR-8) and the answer on the
protocol models' depth; the macro masters of each level taken from its
settings; the east-facing derivative's second reading under its own
prefix, ES-1 to ES-6; a spare cover margin as a setting, used by the
derivative alone; the floorplan check's clock-root trace limited to the
settings' tree cells, the lock-up latch held to its launching flop's leaf,
and the pin-plan grouping in one place, each with a bad case; ECO 2's
picture with its used spares in red; the layer correlation documents,
which name their inputs by SHA-256; and CI held near 20 minutes, with
what it runs for each level in the table below. Open in release 4.0: the
derivative's mutant 17 (thread 3's low queue macro's write clock
inverted) survives, because its write lands half a cycle early and no
entry is read in the cycle that writes it, so no zero-delay run sees it
(`runs/queue128.rst`, function). The router's result at the 128-entry
macro's pins moves with small changes elsewhere: the layout handed over
routed with 13 violations there, which the ECO stage's drc repair of four
nets cleared. Its M7 reads -7.4% against extraction, within the 8% rule
but close to it. Its port-path hold buffers are 102 more than the
east-facing derivative's, all on the 46-bit target inputs, where its repair
used only `BUFx2` and the east-facing derivative's took `BUFx4` for a
quarter; why the repair chose so was not traced. Its compares are read
from each endpoint's worst path only. The floorplan check judges the
placed database: on the final layout its chain trace stops at a lock-up
latch behind which hold repair put cells, so it is not run there. The
protocol models were not run at 128 entries (argued, and run at 5).

Not built: the low-power revision with gated SRAM clocks (release 5.0).
Its locked limits, `signoff/frogfish_low_power.limits.toml`, are in
`signoff/` so that the lock compares whole, but no configuration includes
them yet, and no level, layout or sign-off of that revision exists.

Closed in release 3.0: the east-facing derivative, signed off, with the
reviews of its plan; the flow library without block facts; the shift-link
hold class, replaced by lock-up latches on chains dealt out by leaf; the
global-route hold margin set with room against its readings (12 ps
against a worst reading of 10.0 ps); and the README's tables, whose
delimiter rows had one cell too many. Closed in release 2.1: the spare base and ECO 2, signed off, with the
reviews of both plans; the placement stage's port-buffer hold; the hold
buffer growth traced to the queue macros' clock buffers on the root net of
the spare base's tree; the tree stage's shortfall traced to hold repair
after setup repair; and the path-class session's lower reading of the
ready outputs traced to the two timers' reading of an output's reference
register (specification, budgets at 1000 ps). Closed in release 2.0: the
1.0 GHz grade, signed off, with the reviews of its plan. Closed in release
1.1: the two predictor controls, the cause of the clock
skew of `place_4` (specification, clock trees) and the exceptions behind
its excepted endpoints (specification, timing budgets). Open: mutant 29
(bit 30 of a counter read stuck at 0) survives, because no test can reach a
counter's upper bits (`runs/rtl_freeze.rst`), and the instance estimate is
not reached (below). The derivative's setup slack, +26.8 ps on the event
counter carry, is lower than its first layout's +54.4 ps; both layouts
pass, and the handed-over one is the only one whose layer estimates meet
the 8% rule. Its spare cover step stops at the distance limit exactly, so
legalization and resizing can leave a cell just over it: its first layout
had 8 cells up to 1.01 um over, while the handed-over one keeps 17.32 um.
The hold repair again at global route added buffers and stays off. The
lock-up latches are judged by sign-off's shift timing, since the scan
shift simulation cannot tell a latch's polarity. Release 2.0's own layout keeps its settings, so its
placement still loses a port buffer that its ECO stage mends, and its tree
stage still ends under its margin. The shift-link hold class of the spare
base was traced to the skew between leaves and left as it is. A metal-only
change cannot keep the router off clock wires beside its nets, and the
stage records any that it moves. Hold buffers on the table macros' inputs
stand up to 33 um from a cluster, where no change could close in any case.
`signoff/pending` is empty.

## Targets and results

The table gives the specification's targets against the measured results
of the seven releases. Where the 1.0 GHz grade's target differs, it is given
in its column, release 2.1's figures are those of ECO 2 on the spare base,
with the spare base's where they differ, release 3.0's are the east-facing
derivative's layout E4 and release 4.0's the 128-entry derivative's layout
L7 (`runs/queue128.rst`). The runs are listed in `runs/runs.rst`.

| Target | Specification | Release 1.0 (`place_4`) | Release 1.1 (ECO 1) | Release 2.0 (1.0 GHz) | Release 2.1 (spare base, ECO 2) | Release 3.0 (derivative) | Release 4.0 (128-entry derivative) |
|---|---|---|---|---|---|---|---|
| Clock, `core_clk` at SS 0.63 V 100 C | 1111 ps | setup +55.9 ps (func, SS), hold +10.2 ps (FF) | setup +55.9 ps, hold +10.2 ps | 1000 ps: setup +16.0 ps, hold +10.4 ps | 1000 ps: setup +73.5 ps, hold +10.9 ps (both levels) | 1000 ps: setup +26.8 ps, hold +15.0 ps | 1000 ps: setup +49.7 ps, hold +14.1 ps |
| Scan shift, both clocks | 10 ns | setup +5.589 ns | setup +5.588 ns | setup +5.596 ns | setup +5.662 ns | setup +4.704 ns, through the lock-up latches | setup +4.731 ns, through the lock-up latches |
| Setup and hold uncertainty | 33 ps, 8 ps | sdc check passed in both modes | sdc check passed in both modes | sdc check passed in both modes | sdc check passed in both modes | sdc check passed in both modes | sdc check passed in both modes |
| Port budgets: fetch 445 ps, redirect 610 ps, update 555 ps, AXI4-Lite 890 ps | as given | sdc and slack checks passed | sdc and slack checks passed | unchanged in ps; sdc and slack checks passed, port skew 21.8 ps (limit 50.0) | unchanged in ps; sdc and slack checks passed, port skew 14.7 ps (limit 50.0), `fetch_ready` paths +91.2 ps | unchanged in ps; sdc and slack checks passed, port skew 7.7 ps (limit 50.0) | unchanged in ps; sdc and slack checks passed, port skew 8.5 ps (limit 50.0) |
| Die area, frozen at RTL freeze | at most 21,043 um2 | 21,042.1 um2 (182.088 x 115.560 um) | unchanged (frozen outline) | release 1.0's outline, pins and pin order, frozen check passed | release 1.0's outline, pins and pin order, frozen check passed on the spare base; ECO 2 frozen to the spare base | 21,029.6 um2 (115.560 x 181.980 um), long edge east, goal passed | 21,937.6 um2 (186.354 x 117.720 um) against its own limit of 22,000 um2, long edge south |
| Starting utilization | 53% | 53.20% | base layout's | 53.28% on the fixed outline | 53.28% (release 2.0's netlist); placed density +0.44 points for the spares | 53.31% (ECO 2's netlist) on 2,100 sites by 666 rows | 52.99% (its first netlist) on 3,411 sites by 428 rows |
| SLVT share | at most 28% | 6.31% of 23,989 logic cells and macros | 6.30% of 24,024 | 4.61% of 24,360 | 6.78% of 24,918 | 4.42% of 25,074 | 5.73% of 25,266 |
| Static IR drop | at most 3% per rail | 2.17% (VDD), 2.21% (VSS) | 2.17% (VDD), 2.21% (VSS) | 2.41% (VDD), 2.44% (VSS), SRAM power scaled by 1000/900 | 2.42% (VDD), 2.44% (VSS) | 2.38% (VDD), 2.49% (VSS), feed points of its own outline | 1.93% (VDD), 2.03% (VSS), 1.34 mW estimated for each queue macro |
| Pre-route wire capacitance | within 8% per layer | within 2.4% on M2 to M7 (M3 -2.4%, M2 -1.5%) | within 8% on the ECO's extraction (base layout's table) | within 2.6% on M2 to M7 with the grade's table (M4 -2.6%, M3 +2.5%) | within 3.6% on M2 to M7 with the grade's table (M7 -3.6%, M3 +3.5%) | within 3.3% on M2 to M7 with its own table (M3 +3.3%, M7 -2.5%) | within 7.4% on M2 to M7 with its own table (M7 -7.4%, M2 -4.6%) |
| Pre-route wire resistance | fitted, no limit | within 0.4% on M2 to M7 | base layout's table | within 1.0% on M2 to M7 | within 1.2% on M2 to M7 | within 3.8% on M2 to M7 | within 1.3% on M2 to M7 |
| Stage margin to sign-off | no setup miss over 10 ps | no setup miss at placement, tree or global route (15,759 endpoints); hold at global route within 6.3 ps of sign-off on register paths (margin 9 ps) and 8.8 ps on port paths (margin 12 ps) | base layout's stages against the ECO's sign-off: no setup miss, hold within 6.3 and 8.7 ps | no setup miss (15,767 endpoints); hold at global route within 7.0 ps (register) and 3.5 ps (port) | no setup miss (15,806 endpoints); hold at global route within 9.9 ps (register, margin 10 ps) and 3.1 ps (port) on the spare base, 10.0 and 3.2 ps against ECO 2's sign-off | no setup miss (15,814 endpoints); hold at global route within 5.3 ps (register, margin 12 ps) and 5.7 ps (port, margin 15 ps) | no setup miss (16,550 endpoints); hold at global route within 6.6 ps (register, margin 12 ps) and 0.6 ps (port, margin 15 ps) |
| Throughput, four threads | at least 98% | 100% on the workload, 100% with every block trained | 100% on the workload, 100% with every block trained, in the same cycles as 1.0 | 100% on the workload, 100% with every block trained, at 1.0 ns | 100% on the workload with `TRAIN_OFF` clear, 100% with every block trained, at 1.0 ns | 100% on the workload, 100% with every block trained, at 1.0 ns | 100% on the workload, 100% with every block trained, at 1.0 ns, with 128-entry queues |
| Prediction loop | 4 cycles per thread | asserted in every bench run | asserted in every bench run, either bit set | asserted in every bench run | asserted in every bench run | asserted in every bench run | asserted in every bench run |
| Redirect to first new entry | 7 cycles | asserted at the port in every bench run, model-checked | asserted in every bench run | asserted in every bench run | asserted in every bench run | asserted in every bench run | asserted in every bench run; first new entry presented in r8 (bound r9) after a redirect at the last entry handed over in a full 128-entry queue |
| Wait for the prediction slot | 23 cycles, redirects at least 4 cycles apart | asserted at the port in every bench run, model-checked | asserted in every bench run | asserted in every bench run | asserted in every bench run | asserted in every bench run | asserted in every bench run |
| ECO: cells moved, added, nets rerouted | 0, at most 240, at most 505 (2%) | none | 0, 35, 88 | not an ECO; its own ECO stage added 2 port buffers | ECO 2: 0 added, removed, resized and moved, 30 nets rerouted (at most 516, 2%), 16 spares used | not an ECO | not an ECO |
| Instances | about 48,000 | 18,907 synthesized; 23,975 standard cells placed, without fill, decap, taps and the 14 macros; 68,342 in the DEF | 24,010 placed without fill, decap and taps; 68,396 in the DEF | 18,769 synthesized; 24,346 placed without fill, decap and taps; 68,729 in the DEF | 18,769 synthesized; 24,904 placed without fill, decap and taps, among them the 429 spares and their 78 ties; 69,043 in the DEF | 18,789 synthesized; 25,060 placed without fill, decap and taps, among them 473 spares with 86 ties and 802 lock-up latches; 68,323 in the DEF | 18,927 synthesized; 25,252 placed without fill, decap and taps, among them 55 spare clusters and 653 lock-up latches; 70,512 in the DEF |
| Power, workload at TT | none given | 81.9 mW | 81.9 mW | 91.0 mW at 1 GHz | 91.0 mW at 1 GHz | 91.4 mW at 1 GHz | 92.9 mW at 1 GHz |

Release 1.0's figures come from its sign-off with `--record` and `make
checks`, and release 1.1's from `signoff run signoff/frogfish_eco1.toml`
and `make checks-eco1` (`runs/eco1.rst`). The placed count is sign-off's
`placed_cells`.

The instance estimate is not reached. The logic needs about 2.6 times fewer
cells than estimated, the return-stack depth, which is the sizing parameter,
is at the top of its range (24), and no logic is added to close the gap
(`runs/synthesis.rst`). Since `place_3` the layout also carries about 3,500
fewer hold buffers. Figures that rest on the SRAM macros' typical-only timing view
are estimates.

## Hand-off views

`make final` builds every hand-off view of release 1.0 in `build/frogfish/`,
and `make views` builds the LEF and Liberty views again from an existing
final database. `make eco1` builds the same views of release 1.1 in
`build/frogfish_eco1/`, `make grade` those of release 2.0 in
`build/frogfish_1ghz/`, and `make spares` and `make eco2` those of the
spare base and of release 2.1 in `build/frogfish_1ghz_spares/` and
`build/frogfish_eco2/`, and `make east` those of release 3.0 in
`build/frogfish_east/`, and `make queue128` those of release 4.0 in
`build/frogfish_queue128/`, with the same file names. The integration notes
(`doc/integration.rst`) give their contents and compare the views with flat
timing on `place_4`.

| View | File | Target |
|---|---|---|
| Layout | `6_final.gds` | `make final` |
| Abstract | `frogfish.lef` | `make final` or `make views` |
| Timing, SS | `frogfish_slow.lib` | `make final` or `make views` |
| Timing, FF | `frogfish_fast.lib` | `make final` or `make views` |
| Netlist | `6_final.v` | `make final` |
| Parasitics | `6_final.spef` | `make final` or `make views` |
| Constraints | `6_final.sdc` | `make final` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It keeps near 20 minutes by running each level's bench once and the
flow only for the newest level:

| Level | What CI runs | Left to `make signoff` |
|---|---|---|
| Release 1.0 | lock check; design, bench and coverage checks on `rtl/` | mutants, the flow, the whole sign-off, the project checks |
| ECO 1 (1.1) and the 1.0 GHz grade (2.0) | the patched copy; design and bench checks (the grade has ECO 1's sources and bench) | mutants, planted faults, the flows, sign-offs and checks |
| ECO 2 (2.1), spare base and east-facing derivative (3.0) | the patched copy; design and bench checks (the derivative has ECO 2's sources and bench) | mutants, planted faults, the metal-only ECO, the flows, sign-offs and checks |
| 128-entry derivative (4.0) | the patched copy; design, bench and mutants checks on its patched bench; its flow through global placement with the spare step; the equivalence proof of the placed netlist; the early sign-off of the placed database; its floorplan, pin order and start utilization checks with their bad cases | the tree, lock-up latches, routing, extraction, GDS and views; the whole sign-off with drop, power, DRC, LVS and gate-level simulation; the project checks on its final layout |
| Project checks | the floorplan, project and hand-off view checks on their bad inputs | the checks on each final layout, among them the spare set and mask layer checks with their bad cases |

It ends with a line `N passed, N failed`. From a clean clone of the release
commit it passed 15 of 15 steps in 9 minutes (`runs/runs.rst`, release 4.0).

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | the twelve testbench runs in each simulator |
| `make model` | the three protocol models (needs the Debian package rumur, outside CI) |
| `make synth` | the synthesized netlist, `build/frogfish/1_synth.v` |
| `make place`, `make final` | the layout to global placement, or to GDS with the hand-off views |
| `make eco-trial` | the release flow's ECO stage with its repairs on, on a copy of the routed database |
| `make eco1` | ECO 1 on the released database, to GDS and hand-off views (`make eco1-src` makes the patched sources alone) |
| `make eco1-picture` | the picture of the ECO layout with its new cells highlighted, `doc/frogfish_eco1.png` |
| `make signoff` | the whole sign-off of release 1.0 on a rebuilt layout, then of ECO 1 built on it, of the 1.0 GHz grade, of the spare base, of ECO 2 built on it, of the east-facing derivative and of the 128-entry derivative, each followed by the project's own checks |
| `make checks`, `make checks-eco1` | the project's own checks on the release layout or on the ECO layout |
| `make equiv-eco1-release` | proof that the ECO netlist with the new bits at 0 equals release 1.0's |
| `make grade` | the 1.0 GHz grade, from synthesis to GDS with its hand-off views, in `build/frogfish_1ghz/` (`make grade-place` stops at placement) |
| `make checks-grade`, `make equiv-grade-place` | the project's checks on the grade's layout, and the proof that its placed netlist equals the RTL |
| `make grade-budget` | the path classes of release 1.0's layout timed at 1000 ps |
| `make grade-picture` | the picture of the grade's routed layout, `doc/frogfish_1ghz_route.png` |
| `make spares` | the spare base, the grade's netlist with spare cells, to GDS with its hand-off views, in `build/frogfish_1ghz_spares/` (`make spares-place` stops at placement) |
| `make checks-spares`, `make equiv-spares-place` | the project's checks on the spare base with the spare set check, and the proof that its placed netlist equals the RTL |
| `make eco2` | ECO 2 by spares and metal on the spare base, to GDS and hand-off views (`make eco2-src`, `make eco2-synth` make its sources and netlist alone) |
| `make eco2-points`, `make eco2-points-after` | the slack at ECO 2's gating points on the spare base and on the ECO |
| `make checks-eco2`, `make equiv-eco2-spares` | the project's checks on ECO 2's layout with the spare set and mask layer checks, and the proof that ECO 2 with its new registers at 0 equals the spare base |
| `make eco2-picture` | the picture of ECO 2's cells with the spares and used spares marked, `doc/frogfish_eco2.png` |
| `make east` | the east-facing derivative, ECO 2's netlist in its own outline, to GDS with its hand-off views, in `build/frogfish_east/` (`make east-place` stops at placement) |
| `make checks-east`, `make equiv-east-place` | the project's checks on the derivative with the spare set, floorplan and pin order checks, and the proof that its placed netlist equals ECO 2's RTL |
| `make checks-east-floorplan-early` | the derivative's floorplan, pin order and start utilization checks after placement, with their bad cases |
| `make east-classes-place`, `make east-classes` | the derivative's path classes on its placed and on its final database |
| `make east-picture` | the derivative's placement, estimated congestion, routed layout and congestion map, `doc/frogfish_east_*.png` |
| `make queue128` | the 128-entry derivative, its patched RTL synthesized at the grade's clocks and laid out in its own outline, to GDS with its hand-off views, in `build/frogfish_queue128/` (`make queue128-src`, `make queue128-synth`, `make queue128-place` stop earlier) |
| `make checks-queue128`, `make equiv-queue128-place` | the project's checks on the 128-entry derivative with the spare set, floorplan and pin order checks, and the proof that its placed netlist equals its patched RTL |
| `make checks-queue128-floorplan-early` | its floorplan, pin order and start utilization checks after placement, with their bad cases |
| `make queue128-classes-place`, `make queue128-classes` | its path classes on its placed and on its final database |
| `make queue128-picture` | its placement, estimated congestion, routed layout and congestion map, `doc/frogfish_queue128_*.png` |
| `make model-depth MODEL_DEPTH=N` | the queue and pipeline protocol models at N entries with the limits in the releases' relation (needs rumur, outside CI) |
| `make power-sources` | the IR feed points of each outline under the assumed bump map, `signoff/frogfish_power.toml`, `signoff/frogfish_east_power.toml` and `signoff/frogfish_queue128_power.toml` |
| `make picture` | the layout pictures and congestion maps in `doc/` |

A clean `make signoff` of the seven levels took 93 minutes on this machine
and needs about 20 GB of free disk: at its peak, during ECO 2's sign-off,
it used 17.5 GB more than at its start, 15.9 GB of build folder and 2.0 GB
in `/var/tmp`, and the build folder ends at 17 GB (`runs/runs.rst`,
release 4.0). Release 3.0's run of six levels had taken 134 minutes and
peaked at 53.0 GB, most of it copies that the faults checks made in
`/var/tmp` (`runs/runs.rst`, release 3.0).

`build/` is a link to a folder outside the checkout, made by hand:
`mkdir -p /var/cache/frogfish/build && ln -s /var/cache/frogfish/build build`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and
route, simulation and equivalence use the tools named in `tools/README.rst`,
which also gives their versions and the step each one runs. The rest of the
flow is Tcl in OpenROAD's commands, and Python 3 for the checks.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `eco/` | ECO patches of the RTL, reference model and testbench, and the faults of their new logic |
| `model/` | reference model, macro models, protocol models |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the timing views, the interface file that both grades share and each grade's clocks |
| `flow/` | technology set-up, the flow library by stage (`flow/lib/`), the block's layout settings and path classes (`flow/frogfish/`), the 1.0 GHz grade's (`flow/frogfish_1ghz/`), the spare base's with ECO 2's script (`flow/frogfish_1ghz_spares/`) and the derivative's (`flow/frogfish_east/`) |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, the IR feed points of each outline and their generator, open items |
| `doc/` | specification, interface, integration notes, review, models, layer correlation |
| `runs/` | run table and run records |
| `tools/` | tool-specific rules, synthesis script, versions |
| `tests/cases/` | bad inputs that the project's checks must refuse |
