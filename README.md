# Frogfish-FTQ

Frogfish-FTQ is the branch predictor and fetch-target queue of a four-thread
server core. One prediction pipeline serves four SMT threads: each cycle it
picks a thread, reads a 1,024-entry four-way BTB and a table of 2-bit
direction counters, and writes the predicted fetch block to that thread's
64-entry queue, which the fetch unit drains. The block is one flat hard macro
on ASAP7 with 14 SRAM macros, closing at 900 MHz at the slow corner.

![Routed layout of run place_4](doc/frogfish_route.png)

## Release 1.0

Release 1.0 is the layout of run `place_4` (`runs/place_4.rst`). The whole
sign-off (`signoff run signoff/frogfish.toml`) gives **SIGNOFF PASS** on it,
and the project's six checks of the targets that the command does not
measure all pass. `signoff/pending` is empty. The figures below come from
that run, built from commit `703bdcd` and signed off with `--record`
(`runs/signoff.csv`). Later commits up to the release change documents,
and the final stage, which now writes the hand-off SDC after extraction,
with the DEF and GDS unchanged. The release commit `846bf71` carries the tag `v1.0`. `make signoff` from a
clean clone of it, with an empty home folder, gave SIGNOFF PASS (29 checks,
`record` 18 of 18) and the six project checks passed, with every figure
equal to the record, in 18 minutes (`runs/runs.rst`, release 1.0).

Closed in this release: hold margins derived from the flow-to-sign-off
correlation with a margin of their own for port paths, scan chains ordered
by clock-tree leaf, the queue macros clocked ahead of their registers, no
global-route overflow before detailed routing, the ECO stage exercised on a
copy of the routed database, resistance in the layer correlation, a flow
library without facts of this block, and a bound on a thread's wait for the
prediction slot.

Open: mutant 29 (bit 30 of a counter read stuck at 0) survives, because no
test can reach a counter's upper bits (`runs/rtl_freeze.rst`), and the
instance estimate is not reached (below).

## Targets and results

The table gives the specification's targets against the measured results.
Each figure names the run that gave it. The runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` at SS 0.63 V 100 C | 1111 ps | setup +55.9 ps (func, SS), hold +10.2 ps (FF) | place_4 sign-off |
| Scan shift, both clocks | 10 ns | setup +5.589 ns | place_4 sign-off |
| Setup and hold uncertainty | 33 ps, 8 ps | sdc check passed in both modes | place_4 sign-off |
| Fetch port budget | 445 ps | sdc and slack checks passed | place_4 sign-off |
| Redirect input budget | 610 ps | sdc and slack checks passed | place_4 sign-off |
| Update input budget | 555 ps | sdc and slack checks passed | place_4 sign-off |
| AXI4-Lite budget | 890 ps | sdc and slack checks passed | place_4 sign-off |
| Die area, frozen at RTL freeze | at most 21,043 um2 | 21,042.1 um2 (182.088 x 115.560 um) | place_4 sign-off, goals |
| Starting utilization | 53% | 53.20% | place_4, start_utilization |
| SLVT share | at most 28% | 6.31% of 23,989 logic cells and macros | place_4, slvt_share |
| Static IR drop | at most 3% per rail | 2.17% (VDD), 2.21% (VSS) | place_4 sign-off |
| Pre-route wire capacitance | within 8% per layer | within 2.4% on M2 to M7 (M3 -2.4%, M2 -1.5%) | place_4, wire_cap_correlation |
| Pre-route wire resistance | fitted, no limit | within 0.4% on M2 to M7 | place_4, wire_cap_correlation |
| Stage margin to sign-off | no setup miss over 10 ps | no setup miss at placement, tree or global route (15,759 endpoints); hold at global route within 6.3 ps of sign-off on register paths (margin 9 ps) and 8.8 ps on port paths (margin 12 ps) | place_4, stage_margin |
| Throughput, four threads | at least 98% | 100% on the workload, 100% with every block trained | place_4 sign-off, bench |
| Prediction loop | 4 cycles per thread | asserted in every bench run | bench |
| Redirect to first new entry | 7 cycles | asserted at the port in every bench run, model-checked | bench, make model |
| Wait for the prediction slot | 23 cycles, redirects at least 4 cycles apart | asserted at the port in every bench run, model-checked | bench, make model |
| Instances | about 48,000 | 18,907 synthesized, 23,867 placed without fill and taps, 68,342 with them | place_4 sign-off |
| Power, workload at TT | none given | 81.9 mW | place_4 sign-off |

The instance estimate is not reached. The logic needs about 2.6 times fewer
cells than estimated, the return-stack depth, which is the sizing parameter,
is at the top of its range (24), and no logic is added to close the gap
(`runs/synthesis.rst`). Since `place_3` the layout also carries about 3,500
fewer hold buffers. Figures that rest on the SRAM macros' typical-only timing view
are estimates.

## Hand-off views

`make final` builds every hand-off view in `build/frogfish/`, and
`make views` builds the LEF and Liberty views again from an existing final
database. The integration notes (`doc/integration.rst`) give their
contents and compare the views with flat timing on `place_4`.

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
needs. It runs the sign-off command's lock, design, bench and mutants checks,
the flow through global placement with an equivalence proof and an early
sign-off of the placed database, and the floorplan, project and hand-off
view checks on their bad inputs. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | the twelve testbench runs in each simulator |
| `make model` | the three protocol models (needs the Debian package rumur, outside CI) |
| `make synth` | the synthesized netlist, `build/frogfish/1_synth.v` |
| `make place`, `make final` | the layout to global placement, or to GDS with the hand-off views |
| `make eco-trial` | the ECO stage with its repairs on, on a copy of the routed database |
| `make signoff` | the whole sign-off on a rebuilt layout, then the project's own checks |
| `make checks` | the project's own checks on the current build |
| `make picture` | the layout pictures and congestion maps in `doc/` |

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
| `model/` | reference model, macro models, protocol models |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the timing views |
| `flow/` | technology set-up, the flow library by stage (`flow/lib/`), the block's layout settings (`flow/frogfish/`) |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review, models, layer correlation |
| `runs/` | run table and run records |
| `tools/` | tool-specific rules, synthesis script, versions |
| `tests/cases/` | bad inputs that the project's checks must refuse |
